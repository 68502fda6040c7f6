# Floorplan rule fault: a west pin on the north edge

# Move west_in_valid from the west edge to the north edge of a good database, for the rules to catch
source flow/common/settings.tcl
read_lef $tech_lef
foreach lef [cell_lefs $placement_vts] {
  read_lef $lef
}
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm west_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$die xMin] + [$die xMax]) / 3}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
write_db $::env(FAULT_DB)
puts "Fault: west_in_valid moved to the north edge in $::env(FAULT_DB)"
