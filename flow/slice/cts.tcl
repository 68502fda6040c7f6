# Slice clock tree

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
source flow/common/clock_gates.tcl
source flow/slice/views.tcl
source flow/slice/units.tcl
source flow/common/hold_mend.tcl
set_thread_count $::env(FLOW_THREADS)
open_slice_stage place
read_slice_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the core clock's root net at the tiles' clock pins
set root_net [[[lindex [slice_tiles] 0] findITerm clk] getNet]

# Give the tiles a tree of their own from a copy of the root clock select, so that their clock pins lead the
# slice's registers by about the tiles' own tree. On one tree with the slice's gates the tile pins were clocked
# 65 ps after those gates, the tiles' registers some 350 ps after the slice's, and every port that feeds a tile
# directly missed hold by up to 234 ps.
set block [ord::get_db_block]
set select [$block findInst u_core_clock_mux.u_select]
set tile_select [odb::dbInst_create $block [$select getMaster] tile_clock_select]
foreach pin {A1 A2 B1 B2} {
  [$tile_select findITerm $pin] connect [[$select findITerm $pin] getNet]
}
set tile_clock [odb::dbNet_create $block tile_clk]
$tile_clock setSigType CLOCK
[$tile_select findITerm Y] connect $tile_clock
foreach tile [slice_tiles] {
  [$tile findITerm clk] disconnect
  [$tile findITerm clk] connect $tile_clock
}
place_near $tile_select [box_centre [$select getBBox]]

# Drive both selects from one buffer beside them, so that the clock port has a single load
set port_net [[$block findBTerm clk] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_port_buffer]
set buffered [odb::dbNet_create $block clk_port_buffered]
$buffered setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $buffered
place_near $port_buffer [box_centre [$select getBBox]]

# Give the register-port clock the same root buffer ahead of its select. In shift and capture the scan clock's one
# input buffer drives all three selects, so with a root buffer on each functional clock both trees reach their
# selects through one buffer in every mode, and the register-port tree's balance against the core tree below
# holds in the scan modes as in functional mode.
set cfg_select [$block findInst u_cfg_clock_mux.u_select]
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set cfg_port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] cfg_clk_port_buffer]
set cfg_buffered [odb::dbNet_create $block cfg_clk_port_buffered]
$cfg_buffered setSigType CLOCK
foreach iterm [$cfg_port_net getITerms] {
  $iterm disconnect
  $iterm connect $cfg_buffered
}
[$cfg_port_buffer findITerm A] connect $cfg_port_net
[$cfg_port_buffer findITerm Y] connect $cfg_buffered
place_near $cfg_port_buffer [box_centre [$cfg_select getBBox]]

# Bring every gate to the first level, split large gates, then size each gate for the sinks it drives
flatten_nested_gates AND2x2_ASAP7_75t_R
split_clock_gates $clock_gate_sinks
size_clock_gates
detailed_placement -max_displacement {100 60}

# Lay the tile spine and the core spine by script (flow/slice/clock_spine.tcl)
source flow/slice/clock_spine.tcl
# The SRAMs' clock gates take the largest size, whatever their single sink, and stand beside the SRAMs' clock
# pins, outside the 3.78 um band kept free in front of the pin edge (flow/slice/place.tcl)
size_macro_clock_gates
place_macro_clock_gates 4.0
set tile_leaves [build_tile_spine $tile_clock [slice_tiles]]
set core_leaves [build_core_spine $root_net $select]
detailed_placement -max_displacement {100 60}

# Build a local tree under each core leaf and the configuration clock's tree. Each gate drives its registers,
# or its SRAM's clock pin, directly. The spines above the leaves are left as laid.
set tree_nets [clock_root_nets]
foreach leaf $core_leaves {
  lappend tree_nets [[lindex $leaf 0] getName]
}

# Hold the register-port clock select at its pins while the tree is built. The tree builder moves a root's
# driver towards its sinks, and took this select 415 um to the register port at the west end, away from its
# clock and test pins.
set held_selects [list [$block findInst u_cfg_clock_mux.u_select] [$block findInst u_cfg_clock_mux.u_select_inv]]
foreach inst $held_selects {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [lsort -unique $tree_nets] \
  -sink_clustering_enable -repair_clock_nets
foreach inst $held_selects {
  $inst setPlacementStatus PLACED
}

# Legalize the tree's buffers. A buffer that the tree builder put over a tile moves to the nearest rows.
detailed_placement -max_displacement {100 60}

# Match the leaves' mean register arrivals, then the tiles' registers to the slice's
set ::clock_tree_built 1
read_slice_flow_constraints
set leaf_means [match_leaves $core_leaves $setup_corner 3]
advance_late_registers $core_leaves $leaf_means $setup_corner
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement
match_registers $core_leaves $leaf_means $setup_corner
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement
set leaf_means [leaf_arrivals $core_leaves $setup_corner]
balance_spines $tile_clock $root_net [slice_tiles] $leaf_means [tile_insertion $::env(TILE_SUMMARY)] $setup_corner
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement
set leaf_means [leaf_arrivals $core_leaves $setup_corner]
balance_spines $tile_clock $root_net [slice_tiles] $leaf_means [tile_insertion $::env(TILE_SUMMARY)] $setup_corner
set config_clock [[$block findInst u_cfg_clock_mux.u_select] findITerm Y]
balance_clock_root [$config_clock getNet] $leaf_means $setup_corner
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement
balance_clock_root [$config_clock getNet] [leaf_arrivals $core_leaves $setup_corner] $setup_corner

# Route the spines wide and apart from other wires, so that both halves of each spine see the same load
assign_spine_ndr [list [$root_net getName] [$tile_clock getName] [$buffered getName] [$cfg_buffered getName]]

# Keep repair off the tree and the spines
protect_clock_tree
release_clock_selects

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_slice_flow_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at the fast corner. Every failing endpoint is worked on, since with
# only the worst one repair stopped on a port path into a tile, which sizing cannot shorten, and left a strip
# register's INVx1 driving 20.5 fF to tile 5 (-59.8 ps at global route of commit 0cd28c5).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_last_gasp -max_iterations 300
repair_hold_paths
mend_hold $hold_margin $setup_margin 4 placement
detailed_placement -max_displacement {100 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells that the tree and repair added
connect_supplies

save_stage cts
report_slice_stage cts
