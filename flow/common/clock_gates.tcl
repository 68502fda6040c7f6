# Clock gate splitting

# Registers under one clock gate
set clock_gate_sinks 20

# Split every clock gate of more than a buffer's load into clones of the same enable, each beside its own
# group of registers. A gate that drives a deep tree of its own receives its clock that much earlier than its
# registers, and that time is lost from its enable's cycle: one gate of 107 registers was clocked 227 ps
# ahead of them.
proc split_clock_gates {limit} {
  set block [ord::get_db_block]
  set split 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend sinks $iterm
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} {
      continue
    }

    # Cut the sinks into groups of equal size along the longer side of their spread
    set groups [expr {($count + $limit - 1) / $limit}]
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend keyed [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $keyed]

    # Move each group after the first to a clone of the gate, placed at the group's centre
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$group"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      place_near $clone [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      incr clones
    }
    incr split
  }
  puts "Clock gates: split $split gates of more than $limit registers into $clones more clones"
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
