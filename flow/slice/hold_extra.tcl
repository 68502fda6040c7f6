# Hold mending at the pins that mend_hold (flow/common/hold_mend.tcl) leaves: the data pins of the slice's lockup
# latches, and the SRAM macros' pins behind a delay cell of its own.
#
# The lockup latch ahead of each of tile 0's scan chains is open while its clock is low and closes on the rising
# edge that launches scan_in, so its data pin has a hold check against that edge. The latch's clock comes from a
# core spine leaf that is balanced to the tiles, later than the mean register arrival from which scan_in's
# earliest arrival counts, and the tenth pass's slice missed hold there by up to 36.459 ps at its sign-off
# (run record "Run B: a clock-skew ECO"). mend_hold (flow/common/hold_mend.tcl) cannot mend these pins: a latch
# whose data arrives while it is open lends the rest of the cycle to its output, so the data pin's setup slack
# reads zero, and the port buffer ahead of it has nothing but the port before it. Here the setup room at a
# latch's data pin is that pin's setup slack plus the setup slack at its output, which is where a later data
# arrival goes once the latch borrows. Delay cells go in series in front of the data pin, the smallest that
# covers the need at the fast corner's delay where the room allows its slow corner's delay, taken as three times
# the fast one (an HB4xp67 in front of a latch gave 33.6 ps at FF and 104.2 ps at SS on the tenth pass's clock
# stage database). Each new cell is checked once placed and made smaller, down to a plain buffer, while the room
# stays under the guard.

proc latch_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[string match DLL* $ref] || [string match DHL* $ref]} {
      lappend pins [list [get_pins -of_objects $cell -filter "direction == input && name == D"] \
        [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $pins
}

# Mend hold under margin ps at latch data pins, keeping setup_guard ps of room at the slow corner. With placement,
# parasitics are estimated from placement at each round.
proc mend_latch_hold {margin setup_guard rounds {parasitics ""}} {
  global hold_mend_cells hold_mend_fast_delays hold_mend_plain hold_mend_count
  if {![info exists hold_mend_count]} {
    set hold_mend_count 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latches [latch_pins]
  if {![llength $latches]} {
    error "Latch hold: no latch found"
  }
  unset_dont_use [get_lib_cells */HB*xp67*]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    set chosen {}
    set short {}
    foreach latch $latches {
      lassign $latch d q
      set hold [get_property $d slack_min]
      set setup [get_property $d slack_max]
      set after [get_property $q slack_max]
      if {$hold eq "" || $setup eq "" || $after eq ""} {
        error "Latch hold: [get_full_name $d] is not timed"
      }
      if {$hold >= $margin} {
        continue
      }
      set need [expr {$margin - $hold}]
      set room [expr {$setup + $after - $setup_guard}]
      # The smallest cell whose fast delay covers the need, then smaller while three times its fast delay would
      # take more than the room
      set index 0
      while {$index < [llength $hold_mend_fast_delays] - 1 && [lindex $hold_mend_fast_delays $index] < $need} {
        incr index
      }
      while {$index >= 0 && 3.0 * [lindex $hold_mend_fast_delays $index] > $room} {
        incr index -1
      }
      if {$index < 0} {
        lappend short [format "%s (hold %.1f ps, room %.1f ps)" [get_full_name $d] $hold $room]
        continue
      }
      lappend chosen [list [get_full_name $d] $index $hold $room]
    }
    if {![llength $chosen]} {
      puts [format "Latch hold: round %d, no latch data pin to mend, %d short of setup room%s" $round [llength $short] \
        [expr {[llength $short] ? " ([join $short {, }])" : ""}]]
      break
    }
    set placed {}
    foreach entry $chosen {
      lassign $entry name index hold room
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
      set cell [lindex $hold_mend_cells $index]
      set buffer hold_mend[incr hold_mend_count]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer
      lappend placed [list $name $buffer $index]
      incr added
      puts [format "Latch hold: round %d, %s at hold %.1f ps with %.1f ps of setup room, %s put in front" $round $name $hold $room $cell]
    }
    # Make a new cell smaller while the room at its latch is under the guard
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    foreach entry $placed {
      lassign $entry name buffer index
      set q [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == output"]
      set inst [$block findInst $buffer]
      while {$index >= 0 && [get_property [get_pins $name] slack_max] + [get_property $q slack_max] < $setup_guard} {
        incr index -1
        set cell [expr {$index >= 0 ? [lindex $hold_mend_cells $index] : $hold_mend_plain}]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if {$parasitics eq "placement"} {
          estimate_parasitics -placement
        }
        puts [format "Latch hold: round %d, %s made %s for setup room %.1f ps" $round $buffer $cell \
          [expr {[get_property [get_pins $name] slack_max] + [get_property $q slack_max]}]]
      }
    }
  }
  set_dont_use [get_lib_cells */HB*xp67*]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  foreach latch $latches {
    lassign $latch d q
    puts [format "Latch hold: %s hold %.1f ps, setup %.1f ps, at its output %.1f ps" [get_full_name $d] \
      [get_property $d slack_min] [get_property $d slack_max] [get_property $q slack_max]]
  }
  puts "Latch hold: $added delay cells inserted"
}

# A macro's pin keeps the plain buffer that mend_hold puts in front of it, and mend_hold neither enlarges it nor
# puts a second cell in series, because three cells of successive rounds in front of one took the setup of its path
# to -71.5 ps once its nets had wires. The tenth pass's slice kept the east SRAM's write enable 2.2 ps short of hold
# at FF behind such a buffer (final stage of run B). Here that one cell may take the smallest delay cell instead,
# where the macro's pin misses the hold margin and its setup slack stays 30 ps over the guard. The first trial let
# the cell climb the whole ladder of delay cells against the guard alone, timed on the global routes, where the
# nets of the cells that mend_hold added have no route yet: the east SRAM's address pins read 16 ps of setup
# behind an HB3xp67 there and -82.0 ps once routed again (a stopped run of this stage). The step is therefore
# timed on parasitics estimated from placement, and the global routes' parasitics are estimated again at the end.
proc mend_macro_hold {margin setup_guard} {
  global hold_mend_cells hold_mend_plain
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder [list $hold_mend_plain [lindex $hold_mend_cells 0]]
  set setup_guard [expr {$setup_guard + 30.0}]
  estimate_parasitics -placement
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [[$path_end vertex] pin]]
  }
  set stepped 0
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {![string match hold_mend* [$inst getName]] || $index < 0} {
      continue
    }
    set start [lindex $ladder $index]
    while {$index < [llength $ladder] - 1 && [get_property [get_pins $name] slack_min] < $margin} {
      incr index
      $inst swapMaster [$db findMaster [lindex $ladder $index]]
      estimate_parasitics -placement
      if {[get_property [get_pins $name] slack_max] < $setup_guard} {
        incr index -1
        $inst swapMaster [$db findMaster [lindex $ladder $index]]
        estimate_parasitics -placement
        break
      }
    }
    if {[lindex $ladder $index] ne $start} {
      incr stepped
    }
    puts [format "Macro hold: %s behind %s, %s to %s, hold %.1f ps, setup %.1f ps" $name [$inst getName] $start \
      [lindex $ladder $index] [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
  }
  puts "Macro hold: $stepped cells stepped up"
  estimate_parasitics -global_routing
}
