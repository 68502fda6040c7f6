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
# M6 straps run at about 10 um, half the kit's density, so that the horizontal E and W crossbar buses keep
# over 90% of the M6 tracks. Ten VDD and VSS pairs span the core from edge to edge, the first and last about
# 0.65 um inside it. Nine centred straps left the north rows 4.5 um beyond the last one, and the tile's VSS
# drop there was 0.416% against its 0.4% share (run record "Router tile sign-off runs").
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {double([$core dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_pairs 10
set pair_width [expr {2 * 0.288 + 0.096}]
set strap_pitch [expr {0.064 * floor(($core_height - 1.3 - $pair_width) / ($strap_pairs - 1) / 0.064)}]
set strap_offset [expr {0.001 + 0.064 * round(($core_height - $pair_width - ($strap_pairs - 1) * $strap_pitch) / 2 / 0.064)}]
puts [format "Grid: %d M6 pairs at a %.3f um pitch from %.3f um" $strap_pairs $strap_pitch $strap_offset]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
