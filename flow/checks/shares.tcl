# Clock-gated flops, SLVT share and utilization

source flow/common/settings.tcl

# Targets of the specification
set gated_target 92.0
set slvt_target [expr {100.0 * $slvt_share_limit}]
set utilization_target 54.0
set failures 0

proc fail {message} {
  global failures
  puts "Shares: FAIL $message"
  incr failures
}

# Read the database named in SHARES_DB and the kit's flop views, which mark the sequential cells
set db_file $::env(SHARES_DB)
if {![file exists $db_file]} {
  puts "Shares: FAIL missing database $db_file"
  exit 1
}
puts "Shares: reading $db_file"
read_db $db_file
source $platform_dir/liberty_suppressions.tcl
foreach vt $placement_vts {
  read_liberty [flop_liberty $setup_corner $vt]
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells into flops, latches, clock gates, macros, physical and logic cells
set flops [dict create]
set named_flops 0
set latches 0
set clock_gates 0
set macros 0
set logic_cells 0
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_cells
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    fail "cell $name has no threshold flavour suffix"
    continue
  }
  dict incr flavours $flavour
  if {[regexp {^(ASYNC_)?S?DFF|^SDF} $name]} {
    incr named_flops
  }
  if {[string match ICG* $name]} {
    incr clock_gates
  } elseif {[regexp {^D[HL]L} $name]} {
    incr latches
  } elseif {[$master isSequential]} {
    dict set flops $inst ungated
  }
}
set flop_count [dict size $flops]
puts "Shares: $design has $logic_cells logic cells, $flop_count flops, $clock_gates clock gates, $latches latches, $macros macros"
if {$flop_count == 0 || $flop_count != $named_flops} {
  puts "Shares: FAIL $flop_count flops by their views against $named_flops by name, the cells cannot be sorted"
  exit 1
}

# Trace each clock port named in SHARES_CLOCKS (clk by default) forward through logic and clock gates to the
# flops' clock pins. A flop counts as gated only when every path to its clock pin passes a clock gate.
set clocks [expr {[info exists ::env(SHARES_CLOCKS)] ? $::env(SHARES_CLOCKS) : "clk"}]
set reached [dict create]
set reached_ungated [dict create]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "Shares: FAIL no clock port $clock"
    exit 1
  }
  set pending [list [list [$bterm getNet] ungated]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net state
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited "$net $state"]} {
      continue
    }
    dict set visited "$net $state" 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        continue
      }
      if {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] gated]
        }
      } elseif {[dict exists $flops $inst]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict set reached $inst 1
          if {$state eq "gated" && ![dict exists $reached_ungated $inst]} {
            dict set flops $inst gated
          } else {
            dict set reached_ungated $inst 1
            dict set flops $inst ungated
          }
        }
      } elseif {![$master isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $state]
          }
        }
      }
    }
  }
}

# Count the gated flops and name a few of the others
set gated 0
set ungated_names {}
foreach inst [dict keys $flops] {
  if {[dict get $flops $inst] eq "gated"} {
    incr gated
  } else {
    lappend ungated_names [$inst getName]
  }
}
foreach name [lrange [lsort $ungated_names] 0 9] {
  puts "Shares: ungated flop $name"
}
set unreached [expr {$flop_count - [dict size $reached]}]
set gated_pct [expr {100.0 * $gated / $flop_count}]
puts "Shares: $gated of $flop_count flops clocked from [join $clocks { and }] through a clock gate, $unreached not reached from those ports"
puts [format "METRIC ${design}_clock_gated_flop_pct %.2f" $gated_pct]
if {$gated_pct < $gated_target} {
  fail [format "clock-gated flop share %.2f%% is under the %.0f%% target" $gated_pct $gated_target]
}

# Count the threshold flavours of the logic cells
set slvt_pct [expr {100.0 * [dict get $flavours SL] / $logic_cells}]
puts "Shares: [dict get $flavours R] RVT, [dict get $flavours L] LVT and [dict get $flavours SL] SLVT cells, taps, fill and decap left out"
puts [format "METRIC ${design}_slvt_cell_pct %.2f" $slvt_pct]
if {$slvt_pct > $slvt_target} {
  fail [format "SLVT share %.2f%% is over the %.0f%% target" $slvt_pct $slvt_target]
}

# Compare the utilization of a block without macros with the plan's
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "Shares: FAIL the database has no core area"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "Shares: %.1f um2 of standard cells and taps on a core of %.1f um2" $cell_area $core_area]
puts [format "METRIC ${design}_utilization_pct %.2f" $utilization]
if {$macros > 0} {
  puts "Shares: utilization not compared with the tile's target, the database holds $macros macros"
} elseif {$utilization > $utilization_target} {
  fail [format "utilization %.2f%% is over the %.0f%% target" $utilization $utilization_target]
} else {
  puts [format "Shares: utilization %.2f%% is %.2f points under the %.0f%% target" $utilization \
    [expr {$utilization_target - $utilization}] $utilization_target]
}

if {$failures > 0} {
  puts "Shares: $failures targets missed on $db_file"
  exit 1
}
puts "Shares: every target met on $db_file"
