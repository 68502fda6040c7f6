# Bus ports of a block netlist for flat timing

# Copy a block's netlist with the bit ports joined into buses.
# A netlist written from a database declares each port bit as an escaped name (\west_in_flit[0]), while the slice's
# netlist connects the tile's ports as buses, as the tile's abstract declares them. A netlist that has no bit ports
# is copied unchanged. flat_timing_spef.py renames the bits in the parasitics to match.
# Usage: tclsh flat_timing_buses.tcl NETLIST NETLIST_COPY
proc fail {message} {
  puts "Flat timing: FAIL $message"
  exit 1
}

proc read_file {file} {
  if {![file exists $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {file text} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {[llength $argv] != 2} {
  fail "usage: tclsh flat_timing_buses.tcl NETLIST NETLIST_COPY"
}
lassign $argv netlist netlist_copy
set text [read_file $netlist]

# Find the bit ports and their directions
set ports [dict create]
set directions [dict create]
foreach {line direction base bit} [regexp -all -inline -line {^\s*(input|output|inout) \\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\] ;} $text] {
  dict lappend ports $base $bit
  dict set directions $base $direction
}

# Copy everything unchanged when the ports are buses already
if {[dict size $ports] == 0} {
  write_file $netlist_copy $text
  puts "Flat timing: $netlist has bus ports, copied unchanged"
  exit 0
}

# Join them into buses in the declarations and the references
set bases [join [dict keys $ports] |]
set text [regsub -all -line "^\\s*(input|output|inout) \\\\($bases)\\\[\[0-9\]+\\\] ;\n" $text ""]
set text [regsub -all "\\\\($bases)\\\[(\[0-9\]+)\\\] " $text {\1[\2] }]

# Rewrite the port list with one name for each bus, and declare the buses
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
  if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
    fail "port $base of $netlist has gaps in its bits"
  }
  append declarations " [dict get $directions $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;\n"
}
set start [string first $header $text]
set text [string replace $text $start [expr {$start + [string length $header] - 1}] \
  "module $module ([join $names {, }]);\n$declarations"]
write_file $netlist_copy $text
puts "Flat timing: [dict size $ports] bit-blasted ports of $module joined into buses in $netlist_copy"

