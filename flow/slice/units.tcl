# Slice cells by region

# Synthesis flattens the slice. Flops keep their RTL register names, and clock gates, clock muxes and
# macros their instance names, while logic gates are renamed. Flops and named cells are sorted by name:
# the strip's register stages by their stage index, the rest by their RTL unit. Every other cell joins the
# region of the cells that it drives, so that the logic ahead of a flop sits beside that flop and a path
# between regions has one long wire instead of several.

# Regions of the RTL instances. The config engine's strip stages go under the tiles instead.
set unit_regions {
  u_west_gateway west_end
  u_west_sram west_end
  u_axi west_end
  u_config_bus west_end
  u_clock_gate_control west_end
  u_east_gateway east_end
  u_east_sram east_end
  u_core_clock_mux root
  u_cfg_clock_mux root
}

# Name the RTL unit of a named instance
proc rtl_unit {inst} {
  global unit_regions
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_regions $prefix]} {
    return $prefix
  }
  return {}
}

# Tell clock nets: those that reach a clock pin of a flop, clock gate or macro
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

# Registers of the strip's stages, by RTL name. Synthesis flattens a packed array of stages into one bit
# index, so a register's stage is its bit index over its bits per stage. Arrays have a stage for each tile,
# or one fewer where the last stage needs none. A register that synthesis merged into a neighbour's keeps
# one bit, whose index is its stage.
set strip_registers {
  tile_request_valid tile_request_write tile_request_address tile_request_wdata tile_reset_n
}

# Map each strip register to its stage: cells of the config engine's stage loop by their loop index, the
# force copies for the east half to the stage midway, the register port's copy of the root reset to
# stage 1, halfway between the reset pin and the west end, arrays by bit index, and last every flop behind
# a stage's clock gate by that gate. Synthesis names a flop after any net that it drives, which may be the
# next stage's name for the same signal, so the gates decide.
proc strip_stages {} {
  global strip_registers
  set tiles 8
  set bits {}
  set stages {}
  set stage_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_config_bus\.gen_stage\[(\d+)\]\.} $name -> stage]} {
      dict set stages [$inst getName] $stage
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set stage_gates $inst $stage
      }
    } elseif {[string match u_config_bus.midway_* $name]} {
      dict set stages [$inst getName] [expr {$tiles / 2 - 1}]
    } elseif {$name eq "root_reset_n\[2\]_reg"} {
      dict set stages [$inst getName] 1
    } elseif {[[$inst getMaster] isSequential] && [regexp {^([\w.]+)\[(\d+)\]_reg$} $name -> base bit] && $base in $strip_registers} {
      dict lappend bits $base [list [$inst getName] $bit]
    }
  }
  dict for {base registers} $bits {
    set count [llength $registers]
    set per_stage [expr {max(1, $count % $tiles == 0 ? $count / $tiles : $count / ($tiles - 1))}]
    foreach register $registers {
      lassign $register name bit
      dict set stages $name [expr {$bit / $per_stage}]
    }
  }
  dict for {gate stage} $stage_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach iterm [$gated getITerms] {
      set flop [$iterm getInst]
      if {$flop ne $gate && [[$flop getMaster] isSequential]} {
        dict set stages [$flop getName] $stage
      }
    }
  }
  return $stages
}

# Find the region that most of the labelled cells in a list have
proc majority_region {cells labels} {
  set counts {}
  foreach cell $cells {
    if {[dict exists $labels $cell]} {
      dict incr counts [dict get $labels $cell]
    }
  }
  if {[dict size $counts] == 0} {
    return {}
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Label every standard cell with a region: west_end, east_end, root or strip_K
proc slice_regions {tiles} {
  global unit_regions
  set block [ord::get_db_block]
  set labels {}

  # Label the strip's register stages by their stage index
  set stages [strip_stages]
  dict for {name stage} $stages {
    dict set labels $name strip_$stage
  }

  # Label named instances by their RTL unit
  foreach inst [$block getInsts] {
    set unit [rtl_unit $inst]
    if {$unit ne "" && ![dict exists $labels [$inst getName]]} {
      dict set labels [$inst getName] [dict get $unit_regions $unit]
    }
  }

  # Label flops behind each unit's clock gates, but the config engine's
  foreach inst [$block getInsts] {
    set unit [rtl_unit $inst]
    if {![string match ICG* [[$inst getMaster] getName]] || $unit in {"" u_config_bus}} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach iterm [$gated getITerms] {
      set flop [$iterm getInst]
      if {[[$flop getMaster] isSequential] && ![dict exists $labels [$flop getName]]} {
        dict set labels [$flop getName] [dict get $unit_regions $unit]
      }
    }
  }

  # Label the config engine's output registers and the drivers of its buses to the west gateway and to the
  # clock-gate control with the engine's region. These keep their RTL names.
  foreach inst [$block getInsts] {
    if {[regexp {^(west_request|control_request)_} [$inst getName]] && ![dict exists $labels [$inst getName]]} {
      dict set labels [$inst getName] west_end
    }
  }
  foreach net [$block getNets] {
    if {![regexp {^(west_request|control_request)_} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $labels [$cell getName]]} {
        dict set labels [$cell getName] west_end
      }
    }
  }

  # Label the cells that take each tile's config response with its strip segment
  set index 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match cfg_rsp* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![[$cell getMaster] isBlock] && ![dict exists $labels [$cell getName]]} {
          dict set labels [$cell getName] strip_$index
        }
      }
    }
    incr index
  }

  # Label the first cells behind the input ports by the port's edge
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [is_clock_net [$bterm getNet]]} {
      continue
    }
    switch -glob [$bterm getName] {
      west_* - s_axi_* - cfg_rst_n { set region west_end }
      east_* { set region east_end }
      rst_n { set region root }
      default { continue }
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set cell [$iterm getInst]
      if {![[$cell getMaster] isBlock] && ![dict exists $labels [$cell getName]]} {
        dict set labels [$cell getName] $region
      }
    }
  }

  # Collect the loads' regions of each net: labelled cells, tile input pins and output ports
  set sink_labels {}
  set index 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(cfg_req|cfg_clock_force|rst_n)} $pin]} {
        dict lappend sink_labels [$net getName] strip_$index
      } elseif {$index == 0 && [string match west_* $pin]} {
        dict lappend sink_labels [$net getName] west_end
      } elseif {$index == [llength $tiles] - 1 && [string match east_* $pin]} {
        dict lappend sink_labels [$net getName] east_end
      }
    }
    incr index
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    switch -glob [$bterm getName] {
      west_* - s_axi_* { dict lappend sink_labels [[$bterm getNet] getName] west_end }
      east_* { dict lappend sink_labels [[$bterm getNet] getName] east_end }
    }
  }

  # Find each net's driver and loads, clock pins aside, and the cells behind each clock gate
  set driver_of {}
  set loads_of {}
  set gated_of {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set loads {}
    set clocked {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] getName] eq "router_tile"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [$cell getName]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend clocked [$cell getName]
      } else {
        lappend loads [$cell getName]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict set driver_of [$net getName] $driver
    dict set loads_of [$net getName] $loads
    if {[llength $clocked] > 0} {
      dict set gated_of $driver $clocked
    }
  }

  # Spread labels backwards from the loads, one level of logic a round. A cell whose loads agree takes
  # their region, and a clock gate that of the flops it clocks. Cells whose loads disagree, loops and
  # dangling logic are settled when nothing else moves.
  set drivers_of {}
  dict for {net_name driver} $driver_of {
    foreach load [dict get $loads_of $net_name] {
      dict lappend drivers_of $load $driver
    }
  }

  # Label the drivers of tile pins and output ports by those first
  dict for {net_name regions} $sink_labels {
    if {![dict exists $driver_of $net_name]} {
      continue
    }
    set driver [dict get $driver_of $net_name]
    if {![dict exists $labels $driver]} {
      dict set labels $driver [lindex $regions 0]
    }
  }

  set seeds $labels

  while 1 {
    # Gather each open cell's load regions, "open" for a load without one yet
    set load_regions {}
    dict for {net_name driver} $driver_of {
      if {[dict exists $labels $driver]} {
        continue
      }
      set net_labels [expr {[dict exists $sink_labels $net_name] ? [dict get $sink_labels $net_name] : {}}]
      foreach load [dict get $loads_of $net_name] {
        lappend net_labels [expr {[dict exists $labels $load] ? [dict get $labels $load] : "open"}]
      }
      foreach label $net_labels {
        set count [expr {[dict exists $load_regions $driver $label] ? [dict get $load_regions $driver $label] : 0}]
        dict set load_regions $driver $label [expr {$count + 1}]
      }
    }

    # Take the loads' region where every load has one and they agree
    set assigned {}
    dict for {cell counts} $load_regions {
      if {[dict size $counts] == 1 && ![dict exists $counts open]} {
        dict set assigned $cell [dict keys $counts]
      }
    }

    # Take the region most of a clock gate's cells have, once they all have one
    dict for {gate clocked} $gated_of {
      if {[dict exists $labels $gate] || [dict exists $assigned $gate]} {
        continue
      }
      set ready 1
      foreach cell $clocked {
        if {![dict exists $labels $cell]} {
          set ready 0
          break
        }
      }
      if {$ready} {
        dict set assigned $gate [majority_region $clocked $labels]
      }
    }

    # Else, where every load has a region but they disagree, stay in the westmost strip segment among
    # them: a strip stage feeds its own tile, the next stage and the engine's status logic. Between the
    # ends, take the drivers' region if some loads share it, and the most common load region otherwise.
    if {[dict size $assigned] == 0} {
      dict for {cell counts} $load_regions {
        if {[dict exists $counts open]} {
          continue
        }
        set strips [lsort -dictionary [lsearch -all -inline -glob [dict keys $counts] strip_*]]
        if {[llength $strips] > 0} {
          dict set assigned $cell [lindex $strips 0]
          continue
        }
        set region [majority_region [expr {[dict exists $drivers_of $cell] ? [dict get $drivers_of $cell] : {}}] $labels]
        if {$region eq ""} {
          continue
        }
        if {![dict exists $counts $region]} {
          set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
        dict set assigned $cell $region
      }
    }

    # Else break a loop at the cells with the largest share of labelled loads, by their most common region
    if {[dict size $assigned] == 0} {
      set best_share 0.0
      set candidates {}
      dict for {cell counts} $load_regions {
        if {![dict exists $counts open]} {
          continue
        }
        set open [dict get $counts open]
        dict unset counts open
        set labelled [tcl::mathop::+ 0 {*}[dict values $counts]]
        if {$labelled == 0} {
          continue
        }
        set share [expr {double($labelled) / ($labelled + $open)}]
        if {$share > $best_share + 1e-9} {
          set best_share $share
          set candidates {}
        }
        if {$share >= $best_share - 1e-9} {
          dict set candidates $cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
      }
      set assigned $candidates
    }
    if {[dict size $assigned] == 0} {
      dict for {cell drivers} $drivers_of {
        if {![dict exists $labels $cell]} {
          set region [majority_region $drivers $labels]
          if {$region ne ""} {
            dict set assigned $cell $region
          }
        }
      }
    }
    if {[dict size $assigned] == 0} {
      break
    }
    dict for {cell region} $assigned {
      dict set labels $cell $region
    }
  }

  # Pull each driver of loads in several regions back to its own drivers' region where some of its loads
  # lie, since the loop breaking above may have put it beside another group of its loads
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    dict for {net_name driver} $driver_of {
      if {[dict exists $seeds $driver]} {
        continue
      }
      set regions [expr {[dict exists $sink_labels $net_name] ? [dict get $sink_labels $net_name] : {}}]
      foreach load [dict get $loads_of $net_name] {
        if {[dict exists $labels $load]} {
          lappend regions [dict get $labels $load]
        }
      }
      if {[llength [lsort -unique $regions]] < 2 || [llength [lsearch -all -inline -glob $regions strip_*]] > 0} {
        continue
      }
      set region [majority_region [expr {[dict exists $drivers_of $driver] ? [dict get $drivers_of $driver] : {}}] $labels]
      if {$region ne "" && $region in $regions && $region ne [dict get $labels $driver]} {
        dict set labels $driver $region
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }

  # Leave out macros and taps, and mark cells with no labelled load
  set regions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [$inst getName]
    dict lappend regions [expr {[dict exists $labels $name] ? [dict get $labels $name] : "unreached"}] $inst
  }
  return $regions
}

# Collect each RTL unit's named cells and the flops behind its clock gates
proc rtl_unit_cells {} {
  set members {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set unit [rtl_unit $inst]
    if {$unit eq "" || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set members $unit [$inst getName] $inst
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach iterm [$gated getITerms] {
      set flop [$iterm getInst]
      if {[[$flop getMaster] isSequential] && ![string match ICG* [[$flop getMaster] getName]]} {
        dict set members $unit [$flop getName] $flop
      }
    }
  }
  set units {}
  dict for {unit cells} $members {
    dict set units $unit [dict values $cells]
  }
  return $units
}
