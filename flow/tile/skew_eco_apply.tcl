# Router tile clock-skew ECO, applied
#
# Makes the cells that flow/tile/skew_eco.tcl chose on the saved database of the threshold-swap ECO, which still
# holds the router's patches: each clock delay cell between its gate's net and its registers' clock pins, and each
# hold cell ahead of a register's scan input. The new cells are legalized with every other cell locked, the nets
# whose pins changed are routed again globally, and the whole tile is routed again in detail along its guides.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
open_stage eco
read_routed_constraints
set skew_dir $build_dir/skew_eco
set apply_dir $build_dir/skew_eco_apply
file mkdir $apply_dir
file delete -force $apply_dir/drc.rpt
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record each cell's place and size, so that only the new cells move in legalization
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}

# Read the chosen cells. Each line is a Tcl list: clock NAME CELL GATE_NET REGISTERS {X Y}, or scan NAME CELL REGISTER.
set channel [open $skew_dir/cells.rpt]
set lines [split [read $channel] "\n"]
close $channel

# Take the fill out only around the places of the new cells, 3 um across and two rows up and down, so that the
# fill stays where it was everywhere else
set windows {}
foreach line $lines {
  switch -- [lindex $line 0] {
    clock { lassign [lindex $line 5] x y }
    scan {
      lassign [[sta::sta_to_db_inst [get_cells [lindex $line 3]]] getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    }
    default { continue }
  }
  lappend windows [list [expr {round(($x - 3.0) * $dbu)}] [expr {round(($y - 0.54) * $dbu)}] \
    [expr {round(($x + 3.0) * $dbu)}] [expr {round(($y + 0.81) * $dbu)}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $windows {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict unset cells_before [$inst getName]
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "Skew: $fill_removed fill cells taken out around the new cells' places"

# Start an incremental global route that follows the edits
set_global_routing_layer_adjustment $tile_min_layer-$tile_max_layer $routing_adjustment
global_route -start_incremental

# Make the chosen cells
set touched [dict create]
set clock_cells 0
set scan_cells 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    clock {
      lassign $line kind name cell net_name registers location
      set pins {}
      foreach register $registers {
        lappend pins [get_pins $register/CLK]
      }
      if {[llength $pins] != [llength $registers]} {
        error "Skew: registers of $name not found: $registers"
      }
      dict set touched [sta::sta_to_db_net [get_nets $net_name]] 1
      # insert_buffer appends a number to the names given, and with a single load it takes no -net
      set options [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] {*}$options -load_pins $pins \
        -location $location -buffer_name skew_eco -net_name skew_eco_net]
      dict set touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]] 1
      incr clock_cells
    }
    scan {
      lassign $line kind name cell register
      set pin [get_pins $register/SI]
      if {$pin eq ""} {
        error "Skew: scan input of $register not found"
      }
      dict set touched [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
      lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] rx ry
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
        -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] -buffer_name skew_scan \
        -net_name skew_scan_net]
      dict set touched [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
      incr scan_cells
    }
    default {
      error "Skew: unparsed line in $skew_dir/cells.rpt: $line"
    }
  }
}
puts "Skew: $clock_cells clock delay cells and $scan_cells scan hold cells made"
# The clock gates' nets keep the tree's clock type, and so do the new nets behind them
foreach net [dict keys $touched] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
      $net setSigType CLOCK
    }
  }
}

# Legalize the new cells alone, with every other cell locked in place
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [cell_key $inst]} {
    incr moved
  }
}
if {$moved > 0} {
  error "Skew: $moved cells of the routed tile moved in legalization"
}
puts "Skew: $locked unchanged cells held in place while the new ones were legalized"

# Drop the wires of the nets whose pins changed, route them again globally, and then drop every other wire too,
# so that the whole tile is routed in detail again along its guides. Over the finished wires of the other nets
# the detailed router stopped on a pin of an untouched register far from every new cell (DRT-1231 on
# east_out_flit[11]_reg/SE), with the wires of the new cells' neighbours dropped as well, and with the fill
# placed again everywhere or only around the new cells.
set dropped 0
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Skew: wires of $dropped nets dropped, [dict size $touched] nets to route globally"
global_route -end_incremental -congestion_report_file $apply_dir/congestion.rpt
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Skew: wires of $dropped more nets dropped for a new detailed route along the guides"

# Fill every gap and route in detail, as the routing stages do
filler_placement [concat $decap_cells $filler_cells]
connect_supplies
check_placement -verbose
# A pin left without access stops the router (DRT-1231), and the stage with it
detailed_route -output_drc $apply_dir/drc.rpt -verbose 1

# Check that every net is routed, clear of markers and antenna faults
set markers 0
if {[file exists $apply_dir/drc.rpt]} {
  set channel [open $apply_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $apply_dir/antenna.rpt]
set routed [design_is_routed -verbose]
puts "Route: $markers router markers, $antenna_nets nets breaking antenna rules, [expr {$routed ? "every net routed" : "nets left open"}]"

set_hand_off_names
save_stage skew_eco
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
  error "Route: the clock-skew ECO's routing is not clean"
}
