# Slice clock spines: symmetric buffer trees along the south strip, then delay matching by measurement.
#
# The tree builder, given the whole 922 um strip, clocked the slice's registers over 466 to 760 ps at SS and the
# tiles' pins over 336 to 544 ps, the middle tiles first. Here the trunks are laid by script as binary trees whose
# every branch has the same length and the same cells, so that each leaf sees the same delay:
# - the tile spine from the tiles' copy of the root clock select to the eight tile clock pins, one leaf a pin;
# - the core spine from the root clock select to sixteen leaves spread evenly along the strip, each of which
#   takes the clock gates, ungated registers and lockup latches nearest to it. The tree builder then builds a
#   local tree under each leaf.
# The local trees differ in size, so each leaf's mean register arrival is measured and the early leaves are
# delayed by a chain of buffers. Last, the tile spine or the core spine is delayed as a whole, so that the tiles'
# registers, behind their pins by the tile's own tree, are clocked with the slice's.

# Chains of delay buffers laid so far
set spine_chains 0

# Spine cells: the strongest clock buffer for the nodes and repeaters, buffers for delay matching
set spine_node_cell BUFx16f_ASAP7_75t_R
set spine_delay_cell BUFx4_ASAP7_75t_R
# Longest wire between two spine cells, in um
set spine_max_wire 120.0
# Height of the spine in the strip, and of the tile spine's leaves just under the tiles' pins, in um
set spine_y 6.48
set spine_pin_y 10.8

# Place a new spine cell driven by a net, and return its output net
proc spine_cell {master_name name in_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "Clock spine: could not create $name"
  }
  set out_net [odb::dbNet_create $block ${name}_clk]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  place_near $inst [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  return $out_net
}

# Build a node of a binary spine at x and return its leaves as {net x} pairs. A node drives two children at
# x - span/2 and x + span/2, with evenly spaced repeaters where the wire is longer than the limit. A node at
# depth 0 is a leaf, placed at leaf_y.
proc spine_node {prefix in_net x span depth leaf_y} {
  global spine_node_cell spine_max_wire spine_y
  set y [expr {$depth == 0 ? $leaf_y : $spine_y}]
  set out_net [spine_cell $spine_node_cell ${prefix} $in_net $x $y]
  if {$depth == 0} {
    return [list [list $out_net $x]]
  }
  set leaves {}
  set half [expr {$span / 2.0}]
  set repeaters [expr {int(ceil($half / $spine_max_wire)) - 1}]
  foreach side {0 1} sign {-1 1} {
    set net $out_net
    for {set index 1} {$index <= $repeaters} {incr index} {
      set repeater_x [expr {$x + $sign * $half * $index / ($repeaters + 1)}]
      set net [spine_cell $spine_node_cell ${prefix}${side}_r$index $net $repeater_x $spine_y]
    }
    lappend leaves {*}[spine_node ${prefix}${side} $net [expr {$x + $sign * $half}] $half [expr {$depth - 1}] $leaf_y]
  }
  return $leaves
}

# Move each sink pin to the leaf nearest to its cell in x
proc attach_to_leaves {iterms leaves} {
  set counts [dict create]
  foreach iterm $iterms {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net leaf_x
      set distance [expr {abs($x / double($dbu) - $leaf_x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    $iterm disconnect
    $iterm connect $best
    dict incr counts [$best getName]
  }
  return $counts
}

# The tile spine: from the tiles' clock net to one leaf under each tile's clock pin.
# The eight pins stand one tile pitch apart, so a tree of depth 3 over four pitches puts a leaf under each.
proc build_tile_spine {tile_net tiles} {
  global spine_pin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  foreach tile $tiles {
    lappend xs [expr {[lindex [box_centre [[$tile findITerm clk] getBBox]] 0] / double($dbu)}]
  }
  set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / 7.0}]
  set centre [expr {([lindex $xs end] + [lindex $xs 0]) / 2.0}]
  set leaves [spine_node tile_spine $tile_net $centre [expr {4 * $pitch}] 3 $spine_pin_y]
  set pins {}
  foreach tile $tiles {
    lappend pins [$tile findITerm clk]
  }
  set counts [attach_to_leaves $pins $leaves]
  dict for {net count} $counts {
    if {$count != 1} {
      error "Clock spine: tile leaf $net takes $count tile pins"
    }
  }
  puts [format "Clock spine: tile spine from x %.1f um, pitch %.1f um, 8 leaves, one a tile" $centre $pitch]
  return $leaves
}

# The core spine: from the root clock net to sixteen leaves evenly along the core, which take every other sink
# of the root net (clock gates, ungated registers, lockup latches)
proc build_core_spine {root_net root_driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu)}]
  set width [expr {$right - $left}]
  set centre [expr {($left + $right) / 2.0}]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root_driver && ![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  # Sixteen leaves one sixteenth of the width apart, the outer ones half a spacing inside the core's edges
  set leaves [spine_node core_spine $root_net $centre [expr {$width / 2.0}] 4 $::spine_y]
  set counts [attach_to_leaves $sinks $leaves]
  puts [format "Clock spine: core spine from x %.1f um, 16 leaves %.1f um apart, %d sinks moved to them" \
    $centre [expr {$width / 16.0}] [llength $sinks]]
  return $leaves
}

# Clock arrival at a pin, the latest rising arrival at the setup corner in ps, or {} where none
proc spine_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Find the leaf net above each register clock pin, walking up through buffers, inverters and clock gates
proc leaf_of_net {net leaf_names} {
  global spine_leaf_memo
  set name [$net getName]
  if {[info exists spine_leaf_memo($name)]} {
    return $spine_leaf_memo($name)
  }
  set found {}
  if {[dict exists $leaf_names $name]} {
    set found $name
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ([string match BUF* $master] || [string match ICG* $master])} {
          set found [leaf_of_net [$iterm getNet] $leaf_names]
          break
        }
      }
    }
  }
  set spine_leaf_memo($name) $found
  return $found
}

# Mean register clock arrival under each leaf at the corner, as a dict of leaf net name to {mean count}
proc leaf_arrivals {leaves corner} {
  global spine_leaf_memo
  array unset spine_leaf_memo
  set leaf_names [dict create]
  foreach leaf $leaves {
    dict set leaf_names [[lindex $leaf 0] getName] 1
  }
  sta::find_timing
  set sums [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set db_iterm [sta::sta_to_db_pin $pin]
    if {$db_iterm eq "NULL" || [$db_iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [leaf_of_net [$db_iterm getNet] $leaf_names]
    set arrival [spine_arrival $pin $corner]
    if {$leaf eq "" || $arrival eq ""} {
      continue
    }
    dict lappend sums $leaf $arrival
  }
  set result [dict create]
  dict for {leaf arrivals} $sums {
    dict set result $leaf [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return $result
}

# Put a chain of delay buffers between a leaf's driver and the leaf net
proc delay_net {net count tag} {
  global spine_delay_cell spine_chains
  if {$count <= 0} {
    return
  }
  # Number each chain, so that a net delayed twice gets chains of distinct names
  set tag "${tag}[incr spine_chains]_"

  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set point [box_centre [[$driver getInst] getBBox]]
  set dbu [$block getDbUnitsPerMicron]
  set head [odb::dbNet_create $block "[$net getName]_${tag}"]
  $head setSigType CLOCK
  $driver disconnect
  $driver connect $head
  set previous $head
  for {set index 0} {$index < $count} {incr index} {
    set name "[$net getName]_${tag}$index"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spine_delay_cell] $name]
    [$inst findITerm A] connect $previous
    if {$index == $count - 1} {
      [$inst findITerm Y] connect $net
    } else {
      set previous [odb::dbNet_create $block ${name}_clk]
      $previous setSigType CLOCK
      [$inst findITerm Y] connect $previous
    }
    place_near $inst $point
  }
}

# Delay of one delay buffer in a chain, in ps at the setup corner. The first round takes this guess, which is
# above the kit's BUFx4 into a BUFx4 over a short wire, so that it falls short rather than overshoots; each
# later round uses the step measured on the chains that the round before added.
set spine_delay_step 30.0

# Delay the early leaves so that every leaf's mean register arrival meets the latest, to within one step.
# Chains are only ever added, so each round adds the whole steps that fit below the latest leaf.
proc match_leaves {leaves corner rounds} {
  global spine_delay_step
  set previous [dict create]
  set added_to [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [leaf_arrivals $leaves $corner]
    set gained 0.0
    set buffers 0
    dict for {leaf count} $added_to {
      set gained [expr {$gained + [lindex [dict get $means $leaf] 0] - [lindex [dict get $previous $leaf] 0]}]
      incr buffers $count
    }
    # A few buffers measure the step poorly against the placement's noise, so it is updated from five or more
    if {$buffers >= 5} {
      set spine_delay_step [expr {$gained / $buffers}]
      puts [format "Clock spine: measured delay step %.1f ps over %d buffers" $spine_delay_step $buffers]
    }
    set latest [tcl::mathfunc::max {*}[lmap {leaf value} $means {lindex $value 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {leaf value} $means {lindex $value 0}]]
    puts [format "Clock spine: round %d, leaf means %.1f to %.1f ps at %s over %d leaves" $round $earliest $latest $corner [dict size $means]]
    set previous $means
    set added_to [dict create]
    set added 0
    dict for {leaf value} $means {
      set count [expr {int(floor(($latest - [lindex $value 0]) / $spine_delay_step))}]
      if {$count > 0 && $round < $rounds} {
        delay_net [[ord::get_db_block] findNet $leaf] $count "match$round"
        dict set added_to $leaf $count
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    puts "Clock spine: round $round added $added delay buffers"
    detailed_placement -max_displacement {100 60}
  }
  dict for {leaf value} $means {
    puts [format "Clock spine: leaf %s mean %.1f ps over %d registers" $leaf {*}$value]
  }
  return $means
}

# Clock the tiles' registers this long after the slice's own, in ps at SS. Sign-off derates the launching
# register late and the tile's clock pin early, and at the seventh pass the slice's local ports missed setup
# into tiles 3 to 7 by up to 8.574 ps, while every path out of a tile kept at least 136 ps of setup slack at SS
# and every path into one at least 41.8 ps of hold at FF. The delay step rounds this to one buffer.
set tile_clock_offset 25.0

# Delay the tile spine or the core spine as a whole, so that the tiles' registers, which the tile's own tree
# clocks the given time after its pin, come the offset above after the mean of the slice's registers
proc balance_spines {tile_net core_net tiles leaf_means insertion corner} {
  global spine_delay_step tile_clock_offset
  set total 0.0
  set count 0
  dict for {leaf value} $leaf_means {
    lassign $value mean registers
    set total [expr {$total + $mean * $registers}]
    incr count $registers
  }
  set slice_mean [expr {$total / $count}]
  set tile_pins {}
  foreach tile $tiles {
    dict set tile_pins [$tile findITerm clk] 1
  }
  set pins {}
  foreach pin [get_pins -hierarchical */clk] {
    if {[dict exists $tile_pins [sta::sta_to_db_pin $pin]]} {
      lappend pins [spine_arrival $pin $corner]
    }
  }
  if {[llength $pins] != [llength $tiles]} {
    error "Clock spine: found the arrival of [llength $pins] of [llength $tiles] tile clock pins"
  }
  set tile_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion}]
  set steps [expr {int(round(($slice_mean + $tile_clock_offset - $tile_mean) / $spine_delay_step))}]
  puts [format "Clock spine: slice registers %.1f ps, tile pins %.1f to %.1f ps plus %.1f ps inside, aim %.1f ps later, %d delay buffers on the %s spine" \
    $slice_mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $insertion $tile_clock_offset [expr {abs($steps)}] [expr {$steps >= 0 ? "tile" : "core"}]]
  if {$steps > 0} {
    delay_net $tile_net $steps balance
  } elseif {$steps < 0} {
    delay_net $core_net [expr {-$steps}] balance
  }
}

# The tile's registers' mean clock arrival behind its clock pin at SS, in ps, from the tile flow's summary
proc tile_insertion {summary} {
  set channel [open $summary]
  set text [read $channel]
  close $channel
  if {![regexp {clock at SS\s+[0-9.]+ to [0-9.]+ ps, mean ([0-9.]+) ps} $text -> mean]} {
    error "Clock spine: no clock arrival at SS in $summary"
  }
  return $mean
}

# Mean of per-leaf means, weighted by their register counts
proc weighted_mean {leaf_means} {
  set total 0.0
  set count 0
  dict for {leaf value} $leaf_means {
    lassign $value mean registers
    set total [expr {$total + $mean * $registers}]
    incr count $registers
  }
  return [expr {$total / $count}]
}

# Delay a second clock's tree as a whole, so that its registers' mean arrival meets the core registers'.
# The register-port clock is timed together with the core clock, edge for edge, so its tree is balanced to
# the core tree as the tiles are.
proc balance_clock_root {net core_means corner} {
  global spine_delay_step
  set core_mean [weighted_mean $core_means]
  set means [leaf_arrivals [list [list $net 0]] $corner]
  if {[dict size $means] == 0} {
    error "Clock spine: no register under [$net getName]"
  }
  set mean [weighted_mean $means]
  set steps [expr {int(round(($core_mean - $mean) / $spine_delay_step))}]
  puts [format "Clock spine: %s registers at %.1f ps against the core's %.1f ps, %d delay buffers" \
    [$net getName] $mean $core_mean [expr {max($steps, 0)}]]
  if {$steps > 0} {
    delay_net $net $steps balance
  }
}

# Whether a clock gate lies between a register's clock net and its leaf, walking up through buffers and inverters
proc clock_net_gated {net leaf_names} {
  while {![dict exists $leaf_names [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$inst findITerm A]
    if {(![string match BUF* $master] && ![string match INV* $master]) || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Delay single early registers under the core leaves: those that no clock gate serves sit one gate delay ahead of their leaf's
# mean, so each whose arrival is more than a step and a half early gets a chain of delay buffers of its own.
# An ungated register gets at least one buffer once it is half a step early: at the eighth pass the nine ungated
# reset registers lay under 55 ps (1.5 steps) ahead of the mean on the placement estimate, got no buffer, and
# routed they were clocked 35 to 50 ps before every other register, which set the core clock skew at 148.2 ps at SS
# (run record "Eighth pass: the tiles clocked after the slice, the halo rails and the budgets read over the wires").
proc match_registers {leaves leaf_means corner} {
  global spine_delay_step spine_delay_cell spine_chains spine_leaf_memo
  set target [weighted_mean $leaf_means]
  set block [ord::get_db_block]
  array unset spine_leaf_memo
  set leaf_names [dict create]
  foreach leaf $leaves {
    dict set leaf_names [[lindex $leaf 0] getName] 1
  }
  set delayed 0
  set buffers 0
  set ungated 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [leaf_of_net [$iterm getNet] $leaf_names] eq ""} {
      continue
    }
    set arrival [spine_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    set gated [clock_net_gated [$iterm getNet] $leaf_names]
    set threshold [expr {($gated ? 1.5 : 0.5) * $spine_delay_step}]
    if {$target - $arrival < $threshold} {
      continue
    }
    set count [expr {max(1, int(round(($target - $arrival) / $spine_delay_step)))}]
    if {!$gated} {
      incr ungated
    }
    set net [$iterm getNet]
    set point [box_centre [[$iterm getInst] getBBox]]
    set previous $net
    for {set index 0} {$index < $count} {incr index} {
      set name "[[$iterm getInst] getName]_clock_delay[incr spine_chains]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spine_delay_cell] $name]
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${name}_clk]
      $previous setSigType CLOCK
      [$inst findITerm Y] connect $previous
      place_near $inst $point
    }
    $iterm disconnect
    $iterm connect $previous
    incr delayed
    incr buffers $count
  }
  puts [format "Clock spine: %d registers (%d of them ungated) more than %.1f ps (ungated %.1f ps) ahead of the mean %.1f ps delayed by %d buffers" \
    $delayed $ungated [expr {1.5 * $spine_delay_step}] [expr {0.5 * $spine_delay_step}] $target $buffers]
}

# Hang the clock gate of each register clocked well after the mean, such as an SRAM's clock pin behind its gate,
# directly on its leaf net, above the local tree that the tree builder laid under the leaf. The east SRAM's clock
# pin was the slice's latest at 419.9 ps at SS, 60 to 90 ps after the mean (run record "Slice clock spines").
proc advance_late_registers {leaves leaf_means corner} {
  global spine_delay_step spine_leaf_memo
  set target [weighted_mean $leaf_means]
  array unset spine_leaf_memo
  set leaf_names [dict create]
  foreach leaf $leaves {
    dict set leaf_names [[lindex $leaf 0] getName] 1
  }
  set block [ord::get_db_block]
  set moved 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [leaf_of_net [$iterm getNet] $leaf_names]
    set arrival [spine_arrival $pin $corner]
    if {$leaf eq "" || $arrival eq "" || $arrival - $target < 1.5 * $spine_delay_step} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[[$gate_clock getNet] getName] eq $leaf} {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect [$block findNet $leaf]
    incr moved
    puts [format "Clock spine: gate %s of %s (%.1f ps, mean %.1f ps) moved onto leaf %s" \
      [[$driver getInst] getName] [[$iterm getInst] getName] $arrival $target $leaf]
  }
  puts "Clock spine: $moved late gates moved onto their leaves"
}

# Free the clock selects again after protect_clock_tree, which marks every cell above the clock pins: repair
# must buffer their select and test-clock inputs (RSZ-3006 on u_cfg_clock_mux.u_select/B1). Only buffers,
# inverters and delay cells stay don't-touch.
proc release_clock_selects {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend released [$inst getName]
    }
  }
  puts "Clock tree: don't-touch taken off [llength $released] cells that are no buffers: [join $released {, }]"
}

# Size each clock gate that drives an SRAM's clock pin at the largest gate. The gates are sized by their count of
# sinks, which gave the SRAM's 25 fF pin the smallest gate: 111 ps at SS on the global routes, with the west SRAM's
# clock 60 ps after the mean and its ce_in 49.3 ps short of hold at FF (RSZ-0064).
proc size_macro_clock_gates {} {
  global clock_gate_sizes
  set db [ord::get_db]
  set largest [lindex $clock_gate_sizes end]
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        $inst swapMaster [$db findMaster $largest]
        lappend sized [$inst getName]
        break
      }
    }
  }
  puts "Clock gates: [llength $sized] gates of macros' clock pins sized at $largest: [join $sized {, }]"
}

# Place each SRAM's clock gate beside the SRAM's clock pin, just beyond the band kept free in front of its pin
# edge. Global placement left both gates about 43 um below the pins, at the macros' lower corners, and the
# gate-to-pin wire took 43 ps at SS and at FF alike, since one set of RC rules serves both corners: at FF the east
# SRAM was then clocked 118 ps after the register from which the link inputs' budgets count, against 19 ps
# before it at SS, and its address pins missed their 50 ps hold by up to 34.5 ps at global route with no setup
# room for a delay cell (run record "Seventh pass").
proc place_macro_clock_gates {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($reach_um * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set macro [$iterm getInst]
      if {![string match fakeram* [[$macro getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set box [$macro getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set master [$inst getMaster]
      if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [expr {[$box xMax] + $gap}]
      } else {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
      }
      set y [expr {$pin_y - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [format "%s at (%.2f, %.2f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      break
    }
  }
  if {[llength $moved] != 2} {
    error "Clock gates: placed [llength $moved] SRAM clock gates beside their pins, not 2"
  }
  puts "Clock gates: SRAM clock gates placed beside their clock pins: [join $moved {, }]"
}

# Give every net of the two spines, from the clock port's buffer down to the leaves and their delay chains, a
# rule of triple width on M6, double width on M7 and triple spacing on M4 to M7 (double spacing below).
# Laid without one, the spines' eastern halves were routed on the tracks next to each other's wires, which doubled
# their extracted capacitance (18.6 fF against 10.3 fF for the same 102 um of M4) and clocked tiles 4 to 7 about
# 90 ps after tiles 0 to 3 at SS, although all eight met within 3 ps on the global routes (run record "Slice routed
# with the SRAM pins on their tracks, and its sign-off"); with the rule they came within 21 ps. The spacing keeps
# other wires off the spines' tracks. The widths:
# - M6 takes an odd multiple of its minimum width, since the sign-off deck's M6.W.3 bars even multiples in a
#   wire's width across the layer's direction (10 markers at double width on the fifth pass).
# - M4 and M5 keep their single width, since a wider wire there joins a narrower pin or via in an L, which the
#   layers' rect-only rule forbids: at double width on M5 the detailed route stalled at 48 such markers, and at
#   triple width on M4 at 9, all at spine ends by the tiles' clock pins and at the east end (run record "Sixth
#   pass: the tile at a 550 ps local budget and the slice on it"). At double width, M4 had 28 M4.W.3 markers at
#   the same ends.
# A single width everywhere spread the groups' clocks over 90.5 ps and took hold to -34.7 ps (run record "Fifth
# pass: the tile without dummy loads, the slice routed on it, and both sign-offs").
proc assign_spine_ndr {root_nets} {
  set block [ord::get_db_block]
  set rule spine_ndr
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width {M1:M4 *1 M5 *1 M6 *3 M7 *2 M8:M9 *1} -spacing {M1:M3 *2 M4:M7 *3 M8:M9 *1}
  }
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(tile_spine|core_spine)} $name] || $name in $root_nets} {
      assign_ndr -ndr $rule -net $name
      incr count
    }
  }
  puts "Clock spine: rule $rule on $count spine nets"
}
