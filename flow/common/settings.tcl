# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours, each with its file tag
set vt_tags {RVT R LVT L SLVT SL}

# Synthesis maps logic to LVT and RVT and every flop and clock gate to RVT.
# SLVT stays for timing repair on the input stage, within the specification's 25% share.
set synthesis_vts {LVT RVT}
set flop_vt RVT
set placement_vts {RVT LVT SLVT}
set slvt_share_limit 0.25

# Corners: slow for setup, fast for hold
set corner_tags {ss SS ff FF tt TT}
set setup_corner ss
set hold_corner ff

# Cells the tools must not pick: the kit's list and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7*}

# Scan twins of the plain flops
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Synthesis cells
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff 3.898

# Physical cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# Routing layers
set tile_min_layer M2
set tile_max_layer M6
set clock_min_layer M4

# Threads of every OpenROAD run, at most 8
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? min($::env(FLOW_THREADS), 8) : 8}]

# Liberty files of one corner for the given flavours
proc liberty_files {corner vts} {
  global library_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vts {
    lappend files \
      $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# Sequential Liberty file of one flavour
proc flop_liberty {corner vt} {
  global library_dir corner_tags
  return $library_dir/asap7sc7p5t_SEQ_${vt}_[dict get $corner_tags $corner]_nldm_220123.lib
}

# Cell LEF files for the given flavours
proc cell_lefs {vts} {
  global platform_dir vt_tags
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  return $files
}

# Clock period in ps from a mode's SDC
proc sdc_clock_period {sdc_file clock} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp "create_clock\[^\n\]*-name $clock\[^\n\]*-period (\[0-9.\]+)" $text -> period]} {
    error "no create_clock for $clock in $sdc_file"
  }
  return $period
}
