# Hold mending after repair_timing -hold, at the tile and the slice
#
# repair_timing buffers a driver only when every load of it that misses hold also has setup slack. A link input's
# buffer drives both the gateway's slots (setup slack 350 ps, hold -36.7 ps at SS) and the lookup logic (setup
# -33.6 ps, hold -7.9 ps), so it left the slots unmended (RSZ-0064), and with setup violations allowed it mended
# them but took setup to -498.8 ps. This puts a delay cell in front of the failing load pins alone: the endpoint
# itself, or the input pin of its fan-in that carries its worst hold, whichever is nearest to the endpoint and has
# setup slack for the cell's delay at the slow corner. The chosen pins of one net share one cell. Where the pin
# already sits behind a cell of an earlier round, that cell is made larger instead of a second one put in series.
# Each cell is checked once placed, and made smaller, down to a plain buffer, where the setup at its loads falls
# under the guard.

# Delay cells from the smallest delay up; the kit's tables give 12 to 38 ps at FF and 1.8 to 2.0 times that at SS
set hold_mend_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_mend_fast_delays {12 15 22 29 38}
set hold_mend_plain BUFx2_ASAP7_75t_L

# The pin to buffer for one endpoint, or "" where no pin on its short path has the setup slack
proc hold_mend_pin {end_name margin setup_guard} {
  set pin [get_pins -quiet $end_name]
  for {set level 0} {$level < 6 && $pin ne ""} {incr level} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $setup eq ""} {
      return ""
    }
    set need [expr {$margin - $hold}]
    if {$need <= 0} {
      return ""
    }
    # A pin behind a cell of an earlier round: that cell is made larger where the setup allows, and a second cell
    # goes in series only behind the largest delay cell. A macro's pin gets neither, because three cells of
    # successive rounds in front of one took the setup of its path to -71.5 ps once its nets had wires. A cell made
    # smaller for setup is not made larger again.
    global hold_mend_cells hold_mend_shrunk
    set behind_mend ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set cell [get_cells -of_objects $candidate]
      if {[get_property $candidate direction] eq "output" && [string match hold_mend* [get_full_name $cell]]} {
        set behind_mend $cell
      }
    }
    if {$behind_mend ne ""} {
      set name [get_full_name $behind_mend]
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] || [dict exists $hold_mend_shrunk $name]
          || $setup - $setup_guard < 2.2 * $need} {
        return ""
      }
      if {[get_property $behind_mend ref_name] ne [lindex $hold_mend_cells end]} {
        return [list upsize $name $need]
      }
    }
    if {$setup - $setup_guard >= 2.2 * $need} {
      return [list insert [get_full_name $pin] $need]
    }
    # Step back to the input of the driving cell that carries the worst hold
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return ""
    }
    set next ""
    set worst ""
    foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set slack [get_property $candidate slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set next $candidate
      }
    }
    set pin $next
  }
  return ""
}

# Mend hold under margin ps, keeping setup guard ps at the buffered pins. With placement, parasitics are estimated
# from placement at each round; otherwise the routes' parasitics are updated by the resizer as nets change.
proc mend_hold {margin setup_guard rounds {parasitics ""}} {
  global hold_mend_cells hold_mend_fast_delays hold_mend_plain hold_mend_count hold_mend_shrunk
  if {![info exists hold_mend_count]} {
    set hold_mend_count 0
  }
  if {![info exists hold_mend_shrunk]} {
    set hold_mend_shrunk [dict create]
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inserted {}
  set next_added {}
  unset_dont_use [get_lib_cells */HB*xp67*]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    # Take the endpoints' names before any other query, which invalidates the path ends
    set end_names {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
      -endpoint_path_count 1 -sort_by_slack] {
      lappend end_names [get_full_name [[$path_end vertex] pin]]
    }
    if {![llength $end_names]} {
      puts "Hold mend: round $round, no endpoint under $margin ps"
      break
    }
    set chosen [dict create]
    set upsized [dict create]
    set stuck {}
    foreach end_name $end_names {
      set found [hold_mend_pin $end_name $margin $setup_guard]
      if {$found eq ""} {
        lappend stuck $end_name
        continue
      }
      lassign $found kind name need
      if {$kind eq "upsize"} {
        if {![dict exists $upsized $name] || [dict get $upsized $name] > $need} {
          dict set upsized $name $need
        }
      } elseif {![dict exists $chosen $name]} {
        dict set chosen $name $need
      }
    }
    puts [format "Hold mend: round %d, %d endpoints under %d ps, %d load pins chosen, %d earlier cells to enlarge, %d with no pin that has setup slack%s" \
      $round [llength $end_names] $margin [dict size $chosen] [dict size $upsized] [llength $stuck] \
      [expr {[llength $stuck] ? " ([join [lrange $stuck 0 4] {, }])" : ""}]]
    if {![dict size $chosen] && ![dict size $upsized]} {
      break
    }
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    # Group the chosen pins by their net, so that one cell serves every failing load of a driver with the smallest
    # delay that any of them needs; a macro's pin keeps a cell of its own
    set groups [dict create]
    dict for {name need} $chosen {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set groups macro:$name [list [list $name $need]]
      } else {
        dict lappend groups [[$iterm getNet] getName] [list $name $need]
      }
    }
    dict for {key members} $groups {
      set need [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      set names [lmap member $members {lindex $member 0}]
      set index 0
      while {$index < [llength $hold_mend_fast_delays] - 1 && [lindex $hold_mend_fast_delays $index] < $need} {
        incr index
      }
      # A macro's input loads a delay cell several times as much as a gate's, so it takes the plain buffer
      set cell [lindex $hold_mend_cells $index]
      if {[string match macro:* $key]} {
        set cell $hold_mend_plain
        set index -1
      }
      set x 0.0
      set y 0.0
      foreach name $names {
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set count [llength $names]
      set net_option [expr {$count > 1 ? [list -net [get_nets -of_objects [get_pins [lindex $names 0]]]] : {}}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] {*}$net_option \
        -load_pins [get_pins $names] -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
        -buffer_name hold_mend[incr hold_mend_count]
      lappend added [list [lindex $names 0] $index]
    }
    # Enlarge an earlier cell to the delay cell that adds the delay still needed; one in front of a macro stays
    set enlarged 0
    dict for {name need} $upsized {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $hold_mend_cells $master]
      set base [expr {$index >= 0 ? [lindex $hold_mend_fast_delays $index] : 0}]
      set load ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      if {$load eq "" || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set target $index
      while {$target < [llength $hold_mend_fast_delays] - 1 && ($target < 0 || [lindex $hold_mend_fast_delays $target] < $base + $need)} {
        incr target
      }
      if {$target <= $index} {
        continue
      }
      $inst swapMaster [$db findMaster [lindex $hold_mend_cells $target]]
      incr enlarged
      lappend added [list [$load getName] $target]
    }
    if {$enlarged} {
      puts "Hold mend: round $round, $enlarged earlier cells enlarged"
    }
    # Check each new cell at its loads, and make it smaller where setup falls under the guard
    for {set check 0} {$check < 3} {incr check} {
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
      set smaller {}
      foreach entry $added {
        lassign $entry name index
        set inst [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
        set worst ""
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set slack [get_property [get_pins [$load getName]] slack_max]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        if {$worst ne "" && $worst < $setup_guard && $index >= 0} {
          incr index -1
          set cell [expr {$index >= 0 ? [lindex $hold_mend_cells $index] : $hold_mend_plain}]
          $inst swapMaster [$db findMaster $cell]
          lappend smaller [$inst getName]
          dict set hold_mend_shrunk [$inst getName] 1
        }
        lappend next_added [list $name $index]
      }
      set added $next_added
      set next_added {}
      if {![llength $smaller]} {
        break
      }
      puts "Hold mend: round $round, [llength $smaller] cells made smaller for setup at their loads"
    }
    lappend inserted {*}$added
  }
  set_dont_use [get_lib_cells */HB*xp67*]
  puts "Hold mend: $hold_mend_count delay cells inserted in all"
}
