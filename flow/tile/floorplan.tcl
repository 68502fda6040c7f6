# Router tile floorplan

source flow/common/session.tcl
source flow/common/scan_swap.tcl

# Read the netlist
read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesis cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the specification's 54% utilization of the routed cells and taps, square. Routing grew the
# synthesis cell area by 1.32 (3,411.6 to 4,515 um2 with scan, taps, the tree and repair, run record "Tile,
# second pass"). The side is rounded to 0.54 um, an even number of rows (0.27 um) and a whole number of
# sites (0.054 um).
set grid 0.54
set growth 1.32
set utilization 0.54
set core_side [expr {$grid * round(sqrt($cell_area * $growth / $utilization) / $grid)}]
set margin 1.08
set die_side [expr {$core_side + 2 * $margin}]
puts [format "Floorplan: synthesis cell area %.1f um2, core %.2f um square, die %.2f um square, %.0f um2" \
  $cell_area $core_side $die_side [expr {$die_side * $die_side}]]

# Swap flops for scan flops and drop the synthesis buffers
swap_scan_flops scan_en
remove_buffers

# Make rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place one pin at a coordinate along an edge, on the track of M4 or M5 (0.048 um pitch from 0.012 um)
proc place_edge_pin {name edge layer position} {
  global die_side
  set pitch 0.048
  set offset 0.012
  set position [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
  switch $edge {
    west  { set location [list 0 $position] }
    east  { set location [list $die_side $position] }
    south { set location [list $position 0] }
    north { set location [list $position $die_side] }
  }
  if {$edge in {west east}} {
    set size {0.240 0.024}
  } else {
    set size {0.024 0.240}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Order one link's or port's pins: flit bits in and out interleaved, with valid and credit bits in the middle
proc link_pins {prefix} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  set control [lsort -dictionary [lsearch -all -inline -regexp $names "^${prefix}_(in|out)_(valid|credit)"]]
  set flit_width [llength [lsearch -all -inline -glob $names "${prefix}_in_flit*"]]
  for {set bit 0} {$bit < $flit_width} {incr bit} {
    if {$bit == $flit_width / 2} {
      lappend ordered {*}$control
    }
    lappend ordered "${prefix}_in_flit\[$bit\]" "${prefix}_out_flit\[$bit\]"
  }
  return $ordered
}

# Name the pin that faces a given pin across the tile, where the abutting neighbour's partner lands
proc facing_pin {name from to} {
  if {[regexp "^${from}_in_(.*)$" $name -> signal]} {
    return ${to}_out_$signal
  }
  regexp "^${from}_out_(.*)$" $name -> signal
  return ${to}_in_$signal
}

# Spread pins evenly over a span of an edge
proc spread_pins {names edge layer low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $layer [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# Quiet the note on every pin snapped to its track
suppress_message PPL 70

# Place row links on the west and east edges, each east pin level with its west partner
set core_low $margin
set core_high [expr {$margin + $core_side}]
set middle [expr {$die_side / 2}]
set west_pins [link_pins west]
set east_pins {}
foreach name $west_pins {
  lappend east_pins [facing_pin $name west east]
}
spread_pins $west_pins west M4 $core_low $core_high
spread_pins $east_pins east M4 $core_low $core_high

# Place the north link and local port on the north edge, the south link below the north link
set clock_gap 2.0
set north_pins [link_pins north]
set south_pins {}
foreach name $north_pins {
  lappend south_pins [facing_pin $name north south]
}
spread_pins $north_pins north M5 $core_low [expr {$middle - $clock_gap}]
spread_pins [link_pins local] north M5 [expr {$middle + $clock_gap}] $core_high
spread_pins $south_pins south M5 $core_low [expr {$middle - $clock_gap}]

# Place the clock at the middle of the south edge, with reset, config and scan pins east of it
place_edge_pin clk south M5 $middle
set strip_pins {rst_n}
foreach pattern {cfg_req_* cfg_rsp_* cfg_clock_force scan_en scan_in* scan_out*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend strip_pins [$bterm getName]
    }
  }
}
spread_pins [lsort -unique -dictionary $strip_pins] south M5 [expr {$middle + $clock_gap}] $core_high

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    puts "Pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "Pins: $unplaced pins are not placed"
}

# Insert tap cells at the kit's distance
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell

# Report the area and utilization
set placeable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placeable_area [expr {$placeable_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Floorplan: %d instances, cell area after scan and taps %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $placeable_area [expr {100 * $placeable_area / ($core_side * $core_side)}]]

save_stage floorplan
