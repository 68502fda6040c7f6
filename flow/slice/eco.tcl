# Slice post-route clock ECO, choice of delays
#
# The tile spine is laid as a balanced binary tree and its eight pins met within 3 ps at the clock stage and at
# global route. On the routed slice of commit 0cd28c5 its western half came out 90 ps faster at SS than its
# eastern half (tiles 0 to 3 at 348 to 356 ps, tiles 4 to 7 at 435 to 446 ps), since the router put the two
# halves' long wires on different layers (tile_spine0_r1 drives 10.3 fF over 102 um, tile_spine1_r1 18.6 fF over
# the same length). Paths from the slice's ports into tiles 0 to 3 then missed setup by up to 64.7 ps, while
# their hold from the same ports had 60 to 71 ps to spare.
#
# This session times the routed slice on its extracted parasitics and, for each tile, reads the worst setup and
# hold slack of the paths that end at its pins. A chain of delay buffers in front of the tile's clock pin moves
# both by the chain's delay, at FF by about half of it, so the chain is sized to split the room between them:
# half the difference of the hold room (the hold slack at SS, or twice that at FF, whichever is less) and the
# setup slack, in whole buffers, and none where setup has the larger share. Extraction drops the router's
# patches from the database in memory, so flow/slice/eco_apply.tcl makes the change on the saved database.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
source flow/slice/clock_spine.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage detail_route
set ::clock_tree_built 1
read_slice_flow_constraints
set eco_dir $build_dir/eco
file mkdir $eco_dir

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/detail_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $eco_dir/detail_route.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Delay of one BUFx4 of a chain at SS, in ps: the core spine's matching chains on the routed slice of commit
# 0cd28c5 gave 31.5 to 33.5 ps a buffer
set eco_delay_step 33.0

set channel [open $eco_dir/tile_delays.txt w]
foreach tile [slice_tiles] {
  set name [$tile getName]
  set cell [get_cells $name]
  set slacks {}
  foreach {kind corner} [list max $setup_corner min $setup_corner min $hold_corner] {
    set path [lindex [find_timing_paths -path_delay $kind -to $cell -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no $kind path into $name at $corner"
    }
    lappend slacks [get_property $path slack]
  }
  lassign $slacks setup hold_slow hold_fast
  set hold_room [expr {min($hold_slow, 2.0 * $hold_fast)}]
  set shift [expr {($hold_room - $setup) / 2.0}]
  set count [expr {$shift > 0 ? int(round($shift / $eco_delay_step)) : 0}]
  set pin [get_pins $name/clk]
  puts $channel "$name $count"
  puts [format "ECO: %s clock at %.1f ps (SS), %.1f ps (FF); into it setup %.1f ps, hold %.1f ps (SS) and %.1f ps (FF): %d delay buffers" \
    $name [spine_arrival $pin $setup_corner] [spine_arrival $pin $hold_corner] $setup $hold_slow $hold_fast $count]
}
close $channel
puts "ECO: delays in $eco_dir/tile_delays.txt"
