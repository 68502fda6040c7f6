# Router tile abstract

source flow/common/session.tcl
source flow/common/views.tcl
set corner $::env(CORNER)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/abstract"}]
file mkdir $view_dir

# Load one corner alone, because with several the view takes the slow clock-to-output at every corner
read_kit $corner
read_db $build_dir/$view_stage/$design.odb

# Read the functional constraints without port drivers, with the routed tile's extracted parasitics.
# The parasitics are read again after the SDC, whose output loads are otherwise timed wrongly.
# An earlier stage is timed on placement estimates, with the tree once it is built.
set timing_view 1
if {$view_stage eq "final"} {
  read_spef $build_dir/final/$design.spef
  set ::clock_tree_built 1
  read_constraints func
  read_spef $build_dir/final/$design.spef
} else {
  if {$view_stage ni {global_place scan place}} {
    set ::clock_tree_built 1
  }
  read_constraints func
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
finish_timing_view $view_dir/${design}_$corner.lib
puts "Abstract: wrote $view_dir/${design}_$corner.lib from the $view_stage stage"

# Write the physical view once, with every used layer blocked over the tile
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  finish_abstract_lef $view_dir/$design.lef
  puts "Abstract: wrote $view_dir/$design.lef"
}
