# Clock gate splitting

# Registers under one clock gate, and the widest spread of one gate's registers in um
set clock_gate_sinks 16
set clock_gate_span 20

# Cut sinks, each a list {x y iterm}, into groups of at most $limit sinks that spread over at most $span
# database units in x and in y. Each cut runs across the longer side and leaves each part a whole number of
# groups' share, so that the groups come out compact and of nearly equal size.
proc bisect_sinks {keyed limit span} {
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $keyed]
  if {$count <= 1 || ($count <= $limit && max($dx, $dy) <= $span)} {
    return [list $keyed]
  }
  set ordered [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $keyed]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, min($count - 1, ($groups / 2) * $count / $groups))}]
  return [concat [bisect_sinks [lrange $ordered 0 [expr {$cut - 1}]] $limit $span] \
    [bisect_sinks [lrange $ordered $cut end] $limit $span]]
}

# Split every clock gate whose registers are too many or too far apart for one gate to drive with a clean
# edge into clones of the same enable, each beside its own compact group of registers. A gate that drives a
# deep tree of its own receives its clock that much earlier than its registers, and that time is lost from
# its enable's cycle: one gate of 107 registers was clocked 227 ps ahead of them. Groups cut along one axis
# alone ran across the whole tile, and their far pins saw edges of 116 ps at TT against the 60 ps limit.
proc split_clock_gates {limit {span_um 0}} {
  global clock_gate_span
  if {$span_um == 0} {
    set span_um $clock_gate_span
  }
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set split 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set keyed {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend keyed [list $x $y $iterm]
      }
    }
    if {[llength $keyed] == 0} {
      continue
    }
    set groups [bisect_sinks $keyed $limit $span]

    # The gate keeps the first group and moves to its centre; each other group moves to a clone at its centre
    set index 0
    foreach members $groups {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      if {$index == 0} {
        if {[llength $groups] > 1} {
          place_near $inst $centre
        }
      } else {
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        place_near $clone $centre
        incr clones
      }
      incr index
    }
    if {[llength $groups] > 1} {
      incr split
    }
  }
  puts "Clock gates: split $split gates of more than $limit registers or a spread over $span_um um into $clones more clones"
}

# Name the nets that clock the first level of gates, which are the roots of the tree. The tree builder is
# given these nets alone, so that each gate drives its registers, or the gates of the next level, directly.
proc clock_root_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend names [$net getName]
    }
  }
  set names [lsort -unique $names]
  puts "Clock gates: tree roots [join $names {, }]"
  return $names
}

# Clock every second-level gate from the clock of the gate above it, with both enables combined.
# Synthesis adds gates for enabled registers behind the RTL's own gates, and with the tree built only to the
# gates those registers came one gate delay, about 85 ps, after every other register, which cost the paths
# from them 62 ps of setup. A gate behind a gate passes an edge when both latched enables are high, exactly
# as one gate does with the two enables ANDed, and both latch while the clock is low.
proc flatten_nested_gates {and_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $and_cell]
  set flattened 0
  set emptied {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set upper {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      continue
    }

    # Combine the enables in front of the lower gate and move it to the upper gate's clock
    set enable [[$inst findITerm ENA] getNet]
    set combined [odb::dbNet_create $block "[$inst getName]_combined_enable"]
    set gate [odb::dbInst_create $block $master "[$inst getName]_enable_and"]
    [$gate findITerm A] connect [[$upper findITerm ENA] getNet]
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $combined
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $combined
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$upper findITerm CLK] getNet]
    place_near $gate [box_centre [$inst getBBox]]
    dict set emptied $upper 1
    incr flattened
  }

  # Remove upper gates that now drive nothing
  set removed 0
  foreach upper [dict keys $emptied] {
    set output [[$upper findITerm GCLK] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $upper
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "Clock gates: $flattened second-level gates moved to the clock of the gate above them, $removed emptied gates removed"
}
