# Slice clock tree

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
source flow/common/clock_gates.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage place
read_slice_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Split large clock gates, then size each gate for the sinks it drives
split_clock_gates $clock_gate_sinks
size_clock_gates
detailed_placement -max_displacement {100 60}

# Build both trees from the root clock muxes under the clock pins to the clock gates, tiles, and flops
# that no gate serves. Each gate drives its registers, or its SRAM's clock pin, directly.
# The tree builder puts the tiles' clock pins on a tree of their own and starts it earlier by each tile's
# clock-tree-path delay from its Liberty view, so that the tiles' registers are clocked with the slice's own.
set root_nets [clock_root_nets]
foreach tile [slice_tiles] {
  lappend root_nets [[[$tile findITerm clk] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [lsort -unique $root_nets] \
  -sink_clustering_enable -repair_clock_nets

# Legalize the tree's buffers. A buffer that the tree builder put over a tile moves to the nearest rows.
detailed_placement -max_displacement {100 60}

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_slice_flow_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_paths
detailed_placement -max_displacement {100 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells that the tree and repair added
global_connect

save_stage cts
report_slice_stage cts
