# Slice sign-off configuration
# The bump feed points for the drop analysis come from the power grid stage
include = ["signoff/navelwort_slice.limits.toml", "signoff/navelwort_slice.bumps.toml"]
design = "design.json"
patience = 4

# The register-port clock is edge-aligned with the core clock and timed together with it in every SDC,
# as the integration notes require of the chip's clock source
related_clocks = [["clk", "cfg_clk"]]

# Views of the hardened tile: the routed tile's abstract, or for early runs in CI the placed tile's
[vars]
tile_views = "build/router_tile/abstract"

[files]
synth = "build/navelwort_slice/synth/navelwort_slice.bus.v"
odb = "build/navelwort_slice/final/navelwort_slice.odb"
gds = "build/navelwort_slice/final/navelwort_slice.gds"

# Gateway route-tuple memories
[[macro]]
name = "fakeram_256x64"

# Hardened router tile, eight copies
[[macro]]
name = "router_tile"
lef = "$tile_views/router_tile.lef"
gds = "build/router_tile/final/router_tile.gds"
lib = { slow = "$tile_views/router_tile_ss.lib", fast = "$tile_views/router_tile_ff.lib", typical = "$tile_views/router_tile_tt.lib" }

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/navelwort_slice_func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/navelwort_slice_shift.sdc"]

# Scan capture
[[mode]]
name = "capture"
sdc = ["constraints/navelwort_slice_capture.sdc"]

# Full-load workload window for power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan chains are stitched after synthesis; functional mode holds the test controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, from the last tile through the slice's own flops to scan_out; the RTL declares the scan ports with outputs tied low"

# Lockup latches between scan_in and tile 0's chains
[[allow]]
what = "latch"
names = ["gen_scan_lockup*"]
reason = "each scan chain enters tile 0 through a negative-level lockup latch, so that tile 0's first scan flops, like those of every later tile, see scan_in change only after the falling edge"

# The committed bump feed points are the ones the power grid stage writes
[[rebuilt]]
committed = "signoff/navelwort_slice.bumps.toml"
built = "build/navelwort_slice/pdn/power_sources.toml"

# Address bits [1:0] and the protection inputs are ignored, as the interface specification states
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "AXI byte addresses name 32-bit registers, so address bits [1:0] are ignored, and s_axi_awprot and s_axi_arprot are ignored, as the interface specification's register map and error responses state"
