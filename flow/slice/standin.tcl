# Stand-in tile views

# The slice flow uses these files only while the tile flow has written no abstract, so that the
# floorplan, grid and placement scripts can run early. Their timing numbers are the tile's port
# budgets, not measurements.

set output_dir $::env(STANDIN_DIR)
set tile_side $::env(TILE_SIDE)
file mkdir $output_dir
puts "Stand-in: writing a $tile_side um router_tile abstract to $output_dir"

# Read the tenant count and flit width from the package
set channel [open rtl/common/noc_pkg.sv]
set package_text [read $channel]
close $channel
regexp {NUM_TENANTS\s*=\s*(\d+)} $package_text -> num_tenants
regexp {FLIT_WIDTH\s*=\s*(\d+)} $package_text -> flit_width
regexp {NUM_TILES\s*=\s*(\d+)} $package_text -> num_tiles

# Read the tile's ports from its RTL header
set channel [open rtl/tile/router_tile.sv]
set tile_text [read $channel]
close $channel
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)} $tile_text] {
  set width 1
  if {$range ne ""} {
    set expression [string map [list FLIT_WIDTH $flit_width NUM_TENANTS $num_tenants {[} {} {]} {}] $range]
    set high [expr [lindex [split $expression :] 0]]
    set width [expr {$high + 1}]
  }
  lappend ports [list $name $direction $width]
}
puts "Stand-in: router_tile has [llength $ports] ports, T = $num_tenants"

# Expand ports to bit names
proc bit_names {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set all_bits {}
set directions {}
foreach port $ports {
  lassign $port name direction width
  foreach bit [bit_names $name $width] {
    lappend all_bits $bit
    dict set directions $bit $direction
  }
}

# Order a link's pins like the tile floorplan: flit bits in and out interleaved, controls in the middle
proc link_bits {side} {
  global all_bits flit_width
  set control [lsort -dictionary [lsearch -all -inline -regexp $all_bits "^${side}_(in|out)_(valid|credit)"]]
  set ordered {}
  for {set bit 0} {$bit < $flit_width} {incr bit} {
    if {$bit == $flit_width / 2} {
      lappend ordered {*}$control
    }
    lappend ordered "${side}_in_flit\[$bit\]" "${side}_out_flit\[$bit\]"
  }
  return $ordered
}

# Name the partner pin across the tile
proc partner_bit {name from to} {
  set name [regsub "^${from}_in_" $name "${to}_OUT_"]
  set name [regsub "^${from}_out_" $name "${to}_in_"]
  return [string map {_OUT_ _out_} $name]
}

# Place pins on tracks: M4 rows and M5 columns both at 0.012 + n x 0.048 um
set margin 1.08
set core_low $margin
set core_high [expr {$tile_side - $margin}]
set middle [expr {$tile_side / 2.0}]
set clock_gap 2.0
set pin_depth 0.24
set pin_half_width 0.012
set pin_shapes {}

proc on_track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

proc spread_bits {names edge low high} {
  global pin_shapes tile_side pin_depth pin_half_width
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [on_track [expr {$low + ($index + 0.5) * $step}]]
    set lower [expr {$position - $pin_half_width}]
    set upper [expr {$position + $pin_half_width}]
    switch $edge {
      west  { set shape [list M4 0 $lower $pin_depth $upper] }
      east  { set shape [list M4 [expr {$tile_side - $pin_depth}] $lower $tile_side $upper] }
      south { set shape [list M5 $lower 0 $upper $pin_depth] }
      north { set shape [list M5 $lower [expr {$tile_side - $pin_depth}] $upper $tile_side] }
    }
    dict set pin_shapes $name $shape
    incr index
  }
}

# Place row links on the west and east edges
set west_bits [link_bits west]
set east_bits {}
foreach name $west_bits {
  lappend east_bits [partner_bit $name west east]
}
spread_bits $west_bits west $core_low $core_high
spread_bits $east_bits east $core_low $core_high

# Place the north link and local port on the north edge, the south link on the south edge
set north_bits [link_bits north]
set south_bits {}
foreach name $north_bits {
  lappend south_bits [partner_bit $name north south]
}
spread_bits $north_bits north $core_low [expr {$middle - $clock_gap}]
spread_bits [link_bits local] north [expr {$middle + $clock_gap}] $core_high
spread_bits $south_bits south $core_low [expr {$middle - $clock_gap}]

# Place the clock mid south, and reset, config and scan east of it
spread_bits clk south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
set strip_bits {}
foreach name $all_bits {
  if {![dict exists $pin_shapes $name]} {
    lappend strip_bits $name
  }
}
spread_bits [lsort -dictionary $strip_bits] south [expr {$middle + $clock_gap}] $core_high

# Write the LEF
set lef [open $output_dir/router_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO router_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN router_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $tile_side $tile_side]
foreach name $all_bits {
  set direction [string toupper [dict get $directions $name]]
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  lassign [dict get $pin_shapes $name] layer x1 y1 x2 y2
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
  puts $lef "    END\n  END $name"
}

# Supply pins follow the tile grid: M6 pairs every 10.8 um, 0.288 um wide, VSS 0.384 um above VDD
foreach {supply use shift} {VDD POWER 0.0 VSS GROUND 0.384} {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y [expr {$core_low + 0.513 + $shift}]} {$y + 0.288 < $core_high} {set y [expr {$y + 10.8}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $core_low $y $core_high [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $supply"
}

# Obstruct M1 to M6 except a pin band at the edges on M4 and M5
puts $lef "  OBS"
foreach layer {M1 M2 M3 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $tile_side $tile_side]
}
foreach layer {M4 M5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.300 0.300 %.3f %.3f ;" $layer [expr {$tile_side - 0.3}] [expr {$tile_side - 0.3}]]
}
puts $lef "  END\nEND router_tile\n\nEND LIBRARY"
close $lef

# Budget each input by the tile SDC's arrival, and each output as a flop's clock to output
proc input_setup {name} {
  switch -glob $name {
    local_* { return 470 }
    cfg_req_* { return 670 }
    cfg_clock_force - rst_n - scan_* { return 470 }
    default { return 570 }
  }
}

# Write one Liberty file per corner with the same budgets
foreach corner {ss ff} {
  set lib [open $output_dir/router_tile_$corner.lib w]
  puts $lib "library (router_tile_standin_$corner) \{"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1, ff) ;"
  puts $lib "  nom_process : 1 ;\n  nom_temperature : 25 ;\n  nom_voltage : 0.7 ;"
  set widths {}
  foreach port $ports {
    lassign $port name direction width
    if {$width > 1} {
      dict set widths $width 1
    }
  }
  foreach width [dict keys $widths] {
    puts $lib "  type (bus_$width) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $width ;"
    puts $lib "    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
  }
  puts $lib "  cell (router_tile) \{\n    area : [format %.2f [expr {$tile_side * $tile_side}]] ;\n    dont_use : true ;\n    dont_touch : true ;"
  foreach port $ports {
    lassign $port name direction width
    if {$width > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bus_$width ;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction ;"
    if {$name eq "clk"} {
      puts $lib "      clock : true ;\n      capacitance : 2.0 ;"
    } elseif {$direction eq "input"} {
      set setup [input_setup $name]
      puts $lib "      capacitance : 1.0 ;"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : setup_rising ;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$setup\") ; \}\n        fall_constraint (scalar) \{ values (\"$setup\") ; \}\n      \}"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : hold_rising ;"
      puts $lib "        rise_constraint (scalar) \{ values (\"10\") ; \}\n        fall_constraint (scalar) \{ values (\"10\") ; \}\n      \}"
    } else {
      puts $lib "      max_capacitance : 40.0 ;"
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      puts $lib "        cell_rise (scalar) \{ values (\"150\") ; \}\n        cell_fall (scalar) \{ values (\"150\") ; \}"
      puts $lib "        rise_transition (scalar) \{ values (\"20\") ; \}\n        fall_transition (scalar) \{ values (\"20\") ; \}\n      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

puts "Stand-in: wrote router_tile.lef, router_tile_ss.lib and router_tile_ff.lib"
