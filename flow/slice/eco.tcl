# Slice post-route clock ECO, choice of delays
#
# The tile spine is laid as a balanced binary tree and its eight pins met within 3 ps at the clock stage and at
# global route. On the routed slice of commit 0cd28c5 its western half came out 90 ps faster at SS than its
# eastern half (tiles 0 to 3 at 348 to 356 ps, tiles 4 to 7 at 435 to 446 ps), since the router put the two
# halves' long wires on different layers (tile_spine0_r1 drives 10.3 fF over 102 um, tile_spine1_r1 18.6 fF over
# the same length). Paths from the slice's ports into tiles 0 to 3 then missed setup by up to 64.7 ps and the
# paths from those tiles into the configuration return registers missed hold by up to 28.5 ps at FF, while the
# paths into tiles 4 to 7 met setup. This session times the routed slice on its extracted parasitics and chooses
# a chain of delay buffers in front of each tile clock pin that arrives early against the latest one. Extraction
# drops the router's patches from the database in memory, so flow/slice/eco_apply.tcl makes the change on the
# saved database.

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

set arrivals {}
foreach tile [slice_tiles] {
  set pin [get_pins [$tile getName]/clk]
  set arrival [spine_arrival $pin $setup_corner]
  if {$arrival eq ""} {
    error "ECO: no clock arrival at [$tile getName]/clk"
  }
  lappend arrivals [list [$tile getName] $arrival [spine_arrival $pin $hold_corner]]
}
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
set channel [open $eco_dir/tile_delays.txt w]
foreach entry $arrivals {
  lassign $entry name arrival fast
  set count [expr {int(round(($latest - $arrival) / $eco_delay_step))}]
  puts $channel "$name $count"
  puts [format "ECO: %s clock at %.1f ps (SS), %.1f ps (FF), %.1f ps before the latest: %d delay buffers" \
    $name $arrival $fast [expr {$latest - $arrival}] $count]
}
close $channel
puts "ECO: delays in $eco_dir/tile_delays.txt"
