# Worst hold path at FF into every endpoint of the routed slice, in one mode's committed constraints, on the final
# extraction: one line an endpoint, with whether it is a port, its startpoint, whether that is a port, and the
# slack in ps. One session a
# mode, since OpenSTA holds one mode's constraints. Read by flow/checks/hold_by_mode.py.

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/views.tcl
source flow/slice/views.tcl
set mode $::env(MODE)
set out $::env(HOLD_OUT)
open_slice_stage final
set ::clock_tree_built 1
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/final/$design.spef
}
read_constraints $mode
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "Hold by mode: no hold paths in $mode"
}
set channel [open $out w]
puts $channel "# Hold at FF by endpoint in $mode, written by flow/checks/hold_by_mode.tcl: endpoint, kind, startpoint, kind, slack (ps)"
proc pin_kind {pin} {
  return [expr {[sta::Pin_is_top_level_port $pin] ? "port" : "pin"}]
}
foreach path_end $ends {
  set start [[[$path_end path] start_path] pin]
  set end [[$path_end vertex] pin]
  puts $channel [join [list [get_full_name $end] [pin_kind $end] [get_full_name $start] [pin_kind $start] \
    [format %.3f [sta::time_sta_ui [$path_end slack]]]] "\t"]
}
close $channel
puts "Hold by mode: $mode, [llength $ends] endpoints written to $out"
