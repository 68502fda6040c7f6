# Slice power grid

source flow/common/session.tcl
source flow/slice/views.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the slice grid with its supply pins on the M9 straps, where the bumps land.
# Rails on M1 and M2 follow the rows of the ends, channels and strip, and rise through M5 and M6 straps
# every 5.4 um, as in the tile, to M7.
# M7 straps (0.544 um, the widest the layer allows) every 10.8 um cross the tiles' M6 pins and take
# 1.7% of the M7 tracks from top-level signals.
# M8 and M9 straps are 1.8 um wide, 1.0 um apart (the spacing of wires over 1 um), in pairs every 5.6 um,
# so that they fill both layers, which carry no signals, and a 16 um bump footprint covers two or three straps
# of each rail on M9. They stay under the 1.805 um width from which the deck asks for two cuts into M8.
# At 1.6 um every 8 um, the slice's sign-off at commit 8232ca4 measured 2.30% of drop on VDD at the east SRAM,
# 58 um from the nearest VDD bump, against the 2% share.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6: pdngen's default arrays break the deck's V6 spacing (45 nm between 32 nm cuts)
# and its V8 spacing, so cuts stand at 0.078 um on V6 and V7 and 0.114 um on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto each tile's M6 supply pins.
# The halo is half the floorplan's 1.08 um below and above the tile: at the full width, the strip's top VSS rail
# and the port rows' bottom one lay on its edge and lost their M2 rail and vias, so that each was fed along M1
# from the channels alone (14.1 mV at the seventh pass's sign-off, under tile 0).
define_pdn_grid -name tile -macro -cells router_tile -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Reach the SRAMs' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Lay the 50 um bump array over the die, centred, with VDD and VSS in a checkerboard.
# Only whole rows fit, so a 114 um high slice gets two rows, the fewest that any vertical offset gives.
set bump_pitch 50.0
set pad_half 8.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend bumps $rail [list [format %.3f [expr {$x0 + $column * $bump_pitch}]] [format %.3f [expr {$y0 + $row * $bump_pitch}]]]
  }
}

# Find the centre lines of each rail's M9 straps
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  dict set straps $net [lsort -real -unique [dict get $straps $net]]
}

# Feed each bump at its rail's M9 straps under a 16 um pad, at three heights across the pad
set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach site [dict get $bumps $net] {
    lassign $site x y
    set fed 0
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) <= $pad_half} {
        foreach dy {-6.0 0.0 6.0} {
          dict lappend sources $net [list $strap [expr {$y + $dy}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      error "Bumps: no $net M9 strap under the bump at ($x, $y)"
    }
  }
}

# Write the bump sites for the drop analysis, as a Tcl procedure and as sign-off power sources
set tcl_file [open $build_dir/pdn/bumps.tcl w]
puts $tcl_file "# Bump sites of navelwort_slice\n"
puts $tcl_file "# Centres of one rail's bumps in um, 50 um checkerboard"
puts $tcl_file "proc bump_sites \{rail\} \{"
puts $tcl_file "  return \[dict get \{[list VDD [dict get $bumps VDD] VSS [dict get $bumps VSS]]\} \$rail\]"
puts $tcl_file "\}"
close $tcl_file
set toml_file [open $build_dir/pdn/power_sources.toml w]
puts $toml_file "# Bump feed points of navelwort_slice on the M9 straps under each bump, written by flow/slice/pdn.tcl\n\n\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lappend points [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $toml_file "sources.$net = \[[join $points {, }]\]"
}
close $toml_file
foreach net {VDD VSS} {
  puts [format "Bumps: %s %d bumps, %d feed points on %d M9 straps" $net [llength [dict get $bumps $net]] \
    [llength [dict get $sources $net]] [llength [dict get $straps $net]]]
}

save_stage pdn
