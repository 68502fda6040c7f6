# Slice scan chains

# Each chain c runs from scan_in[c] through the RTL's lockup latch into chain c of tile 0, through chain c
# of every tile from west to east, each ending in the tile's own lockup latch, then through a share of the
# slice's flops east of the middle and a share west of it to scan_out[c], below tile 0. Stitching thus rewires
# tile 7's scan outputs and the scan_out ports alone. The chains end on a rising-edge flop, so that scan_out
# keeps the functional 500 ps output budget.

# Grow chains from an anchor, each in turn taking the free flop nearest its end
proc grow_chains {flops anchor chain_count} {
  set free [dict create]
  foreach flop $flops {
    dict set free $flop [box_centre [$flop getBBox]]
  }
  set ends [lrepeat $chain_count $anchor]
  set chains [lrepeat $chain_count {}]
  while {[dict size $free] > 0} {
    for {set chain 0} {$chain < $chain_count && [dict size $free] > 0} {incr chain} {
      lassign [lindex $ends $chain] end_x end_y
      set best {}
      set best_distance inf
      dict for {flop point} $free {
        set distance [expr {abs([lindex $point 0] - $end_x) + abs([lindex $point 1] - $end_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $flop
        }
      }
      lset chains $chain [concat [lindex $chains $chain] [list $best]]
      lset ends $chain [dict get $free $best]
      dict unset free $best
    }
  }
  return $chains
}

# Link flops in order behind a net, returning the last flop's output net
proc link_flops {net flops} {
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# Stitch the slice's own flops behind the tiles' chains
proc stitch_slice_chains {chain_count tiles} {
  global scan_port_buffer_cell
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set last_tile [lindex $tiles end]

  # Split the scan flops at the middle of the slice
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[lindex [box_centre [$inst getBBox]] 0] < $middle} {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
  }
  if {[llength $west] < $chain_count || [llength $east] < $chain_count} {
    error "Scan: [llength $west] flops west and [llength $east] east for $chain_count chains"
  }

  # Grow the east chains from the last tile's scan outputs, and the west chains back from the scan outputs
  set tile_anchor [box_centre [[$last_tile findITerm "scan_out\[0\]"] getBBox]]
  set out_anchor [box_centre [[lindex [[port_bit scan_out 0] getBPins] 0] getBBox]]
  set east_chains [grow_chains $east $tile_anchor $chain_count]
  set west_chains [grow_chains $west $out_anchor $chain_count]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Take the last tile's scan output through the east flops and then the west ones
    set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
    set net [$tile_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_from_tiles]
      $tile_output connect $net
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      error "Scan: [$net getName] on the last tile's scan_out\[$chain\] already has loads"
    }
    set net [link_flops $net [lindex $east_chains $chain]]
    set net [link_flops $net [lreverse [lindex $west_chains $chain]]]

    # Free the scan output from its tie cell and drive it through a buffer beside its pin
    set out_term [port_bit scan_out $chain]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      drop_idle_tie $old_net
    }
    set out_net [odb::dbNet_create $block scan_out_port_$chain]
    $out_term connect $out_net
    set out_buffer [create_cell $scan_port_buffer_cell scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    place_near $out_buffer [box_centre [[lindex [$out_term getBPins] 0] getBBox]]
  }
  puts "Scan: stitched [llength $east] flops east and [llength $west] west of the middle behind the tiles into $chain_count chains"
}

# Read a tile's chain file as a dict of chain to {flops port_inversion}, each flop {position inversion name}
proc read_tile_chains {file} {
  set channel [open $file]
  set chains [dict create]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) ([01]) (.+)$} $line -> chain position inversion name]} {
      close $channel
      error "Scan: unreadable line in $file: $line"
    }
    if {[string match scan_out* $name]} {
      dict set chains $chain port $inversion
    } else {
      set flops [expr {[dict exists $chains $chain flops] ? [dict get $chains $chain flops] : {}}]
      dict set chains $chain flops [lappend flops [list $name $inversion]]
    }
  }
  close $channel
  return $chains
}

# Trace every slice chain through the tiles, whose own chains come from the tile's chain file, and write the
# whole chain in the tile's format. A tile flop is named by its tile instance and its name in the tile, joined by '/'.
proc write_slice_scan_chains {chain_count tile_chain_file file} {
  set block [ord::get_db_block]
  set tile_chains [read_tile_chains $tile_chain_file]
  set channel [open $file w]
  puts $channel "# Scan chains of [$block getName], from scan_in to scan_out, through the tiles' chains"
  puts $channel "# chain position inversion instance"
  set lengths {}
  set slice_flops 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[port_bit scan_in $chain] getNet]
    set inversion 0
    set position 0
    set latches 0
    set tiles_passed 0
    set tiles_first_position -1
    while {1} {
      set loads [scan_loads $net $inversion]
      if {[llength $loads] != 1} {
        close $channel
        error "Scan: slice chain $chain reaches [llength $loads] scan loads after $position flops"
      }
      lassign [lindex $loads 0] kind object inversion
      switch $kind {
        flop {
          puts $channel "$chain $position $inversion [plain_name [$object getName]]"
          incr position
          incr slice_flops
          set net [[$object findITerm QN] getNet]
          set inversion [expr {1 - $inversion}]
        }
        latch {
          if {$position != 0 || $tiles_passed != 0} {
            close $channel
            error "Scan: slice chain $chain passes a lockup latch of its own after $position flops"
          }
          incr latches
          set net [[$object findITerm Q] getNet]
        }
        block {
          set tile [$object getInst]
          set pin [[$object getMTerm] getName]
          if {$pin ne "scan_in\[$chain\]"} {
            close $channel
            error "Scan: slice chain $chain enters [plain_name [$tile getName]] at $pin"
          }
          set tile_name [plain_name [$tile getName]]
          if {$tiles_passed == 0} {
            set tiles_first_position $position
          }
          foreach flop [dict get $tile_chains $chain flops] {
            lassign $flop name flop_inversion
            puts $channel "$chain $position [expr {$inversion ^ $flop_inversion}] $tile_name/$name"
            incr position
          }
          set inversion [expr {$inversion ^ [dict get $tile_chains $chain port]}]
          set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
          incr tiles_passed
        }
        port {
          if {[plain_name [$object getName]] ne "scan_out\[$chain\]"} {
            close $channel
            error "Scan: slice chain $chain ends at [$object getName]"
          }
          puts $channel "$chain $position $inversion scan_out\[$chain\]"
          break
        }
      }
      if {$net eq "NULL"} {
        close $channel
        error "Scan: slice chain $chain is open after $position flops"
      }
    }
    # Tile 0's chain heads are timed from the falling edge, so each chain must enter it through one latch
    if {$latches != 1 || $tiles_passed != 8 || $tiles_first_position != 0} {
      close $channel
      error "Scan: slice chain $chain passes $latches lockup latches of its own and $tiles_passed tiles, the first after $tiles_first_position flops"
    }
    lappend lengths $position
  }
  close $channel
  puts "Scan: $slice_flops slice flops, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops through the tiles, written to $file"
}
