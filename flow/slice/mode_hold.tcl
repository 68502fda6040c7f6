# Slice hold in the scan modes

# Earlier stages repair and time functional mode only. In shift and capture the scan clock reaches the core tree
# and the register-port tree through both root clock selects, from one port, so paths between the two trees see
# another skew than in functional mode. One session a mode, since OpenSTA holds one mode's constraints: cells on
# the scan modes' hold paths go to a slower threshold, and a last session in functional mode keeps only the swaps
# that leave its setup and hold no worse than they were or than zero, then mends slew misses.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
source flow/common/vt_eco.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage route_repair
set ::clock_tree_built 1
set mode $::env(MODE)
set mode_dir $build_dir/mode_hold
file mkdir $mode_dir

# Hold margin on this timer, as at the trim
set mode_hold_margin 6.0

# Read a file of swaps, one Tcl list {instance master} a line
proc read_swaps {path} {
  set channel [open $path]
  set swaps {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend swaps [lrange $line 0 1]
    }
  }
  close $channel
  return $swaps
}

proc apply_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    error "Mode hold: cannot swap $name to $master"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new_master
  $inst setDoNotTouch $held
}

# Take the trim's swaps, then those of the scan-mode sessions before this one, noting each cell's master
# between the two
set trim_swaps [read_swaps $build_dir/trim/swaps.txt]
foreach swap $trim_swaps {
  apply_swap {*}$swap
}
set earlier {}
foreach name [split [string trim $::env(MODE_HOLD_BEFORE)]] {
  lappend earlier {*}[read_swaps $mode_dir/${name}_swaps.txt]
}
set originals [dict create]
foreach swap $earlier {
  lassign $swap name master
  if {![dict exists $originals $name]} {
    dict set originals $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  apply_swap $name $master
}
puts "Mode hold: [llength $trim_swaps] trim swaps and [llength $earlier] scan-mode swaps applied"

# Time on the trim's extraction, which the threshold swaps leave valid since they keep every wire
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/trim/route_repair.spef
}

if {$mode ne "func"} {
  # Swap data-path cells toward hold in this scan mode
  read_constraints $mode
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set hold_start [vt_eco::hold_wns]
  puts [format "Mode hold: %s, setup %.1f ps, hold %.1f ps" $mode [vt_eco::setup_wns] $hold_start]
  report_checks -path_delay min -group_path_count 5 -digits 1 > $mode_dir/${mode}_hold_before.rpt
  set swaps [vt_eco::run_hold "Mode hold $mode" $mode_hold_margin 0.0 10]
  puts [format "Mode hold: %s, %d cells slowed, hold %.1f to %.1f ps" $mode [llength $swaps] $hold_start [vt_eco::hold_wns]]
  report_checks -path_delay min -group_path_count 5 -digits 1 > $mode_dir/${mode}_hold_after.rpt
  set channel [open $mode_dir/${mode}_swaps.txt w]
  puts $channel "# Scan-mode hold swaps in $mode, written by flow/slice/mode_hold.tcl: instance and new master."
  foreach swap $swaps {
    lassign $swap name old new
    puts $channel [list $name $new]
  }
  close $channel
  exit
}

# Check the scan-mode swaps against functional timing. The session has already applied them; take them back and
# put them in again one at a time.
read_slice_flow_constraints
dict for {name master} $originals {
  apply_swap $name $master
}
set setup_floor [expr {min([vt_eco::setup_wns], 0.0)}]
set hold_floor [expr {min([vt_eco::hold_wns], 0.0)}]
puts [format "Mode hold: func without the scan-mode swaps, setup %.1f ps, hold %.1f ps" [vt_eco::setup_wns] [vt_eco::hold_wns]]

# Put each swap back where functional timing allows it
set kept {}
foreach swap $earlier {
  lassign $swap name master
  set previous [[[ord::get_db_block] findInst $name] getMaster]
  apply_swap $name $master
  if {[vt_eco::setup_wns] < $setup_floor || [vt_eco::hold_wns] < $hold_floor} {
    apply_swap $name [$previous getName]
    puts "Mode hold: $name to $master refused in func"
  } else {
    lappend kept $swap
  }
}
puts [format "Mode hold: func, %d of %d scan-mode swaps kept, setup %.1f ps, hold %.1f ps" [llength $kept] \
  [llength $earlier] [vt_eco::setup_wns] [vt_eco::hold_wns]]

# Mend slew misses last, since the hold swaps can slow a driver: each failing pin's driver goes to the next faster
# threshold where that lowers the count of misses and leaves setup and hold no worse than they were, or than
# zero and 6 ps
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_start [sta::max_slew_violation_count]
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers [dict create]
  foreach name [slew_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "Mode hold: cannot find the slew-failing pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [vt_eco::swappable [$driver getInst]] && [vt_eco::faster_master [$driver getInst]] ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set taken 0
  dict for {name inst} $drivers {
    set before_count [sta::max_slew_violation_count]
    set before_setup [vt_eco::setup_wns]
    set before_hold [vt_eco::hold_wns]
    set previous [[$inst getMaster] getName]
    set faster [[vt_eco::faster_master $inst] getName]
    apply_swap $name $faster
    if {[sta::max_slew_violation_count] >= $before_count || [vt_eco::setup_wns] < min($before_setup, 0.0) \
      || [vt_eco::hold_wns] < min($before_hold, 6.0)} {
      apply_swap $name $previous
    } else {
      lappend kept [list $name $faster]
      incr taken
    }
  }
  puts [format "Mode hold: slew round %d, %d drivers, %d swapped, %d slew misses, setup %.1f ps, hold %.1f ps" $round \
    [dict size $drivers] $taken [sta::max_slew_violation_count] [vt_eco::setup_wns] [vt_eco::hold_wns]]
  if {$taken == 0} {
    break
  }
}
puts [format "Mode hold: func, slew misses %d to %d" $slew_start [sta::max_slew_violation_count]]

set channel [open $mode_dir/swaps.txt w]
puts $channel "# Scan-mode hold swaps kept in functional mode, then slew mends, written by flow/slice/mode_hold.tcl: instance and new master."
foreach swap $kept {
  puts $channel $swap
}
close $channel
