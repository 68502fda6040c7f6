# Navelwort-NoC slice, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock from the core clock's source, rising edges aligned with it, timed together with clk
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Select the functional clocks at the root clock muxes
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable and the clock gates' test enable low
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros 10% each way, because fakeram_256x64 has a typical timing view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drive every input, the clocks too, from the specification's buffer.
# The timing views are written with timing_view set and no driver, because write_timing_model adds the clock port's driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Output loads
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" local_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# Row links at the slice ends and column links to the abutting slices
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" {west_* east_* north_* south_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {west_* east_* north_* south_*}]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" {west_* east_* north_* south_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {west_* east_* north_* south_*}]

# Local ports to the network interfaces in the compute tiles
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" local_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" local_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" local_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" local_*]

# AXI4-Lite register port on the register-port clock
set_input_delay {*}$register_port -max 1100 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$register_port -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$register_port -max 1100 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$register_port -min 0 [get_ports -filter "direction == output" s_axi_*]

# Resets, each on its own domain's clock
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_port -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$register_port -min 0 [get_ports cfg_rst_n]

# Test controls and scan, idle in functional mode
set_input_delay {*}$core -max 500 [get_ports {test_mode scan_en scan_clk scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_clk scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
