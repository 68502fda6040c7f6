# Slice floorplan

source flow/common/session.tcl
source flow/common/scan_swap.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
set_thread_count $::env(FLOW_THREADS)

# Read the netlist with the tile and SRAM views
read_kit
read_macro_lefs
read_macro_libs
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for scan flops and drop the synthesis buffers.
# The swap's own check counts every sequential master without a scan twin, macros too, so the tile and
# SRAM masters, and the lockup latch ahead of tile 0, are marked combinational for the swap and restored after it.
set macro_masters {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {([$cell isBlock] || [string match DLLx1_ASAP7_75t_* [$cell getName]]) && [$cell isSequential]} {
      lappend macro_masters $cell
      $cell setSequential 0
    }
  }
}
swap_scan_flops scan_en
foreach master $macro_masters {
  $master setSequential 1
}
remove_buffers

# Find the macros
set tiles [slice_tiles]
set west_sram [slice_sram u_west_sram]
set east_sram [slice_sram u_east_sram]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [$west_sram getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
puts [format "Floorplan: tile %.2f x %.2f um, SRAM %.2f x %.2f um" $tile_width $tile_height $sram_width $sram_height]

# Sort the cells into the ends, the root and the strip segments
set regions [slice_regions $tiles]
set region_area {}
foreach region [lsort [dict keys $regions]] {
  dict set region_area $region [instance_area [dict get $regions $region]]
  puts [format "Floorplan: %-10s %6d cells %8.1f um2" $region [llength [dict get $regions $region]] [dict get $region_area $region]]
}
if {[dict exists $regions unreached]} {
  puts "Floorplan: [llength [dict get $regions unreached]] cells reach no labelled cell and are placed freely"
}

# Snap x to both the 0.054 um site and the 0.048 um M5 track (0.432 um), so that every north and south
# tile pin lands on a top-level track. In y the strip below sets the tile on both the 0.27 um row and the
# 0.048 um M4 track.
set grid_x 0.432
proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# Size the height: a 1.08 um margin, the strip, the tile, its halo, the port rows, a 1.08 um margin.
# The strip is 44 rows (11.88 um) of which the lowest 40 hold cells and 4 are the tile's halo, so that
# the tile's origin lands at 12.96 um, a multiple of 2.16 um.
# Above each tile 8 rows (2.16 um) hold the buffers of its north and local ports (2 x 156 at five
# tenants), which fill about 15% of them (0.324 um wide BUFx2, 0.27 um rows).
set margin 1.08
set halo 1.08
set row_height 0.27
set strip_rows 44
set port_rows 8
set tile_y [expr {$margin + $strip_rows * $row_height}]
set core_top [expr {$tile_y + $tile_height + $halo + $port_rows * $row_height}]
set die_height [expr {$core_top + $margin}]
set core_height [expr {$core_top - $margin}]

# Size the channels: 8.64 um between tiles leaves 6.48 um of rows between the 1.08 um halos for taps,
# hold buffers on the tile-to-tile links and the clock spine's branches
set channel 8.64

# Size each end from its cells: area x 1.15 (clock tree and repair) at 40% utilization, plus the SRAM with
# its halo, over the core height. The SRAM stands 4.32 um off the end tile, so that wires to the tile pins
# behind it can drop from M5 and M6 to M4. At least 8.64 um of rows lie in front of the SRAM pins.
# At 50% the 12.4 um column between the west link pins and the SRAM's pins overflowed horizontally once
# repaired, and the incremental route after repair did not end.
set end_utilization 0.40
set sram_gap 4.32
set sram_block [expr {($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
foreach end {west east} {
  set logic_area [expr {[dict get $region_area ${end}_end] * 1.15 / $end_utilization}]
  set width [expr {($logic_area + $sram_block) / $core_height + $sram_gap}]
  set width [expr {max($width, $sram_width + $sram_gap + 2 * $halo + 8.64)}]
  set end_width($end) [snap_up $width $grid_x]
  puts [format "Floorplan: %s end %.1f um2 of cells needs %.2f um, set %.3f um" $end [dict get $region_area ${end}_end] $width $end_width($end)]
}

# Size the width: margin, west end, eight tiles with seven channels, east end, margin
set tile_pitch [snap_up [expr {$tile_width + $channel}] $grid_x]
set tile_x0 [snap_up [expr {$margin + $end_width(west)}] $grid_x]
set tile_x7 [expr {$tile_x0 + 7 * $tile_pitch}]
set core_right [snap_up [expr {$tile_x7 + $tile_width + $end_width(east)}] $grid_x]
set die_width [expr {$core_right + $margin}]
puts [format "Floorplan: die %.3f x %.3f um, tile pitch %.3f um, tiles from x %.3f at y %.3f" \
  $die_width $die_height $tile_pitch $tile_x0 $tile_y]

# Make rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place an instance at a location in um with an orientation, fixed
proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place the tiles in one row, all R0
set index 0
foreach tile $tiles {
  place_fixed $tile [expr {$tile_x0 + $index * $tile_pitch}] $tile_y R0
  incr index
}

# Place each SRAM on the tile side of its gateway, level with the tiles' top, pins facing the gateway:
# the west one in R0 with pins on its west edge, the east one mirrored (MY) with pins on its east edge
set sram_y [expr {$tile_y + $tile_height - $sram_height}]

# Lower both SRAMs onto the M4 tracks (offset 0.012 um, pitch 0.048 um), so that their pins' centres lie on
# a track. Level with the tiles' top they lay midway between two tracks (DRT-0419 on all 139 signal pins of
# each), and detailed routing stalled at 23 to 51 markers from its eighth iteration on.
set pin_box [[[$west_sram getMaster] findMTerm clk] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set sram_y_dbu [expr {round($sram_y * $dbu)}]
set sram_y_dbu [expr {$sram_y_dbu - ($sram_y_dbu + $pin_centre - round(0.012 * $dbu)) % round(0.048 * $dbu)}]
set sram_y [expr {double($sram_y_dbu) / $dbu}]
place_fixed $west_sram [expr {$tile_x0 - $sram_gap - $sram_width}] $sram_y R0

# Move the mirrored SRAM east by up to 0.144 um, the repeat of the M3 and M5 tracks, so that its pins cross
# those tracks as the west SRAM's do. Its pins are 24 nm squares inside the macro's M4 blockage; where an M5
# track crossed them, detailed routing stopped on nine of the east SRAM's nets (DRT-0255), and the west
# SRAM, whose pins no M3 or M5 track crosses, routed.
set track_repeat 144
set pin_width [[[$west_sram findITerm clk] getBBox] dx]
set west_phase [expr {([[$west_sram getBBox] xMin] + $pin_width) % $track_repeat}]
set east_x [expr {round(($tile_x7 + $tile_width + $sram_gap) * $dbu)}]
set east_edge [expr {$east_x + [$sram_master getWidth]}]
set east_shift [expr {($west_phase - $east_edge % $track_repeat + $track_repeat) % $track_repeat}]
place_fixed $east_sram [expr {double($east_x + $east_shift) / $dbu}] $sram_y MY
puts [format "Floorplan: east SRAM moved %.3f um east to the west SRAM's track phase" [expr {double($east_shift) / $dbu}]]

# Check macro edges and pins
foreach inst [concat $tiles [list $west_sram $east_sram]] {
  set box [$inst getBBox]
  puts [format "Floorplan: %-22s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach {sram side} [list $west_sram west $east_sram east] {
  set pin_x [[[$sram findITerm clk] getBBox] xMin]
  set box [$sram getBBox]
  set facing [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
  if {$facing ne $side} {
    error "$side SRAM pins face $facing"
  }
}

# Place one pin on an edge at a coordinate, on a track of its layer
suppress_message PPL 70
proc place_edge_pin {name edge layer position} {
  global die_width die_height
  set pitch 0.048
  set offset 0.012
  set position [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
  switch $edge {
    west  { set location [list 0 $position] }
    east  { set location [list $die_width $position] }
    south { set location [list $position 0] }
    north { set location [list $position $die_height] }
  }
  if {$edge in {west east}} {
    set size {0.240 0.024}
  } else {
    set size {0.024 0.240}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  return $position
}

# Find the tile pin that a slice link port stands for: bit 72k+i of a packed port is bit i of tile k
proc tile_pin_of_port {name} {
  global tiles flit_width tenants
  set name [string map {\\ {}} $name]
  if {![regexp {^(\w+)_(in|out)_(flit|valid|credit)(\[(\d+)\])?$} $name -> side direction field - bit]} {
    return {}
  }
  set width [dict get [list flit $flit_width valid 1 credit $tenants] $field]
  set bit [expr {$bit eq "" ? 0 : $bit}]
  switch $side {
    west { set tile [lindex $tiles 0] ; set tile_bit $bit }
    east { set tile [lindex $tiles end] ; set tile_bit $bit }
    north - south - local {
      set tile [lindex $tiles [expr {$bit / $width}]]
      set tile_bit [expr {$bit % $width}]
    }
    default { return {} }
  }
  set pin_name ${side}_${direction}_$field
  if {$width > 1} {
    append pin_name "\[$tile_bit\]"
  }
  return [$tile findITerm $pin_name]
}

# Read the flit width and tenant count from the tile pins
set flit_width 0
set tenants 0
foreach mterm [$tile_master getMTerms] {
  if {[regexp {^west_in_flit\[(\d+)\]$} [$mterm getName] -> bit]} {
    set flit_width [expr {max($flit_width, $bit + 1)}]
  }
  if {[regexp {^west_in_credit\[(\d+)\]$} [$mterm getName] -> bit]} {
    set tenants [expr {max($tenants, $bit + 1)}]
  }
}

# Place link ports level with their tile pins: west and east on M4 at the end tiles' rows,
# north, local and south on M5 at the columns of tile k's pins
set used_south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set iterm [tile_pin_of_port $name]
  if {$iterm eq ""} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch -glob $name {
    west_* { place_edge_pin $name west M4 $y }
    east_* { place_edge_pin $name east M4 $y }
    north_* - local_* { place_edge_pin $name north M5 $x }
    south_* { lappend used_south [place_edge_pin $name south M5 $x] }
  }
}

# Place pins on free M5 tracks of the south edge, spread from a start in one direction
proc place_south_pins {names start step} {
  global used_south
  set position $start
  foreach name $names {
    while {[lsearch -real $used_south [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]] >= 0} {
      set position [expr {$position + ($step > 0 ? 0.048 : -0.048)}]
    }
    lappend used_south [place_edge_pin $name south M5 $position]
    set position [expr {$position + $step}]
  }
}

# Collect port names by pattern
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place the register port and its reset on the south edge of the west end
set axi_names [port_names {s_axi_* cfg_rst_n}]
set axi_step [expr {($tile_x0 - 2 * $margin) / [llength $axi_names]}]
place_south_pins $axi_names [expr {$margin + $axi_step / 2}] $axi_step

# Place the clock at the middle of the south edge, with the other clocks and test controls beside it
set middle [expr {$die_width / 2}]
place_south_pins clk $middle 0.48
place_south_pins {cfg_clk scan_clk test_mode} [expr {$middle - 0.96}] -0.96
place_south_pins {rst_n scan_en} [expr {$middle + 0.96}] 0.96

# Place the scan ports below tile 0's scan pins, where the chains start and, after the tiles and the slice's
# own flops, end
foreach {pattern tile} [list scan_in* [lindex $tiles 0] scan_out* [lindex $tiles 0]] {
  set names [port_names [list $pattern]]
  set pin_box [[$tile findITerm "[string trimright $pattern *]\[0\]"] getBBox]
  place_south_pins $names [expr {double([$pin_box xMin]) / $dbu}] 0.48
}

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
puts "Pins: [llength [$block getBTerms]] placed"

# Fence the strip segment under each tile and the two ends. Each segment spans its tile and half of each
# neighbouring channel, and the root's clock muxes and reset register join the segment under the clock pin. The fences hold only for
# global placement; the placement script removes them before repair.
proc add_fence {name x1 y1 x2 y2 insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set strip_top [expr {$tile_y - $halo}]
set half_channel [expr {($tile_pitch - $tile_width) / 2}]
set middle_segment [expr {int(($die_width / 2 - $tile_x0 + $half_channel) / $tile_pitch)}]
for {set index 0} {$index < 8} {incr index} {
  set left [expr {$index == 0 ? $tile_x0 - $halo : $tile_x0 + $index * $tile_pitch - $half_channel}]
  set right [expr {$index == 7 ? $tile_x7 + $tile_width + $halo : $tile_x0 + ($index + 1) * $tile_pitch - $half_channel}]
  set members [expr {[dict exists $regions strip_$index] ? [dict get $regions strip_$index] : {}}]
  if {$index == $middle_segment} {
    lappend members {*}[dict get $regions root]
  }
  add_fence strip_$index $left $margin $right $strip_top $members
}
add_fence west_end $margin $margin [expr {$tile_x0 - $halo}] $core_top [dict get $regions west_end]
add_fence east_end [expr {$tile_x7 + $tile_width + $halo}] $margin $core_right $core_top [dict get $regions east_end]

# Insert tap cells at the kit's distance, with endcaps at every row end
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Report
save_stage floorplan
