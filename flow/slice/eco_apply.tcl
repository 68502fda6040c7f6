# Slice post-route clock ECO, applied on the routed database
#
# Puts the chains that flow/slice/eco.tcl chose in front of the tile clock pins, legalizes the new cells with every
# other cell held in place, and routes the changed nets on the finished wires of the rest.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
source flow/common/scan_chains.tcl
source flow/slice/clock_spine.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage detail_route
set ::clock_tree_built 1
read_slice_flow_constraints
set eco_dir $build_dir/eco
set block [ord::get_db_block]
file delete -force $eco_dir/drc.rpt

# The chosen delays
set delays {}
set channel [open $eco_dir/tile_delays.txt]
foreach line [split [read $channel] "\n"] {
  # Read the name as written, with its escaped brackets, which list parsing would drop
  if {[regexp {^(\S+)\s+(\d+)$} $line -> name count]} {
    if {[$block findInst $name] eq "NULL"} {
      error "ECO: no tile $name in the routed database"
    }
    lappend delays $name $count
  }
}
close $channel

# Clear the fill and decap cells in a window by each early tile's leaf buffer, where its chain goes. The rest of
# the fill stays: decap cells put back after routing break M1 spacing to the finished wires (174 markers
# that detailed routing could not clear when every fill cell was taken out and put back).
set dbu [$block getDbUnitsPerMicron]
set fill_masters [concat $decap_cells $filler_cells]
set cleared 0
foreach {name count} $delays {
  if {$count <= 0} {
    continue
  }
  set leaf [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  lassign [box_centre [[$leaf getInst] getBBox]] x y
  set x_low [expr {$x - 6 * $dbu}]
  set x_high [expr {$x + 6 * $dbu}]
  set y_low [expr {$y - round(0.6 * $dbu)}]
  set y_high [expr {$y + round(0.6 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
}
puts "ECO: $cleared fill and decap cells cleared by the chains' places"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# A chain between each early tile's leaf buffer and its clock pin, placed by the leaf buffer under the pin
set touched {}
set added 0
foreach {name count} $delays {
  if {$count <= 0} {
    continue
  }
  set iterm [[$block findInst $name] findITerm clk]
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set driver [[$net getFirstOutput] getInst]
  $driver setDoNotTouch 0
  delay_net $net $count eco
  $driver setDoNotTouch 1
  lappend touched $net
  incr added $count
  puts "ECO: $count delay buffers in front of $name/clk"
}

# Legalize the new cells alone
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "ECO: $added delay buffers legalized with $locked cells held in place"
global_route -end_incremental

# Fill the cleared gaps with filler cells alone, which have no M1 beside their rails, and route the changed nets
filler_placement $filler_cells
connect_supplies
check_placement -verbose
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1

set markers 0
if {[file exists $eco_dir/drc.rpt]} {
  set channel [open $eco_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
set routed [design_is_routed -verbose]
puts "Route: $markers router markers, $antenna_nets nets breaking antenna rules, [expr {$routed ? "every net routed" : "nets left open"}]"
save_stage eco
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
  error "Route: the ECO's routing is not clean"
}
