Sixth pass: the tile at a 550 ps local budget and the slice on it
=================================================================

What was run
------------

``make signoff`` from an empty build folder, started at commit ``3e22001`` on this
machine, eight threads pinned to processors 7 to 14 for the flows. Against the fifth
pass (run record "Fifth pass: the tile without dummy loads, the slice routed on it, and
both sign-offs"):

- the tile's input budget for the local port is 550 ps in place of 570 ps
  (``constraints/router_tile_func.sdc``). At the fifth pass's slice sign-off, the paths
  from the slice's local ports through the tile's route-table lookup met with the
  slice's worst setup slack of +1.731 ps, on a tile that missed its own 570 ps budget
  there by 17.9 ps, so the slice delivers these inputs within about 550 ps of the
  tile's mean clock arrival;
- the slice's spine rule takes a width at an odd multiple of the minimum on M4 and M6
  (triple), against the sign-off deck's M4.W.3 and M6.W.3, which bar even multiples
  across a layer's direction (38 markers on the fifth pass).

Two commits landed while the run built the tile, and the slice stages read them, since
a stage's inputs are hashed when make reaches it: ``b12e01f`` and ``53c8c16`` (a
post-route stage for the slice, reduced to a timing check, and hold repaired to 20 ps
at the slice's global route; both below). The slice's detailed route of that run
stalled (below), and the slice was run again from its clock stage at commit
``eb22e1b`` with ``make signoff-slice-flow``, followed by its sign-off run and the
slice's scripts, while the tile's release run went on beside it.

Tile
----

From the make log (stage wall times on this machine)::

    tile-place: done in 199 s           setup WNS -0.2 ps, hold WNS -48.0 ps, utilization 51.5%
    tile-cts: done in 399 s             setup WNS -22.0 ps, TNS -1176.4 ps, hold 8.4 ps, skew 36.3 ps at SS
    tile-global-route: done in 316 s    setup WNS -22.8 ps, TNS -2810.6 ps, hold 10.3 ps, no overflow
    tile-detail-route: done in 1197 s   0 router markers, 0 antenna faults
    Route: setup -25.3 ps, hold 5.6 ps, 0 slew and 0 load misses on the extracted routes, repairing
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed   (1414 s)
    ECO: 51 cells swapped, setup -141.4 to -3.3 ps, hold 3.3 to 3.4 ps       (114 s)
    final: cells 28946, 20.7% SLVT, cell area 4583.7 um2, utilization 55.5%, setup WNS -3.3 ps,
           TNS -6.0 ps, hold 3.4 ps, clock at SS 232.0 to 278.7 ps, mean 256.6 ps, skew 46.7 ps

``signoff-tile-flow`` took 3,914 s including the three timing views.

The worst path at global route is no longer the local port's lookup but a route
computation from ``slice_row[3]_reg`` into ``east_out_flit[30]_reg`` (-22.8 ps), whose
launching register is clocked 55 ps after the capturing one.

The post-route repair made setup worse before the ECO made it better: -25.3 ps on the
extracted routes of the detailed route, -141.4 ps after the repair and its new route,
-3.3 ps after the ECO's 51 threshold swaps. Its log shows why: once every wire is
dropped, the resizer times every net without wires (``[WARNING EST-0027] no estimated
parasitics. Using wire load models.``), so its setup and hold repairs, and the hold
mend's setup guard, cannot see the wires that the new route lays. A trial on a copy of
the detailed route's database, with the repair left out and the ECO run directly
(``flow/tile/eco.tcl`` on processors 4 and 5), reached only -16.5 ps (-25.3, -18.0,
-16.6, -16.5 ps over three rounds, 190 swaps), so the stage as a whole still gains and
was left in place; its blindness to the wires is listed as a weakness.

``signoff run signoff/router_tile.toml -j 4 --record`` (1,494 s, beside the slice's
flow)::

    OPEN  slack        44 of 45 items passed
          fail setup/func/SS: -0.002729 ns (at least 0), local_in_flit[0] to
          u_local_input.gen_vc[1].gen_slot[0].code[1]_reg/D; 3 of 12632 endpoints miss, by 0.004257 ns in all
    SIGNOFF OPEN router_tile (not signed off): 26 passed; open: slack

Every other check passes: hold +4.220 ps (func FF), clock skew 44.1 ps, port skew
22.7 ps, clock slew 52.14 ps, IR drop 0.294% (2.055 mV), power 10.805 mW, DRC, LVS,
equivalence, gate-level runs, bench and coverage. ``make metric-shares``: ``Shares:
FAIL utilization`` at 55.45% against 54%. The scan shift of the final netlist flushes
all eight chains (``metric-scan-tile``, 48 s).

==============================  ==================  ==================
Tile                            Fifth pass          Sixth pass
==============================  ==================  ==================
Local input budget              570 ps              550 ps
Setup at sign-off (func SS)     -17.890 ps (23)     -2.729 ps (3)
Hold at sign-off (func FF)      +0.739 ps           +4.220 ps
Cells, final                    28,965              28,946
SLVT share                      21.7%               20.7%
Utilization                     55.52%              55.45%
Power (sign-off, TT)            10.845 mW           10.805 mW
==============================  ==================  ==================

The miss is the same lookup as before, 15 ps smaller, on three endpoints.

Slice: triple width on M4 stalls the detailed route
---------------------------------------------------

The first slice run of ``make signoff`` (commit ``53c8c16`` for its stages)::

    stage cts: 20231 standard cells, 3025.9 um2; setup WNS -29.7 ps, TNS -1868.0 ps, hold WNS -9.8 ps   (258 s)
    stage global_route: 22343 standard cells, 3246.8 um2; setup WNS -26.0 ps, TNS -978.1 ps, hold WNS 17.3 ps   (539 s)

Its detailed route (14 threads) went from 11,557 markers to 9 at the seventh
iteration and then stayed at 9 through the sixteenth (``drc.rpt-8.rpt``)::

    violation type: Rect Only
        srcs: net:core_spine111_clk    bbox = (831.6930, 7.6080) - (831.7170, 7.6560) on Layer M4
        srcs: net:tile_spine101_clk    bbox = (598.7610, 11.8320) - (598.7850, 11.8800) on Layer M4
        srcs: net:core_spine111_clk    bbox = (857.9010, 54.5520) - (857.9250, 54.6000) on Layer M4

Three markers at each of three points, all on spine nets on M4, where a triple-width
wire meets a narrower via or pin in an L: the rect-only rule of the kit's technology
LEF, which stopped the fifth pass's first route at double width on M5 in the same way.
The point at (857.9, 54.6) um is where the fifth pass's M4.W.3 markers lay. The run was
stopped after 27 minutes, and the spine rule was given the single width on M4 too,
with the triple width on M6 and double width on M7 (commit ``eb22e1b``), so that no
wide M4 or M5 wire meets a pin.

Slice: post-route repair tried, and kept as a timing check only
---------------------------------------------------------------

The fifth pass's slice missed hold by 4.5 ps at FF and had three slew misses on the
extracted wires, with both met at global route. A post-route repair stage written like
the tile's (``flow/slice/route_repair.tcl`` at commit ``b12e01f``: every wire dropped,
a new global route, repair on the extracted parasitics, a new detailed route) was tried
on the routed slice of the single-width attempt (commit ``4a3fa8e``), in a folder of
its own on six processors (2,850 s)::

    Route: setup -9.3 ps, hold -34.7 ps, 0 slew and 0 load misses on the extracted routes, repairing
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 587 endpoints with hold violations.
    Hold mend: 22 delay cells inserted in all
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed
    Trim: before, groups spread 64.4 ps at ss, worst setup -314.4 ps, worst hold -12.1 ps
    Trim: 278 data-path cells swapped, setup -314.4 to -29.3 ps, hold -12.1 to -11.9 ps

Hold went from -34.7 ps to -12.1 ps, but setup from -9.3 ps to -314.4 ps. The worst
path after it runs from ``east_in_flit[68]`` through a hold buffer that the repair
added, ``hold13433`` (HB4xp67), which drives 15.9 fF at a 370.8 ps edge and takes
249.9 ps. Once the wires are dropped, the resizer times every net without wires
(EST-0027), so neither its setup view nor the hold mend's setup guard sees the wire
that such a buffer will drive. The stage was therefore cut back to a timing check
(commit ``53c8c16``): it times the routed slice on its extracted wires, writes the
figures and worst paths to ``route_repair/``, and passes the routed database on
unchanged. Hold is repaired to 20 ps at global route instead of 12 ps.

Slice routed with single width on M4
------------------------------------

``make signoff-slice-flow`` at commit ``eb22e1b`` (clock stage onwards; floorplan,
power grid and placement from the first run, whose inputs had not changed)::

    stage cts: 20231 standard cells, 3025.9 um2; setup WNS -29.7 ps, TNS -1868.0 ps, hold WNS -9.8 ps   (269 s)
    stage global_route: 22389 standard cells, 3252.4 um2; setup WNS -42.1 ps, TNS -3527.1 ps, hold WNS 6.2 ps   (700 s)
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed   (1,597 s, 14 threads, 8 iterations)
    Route: setup -22.8 ps, hold -5.1 ps, 0 slew and 0 load misses on the extracted routes, no repair at this stage
    Trim: before, groups spread 79.9 ps at ss, worst setup -22.8 ps, worst hold -5.1 ps
    Trim: model spread 8.0 ps; after 37 swaps, groups spread 8.7 ps, worst setup -22.8 ps, worst hold -43.1 ps
    Trim: dropped 37 swaps, spread 79.9 to 8.7 ps at ss
    Trim: 14 data-path cells swapped, setup -22.8 to -16.3 ps, hold -5.1 to -5.1 ps

The clock stage's figures equal the first run's, since the rule acts only on routing.
The detailed route reached 0 markers at the eighth iteration. On the extracted wires no
slew or load limit is broken (three pins were over on the fifth pass). The hold mend at
global route reached only 6.2 ps of its 20 ps, and hold on the extracted wires is
-5.1 ps, from ``rst_n`` into ``root_reset_n[1]_reg``.

The spine's groups spread over 79.9 ps on the extracted wires (58.2 ps on the fifth
pass): tiles 4 to 7 at 655.1 to 662.9 ps and tiles 0 to 3 at 634.1 to 638.4 ps, the
core leaves from 583.1 ps (``core_spine0100_clk``) to 655.1 ps (``core_spine1010_clk``).
The trim's swaps would bring them within 8.7 ps, but hold then falls to -43.1 ps,
since hold was repaired against the clocks as they were, and every swap was dropped.

The trim was changed for this (commit ``b5363b3``): where the whole set is dropped, it
takes the greedy steps one at a time in the order chosen, and keeps each only if
setup and hold stay no worse than before. Tried first on a copy of this routed
database (one processor) and then in the flow::

    Trim: step by step, 38 of 51 steps taken on 32 buffers (8 refused), groups spread 53.4 ps,
          worst setup -22.8 ps, worst hold -2.6 ps, kept
    Trim: 12 data-path cells swapped, setup -22.8 to -15.3 ps, hold -2.6 to -2.6 ps   (279 s)
    stage final: 22389 standard cells, 3252.4 um2; setup WNS -15.3 ps, TNS -129.0 ps, hold WNS -2.6 ps

The copy and the flow gave the same figures. The trim's run on the copy made its
own stamp stale in the main build while the slice's scripts were about to start, so
that make began the trim again there; it was stopped, the slice's first sign-off
run (on the unchanged database) was stopped with it, and the slice's trim, final
stage, views, sign-off and scripts were run again at commit ``b5363b3``.

The worst setup paths of the final stage all run from the slice's ``local_in_flit``
ports into the tiles' ``local_in_flit`` pins: the port budget of 500 ps counts from
the slice's mean register clock arrival (608.7 ps), while tile 1's clock pin is
reached at 304.2 ps and its registers about 256.6 ps later, 48 ps before that mean,
so the input reaches the tile about 568 ps after the tile's own mean clock arrival,
against its 550 ps budget. The spine's residual spread is therefore what costs these
paths.

Sign-off of the slice
---------------------

``signoff run signoff/navelwort_slice.toml -j 8 --record`` at commit ``b5363b3``
(1,551 s, beside the slice's scripts)::

    fail pending/slew/*: nothing fails under the pending row navelwort_slice:electrical:slew/*: remove the row
    fail setup/func/SS: -0.008457 ns (at least 0), local_in_flit[72] to gen_tile[1].u_tile/local_in_flit[0];
         7 of 11307 endpoints miss, by 0.03492 ns in all
    fail hold/func/SS: -0.003984 ns (at least 0), west_in_flit[70] to
         u_west_gateway.gen_vc[2].gen_slot[1].flit[70]_reg/D; 3 of 11307 endpoints miss
    fail hold/func/FF: -0.001633 ns (at least 0), west_in_flit[70] to ...flit[70]_reg/D; 5 of 11307 endpoints miss
    fail hold/shift/SS, hold/capture/SS: -0.002859 ns, the same path
    fail pending/rule/M4.W.3: nothing fails under the pending row navelwort_slice:drc:rule/M4.W.3: remove the row
    fail pending/rule/M6.W.3: nothing fails under the pending row navelwort_slice:drc:rule/M6.W.3: remove the row
    fail levels router_tile: build/signoff/router_tile/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL navelwort_slice (not signed off): 26 passed; failed: drc, slack, electrical; open: levels

The width faults and the slew misses are gone: the drc and electrical groups failed
only on their three pending rows, which were removed after the run. The run was then
repeated with the new pending list (``signoff run signoff/navelwort_slice.toml -j 8
--record``, about 32 minutes)::

    OPEN  slack    fail setup/func/SS: -0.008457 ns, local_in_flit[72] to gen_tile[1].u_tile/local_in_flit[0]
    OPEN  levels   fail router_tile: build/signoff/router_tile/report.json says OPEN
    SIGNOFF OPEN navelwort_slice (not signed off): 28 passed; open: slack, levels

 What fails is
setup, -8.457 ps on 7 endpoints (the local ports into the tiles, above), and hold,
-3.984 ps at SS and -1.633 ps at FF on link inputs into the west gateway's slots. The
hold row was rewritten and a setup row added. Figures of the run: IR drop 1.759%
(12.313 mV, within the slice's 2% share; 1.378% on the fifth pass), clock skew
143.6 ps and port skew 39.6 ps as the command measures them (its clocks check passes),
clock slew 52.1 ps, 0 DRC markers outside the stock rules, die 98,251 um2, power
109.5 mW. The bench, coverage, mutants, gate-level runs, LVS, equivalence, grid,
IR and macro views pass.

Project scripts on the final netlists
-------------------------------------

================================  ==================================  ==================================
Script                            Fifth pass                          Sixth pass
================================  ==================================  ==================================
Flat timing, func SS setup        -39.1 ps (78 endpoints)             -35.9 ps (193 endpoints)
Flat timing, func hold SS / FF    -5.7 / -4.5 ps                      -13.8 / -3.8 ps
Flat timing, shift hold SS / FF   +0.2 / -3.9 ps                      +3.2 / -0.0 ps
Flat timing, capture hold SS/FF   -8.2 / -6.6 ps                      -12.7 / -3.8 ps
Core clock skew at SS / FF        171.4 / 91.5 ps                     173.5 / 97.2 ps
Idle power share                  18.39% (17.242 mW)                  18.45% (17.251 mW)
Partial-load power share          43.16% (40.465 mW)                  43.21% (40.404 mW)
Full load                         93.748 mW                           93.501 mW
Slice scan shift                  8 chains flush (169 s)              8 chains of 6,498 to 6,505 flops flush (184 s)
Slice gated flops, SLVT share     98.87%, 3.14%                       98.87%, 3.89%
================================  ==================================  ==================================

(``signoff_times.log``: power 923 s, flat timing with skew 1,480 s, slice scan shift
184 s.) The flat timing's worst setup paths start at ``tile_request_address[33]_reg``,
at tile 3's lockup latch ``scan_lockup_2`` and at the local ports (the first path of
each group in ``build/flat_timing/run/reports/func_ss.rpt``).

A cause of the difference between flat timing and the slice's sign-off was found by
reading the tile's views: every setup and hold arc of ``router_tile_ss.lib`` is a
scalar (for example ``rst_n``: setup 390.3 ps rise, hold 41.5 ps rise), taken at an
ideal input edge, since the views are written without a driving cell (the clock
port's driver would otherwise enter every arc). A slow edge at a tile pin then costs
time inside the tile that the slice's timing does not see: on the fifth pass, tile
0's reset pin was driven by an ``INVx1`` at a 161 ps edge, and flat timing showed
that path 41 ps worse than the slice did. A fix (views taken at the slew limit that
the slice then keeps at the tiles' inputs, as a ``max_transition`` on the view's
pins, since OpenSTA's ``set_max_transition`` takes no pins) was not made.

Hand-off views and release runs
-------------------------------

``make handoff-collect`` on these databases: ``handoff: PASS 16 views and MANIFEST in
build/handoff``.

``signoff run signoff/router_tile.toml --release -j 3`` (own output folder, moved out
of ``build/signoff`` afterwards so that the slice's levels check reads the full run)::

    SIGNOFF FAIL router_tile (not signed off): 27 passed; failed: slack

``signoff run signoff/navelwort_slice.toml --release -j 8`` (own output folder, started
before the three stale pending rows were removed, about 32 minutes)::

    fail pending/slew/*: nothing fails under the pending row ...: remove the row
    fail setup/func/SS: -0.008457 ns, local_in_flit[72] to gen_tile[1].u_tile/local_in_flit[0]
    fail hold/func/SS: -0.003984 ns, west_in_flit[70] to u_west_gateway.gen_vc[2].gen_slot[1].flit[70]_reg/D
    fail pending/rule/M4.W.3, pending/rule/M6.W.3: nothing fails under the pending row: remove the row
    fail levels router_tile: /var/cache/navelwort/release_tile6/report.json says FAIL
    SIGNOFF FAIL navelwort_slice (not signed off): 27 passed; failed: drc, slack, electrical, levels

Its levels check read the tile's release report in the folder it had been moved to,
the newest tile report on the machine, not the full run's: the command picks the
newest report wherever it lies. Either tile report is not a pass.

A clean-clone CI run (``.ci/run`` with an empty HOME on processors 0 to 6, at the
commit of this record's first version) passed: ``check: every CI check passes``,
in about 12 minutes (02:39 to 02:51 on this machine).

Weaknesses seen and left
------------------------

- The tile's post-route repair times without wires once it has dropped them
  (EST-0027), as the slice's trial did; on this pass the ECO recovered what it lost.
- Hold is repaired at FF only in the flow; the slice's sign-off misses hold at SS
  and TT on link inputs.
- Hold is repaired against clocks that the trim then moves, so the trim cannot
  balance the spine fully without breaking hold.
- The tile's views carry no input slew dependence (above).
- The idle and partial-load power shares need the clock-gating redesign, not made.
