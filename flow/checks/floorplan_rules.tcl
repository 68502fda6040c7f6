# Floorplan and scan rules

# Hold a placed database and the flow's settings to the plan's floorplan and scan targets.
# Environment: CHECK_DB (the database), CHECK_LEVEL (router_tile or navelwort_slice).
source flow/common/settings.tcl

set level $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "Rules: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "Rules: ok   $message"
}

# Read the kit and the database
read_lef $tech_lef
foreach lef [cell_lefs $placement_vts] {
  read_lef $lef
}
if {$level eq "navelwort_slice"} {
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $::env(TILE_LEF)
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  fail "database holds [$block getName], expected $level"
}

# Read the top routing layer that the specification's limits give this level
proc limit_layer {key} {
  global level
  set channel [open signoff/$level.limits.toml]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key = \"(M\[0-9\])\"" $text -> layer]} {
    error "no $key in signoff/$level.limits.toml"
  }
  return $layer
}

# Check the routing layers that the flow is set to use
set top_layer [limit_layer top_layer]
if {$level eq "router_tile"} {
  set flow_layer $tile_max_layer
} else {
  if {![info exists slice_max_layer]} {
    error "flow/common/settings.tcl sets no slice_max_layer"
  }
  set flow_layer $slice_max_layer
}
if {$flow_layer ne $top_layer} {
  fail "flow routes up to $flow_layer, the limit is $top_layer"
} else {
  pass "flow routes up to $flow_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] \
    east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

# Give the edge that the plan puts a port on
proc planned_edge {name} {
  switch -glob -- $name {
    west_* { return west }
    east_* { return east }
    north_* { return north }
    local_* { return north }
    default { return south }
  }
}

# Check every signal pin: placed, on its planned edge, on a layer within the limit
set die [$block getDieArea]
set wrong_side 0
set wrong_layer 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne [planned_edge [$bterm getName]]} {
    fail "pin [$bterm getName] is on the $edge edge, planned [planned_edge [$bterm getName]]"
    incr wrong_side
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      incr wrong_layer
    }
  }
}
if {$wrong_layer > 0} {
  fail "$wrong_layer pins lie above $top_layer"
}
if {$wrong_side == 0 && $wrong_layer == 0} {
  pass "$signal_pins signal pins on their planned edges, at or below $top_layer"
}

# Check that the clock pin is at the middle of the south edge
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
if {$clock_offset > 2.16} {
  fail [format "clk lies %.2f um from the middle of the south edge" $clock_offset]
} else {
  pass [format "clk %.2f um from the middle of the south edge" $clock_offset]
}

# Sum the standard-cell area and count flops and clock gates
set cell_area 0.0
set flops 0
set plain_flops 0
set gates 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}

# Check the scan targets: every flop a scan flop, eight chains' ports, scan_en at every scan and gate enable
if {$plain_flops > 0} {
  fail "$plain_flops flops have no scan twin"
} else {
  pass "$flops flops, all scan flops"
}
foreach port {scan_in scan_out} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}\\\\?\\\[" [$bterm getName]]} {
      incr count
    }
  }
  if {$count != 8} {
    fail "$count $port ports, the plan has 8 chains"
  } else {
    pass "8 $port ports"
  }
}

# Trace each SE pin back through buffers to its source
proc enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set stray_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set source [enable_source [$inst findITerm SE]]
  if {$source ne "scan_en"} {
    incr stray_enables
  }
}
if {$stray_enables > 0} {
  fail "$stray_enables scan or gate test enables are not driven from scan_en"
} else {
  pass "scan_en drives the test enable of [expr {$flops + $gates}] flops and clock gates"
}

# Check utilization and outline of the tile against the plan
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$level eq "router_tile"} {
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  if {abs($core_width - $core_height) > 0.01} {
    fail [format "core is %.2f x %.2f um, the plan makes it square" $core_width $core_height]
  }
  if {$utilization > 54.0} {
    fail [format "utilization %.1f%% is over the plan's 54%%" $utilization]
  } else {
    pass [format "core %.2f um square, utilization %.1f%% (plan 54%%)" $core_width $utilization]
  }
}

# Check the slice: tiles in one row and one orientation, channels, SRAM pin edges, keep-outs
if {$level eq "navelwort_slice"} {
  set tiles {}
  set srams {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      router_tile { lappend tiles $inst }
      fakeram_256x64 { lappend srams $inst }
    }
  }
  if {[llength $tiles] != 8 || [llength $srams] != 2} {
    fail "[llength $tiles] tiles and [llength $srams] SRAMs placed, the plan has 8 and 2"
  }
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set row_y [[[lindex $tiles 0] getBBox] yMin]
  set widest_channel 0.0
  set previous ""
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      fail "[$tile getName] is [$tile getOrient], the plan puts every tile in R0"
    }
    if {[[$tile getBBox] yMin] != $row_y} {
      fail "[$tile getName] is out of the row"
    }
    if {$previous ne ""} {
      set channel [expr {double([[$tile getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
      set widest_channel [expr {max($widest_channel, $channel)}]
    }
    set previous $tile
  }
  if {$widest_channel > 12.0} {
    fail [format "a channel is %.2f um wide, the limit is 12 um" $widest_channel]
  } else {
    pass [format "8 tiles in one row, R0, channels at most %.2f um" $widest_channel]
  }

  # Each SRAM's pin edge must face its own end of the slice
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    set pin_x ""
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    set faces [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
    set end [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    if {$faces ne $end} {
      fail "[$sram getName] at the $end end has its pins on its $faces edge"
    } else {
      pass "[$sram getName] pins face the $end port and gateway"
    }
  }

  # No standard cell may overlap a macro's halo
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set halo [$macro getHalo]
      set outline [$macro getBBox]
      if {$halo ne "NULL"} {
        set keepout [odb::Rect_create [expr {[$outline xMin] - [$halo xMin]}] [expr {[$outline yMin] - [$halo yMin]}] \
          [expr {[$outline xMax] + [$halo xMax]}] [expr {[$outline yMax] + [$halo yMax]}]]
      } else {
        set keepout $outline
      }
      if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders standard cells lie inside a macro's keep-out"
  } else {
    pass "no standard cell inside a macro's keep-out"
  }
}

if {$failures > 0} {
  puts "Rules: $failures rules fail on $::env(CHECK_DB)"
  exit 1
}
puts "Rules: every rule holds on $::env(CHECK_DB)"
