# Slice final database

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage route_repair
set ::clock_tree_built 1
set final_dir $build_dir/final
file mkdir $final_dir

# Apply the trim stage's threshold swaps of spine buffers and data-path cells (flow/slice/trim.tcl), then the
# scan-mode hold swaps (flow/slice/mode_hold.tcl). A swapped cell keeps its footprint and pins, so the routed
# wires stand as they are.
set block [ord::get_db_block]
foreach {stage file} {trim swaps.txt mode_hold swaps.txt} {
  set channel [open $build_dir/$stage/$file]
  set swapped 0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      error "Final: cannot swap $name to $master"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $new_master
    $inst setDoNotTouch $held
    incr swapped
  }
  close $channel
  puts "Final: $swapped cells swapped by the $stage stage"
}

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

# Read the constraints after the wires, so that the port budgets count from the mean clock arrival over them
read_slice_flow_constraints
report_slice_stage final
