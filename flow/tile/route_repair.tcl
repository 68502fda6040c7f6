# Router tile post-route repair

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
open_stage detail_route
read_routed_constraints
set repair_dir $build_dir/route_repair
file mkdir $repair_dir
file delete -force $repair_dir/drc.rpt
set block [ord::get_db_block]

# Time the routed tile on its extracted parasitics, read at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $repair_dir/detail_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $repair_dir/detail_route.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]

# Record each cell's place and size
proc cell_key {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup and hold, legalize the changes and route the tile again
proc repair_routed_tile {repair_dir} {
  global setup_margin decap_cells filler_cells
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
  }

  # Drop every wire and route the tile globally anew, with its pin access, then repair on the extracted
  # parasitics with the fill taken out. Without a global route, repair stopped in the router's callback
  # (signal 11 in GlobalRouter::addDirtyNet), and over the finished wires the global route of one net reached
  # one of its three loads, where repair stopped (RSZ-0074). Given the finished wires of the unchanged nets,
  # the detailed router counted about 431,000 markers in its first pass, so the tile is routed again in full.
  remove_fillers
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "Route: wires of $dropped nets dropped for a new route"
  set_global_routing_layer_adjustment $::tile_min_layer-$::tile_max_layer $::routing_adjustment
  pin_access
  global_route -congestion_report_file $repair_dir/congestion.rpt
  # Time the repair on the new global route. Without this the resizer found no estimated parasitics and timed
  # every net by wire load models (EST-0027): on the sixth pass it then swapped 925 cells' thresholds and took
  # setup from -25.3 to -141.4 ps (run record "Sixth pass: the tile at a 550 ps local budget and the slice on it").
  estimate_parasitics -global_routing
  # Slew and load on the extracted wires: the fourth pass left 29 route-table D pins at 0.371 ns and one delay cell
  # 0.2 fF over its limit at sign-off after the global route's repair with its 20% slew margin (run record
  # "Tile, fourth pass, and the slice on it to global route"). The margins keep room for the new route.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_gate_cloning -skip_last_gasp -max_iterations 300
  repair_hold_paths

  # Legalize only the cells that repair added or resized, with every other cell locked in place, so that the
  # placement stays the one whose parasitics were extracted. Legalized whole, it moved 22,853 cells.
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
  puts "Route: $locked unchanged cells held in place while the repaired ones were legalized"
  global_route -congestion_report_file $repair_dir/congestion_repair.rpt

  # Fill every gap and route in detail along the new guides, as the routing stages do
  filler_placement [concat $decap_cells $filler_cells]
  connect_supplies
  check_placement -verbose
  detailed_route -output_drc $repair_dir/drc.rpt -verbose 1
  set_hand_off_names
}

# Repair only a tile that misses timing, slew or load limits on its extracted routes
set route_figures [format "setup %.1f ps, hold %.1f ps, %d slew and %d load misses on the extracted routes" \
  $setup_slack $hold_slack $slew_misses $load_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $load_misses == 0} {
  puts "Route: $route_figures, no repair"
} else {
  puts "Route: $route_figures, repairing"
  repair_routed_tile $repair_dir
}

# Check that every net is routed, clear of markers and antenna faults
set markers 0
if {[file exists $repair_dir/drc.rpt]} {
  set channel [open $repair_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $repair_dir/antenna.rpt]
set routed [design_is_routed -verbose]
puts "Route: $markers router markers, $antenna_nets nets breaking antenna rules, [expr {$routed ? "every net routed" : "nets left open"}]"

save_stage route_repair
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
  error "Route: post-route repair is not clean"
}
