# Scan chain stitching and tracing

# Name a port bit as the database escapes it
proc escaped_bit {name bit} {
  return "${name}\\\[${bit}\\\]"
}

# Find a port bit, named as a bus bit once the hand-off names are set, or escaped as synthesis left it
proc port_bit {name bit} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "${name}\[${bit}\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [escaped_bit $name $bit]]
  }
  return $bterm
}

# Write a database name without its escapes, as the Verilog netlist's escaped identifiers hold it
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# Centre of an instance or a pin box in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a new cell at a point, kept inside the core, for the next legalization
proc place_near {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Order flops north or south in rows of the given height, alternating west and east from row to row
proc serpentine_order {flops direction row_height} {
  set keyed {}
  foreach flop $flops {
    lassign [box_centre [$flop getBBox]] x y
    set row [expr {$y / $row_height}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Create an instance of a named master
proc create_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Scan: no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Stitch one chain from scan_in to scan_out through the given flops in order.
# The chain ends in a negative-level lockup latch on the last flop's clock, so that the next tile's first flop,
# clocked later on its own branch, still captures the old bit.
proc connect_scan_chain {chain flops} {
  global lockup_latch_cell scan_port_buffer_cell
  set block [ord::get_db_block]

  # Buffer the scan input beside its pin
  set in_term [$block findBTerm [escaped_bit scan_in $chain]]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [escaped_bit scan_in $chain]]
    $in_term connect $in_net
  }
  set in_buffer [create_cell $scan_port_buffer_cell scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set head [odb::dbNet_create $block scan_chain_${chain}_head]
  [$in_buffer findITerm Y] connect $head
  place_near $in_buffer [box_centre [[lindex [$in_term getBPins] 0] getBBox]]

  # Link each flop's scan input to the stage before it
  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # End the chain in the lockup latch
  set last [lindex $flops end]
  set latch [create_cell $lockup_latch_cell scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set tail [odb::dbNet_create $block scan_chain_${chain}_tail]
  [$latch findITerm Q] connect $tail
  place_near $latch [box_centre [$last getBBox]]

  # Free the scan output from the tie cell that the RTL's constant left, and drive it through a buffer beside its pin
  set out_term [$block findBTerm [escaped_bit scan_out $chain]]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect

    # A tie net shared with other constant outputs may carry this port's name: give it another
    if {[$old_net getName] eq [escaped_bit scan_out $chain]} {
      $old_net rename "[$old_net getName]_tie"
    }
    drop_idle_tie $old_net
  }
  set out_net [$block findNet [escaped_bit scan_out $chain]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block [escaped_bit scan_out $chain]]
  } elseif {[llength [$out_net getITerms]] > 0 || [llength [$out_net getBTerms]] > 0} {
    error "Scan: net [$out_net getName] is still in use"
  }
  $out_term connect $out_net
  set out_buffer [create_cell $scan_port_buffer_cell scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $tail
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer [box_centre [[lindex [$out_term getBPins] 0] getBBox]]
}

# Split the scan flops into equal bands from west to east, one chain a band.
# Each chain runs north through the west half of its band and back south through the east half,
# so that it starts and ends near the south edge, where its pins are.
proc stitch_scan_chains {chain_count row_height} {
  set block [ord::get_db_block]

  # Sort scan flops from west to east
  set keyed {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [box_centre [$inst getBBox]] x y
      lappend keyed [list $x [$inst getName] $inst]
    }
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend flops [lindex $item 2]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "Scan: $total flops for $chain_count chains"
  }

  # Order and connect each band
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {([llength $band] + 1) / 2}]
    set order [concat \
      [serpentine_order [lrange $band 0 [expr {$half - 1}]] north $row_height] \
      [serpentine_order [lrange $band $half end] south $row_height]]
    connect_scan_chain $chain $order
    lappend chains $order
  }

  # Report the wire that the chains need between their flops
  set length 0
  foreach order $chains {
    set previous [box_centre [[lindex $order 0] getBBox]]
    foreach flop [lrange $order 1 end] {
      set point [box_centre [$flop getBBox]]
      incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      set previous $point
    }
  }
  puts [format "Scan: stitched %d flops into %d chains, %.0f um between chained flops" \
    $total $chain_count [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  return $chains
}

# The lockup latch cell without its threshold-voltage suffix, since repair may swap it for another flavour
proc lockup_flavour {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

# Find the scan loads that a net reaches through buffers and inverters, each as {kind object inversion}.
# Repair adds buffers on the chains, so a chain is traced through them. A hardened block's scan input is a load too.
proc scan_loads {net inversion} {
  global lockup_latch_cell
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversion]
    } elseif {[lockup_flavour $master] eq [lockup_flavour $lockup_latch_cell] && $pin eq "D"} {
      lappend found [list latch $inst $inversion]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversion]
    } elseif {[string match INV* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {1 - $inversion}]]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inversion]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversion]
    }
  }
  return $found
}

# Trace a chain in the netlist from scan_in to scan_out.
# Returns the flops as {name inversion}, where inversion 1 means that the flop holds the complement of the
# bit that entered at scan_in, followed by the scan_out port's own inversion. SDFH drives only QN, so every
# flop inverts.
proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[port_bit scan_in $chain] getNet]
  set inversion 0
  set flops {}
  set latches 0
  set limit [llength [$block getInsts]]
  while {1} {
    set loads [scan_loads $net $inversion]
    if {[llength $loads] != 1} {
      error "Scan: chain $chain reaches [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object inversion
    switch $kind {
      flop {
        lappend flops [list [$object getName] $inversion]
        set net [[$object findITerm QN] getNet]
        set inversion [expr {1 - $inversion}]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      port {
        if {[plain_name [$object getName]] ne "scan_out\[$chain\]"} {
          error "Scan: chain $chain ends at [$object getName]"
        }
        break
      }
      default {
        error "Scan: chain $chain reaches a $kind after [llength $flops] flops"
      }
    }
    if {$net eq "NULL" || [llength $flops] > $limit} {
      error "Scan: chain $chain is open after [llength $flops] flops"
    }
  }
  if {$latches != 1} {
    error "Scan: chain $chain passes $latches lockup latches"
  }
  return [list $flops $inversion]
}

# Trace every chain, check that together they hold every scan flop once, and write them to a file.
# Each line gives chain, position, inversion and instance; the line after a chain's last flop gives its scan_out port.
proc write_scan_chains {chain_count file} {
  set block [ord::get_db_block]
  set seen [dict create]
  set lengths {}
  set channel [open $file w]
  puts $channel "# Scan chains of [$block getName], from scan_in to scan_out"
  puts $channel "# chain position inversion instance"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_scan_chain $chain] flops out_inversion
    set position 0
    foreach flop $flops {
      lassign $flop name inversion
      set name [plain_name $name]
      if {[dict exists $seen $name]} {
        close $channel
        error "Scan: $name is on chains [dict get $seen $name] and $chain"
      }
      dict set seen $name $chain
      puts $channel "$chain $position $inversion $name"
      incr position
    }
    puts $channel "$chain $position $out_inversion scan_out\[$chain\]"
    lappend lengths [llength $flops]
  }
  close $channel

  # Check that every scan flop is on a chain and that the chains are balanced
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
      if {![dict exists $seen [plain_name [$inst getName]]]} {
        error "Scan: [plain_name [$inst getName]] is on no chain"
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan: $total flops on $chain_count chains of $shortest to $longest flops, written to $file"
  if {$longest - $shortest > 1} {
    error "Scan: chains differ in length by [expr {$longest - $shortest}] flops"
  }
  return $lengths
}

# Check that the chains in the netlist still run as a chain file records them
proc check_scan_chains {chain_count file} {
  set channel [open $file]
  set recorded {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) ([01]) (.+)$} $line -> chain position inversion name]} {
      close $channel
      error "Scan: unreadable line in $file: $line"
    }
    dict lappend recorded $chain [list $name $inversion]
  }
  close $channel
  set faults 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_scan_chain $chain] flops out_inversion
    set expected [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
    set traced {}
    foreach flop $flops {
      lappend traced [list [plain_name [lindex $flop 0]] [lindex $flop 1]]
    }
    lappend traced [list "scan_out\[$chain\]" $out_inversion]
    if {$traced ne $expected} {
      puts "Scan: chain $chain differs from $file"
      incr faults
    }
  }
  return $faults
}
