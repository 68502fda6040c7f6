# Router tile clock tree

source flow/common/session.tcl
source flow/common/backend.tcl
open_stage place
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Size each clock gate for the sinks it drives.
# Every gate arrives as ICGx1, whose weak output the tree builder hides under a tree of its own.
# Stronger gates keep the tree below them shallow, which shortens the insertion delay and brings the gates' own
# clock nearer to their registers', so that less of the cycle is lost at each gate's enable.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {limit cell} $clock_gate_sizes {
    if {$sinks <= $limit} {
      break
    }
  }
  $inst swapMaster [$db findMaster $cell]
}

# Build the tree from the clock pin at the middle of the south edge, through the clock gates to every flop
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Legalize the tree's buffers
detailed_placement

# Read the SDC again, so that the port budgets count from the tree's mean arrival
read_routed_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at the fast corner, with margins for extraction and the slice
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_paths
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells that the tree and repair added
global_connect

save_stage cts
set report_stage cts
source flow/tile/report.tcl
