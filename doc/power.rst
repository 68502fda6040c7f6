==========================
Navelwort-NoC power report
==========================

Most of the slice's power is drawn by the standard cells of the eight router
tiles. The core clock reaches each tile through the spines in the south strip and the
tile's own tree, and ends at the clock gates. Almost every register sits behind a gate
that opens only in cycles that can load it, so the tree up to the gates runs at every
load and sets the idle floor. Traffic adds the power of the input slots, the
allocator, the crossbar, the output registers and the gated clock nets that serve
them. The two ``fakeram_256x64`` macros are clocked only for head-flit lookups and
register accesses, and their power is given apart from that of the standard cells.

Idle and partial-load power do not meet the specification's shares of full load. The
figures below are at TT, from gate-level runs of the testbench on the final netlists.

Standard-cell power
===================

The present figures come from ``make metric-power`` on the final netlists and
parasitics of the slice of commit ``0cd28c5``, routed at commit ``b9b7c3c``, and of
the signed-off tile (run record "Slice routed with the SRAM pins on their tracks, and
its sign-off", section "The project's scripts on the final netlists"). Power is in mW,
with the SRAM macros left out, and each share is the run's standard-cell power over
that of full load.

==========  ========  ========  ========  =========  =======  =============  ===================
Run         Window    Total     Internal  Switching  Leakage  Share of full  Target
==========  ========  ========  ========  =========  =======  =============  ===================
Full load   1,500 ns  93.5994   52.1850   40.7338    0.6805
Partial     1,000 ns  41.6293   22.9774   17.8998    0.7521   44.48%         At most 35%, not met
Idle        1,500 ns  18.9540   10.0539   8.0837     0.8163   20.25%         At most 15%, not met
==========  ========  ========  ========  =========  =======  =============  ===================

The second slice pass, whose tile did not yet have gates of its own on the output flit
registers, was measured the same way with the bench of commit ``31c98cb`` (run record
"Power on the final netlists"). The split by group below rests on these netlists.

==========  ========  ========  ========  =========  =======  =============  ===================
Run         Window    Total     Internal  Switching  Leakage  Share of full  Target
==========  ========  ========  ========  =========  =======  =============  ===================
Full load   1,500 ns  93.3645   52.0460   40.5820    0.7365
Partial     1,000 ns  46.4575   25.6710   19.9619    0.8246   49.76%         At most 35%, not met
Idle        1,500 ns  18.6420   9.7640    7.9849     0.8932   19.97%         At most 15%, not met
==========  ========  ========  ========  =========  =======  =============  ===================

Every run of both passes took the activity of 100.0% of the cells' pins from its
activity file.

SRAM macros
===========

The power of the two macros is read from the macro's own Liberty view and subtracted
from the design's total. That view holds one typical corner, so these figures are
estimates. It charges clock energy on every edge, which is why the macro's clock gate
opens only for an access. The figures below are those of the second pass, for both
macros together (run record "Power on the final netlists").

==========  ========
Run         SRAMs
==========  ========
Full load   2.41 mW
Partial     0.81 mW
Idle        0.26 mW
==========  ========

For the present netlists the SRAM power was not recorded.

The sign-off command's own power check, in the sign-off run of commit ``b9b7c3c``,
gave 109.754 mW for the workload run on the final netlist, of which 99.33 mW is the
eight tiles at the 10.87 mW of the tile's own run and the SRAMs, with glitches left
out (run record "Slice routed with the SRAM pins on their tracks, and its sign-off",
section "Sign-off run"). It is counted by another method and is not the base of the
shares above.

Power by group
==============

``make metric-power-groups`` split the three runs of the second pass into groups of
cells, from the activity files of run record "Power on the final netlists" (run record
"Power by group on the final netlists"). The split was not measured on the present
netlists.

Every leaf cell counts in exactly one group. The clock tree up to the gates is every
buffer, inverter and clock select between the clock ports and the gates or ungated
registers. Each gate drives its registers with no buffer between, so the gated clock
nets and the registers' clock pin capacitance count with the gates. Logic counts with
the group whose registers or gate enables it feeds, and logic that feeds several groups
counts with the first in the order allocator, crossbar, output ports, input ports,
config. The crossbar has no registers of its own, so its row holds the logic in front
of the output flit registers, the slots' read multiplexers included. The registers'
clock pin power was moved to its own rows by holding every other register pin still,
which makes that split a model estimate, while the sums stay exact.

Power is in mW. Each share is of the group's own full-load power, and leakage is given
as full / partial / idle.

=================================  =========  =======  ======  =======  ======  =======================
Group                              Full load  Partial  Idle    Partial  Idle    Leakage
                                                               share    share
=================================  =========  =======  ======  =======  ======  =======================
Tile input ports                   19.327     6.182    0.260   32.0%    1.3%    0.231 / 0.235 / 0.260
Tile allocator                     5.474      1.839    0.192   33.6%    3.5%    0.162 / 0.182 / 0.192
Tile crossbar and slot reads       18.435     6.420    0.236   34.8%    1.3%    0.156 / 0.210 / 0.236
Tile output ports                  9.209      3.670    0.043   39.9%    0.5%    0.033 / 0.040 / 0.043
Tile config and route table        0.130      0.124    0.123   95.0%    94.4%   0.123 / 0.123 / 0.123
Gateways                           1.997      0.524    0.014   26.2%    0.7%    0.011 / 0.013 / 0.014
Slice configuration path           0.041      0.015    0.008   36.7%    19.4%   0.008 / 0.008 / 0.008
Slice links and port buffers       4.923      1.947    0.010   39.6%    0.2%    0.006 / 0.006 / 0.010
Clock tree in the tiles            13.559     13.559   13.559  100%     100%    0.001
Clock tree in the slice            1.602      1.602    1.602   100%     100%    0.000
Clock spines and delay chains      0.921      0.921    0.921   100%     100%    0.000
Register-port clock tree           0.061      0.061    0.061   100%     100%    0.000
Clock gates                        6.712      4.037    1.529   60.1%    22.8%   0.002
Trees behind the gates             0          0        0       none     none    0
Clock pins of gated registers      10.878     5.471    0.000   50.3%    0.0%    internal only
Clock pins of ungated registers    0.079      0.079    0.079   100%     100%    internal only
Left over                          0.019      0.005    0.005   28.8%    28.8%   0.005 / 0.005 / 0.005
All eight tiles                    82.585     40.753   15.864  49.3%    19.2%   0.711 / 0.797 / 0.861
Slice's own cells                  10.782     5.705    2.778   52.9%    25.8%   0.025 / 0.028 / 0.032
Standard cells                     93.365     46.458   18.642  49.8%    20.0%   0.737 / 0.825 / 0.893
=================================  =========  =======  ======  =======  ======  =======================

The clock trees hold 938 dummy loads (``clkload``) that the tree builder added to
balance its branches. They draw 1.563 mW in every run, within the clock tree rows. The
trees behind the gates are empty, because a gate is cloned beside each group of at
most 16 registers instead of buffering behind it. Each tile of this pass has 525 gates:
258 on the input slots, 5 arrival gates, 166 on the route table, 58 on the ports'
input and output state, 13 on the config registers and 25 that synthesis added. The
left-over cells are the tiles' scan-enable buffer trees, the scan-out buffers, the 72
lockup latches and the tie cells. The groups add up to the script's total within
0.003% in every run.

Why the shares are missed
=========================

The following figures are from run record "Power by group on the final netlists", on
the second pass.

In the idle run every clock gate stays closed. Of the 18.64 mW, 17.75 mW is the tree up
to the gates (16.14 mW), the gates themselves (1.53 mW) and the 66 registers that no
gate serves (0.08 mW), and nearly all of the rest is leakage. The tiles' trees alone
draw 13.56 mW, 73% of idle power. Idle power must lose 4.64 mW to meet 15% of full
load, and only this tree has that much to give. Its sinks are mostly the 4,505 gate
clock pins (2.19 fF each, against 0.48 fF for a flop's clock pin) and the dummy loads.

At partial load the same 16.14 mW tree runs, and 27.82 mW comes on top of idle power.
Of that, 19.83 mW is the data path and 7.98 mW is gated clocking. The data path groups
run at 32 to 40% of their full-load power, while the gated clock pins run at 50%, so
the gates are open in a larger share of cycles than the data moves. If the tree lost
the 4.64 mW that idle needs, partial load would still be near 41.8 mW (45%). Both the
tree and the gate enables must therefore be cut to reach 35%.

Synthesized netlists
====================

``make metric-power-synth`` measures the synthesized netlists of both levels, which
have no clock tree and no parasitics (run record "Power on the final netlists"). Their
idle share says nothing about the idle floor, but they show what the output flit gates
of commit ``1031849`` did to partial load, at the same 24.44% load on the routers'
inputs (``partial_router_input_load_pct``). Power is in mW.

========================================  =========  ============  ============  =======  =======
Netlists                                  Full load  Partial       Idle          Partial  Idle
                                                                                 share    share
========================================  =========  ============  ============  =======  =======
Before the output flit gates              43.87      not recorded  not recorded  38.03%   0.44%
Commit ``1031849``, bench of ``55754ef``  44.1030    13.2411       0.1917        30.02%   0.43%
========================================  =========  ============  ============  =======  =======

Method
======

Each of the bench's ``workload``, ``partial`` and ``idle`` runs is simulated on the
gate-level netlists of slice and tile. The run is simulated twice, to the start and to
the end of its window, and the activity of the window is the difference of the two
activity files. OpenSTA then reads that activity into the final netlists with their
parasitics and reports the design's power, from which the SRAM instances' own power is
subtracted.

=================  ================================================================================
Item               Setting
=================  ================================================================================
Corner             TT, the ASAP7 standard-cell libraries and the macro's own Liberty view
Netlists           Final slice netlist, and the final tile netlist in each of the 8 instances
Parasitics         The slice's SPEF, and the tile's SPEF read into each tile instance
Clocks             Functional constraints, with propagated clocks
Simulation         Verilator, zero delay, with cell models written from the ASAP7 Liberty files
Activity           SAIF of the window, from scope ``TOP/navelwort_slice_tb/dut/u_core``
Analysis           OpenSTA (``sta``), one thread per run
=================  ================================================================================

===============  ===================================================  ==========
Bench run        Load                                                 Window
===============  ===================================================  ==========
``workload``     Full load on all 26 slice inputs, tenants 0 to 3     1,500 ns
``partial``      Tenant 0 at 25% injection on all 26 inputs           1,000 ns
``idle``         Clock running, no flit and no credit pulse           1,500 ns
===============  ===================================================  ==========

The analysis stops with a ``Power: FAIL`` line when the window holds no toggles, when
the count of ``clk`` toggles in the window is more than 1% away from two per period of
the constraints, or when fewer than 95% of the cells' pins take their activity from the
file.

What the analysis leaves out
============================

* Glitches are not counted, because the activity comes from zero-delay simulation.
* The SRAM macros are not in the standard-cell figures. Their power rests on a
  typical-only view, so it is an estimate, and it was not recorded for the present
  netlists.
* Power was analysed at TT only, and in functional mode only.
* The split by group was not measured on the present netlists. On the second pass the
  split of the register clock pins by functional group and the power of each gate by
  the group that owns it were not measured.

Reproducing the figures
=======================

The power targets never start the flow. Build the final netlists and parasitics of
both levels first (``make tile-final`` and ``make slice-final``), or the target stops
with ``Power: FAIL missing``. ``make metric-power`` fails while a share is over its
target.

===================================  ==============================================================
Target                               Result
===================================  ==============================================================
``make metric-power``                Builds the gate-level bench, records each run's activity,
                                     measures the three runs and prints the shares, under
                                     ``build/power/final``
``make metric-power-groups``         Splits each run by group from the activity files of
                                     ``metric-power``, the three runs side by side on one
                                     processor each, under ``build/power/final/groups``
``make metric-power-synth``          The same as ``metric-power`` on the synthesized netlists,
                                     without parasitics, under ``build/power/synth``
``make metric-power-fault``          Shows that the scripts refuse an idle window without
                                     toggles, a scope that matches nothing and the scope of
                                     one tile
``make metric-power-synth-fault``    The same on the synthesized netlists
``make metric-power-groups-fault``   Shows that the group script refuses a tile netlist in
                                     which a group matches no register
===================================  ==============================================================

Run ``make metric-power`` before ``make metric-power-groups``, because the split reads
its activity files and never makes them. ``POWER_CPUS`` (default ``0-2``) and
``POWER_THREADS`` (default 3) set the processors and threads of the simulation and
analysis, and ``POWER_GROUPS_CPU_workload``, ``POWER_GROUPS_CPU_partial`` and
``POWER_GROUPS_CPU_idle`` set the processor of each group run. Each group run took 24
to 25 minutes in run record "Power by group on the final netlists".
