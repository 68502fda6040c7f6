# Router tile threshold-swap ECO, applied

source flow/common/session.tcl
open_stage route_repair
set block [ord::get_db_block]
set eco_dir $build_dir/eco

# Make each chosen swap on the routed database, which still holds the router's patches
set channel [open $eco_dir/swaps.rpt]
set swapped 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "ECO: $name is not a $old in the routed database"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "ECO: $new is missing or of another width than $old"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "ECO: $swapped swaps made on the routed database"

save_stage eco
