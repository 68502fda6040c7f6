# Threshold-swap ECO on a routed database: data-path cells on the failing setup paths go to the next faster
# threshold flavour. The flavours of a cell share its footprint and pin shapes, so the routed wires stay as they
# are. A swap that costs hold below the margin, or gains neither worst nor total setup slack, is taken back.
# The caller times the database on its extracted parasitics first. Used by the tile's ECO stage and by the
# slice's trim stage.

namespace eval vt_eco {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

proc vt_eco::faster_master {inst} {
  variable faster
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour] || ![dict exists $faster $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get $faster $flavour]]
}

proc vt_eco::slower_master {inst} {
  variable slower
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour] || ![dict exists $slower $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get $slower $flavour]]
}

# Cells that the ECO may swap: not don't-touch (the clock trees), not a macro or block, and driving no clock net
proc vt_eco::swappable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc vt_eco::setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc vt_eco::hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc vt_eco::setup_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# Run up to the given number of rounds while the worst setup slack is below the margin. Each round takes the
# cells on the 100 worst endpoints' paths. Given a time budget in seconds, no further cell is tried once it is
# spent, and a line says so. Prints one line a round with the given prefix, and returns the swaps made as a list
# of {instance old_master new_master}.
proc vt_eco::run {prefix setup_margin hold_margin rounds {seconds 0}} {
  set swaps {}
  set deadline [expr {$seconds > 0 ? [clock seconds] + $seconds : 0}]
  set out_of_time 0
  for {set round 1} {$round <= $rounds && !$out_of_time && [setup_wns] < $setup_margin} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack] {
      # Take the capturing register too: a faster flavour has a shorter setup time
      set end_iterm [sta::sta_to_db_pin [[$path vertex] pin]]
      if {$end_iterm ne "NULL"} {
        set inst [$end_iterm getInst]
        if {[swappable $inst] && [faster_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[swappable $inst] && [faster_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    set taken 0
    dict for {name inst} $candidates {
      if {$deadline > 0 && [clock seconds] > $deadline} {
        set out_of_time 1
        puts "$prefix: time budget of $seconds s spent, no further cells tried"
        break
      }
      set before_setup [setup_wns]
      set before_tns [setup_tns]
      set before_hold [hold_wns]
      set old [$inst getMaster]
      $inst swapMaster [faster_master $inst]
      set gained [expr {[setup_wns] > $before_setup || [setup_tns] > $before_tns}]
      if {!$gained || [hold_wns] < min($before_hold, $hold_margin)} {
        $inst swapMaster $old
      } else {
        lappend swaps [list $name [$old getName] [[$inst getMaster] getName]]
        incr taken
      }
    }
    puts [format "%s: round %d, %d candidates, %d swapped, setup %.1f ps, hold %.1f ps" \
      $prefix $round [dict size $candidates] $taken [setup_wns] [hold_wns]]
    if {$taken == 0 && !$out_of_time} {
      break
    }
  }
  return $swaps
}

# Mend hold misses the same way, with data-path cells on the failing hold paths going to the next slower flavour.
# A swap is kept only if it gains worst or total hold slack and leaves setup no worse than before or than the
# given setup floor, whichever is lower. A time budget in seconds works as in vt_eco::run.
proc vt_eco::hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc vt_eco::run_hold {prefix hold_margin setup_floor rounds {seconds 0}} {
  set swaps {}
  set deadline [expr {$seconds > 0 ? [clock seconds] + $seconds : 0}]
  set out_of_time 0
  for {set round 1} {$round <= $rounds && !$out_of_time && [hold_wns] < $hold_margin} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
      # The capturing register too, since the flavours differ in hold time
      set end_iterm [sta::sta_to_db_pin [[$path vertex] pin]]
      if {$end_iterm ne "NULL"} {
        set inst [$end_iterm getInst]
        if {[swappable $inst] && [slower_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[swappable $inst] && [slower_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    set taken 0
    dict for {name inst} $candidates {
      if {$deadline > 0 && [clock seconds] > $deadline} {
        set out_of_time 1
        puts "$prefix: time budget of $seconds s spent, no further cells tried"
        break
      }
      set before_hold [hold_wns]
      set before_tns [hold_tns]
      set before_setup [setup_wns]
      set old [$inst getMaster]
      $inst swapMaster [slower_master $inst]
      set gained [expr {[hold_wns] > $before_hold || [hold_tns] > $before_tns}]
      if {!$gained || [setup_wns] < min($before_setup, $setup_floor)} {
        $inst swapMaster $old
      } else {
        lappend swaps [list $name [$old getName] [[$inst getMaster] getName]]
        incr taken
      }
    }
    puts [format "%s: hold round %d, %d candidates, %d swapped, setup %.1f ps, hold %.1f ps" \
      $prefix $round [dict size $candidates] $taken [setup_wns] [hold_wns]]
    if {$taken == 0 && !$out_of_time} {
      break
    }
  }
  return $swaps
}

# Shortfall of the paths from the given start points against a setup margin: the sum, over the 100 worst such
# paths below the margin, of what each lacks, in ps, and the worst of their slacks
proc vt_eco::shortfall {from margin} {
  set total 0.0
  set worst $margin
  foreach path [find_timing_paths -from $from -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr {$total + $margin - $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  return [list $total $worst]
}

# Give the paths from the given start points (a tile's input ports, say) a setup margin of their own, larger
# than the ECO's: a neighbour times these paths against the tile's views, so what they keep inside the tile is
# what the neighbour's wires and clock spread may use. Cells on the 100 worst such paths below the margin, and
# each path's capturing register, go to the next faster flavour; a swap is kept only if it lowers the paths'
# shortfall, leaves the worst setup slack of the whole design no worse, and keeps hold at or above the hold
# margin or what it was. Returns the swaps as vt_eco::run does.
proc vt_eco::run_from {prefix from setup_margin hold_margin rounds {seconds 0}} {
  set swaps {}
  set deadline [expr {$seconds > 0 ? [clock seconds] + $seconds : 0}]
  set out_of_time 0
  for {set round 1} {$round <= $rounds && !$out_of_time && [lindex [shortfall $from $setup_margin] 1] < $setup_margin} \
    {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -from $from -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack] {
      set end_iterm [sta::sta_to_db_pin [[$path vertex] pin]]
      if {$end_iterm ne "NULL"} {
        set inst [$end_iterm getInst]
        if {[swappable $inst] && [faster_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[swappable $inst] && [faster_master $inst] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    set taken 0
    dict for {name inst} $candidates {
      if {$deadline > 0 && [clock seconds] > $deadline} {
        set out_of_time 1
        puts "$prefix: time budget of $seconds s spent, no further cells tried"
        break
      }
      set before_short [lindex [shortfall $from $setup_margin] 0]
      set before_setup [setup_wns]
      set before_hold [hold_wns]
      set old [$inst getMaster]
      $inst swapMaster [faster_master $inst]
      set after_short [lindex [shortfall $from $setup_margin] 0]
      if {$after_short > $before_short - 0.05 || [setup_wns] < $before_setup \
        || [hold_wns] < min($before_hold, $hold_margin)} {
        $inst swapMaster $old
      } else {
        lappend swaps [list $name [$old getName] [[$inst getMaster] getName]]
        incr taken
      }
    }
    lassign [shortfall $from $setup_margin] total worst
    puts [format "%s: round %d, %d candidates, %d swapped, worst from the start points %.1f ps (shortfall %.1f ps against %.1f), setup %.1f ps, hold %.1f ps" \
      $prefix $round [dict size $candidates] $taken $worst $total $setup_margin [setup_wns] [hold_wns]]
    if {$taken == 0 && !$out_of_time} {
      break
    }
  }
  return $swaps
}
