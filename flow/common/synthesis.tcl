# Synthesis to ASAP7 cells

yosys -import
source flow/common/settings.tcl

set design $::env(DESIGN)
set output_dir $::env(SYNTH_DIR)
set sources $::env(SOURCES)
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : {}}]
file mkdir $output_dir

# Read the kit cells and the macros as black boxes
foreach library [concat [liberty_files ss $placement_vts] [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]] {
  read_liberty -lib -overwrite -setattr liberty_cell $library
}

# Read the RTL without its assertions
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Drop the parameters that the front end copies onto black-box instances, which the hardened blocks do not take
foreach module $black_boxes {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Elaborate to generic gates and flops
synth -top $design -flatten -noabc
opt -purge

# Gate the clock of each group of enabled flops.
# The test enable is tied low here, and the scan step connects it to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Name each flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to plain RVT flops, which the scan step swaps for their scan twins
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [flop_liberty ss $flop_vt] {*}$dont_use
opt
setundef -zero

# Map logic for the clock period
set period [sdc_clock_period $::env(SDC) clk]
set constraints [open $output_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach library [liberty_files ss $synthesis_vts] {
  lappend liberty_args -liberty $library
}
abc -D $period {*}$liberty_args {*}$dont_use -constr $output_dir/abc.constr
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# Write the netlist for sign-off with the RTL's bus ports, which its gate-level bench binds to
design -save mapped
opt_clean -purge
insbuf -buf {*}$buffer_cell
write_verilog -noattr -noexpr -nohex -nodec $output_dir/$design.bus.v
design -load mapped

# Write the flow's netlist with one port a bit
splitnets -ports
opt_clean -purge
insbuf -buf {*}$buffer_cell

# Check and report
check -assert -mapped
tee -o $output_dir/cells.rpt stat {*}$liberty_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $output_dir/$design.v
