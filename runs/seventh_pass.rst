Seventh pass: post-route repair on the new route, hold ECO, and a wide-clone trial
===================================================================================

This record holds two trials on copies of the sixth pass's routed tile (run record
"Sixth pass: the tile at a 550 ps local budget and the slice on it"), each run with the
tile flow's scripts at four threads in a build folder of its own, and the clean rebuild
that followed them (section "Clean rebuild" below).

Trial T0: post-route repair timed on the new route, and a hold ECO
-------------------------------------------------------------------

Cause read in the sixth pass's log: the post-route repair drops every wire, routes
globally again and repairs, but it never estimated parasitics from that route, so the
resizer timed every net by wire load models (``[WARNING EST-0027] no estimated
parasitics. Using wire load models.``). Its swaps then took setup from -25.3 to
-141.4 ps, and the ECO had to win it all back.

Fixes tried (now committed in ``flow/tile/route_repair.tcl``, ``flow/common/vt_eco.tcl``
and ``flow/tile/eco.tcl``):

- ``estimate_parasitics -global_routing`` after the repair's global route;
- after the ECO's setup rounds, ``vt_eco::run_hold``: cells on the failing hold paths go
  to the next slower threshold flavour, each swap kept only if worst or total hold slack
  gains and worst setup stays no worse than before (or than zero);
- the setup rounds also take the capturing register of each failing path as a
  candidate, since a faster flavour has a shorter setup time. Whether this changed any
  swap in T0 was not read from the log before the machine was replaced; the worst
  path's capturing register stayed an RVT ``SDFHx1``.

Results, from the stage logs of the trial (sixth pass's detailed route as input):

==========================================  ==================  ==================
Tile                                        Sixth pass          T0
==========================================  ==================  ==================
Setup after the repair, GR estimates        not estimated       -11.0 ps
Setup after the repair, extracted           -141.4 ps           -17.4 ps
Hold after the repair, extracted            3.3 ps              -2.5 ps
Route repair wall time                      1,414 s (8 thr.)    2,854 s (4 thr.)
ECO setup rounds                            -3.3 ps, 51 swaps   -1.8 ps, 40 swaps
ECO hold rounds                             not run             -2.5 to +2.8 ps, 4 swaps
Final setup WNS / TNS (flow's timer)        -3.3 / -6.0 ps      -1.8 / -1.8 ps
Final hold                                  3.4 ps              2.8 ps
Cells                                       28,946              28,836
SLVT share                                  20.7%               20.6%
Cell area                                   4,583.7 um2         4,572.4 um2
Utilization                                 55.5%               55.3%
Register clock skew at SS                   46.7 ps             47.0 ps
==========================================  ==================  ==================

The worst path is unchanged in kind: ``local_in_flit[0]`` to
``u_local_input.gen_vc[1].gen_slot[0].code[1]_reg``, the local port's first-stage
decode behind the route-table lookup, every data cell already SLVT. Its capturing
register is clocked at 211.1 ps against the 256.2 ps from which the port budget counts
(the register nearest the mean clock arrival), so the path loses about 45 ps to the
tree. Threshold swaps cannot recover that; a later clock on those registers, or a
shorter lookup, can. Sign-off was not run on T0, since the machine that held it was
replaced before the tile's views were written.

Trial T1: wider clock-gate clones (not kept)
--------------------------------------------

Each clock gate's clock pin loads the always-running tree about four times as much as a
flop's, so fewer, larger clones lower the idle floor. Rule tried: where a gate's enable
has at least 150 ps of setup slack before the tree, its clones take up to 32 registers
within 25 um, instead of 16 within 20 um. 248 of the tile's 256 gate groups qualified,
and the tile had 403 gates instead of 546. The change was a patch to the clone split and
the tile's clock stage; it was not committed.

=====================================  ==================  ==================
Tile                                   Sixth pass / T0     T1
=====================================  ==================  ==================
Clock gates                            546                 403
Clock stage: setup WNS                 -22.0 ps            -22.8 ps
Clock stage: register skew at SS       36.3 ps             54.9 ps
Global route: setup WNS / TNS          -22.8 / -2,811 ps   -23.3 / -2,142 ps
Global route: register skew at SS      not recorded        57.9 ps
Extracted after detailed route         -25.3 ps            -28.1 ps, 46 slew misses
After route repair                     -17.4 ps (T0)       -14.2 ps, hold 5.9 ps
Final setup WNS / TNS                  -1.8 / -1.8 ps (T0) -14.2 / -118.9 ps
Register clock skew at SS (final)      47.0 ps (T0)        56.5 ps
Utilization                            55.3% (T0)          55.0%
Clock group power at TT (see below)    5.131 mW            4.564 mW (-11%)
=====================================  ==================  ==================

The clock group figures come from ``report_power`` at TT with every clock toggling, on
each trial's final database and extracted parasitics (a scratch script, not kept):
internal power 1.537 to 1.183 mW and switching power 3.594 to 3.381 mW per tile. Over
eight tiles that would take about 4 mW off the slice's idle power, an estimate only:
the slice was not built on T1.

T1's ECO could not improve on -14.2 ps. The worst path is again the local port's
lookup, ``local_in_flit[1]`` into a slot's code register, now captured at 208.1 ps
against a reference of 272.7 ps: the larger clones have a wider spread of gate delays,
which raises the mean arrival from which the port budget counts, while the lookup's code
registers stay on small, early clones. The rule was not kept. A design review of it
(rows R26 to R30 of the design review) reached the same cause from the plan alone.

Clean rebuild
-------------

The machine that held T0 and T1 was replaced, and every build result with it. The
project was rebuilt with ``make signoff`` from an empty build folder, in a clean clone,
started at commit ``4f6cd72`` (T0's changes) with eight threads pinned to processors 7
to 14 for the flows. Four commits reached the clone while the run was on, each before
make reached the stages that read it (a stage's inputs are hashed when make reaches
it): ``5a38493`` (the slice trim's hold mend), ``db08f35`` (the tile ECO's input margin
and capturing registers in the hold rounds), ``e405aa6`` (swap lists written as Tcl
lists) and ``82fea27`` (the slice's SRAM clock gates beside their pins). make was
stopped and started again for each of the last three; every stage that had finished
was kept, since its inputs had not changed.

Tile
~~~~

Stage wall times from the make log (eight threads)::

    tile-synth 32 s, tile-floorplan 20 s, tile-pdn 38 s, tile-global-place 125 s, tile-scan 19 s,
    tile-place 244 s, tile-cts 498 s, tile-global-route 374 s, tile-detail-route 1,418 s,
    tile-route-repair 1,811 s, tile-eco 1,046 s (choice) and 12 s (apply), tile-final 52 s,
    tile-abstract 33 to 37 s a corner (three corners side by side)

    tile-cts:          setup WNS -22.0 ps, hold 8.4 ps, skew 36.3 ps at SS
    tile-global-route: setup WNS -22.0 ps, hold 1.1 ps, skew 41.3 ps at SS, no overflow
    tile-detail-route: 0 router markers, 0 nets breaking antenna rules
    Route: setup -28.9 ps, hold -4.4 ps, 0 slew and 0 load misses on the extracted routes, repairing
      (repair on the new global route: WNS -25.7 to -10.5 ps, 910 cells resized, 908 of them thresholds;
       hold -1.2 to +1.4 ps, 5 cells)
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

The ECO on the extracted routes of the repaired tile (``build/router_tile/eco/eco.log``)::

    ECO: setup -26.0 ps, hold -3.2 ps on the extracted routes
    ECO: round 1, 270 candidates, 52 swapped, setup 0.1 ps, hold -3.2 ps
    ECO: round 2, 72 candidates, 8 swapped, setup 1.0 ps, hold -3.1 ps
    ECO: round 3, 52 candidates, 6 swapped, setup 1.8 ps, hold -3.1 ps
    ECO: round 4, 21 candidates, 3 swapped, setup 2.0 ps, hold -3.1 ps
    ECO-inputs: round 1, 204 candidates, 62 swapped, worst from the start points 4.7 ps
                (shortfall 7.9 ps against 10.0), setup 2.2 ps, hold -3.1 ps
    ECO-inputs: round 2, 0 candidates, 0 swapped
    ECO: hold round 1, 13 candidates, 2 swapped, setup 2.2 ps, hold -1.1 ps
    ECO: hold round 2, 12 candidates, 1 swapped, setup 2.2 ps, hold 0.8 ps
    ECO: hold round 3, 12 candidates, 1 swapped, setup 2.2 ps, hold 1.0 ps
    ECO: hold round 4, 12 candidates, 2 swapped, setup 2.2 ps, hold 4.0 ps
    ECO: 137 cells swapped, setup -26.0 to 2.2 ps, hold -3.2 to 4.0 ps

The capturing registers are what changed the outcome. On the worst path of the clock
stage, ``local_in_flit[2]`` into ``u_local_input.gen_vc[1].gen_slot[0].code[1]_reg``,
the RVT ``SDFHx1`` takes 36.9 ps of setup time for a rising input at SS; in LVT it
takes 19.4 ps, and that swap alone took the path from -16.8 to +11.5 ps on the clock
stage's database (a probe on processors 0 to 3). The first attempt at this stage stopped
in the apply step (``ECO: east_out_flit[54]_reg is not a SDFHx1_ASAP7_75t_R in the
routed database``): the swap list was written with a plain join, which dropped the
register names' escaped brackets. The lists are now written as Tcl lists, at both
levels (commit ``e405aa6``).

Final database (``build/router_tile/final/summary.rpt``)::

    cells          28848 (flops 6039, lockup latches 8, clock gates 546, taps 1186)
    flavours       RVT 17140, LVT 5690, SLVT 6018 (20.9% SLVT)
    cell area      4573.6 um2
    utilization    55.3% (cells and taps over the core)
    setup WNS      2.2 ps      hold WNS 4.4 ps
    clock at SS   231.0 to 277.0 ps, mean 256.5 ps, skew 46.0 ps
    clock at FF   102.9 to 126.6 ps, mean 115.4 ps, skew 23.7 ps

The worst setup path is now inside the tile: ``slice_row[3]_reg`` into
``east_out_flit[44]_reg`` at +2.2 ps, the route computation that led at global route
on the sixth pass.

Tile sign-off
~~~~~~~~~~~~~

``signoff run signoff/router_tile.toml -j 4 --record`` (1,560 s, beside the slice's
flow)::

    FAIL  slack        45 of 46 items passed
          fail pending/setup/func/SS: nothing fails under the pending row
          router_tile:slack:setup/func/SS: remove the row
    SIGNOFF FAIL router_tile (not signed off): 25 passed; failed: slack

Every check passed; the one failure is the pending row of the sixth pass's setup miss,
which had nothing left to cover: setup +2.239 ps at SS (func), hold +4.403 ps at FF
(func), clock skew 43.6 ps, port skew 23.6 ps, clock slew 52.9 ps, IR drop 0.294%
(2.061 mV), power 10.798 mW, 0 DRC faults. The row was removed (commit ``806a0ed``) and
``make signoff`` ran the tile's sign-off again (1,656 s, beside the slice's flow)::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS router_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
      faults, record

The router tile is signed off. ``make metric-shares`` still fails on utilization
(55.33% against the 54% target), which sign-off does not judge.

================================  ==================  ==================
Tile                              Sixth pass          Seventh pass
================================  ==================  ==================
Setup at sign-off (func SS)       -2.729 ps (3)       +2.239 ps
Hold at sign-off (func FF)        +4.220 ps           +4.403 ps
Cells                             28,946              28,848
SLVT share                        20.7%               20.9%
Cell area                         4,583.7 um2         4,573.6 um2
Utilization (metric-shares)       55.45%              55.33%
Clock skew at sign-off            44.1 ps             43.6 ps
IR drop                           0.294%              0.294%
Power at sign-off (TT)            10.805 mW           10.798 mW
================================  ==================  ==================

Slice, first attempt: the SRAM clock gates 43 um from their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new tile the slice's clock stage gave setup -30.6 ps (TNS -1,034.9 ps) and hold
-19.7 ps, and its global route (1,080 s) setup -18.3 ps (TNS -58.1 ps) and hold
-34.5 ps, against -42.1 ps and +6.2 ps on the sixth pass. The hold mend stopped with
34 endpoints under its 20 ps aim that had no load pin with setup room, all at the SRAMs::

    Hold mend: round 4, 35 endpoints under 20 ps, 0 load pins chosen, 1 earlier cells to enlarge,
      34 with no pin that has setup slack (u_east_sram.u_macro/addr_in[7], u_east_sram.u_macro/addr_in[0], ...)

The worst hold path, read with its clocks at FF: ``east_in_valid`` (budget counted from
``u_west_gateway.entry_valid[112]_reg``, clocked at 333.7 ps) through six gates into
``u_east_sram.u_macro/addr_in[7]``, whose clock pin is reached at 451.6 ps: 23.5 ps
through its ``ICGx5`` gate and then 43.3 ps of wire with a 101 ps edge. At SS the same
wire takes 43.0 ps, since one set of RC rules serves both corners, while the cells
take about twice as long, so the SRAM is clocked 19 ps before the reference at SS and
118 ps after it at FF. Both SRAMs' gates stood about 43 um below the clock pins, at
the macros' lower corners (east gate at (872.4, 62.9) um, pin at (871.3, 106.0) um;
west gate at (16.5, 62.6) um, pin at (19.1, 106.0) um).

Fix (commit ``82fea27``): the clock stage places each SRAM's clock gate beside the
SRAM's clock pin, 4.0 um off the pin edge, outside the band kept free for the pins.
Judged at the clock stage on this pass's placement (4 threads, a folder of its own):

==========================  =====================  =====================
Slice clock stage           Gates below the SRAMs  Gates beside the pins
==========================  =====================  =====================
Setup WNS                   -30.6 ps               -18.2 ps
Setup TNS                   -1,034.9 ps            -1,012.8 ps
Hold WNS                    -19.7 ps               +4.6 ps
==========================  =====================  =====================

The slice's run was stopped during its detailed route and started again from its clock
stage with the fix.

Slice with the SRAM clock gates beside their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage wall times (eight threads, fourteen for the detailed route; floorplan 14 s, power
grid 78 s and placement 119 s from the first attempt, whose inputs had not changed)::

    Slice: cts took 259.32 s           setup WNS -18.2 ps, TNS -1012.8 ps, hold WNS 4.6 ps
    Slice: global_route took 851.42 s  setup WNS -31.3 ps, TNS -190.4 ps, hold WNS -19.8 ps, no overflow
    Slice: detail_route took 1765.88 s Route: 0 router markers, 0 nets breaking antenna rules, every net routed
    Slice: route_repair took 46.47 s   Route: setup -52.7 ps, hold -4.0 ps, 0 slew and 0 load misses on the
                                       extracted routes, no repair at this stage
    Slice: trim took 288.38 s
    Slice: final took 51.94 s          setup WNS -3.7 ps, TNS -29.7 ps, hold WNS 3.3 ps

At global route the SRAMs' address pins still missed hold (-17.9 ps on
``u_east_sram.u_macro/addr_in[5]`` after the repair), and the worst setup path ran
from ``east_in_flit[67]`` into the east SRAM (-31.3 ps): with the gate beside its pin
the SRAM is clocked 46 ps before the reference register at SS (614.4 against
660.2 ps), and still after it at FF. The spines are balanced at SS with delay cells,
which speed up at FF, while the SRAMs' branches are longer in wire, which does not; one
corner's balance does not hold at the other. This is the core clock skew that the
closure plan lists, and it is left open.

The trim on the extracted routes::

    Trim: before, groups spread 69.9 ps at ss, worst setup -52.7 ps, worst hold -4.0 ps
    Trim: model spread 5.1 ps; after 54 swaps, groups spread 8.9 ps, worst setup -43.4 ps, worst hold -3.2 ps
    Trim: kept 54 swaps, spread 69.9 to 8.9 ps at ss
    Trim: 30 data-path cells swapped, setup -43.4 to -3.7 ps, hold -3.2 to -3.2 ps
    Trim: 4 data-path cells slowed, hold -3.2 to 3.3 ps, setup -3.7 ps

For the first time the trim kept its whole set of spine swaps (the fifth and sixth
passes dropped it for hold), and the new hold step (``vt_eco::run_hold``) took the last
hold misses from -3.2 to +3.3 ps with four cells, setup held at -3.7 ps.

The worst setup paths of the final stage run from the slice's ``local_in_flit`` ports
into tiles 3 to 7 (-3.7 ps on ``local_in_flit[427]`` into tile 5) and from
``east_in_flit[67]`` into the east SRAM (-2.9 ps). On the first, the budget counts from
566.1 ps (the reference register's late arrival with the 5% derate), the tile's clock
pin is reached at 267.9 ps (early), and the tile's view asks 144.3 ps of setup from its
pin: the input reaches the tile about 573 ps after the tile's own mean register arrival,
against the 550 ps that the tile's budget gives plus the 4.7 ps or more that the tile's
ECO left on its input paths. With no common clock path between the port's reference and
the capture, the derate costs about 5% of the insertion delay at each end.

Slice sign-off
~~~~~~~~~~~~~~

``make signoff``'s slice run (``signoff run signoff/navelwort_slice.toml -j 8 --record``,
1,846 s)::

    FAIL  slack        53 of 55 items passed
          fail pending/hold/*: nothing fails under the pending row navelwort_slice:slack:hold/*: remove the row
          fail setup/func/SS: -0.008574 ns (at least 0), local_in_flit[427] to gen_tile[5].u_tile/local_in_flit[67];
          53 of 11319 endpoints miss, by 0.2302 ns in all
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.0154 % (at most 2), 14.1 mV at output3509 (63.855, 11.88)
    FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M2: 1 in build/signoff/navelwort_slice/routing/violations.txt: net12536 at 419.571 10.863 um
    FAIL  drc          3 of 4 items passed
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (419.57, 10.86) in navelwort_slice
    SIGNOFF FAIL navelwort_slice (not signed off): 25 passed; failed: routing, ir, drc, slack

Hold now meets in every mode and corner (+8.32 ps func FF, +5.154 ps shift and capture
FF), so its pending row went. The setup miss, the VSS drop and the one M2 marker were
written into ``signoff/pending`` with what is known of their causes (commit
``f6384ca``), and the run was repeated at that commit::

    SIGNOFF OPEN navelwort_slice (not signed off): 25 passed; open: routing, ir, drc, slack

The release runs (``--release``, each with its own ``--out``):
``SIGNOFF PASS router_tile: 27 passed`` and ``SIGNOFF FAIL navelwort_slice (not signed
off): 26 passed; failed: routing, ir, drc, slack``.

Project scripts on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same ``make signoff`` (``build/signoff_times.log``: power 1,069 s, flat timing
with skew 1,730 s, slice scan shift 189 s, tile scan shift 53 s):

- power at TT: full load 93.5152 mW, partial 40.4450 mW (43.25%), idle 17.3031 mW
  (18.50%), against 35% and 15%: not met;
- flat timing: func setup -47.0 ps at SS (128 endpoints, worst
  ``tile_request_address[36]_reg`` into ``gen_tile[3].u_tile/cfg_rsp_rdata[0]_reg``,
  through an ``INVx2`` with a 145.6 ps edge at the tile pin), capture hold -1.1 ps at
  FF (2 endpoints); func hold +17.3 ps (SS) and +2.7 ps (FF), shift and the rest met;
- core clock skew 146.7 ps at SS (78.9 ps at FF), earliest
  ``u_east_gateway.entry_rst_n_reg`` at 433.8 ps, latest ``u_west_sram.u_macro/clk`` at
  580.5 ps (173.5 ps on the sixth pass);
- shares: tile utilization 55.33% (FAIL against 54%), SLVT 20.86%, gated flops 99.97%;
  the slice's shares pass;
- scan shift: all eight chains flush at both levels (slice: 6,498 to 6,505 flops,
  13,042 cycles);
- four-state check after reset: no unknown control output.

``make handoff-collect`` then gave ``handoff: PASS 16 views and MANIFEST in
build/handoff``.

What was seen and left alone: the slice's setup miss needs more room on the tiles'
local input paths than the tile ECO's 10 ps (or a shorter slice insertion delay); the
corner-spacing marker needs a slice post-route stage that routes again; the rise of the
VSS drop from 1.759% to 2.0154% on an unchanged grid was not diagnosed; the SRAMs'
clock balance differs between SS and FF because the spines are balanced with delay
cells at SS.
