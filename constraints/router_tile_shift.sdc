# Router tile, scan shift mode

set_units -time ps -capacitance fF

# Scan clock on the tile's clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the clock gates' test enable and the scan enable high, so that every flop shifts
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# Every port against the scan clock.
# Each scan_in is driven by a lockup latch that opens on the falling edge, as in the functional SDC, so its
# earliest arrival counts from the falling edge.
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$outside -min 0 $other_inputs
set_input_delay {*}$outside -clock_fall -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
