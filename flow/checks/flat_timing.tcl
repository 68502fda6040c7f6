# Flat timing of the slice with its tiles

source flow/common/settings.tcl

set tile_count 8
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set propagated [expr {![info exists ::env(FLAT_PROPAGATED)] || $::env(FLAT_PROPAGATED)}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set run "$mode $corner"
set failures {}
set start [clock seconds]

proc progress {message} {
  puts "Flat timing: $::run: $message ([expr {[clock seconds] - $::start}] s)"
}

proc fail {message} {
  puts "Flat timing: FAIL $::run: $message"
  exit 1
}

# Note a fault and go on, so that every figure of the run is still printed
proc fault {message} {
  puts "Flat timing: $::run: $message"
  lappend ::failures $message
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file exists $::env($variable)]} {
    fail "missing $variable $::env($variable)"
  }
  return $::env($variable)
}

# Take parasitics where given. Only a development run may leave them out.
proc parasitics_file {variable level} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [input_file $variable]
  }
  if {!$::development} {
    fail "no parasitics for $level at $::corner ($variable is not set)"
  }
  puts "Flat timing: $::run: no parasitics for $level, allowed in a development run"
  return ""
}

# Check the inputs before a long read
if {$mode ni {func shift capture}} {
  fail "unknown mode $mode"
}
if {$corner ni [list $setup_corner $hold_corner]} {
  fail "unknown corner $corner"
}
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set sdc_file [input_file FLAT_SDC]
set report_dir $::env(FLAT_REPORTS)
set slice_spef [parasitics_file FLAT_SLICE_SPEF "the slice's own nets"]
set tile_spef [parasitics_file FLAT_TILE_SPEF "the router_tile instances"]
if {!$propagated && !$development} {
  fail "ideal clocks are allowed in a development run only"
}
if {$development} {
  puts "Flat timing: $::run: DEVELOPMENT RUN, the result is not a sign-off figure"
}

# Give the standalone timer the message command of OpenROAD's
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

# Read the kit and the SRAM's one typical view at this corner
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach library [liberty_files $corner $placement_vts] {
  read_liberty $library
}
read_liberty $library_dir/fakeram_256x64.lib

# Read both netlists and link the slice with each tile from its own netlist
puts "Flat timing: $::run: reading $tile_netlist and $slice_netlist"
sta::redirect_string_begin
set failed [catch {
  read_verilog $tile_netlist
  read_verilog $slice_netlist
  link_design navelwort_slice
} message]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
if {$failed} {
  fail "linking the netlists: $message"
}
if {[regexp -all -line {^\[?(Warning|Error|WARNING|ERROR)} $link_report]} {
  fault "warnings while reading and linking the netlists"
}

# Find the eight tiles, each a hierarchical instance and no Liberty cell
set tiles [get_cells -quiet -filter "ref_name == router_tile" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] router_tile instances in $slice_netlist, the slice has $tile_count"
}
set tile_names {}
foreach tile $tiles {
  if {[$tile is_leaf]} {
    fail "[get_full_name $tile] is a leaf cell, not the tile's netlist"
  }
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]
for {set index 0} {$index < $tile_count} {incr index} {
  if {[lindex $tile_names $index] ne "gen_tile\[$index\].u_tile"} {
    fail "tile instances are [join $tile_names {, }], expected gen_tile\[0..7\].u_tile"
  }
}
set leaf_cells [sta::network_leaf_instance_count]
progress "$tile_count router_tile instances linked from $tile_netlist, $leaf_cells leaf cells"

# Read the parasitics, the slice's own at the top and the tile's into each tile instance.
# They are read ahead of the SDC, so that its mean clock arrivals count the wires.
proc read_parasitics {file path} {
  set arguments [expr {$path eq "" ? {} : [list -path $path]}]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments $file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    fault "reading $file: $message"
  } elseif {[regexp -all -line {^\[?(Warning|Error|WARNING|ERROR)} $report]} {
    fault "warnings while reading $file"
  }
}
set parasitics_read {}
if {$slice_spef ne ""} {
  read_parasitics $slice_spef ""
  lappend parasitics_read "top from $slice_spef"
}
if {$tile_spef ne ""} {
  foreach name $tile_names {
    read_parasitics $tile_spef $name
  }
  lappend parasitics_read "[join $tile_names {, }] from $tile_spef"
}
if {[llength $parasitics_read] == 0} {
  puts "Flat timing: $::run: parasitics read: none"
}
foreach line $parasitics_read {
  progress "parasitics read: $line"
}

# Read the mode's SDC, with the clock tree counted as built, failing on any warning such as an object that matches nothing
set clock_tree_built $propagated
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {$failed} {
  fail "$sdc_file: $message"
}
set sdc_warnings [regexp -all -line {^\[?(Warning|Error|WARNING|ERROR)} $sdc_report]
if {$sdc_warnings > 0} {
  fault "$sdc_warnings warnings while reading $sdc_file"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc_file defines no clock"
}
progress "[llength [all_clocks]] clocks from $sdc_file"

# Let the clock gates pass the clock where the SDC holds scan_en high.
# OpenSTA disables the ICG's unconditioned CLK to GCLK arc, which holds the rising edge, once SE is a constant 1,
# so that every gated register would go unclocked. Marking SE unknown at the gates alone keeps that arc, and the
# gates' conditioned arcs have the same delays. SE's own checks stay off, as they are under the constant.
set held_gates {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_gates $pin
  }
}
if {[llength $held_gates] > 0} {
  suppress_msg 1521
  set_logic_dc $held_gates
  set_disable_timing $held_gates
  progress "SE marked unknown at [llength $held_gates] clock gates that the SDC holds at 1"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "Flat timing: $::run: ideal clocks, allowed in a development run"
}

# Count the drivers whose nets lack parasitics, by level, leaving out drivers without loads.
# A partly annotated driver has loads outside its network, as a net that crosses a tile edge has when the two
# levels' parasitics are not joined.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found ([0-9]+) unannotated drivers} $annotation]
    || ![regexp -line {^Found ([0-9]+) partially unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
set annotation_file $report_dir/${mode}_${corner}_unannotated.txt
file mkdir $report_dir
set channel [open $annotation_file w]
set by_level [dict create]
set lacking 0
set unloaded 0
set kind none
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> kind]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }

  # Skip a driver whose net has no load, such as an unused half-adder output
  if {$lacking + $unloaded < 20000} {
    set loads [load_count $name]
    if {$loads == 0} {
      incr unloaded
      continue
    }
  }
  puts $channel "$kind $name"
  set pin [string map {\\ ""} $name]
  set level top
  foreach tile_name $tile_names {
    if {[string first "$tile_name/" $pin] == 0} {
      set level $tile_name
      break
    }
  }
  dict incr by_level "$kind drivers in $level"
  incr lacking
}
close $channel
dict for {what count} $by_level {
  puts "Flat timing: $::run: $count $what"
}
if {$unloaded > 0} {
  puts "Flat timing: $::run: $unloaded drivers without loads and without parasitics, not counted"
}
if {$lacking == 0} {
  progress "every driver with loads has parasitics"
} elseif {$development} {
  puts "Flat timing: $::run: $lacking drivers lack parasitics, listed in $annotation_file, allowed in a development run"
} else {
  fault "$lacking drivers lack parasitics, listed in $annotation_file"
}

# Check the constraints for unconstrained endpoints, unclocked registers, loops and clocks that meet.
# The SE pins of the clock gates marked above are left out of the lists, since only that marking makes them endpoints.
proc setup_findings {report marked} {
  set groups {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string is space [string index $line 0]]} {
      lappend groups [list $line 0 {}]
      continue
    }
    lassign [lindex $groups end] header listed items
    incr listed
    if {![dict exists $marked [string map {\\ ""} [string trim $line]]]} {
      lappend items $line
    }
    lset groups end [list $header $listed $items]
  }
  set findings {}
  foreach group $groups {
    lassign $group header listed items
    if {$listed == 0} {
      lappend findings $header
    } elseif {[llength $items] == $listed} {
      lappend findings $header {*}$items
    } elseif {[llength $items] > 0} {
      lappend findings "$header ([llength $items] after leaving out clock gates)" {*}$items
    }
  }
  return $findings
}

set marked [dict create]
foreach pin $held_gates {
  dict set marked [get_full_name $pin] 1
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
  -generated_clocks
set findings [setup_findings [sta::redirect_string_end] $marked]
set setup_check [join $findings \n]
if {[llength $findings] > 0} {
  foreach line [lrange $findings 0 9] {
    puts "Flat timing: $::run: check_setup: $line"
  }
  fault "check_setup reports [llength $findings] lines"
} else {
  progress "check_setup clean[expr {[dict size $marked] ? ", leaving out the SE pins of [dict size $marked] clock gates" : ""}]"
}

# Measure setup and hold
progress "timing"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set hold_violations [sta::endpoint_violation_count min]
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
  if {![string is double -strict [set $figure]] || abs([set $figure]) > 1e9} {
    fail "no figure for $figure, the design has no timed path"
  }
}

# Write the worst paths, the constraint check and the parasitics read
file mkdir $report_dir
set report_file $report_dir/${mode}_$corner.rpt
set channel [open $report_file w]
puts $channel "Flat timing, mode $mode, corner $corner"
puts $channel "Slice netlist $slice_netlist"
puts $channel "Tile netlist $tile_netlist"
puts $channel "Constraints $sdc_file"
puts $channel "Parasitics read: [expr {[llength $parasitics_read] ? [join $parasitics_read {; }] : {none}}]"
if {$development} {
  puts $channel "DEVELOPMENT RUN, not a sign-off figure"
}
puts $channel [format "Setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $setup_wns $setup_tns $setup_violations]
puts $channel [format "Hold WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $hold_wns $hold_tns $hold_violations]
puts $channel "\ncheck_setup:\n$setup_check"
close $channel
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
progress "worst paths in $report_file"

# Report the figures
puts [format "Flat timing: %s: setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $run $setup_wns $setup_tns $setup_violations]
puts [format "Flat timing: %s: hold WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $run $hold_wns $hold_tns $hold_violations]
puts [format "METRIC flat_setup_wns_ps_%s_%s %.1f" $mode $corner $setup_wns]
puts [format "METRIC flat_setup_tns_ps_%s_%s %.1f" $mode $corner $setup_tns]
puts [format "METRIC flat_setup_violations_%s_%s %d" $mode $corner $setup_violations]
puts [format "METRIC flat_hold_wns_ps_%s_%s %.1f" $mode $corner $hold_wns]
puts [format "METRIC flat_hold_tns_ps_%s_%s %.1f" $mode $corner $hold_tns]
puts [format "METRIC flat_hold_violations_%s_%s %d" $mode $corner $hold_violations]
if {$setup_wns < 0} {
  fault [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fault [format "hold slack %.1f ps" $hold_wns]
}

# Judge the run
set note [expr {$development ? " (development run, not a sign-off figure)" : ""}]
if {[llength $failures] > 0} {
  puts "Flat timing: FAIL $run: [join $failures {; }]$note"
  exit 1
}
puts "Flat timing: PASS $run$note"
