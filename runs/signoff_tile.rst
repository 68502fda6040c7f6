Router tile sign-off runs
=========================

Run again for the slice's level check
------------------------------------

The slice's sign-off of commit ``b9b7c3c`` read the tile's report as changed since
it was written (``changed since: rtl/top/sram_256x64.sv``, a slice file that commit
``dd5c98b`` changed after the tile's run). The full run was made again on the same
final database and views (``taskset -c 0-6 signoff run signoff/router_tile.toml -j 6``,
commit ``b9b7c3c``), into ``build/signoff/router_tile``, where the slice reads it. Its
drc ended at 1,752 s::

    SIGNOFF PASS router_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup (+4.073 ps), hold (+9.233 ps) and power (10.867 mW) are those of the runs below.

Release bars
------------

The same final database and views were judged with the release bars, in which any
open item fails (``taskset -c 0-5 signoff run signoff/router_tile.toml --release -j 6
--out build/signoff_tile_release``, commit ``b28158f``, whose tile files are those of
the run below). It ended in 2,284 s::

    PASS  slack        45 of 45 items passed, 411 s
    PASS  drc          3 of 3 items passed, 1953 s
    SIGNOFF PASS router_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the same setup (+0.004073 ns), hold (+0.009233 ns) and power (10.867 mW) as the
run below.

Third pass, with the threshold-swap ECO
---------------------------------------

The third-pass tile (run record "Tile, third pass") was signed off twice on
commit ``cf2ff1d`` and later, with ``taskset -c 0-5 signoff run
signoff/router_tile.toml -j 6 --record``.

The first run, on the final database straight from the post-route repair, ended::

    SIGNOFF FAIL router_tile (not signed off): 25 passed; failed: ir; open: slack; ...
    fail setup/func/SS: -0.001173 ns (at least 0), u_south_input.gen_vc[2].gen_slot[1].code[1]_reg/QN to local_out_flit[54]_reg/D; 1 of 12628 endpoints miss
    fail pending/drop/VSS: nothing fails under the pending row router_tile:ir:drop/VSS: remove the row

The edge-to-edge M6 straps of commit ``93b080f`` took the drop to 0.290% (2.03 mV)
against the tile's 0.4% share, so the IR row went. For the one setup endpoint, the
ECO stage ``tile-eco`` (``flow/tile/eco.tcl`` chooses, ``flow/tile/eco_apply.tcl``
applies) swaps data-path cells on failing setup paths to the next faster threshold
flavour, which has the same footprint and pins, so the routed wires stay::

    ECO: setup -1.2 ps, hold 10.4 ps on the extracted routes
    ECO: round 1, 11 candidates, 1 swapped, setup 4.1 ps, hold 10.4 ps
    ECO: 1 swaps made on the routed database

The first form of the stage extracted parasitics and saved the database in the same
session. Extraction drops the router's patches from the database in memory, and the
sign-off run of that database failed ``drc`` (``M2.S.6`` 217, ``M3.S.6`` 1,038,
``V1.M2.EN.2`` 8,900 markers in the sampled windows, three shapes missing from the
GDS). The swaps are now made in a second session on the database as saved, and the
tile's abstract views came out byte for byte as before the ECO. The run on that
database ended::

    SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

in 2,804 s on six processors beside the slice's routing.

==========================  ========================  ========================
Figure                      Second pass               Third pass with ECO
==========================  ========================  ========================
Verdict                     FAIL                      PASS
Setup slack, func SS        -11.306 ps (24 ends)      +4.073 ps
Hold slack                  +7.81 ps                  +9.233 ps (func FF)
Static IR drop              VSS 0.416%, VDD 0.341%    0.290% (2.03 mV)
Clock skew, latency         not recorded              34.6 ps, 236.4 ps at SS
Clock-pin slew at TT        53.159 ps                 47.263 ps
Power, full-load workload   10.79 mW                  10.87 mW (TT)
Die, utilization            9,872 um2, 48.2%          8,727 um2, 54.9%
Cells placed, cell area     not recorded, 4,514.7     28,071, 4,541.8 um2
Wire, vias                  208,930 um                204,940 um, 340,949
DRC, router markers         0, 0                      0, 0 (15,464 markers in
                                                      13 rules that stock blocks
                                                      break too, not judged)
==========================  ========================  ========================

The figures are recorded in ``runs/signoff.csv``. The scan shift simulation of the
same final netlist in Verilator (``make metric-scan-tile``) ended ``scan: PASS 8
chains of 754, 755, 755, 755, 755, 755, 755, 755 flops, 1542 cycles, in 97 s (96 s
compile, 0 s simulation)``.

Second pass
-----------

The full ``signoff run signoff/router_tile.toml -j 8 --record`` was made on the
second-pass tile of run record "Tile, second pass" (final database from detailed
routing), on commit ``0c829f1`` with the pending list of the first pass. The tile
is tested in place by the slice bench. It took 2,597 s on eight processors shared
with the slice's runs, and ended::

    SIGNOFF FAIL router_tile (not signed off): 19 passed; failed: gatesim, routing, drc, slack, clocks, electrical; open: ir; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Tool's line or figure
   * - lock, placement, size, design, structure, lvs, equiv, grid, parasitics,
       corners, crossings, power, coverage, bench, rtl, mutants, exceptions,
       constrained, sdc
     - pass
     - LVS 7 of 7, equiv 5 of 5, grid 7 of 7 (after the supply fix of commit
       ``0c829f1``: the run before it found ``322 supply pins are on no net of their
       kind``), power 10.79 mW under the full-load workload at TT, 100% of 104,969
       pins annotated
   * - gatesim, routing, drc, clocks, electrical
     - fail only on the first pass's pending rows
     - each item of the design passed; the check failed with ``nothing fails under
       the pending row ...: remove the row`` for the rows of the first pass's misses
       (gate-level runs, the M3 corner spacing, clock-pin slew, signal slew). Clock-pin
       slew is now 53.159 ps at TT against 60 ps, with 0 of 6,047 pins over; the
       synthesized and final netlists pass every gate-level run from three random
       starts and all ones. The rows were removed after the run.
   * - slack
     - fail
     - ``setup/func/SS: -0.011306 ns (at least 0), north_in_flit[2] to
       u_north_input.gen_vc[4].gen_slot[0].code[0]_reg/D; 24 of 12611 endpoints miss,
       by 0.1225 ns in all``; hold is met (+7.81 ps), and its first-pass row failed as
       stale
   * - ir
     - open (pending row)
     - ``drop/VSS: 0.41571 % (at most 0.4), 2.91 mV at output529 (20.061, 97.74)``;
       ``drop/VDD: 0.34071 %``. The first pass had 0.651% and 0.716%.

The recorded figures (``runs/signoff.csv``): setup slack -0.011306 ns, hold slack
+0.00781 ns, 39,078 timed endpoints, 4,514.7 um2 of cells, 208,930 um of wire,
10.788 mW, 22,224 cells in the synthesized netlist with bus ports.

The scan shift simulation of the same final netlist (``make metric-scan-tile``)
ended ``scan: PASS 8 chains of 754, 755, 755, 755, 755, 755, 755, 755 flops, 1542
cycles, in 104 s``.

First pass
----------

The first pass's run (commit ``f72ea37``, final database from detailed routing)
ended ``SIGNOFF FAIL router_tile (not signed off): 18 passed; failed: gatesim,
structure, routing, ir, drc, slack, clocks, electrical``: setup -24.2 ps, hold
-28.4 ps at SS and -13.8 ps at FF on ``scan_in`` paths, 35 to 37 pins over the
0.32 ns slew limit, clock-pin slew 116.2 ps at TT, one M3 corner spacing, IR drop
0.651% (VDD) and 0.716% (VSS), and gate-level runs that could not bind the
synthesized netlist or stopped on an RTL assertion before reset. Each is answered
in run record "Tile, second pass".
