# Router tile global placement

source flow/common/session.tcl
open_stage pdn
read_flow_constraints
set_global_routing_layer_adjustment $tile_min_layer-$tile_max_layer 0.25

# Buffer every port that switches
buffer_ports

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.62

# Connect the supplies of the cells that placement added
global_connect

save_stage global_place
