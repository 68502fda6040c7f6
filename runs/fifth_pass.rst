Fifth pass: the tile without dummy loads, the slice routed on it, and both sign-offs
====================================================================================

What was run
------------

``make signoff`` from an empty build folder, started at commit ``0af858c`` on a
machine with no build cache, eight threads pinned to processors 7 to 14 for the
flows. Against the fourth pass (run record "Tile, fourth pass, and the slice on it to
global route") the tile has two changes:

- the clock tree is built with ``-dont_use_dummy_load`` (run record "Tile clock tree
  without dummy loads");
- the post-route repair also runs on slew and load misses, with ``repair_design
  -slew_margin 10 -cap_margin 10`` on the extracted wires ahead of its setup repair.

Commit ``24735c9`` (a time budget for the threshold-swap ECO, which the tile's call
does not set) landed while the run was placing the tile; its stages read it, since a
stage's inputs are hashed when make reaches it.

The slice flow of that run stopped at global routing (below). It was started again
with ``make signoff-slice-flow`` at commit ``13ae94f`` after the fix, on the same
processors, and the sign-off runs and scripts followed in a second ``make
signoff`` whose flow stages were all up to date.

Tile
----

From the make log (stage wall times on this machine)::

    tile-place: done in 237 s           setup WNS -0.5 ps, hold WNS -48.0 ps, utilization 51.6%
    tile-cts: done in 448 s             setup WNS -22.2 ps, TNS -1093.1 ps, hold -15.7 ps, skew 36.3 ps at SS
    tile-global-route: done in 372 s    setup WNS -28.8 ps, TNS -5271.6 ps, hold 4.9 ps, no overflow
    tile-detail-route: done in 1425 s   0 router markers, 0 antenna faults
    Route: setup -40.5 ps, hold -1.3 ps, 0 slew and 0 load misses on the extracted routes, repairing
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed   (1448 s)
    ECO: 40 cells swapped, setup -30.6 to -18.2 ps, hold 0.2 to 0.2 ps       (171 s)
    final: cells 28965, 21.7% SLVT, cell area 4589.7 um2, utilization 55.5%, setup WNS -18.2 ps,
           TNS -189.0 ps, hold 0.2 ps, clock at SS 231.3 to 276.1 ps, mean 256.3 ps, skew 44.8 ps

``signoff-tile-flow`` took 4,380 s including the three timing views. The clock stage
gave the trial's figures to the tenth of a picosecond (same database, same change).

``signoff run signoff/router_tile.toml -j 4 --record`` (1,451 s, beside the slice's
global route and detailed route)::

    fail setup/func/SS: -0.01789 ns (at least 0), local_in_flit[2] to
         u_local_input.gen_vc[1].gen_slot[0].code[1]_reg/D; 23 of 12632 endpoints miss, by 0.1814 ns in all
    pass output_setup/func/SS 0.013109 ns, scan_lockup_2/Q to scan_out[2]
    pass hold/func/FF 0.000739 ns, local_in_flit[68] to u_local_input.write_pointer[0][1]_reg/D
    pass slew/func/SS 0 pins over; worst u_route_table.gen_tenant[0].gen_column[24].u_entry_gate.u_icg/SE 0.3072 ns
    pass capacitance/func/FF 0 pins over; worst hold_mend157412068/Y 17.54 fF (at most 23.04)
    SIGNOFF FAIL router_tile (not signed off): 25 passed; failed: slack, electrical

Both failed groups failed on the setup miss and on four pending rows that nothing
failed under any more (output setup, hold, slew and load): those rows were removed.
The setup row stays, with this figure. With the rows removed, the tile's only miss is
the local port's first-stage decode, the route-table lookup behind ``local_in_flit``
(destination column) into the slot's ``code`` and ``turn`` registers: 570 ps of input
budget leave about 337 ps, and the lookup with its buffering takes about 349 ps at
global route (``input130`` to ``place7291``, nine buffers and six gates), all SLVT.
Other figures of the run: IR drop 0.294% (2.058 mV), clock slew 52.6 ps, skew 42.2 ps,
port skew 23.1 ps, power 10.845 mW, utilisation 55.52%.

``make metric-shares``: ``Shares: FAIL utilization 55.52% is over the 54% target``
(55.72% on the fourth pass). The scan shift of the final netlist flushes all eight
chains (``metric-scan-tile``, 55 s).

==============================  ==================  ==================
Tile                            Fourth pass         Fifth pass
==============================  ==================  ==================
Dummy loads                     99                  0
Cells, final                    29,160              28,965
Setup at sign-off (func SS)     -18.317 ps          -17.890 ps
Output setup (func SS)          -4.356 ps           +13.109 ps
Hold at sign-off (func FF)      -1.627 ps           +0.739 ps
Slew misses                     29 (0.371 ns)       0 (0.3072 ns)
Load misses                     1 (23.2 fF)         0 (17.54 fF)
Utilization                     55.72%              55.52%
==============================  ==================  ==================

Slice global route: the fourth pass's overflow found
----------------------------------------------------

The slice's global route of the first ``make signoff`` stopped at its second route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (532, 18) usage=65454 limit=3300

The first route of that stage had no overflow (M6 at 9.14%). The gcell (532, 18) lies
at 303.2 um by 10.3 um, in the south strip under tile 2, 5 um west of the gcell that
overflowed in the fourth pass (308.4 um by 10.3 um, usage 99 against 21). The cells
within 2 um of it, read from the clock stage's database, are the core spine leaf
``core_spine0101_clk`` with its buffers, its clock gate and the configuration
registers of tile 2; the nets there include ``core_spine0101_clk`` and
``core_spine0101_clk_regs`` under the spine's non-default rule and the tree's root
nets under the tree builder's own rules. A usage of 65454 is a negative count
(65536 - 82). The stage opened the router's incremental mode after repair, so the
router saw the legalization's moves but not repair's changes, and its second route
then freed usage it had never counted. The same slice run on the tile's clock-stage
views (a diagnosis in a separate folder) routed without overflow at the first route.

Fix: a full global route after repair and legalization in place of the incremental
one (``flow/slice/global_route.tcl``); it takes about half a minute at this size.
The stage then passed::

    Route: global routing without overflow
    stage global_route: 21659 standard cells, 3177.9 um2 (taps, fill and macros excluded)
    setup WNS -4.0 ps, TNS -5.8 ps, hold WNS 6.7 ps
    Slice: global_route took 462.95 s

Slice detailed route: the spine rule's width on M5
--------------------------------------------------

The detailed route on that global route (14 threads) went from 10,868 markers after
its first pass to 52 after the fourth and then stayed at 48 for three iterations
(``drc.rpt-12.rpt``)::

    48 violation type: Rect Only
       srcs: net:core_spine1101_clk   bbox = (727.4880, 10.3200) - (727.5120, 10.3470) on Layer M5
       srcs: net:tile_spine100_clk    bbox = (496.4160, 12.8610) - (496.4400, 12.9090) on Layer M5
       ...

Every marker is on a spine net, on M5, three to a point, and the points lie at the
tiles' clock pins (y = 12.96 um, the tiles' south edge) and at the core leaves'
buffers in the strip. The spine rule of commit ``6401453`` doubled the width on M4 to
M7 (it had not been detailed-routed before this pass); on M5, where the spines reach
those pins, a double-width wire joins the narrower pin or via in an L, which the
layer's ``LEF58_RECTONLY`` property of the kit's technology LEF forbids. The run was
stopped after 58 minutes.

Fix: the rule keeps the single width on M5 and the double width on M4, M6 and M7,
with triple spacing on M4 to M7 as before (read back from the database: M4 48/72,
M5 24/72, M6 and M7 64/96 nm width/spacing). The spacing is what keeps other wires
off the spines' tracks. The slice was run again from its clock stage.

Slice routed on the fifth-pass tile
-----------------------------------

``make signoff-slice-flow`` at commit ``966c164`` (clock stage onwards; floorplan,
power grid and placement from the first run, whose inputs had not changed), 2,435 s::

    stage cts: 20386 standard cells, 3042.1 um2; setup WNS -17.2 ps, TNS -463.8 ps, hold WNS -26.2 ps   (265 s)
    stage global_route: 21584 standard cells, 3170.5 um2; setup WNS -28.7 ps, TNS -107.8 ps, hold WNS 5.9 ps   (372 s)
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed   (1,489 s, 14 threads, 7 iterations)
    Trim: before, groups spread 58.2 ps at ss, worst setup -11.4 ps, worst hold -4.5 ps
    Trim: model spread 6.9 ps; after 38 swaps, groups spread 9.4 ps, worst setup -11.4 ps, worst hold -7.5 ps
    Trim: dropped 38 swaps, spread 58.2 to 9.4 ps at ss
    Trim: 11 data-path cells swapped, setup -11.4 to -0.9 ps, hold -4.5 to -4.5 ps   (171 s)
    stage final: 21584 standard cells, 3170.5 um2; setup WNS -0.9 ps, TNS -0.9 ps, hold WNS -4.5 ps

The detailed route with the single width on M5 reached 0 markers in 7 iterations.
The spine rule's spacing did what it was laid for: on the extracted wires the eight
tiles' clocks (pin arrival plus the tile's own mean insertion) lie within 20.8 ps of
each other (593.7 ps for tile 0 to 614.5 ps for tile 4), where the routed slice of
commit ``b9b7c3c`` had tiles 4 to 7 about 90 ps after tiles 0 to 3. The groups'
spread of 58.2 ps comes from the core leaves (570.0 ps for ``core_spine1111_clk`` to
628.2 ps for ``core_spine0010_clk``). The trim's 38 spine swaps would narrow it to
9.4 ps, but cost 3 ps of hold (-4.5 to -7.5 ps), so the trim's rule (no figure may
get worse) dropped them all; the spread stays as routed. The threshold-swap ECO on the
slice's own cells ran for the first time on a routed slice here, and took setup from
-11.4 ps to -0.9 ps with 11 swaps within its time budget.

The worst setup paths at global route, read from that stage's database with
``report_checks`` on its global-route parasitics: ``west_in_flit[68]`` into the west
SRAM's ``addr_in[4]`` (-28.7 ps; the lookup, two hold-mend cells that the SRAM's
hold needs, and the SRAM's clock gate 62 ps after the leaf), and the slice's
``local_in_flit`` ports into tiles 0 and 1 at the tile's ``local_in_flit[2]`` pin
(-7.0 ps). The second is the path whose tile side misses at the tile's own
sign-off. At the slice's sign-off (below), after the trim's swaps, the whole path
from the slice's port through the tile's lookup meets, since the slice's worst setup
slack is +1.731 ps: the slice delivers the local inputs about 20 ps before the tile's
570 ps budget assumes. A 550 ps budget would match this pass with no margin.

Sign-off of both levels
-----------------------

A second ``make signoff`` at commit ``966c164`` found every flow stage up to date and
ran both sign-offs and the project's scripts (3,657 s in all; times in
``build/signoff_times.log``: tile sign-off 2,006 s, slice sign-off 1,648 s, flat
timing 1,633 s, power 1,507 s, slice scan shift 169 s).

Tile, with the four removed rows (``signoff run signoff/router_tile.toml -j 4
--record``)::

    SIGNOFF OPEN router_tile (not signed off): 26 passed; open: slack

The only open item is the setup row above (-17.890 ps).

Slice (``signoff run signoff/navelwort_slice.toml -j 8 --record``)::

    fail pending/drop/VDD: nothing fails under the pending row navelwort_slice:ir:drop/VDD: remove the row
    fail rule/M4.W.3: 28 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         at (857.84, 54.20) in navelwort_slice, (859.56, 49.84) ... and 25 more; stock blocks have none
    fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer multiple of its minimum width'
         at (701.16, 12.82) in navelwort_slice, (701.42, 12.82), (803.36, 12.82) ... and 7 more
    fail hold/func/FF: -0.004459 ns, core_request_wdata[25]_reg/QN to tile_request_wdata[25]_reg/D;
         5 of 11313 endpoints miss
    fail hold/shift/SS: -0.001797 ns, s_axi_awvalid to u_axi.port_state[0]_reg/D; 1 of 11313 endpoints miss
    fail pending/setup/func/SS: nothing fails under the pending row navelwort_slice:slack:setup/func/SS
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
    open slew/func/SS: 3 pins over; worst u_config_bus.west_request_wdata[23]_reg/D 0.339 ns (at most 0.32)
    fail levels router_tile: build/signoff/router_tile/report.json says OPEN
    SIGNOFF FAIL navelwort_slice (not signed off): 24 passed; failed: ir, drc, slack, clocks;
         open: electrical, levels

Figures of the run: setup slack +1.731 ps (the slice's setup row is removed: the ports
into the tiles, -72.951 ps at commit ``b9b7c3c``, now meet), IR drop 1.378% (9.649 mV;
the VDD row is removed, 2.302% before), clock skew 159.4 ps and port skew 57.2 ps as
the command measures them (its clocks check passes), clock slew 48.9 ps, die
98,251 um2. The bench, coverage, mutants, gate-level runs, LVS, equivalence and macro
views pass.

The drc faults are new: they lie where the spine rule's double width runs across a
layer's direction, on M4 at the east end and on M6 under the tiles' clock pins, at an
even multiple of the minimum width. The attempt with a single-width rule is below. The
hold misses come from the routed wires (+5.9 ps at global route, -4.5 ps extracted);
the slice has no post-route repair stage as the tile has.

Project scripts on the final netlists
-------------------------------------

================================  ==================================  ==================================
Script                            Third pass (commit ``b9b7c3c``)     Fifth pass
================================  ==================================  ==================================
Flat timing, func SS setup        -114.2 ps (1,226 endpoints)         -39.1 ps (78 endpoints)
Flat timing, func hold SS / FF    -62.5 / -43.7 ps                    -5.7 / -4.5 ps
Flat timing, shift hold SS / FF   -34.9 / -37.1 ps                    +0.2 / -3.9 ps
Flat timing, capture hold SS/FF   -61.4 / -43.2 ps                    -8.2 / -6.6 ps
Idle power share                  20.25%                              18.39% (17.242 mW)
Partial-load power share          44.48%                              43.16% (40.465 mW)
Full load                         93.599 mW                           93.748 mW
Slice scan shift                  8 chains flush                      8 chains of 6,498 to 6,505 flops flush (169 s)
Slice gated flops, SLVT share     98.87%, 3.12%                       98.87%, 3.14%
Core clock skew at SS / FF        see below                           171.4 / 91.5 ps
================================  ==================================  ==================================

The worst flat setup path runs from the slice's ``tile_reset_n[0]_reg`` through an
``INVx1`` and the tile's reset buffers and hold cells into
``gen_tile[0].u_tile/gates_open_reg``.

The skew script's figure was wrong until this pass. It read the parasitics per corner
after the SDC (``read_spef -corner``), and a check added here found 227,038 drivers
without parasitics in that reading: the figure counted cell delays alone, which is
why it gave 161.9 ps with the same two registers (``east_gateway_clock_force_reg`` at
281.2 ps, ``tile_request_address[50]_reg`` at 443.1 ps) on this pass as on the third,
while flat timing of the same netlists clocks a slice register at 592 ps. The script
now reads the parasitics once for all corners ahead of the SDC, as flat timing does,
and fails when a driver with loads has none (shown failing by ``make
metric-skew-annotation-fault``, which reads the slice's SPEF in place of the tile's:
``Skew: FAIL 19913 drivers with loads lack parasitics``). Run
again on the fifth pass's netlists: 359 drivers without parasitics, all without
loads, and ``Skew: FAIL clock skew 171.4 ps is over the 100 ps limit`` (earliest
``u_east_gateway.entry_rst_n_reg`` at 427.7 ps, latest
``u_config_bus.gen_stage[0].return_rdata[4]_reg`` at 599.1 ps; 91.5 ps at FF). The
third pass's 161.9 ps is void.

``make signoff`` did not run the skew script in this run: it was a target behind flat
timing, and ``make -k`` skips a target whose prerequisite failed. The skew step now
runs in the flat-timing step after flat timing, whatever its verdict.

The power split by group (``make metric-power-groups``, three runs side by side) is in
the power report: the tiles' clock trees draw 12.134 mW in every run against 13.559 mW
on the second pass, the 1.4 mW that the dummy-load trial foresaw.

Hand-off views
--------------

``make handoff-collect`` on these databases: ``handoff: PASS 16 views and MANIFEST in
build/handoff``.

Release runs
------------

``signoff run signoff/router_tile.toml --release -j 3`` (own output folder)::

    SIGNOFF FAIL router_tile (not signed off): 27 passed; failed: slack

The slice's release run was stopped after 15 of its checks, since the slice was to be
routed again with the single-width spine rule.

Attempt: the spine rule at single width
---------------------------------------

To clear the width faults, commit ``4a3fa8e`` gave the spine rule the layers' own
width everywhere, with the same spacing, and the slice was run again from its clock
stage (``make signoff-slice-flow``, 2,610 s)::

    stage global_route: setup WNS -19.0 ps, TNS -113.0 ps, hold WNS -27.4 ps
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed   (1,538 s)
    Trim: before, groups spread 90.5 ps at ss, worst setup -9.3 ps, worst hold -34.7 ps
    Trim: model spread 8.2 ps; after 43 swaps, groups spread 11.0 ps, worst setup -26.4 ps, worst hold -16.7 ps
    Trim: dropped 43 swaps, spread 90.5 to 11.0 ps at ss
    Trim: 6 data-path cells swapped, setup -9.3 to 2.5 ps, hold -34.7 to -34.7 ps
    stage final: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS -34.7 ps

At single width the groups' clocks spread over 90.5 ps on the extracted wires (tiles
611.5 to 645.4 ps, leaves 561.2 to 651.7 ps), against 58.2 ps with the double width,
and hold fell to -34.7 ps (``core_rdata[17]_reg`` to ``core_request_address[7]_reg``
at the final stage; at global route the east link inputs into the east SRAM's address
and the east gateway's queue, -27.4 ps, which repair could not mend without setup).
The wider wires' lower resistance is what held the spine's far ends together. The
rule was therefore put back to the fifth pass's (double width on M4, M6 and M7) at
the next commit, with the width faults left open; the next attempt is a width that
is an odd multiple of the minimum on M4 and M6, or single-width segments only where
a spine crosses a layer's direction.

Its sign-off (``signoff run signoff/navelwort_slice.toml -j 14`` into a folder of its
own, not recorded in ``runs/signoff.csv``) confirms the diagnosis of the width faults
and shows the cost::

    fail pending/rule/M4.W.3: nothing fails under the pending row ...: remove the row
    fail pending/rule/M6.W.3: nothing fails under the pending row ...: remove the row
    fail pending/slew/*: nothing fails under the pending row navelwort_slice:electrical:slew/*
    fail setup/func/SS: -0.016073 ns, west_in_flit[68] to u_west_gateway.lookup_x_select[7]_reg/D; 32 endpoints
    fail hold/func/FF: -0.016852 ns, east_in_flit[1] to u_east_sram.u_macro/addr_in[1]; 18 endpoints
    fail port_skew/func/SS/clk: 0.061088 ns (at most 0.05), root_reset_n[1]_reg/CLK at 0.6041, mean 0.543
    fail levels router_tile: build/signoff/router_tile_release/report.json says FAIL
    SIGNOFF FAIL navelwort_slice (not signed off): 26 passed; failed: drc, slack, clocks, electrical, levels

No width fault and no slew miss remain, but setup, hold and port skew are worse than
with the double width. The levels check read the tile's release run, the newest tile
report on the machine, in place of its full run.
