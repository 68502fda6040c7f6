# Router tile clock tree

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
source flow/common/clock_gates.tcl
source flow/common/hold_mend.tcl
open_stage place
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Bring every gate to the first level, split large gates, then size each gate for the sinks it drives
flatten_nested_gates AND2x2_ASAP7_75t_R
split_clock_gates $clock_gate_sinks
size_clock_gates
detailed_placement

# Build the tree from the clock pin at the middle of the south edge to the clock gates, which drive their flops directly.
# No dummy loads: without them the tree was no worse balanced (skew 36.3 against 37.8 ps at SS) and its clock
# group drew 5% less (run record "Tile clock tree without dummy loads").
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [clock_root_nets] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Legalize the tree's buffers
detailed_placement

# Keep repair off the tree
protect_clock_tree

# Read the SDC again, so that the port budgets count from the tree's mean arrival
read_routed_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at the fast corner, with margins for extraction and the slice.
# Setup repair works from the worst path and is bounded: unbounded, it reached -23.9 ps after 147 iterations
# and had not finished after 45 minutes. Global routing repairs again.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_gate_cloning -skip_last_gasp -max_iterations 300
# Mend first the hold misses that repair would leave where one failing load of a driver lacks setup slack (RSZ-0064)
mend_hold $hold_margin $setup_margin 6 placement
repair_hold_paths
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells that the tree and repair added
connect_supplies

save_stage cts
set report_stage cts
source flow/tile/report.tcl
