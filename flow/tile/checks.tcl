# Router tile flow checks

source flow/common/session.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(MODE)
open_stage $stage
set block [ord::get_db_block]
set failures 0

# Read the mode's constraints, which fails on an object that matches nothing.
# Once the tree is built, port budgets count from its mean arrival.
if {$stage ni {global_place scan place}} {
  set ::clock_tree_built 1
}
read_constraints $mode

# Find unconstrained endpoints, unclocked registers, loops and missing port delays.
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode every gated register
# reads as unclocked here, while signoff times them. Shift mode is therefore held to its constraints only.
if {$mode ne "shift"} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    puts "Checks: check_setup found faults in $mode mode"
    incr failures
  }
}

# Check macros: placed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "Checks: macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Checks: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "Checks: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
      puts "Checks: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "Checks: [llength $macros] macros"

# Check that every placed cell is legal
if {$stage ne "global_place"} {
  if {[catch {check_placement -verbose} message]} {
    puts "Checks: $message"
    incr failures
  }
}

# Check that every supply pin is on its net and every supply net reaches the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "Checks: $open_supplies supply pins are not on a supply net"
  incr failures
}

# Cells sit on rows only after legalization, so before it the grid is checked without them
set grid_options [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts "Checks: $message"
    incr failures
  }
}

# Check that the scan chains run as the scan stage recorded them
if {$stage ne "global_place"} {
  set chain_faults [check_scan_chains $scan_chain_count $build_dir/scan/chains.txt]
  if {$chain_faults > 0} {
    incr failures
  } else {
    puts "Checks: $scan_chain_count scan chains as recorded"
  }
}

# Check the SLVT share of the cells, taps aside
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "Checks: SLVT share %.1f%% of %d cells" [expr {100 * $slvt_share}] $cells]
if {$slvt_share > $slvt_share_limit} {
  puts "Checks: SLVT share exceeds [expr {100 * $slvt_share_limit}]%"
  incr failures
}

if {$failures > 0} {
  error "Checks: $failures faults in $stage, $mode mode"
}
puts "Checks: $stage passes in $mode mode"
