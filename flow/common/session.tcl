# OpenROAD session setup

source flow/common/settings.tcl
set_thread_count $flow_threads

set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)

# Read the kit's technology, cells and corners, both by default
proc read_kit {{corners {}}} {
  global tech_lef placement_vts platform_dir setup_corner hold_corner
  if {$corners eq ""} {
    set corners [list $setup_corner $hold_corner]
  }
  source $platform_dir/liberty_suppressions.tcl

  # Silence the kit's fast and slow Liberty files disagreeing on arc kinds of the XOR and half-adder cells
  suppress_message STA 1111
  read_lef $tech_lef
  foreach lef [cell_lefs $placement_vts] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [liberty_files $corner $placement_vts] {
      read_liberty -corner $corner $library
    }
  }
}

# Open the database that a stage saved
proc open_stage {stage} {
  global build_dir design
  read_kit
  read_db $build_dir/$stage/$design.odb
}

# Read a mode's SDC, failing on any warning such as an object that matches nothing
proc read_constraints {mode} {
  global design
  set sdc_file constraints/${design}_$mode.sdc
  puts "Reading $sdc_file"
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error "$sdc_file: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $report]
  if {$warnings > 0} {
    error "$sdc_file: $warnings warnings while reading"
  }
}

# Read the flow's constraints and wire model for placement and repair.
# The functional SDC holds scan_en low, so the flow frees it again: its buffer tree is then repaired and timed as data.
proc read_flow_constraints {} {
  global platform_dir dont_use_cells tile_min_layer tile_max_layer clock_min_layer
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock $clock_min_layer-$tile_max_layer
}

# Save a stage's database
proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
}
