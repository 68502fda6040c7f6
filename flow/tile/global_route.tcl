# Router tile global routing

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/hold_mend.tcl
open_stage cts
read_routed_constraints
set_global_routing_layer_adjustment $tile_min_layer-$tile_max_layer $routing_adjustment
set route_dir $build_dir/global_route
file mkdir $route_dir

# Route on M2 to M6, failing on any overflow
pin_access
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
puts "Route: global routing without overflow"

# Report timing on the global routes before repair
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes' parasitics, rerouting the nets that legalization moves.
# Slew keeps a 20% margin: the scan enable's buffer tree, repaired to the limit here, ended 52 ps over the
# 320 ps limit on its extracted wires.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_gate_cloning -skip_last_gasp -max_iterations 300
mend_hold $hold_margin $setup_margin 6
repair_hold_paths
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose

# Repair antennas. The kit's LEF gives no antenna rules, so none are expected.
set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
puts "Route: $antenna_nets nets break antenna rules on the global routes"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# Connect the supplies of the cells that repair added
connect_supplies
estimate_parasitics -global_routing

save_stage global_route
set report_stage global_route
source flow/tile/report.tcl
