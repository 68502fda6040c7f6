# Core clock skew across the slice

source flow/common/settings.tcl

# Limit of the specification
set skew_limit_ps 100.0
set clock_name clk
set tile_count 8
set corners [list $setup_corner $hold_corner]

proc fail {message} {
  puts "Skew: FAIL $message"
  exit 1
}

# Check the inputs before a long read.
# A flat run (sta) takes the final netlists and parasitics of the slice and the tile and a folder SKEW_BUILD for
# its copies. A database run (openroad) takes SKEW_DB and SKEW_PROPAGATED, 1 once the database has its clock tree.
# Both read the constraint files in SKEW_SDC in their order.
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file exists $::env($variable)]} {
    fail "missing $variable $::env($variable)"
  }
  return $::env($variable)
}
set database_run [info exists ::env(SKEW_DB)]
if {$database_run} {
  set database [input_file SKEW_DB]
} else {
  set netlist [input_file SKEW_NETLIST]
  set spef [input_file SKEW_SPEF]
  set tile_netlist [input_file SKEW_TILE_NETLIST]
  set tile_spef [input_file SKEW_TILE_SPEF]
  if {![info exists ::env(SKEW_BUILD)]} {
    fail "SKEW_BUILD is not set"
  }
}
if {![info exists ::env(SKEW_SDC)] || [llength $::env(SKEW_SDC)] == 0} {
  fail "SKEW_SDC is not set"
}
foreach file $::env(SKEW_SDC) {
  if {![file exists $file]} {
    fail "missing constraints $file"
  }
}

# Give the standalone timer the message command of OpenROAD's
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

# Read the kit at both corners
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach library [liberty_files $corner $placement_vts] {
    read_liberty -corner $corner $library
  }
}

# Read the SRAM's one typical view into each corner of a flat run.
# OpenSTA skips a library name that it has read before, so each corner reads a copy under its own name.
if {!$database_run} {
  file mkdir $::env(SKEW_BUILD)
  set channel [open $library_dir/fakeram_256x64.lib]
  set sram_text [read $channel]
  close $channel
  foreach corner $corners {
    set sram_lib $::env(SKEW_BUILD)/fakeram_256x64_$corner.lib
    set channel [open $sram_lib w]
    puts -nonewline $channel [regsub {library\s*\(\s*fakeram_256x64\s*\)} $sram_text "library (fakeram_256x64_$corner)"]
    close $channel
    read_liberty -corner $corner $sram_lib
  }
}

# Write copies of the tile's netlist and parasitics with its bit ports joined into buses.
# The tile's netlist declares each port bit as an escaped name (\west_in_flit[0]), while the slice's netlist
# connects the tile's ports as buses, as the tile's abstract declares them.
proc bus_ports {netlist spef netlist_copy spef_copy} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  # Find the bit ports and their directions
  set ports [dict create]
  foreach {line direction base bit} [regexp -all -inline -line {^\s*(input|output|inout) \\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\] ;} $text] {
    dict lappend ports $base $bit
    dict set directions $base $direction
  }
  if {[dict size $ports] == 0} {
    return [list $netlist $spef]
  }

  # Join them into buses in the declarations, the references and the port list
  set bases [join [dict keys $ports] |]
  set text [regsub -all -line "^\\s*(input|output|inout) \\\\($bases)\\\[\[0-9\]+\\\] ;\n" $text ""]
  set text [regsub -all "\\\\($bases)\\\[(\[0-9\]+)\\\] " $text {\1[\2] }]
  if {![regexp {module\s+(\S+)\s*\(([^;]*)\);} $text header module port_list]} {
    fail "no module header in $netlist"
  }
  set names {}
  foreach port [split $port_list ,] {
    regsub {\[[0-9]+\]} [string trim $port] "" port
    if {[lsearch -exact $names $port] < 0} {
      lappend names $port
    }
  }
  set declarations ""
  dict for {base bits} $ports {
    set bits [lsort -integer $bits]
    append declarations " [dict get $directions $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;\n"
  }
  set start [string first $header $text]
  set text [string replace $text $start [expr {$start + [string length $header] - 1}] \
    "module $module ([join $names {, }]);\n$declarations"]
  set channel [open $netlist_copy w]
  puts -nonewline $channel $text
  close $channel

  # Rename the port nets of the parasitics to the bus bits
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set text [regsub -all -line "(^|\[ \t*\])($bases)\\\\\\\[(\[0-9\]+)\\\\\\\]" $text {\1\2[\3]}]
  set channel [open $spef_copy w]
  puts -nonewline $channel $text
  close $channel
  puts "Skew: [dict size $ports] bit-blasted ports of $module joined into buses in $netlist_copy and $spef_copy"
  return [list $netlist_copy $spef_copy]
}

# Read the design, flat from the final netlists, or one database
if {$database_run} {
  puts "Skew: reading $database"
  read_db $database
  set design [[ord::get_db_block] getName]
  set propagated [expr {[info exists ::env(SKEW_PROPAGATED)] && $::env(SKEW_PROPAGATED)}]
} else {
  puts "Skew: reading $tile_netlist and $netlist"
  lassign [bus_ports $tile_netlist $tile_spef $::env(SKEW_BUILD)/router_tile_buses.v \
    $::env(SKEW_BUILD)/router_tile_buses.spef] tile_netlist tile_spef
  read_verilog $tile_netlist
  read_verilog $netlist
  set design navelwort_slice
  link_design $design
  set propagated 1
}

# Read the parasitics: the slice's own, then the tile's into each tile instance. They are read once for every
# corner and ahead of the SDC, as flat timing reads them: read per corner after the SDC (read_spef -corner),
# 227,038 drivers stayed without parasitics and the figure counted cell delays alone.
if {!$database_run} {
  set tiles [get_cells -filter "ref_name == router_tile" *]
  if {[llength $tiles] != $tile_count} {
    fail "[llength $tiles] router_tile instances in $netlist, the slice has $tile_count"
  }
  read_spef $spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  puts "Skew: parasitics of the slice and of [llength $tiles] tiles read for [join $corners { and }]"

  # Every driver with loads must have parasitics; drivers without loads are not counted
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp -line {^Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  set lacking 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      incr lacking
    }
    if {$lacking + $unloaded >= 20000} {
      break
    }
  }
  puts "Skew: $unannotated unannotated and $partial partly annotated drivers, $unloaded of them without loads"
  if {$lacking > 0} {
    fail "$lacking drivers with loads lack parasitics (first: [lindex [regexp -all -inline -line {^ \S+$} $annotation] 0])"
  }
}

# Read the constraints, with the tree counted as built for the port budgets of a propagated clock
set clock_tree_built $propagated
foreach file $::env(SKEW_SDC) {
  puts "Skew: reading $file"
  read_sdc $file
}
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  fail "the constraints define no clock $clock_name"
}

# Time the arrivals without derates, so that the figure is the tree's own skew
unset_timing_derate

# A database is timed on wires estimated from its placement, once the constraints name the clock nets
if {$database_run && $propagated} {
  source flow/common/backend.tcl
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "Skew: clock propagated over wires estimated from placement"
} elseif {$database_run} {
  puts "Skew: ideal clock, arrivals count cell delays over ideal wires, so the figure is no measure of a tree"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Find the early and late arrival of the rising clock at every register clock pin, per corner
sta::find_timing
set pins [all_registers -edge_triggered -clock_pins]
set counted 0
foreach corner $corners {
  set earliest($corner) inf
  set latest($corner) -inf
}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock]} {
        continue
      }
      if {$clock ne $clock_name || [lsearch -exact $corners $corner] < 0} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$side eq "min" && $arrival < $earliest($corner)} {
        set earliest($corner) $arrival
        set earliest_pin($corner) [get_full_name $pin]
      }
      if {$side eq "max" && $arrival > $latest($corner)} {
        set latest($corner) $arrival
        set latest_pin($corner) [get_full_name $pin]
      }
      set found 1
    }
    $paths finish
  }
  incr counted $found
}
if {$counted == 0} {
  fail "no register clock pin has an arrival of $clock_name"
}
puts "Skew: $counted of [llength $pins] register clock pins clocked by $clock_name"

# Report the latest late arrival minus the earliest early arrival at each corner
set worst 0.0
foreach corner $corners {
  if {$earliest($corner) == inf} {
    fail "no arrival of $clock_name at corner $corner"
  }
  set skew [expr {$latest($corner) - $earliest($corner)}]
  set worst [expr {max($worst, $skew)}]
  puts [format "Skew: %s earliest %.1f ps at %s" $corner $earliest($corner) $earliest_pin($corner)]
  puts [format "Skew: %s latest %.1f ps at %s" $corner $latest($corner) $latest_pin($corner)]
  puts [format "METRIC %s_clock_skew_%s_ps %.1f" $design $corner $skew]
}
if {$worst > $skew_limit_ps} {
  fail [format "clock skew %.1f ps is over the %.0f ps limit" $worst $skew_limit_ps]
}
puts [format "Skew: %.1f ps within the %.0f ps limit" $worst $skew_limit_ps]
