# Netlist and estimated parasitics of a placed level for flat timing

source flow/common/session.tcl
source flow/common/backend.tcl
set database $::env(FLAT_DB)
set netlist $::env(FLAT_NETLIST_OUT)
set spef $::env(FLAT_SPEF_OUT)

# Read the kit and the slice's macro views at the slow corner alone, so that one parasitics file is written
read_kit $setup_corner
if {$design eq "navelwort_slice"} {
  read_liberty $::env(TILE_LIB_SS)
  read_liberty $library_dir/fakeram_256x64.lib
}
puts "Flat netlist: reading $database"
read_db $database

# Estimate wire parasitics from placement, so that the reading and joining of both levels' parasitics can be
# tried before extracted parasitics exist. They are no sign-off figure.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $spef
puts "Flat netlist: wrote parasitics estimated from placement to $spef"

# Write the netlist without taps, decap and filler cells, as the final stage does.
# The port bits keep their escaped names: renaming them first, as the slice's final stage does, drops the assign
# statements that join a port to a net of another name (scan_out[k] and scan_out_port_k).
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_cells $netlist
puts "Flat netlist: wrote $netlist"
