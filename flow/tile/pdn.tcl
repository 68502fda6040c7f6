# Router tile power grid

source flow/common/session.tcl
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid with supply pins on the M6 straps.
# Rails on M1 and M2 follow the rows and are fed by M5 straps every 5.4 um.
# M6 straps run every 10.8 um, half the kit's density, so that the horizontal E and W crossbar buses keep
# over 90% of the M6 tracks. At 1.25 times full-load current the M5 segments between them drop under 1 mV.
# The nine straps stand centred on the core, 42 M6 tracks above the first position: from 0.513 um the last
# strap stood at 86.9 um, the north rows were fed over 10 um of M5 alone, and their output buffers dropped
# 0.65% (VDD) and 0.72% (VSS) against the tile's 0.4% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.889
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
