# Router tile: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells
cells = 48000

# Share of the 3% drop at 1.25x full load (2.4% at full load) left to the tile
[limits]
ir_drop_pct = 0.4

# Tiles route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan clock on the tile's clock port in both test modes
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 54% utilization: the routed tile's 4,515 um2 of cells and taps
# over a 91.4 um square core, with its 1.08 um margins
[[goal]]
figure = "die_area_um2"
max = 8800
