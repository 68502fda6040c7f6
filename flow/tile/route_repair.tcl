# Router tile post-route repair

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
open_stage detail_route
read_routed_constraints
set repair_dir $build_dir/route_repair
file mkdir $repair_dir
set block [ord::get_db_block]

# Time the routed tile on its extracted parasitics, read at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $repair_dir/detail_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $repair_dir/detail_route.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Record each cell's place and each net's pins, to find the nets that repair changes
proc cell_key {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair setup and hold with the fill taken out, legalize and fill again
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_gate_cloning -skip_last_gasp -max_iterations 300
repair_hold_paths

# Legalize only the cells that repair added or resized: every other cell is locked in place meanwhile. Legalized
# whole, the placement moved 22,853 cells under their finished wires, and the incremental route stood at
# 413,703 markers.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "Route: $locked unchanged cells held in place while the repaired ones were legalized"
# Refill with fillers alone. Decap cells placed among finished wires break their spacing, and the run that
# refilled with them reached 391,691 router markers.
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Drop the wires of every net whose pins changed, or whose cells moved or changed size, and route those nets again.
# A change of flavour alone keeps the cell's pins, so its nets keep their wires.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [cell_key $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Route: [dict size $changed_cells] cells moved or resized, wires of $rerouted nets dropped"
# Let the few rerouted nets share crowded global cells, which the finished wires around them fill
global_route -end_incremental -allow_congestion -congestion_report_file $repair_dir/congestion.rpt
detailed_route -output_drc $repair_dir/drc.rpt -verbose 1

# Check that every net is routed, clear of markers and antenna faults
set markers 0
if {[file exists $repair_dir/drc.rpt]} {
  set channel [open $repair_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $repair_dir/antenna.rpt]
set routed [design_is_routed -verbose]
puts "Route: $markers router markers, $antenna_nets nets breaking antenna rules, [expr {$routed ? "every net routed" : "nets left open"}]"

# Set the hand-off names for the netlist and views written from here on
set_hand_off_names

save_stage route_repair
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
  error "Route: post-route repair is not clean"
}
