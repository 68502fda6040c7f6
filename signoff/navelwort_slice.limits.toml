# Navelwort-NoC slice: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 16,000 top-level cells
cells = 32000

# Share of the 3% drop at 1.25x full load (2.4% at full load) left to the top level
[limits]
ir_drop_pct = 2.0

# Top-level signals up to M7, supply grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, read every cycle
[power]
macro_mw.fakeram_256x64 = 5.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register-port clock, edge-aligned to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan clock, test modes only
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Row and column links to abutting neighbours
[[timing.port]]
name = ["west_*", "east_*", "north_*", "south_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Local ports to the network interfaces in the compute tiles
[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# AXI4-Lite register port on the register-port clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift and capture, against the scan clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput under full load, from the workload run
[[goal]]
figure = "bench_router_output_pct"
min = 100

[[goal]]
figure = "bench_row_east_pct"
min = 100

[[goal]]
figure = "bench_row_west_pct"
min = 100

# Every output full with exactly two tenants per flow
[[goal]]
figure = "bench_two_tenant_pct"
min = 100

# Uncontended latency, from the latency run
[[goal]]
figure = "bench_hop_cycles"
max = 2

[[goal]]
figure = "bench_row_latency_cycles"
max = 21

# Outline from eight tiles at 54% utilization, seven channels and the two ends
[[goal]]
figure = "die_area_um2"
max = 100000
