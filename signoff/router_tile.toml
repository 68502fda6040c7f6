# Router tile sign-off configuration
include = "signoff/router_tile.limits.toml"
design = "designs/router_tile.json"

[files]
synth = "build/router_tile/synth/router_tile.bus.v"
odb = "build/router_tile/final/router_tile.odb"
gds = "build/router_tile/final/router_tile.gds"

# Gateway SRAM of the slice bench that tests the tile in place
[[macro]]
name = "fakeram_256x64"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/router_tile_func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/router_tile_shift.sdc"]

# Scan capture
[[mode]]
name = "capture"
sdc = ["constraints/router_tile_capture.sdc"]

# Port budgets of the tile, derived from the slice's in the plan.
# Links and the local port carry 30 ps more than the slice port for the wire from
# the slice pin or the abutting neighbour; the config bus, response and reset come
# from or go to the strip register under the tile.
[[timing.port]]
name = ["west_*", "east_*", "north_*", "south_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = ["cfg_req_*", "cfg_rsp_*", "cfg_clock_force", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan chains leave through a lockup latch on the falling edge: 250 ps outside scan_out, 750 ps outside scan_in
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Full-load workload window for power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan chains are stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the RTL declares the scan ports with outputs tied low"

# Lockup latches at the chain ends, added with the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a negative-level lockup latch, so that the next tile's first flop, clocked later on its own branch, still captures the old bit"

# The upper half of the 32-bit write data has no register to go to in a tile
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[16]", "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "every tile register is at most 16 bits wide, so the tile ignores the upper half of the write data, as the interface specification states for the tile's configuration port"
