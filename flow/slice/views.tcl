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
