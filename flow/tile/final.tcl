# Router tile final database

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl

# Start from the clock-skew ECO
open_stage skew_eco
read_routed_constraints
set final_dir $build_dir/final
file mkdir $final_dir

# Check that every cell, fill included, is legal and on its supplies
connect_supplies
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches.
# The netlist leaves out taps, decap and filler cells, which have no signal pins.
save_stage final
write_def $final_dir/$design.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Extract parasitics and read them at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $final_dir/$design.spef
}
# Read the constraints again over the wires, so that the port budgets count from the mean clock arrival over
# them, and the wires once more for the SDC's output loads
read_routed_constraints
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $final_dir/$design.spef
}

set report_stage final
source flow/tile/report.tcl
