# Router tile clock-skew ECO, choice of delay cells
#
# The tile's port budgets count from the mean clock arrival at its registers, and the clock tree builder balances
# the branches behind the clock gates only coarsely. On the tenth pass the slot registers of the local input's
# VC 3 were clocked 46.5 ps before that mean, behind their own gate, and the paths into them from local_in_flit
# through the route-table lookup missed setup by 25.8 ps after every cell on them had been made SLVT (run record
# "Tenth pass: the register port's reset edge and a lockup latch ahead of tile 0").
#
# This stage takes each register that still misses setup after the threshold-swap ECO and moves its clock later:
# one delay cell goes between its clock gate's output and the clock pins of the failing registers behind that gate.
# A cell is kept only where, for every register behind it, the setup of its own paths meets the aim or gains, the
# paths that it launches keep the setup guard, its data and scan pins keep the hold guard at the fast corner, and
# its clock pin's slew stays under the guard. Otherwise the next larger cell is tried, and the largest that passed
# is kept, or none. The chosen cells are written out, and flow/tile/skew_eco_apply.tcl makes, places and routes
# them on the saved database, since extraction drops the router's patches from the database in memory.

source flow/common/session.tcl
source flow/common/backend.tcl
open_stage eco
set skew_dir $build_dir/skew_eco
file mkdir $skew_dir
set block [ord::get_db_block]

# Time the routed tile on its extracted parasitics, as the threshold-swap ECO does
extract_parasitics -ext_model_file $extraction_rules
write_spef $skew_dir/eco.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $skew_dir/eco.spef
}
read_routed_constraints
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $skew_dir/eco.spef
}

# Aims and guards in ps. Sign-off asks for hold of at least 0; the slice's flat timing reads a tile's hold some
# 4 to 6 ps worse than the tile alone, so a register's data pins keep 6 ps. Its scan input, whose hold a cell
# mends at no cost to any functional path, keeps the flow's hold margin. The slew guard is at the slow corner,
# whose edges are slower than the typical corner's 60 ps limit.
set skew_setup_aim 5.0
set skew_launch_guard 10.0
set skew_hold_guard 6.0
set skew_scan_hold_guard $hold_margin
set skew_slew_guard 50.0
# Delay cells from the smallest delay up, RVT like the clock tree
set skew_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}


# Hold cells for a register's scan input, from the smallest delay up: flow/common/hold_mend.tcl's list
set skew_scan_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Slack figures of one register, in ps: setup at its data pin, setup of the paths that it launches, hold at its
# data and enable pins, hold at its scan input, and the slew at its clock pin. A missing figure (an unconstrained
# pin) counts as met.
proc register_figures {inst_name} {
  set setup 1e9
  set launch 1e9
  set hold 1e9
  set scan_hold 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $launch} { set launch $value }
    } elseif {$name in {D SE}} {
      set value [get_property $pin slack_max]
      if {$name eq "D" && $value ne "" && $value < $setup} { set setup $value }
      set value [get_property $pin slack_min]
      if {$value ne "" && $value < $hold} { set hold $value }
    } elseif {$name eq "SI"} {
      set value [get_property $pin slack_min]
      if {$value ne "" && $value < $scan_hold} { set scan_hold $value }
    }
  }
  set slew [expr {[get_property [get_pins $inst_name/CLK] slew_max] * 1.0}]
  return [list $setup $launch $hold $scan_hold $slew]
}

# Put a hold cell ahead of a register's scan input, or make the one there larger, until the scan input's hold
# meets the guard or the largest cell is there. The scan input's setup is timed against the 10 ns scan clock in
# shift mode and has hundreds of ps to spare even at the functional clock. Returns {name cell} or "".
proc mend_scan_hold {register guard current} {
  global skew_scan_cells
  set name [lindex $current 0]
  set start [expr {$current eq "" ? 0 : [lsearch -exact $skew_scan_cells [lindex $current 1]] + 1}]
  set result $current
  foreach cell [lrange $skew_scan_cells $start end] {
    if {[get_property [get_pins $register/SI] slack_min] >= $guard} {
      break
    }
    if {$name eq ""} {
      lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] rx ry
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $register/SI] \
        -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] -buffer_name skew_scan \
        -net_name skew_scan_net]
      set name [get_full_name $buffer]
    } else {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
    set result [list $name $cell]
  }
  return $result
}

# Take a trial cell out again: its loads go back on the gate's net
proc undo_insertion {inst_name gate_net} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [sta::sta_to_db_net [get_nets $gate_net]]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "Skew: cannot take $inst_name back off $gate_net"
  }
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Skew: setup %.1f ps, hold %.1f ps on the extracted routes" $start_setup $start_hold]

# Failing registers, grouped by the clock net that reaches them
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_setup_aim] {
  set end [get_property $path endpoint]
  if {[get_property $end lib_pin_name] ne "D"} {
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $end]]
  set clock_pin [get_pins -quiet $inst_name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $clock_pin]]
  if {![dict exists $groups $net_name] || [lsearch -exact [dict get $groups $net_name] $inst_name] < 0} {
    dict lappend groups $net_name $inst_name
  }
}
puts "Skew: [llength [concat {*}[dict values $groups]]] registers below the [format %.1f $skew_setup_aim] ps aim behind [dict size $groups] clock nets"

# Try the cells on each group, smallest first, each with the hold cells that its registers' scan inputs need
set chosen {}
set count 0
foreach net_name [lsort [dict keys $groups]] {
  set registers [dict get $groups $net_name]
  set before [dict create]
  foreach register $registers {
    dict set before $register [register_figures $register]
  }
  set x 0
  set y 0
  foreach register $registers {
    lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] rx ry
    set x [expr {$x + $rx}]
    set y [expr {$y + $ry}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $registers] / double($dbu)}] [expr {$y / [llength $registers] / double($dbu)}]]
  set pins {}
  foreach register $registers {
    lappend pins [get_pins $register/CLK]
  }
  set buffer_name ""
  set scan_cells [dict create]
  set kept ""
  set kept_scan [dict create]
  foreach cell $skew_cells {
    if {$buffer_name eq ""} {
      # insert_buffer appends a number to the names given, and with a single load it takes no -net
      set options [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] {*}$options -load_pins $pins \
        -location $location -buffer_name skew_eco -net_name skew_eco_net]
      set buffer_name [get_full_name $buffer]
    } else {
      replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$cell] 0]
    }
    set passed 1
    set met 1
    set notes {}
    foreach register $registers {
      set current [expr {[dict exists $scan_cells $register] ? [dict get $scan_cells $register] : ""}]
      set mended [mend_scan_hold $register $skew_scan_hold_guard $current]
      if {$mended ne ""} {
        dict set scan_cells $register $mended
      }
    }
    foreach register $registers {
      lassign [dict get $before $register] setup0 launch0 hold0 scan_hold0
      lassign [register_figures $register] setup launch hold scan_hold slew
      if {$setup < $skew_setup_aim} { set met 0 }
      if {$setup <= $setup0 || ($launch < $skew_launch_guard && $launch < $launch0)
          || ($hold < $skew_hold_guard && $hold < $hold0) || ($scan_hold < $skew_scan_hold_guard && $scan_hold < $scan_hold0)
          || $slew > $skew_slew_guard} {
        set passed 0
      }
      set scan_note [expr {[dict exists $scan_cells $register] ? " behind a [lindex [dict get $scan_cells $register] 1]" : ""}]
      lappend notes [format "%s setup %.1f to %.1f, launch %.1f to %.1f, hold %.1f to %.1f, scan hold %.1f to %.1f%s, slew %.1f" \
        $register $setup0 $setup $launch0 $launch $hold0 $hold $scan_hold0 $scan_hold $scan_note $slew]
    }
    puts "Skew: $net_name, $cell: [expr {$passed ? "passes" : "fails a guard"}][expr {$met ? ", meets the aim" : ""}]"
    foreach note $notes {
      puts "  $note"
    }
    if {!$passed} {
      break
    }
    set kept $cell
    set kept_scan $scan_cells
    if {$met} {
      break
    }
  }

  # Go back to the last cell that passed, with its scan hold cells, or to none
  foreach register [dict keys $scan_cells] {
    lassign [dict get $scan_cells $register] name cell
    if {[dict exists $kept_scan $register]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $kept_scan $register] 1]] 0]
    } else {
      undo_insertion $name [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    }
  }
  if {$kept eq ""} {
    undo_insertion $buffer_name $net_name
    puts "Skew: $net_name left as it is"
    continue
  }
  replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$kept] 0]
  lappend chosen [list clock $buffer_name $kept $net_name $registers $location]
  foreach register [dict keys $kept_scan] {
    lassign [dict get $kept_scan $register] name cell
    lappend chosen [list scan $name $cell $register]
  }
  puts "Skew: $buffer_name, a $kept, ahead of [llength $registers] registers on $net_name, [dict size $kept_scan] scan hold cells"
  incr count
}

# Write the choice, one Tcl list a line
set channel [open $skew_dir/cells.rpt w]
foreach line $chosen {
  puts $channel $line
}
close $channel
puts [format "Skew: %d cells chosen, setup %.1f to %.1f ps, hold %.1f to %.1f ps before routing, list in %s" \
  [llength $chosen] $start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]] $skew_dir/cells.rpt]

# The worst endpoints left, for the log
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $skew_setup_aim] {
  puts [format "Skew: left %.1f ps at %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
