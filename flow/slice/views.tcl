# Slice macro views

# Read the tile abstract (or its stand-in) and the tuple SRAM
proc read_macro_lefs {} {
  global platform_dir
  puts "Views: tile LEF $::env(TILE_LEF)"
  read_lef $::env(TILE_LEF)
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Read the macros' timing views into both corners.
# The kit's SRAM has one typical view. OpenSTA skips a library name that it has read before, so the
# hold corner reads a run-time copy under its own library name.
proc read_macro_libs {} {
  global platform_dir setup_corner hold_corner build_dir
  foreach corner [list $setup_corner $hold_corner] {
    set tile_lib $::env(TILE_LIB_[string toupper $corner])
    puts "Views: tile Liberty at $corner $tile_lib"
    read_liberty -corner $corner $tile_lib
    set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
    if {$corner ne $setup_corner} {
      file mkdir $build_dir/views
      set channel [open $sram_lib]
      set text [read $channel]
      close $channel
      set sram_lib $build_dir/views/fakeram_256x64_$corner.lib
      set channel [open $sram_lib w]
      puts -nonewline $channel [regsub {library\s*\(\s*fakeram_256x64\s*\)} $text "library (fakeram_256x64_$corner)"]
      close $channel
    }
    read_liberty -corner $corner $sram_lib
  }
}

# Open a saved stage with every view
proc open_slice_stage {stage} {
  global build_dir design
  read_kit
  read_macro_libs
  read_db $build_dir/$stage/$design.odb
}

# Find the eight tiles in index order
proc slice_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "router_tile"} {
      regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend tiles [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $tiles] {
    lappend ordered [lindex $pair 1]
  }
  if {[llength $ordered] != 8} {
    error "found [llength $ordered] router_tile instances, expected 8"
  }
  return $ordered
}

# Find the SRAM macro below an RTL instance
proc slice_sram {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "${prefix}.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no fakeram_256x64 below $prefix"
}

# Sum the area of instances in um2
proc instance_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Read the functional constraints with the flow's wire model and layers. The test controls are freed for
# repair, so that their buffer trees are repaired and the shift paths get hold repair, except that
# test_mode keeps the functional clocks selected at the root.
proc read_slice_flow_constraints {} {
  global platform_dir dont_use_cells clock_wire_layer
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  release_setup_exceptions

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
}

# Report a stage's timing, clock skew and cells into its folder
proc report_slice_stage {stage} {
  global build_dir
  set report_dir $build_dir/$stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set summary [open $report_dir/summary.rpt w]
  puts $summary [format "stage %s: %d standard cells, %.1f um2 (taps, fill and macros excluded)" $stage $cells $area]
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $summary
  report_clock_skew -digits 1 > $report_dir/skew.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  puts [exec cat $report_dir/summary.rpt]
}
