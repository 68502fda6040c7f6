# Slice abstract

source flow/common/session.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
set corner $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

# Load one corner alone, because with several the view takes the slow clock-to-output at every corner
read_kit $corner
set tile_lib $::env(TILE_LIB_[string toupper $corner])
read_liberty -corner $corner $tile_lib
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build_dir/final/$design.odb

# Read the functional constraints without port drivers, with the extracted parasitics
set timing_view 1
set ::clock_tree_built 1
read_spef $build_dir/final/$design.spef
read_constraints func
read_spef $build_dir/final/$design.spef

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
finish_timing_view $view_dir/${design}_$corner.lib
puts "Abstract: wrote $view_dir/${design}_$corner.lib"

# Write the physical view once, with every used layer blocked over the slice
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  finish_abstract_lef $view_dir/$design.lef
  puts "Abstract: wrote $view_dir/$design.lef"
}
