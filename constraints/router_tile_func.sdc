# Router tile, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the clock gates' test enable and the scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive every input, the clock too, from the specification's buffer.
# The timing views are written with timing_view set and no driver, because write_timing_model adds the clock port's driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Output loads
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" local_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row and column links, and the local port to the network interface in the compute tile.
# Each output budget is the slice port's plus 30 ps for the slice's wire between the tile pin and its port, plus
# the 25 ps by which the slice clocks the tiles' registers after its own (flow/slice/clock_spine.tcl), so that a tile
# that meets its own budget also meets the slice's port budget.
# Each row and column input budget is the slice port's plus 70 ps: the slice's wire and the input buffering it adds
# there (run record "Tile, wider input budget and hold margin"). The local inputs' budget is the slice port's plus
# 50 ps, as measured: at the fifth pass's slice sign-off, the paths from the slice's local ports through the tile's
# route-table lookup met with the slice's worst setup slack of +1.731 ps on a tile that missed its own 570 ps budget
# there by 17.9 ps, so the slice delivers these inputs within about 550 ps of the tile's mean clock arrival
# (run record "Fifth pass: the tile without dummy loads, the slice routed on it, and both sign-offs").
set_input_delay {*}$outside -max 470 [get_ports -filter "direction == input" {west_* east_* north_* south_*}]
set_input_delay {*}$outside -min -60 [get_ports -filter "direction == input" {west_* east_* north_* south_*}]
set_output_delay {*}$outside -max 455 [get_ports -filter "direction == output" {west_* east_* north_* south_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {west_* east_* north_* south_*}]
set_input_delay {*}$outside -max 550 [get_ports -filter "direction == input" local_*]
set_input_delay {*}$outside -min -60 [get_ports -filter "direction == input" local_*]
set_output_delay {*}$outside -max 555 [get_ports -filter "direction == output" local_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" local_*]

# Config bus and reset from and to this tile's register stage in the south strip.
# The strip registers sit under the tile's south edge, so 300 ps covers their clock-to-output and the wire with margin.
set_input_delay {*}$outside -max 300 [get_ports {cfg_req_* rst_n}]
set_input_delay {*}$outside -min -60 [get_ports {cfg_req_* rst_n}]
set_output_delay {*}$outside -max 300 [get_ports {cfg_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rsp_*}]

# Clock force from this tile's register stage in the south strip, like the config bus
set_input_delay {*}$outside -max 300 [get_ports cfg_clock_force]
set_input_delay {*}$outside -min -60 [get_ports cfg_clock_force]

# Scan enable
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains between tiles.
# Each chain leaves the tile from a lockup latch that opens on the falling edge, so the hop to the next tile's
# first scan flop has half a cycle. The cycle is split as 250 ps outside scan_out and 750 ps outside scan_in,
# which sum to one period, in place of 500 ps on each side.
# Every tile's scan_in is driven by such a lockup latch (the previous tile's, or the slice's own ahead of the
# first tile), whose output cannot change before the falling edge. Its earliest arrival therefore counts from
# the falling edge. Counted from the rising edge, the first flop of each chain, 55 um from its pin, needed
# 92 ps of path for hold and allowed 140 ps for setup at SS, and hold repair could not place its buffers
# (-28.4 ps at SS). The slice times the real hop from the latch's falling-edge launch.
set_input_delay {*}$outside -max 750 [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
