# Router tile synthesis

set ::env(DESIGN) router_tile
source flow/common/synthesis.tcl
