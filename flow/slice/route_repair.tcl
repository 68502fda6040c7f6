# Slice post-route check
#
# This stage times the routed slice on its extracted wires at both corners and writes the figures to
# route_repair/extracted.rpt, with the worst paths and electrical misses; it changes nothing and passes the
# routed database on as it is.
#
# A repair here was tried and is not kept (run record "Sixth pass: the tile at a 550 ps local budget and the
# slice on it"). Done as the tile's post-route repair does it (flow/tile/route_repair.tcl: every wire dropped,
# a new global route, repair, a new detailed route), it took the single-width spine attempt from hold -34.7 ps
# to -12.1 ps on the extracted routes but setup from -9.3 ps to -314.4 ps (-29.3 ps after the trim's threshold
# swaps): once the wires are dropped, the resizer times every net without wires (EST-0027, "no estimated
# parasitics, using wire load models"), so the hold mend's setup guard is blind to the wires and puts delay on
# paths that have no setup slack. Hold is instead repaired with a wider margin at global route.
source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage detail_route
set ::clock_tree_built 1
set repair_dir $build_dir/route_repair
file mkdir $repair_dir

# The routed database passes unchanged, copied before extraction, which drops the router's patches from the
# database in memory
file copy -force $build_dir/detail_route/$design.odb $repair_dir/$design.odb
# The copy keeps the source's date, which would leave it older than its stamp and make rerun the stage
file mtime $repair_dir/$design.odb [clock seconds]

# Time the routed slice on its extracted parasitics, read at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $repair_dir/detail_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $repair_dir/detail_route.spef
}

# Read the constraints once the wires are in, since the port budgets count from the mean clock arrival that the
# SDC measures as it is read: read before, it missed the clock wires and set every port budget about 15 ps early
read_slice_flow_constraints
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]

# Record the figures; the stage makes no repair (see above)
set route_figures [format "setup %.1f ps, hold %.1f ps, %d slew and %d load misses on the extracted routes" \
  $setup_slack $hold_slack $slew_misses $load_misses]
puts "Route: $route_figures, no repair at this stage"
set channel [open $repair_dir/extracted.rpt w]
puts $channel "Routed slice on its extracted wires: $route_figures"
close $channel
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3 > $repair_dir/setup_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -group_path_count 3 > $repair_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $repair_dir/electrical.rpt
