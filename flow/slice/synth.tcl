# Slice synthesis

# Keep the hardened tile and the SRAM macro as black boxes
set ::env(DESIGN) navelwort_slice
set ::env(BLACK_BOXES) {router_tile fakeram_256x64}
set ::env(MACRO_LIBS) $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
source flow/common/synthesis.tcl
