# Idle and partial-load power as shares of full load

# Targets of the specification, in percent of full load
set targets {idle 15.0 partial 35.0}

proc fail {message} {
  puts "Power: FAIL $message"
  exit 1
}

# Read the result of each run. A run whose script failed left none, and then no share is reported.
if {[llength $argv] != 3} {
  fail "usage: power_shares.tcl WORKLOAD_RESULT PARTIAL_RESULT IDLE_RESULT"
}
foreach run {workload partial idle} file $argv {
  if {![file exists $file]} {
    fail "no result of the $run run in $file, so no share is reported"
  }
  set channel [open $file]
  set result [read $channel]
  close $channel
  if {[catch {dict get $result run} name] || $name ne $run} {
    fail "$file holds no result of the $run run"
  }
  set results($run) $result
}

# Hold every run to the same netlists and wires
foreach key {netlist parasitics} {
  foreach run {partial idle} {
    if {[dict get $results($run) $key] ne [dict get $results(workload) $key]} {
      fail "the $run and workload runs differ in $key"
    }
  }
}
set parasitics [dict get $results(workload) parasitics]

# Print the table
puts "Power: standard cells at the typical corner, SRAM macros left out"
puts [format "Power: %-9s %10s %10s %10s %10s %10s %8s" run total_mW internal switching leakage window_ns pins_pct]
foreach run {workload partial idle} {
  set result $results($run)
  puts [format "Power: %-9s %10.4f %10.4f %10.4f %10.4f %10.1f %8.1f" $run [dict get $result total_mw] \
    [dict get $result internal_mw] [dict get $result switching_mw] [dict get $result leakage_mw] \
    [dict get $result window_ns] [dict get $result annotated_pct]]
}
puts "Power: activity from zero-delay gate-level runs of the bench over each run's window, so glitches are not counted"
if {!$parasitics} {
  puts "Power: the netlists carry no parasitics, so these figures are estimates and no sign-off result"
}

# Report the shares against their targets
set full [dict get $results(workload) total_mw]
puts [format "METRIC power_full_mw %.4f" $full]
set failures 0
foreach {run target} $targets {
  set share [expr {100.0 * [dict get $results($run) total_mw] / $full}]
  puts [format "METRIC power_%s_pct %.2f" $run $share]
  if {$share > $target} {
    puts [format "Power: FAIL %s power is %.2f%% of full load, over the %.0f%% target" $run $share $target]
    incr failures
  } else {
    puts [format "Power: PASS %s power is %.2f%% of full load, within the %.0f%% target" $run $share $target]
  }
}
if {$failures > 0} {
  puts "Power: FAIL $failures of 2 shares over their targets"
  exit 1
}
puts "Power: PASS idle and partial-load power within their shares of full load"
