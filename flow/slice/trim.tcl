# Slice clock trim on the routed database: threshold swaps of the spines' buffers, with the wires kept.
#
# The spines are balanced at the clock stage on estimated wires. Routed and extracted, their halves can differ
# (tiles 4 to 7 were clocked about 90 ps after tiles 0 to 3 at SS at commit b9b7c3c, by coupling between the
# two spines' eastern wires). A buffer of the same size in a lower threshold has the same footprint and pins, so
# it can replace the routed one without new wiring: BUFx16f is about 21% faster in LVT and 33% faster in SLVT
# than in RVT at SS. Swaps only ever speed a buffer up, so the trim brings the late groups to the early ones.
#
# Groups are the eight tiles (clock pin arrival plus the tile's own mean insertion, from the tile flow's summary),
# the sixteen core leaves (mean register clock arrival under each) and the register-port clock's tree, which is
# timed edge for edge with the core clock. The trim measures each spine buffer's
# gain in each faster threshold on the extracted wires, chooses swaps greedily on that linear model to narrow the
# spread of the groups' arrivals at SS, applies them, times the slice again, and keeps them only if the spread
# and the worst setup and hold slack are no worse. It writes the chosen swaps for the final stage, which applies
# them to the routed database before it writes the hand-off files.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
source flow/slice/clock_spine.tcl
source flow/common/vt_eco.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage route_repair
set ::clock_tree_built 1
set trim_dir $build_dir/trim
file mkdir $trim_dir

# Extract the routed wires and time on them at both corners. The database in this session is not saved, since
# extraction drops the router's patches.
extract_parasitics -ext_model_file $extraction_rules
write_spef $trim_dir/route_repair.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $trim_dir/route_repair.spef
}

# Read the constraints after the wires, so that the port budgets count from the mean clock arrival over them
read_slice_flow_constraints

set block [ord::get_db_block]
set db [ord::get_db]
# Count the tiles early by the clock stage's offset and 15 ps more, so that the trim keeps them at least the offset
# after the slice's registers. The trim only speeds buffers up and brings the late groups to the earliest one; at
# the tenth pass it made tiles 4 to 7 the earliest groups, about 6 ps after the register-weighted mean of the
# core leaves rather than 25 ps, and the slice's local ports missed setup into tiles 4, 5 and 7 by up to 2.472 ps
# at sign-off (run record "Run B: a clock-skew ECO"). Paths out of a tile had at least 136 ps of setup slack and
# paths into one at least 41.8 ps of hold at FF at the seventh pass (flow/slice/clock_spine.tcl), so the tiles can
# come 15 ps later.
set trim_tile_lag 15.0
set insertion [expr {[tile_insertion $::env(TILE_SUMMARY)] - $tile_clock_offset - $trim_tile_lag}]
set flavors {R L SL}

# Threshold flavor of a master name, and the master of the next faster flavor, or {} for the fastest
proc trim_flavor {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return {}
  }
  return $flavor
}
proc trim_faster {master} {
  set order {R L SL}
  set flavor [trim_flavor $master]
  set index [lsearch $order $flavor]
  if {$index < 0 || $index == [llength $order] - 1} {
    return {}
  }
  regsub {_(R|L|SL)$} $master "_[lindex $order [expr {$index + 1}]]" faster
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    return {}
  }
  return $faster
}

# Swap an instance's master. The spines' buffers are don't-touch, which bars the swap, so the mark is lifted
# for it and set again.
proc trim_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# The groups: each tile's clock pin net and each core leaf net, with the buffers above it up to the clock select
set tile_nets [dict create]
foreach tile [slice_tiles] {
  dict set tile_nets [[[$tile findITerm clk] getNet] getName] [$tile getName]
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[regexp {^core_spine[01]{4}_clk$} [$net getName]]} {
    lappend leaf_nets [$net getName]
  }
}
if {[dict size $tile_nets] != 8 || [llength $leaf_nets] != 16} {
  error "Trim: found [dict size $tile_nets] tile clock nets and [llength $leaf_nets] core leaves, not 8 and 16"
}
# The register-port clock's tree, which is timed edge for edge with the core clock and was balanced to the
# core's registers at the clock stage by a chain of delay buffers under its select
set config_net [[[$block findInst u_cfg_clock_mux.u_select] findITerm Y] getNet]

# Buffers between a group's net and the root, walking up through buffers only
proc trim_ancestors {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# Buffers in series under a net, down to the first net that fans out: the register-port tree's delay chain
proc trim_chain_below {net} {
  set cells {}
  while {$net ne "NULL"} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

# Arrival of every group at the setup corner: tiles at their pin plus the tile's insertion, leaves and the
# register-port tree at the mean of their registers
proc trim_groups {} {
  global tile_nets leaf_nets insertion setup_corner config_net
  sta::find_timing
  set values [dict create]
  set tile_pins [dict create]
  foreach pin [get_pins -hierarchical */clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      set net [[$iterm getNet] getName]
      if {[dict exists $tile_nets $net]} {
        dict set values "tile [dict get $tile_nets $net]" [expr {[spine_arrival $pin $setup_corner] + $insertion}]
      }
    }
  }
  set leaves {}
  foreach name $leaf_nets {
    lappend leaves [list [[ord::get_db_block] findNet $name] 0]
  }
  dict for {leaf value} [leaf_arrivals $leaves $setup_corner] {
    dict set values "leaf $leaf" [lindex $value 0]
  }
  dict for {leaf value} [leaf_arrivals [list [list $config_net 0]] $setup_corner] {
    dict set values "register port" [lindex $value 0]
  }
  if {[dict size $values] != 25} {
    error "Trim: timed [dict size $values] of 25 groups"
  }
  return $values
}

proc trim_spread {values} {
  set list [dict values $values]
  return [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
}

proc trim_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Which groups each buffer feeds
set feeds [dict create]
dict for {net tile} $tile_nets {
  foreach cell [trim_ancestors [$block findNet $net]] {
    dict lappend feeds $cell "tile $tile"
  }
}
foreach net $leaf_nets {
  foreach cell [trim_ancestors [$block findNet $net]] {
    dict lappend feeds $cell "leaf $net"
  }
}
foreach cell [trim_chain_below $config_net] {
  dict lappend feeds $cell "register port"
}
puts "Trim: [dict size $feeds] spine buffers above 8 tiles, 16 core leaves and the register-port tree"

set before [trim_groups]
lassign [trim_slacks] setup_before hold_before
puts [format "Trim: before, groups spread %.1f ps at %s, worst setup %.1f ps, worst hold %.1f ps" \
  [trim_spread $before] $setup_corner $setup_before $hold_before]
dict for {group value} $before {
  puts [format "Trim: before %-40s %.1f ps" $group $value]
}

# Gain of each buffer in each faster flavor, measured at its output on the extracted wires
set gains [dict create]
dict for {cell groups} $feeds {
  set inst [$block findInst $cell]
  set original [[$inst getMaster] getName]
  set pin [get_pins $cell/Y]
  sta::find_timing
  set base [spine_arrival $pin $setup_corner]
  set master $original
  set steps {}
  while {[set faster [trim_faster $master]] ne ""} {
    trim_swap $inst $faster
    sta::find_timing
    lappend steps [list $faster [expr {[spine_arrival $pin $setup_corner] - $base}]]
    set master $faster
  }
  trim_swap $inst $original
  if {[llength $steps] > 0} {
    dict set gains $cell $steps
  }
}

# Greedy choice on the linear model: at each step, take the one-flavor step of one buffer that narrows the spread
# most or, where none narrows it, that leaves the spread as it is and most lowers the sum of the groups' lags
# behind the earliest (several groups share the latest arrival within a few ps, and no single step moves them
# all). A step must gain half a picosecond.
proc trim_score {values} {
  set list [dict values $values]
  set earliest [tcl::mathfunc::min {*}$list]
  set spread [expr {[tcl::mathfunc::max {*}$list] - $earliest}]
  set lead [expr {[tcl::mathop::+ {*}$list] - [llength $list] * $earliest}]
  return [list $spread $lead]
}
proc trim_better {score best} {
  lassign $score spread lead
  lassign $best best_spread best_lead
  return [expr {$spread < $best_spread - 0.5 || ($spread <= $best_spread + 0.01 && $lead < $best_lead - 0.5)}]
}
set model $before
set level [dict create]
set order {}
dict for {cell steps} $gains {
  dict set level $cell 0
}
while {1} {
  set best {}
  set best_score [trim_score $model]
  dict for {cell steps} $gains {
    set index [dict get $level $cell]
    if {$index >= [llength $steps]} {
      continue
    }
    set previous [expr {$index == 0 ? 0.0 : [lindex $steps [expr {$index - 1}] 1]}]
    set delta [expr {[lindex $steps $index 1] - $previous}]
    set trial $model
    foreach group [dict get $feeds $cell] {
      dict set trial $group [expr {[dict get $trial $group] + $delta}]
    }
    set score [trim_score $trial]
    if {[trim_better $score $best_score]} {
      set best_score $score
      set best [list $cell $trial]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell model
  dict incr level $cell
  lappend order $cell
}

# Apply the chosen swaps and time the slice again
set swaps {}
set originals [dict create]
dict for {cell index} $level {
  if {$index > 0} {
    set master [lindex [dict get $gains $cell] [expr {$index - 1}] 0]
    dict set originals $cell [[[$block findInst $cell] getMaster] getName]
    trim_swap [$block findInst $cell] $master
    lappend swaps [list $cell $master]
  }
}
set after [trim_groups]
lassign [trim_slacks] setup_after hold_after
puts [format "Trim: model spread %.1f ps; after %d swaps, groups spread %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
  [trim_spread $model] [llength $swaps] [trim_spread $after] $setup_after $hold_after]
dict for {group value} $after {
  puts [format "Trim: after  %-40s %.1f ps" $group $value]
}

# Keep the swaps only if they narrow the spread and leave setup and hold no worse; otherwise take them back.
# Setup may lose half a picosecond, which the data-path swaps below recover: at the ninth pass the whole set took
# the groups' spread from 63.9 to 10.8 ps and read setup -45.1 ps before and after, yet was dropped for less than
# 0.1 ps; the steps taken one at a time left 19.7 ps, and the west gateway's port registers then missed sign-off's
# port skew by 2.1 ps (52.1 ps against 50 ps at SS), while nine data-path swaps took setup from -45.1 to -1.3 ps.
set trim_setup_tolerance 0.5
set keep [expr {[llength $swaps] > 0 && [trim_spread $after] < [trim_spread $before] \
  && $setup_after >= min($setup_before, 0.0) - $trim_setup_tolerance && $hold_after >= min($hold_before, 0.0)}]
if {!$keep} {
  dict for {cell master} $originals {
    trim_swap [$block findInst $cell] $master
  }
}
puts [format "Trim: %s %d swaps, spread %.1f to %.1f ps at %s" [expr {$keep ? "kept" : "dropped"}] [llength $swaps] \
  [trim_spread $before] [trim_spread $after] $setup_corner]

# Where the whole set is dropped, take the greedy steps one at a time in the order they were chosen, each kept
# only if the worst setup and hold slack stay no worse than before (or than zero); a step that is refused ends
# that buffer's steps, since its later steps build on it. The fifth and sixth passes dropped every spine swap
# for a few picoseconds of hold, which the balanced clocks cost the paths out of the late groups.
if {!$keep && [llength $order] > 0} {
  set floor_setup [expr {min($setup_before, 0.0)}]
  set floor_hold [expr {min($hold_before, 0.0)}]
  set step_level [dict create]
  set blocked {}
  set partial [dict create]
  set partial_originals [dict create]
  foreach cell $order {
    if {$cell in $blocked} {
      continue
    }
    set index [expr {[dict exists $step_level $cell] ? [dict get $step_level $cell] : 0}]
    set master [lindex [dict get $gains $cell] $index 0]
    set inst [$block findInst $cell]
    set previous [[$inst getMaster] getName]
    if {![dict exists $partial_originals $cell]} {
      dict set partial_originals $cell $previous
    }
    trim_swap $inst $master
    lassign [trim_slacks] step_setup step_hold
    if {$step_setup < $floor_setup || $step_hold < $floor_hold} {
      trim_swap $inst $previous
      lappend blocked $cell
    } else {
      dict set step_level $cell [expr {$index + 1}]
      dict set partial $cell $master
    }
  }
  set after [trim_groups]
  lassign [trim_slacks] setup_after hold_after
  set keep [expr {[dict size $partial] > 0 && [trim_spread $after] < [trim_spread $before]}]
  if {$keep} {
    set swaps {}
    dict for {cell master} $partial {
      lappend swaps [list $cell $master]
    }
  } else {
    dict for {cell master} $partial_originals {
      trim_swap [$block findInst $cell] $master
    }
  }
  puts [format "Trim: step by step, %d of %d steps taken on %d buffers (%d refused), groups spread %.1f ps, worst setup %.1f ps, worst hold %.1f ps, %s" \
    [tcl::mathop::+ 0 {*}[dict values $step_level]] [llength $order] [dict size $partial] [llength $blocked] \
    [trim_spread $after] $setup_after $hold_after [expr {$keep ? "kept" : "dropped"}]]
  dict for {group value} $after {
    puts [format "Trim: stepped %-40s %.1f ps" $group $value]
  }
}

# Then the lockup latches' clock. The latches open on the falling edge, whose latency through the tree is longer
# than the rising edge's that balances the leaves, and they hang on a leaf whose delay chain matches its gated
# registers. Sign-off counts them among the port registers of scan_in, so their falling-edge latency at SS must
# stay within the port skew limit of the registers' mean. The buffers that clock nothing but latches go to a
# faster threshold, one step at a time, while the latest latch is more than trim_latch_aim after the mean, and a
# step is kept only if no latch comes earlier than trim_latch_floor before it, setup stays no worse than it was
# (or than zero) and hold no worse than it was (or than 6 ps).
set trim_latch_aim 10.0
set trim_latch_floor 20.0

# Latest falling-edge clock latency at a pin at the setup corner in ps, as spine_arrival gives the rising edge's
proc trim_fall_latency {pin} {
  global setup_corner
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator fall max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) v \(clock (prop|ideal)\)} [$path tag] -> corner clock] && $corner eq $setup_corner} {
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time fall]) * 1e12}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
  }
  $paths finish
  return $latest
}

# Latest and earliest latch latency, and the registers' mean rising-edge arrival over the core leaves
proc trim_latch_figures {latch_pins} {
  global leaf_nets setup_corner
  sta::find_timing
  set latencies {}
  foreach pin $latch_pins {
    set latency [trim_fall_latency $pin]
    if {$latency eq ""} {
      error "Trim: no falling-edge clock arrival at [get_full_name $pin]"
    }
    lappend latencies $latency
  }
  set leaves {}
  foreach name $leaf_nets {
    lappend leaves [list [[ord::get_db_block] findNet $name] 0]
  }
  set sum 0.0
  set count 0
  dict for {leaf value} [leaf_arrivals $leaves $setup_corner] {
    lassign $value mean registers
    set sum [expr {$sum + $mean * $registers}]
    incr count $registers
  }
  return [list [tcl::mathfunc::max {*}$latencies] [tcl::mathfunc::min {*}$latencies] [expr {$sum / $count}]]
}

# Buffers whose every sink is a latch's clock pin or another such buffer, found from the latches upward
set latch_insts [lmap inst [$block getInsts] {expr {[string match "gen_scan_lockup*" [$inst getName]] ? $inst : [continue]}}]
set latch_pins [lmap inst $latch_insts {get_pins [$inst getName]/CLK}]
if {[llength $latch_insts] != 8} {
  error "Trim: found [llength $latch_insts] lockup latches, not 8"
}
set latch_only [dict create]
foreach inst $latch_insts {
  dict set latch_only [$inst getName] 1
}
set latch_buffers {}
set frontier [lmap inst $latch_insts {[$inst findITerm CLK] getNet}]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $latch_only [$inst getName]]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength [lmap name $sinks {expr {[dict exists $latch_only $name] ? [continue] : $name}}]] > 0} {
      continue
    }
    dict set latch_only [$inst getName] 1
    lappend latch_buffers $inst
    lappend next [[$inst findITerm A] getNet]
  }
  set frontier [lsort -unique $next]
}

lassign [trim_latch_figures $latch_pins] latch_latest latch_earliest register_mean
lassign [trim_slacks] latch_setup_before latch_hold_before
puts [format "Trim: lockup latches clocked %.1f to %.1f ps at %s against the registers' mean %.1f ps, %d buffers clock only latches" \
  $latch_earliest $latch_latest $setup_corner $register_mean [llength $latch_buffers]]
set latch_swaps {}
set latch_floor_setup [expr {min($latch_setup_before, 0.0)}]
set latch_floor_hold [expr {min($latch_hold_before, 6.0)}]
set latch_blocked {}
while {$latch_latest > $register_mean + $trim_latch_aim} {
  set stepped 0
  foreach inst $latch_buffers {
    if {[$inst getName] in $latch_blocked || $latch_latest <= $register_mean + $trim_latch_aim} {
      continue
    }
    set previous [[$inst getMaster] getName]
    set faster [trim_faster $previous]
    if {$faster eq ""} {
      lappend latch_blocked [$inst getName]
      continue
    }
    trim_swap $inst $faster
    lassign [trim_latch_figures $latch_pins] latest earliest mean
    lassign [trim_slacks] step_setup step_hold
    if {$earliest < $mean - $trim_latch_floor || $step_setup < $latch_floor_setup || $step_hold < $latch_floor_hold} {
      trim_swap $inst $previous
      lappend latch_blocked [$inst getName]
      puts [format "Trim: latch clock %s to %s refused (latches %.1f to %.1f ps, setup %.1f ps, hold %.1f ps)" \
        [$inst getName] $faster $earliest $latest $step_setup $step_hold]
      continue
    }
    set latch_latest $latest
    set latch_earliest $earliest
    set register_mean $mean
    lappend latch_swaps [list [$inst getName] $faster]
    incr stepped
  }
  if {$stepped == 0} {
    break
  }
}
set latch_final {}
foreach swap $latch_swaps {
  dict set latch_final [lindex $swap 0] [lindex $swap 1]
}
lassign [trim_slacks] latch_setup_after latch_hold_after
puts [format "Trim: %d latch clock swaps on %d buffers, latches %.1f to %.1f ps against the mean %.1f ps, setup %.1f ps, hold %.1f ps" \
  [llength $latch_swaps] [dict size $latch_final] $latch_earliest $latch_latest $register_mean $latch_setup_after $latch_hold_after]

# Then the data-path ECO of the tile's last stage on the slice's own cells (flow/common/vt_eco.tcl): cells on
# the failing setup paths go to the next faster threshold, where that costs no hold below 5 ps or below what
# it was. The spine buffers are don't-touch and the tiles and SRAMs are blocks, so neither is swapped here.
set eco_start_setup [vt_eco::setup_wns]
set eco_start_hold [vt_eco::hold_wns]
# Each swap retimes the whole slice, so the ECO stops trying cells after 20 minutes. The 10 ps margin covers the
# gap to sign-off, which read the seventh pass's east link into its SRAM at -7.8 ps where this timer read at
# least -3.7 ps.
set data_swaps [vt_eco::run Trim 10.0 5.0 20 1200]
puts [format "Trim: %d data-path cells swapped, setup %.1f to %.1f ps, hold %.1f to %.1f ps" [llength $data_swaps] \
  $eco_start_setup [vt_eco::setup_wns] $eco_start_hold [vt_eco::hold_wns]]

# Then the hold misses that are left, mostly link inputs into the gateways' slots: cells on the failing hold
# paths go to the next slower threshold, each kept only where worst or total hold slack gains and setup stays
# no worse than it is (or than 8 ps). The flow repairs hold at FF only, and the sixth pass's sign-off still
# missed hold by up to 3.984 ps at SS. The aim is 6 ps of hold slack on the flow's timer: with 3 ps, the ninth
# pass's run C read +3.8 ps here and left the path alone, and sign-off failed hold/func/FF by 0.384 ps from
# west_in_flit[70] into the west SRAM's addr_in[5].
set hold_start [vt_eco::hold_wns]
set hold_swaps [vt_eco::run_hold Trim 6.0 8.0 10 900]
puts [format "Trim: %d data-path cells slowed, hold %.1f to %.1f ps, setup %.1f ps" [llength $hold_swaps] \
  $hold_start [vt_eco::hold_wns] [vt_eco::setup_wns]]
lappend data_swaps {*}$hold_swaps

set channel [open $trim_dir/swaps.txt w]
puts $channel "# Threshold swaps on the routed slice, written by flow/slice/trim.tcl: instance and new master."
puts $channel "# Spine buffers first, then the buffers that clock only the lockup latches, then data-path cells."
# One Tcl list a line, so that escaped brackets in register names survive the reading in flow/slice/final.tcl
if {$keep} {
  foreach swap $swaps {
    puts $channel $swap
    puts "Trim: swap [join $swap { to }]"
  }
}
dict for {name master} $latch_final {
  puts $channel [list $name $master]
  puts "Trim: latch clock swap $name to $master"
}
foreach swap $data_swaps {
  lassign $swap name old new
  puts $channel [list $name $new]
}
close $channel
