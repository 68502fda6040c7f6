# Clock skew fault: one register clocked through a buffer chain

# Insert a chain of buffers between one flop's clock pin and its clock net, placed on the flop
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_length 10

# Take the first flop of the tile's route table
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]] && [string match u_route_table.* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "Fault: no route table flop in $::env(GOOD_DB)"
  exit 1
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y

# Chain the buffers from the clock net to the flop
$clock_pin disconnect
for {set index 0} {$index < $chain_length} {incr index} {
  set stage [odb::dbInst_create $block $buffer skew_fault_buffer_$index]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  set net [odb::dbNet_create $block skew_fault_net_$index]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(FAULT_DB)
puts "Fault: [$flop getName] clocked through $chain_length buffers in $::env(FAULT_DB)"
