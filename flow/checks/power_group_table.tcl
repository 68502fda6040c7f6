# Power by group of the three runs

proc fail {message} {
  puts "Power: FAIL $message"
  exit 1
}

# Read the groups of each run. A run whose script failed left none, and then no table is printed.
if {[llength $argv] != 3} {
  fail "usage: power_group_table.tcl WORKLOAD_RESULT PARTIAL_RESULT IDLE_RESULT"
}
foreach run {workload partial idle} file $argv {
  if {![file exists $file]} {
    fail "no group result of the $run run in $file, so no table is printed"
  }
  set channel [open $file]
  set result [read $channel]
  close $channel
  if {[catch {dict get $result run} name] || $name ne $run} {
    fail "$file holds no group result of the $run run"
  }
  set results($run) $result
}
set rows [dict get $results(workload) rows]
foreach run {partial idle} {
  if {[dict get $results($run) rows] ne $rows} {
    fail "the $run and workload runs have different groups"
  }
}

# Total power of a group in mW, and its leakage
proc group_power {run group} {
  lassign [dict get $::results($run) sums $group] cells internal switching leakage
  return [expr {1e3 * ($internal + $switching + $leakage)}]
}
proc group_leakage {run group} {
  return [expr {1e3 * [lindex [dict get $::results($run) sums $group] 3]}]
}

# Share of a group's own full-load power, where it has any
proc share {power full} {
  if {$full < 1e-6} {
    return -
  }
  return [format %.1f [expr {100.0 * $power / $full}]]
}

# Print one line per group, then the totals
puts "Power: standard cells at the typical corner in mW, shares of each group's own full-load power"
puts [format "Power: %-32s %9s %9s %9s %9s %9s %9s %9s %9s" group workload partial idle partial_% idle_% \
  leak_work leak_part leak_idle]
proc print_row {label workload partial idle leakages} {
  puts [format "Power: %-32s %9.3f %9.3f %9.3f %9s %9s %9.3f %9.3f %9.3f" $label $workload $partial $idle \
    [share $partial $workload] [share $idle $workload] {*}$leakages]
}
foreach {group label} [concat $rows {tiles "all tiles" slice "slice's own cells" dummy_loads "dummy loads in the trees"}] {
  set values {}
  set leakages {}
  foreach run {workload partial idle} {
    lappend values [group_power $run $group]
    lappend leakages [group_leakage $run $group]
  }
  print_row $label {*}$values $leakages
}
set totals {}
set leakages {}
set macros {}
foreach run {workload partial idle} {
  lappend totals [dict get $results($run) total_mw]
  lappend leakages [dict get $results($run) leakage_mw]
  lappend macros [format %.3f [dict get $results($run) macro_mw]]
}
print_row "standard cells" {*}$totals $leakages
puts "Power: SRAM macros, left out, [join $macros { / }] mW in the workload, partial and idle runs"
