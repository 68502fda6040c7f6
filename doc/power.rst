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
parasitics of the eighth pass: the seventh pass's tile, unchanged, and the slice rebuilt
on it at commit ``30222f6`` (run record "Eighth pass: the tiles clocked after the slice,
the halo rails and the budgets read over the wires"). Power is in mW, with the SRAM
macros left out, and each share is the run's standard-cell power over that of full
load. The SRAMs drew 2.3937, 0.8039 and 0.2578 mW in the full, partial and idle runs
(from the macro's own view, a typical-only estimate).

==========  ========  ========  ========  =========  =======  =============  ===================
Run         Window    Total     Internal  Switching  Leakage  Share of full  Target
==========  ========  ========  ========  =========  =======  =============  ===================
Full load   1,500 ns  93.4926   51.6758   41.0053    0.8115
Partial     1,000 ns  40.4249   21.7726   17.7541    0.8983   43.24%         At most 35%, not met
Idle        1,500 ns  17.2817   8.5469    7.7587     0.9761   18.48%         At most 15%, not met
==========  ========  ========  ========  =========  =======  =============  ===================

The seventh pass (``make signoff`` in a clean clone started at commit ``4f6cd72``, the
slice's clock stage onwards at commit ``82fea27``, run record "Seventh pass: post-route
repair on the new route, hold ECO, and a wide-clone trial") gave full load 93.5152 mW,
partial 40.4450 mW (43.25%) and idle 17.3031 mW (18.50%).

The sixth pass (tile of ``make signoff`` started at commit ``3e22001``, slice trimmed
at commit ``b5363b3``, run record "Sixth pass: the tile at a 550 ps local budget and
the slice on it") gave full load 93.5014 mW, partial 40.4035 mW (43.21%) and idle
17.2512 mW (18.45%).

The fifth pass (tile of commit ``0af858c``, slice routed at commit ``966c164``) gave
full load 93.7481 mW, partial 40.4650 mW (43.16%) and idle 17.2420 mW (18.39%), run
record "Fifth pass: the tile without dummy loads, the slice routed on it, and both
sign-offs". The split by group below is from the fifth pass; it was not run again on
the sixth, seventh or eighth.

The third pass (slice of commit ``0cd28c5`` routed at commit ``b9b7c3c`` on the
third-pass tile) was measured the same way: full load 93.5994 mW, partial 41.6293 mW
(44.48%), idle 18.9540 mW (20.25%), run record "Slice routed with the SRAM pins on
their tracks, and its sign-off".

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
opens only for an access. The figures below are for both macros together, from the
fifth pass's ``make metric-power`` and from the second pass (run record "Power on the
final netlists").

==========  ========  ========
Run         Fifth     Second
            pass      pass
==========  ========  ========
Full load   2.394 mW  2.41 mW
Partial     0.804 mW  0.81 mW
Idle        0.258 mW  0.26 mW
==========  ========  ========

The sign-off command's own power check, in the sign-off run of commit ``b9b7c3c``,
gave 109.754 mW for the workload run on the final netlist, of which 99.33 mW is the
eight tiles at the 10.87 mW of the tile's own run and the SRAMs, with glitches left
out (run record "Slice routed with the SRAM pins on their tracks, and its sign-off",
section "Sign-off run"). It is counted by another method and is not the base of the
shares above.

Power by group
==============

``make metric-power-groups`` split the three runs of the fifth pass into groups of
cells, from the activity files of that pass's ``make metric-power`` (run record "Fifth
pass: the tile without dummy loads, the slice routed on it, and both sign-offs"). The
second pass's split is in run record "Power by group on the final netlists".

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
Tile input ports                   20.115     5.293    0.303   26.3%    1.5%    0.265 / 0.268 / 0.303
Tile allocator                     5.015      1.831    0.213   36.5%    4.3%    0.181 / 0.203 / 0.213
Tile crossbar and slot reads       20.907     7.364    0.273   35.2%    1.3%    0.179 / 0.244 / 0.273
Tile output ports                  8.486      2.242    0.051   26.4%    0.6%    0.040 / 0.047 / 0.051
Tile config and route table        0.151      0.148    0.148   97.8%    97.6%   0.148 / 0.148 / 0.148
Gateways                           1.925      0.499    0.009   25.9%    0.5%    0.008 / 0.009 / 0.009
Slice configuration path           0.023      0.012    0.008   52.9%    35.0%   0.008 / 0.008 / 0.008
Slice links and port buffers       5.150      1.269    0.008   24.6%    0.2%    0.005 / 0.005 / 0.008
Clock tree in the tiles            12.134     12.134   12.134  100%     100%    0.000
Clock tree in the slice            1.611      1.611    1.611   100%     100%    0.000
Clock spines and delay chains      0.754      0.754    0.754   100%     100%    0.000
Register-port clock tree           0.063      0.063    0.063   100%     100%    0.000
Clock gates                        6.607      3.381    1.589   51.2%    24.1%   0.002
Trees behind the gates             0          0        0       none     none    0
Clock pins of gated registers      10.722     3.785    0.000   35.3%    0.0%    internal only
Clock pins of ungated registers    0.071      0.071    0.071   100%     100%    internal only
Left over                          0.016      0.009    0.005   57.0%    33.0%   0.005 / 0.005 / 0.005
Dummy loads in the trees           0.124      0.124    0.124   100%     100%    0.000
All eight tiles                    83.137     35.779   14.633  43.0%    17.6%   0.820 / 0.917 / 0.996
Slice's own cells                  10.613     4.686    2.609   44.2%    24.6%   0.021 / 0.023 / 0.026
Standard cells                     93.748     40.465   17.242  43.2%    18.4%   0.841 / 0.939 / 1.023
=================================  =========  =======  ======  =======  ======  =======================

The tiles of this pass build their trees without dummy loads; the 77 left are in the
slice's own trees and draw 0.124 mW in every run (the second pass's 938 drew 1.563 mW).
The tiles' trees fell from 13.559 to 12.134 mW. The trees behind the gates are empty,
because a gate is cloned beside each group of at most 16 registers instead of buffering
behind it; each tile of this pass has 546 gates. The left-over cells are the tiles'
scan-enable buffer trees, the scan-out buffers, the lockup latches and the tie cells.

Why the shares are missed
=========================

The following figures are from the fifth pass's split above.

In the idle run every clock gate stays closed. Of the 17.24 mW, 16.35 mW is the tree up
to the gates (14.56 mW in the tiles' and slice's trees, the spines and the register-port
tree, 0.12 mW in dummy loads), the gates themselves (1.59 mW) and the registers that no
gate serves (0.07 mW), and nearly all of the rest is leakage (1.02 mW). The tiles' trees
alone draw 12.13 mW, 70% of idle power. Idle power must lose 3.18 mW to meet 15% of full
load, and only this tree has that much to give. Its sinks are mostly the gates' clock
pins (4,368 in the eight tiles).

At partial load the same tree runs, and 23.22 mW comes on top of idle power. Of that,
about 18.4 mW is the data path and 5.6 mW is gated clocking (gates and gated register
clock pins above their idle figure). The data path groups run at 25 to 37% of their
full-load power, and the gated clock pins at 35%. Partial load must lose 7.65 mW to
meet 35%, more than the whole tree above the gates could give at idle, so both the tree
and the data path's activity must be cut. The run loads the routers' inputs at 24.44%
(``partial_router_input_load_pct``).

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
  typical-only view, so it is an estimate.
* Power was analysed at TT only, and in functional mode only.
* The split of the register clock pins by functional group and the power of each gate
  by the group that owns it were not measured.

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
