# Slice detailed routing

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage global_route
set ::clock_tree_built 1
read_slice_flow_constraints
set route_dir $build_dir/detail_route
file mkdir $route_dir

# Fill every gap before routing, because the decap cells' M1 would break spacing to finished wires
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# Route on M2 to M7 with the session's pinned thread count. The marker report is also written every
# fourth iteration, so that a run that stalls shows where its markers stand before it ends.
detailed_route -output_drc $route_dir/drc.rpt -drc_report_iter_step 4 -output_maze $route_dir/maze.log -verbose 1

# Check that every net is routed, clear of markers and antenna faults
set markers 0
if {[file exists $route_dir/drc.rpt]} {
  set channel [open $route_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
set routed [design_is_routed -verbose]
puts "Route: $markers router markers, $antenna_nets nets breaking antenna rules, [expr {$routed ? "every net routed" : "nets left open"}]"

# Set the hand-off names for the netlist and views written from here on
set_hand_off_names

save_stage detail_route
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
  error "Route: detailed routing is not clean"
}
