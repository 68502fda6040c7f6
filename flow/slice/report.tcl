# Slice placement report

set report_dir $build_dir/place
set tiles [slice_tiles]
set core [$block getCoreArea]
set row_height 0.27

# Bound the zones by the placed tiles
set west_edge [[[lindex $tiles 0] getBBox] xMin]
set east_edge [[[lindex $tiles end] getBBox] xMax]
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set tile_top [[[lindex $tiles 0] getBBox] yMax]

proc value_or {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc zone_of {x y} {
  global west_edge east_edge tile_bottom tile_top
  if {$x < $west_edge} {
    return west_end
  }
  if {$x > $east_edge} {
    return east_end
  }
  if {$y < $tile_bottom} {
    return strip
  }
  if {$y > $tile_top} {
    return port_rows
  }
  return channels
}

# Measure each zone's row area
set zones {west_end east_end strip channels port_rows}
set row_area {}
foreach zone $zones {
  dict set row_area $zone 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pieces [list [$box xMin] [expr {min([$box xMax], $west_edge)}] \
    [expr {max([$box xMin], $west_edge)}] [expr {min([$box xMax], $east_edge)}] \
    [expr {max([$box xMin], $east_edge)}] [$box xMax]]
  foreach {low high} $pieces {
    if {$high > $low} {
      dict set row_area [zone_of [expr {($low + $high) / 2}] $y] \
        [expr {[dict get $row_area [zone_of [expr {($low + $high) / 2}] $y]] + double($high - $low) / $dbu * $row_height}]
    }
  }
}

# Sum cells and taps in each zone
set zone_cells {}
set zone_area {}
set zone_taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict set zone_taps $zone [expr {[value_or $zone_taps $zone 0.0] + $area}]
  } else {
    dict incr zone_cells $zone
    dict set zone_area $zone [expr {[value_or $zone_area $zone 0.0] + $area}]
  }
}

# Count the low-threshold share of the standard cells, taps aside
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

# Locate each RTL unit's flops and named cells
set unit_zones {}
foreach {unit insts} [rtl_unit_cells] {
  set counts {}
  set x_sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict incr counts [zone_of $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x_sum [expr {$x_sum + double($x) / $dbu}]
  }
  set where {}
  dict for {zone count} $counts {
    lappend where "$zone $count"
  }
  dict set unit_zones $unit [format "%5d cells, mean x %6.1f um: %s" [llength $insts] [expr {$x_sum / [llength $insts]}] [join $where {, }]]
}

# Write the summary
set summary [open $report_dir/summary.rpt w]
puts $summary [format "die            %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $summary [format "setup WNS      %.1f ps (ss)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup TNS      %.1f ps (ss)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "setup failing  %d endpoints" [sta::endpoint_violation_count max]]
puts $summary [format "hold WNS       %.1f ps (ff, ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "hold TNS       %.1f ps (ff)" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $summary [format "hold failing   %d endpoints" [sta::endpoint_violation_count min]]
puts $summary [format "SLVT share     %.1f%% of %d standard cells" [expr {100.0 * $slvt_cells / max(1, $standard_cells)}] $standard_cells]
puts $summary "\nzone        cells   cell um2   tap um2   row um2   utilization"
foreach zone $zones {
  set used [expr {[value_or $zone_area $zone 0.0] + [value_or $zone_taps $zone 0.0]}]
  set rows [dict get $row_area $zone]
  puts $summary [format "%-10s %6d %10.1f %9.1f %9.1f   %5.1f%%" $zone [value_or $zone_cells $zone 0] \
    [value_or $zone_area $zone 0.0] [value_or $zone_taps $zone 0.0] $rows [expr {$rows > 0 ? 100 * $used / $rows : 0}]]
}
puts $summary "\nunit"
dict for {unit text} $unit_zones {
  puts $summary [format "%-22s %s" $unit $text]
}
close $summary
puts [exec cat $report_dir/summary.rpt]

# Write the paths and limits
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == router_tile" *]] \
  -group_path_count 5 -digits 1 > $report_dir/tile_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# Write the cells for the picture: kind, region, box in um
set regions [slice_regions $tiles]
set labels {}
dict for {region insts} $regions {
  foreach inst $insts {
    dict set labels [$inst getName] $region
  }
}
set table [open $report_dir/cells.tsv w]
set die [$block getDieArea]
puts $table [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [$master getName]
    set label -
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
    set label -
  } else {
    set kind cell
    set label [expr {[dict exists $labels [$inst getName]] ? [dict get $labels [$inst getName]] : "free"}]
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $label [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $table

# Draw the placed slice
puts [exec $::env(PYTHON_EXE) flow/slice/picture.py $report_dir/cells.tsv $report_dir/navelwort_slice.png]
