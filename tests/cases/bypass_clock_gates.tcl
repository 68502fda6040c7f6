# Clock-gate share fault: flops moved to the root clock

# Move the clock pins of more than a tenth of the flops onto the clk port's net, past their gates and any tree
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# List the flops by name
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -index 0 $flops]
set count [expr {[llength $flops] / 10 + 1}]

# Reconnect their clock pins
foreach entry [lrange $flops 0 [expr {$count - 1}]] {
  set clock_pin [[lindex $entry 1] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root
}
write_db $::env(FAULT_DB)
puts "Fault: $count of [llength $flops] flops moved from their clock gates to [$root getName] in $::env(FAULT_DB)"
