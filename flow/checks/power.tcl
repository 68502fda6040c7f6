# Standard-cell power of one bench run

source flow/common/settings.tcl

set tile_count 8
set sram_count 2
set clock_name clk
set sram_cell fakeram_256x64

# Least share of the cells' pins whose activity must come from the activity file
set annotated_floor_pct 95.0

proc fail {message} {
  puts "Power: FAIL $message"
  exit 1
}

# Check the inputs before a long read. POWER_SPEF and POWER_TILE_SPEF may both be empty for netlists without
# parasitics, and the figures then count pin loads alone.
proc input_value {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}
proc input_file {variable {optional 0}} {
  if {$optional && (![info exists ::env($variable)] || $::env($variable) eq "")} {
    return ""
  }
  set file [input_value $variable]
  if {![file exists $file]} {
    fail "missing $variable $file"
  }
  return $file
}
set run [input_value POWER_RUN]
set netlist [input_file POWER_NETLIST]
set tile_netlist [input_file POWER_TILE_NETLIST]
set spef [input_file POWER_SPEF 1]
set tile_spef [input_file POWER_TILE_SPEF 1]
set activity [input_file POWER_ACTIVITY]
set scope [input_value POWER_SCOPE]
set sdc [input_file POWER_SDC]
set result_file [input_value POWER_RESULT]
set build_dir [input_value POWER_BUILD]
if {($spef eq "") != ($tile_spef eq "")} {
  fail "give parasitics for both netlists or for neither"
}
file delete -force $result_file
file mkdir $build_dir

# Read the window and the clock port's transitions from the activity file
set channel [open $activity]
set duration ""
set timescale ""
set clock_transitions ""
set blocks {}
set path {}
set toggling_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 \d+\) .*\(TC (\d+)\)\)$} $line -> net transitions]} {
    if {$transitions > 0} {
      incr toggling_nets
    }
    if {$net eq $clock_name && [join $path /] eq $scope} {
      set clock_transitions $transitions
    }
  } elseif {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> instance]} {
    lappend blocks instance
    lappend path $instance
  } elseif {[regexp {^\s*\((SAIFILE|NET)\s*$} $line -> block]} {
    lappend blocks $block
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    if {[lindex $blocks end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\s*\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> scale unit]} {
    set timescale [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  }
}
close $channel
if {$duration eq "" || $timescale eq ""} {
  fail "no DURATION or TIMESCALE in $activity"
}
set window_ns [expr {$duration * $timescale * 1e9}]
if {$window_ns <= 0} {
  fail "the window of $activity lasts $window_ns ns"
}
puts [format "Power: %s window of %.1f ns in %s, %d nets toggle" $run $window_ns $activity $toggling_nets]
if {$toggling_nets == 0} {
  fail "the window of $activity holds no toggles, so it gives no activity"
}

# Hold the clock port to the constraints' period: two transitions per cycle over the window
set period_ns [expr {[sdc_clock_period $sdc $clock_name] / 1000.0}]
if {$clock_transitions eq ""} {
  fail "no net $clock_name in scope $scope of $activity"
}
set expected_transitions [expr {2.0 * $window_ns / $period_ns}]
puts [format "Power: %s toggles %d times in the window, %.0f at the %.3f ns period" \
  $clock_name $clock_transitions $expected_transitions $period_ns]
if {abs($clock_transitions - $expected_transitions) > 0.01 * $expected_transitions} {
  fail "$clock_name toggles $clock_transitions times in the window instead of [format %.0f $expected_transitions]"
}

# Give the standalone timer the message command of OpenROAD's
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

# Read the kit at the typical corner, where sign-off's power check runs, and the SRAM's one view
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach library [liberty_files tt $placement_vts] {
  read_liberty $library
}
read_liberty $library_dir/$sram_cell.lib

# Join the tile's bit ports into buses in copies, as the slice connects them
exec python3 flow/checks/power_netlist.py $tile_netlist $build_dir/router_tile.v >@ stdout
set tile_netlist $build_dir/router_tile.v
if {$tile_spef ne ""} {
  exec python3 flow/checks/power_netlist.py $::env(POWER_TILE_NETLIST) $build_dir/router_tile.spef \
    --parasitics $tile_spef >@ stdout
  set tile_spef $build_dir/router_tile.spef
}

# Read and link the design
puts "Power: reading $tile_netlist and $netlist"
read_verilog $tile_netlist
read_verilog $netlist
link_design navelwort_slice
set tiles [get_cells -filter "ref_name == router_tile" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] router_tile instances in $netlist, the slice has $tile_count"
}
set srams [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] $sram_cell instances in $netlist, the slice has $sram_count"
}

# Read the functional constraints for clocks, drivers and loads
set clock_tree_built [expr {$spef ne ""}]
read_sdc $sdc
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  fail "$sdc defines no clock $clock_name"
}

# Read the parasitics: the slice's own, then the tile's into each tile instance
if {$spef ne ""} {
  read_spef $spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set_propagated_clock [all_clocks]
  set wires "parasitics of the slice and of $tile_count tiles"
} else {
  set wires "no parasitics, so switching power counts pin loads alone"
}
puts "Power: $wires"

# Annotate the activity and count the cells' pins that it reaches
read_saif -scope $scope $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  puts "Power: $count pins with activity from $origin"
  if {$origin eq "saif"} {
    set annotated $count
  }
  incr pins $count
}
if {$pins == 0} {
  fail "report_activity_annotation counted no pins: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "Power: %d of %d pins annotated from scope %s (%.1f%%)" $annotated $pins $scope $annotated_pct]
if {$annotated == 0} {
  fail "no pin of navelwort_slice is annotated from scope $scope of $activity"
}
if {$annotated_pct < $annotated_floor_pct} {
  fail [format "%.1f%% of the pins annotated, under the %.0f%% floor" $annotated_pct $annotated_floor_pct]
}

# Report the design's power, then leave out the SRAM macros
report_power
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  fail "unexpected design power list: $design"
}
lassign [lrange $design 0 3] internal switching leakage total
set macro_internal 0.0
set macro_switching 0.0
set macro_leakage 0.0
foreach sram $srams {
  lassign [sta::instance_power $sram $scene] sram_internal sram_switching sram_leakage
  set macro_internal [expr {$macro_internal + $sram_internal}]
  set macro_switching [expr {$macro_switching + $sram_switching}]
  set macro_leakage [expr {$macro_leakage + $sram_leakage}]
}
set cell_internal [expr {1e3 * ($internal - $macro_internal)}]
set cell_switching [expr {1e3 * ($switching - $macro_switching)}]
set cell_leakage [expr {1e3 * ($leakage - $macro_leakage)}]
set cell_total [expr {$cell_internal + $cell_switching + $cell_leakage}]
set macro_total [expr {1e3 * ($macro_internal + $macro_switching + $macro_leakage)}]
if {!($cell_total > 0.0)} {
  fail "standard-cell power is [format %.6f $cell_total] mW"
}

# Print and keep the figures
puts [format "Power: %s standard cells %.4f mW: internal %.4f, switching %.4f, leakage %.4f" \
  $run $cell_total $cell_internal $cell_switching $cell_leakage]
puts [format "Power: %s SRAM macros %.4f mW, left out" $run $macro_total]
puts [format "METRIC power_%s_mw %.4f" $run $cell_total]
set channel [open $result_file w]
puts $channel [list run $run total_mw $cell_total internal_mw $cell_internal switching_mw $cell_switching \
  leakage_mw $cell_leakage macro_mw $macro_total window_ns $window_ns annotated_pct $annotated_pct \
  parasitics [expr {$spef ne ""}] netlist $netlist]
close $channel
