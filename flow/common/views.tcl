# Block view fixes

# Rewrite a timing view from write_timing_model so that it matches the block's RTL and LEF.
# The writer lists every bus bit as a scalar pin with escaped brackets, which links to no bus port of the
# netlist that instantiates the block, and lists the supplies as signal inputs. Bus bits are grouped into
# bus groups with their types, and the supplies become pg_pin groups.
proc finish_timing_view {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\n    bus\("} $text]} {
    finish_supply_pins $file $text
    return
  }
  set lines [split $text "\n"]

  # Split the cell's pin groups from the text around them
  set head {}
  set cell_head {}
  set tail {}
  set pins {}
  set buses {}
  set order {}
  set part head
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {$part eq "head" && [regexp {^  cell \(} $line]} {
      set part cell
    }
    if {$part ne "head" && [regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
      set part pins
      set body {}
      incr index
      while {[lindex $lines $index] ne "    \}"} {
        lappend body [lindex $lines $index]
        incr index
      }
      set name [string map {\\[ [ \\] ]} $name]
      dict set pins $name $body
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        if {$base ni $order} {
          lappend order $base
        }
        dict lappend buses $base $bit
      } else {
        lappend order $name
      }
      incr index
      continue
    }
    switch $part {
      head { lappend head $line }
      cell { lappend cell_head $line }
      pins { lappend tail $line }
    }
    incr index
  }

  # Write types and supply voltages into the library header
  set output {}
  foreach line $head {
    lappend output $line
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      lappend output "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
    }
  }
  foreach base $order {
    if {![dict exists $buses $base]} {
      continue
    }
    set bits [lsort -integer [dict get $buses $base]]
    lappend output "  type (${base}_type) \{" "    base_type : array;" "    data_type : bit;" \
      "    bit_width : [llength $bits];" "    bit_from : [lindex $bits end];" "    bit_to : [lindex $bits 0];" \
      "    downto : true;" "  \}"
  }
  lappend output "" {*}$cell_head

  # Write pins, buses and supplies in the writer's order
  foreach name $order {
    if {$name in {VDD VSS}} {
      set kind [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
      lappend output "    pg_pin(\"$name\") \{" "      voltage_name : $name;" "      pg_type : $kind;" "    \}"
    } elseif {[dict exists $buses $name]} {
      set bits [lsort -integer -decreasing [dict get $buses $name]]
      set direction [lindex [regexp -inline {direction : \w+;} [join [dict get $pins "$name\[[lindex $bits 0]\]"]]] 0]
      lappend output "    bus(\"$name\") \{" "      bus_type : ${name}_type;" "      $direction"
      foreach bit $bits {
        lappend output "      pin(\"$name\[$bit\]\") \{"
        foreach line [dict get $pins "$name\[$bit\]"] {
          lappend output "  $line"
        }
        lappend output "      \}"
      }
      lappend output "    \}"
    } else {
      lappend output "    pin(\"$name\") \{" {*}[dict get $pins $name] "    \}"
    }
  }
  lappend output {*}$tail

  set channel [open $file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "Timing view: [dict size $buses] buses in $file"
}

# Rewrite the supplies of a timing view whose ports the writer already grouped into buses.
# The writer groups them once the database names the port bits as bus bits, and lists the supplies as signal inputs.
proc finish_supply_pins {file text} {
  regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
  foreach {name kind} {VDD primary_power VSS primary_ground} {
    set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $kind;\n    \}"
    regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $supply text
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "Timing view: [regexp -all {\n    bus\("} $text] buses and the supplies in $file"
}

# Name each port bit of the database as a bit of its bus, as the RTL has it.
# Synthesis splits the ports into single bits whose names escape the brackets, so the netlist and views written
# from the database would carry scalar ports in place of the RTL's buses. A session that reads the database
# back takes the plain names as bus bits.
proc name_port_buses {} {
  set renamed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\\\[([0-9]+)\\\]$} [$bterm getName] -> base bit]} {
      $bterm rename "${base}\[$bit\]"
      incr renamed
    }
  }

  # Give each bus bit port's net the port's own name. Read back, the database writes such ports as buses,
  # and a net of another name, escaped or not, was left unconnected to its port bit in the netlist.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [string match {*\[*\]} [$bterm getName]] && [$net getName] ne [$bterm getName]
        && [$block findNet [$bterm getName]] eq "NULL"} {
      $net rename [$bterm getName]
    }
  }
  puts "Views: $renamed port bits named as bus bits"
}

# Write bus bits in a block's abstract LEF as the RTL names them, without the writer's escapes
proc finish_abstract_lef {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel [string map {\\[ [ \\] ]} $text]
  close $channel
}

# Set the names of the hand-off netlist and views: port bits as bus bits, and each net that shares its name
# with an instance renamed, since a parasitics file reads such a net's nodes as that instance's pins.
# A stage calls this last, just before it saves, because the timer holds the old names until the database
# is read again.
proc set_hand_off_names {} {
  name_port_buses
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "Views: $renamed nets renamed apart from instances of the same name"
}

