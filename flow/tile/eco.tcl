# Router tile threshold-swap ECO, choice of swaps

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/common/vt_eco.tcl
open_stage route_repair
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
# Read the constraints after the wires, so that the port budgets count from the mean clock arrival over them,
# and the wires again, since the SDC's output loads are otherwise timed wrongly
read_routed_constraints
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $eco_dir/route_repair.spef
}

# Swap data-path cells on the failing setup paths to the next faster threshold flavour (flow/common/vt_eco.tcl)
set eco_setup_margin 2.0
set eco_hold_margin 5.0
set eco_rounds 20

set start_setup [vt_eco::setup_wns]
set start_hold [vt_eco::hold_wns]
puts [format "ECO: setup %.1f ps, hold %.1f ps on the extracted routes" $start_setup $start_hold]
set swaps [vt_eco::run ECO $eco_setup_margin $eco_hold_margin $eco_rounds]

# Give the paths from the tile's inputs 10 ps of setup slack where swaps can: the slice times them against the
# tile's views, and on the sixth pass it missed setup by 8.457 ps on the local port's lookup, which the tile met
# by less than 3 ps (run record "Sixth pass: the tile at a 550 ps local budget and the slice on it")
set eco_input_margin 10.0
lappend swaps {*}[vt_eco::run_from ECO-inputs [all_inputs -no_clocks] $eco_input_margin $eco_hold_margin 5 900]

# Mend the last hold misses by slower flavours, with setup kept at its present worst
lappend swaps {*}[vt_eco::run_hold ECO $eco_hold_margin 0.0 $eco_rounds]

# List the swaps, one Tcl list a line, so that a register's escaped brackets survive the reading in
# flow/tile/eco_apply.tcl (a plain join lost them, and the apply stage could not find east_out_flit[54]_reg)
set channel [open $eco_dir/swaps.rpt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
puts [format "ECO: %d cells swapped, setup %.1f to %.1f ps, hold %.1f to %.1f ps, list in %s" \
  [llength $swaps] $start_setup [vt_eco::setup_wns] $start_hold [vt_eco::hold_wns] $eco_dir/swaps.rpt]

# A miss that the swaps leave stays for sign-off to judge, and the chain goes on to the final stage so that the
# slice can be built on the best routed tile. The line below is what the run records read.
if {[vt_eco::setup_wns] < 0 || [vt_eco::hold_wns] < 0} {
  puts [format "ECO: MISS setup %.1f ps or hold %.1f ps still below zero, left to sign-off" [vt_eco::setup_wns] [vt_eco::hold_wns]]
}
