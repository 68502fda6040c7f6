# Router tile timing and area report

if {![info exists report_stage]} {
  set report_stage place
}
set report_dir $build_dir/$report_stage
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a clock net comes from a clock gate, through the tree's buffers
proc gated_clock {net} {
  global gated_nets
  if {[dict exists $gated_nets $net]} {
    return [dict get $gated_nets $net]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
      } elseif {[$driver findITerm A] ne "NULL"} {
        set gated [gated_clock [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set gated_nets $net $gated
  return $gated
}
set gated_nets [dict create]

# Count cells and flavours
set counts [dict create cells 0 tap 0 latches 0 flops 0 gated_flops 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts cells
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    default { dict incr counts RVT }
  }
  if {[string match DLL* $name]} {
    dict incr counts latches
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    dict incr counts flops
    if {[gated_clock [[$inst findITerm CLK] getNet]]} {
      dict incr counts gated_flops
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

# Find the worst and total negative setup slack of a group of paths
proc setup_slack {args} {
  set worst inf
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + min(0.0, $slack)}]
  }
  return [list $worst $total]
}

# Find setup slack over all endpoints, and apart for scan_out
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
lassign [setup_slack -to [get_ports scan_out*]] scan_out_wns scan_out_tns
set core_wns inf
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {![string match scan_out* $end]} {
    set core_wns [get_property $path slack]
    break
  }
}

# Write the summary
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells          %d (flops %d, lockup latches %d, clock gates %d, taps %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts latches] [dict get $counts clock_gates] [dict get $counts tap]]
puts $summary [format "gated flops    %.1f%%" [expr {100.0 * [dict get $counts gated_flops] / [dict get $counts flops]}]]
puts $summary [format "flavours       RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $slvt_share}]]
puts $summary [format "cell area      %.1f um2" $cell_area]
puts $summary [format "core           %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilization    %.1f%% (cells and taps over the core)" [expr {100 * ($cell_area + $taps_area) / $core_area}]]
puts $summary [format "setup WNS      %.1f ps" $setup_wns]
puts $summary [format "setup TNS      %.1f ps" $setup_tns]
puts $summary [format "  scan_out:            WNS %.1f ps, TNS %.1f ps (lockup latches, open on the falling edge)" $scan_out_wns $scan_out_tns]
puts $summary [format "  other paths:         WNS %.1f ps" $core_wns]
puts $summary [format "hold WNS       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Add the registers' clock arrival once the tree is built, late at the slow corner and early at the fast one.
# The tool's own skew report counts the clock gates as sinks, so it is written alongside only.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach {label values} [list "clock at SS   " $late "clock at FF   " $early] {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "%s%.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $label [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  report_clock_latency -digits 1 > $report_dir/clock_latency.rpt
  report_clock_skew -setup -digits 1 > $report_dir/clock_skew.rpt
  report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.rpt
}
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
