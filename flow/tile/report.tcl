# Router tile timing and area report

set report_dir $build_dir/place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and flavours
set counts [dict create cells 0 tap 0 flops 0 gated_flops 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts cells
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    default { dict incr counts RVT }
  }
  if {[$master isSequential] && ![string match ICG* $name]} {
    dict incr counts flops
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
      if {[[$iterm getMTerm] getName] eq "GCLK"} {
        dict incr counts gated_flops
      }
    }
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set taps_area [expr {[dict get $counts tap] * 0.108 * 0.27}]
set slvt_share [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]

# Write the summary
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells          %d (flops %d, clock gates %d, taps %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts tap]]
puts $summary [format "gated flops    %.1f%%" [expr {100.0 * [dict get $counts gated_flops] / [dict get $counts flops]}]]
puts $summary [format "flavours       RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $slvt_share}]]
puts $summary [format "cell area      %.1f um2" $cell_area]
puts $summary [format "core           %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilization    %.1f%% (cells and taps over the core)" [expr {100 * ($cell_area + $taps_area) / $core_area}]]
puts $summary [format "setup WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $report_dir/summary.rpt]

# Write the paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -from [get_ports -filter "direction == input" local_*] -fields {slew cap fanout} -digits 1 > $report_dir/local_stage1.rpt
report_checks -path_delay max -from [get_ports -filter "direction == input" {west_* east_* north_* south_*}] -digits 1 > $report_dir/link_stage1.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area
report_checks -path_delay max -digits 1
