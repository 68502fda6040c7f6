# Slice placement

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_chains.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
source flow/slice/scan.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
proc elapsed {} {
  global start_time
  return [expr {[clock seconds] - $start_time}]
}

# Read the functional constraints
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Route top-level signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer every port that switches
buffer_ports

# Buffer the test controls by hand, because buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer
}

# Add each port buffer to the fence of its port's edge: south ports to the strip segment above them,
# west and register-port ports to the west end, east ports to the east end.
# North and local port buffers stay free for the rows above the tiles.
proc fence_at {x y} {
  global block dbu
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return {}
}

set fenced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set die [$block getDieArea]
  if {$y >= [$die yMax] - $dbu} {
    continue
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 1), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin] + 1), [$core yMax] - 1)}]
  set group [fence_at $x $y]
  if {$group eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    incr fenced
  }
}
puts "Place: $fenced port buffers added to their edge's fence, [elapsed] s"

# Keep a band of rows free in front of each SRAM's pin edge for the rest of the flow, up to 3.78 um off the edge.
# The macro's 200-odd M4 pins stand about 0.2 um apart along that edge; with the gateway's logic placed from 1.2 um
# off the east SRAM's edge, detailed routing found no path to nine of its pins (DRT-0255, run record "Slice hold
# mend and the SRAM pins"). The band leaves out the row-end caps beside the macro and any tap, which must stay
# in their rows.
set sram_pin_reach 3.78
foreach name {u_west_sram.u_macro u_east_sram.u_macro} {
  set sram [$block findInst $name]
  set box [$sram getBBox]
  set east [expr {[$sram getOrient] eq "MY"}]
  set near [expr {$east ? [$box xMax] : [$box xMin]}]
  set far [expr {$east ? $near + round($sram_pin_reach * $dbu) : $near - round($sram_pin_reach * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    if {$east && [$cell xMax] > $near && [$cell xMin] < $far} {
      if {[$cell xMin] - [$box xMax] < 1.5 * $dbu} {
        set near [expr {max($near, [$cell xMax])}]
      } else {
        set far [expr {min($far, [$cell xMin])}]
      }
    } elseif {!$east && [$cell xMin] < $near && [$cell xMax] > $far} {
      if {[$box xMin] - [$cell xMax] < 1.5 * $dbu} {
        set near [expr {min($near, [$cell xMin])}]
      } else {
        set far [expr {max($far, [$cell xMax])}]
      }
    }
  }
  odb::dbBlockage_create $block [expr {min($near, $far)}] [$box yMin] [expr {max($near, $far)}] [$box yMax]
  puts [format "Place: rows from %.3f to %.3f um kept free in front of %s's pins" \
    [expr {double(min($near, $far)) / $dbu}] [expr {double(max($near, $far)) / $dbu}] $name]
}

# Place the fenced cells by timing. The placer's own timing repair is undone each round, because its
# buffers would join no fence and could only land in the channels. Routability mode stays off: it
# inflated the strip's cells by 58% for the east-west nets there, which no placement in a fence can
# relieve, and then diverged in the sparse strip segments.
puts "Place: global placement, [elapsed] s"
global_placement -timing_driven -density 0.55 -keep_resize_below_overflow 0

# Stitch the slice's own flops into the scan chains by their global placement
set tiles [slice_tiles]
stitch_slice_chains $scan_chain_count $tiles

# Put the register-port clock select beside the core clock select, at the clock and test pins in the middle of
# the south edge, so that the long run to the register port at the west end lies below the select, in the tree
# that the clock stage builds and balances. Placed at the register port, the select took its clock and test
# inputs over some 415 um of wire that the clock stage left unbuffered: its select pin's slew stood at 1,085 ps
# at global route, and its tree came 120 ps earlier at global route than the clock stage had balanced it
# (run record "Slice on the third tile pass, to global route").
set core_select_centre [box_centre [[$block findInst u_core_clock_mux.u_select] getBBox]]
foreach name {u_cfg_clock_mux.u_select u_cfg_clock_mux.u_select_inv} {
  place_near [$block findInst $name] $core_select_centre
}
puts "Place: register-port clock select moved beside the core clock select"

# Drop the fences, so that repair and later clock buffers may legalize in any row
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Block the channels between tiles from repair to legalization, because a wire between two channels has
# to run through the strip or above the tiles anyway. The blockages go once the cells are legal, so that
# the channels stay open for hold buffers on the tile-to-tile links.
set channel_blockages {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set left [[lindex $tiles $index] getBBox]
  set right [[lindex $tiles [expr {$index + 1}]] getBBox]
  lappend channel_blockages [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
}

# Repair slew, capacitance and fanout, with the test controls free so that their nets are buffered too
puts "Place: repair, [elapsed] s"
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design

# Legalize. Repair buffers on long nets can stand over a tile, half its height from the nearest row,
# so the legalizer may move cells up to 60 um.
puts "Place: detailed placement, [elapsed] s"
detailed_placement -max_displacement {100 60}

# Repair once more the nets that legalization stretched, and legalize again
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {100 60}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup at the slow corner, then hold at the fast corner, in functional mode.
# Setup is repaired to 40 ps beyond the period, because the global routes of the long top-level nets
# came out about that much slower than this stage's wire estimate.
puts "Place: setup repair, [elapsed] s"
set setup_margin 40
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "Place: hold repair, [elapsed] s"
repair_timing -hold -hold_margin $hold_margin

# Legalize the repair's cells
puts "Place: second detailed placement, [elapsed] s"
detailed_placement -max_displacement {100 60}
optimize_mirroring
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
estimate_parasitics -placement

# Trace the chains through the tiles and record them for the scan shift simulation
file mkdir $build_dir/scan
write_slice_scan_chains $scan_chain_count $::env(TILE_CHAINS) $build_dir/scan/chains.txt

save_stage place
puts "Place: report, [elapsed] s"
source flow/slice/report.tcl
puts "Place: done, [elapsed] s"
