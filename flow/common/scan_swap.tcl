# Scan flop swap

# Name the kit cell that drives a net, if any
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Remove a tie cell whose net has no load left
proc drop_idle_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match TIE* [driver_master $net]]} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Swap every plain flop for its scan twin and put every clock gate's test enable on scan_en.
# SI loops back to the flop's own QN until the chains are stitched after global placement.
proc swap_scan_flops {scan_enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set clock_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_gates $inst
    }
  }

  # Remove clock gates whose enable synthesis tied high.
  # They gate nothing, and OpenSTA passes no clock edge through them, which would leave their flops untimed.
  set bypassed 0
  set kept {}
  foreach inst $clock_gates {
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL" || ![string match TIEHI* [driver_master $enable]]} {
      lappend kept $inst
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set test_enable [[$inst findITerm SE] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$gated getITerms] {
      $iterm disconnect
      $iterm connect $clock
    }
    odb::dbNet_destroy $gated
    foreach net [list $enable $test_enable] {
      if {$net ne "NULL"} {
        drop_idle_tie $net
      }
    }
    incr bypassed
  }

  # Swap flops
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }
    foreach pin {D CLK QN} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Connect clock gates' test enables, dropping tie cells left without loads
  set connected 0
  foreach inst $kept {
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr connected
    if {$old_net ne "NULL"} {
      drop_idle_tie $old_net
    }
  }
  puts "Scan: removed $bypassed clock gates tied open, swapped $swapped flops, connected $connected clock-gate test enables to $scan_enable_port"

  # Check that no plain flop is left and every test enable is on scan_en
  set faults 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      puts "Scan: [$inst getName] ($master_name) has no scan twin"
      incr faults
    }
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
      if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        puts "Scan: [$inst getName] has its SE off $scan_enable_port"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "Scan: $faults faults after the swap"
  }
}
