Router tile sign-off runs
=========================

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
