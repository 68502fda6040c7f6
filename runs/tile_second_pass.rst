Tile, second pass
=================

The tile was built again from synthesis by ``make tile-abstract`` on the scripts of
commits ``3f33d3a`` and ``f67a7ad``, on eight threads pinned to eight processors.
Each change answers a miss of the first pass's sign-off run (run record "Router tile
sign-off run").

Changes and the lines that asked for them
-----------------------------------------

``clocks: slew/func/TT 116.17 ps (at most 60), 2471 of 6047 pins over``
    Each clock gate drove up to 20 registers directly, and the groups were cut
    along one axis, so some ran across the tile: with the same fanout of 19 the
    edge at the far pin ranged from 50 to 114 ps. Gates are now split by recursive
    cuts across the longer side into groups of at most 16 registers within 20 um,
    and sized by count (ICGx2 to 6, ICGx3 to 12, ICGx4 to 16; into 23 fF the kit's
    tables give 71, 55 and 46 ps edges for ICGx3, x4 and x5). The clock stage
    reported ``split 67 gates ... into 274 more clones`` (525 gates, was 437).

``ir: drop/VDD 0.651 % (at most 0.4) at output531 (20.925, 98.01)``
    The nine M6 straps started 0.513 um above the core, so the last stood at
    86.9 um and the north 10 um of rows were fed over M5 alone. The straps now stand
    centred, 42 M6 tracks higher (the last at 93.2 um).

``slack: hold -28.4 ps at SS, scan_in to a chain's first SI``
    With ``-min 0`` counted from the rising edge, the first flop of each chain,
    55 um from its pin, needed 92 ps of path for hold and allowed 140 ps for setup
    at SS, and hold repair found no room (``RSZ-0064``). Every tile's ``scan_in`` is
    driven by a lockup latch that opens on the falling edge, so the SDCs of all
    three modes now count its earliest arrival from the falling edge. Sign-off's
    ``sdc`` check passed the changed SDCs (29 of 29 items).

``electrical: slew/func/SS place9934/A 0.3562 ns``
    The scan enable's buffer tree was repaired to the limit on global-route
    parasitics and ended 52 ps over it after extraction; global route now repairs
    with a 20% slew margin.

``gatesim: synth/build ... lacks the RTL's ports``
    Synthesis also writes ``router_tile.bus.v`` with the RTL's bus ports, which
    the sign-off configuration names as the synthesized netlist.

Clock-tree buffers are marked don't-touch after the tree is built (the slice's
spine work found repair swapping them to SLVT). The clock gates are not marked.

Stages
------

Floorplan and placement::

    Floorplan: synthesis cell area 3411.6 um2, core 97.20 um square, die 99.36 um square
    [INFO GPL-1014] Final placement area: 4596.45 (+11.36%)
    tile-place: done in 513 s
    setup WNS      -13.6 ps      hold WNS       12.0 ps

Clock tree (``tile-cts: done in 1438 s``)::

    cells          27838 (flops 6039, lockup latches 8, clock gates 525, taps 1263)
    flavours       RVT 18655, LVT 4907, SLVT 4276 (15.4% SLVT)
    setup WNS      -12.7 ps
      scan_out:            WNS -10.5 ps, TNS -10.5 ps (lockup latches, open on the falling edge)
    hold WNS       9.5 ps
    clock at SS   231.6 to 289.5 ps, mean 275.1 ps, skew 57.9 ps

The first pass's tree had -23.9 ps of setup and 77.2 ps of skew at this point.

Global route (``tile-global-route: done in 1029 s``), no overflow::

    cells          27971 (flops 6039, lockup latches 8, clock gates 525, taps 1263)
    flavours       RVT 17998, LVT 4567, SLVT 5406 (19.3% SLVT)
    utilization    48.2% (cells and taps over the core)
    setup WNS      -19.4 ps
    setup TNS      -438.2 ps
    hold WNS       9.3 ps
    clock at SS   238.6 to 303.2 ps, mean 287.7 ps, skew 64.7 ps

Hold is met on the global routes, where the first pass left -21.1 ps.

Detailed route (``tile-detail-route: done in 3479 s``)::

    [INFO DRT-0199]   Number of violations = 0.
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

Post-route repair (stopped)
---------------------------

The post-route repair (``flow/tile/route_repair.tcl``) ran twice and was stopped
both times in its incremental route::

    Route: 22853 cells moved or resized, wires of 389 nets dropped
        Completing 30% with 413703 violations.

The first run legalized the whole placement after repair. The second held every
unchanged cell LOCKED while the 36 hold buffers and the resized cells were
legalized::

    Route: 27970 unchanged cells held in place while the repaired ones were legalized
    Route: 22683 cells moved or resized, wires of 0 nets dropped
        Completing 30% with 431775 violations.

The 22,683 are the fill cells, placed again under new positions; the nets whose
pins repair changed had lost their wires to repair already. The cause of the
markers was not found in this pass: the likeliest reading is that the
incremental global route gave guides to every net while the finished wires stayed
in place. The final stage now starts from detailed routing, and the repair is a
target of its own (``make tile-route-repair``) outside the chain.

Final (from detailed routing)
-----------------------------

::

    cells          27971 (flops 6039, lockup latches 8, clock gates 525, taps 1263)
    gated flops    100.0%
    flavours       RVT 17998, LVT 4567, SLVT 5406 (19.3% SLVT)
    cell area      4514.7 um2
    utilization    48.2% (cells and taps over the core)
    setup WNS      -10.8 ps
    setup TNS      -104.8 ps
      scan_out:            WNS -0.1 ps, TNS -0.1 ps (lockup latches, open on the falling edge)
    hold WNS       7.8 ps
    clock at SS   218.5 to 286.8 ps, mean 266.2 ps, skew 68.3 ps
    clock at FF   98.6 to 134.7 ps, mean 119.9 ps, skew 36.2 ps

against -23.7 ps, -28.5 ps and 77.2 ps in the first pass. The GDS, LEF and the
Liberty views at SS, TT and FF (one corner a session) were written from it by the
commands of ``mk/flow.mk``, started one by one outside make after the stopped repair. Its
sign-off run is in ``signoff_tile.rst``.

``make metric-shares`` on the final database::

    METRIC router_tile_clock_gated_flop_pct 99.97
    METRIC router_tile_slvt_cell_pct 19.33
    METRIC router_tile_utilization_pct 48.18

Still open
----------

- Setup -11.3 ps in sign-off on link inputs into the first-stage decode of the
  north input port, at the 430 ps budget; no repair ran after detailed routing.
- VSS drop 0.416% against the tile's 0.4% share, at the north edge.
- Utilization 48.2%, under the 54% the plan sized the core for.
