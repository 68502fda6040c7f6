# Router tile sign-off configuration
include = "signoff/router_tile.limits.toml"
design = "designs/router_tile.json"

[files]
synth = "build/router_tile/synth/router_tile.v"
odb = "build/router_tile/final/router_tile.odb"
gds = "build/router_tile/final/router_tile.gds"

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
