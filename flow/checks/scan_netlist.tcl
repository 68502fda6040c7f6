# Netlist of a stage database for the scan shift simulation

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "Scan: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
