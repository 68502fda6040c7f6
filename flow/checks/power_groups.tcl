# Standard-cell power of one bench run by group

# Functional groups by the names of their flops and latches, inside each tile and at the slice. Their logic is
# found from these registers further down.
set tile_groups {
  tile_input {^u_(west|east|north|south|local)_input\.}
  tile_allocator {^u_allocator\.}
  tile_output {^u_(west|east|north|south|local)_output\. ^(west|east|north|south|local)_(out_flit|out_valid|in_credit)(\[[0-9]+\])?_reg$}
  tile_config {^u_config\. ^u_route_table\. ^(exit_mask|slice_row|cfg_rsp_rdata)\[[0-9]+\]_reg$ ^(cfg_rsp_valid|gates_open|reset_active)_reg$}
}
set slice_groups {
  gateways {^u_(west|east)_gateway\. ^gen_tile\[[0-9]+\]\.west_in_(flit|valid)_k ^east_gateway_(flit|valid) ^east_sram_wdata}
  slice_config {^u_axi\. ^u_config_bus\. ^u_clock_gate_control\. ^s_axi_ ^(core|control)_ ^tile_(request|force|reset_n) ^(west|east)_(request|response)_ ^east_gateway_(clock_)?force_reg$ ^(config_force|cfg_reset_n|config_reset_n)_reg$ ^root_reset_n}
}
set register_cells {^(SDF|DFF|DLL|DHL)}

# The crossbar has no register of its own. The logic in front of the output flit registers is counted as the
# crossbar, with the slots' read multiplexers, while the registers themselves count with the output ports.
set crossbar_registers {^(west|east|north|south|local)_out_flit\[[0-9]+\]_reg$}

# Clock cells that the slice's spine script lays: spine nodes, repeaters and delay chains
set spine_cells {^(tile_spine|core_spine) _clock_delay[0-9]+$ _(balance|match)[0-9]+_[0-9]+$}

# Dummy loads that the tree builder adds to balance its branches, counted within the clock trees
set dummy_loads {^clkload[0-9]+$}

# Rows of the report, in order
set rows {
  tile_input "tile input ports"
  tile_allocator "tile allocator"
  tile_crossbar "tile crossbar and slot reads"
  tile_output "tile output ports"
  tile_config "tile config and route table"
  gateways "gateways"
  slice_config "slice configuration path"
  slice_links "slice links and port buffers"
  clock_tile "clock tree in the tiles"
  clock_slice "clock tree in the slice"
  clock_spine "clock spines and delay chains"
  clock_register_port "register-port clock tree"
  clock_gates "clock gates"
  gated_trees "trees behind the gates"
  gated_pins "clock pins of gated registers"
  ungated_pins "clock pins of ungated registers"
  leftover "left over"
}

# Give the groups at most this share of the total as a difference
set sum_tolerance_pct 1.0

proc fail {message} {
  puts "Power: FAIL $message"
  exit 1
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Name the group of a register from its name within its tile or the slice
proc register_group {scope local} {
  set groups [expr {$scope eq "" ? $::slice_groups : $::tile_groups}]
  foreach {group patterns} $groups {
    if {[matches_any $patterns $local]} {
      return $group
    }
  }
  return leftover
}

# Check each group's patterns against the netlists' registers before the long read
foreach variable {POWER_NETLIST POWER_TILE_NETLIST POWER_GROUPS_RESULT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set groups_result $::env(POWER_GROUPS_RESULT)
file delete -force $groups_result
foreach {scope file groups} [list tile $::env(POWER_TILE_NETLIST) $tile_groups "" $::env(POWER_NETLIST) $slice_groups] {
  if {![file exists $file]} {
    fail "missing netlist $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set counts [dict create]
  foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s+\(} $text] {
    if {[regexp $register_cells $master]} {
      dict incr counts [register_group $scope $name]
    }
  }
  foreach {group patterns} $groups {
    if {![dict exists $counts $group]} {
      fail "group $group matches no register in $file"
    }
    puts [format "Power: group %s matches %d registers in %s" $group [dict get $counts $group] $file]
  }
}

# Read, annotate and measure the run as power.tcl does
source flow/checks/power.tcl

# Find the clock network from the clock sources to the registers, and the part behind the clock gates
set started [clock seconds]
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gate_outputs [get_pins -of_objects $gates -filter "direction == output"]
foreach cell [get_fanout -from [get_ports $clock_name] -flat -only_cells] {
  set on_clock($cell) 1
}
foreach cell [get_fanout -from $sources -flat -only_cells] {
  set on_any_clock($cell) 1
}
foreach cell [get_fanout -from $gate_outputs -flat -only_cells] {
  set behind_gate($cell) 1
}

# Sort every leaf cell by kind: macros, clock gates, clock network, registers by name, and logic
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set logic {}
foreach cell $leaves {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^([^/]+)/(.+)$} $name -> scope local]} {
    set scope ""
    set local $name
  }
  set scope_of($cell) $scope
  set cell_named($name) $cell
  if {$master eq $sram_cell} {
    set group_of($cell) sram_macros
  } elseif {[string match ICG* $master]} {
    set group_of($cell) clock_gates
  } elseif {[regexp $register_cells $master]} {
    set group_of($cell) [register_group $scope $local]
    lappend registers($group_of($cell),$scope) $cell
    if {[matches_any $crossbar_registers $local]} {
      lappend seeds(tile_crossbar,$scope) $cell
    } else {
      lappend seeds($group_of($cell),$scope) $cell
    }
  } elseif {[info exists on_any_clock($cell)]} {
    if {[info exists behind_gate($cell)]} {
      set group_of($cell) gated_trees
    } elseif {![info exists on_clock($cell)]} {
      set group_of($cell) clock_register_port
    } elseif {$scope ne ""} {
      set group_of($cell) clock_tile
    } elseif {[matches_any $spine_cells $local]} {
      set group_of($cell) clock_spine
    } else {
      set group_of($cell) clock_slice
    }
  } else {
    lappend logic $cell
  }
}
puts [format "Power: %d leaf cells, %d of them logic to place by their registers" [llength $leaves] [llength $logic]]

# Pick the group with the most votes
proc majority {votes} {
  set winner leftover
  set most 0
  dict for {group count} $votes {
    if {$count > $most} {
      set winner $group
      set most $count
    }
  }
  return $winner
}

# Give each clock gate's enable logic to the group of most of the registers that the gate clocks
foreach gate $gates {
  set votes [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only] {
    set name [file dirname [get_full_name $pin]]
    if {[info exists cell_named($name)]} {
      dict incr votes $group_of($cell_named($name))
    }
  }
  lappend seeds([majority $votes],$scope_of($gate)) $gate
}
puts "Power: [llength $gates] clock gates given to the groups of their registers after [expr {[clock seconds] - $started}] s"

# Give logic to the groups in order, each taking the input cones of its registers and clock gate enables within
# its own tile or the slice. Logic that feeds several groups goes to the first of them, so the allocator's grants
# count with the allocator although they also steer the slots, the crossbar and the credit counters.
set order {}
foreach tile $tiles {
  foreach group {tile_allocator tile_crossbar tile_output tile_input tile_config} {
    lappend order $group [get_full_name $tile]
  }
}
lappend order gateways "" slice_config ""
set claimed [dict create]
foreach {group scope} $order {
  if {![info exists seeds($group,$scope)]} {
    continue
  }
  set pins [get_pins -of_objects $seeds($group,$scope) -filter "direction == input && lib_pin_name != CLK"]
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    if {[info exists scope_of($cell)] && ![info exists group_of($cell)] && $scope_of($cell) eq $scope} {
      set group_of($cell) $group
      dict incr claimed $group
    }
  }
}

# Give the slice's cells in front of the tiles' inputs to the links
foreach cell [get_fanin -to [get_pins -of_objects $tiles -filter "direction == input"] -flat -only_cells] {
  if {[info exists scope_of($cell)] && ![info exists group_of($cell)] && $scope_of($cell) eq ""} {
    set group_of($cell) slice_links
    dict incr claimed slice_links
  }
}
puts "Power: input cones taken after [expr {[clock seconds] - $started}] s"

# Give the rest, which leads from registers to the ports or to the next tile, to the group of most of the
# registers that drive it in its own tile or the slice. Slice cells driven by the tiles' registers are the links.
foreach cell $logic {
  if {[info exists group_of($cell)]} {
    continue
  }
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  if {$pins eq ""} {
    continue
  }
  set votes [dict create]
  foreach start [get_fanin -to $pins -flat -startpoints_only -only_cells] {
    if {![info exists group_of($start)] || ![info exists scope_of($start)]} {
      continue
    }
    if {$scope_of($start) eq $scope_of($cell)} {
      dict incr votes $group_of($start)
    } elseif {$scope_of($cell) eq ""} {
      dict incr votes slice_links
    }
  }
  set group_of($cell) [majority $votes]
  dict incr claimed $group_of($cell)
}
dict for {group count} $claimed {
  puts "Power: $count logic cells given to $group"
}

# Leave the rest over, and name it
foreach cell $logic {
  if {![info exists group_of($cell)]} {
    set group_of($cell) leftover
  }
}
set leftover_kinds [dict create]
foreach cell $leaves {
  if {$group_of($cell) eq "leftover"} {
    dict incr leftover_kinds [regsub {x[0-9p]+(f|_).*$} [get_property $cell ref_name] {}]
  }
}
puts "Power: left over by cell: [lsort -stride 2 -index 1 -integer -decreasing $leftover_kinds]"
puts "Power: cells sorted in [expr {[clock seconds] - $started}] s"

# Sum each group's power, and the tiles' against the slice's own cells
set sums [dict create]
foreach {group label} $rows {
  dict set sums $group {0 0.0 0.0 0.0}
}
dict set sums tiles {0 0.0 0.0 0.0}
dict set sums slice {0 0.0 0.0 0.0}
dict set sums dummy_loads {0 0.0 0.0 0.0}
proc add_power {group count internal switching leakage} {
  lassign [dict get $::sums $group] cells sum_internal sum_switching sum_leakage
  dict set ::sums $group [list [expr {$cells + $count}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}
foreach cell $leaves {
  if {$group_of($cell) eq "sram_macros"} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set power($cell) $internal
  add_power $group_of($cell) 1 $internal $switching $leakage
  add_power [expr {$scope_of($cell) eq "" ? "slice" : "tiles"}] 1 $internal $switching $leakage
  if {[string match clock_* $group_of($cell)] && [matches_any $dummy_loads [file tail [get_full_name $cell]]]} {
    add_power dummy_loads 1 $internal $switching $leakage
  }
}

# Hold every pin of the registers but the clock still, at its own duty, and take their internal power again.
# What remains is the clock pins' share, which moves to its own rows. The duty reads to three decimals.
# Read every duty before the first change, since reading one after a change propagates the whole design again.
set started [clock seconds]
set held {}
foreach cell $leaves {
  if {[regexp $register_cells [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name != CLK"] {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
lassign [get_property $pin activity] activity held_duty origin
if {$activity != 0.0 || $held_duty != $duty} {
  fail "the activity of [get_full_name $pin] reads $activity at duty $held_duty ($origin) after it was held still"
}

# Move each register's clock pin share
set moved 0.0
set above 0
set most_above 0.0
foreach cell $leaves {
  if {[regexp $register_cells [get_property $cell ref_name]]} {
    set clock_internal [lindex [sta::instance_power $cell $scene] 0]
    if {$clock_internal > $power($cell)} {
      incr above
      set most_above [expr {max($most_above, $clock_internal - $power($cell))}]
    }
    add_power $group_of($cell) 0 [expr {-$clock_internal}] 0.0 0.0
    add_power [expr {[info exists behind_gate($cell)] ? "gated_pins" : "ungated_pins"}] 1 $clock_internal 0.0 0.0
    set moved [expr {$moved + $clock_internal}]
  }
}
puts [format "Power: %d register pins held still, %.4f mW of internal power moved to the clock pins in %d s" \
  [expr {[llength $held] / 2}] [expr {1e3 * $moved}] [expr {[clock seconds] - $started}]]
puts [format "Power: %d registers read more internal power with their data still, %.3f nW at most" \
  $above [expr {1e9 * $most_above}]]

# Hold the groups to the script's total and to the report's
set group_total 0.0
foreach {group label} $rows {
  lassign [dict get $sums $group] cells internal switching leakage
  set group_total [expr {$group_total + 1e3 * ($internal + $switching + $leakage)}]
}
set difference_pct [expr {100.0 * abs($group_total - $cell_total) / $cell_total}]
puts [format "Power: groups add up to %.4f mW against %.4f mW, %.4f%% apart" $group_total $cell_total $difference_pct]
if {$difference_pct > $sum_tolerance_pct} {
  fail [format "the groups add up to %.4f mW, %.2f%% from the total of %.4f mW" $group_total $difference_pct $cell_total]
}
foreach group {tile_input tile_allocator tile_crossbar tile_output tile_config gateways slice_config clock_tile clock_slice \
  clock_spine clock_gates gated_pins} {
  if {[lindex [dict get $sums $group] 0] == 0} {
    fail "group $group matches no instances"
  }
}

# Print and keep the figures
puts [format "Power: %-32s %7s %10s %10s %10s %10s" group cells internal switching leakage total_mW]
foreach {group label} [concat $rows {tiles "all tiles" slice "slice's own cells" dummy_loads "dummy loads in the trees"}] {
  lassign [dict get $sums $group] cells internal switching leakage
  puts [format "Power: %-32s %7d %10.4f %10.4f %10.4f %10.4f" $label $cells [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}]]
}
set channel [open $groups_result w]
puts $channel [list run $run total_mw $cell_total leakage_mw $cell_leakage macro_mw $macro_total rows $rows sums $sums]
close $channel
