# Slice post-route repair
#
# The slice's repairs before routing work on the global routes' estimated parasitics, and extraction of the
# routed wires differs from them: the fifth pass met hold by 5.9 ps at global route and missed it by 4.5 ps
# at FF on the extracted routes, and three configuration data pins came out at 0.339 ns against the 0.32 ns
# slew limit, after a 35% slew margin at global route (run record "Fifth pass: the tile without dummy loads, the
# slice routed on it, and both sign-offs"). This stage times the routed slice on its extracted wires at both
# corners and, where setup, hold, slew or load miss, repairs on those parasitics and routes the slice again, in
# the same way as the tile's post-route repair (flow/tile/route_repair.tcl).

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
source flow/common/hold_mend.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage detail_route
set ::clock_tree_built 1
read_slice_flow_constraints
set repair_dir $build_dir/route_repair
file mkdir $repair_dir
file delete -force $repair_dir/drc.rpt
set block [ord::get_db_block]

# Time the routed slice on its extracted parasitics, read at each corner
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

# Repair setup, hold, slew and load on the extracted parasitics, legalize the changes and route the slice again
proc repair_routed_slice {repair_dir} {
  global setup_margin hold_margin decap_cells filler_cells routing_adjustment
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
  }

  # Drop every wire and route the slice globally anew, with the global route stage's layer adjustments, then
  # repair on the extracted parasitics with the fill taken out. The tile's flow found that a detailed route over
  # the finished wires of the unchanged nets, along a new global route, starts from hundreds of thousands of
  # markers, and that the incremental global route loses nets that repair changes; the slice's incremental
  # global route counted negative usage (GRT-0228), so the slice too is routed again in full.
  remove_fillers
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "Route: wires of $dropped nets dropped for a new route"
  set_global_routing_layer_adjustment M2-M7 $routing_adjustment
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  pin_access
  global_route -congestion_report_file $repair_dir/congestion.rpt
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_gate_cloning -skip_last_gasp -max_iterations 300
  repair_hold_paths
  mend_hold $hold_margin $setup_margin 4

  # Legalize only the cells that repair added or resized, with every other cell locked in place, so that the
  # placement stays the one whose parasitics were extracted.
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "Route: $locked unchanged cells held in place while $changed added or resized ones were legalized"
  global_route -congestion_report_file $repair_dir/congestion_repair.rpt

  # Fill every gap and route in detail along the new guides, as the detailed route stage does
  filler_placement [concat $decap_cells $filler_cells]
  connect_supplies
  check_placement -verbose
  detailed_route -output_drc $repair_dir/drc.rpt -drc_report_iter_step 4 -verbose 1
  set_hand_off_names
}

# Repair only a slice that misses timing, slew or load limits on its extracted routes
set route_figures [format "setup %.1f ps, hold %.1f ps, %d slew and %d load misses on the extracted routes" \
  $setup_slack $hold_slack $slew_misses $load_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $load_misses == 0} {
  puts "Route: $route_figures, no repair"
} else {
  puts "Route: $route_figures, repairing"
  repair_routed_slice $repair_dir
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
