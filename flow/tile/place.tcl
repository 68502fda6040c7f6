# Router tile placement repair and legalization

source flow/common/session.tcl
source flow/common/backend.tcl
open_stage scan
read_repair_constraints

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the legal placement, then legalize the changes
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells that placement added
global_connect

save_stage place
write_def $build_dir/place/$design.def
source flow/tile/report.tcl
