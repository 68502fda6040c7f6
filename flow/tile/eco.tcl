# Router tile threshold-swap ECO, choice of swaps

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
open_stage route_repair
read_routed_constraints
set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Time the routed tile on its extracted parasitics. Extraction drops the router's patches from the database in
# memory, so this session only chooses the swaps, and flow/tile/eco_apply.tcl makes them on the saved database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/route_repair.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $eco_dir/route_repair.spef
}

# Swap data-path cells on the failing setup paths to the next faster threshold flavour. The flavours of a cell
# share its footprint and pin shapes, so the routed wires stay as they are. A swap that costs hold below the
# margin, or gains nothing, is taken back.
set eco_setup_margin 2.0
set eco_hold_margin 5.0
set eco_rounds 20
set faster {R L L SL}

proc faster_master {inst} {
  global faster
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour] || ![dict exists $faster $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get $faster $flavour]]
}

proc swappable {inst} {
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

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc setup_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

set start_setup [setup_wns]
set start_hold [hold_wns]
puts [format "ECO: setup %.1f ps, hold %.1f ps on the extracted routes" $start_setup $start_hold]

set swaps {}
for {set round 1} {$round <= $eco_rounds && [setup_wns] < $eco_setup_margin} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[swappable $inst] && [faster_master $inst] ne "NULL"} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set taken 0
  dict for {name inst} $candidates {
    set before_setup [setup_wns]
    set before_tns [setup_tns]
    set before_hold [hold_wns]
    set old [$inst getMaster]
    $inst swapMaster [faster_master $inst]
    set gained [expr {[setup_wns] > $before_setup || [setup_tns] > $before_tns}]
    if {!$gained || [hold_wns] < min($before_hold, $eco_hold_margin)} {
      $inst swapMaster $old
    } else {
      lappend swaps [list $name [$old getName] [[$inst getMaster] getName]]
      incr taken
    }
  }
  puts [format "ECO: round %d, %d candidates, %d swapped, setup %.1f ps, hold %.1f ps" \
    $round [dict size $candidates] $taken [setup_wns] [hold_wns]]
  if {$taken == 0} {
    break
  }
}

# List the swaps
set channel [open $eco_dir/swaps.rpt w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
puts [format "ECO: %d cells swapped, setup %.1f to %.1f ps, hold %.1f to %.1f ps, list in %s" \
  [llength $swaps] $start_setup [setup_wns] $start_hold [hold_wns] $eco_dir/swaps.rpt]

# A miss that the swaps leave stays for sign-off to judge, and the chain goes on to the final stage so that the
# slice can be built on the best routed tile. The line below is what the run records read.
if {[setup_wns] < 0 || [hold_wns] < 0} {
  puts [format "ECO: MISS setup %.1f ps or hold %.1f ps still below zero, left to sign-off" [setup_wns] [hold_wns]]
}
