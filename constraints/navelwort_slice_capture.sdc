# Navelwort-NoC slice, scan capture mode

set_units -time ps -capacitance fF

# Scan clock, on both trees through the root clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock at the root clock muxes
set_case_analysis 1 [get_ports test_mode]

# Hold the scan enable low, so that every flop captures at the scan clock
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros 10% each way, because fakeram_256x64 has a typical timing view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drive every input, the clocks too, from the specification's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Output loads
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" local_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port against the scan clock, the idle functional clock ports too
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
