# Slice global routing

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
source flow/common/hold_mend.tcl
source flow/slice/hold_extra.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage cts
set ::clock_tree_built 1
read_slice_flow_constraints
# Leave more of M2 and M3 free than above them: the first detailed route of the slice, with 0.25 on every
# layer, stood at 10,149 markers at 90% of its first iteration after 48 minutes, most of them in the dense strip
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set route_dir $build_dir/global_route
file mkdir $route_dir

# Route on M2 to M7, failing on any overflow
pin_access
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
puts "Route: global routing without overflow"

# Report timing on the global routes before repair
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes' parasitics, rerouting the nets that legalization moves.
# Slew keeps a 35% margin for the extracted wires. With 20%, as in the tile's flow, three configuration data
# pins came out at 0.357 ns against the 0.32 ns limit at the slice's sign-off of commit b9b7c3c.
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_last_gasp -max_iterations 300
# Hold is repaired to 20 ps here rather than the 12 ps of the other stages: the fifth pass met hold by 5.9 ps at
# this stage and missed it by 4.5 ps at FF on the extracted routes (configuration data from the register-port
# clock into core-clock registers), and a post-route repair on the extracted wires was not kept (run record
# "Sixth pass: the tile at a 550 ps local budget and the slice on it").
set hold_margin 20
repair_hold_paths
mend_hold $hold_margin $setup_margin 4
mend_latch_hold $hold_margin $setup_margin 4
mend_macro_hold $hold_margin $setup_margin
detailed_placement -max_displacement {100 60}
# Route again in full after repair and legalization, which takes about half a minute. The incremental mode,
# opened here after repair and so blind to repair's changes, stopped the fifth pass with GRT-0228 (an edge usage
# of 65454 against 3300, a negative count, at gcell (532, 18), 303.2 um by 10.3 um, under the core spine leaf
# whose nets carry non-default rules), and it gave the fourth pass an overflow of 1,018 on M6 in a gcell 5 um
# east of it, where the first route of either pass had none.
global_route -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose

# Check antennas on the global routes
set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
puts "Route: $antenna_nets nets break antenna rules on the global routes"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# Connect the supplies of the cells that repair added
connect_supplies
estimate_parasitics -global_routing

save_stage global_route
report_slice_stage global_route
