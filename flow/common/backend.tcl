# Back-end settings

# Scan chains per block, each ended by a negative-level lockup latch
set scan_chain_count 8
set lockup_latch_cell DLLx1_ASAP7_75t_R
set scan_port_buffer_cell BUFx2_ASAP7_75t_R

# Clock tree buffers, RVT like the flops.
# Clock wires are estimated on M5 (19 ohm/um), since the kit's default clock estimate of 51 ohm/um
# makes the tree builder space its buffers for a far worse wire than the router gives it.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Clock gate for each count of sinks, the last for any larger count.
# The kit's stronger DC gates need about 110 ps of enable setup against 60, so ICGx5 is the largest used.
# Into 23 fF at TT the kit's ICGx3 gives a 71 ps edge, ICGx4 55 ps and ICGx5 46 ps (its Liberty tables),
# and 16 registers with their wire come to about 14 fF, under the 60 ps limit on clock pins.
set clock_gate_sizes {
  6 ICGx2_ASAP7_75t_R
  12 ICGx3_ASAP7_75t_R
  16 ICGx4_ASAP7_75t_R
  inf ICGx5_ASAP7_75t_R
}

# Size each clock gate for the sinks it drives.
# Every gate arrives as ICGx1, whose weak output the tree builder hides under a tree of its own.
# Stronger gates keep the tree below them shallow, which shortens the insertion delay and brings the gates' own
# clock nearer to their registers', so that less of the cycle is lost at each gate's enable.
proc size_clock_gates {} {
  global clock_gate_sizes
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {limit cell} $clock_gate_sizes {
      if {$sinks <= $limit} {
        break
      }
    }
    $inst swapMaster [$db findMaster $cell]
  }
}

# Connect every cell's supply pins, the don't-touch clock buffers too: global_connect passes over a don't-touch
# cell, which left the 322 tree buffers of the tile on no supply net (sign-off's grid check).
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Keep timing repair off the clock tree: every buffer on the way from a clock pin up to the root (tree and
# spine buffers, delay chains, the root clock selects) is marked don't-touch in the database, so that later
# stages keep it too. Left free, setup repair swapped a spine buffer here and a tree buffer there for the
# faster SLVT flavour, and the slice's leaf arrivals, matched to within 40 ps, spread over 185 ps.
# Clock gates stay free, since repair must be able to buffer their enables (RSZ-3006 on a don't-touch gate).
proc protect_clock_tree {} {
  set block [ord::get_db_block]
  set marked [dict create]
  foreach inst [$block getInsts] {
    set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set iterm [$inst findITerm $pin]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set upper [$driver getInst]
      if {[dict exists $marked [$upper getName]]} {
        break
      }
      dict set marked [$upper getName] 1
      set master [[$upper getMaster] getName]
      $upper setDoNotTouch [expr {![string match ICG* $master]}]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set iterm [$upper findITerm A]
      } elseif {[string match ICG* $master]} {
        set iterm [$upper findITerm CLK]
      } else {
        break
      }
    }
  }
  puts "Clock tree: [dict size $marked] cells between the clock pins and the roots, all but the clock gates marked don't-touch"
}

# Repair margins in ps. Hold keeps 12 ps, since flat timing of the slice reads a tile's hold some 5 ps worse than alone.
set setup_margin 10
set hold_margin 12

# Global routing capacity left free on each layer
set routing_adjustment 0.25

# Fill cells in every flavour used, since the placer fills a gap only with cells of its neighbours' implant.
# Decap cells take every gap that they fit, and fillers, which hold only the rails, close the rest.
set decap_cells {}
set filler_cells {}
foreach vt $placement_vts {
  set tag [dict get $vt_tags $vt]
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$tag
  }
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Parasitic extraction rules of the kit
set extraction_rules $platform_dir/rcx_patterns.rules

# Layout stream from the kit's technology file and cell layouts
set klayout_tech $platform_dir/KLayout/asap7.lyt
proc cell_gds_files {vts} {
  global platform_dir vt_tags
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
  }
  return $files
}

# Leave scan_en out of the flow's setup repair, which sign-off still times against the committed SDCs.
# The flow frees scan_en only so that shift paths get hold repair, and scan_en switches with the 10 ns scan clock alone.
proc release_setup_exceptions {} {
  set_false_path -setup -from [get_ports scan_en]
  set ::setup_exceptions_released 1
}

# Read the flow's constraints for repair, with the exceptions above.
# Repair may also size the scan flops and change their flavour, which the dont-use list keeps from synthesis alone.
proc read_repair_constraints {} {
  read_flow_constraints
  release_setup_exceptions
  unset_dont_use [get_lib_cells */SDFH*]
}

# Read the repair constraints once the clock tree is built, with the clock wires on their layer.
# The SDC then counts port budgets from the registers' mean clock arrival.
proc read_routed_constraints {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  read_repair_constraints
  set_wire_rc -clock -layer $clock_wire_layer
}

# Repair hold at the fast corner with the kit's hold buffers, which the dont-use list bars from every other repair.
# They give more delay for their area than BUFx2, so the input and scan paths take fewer of them.
proc repair_hold_paths {} {
  global hold_margin
  set hold_buffers [get_lib_cells */HB*xp67*]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_buffers
}

