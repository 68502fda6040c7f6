# Router tile scan chains

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_chains.tcl
open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_dir $build_dir/scan
file mkdir $scan_dir

# Stitch the chains by location on the global placement, in serpentine rows of four cell rows
stitch_scan_chains $scan_chain_count [expr {round(1.08 * $dbu)}]

# Connect the supplies of the latches and port buffers
global_connect

# Trace the chains in the netlist and record them for the scan shift simulation
write_scan_chains $scan_chain_count $scan_dir/chains.txt

save_stage scan
