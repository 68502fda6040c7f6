Router tile sign-off run
========================

The full ``signoff run signoff/router_tile.toml -j 8 --record`` was made on the routed
tile of run record "Router tile routing" (final database from detailed routing,
without post-route repair), on commit ``f72ea37`` with the configuration before its
``unread_input`` entry. The tile is tested in place by the slice bench.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Tool's line or figure
   * - lock, placement, size, design, lvs, equiv, crossings, grid, parasitics, corners,
       rtl, constrained, sdc, bench, power, coverage, mutants
     - pass
     - LVS 7 of 7, equiv 5 of 5 (compared with ``scan_en`` = 0), bench 15 of 15,
       coverage 3 of 3, mutants 2 of 2; power of the tested tile under the full-load
       workload 10.307 mW
   * - structure
     - fail
     - 16 unread inputs ``cfg_req_wdata[31:16]``, since listed under ``[[allow]]``
       with the interface specification's statement; the lockup latches and the
       tied ``cfg_rsp_rdata[31:16]`` were listed before the run and pass
   * - slack
     - fail
     - setup/func/SS -24.2 ps, ``rst_n`` to ``_36721_/ENA``, 38 of 12,523 endpoints;
       hold -28.4 ps at SS and -13.8 ps at FF, ``scan_in`` to a chain's first ``SI``,
       in every mode
   * - electrical
     - fail
     - slew: 35 to 37 pins over 0.32 ns, worst ``place9934/A`` 0.356 ns
   * - clocks
     - fail
     - clock-pin slew at TT 116.2 ps against 60 ps, 2,471 of 6,047 pins
   * - routing, drc
     - fail
     - one M3 corner spacing (``M3.S.6``) at (34.66, 63.28) um; 15,883 markers of 14
       rules that stock blocks break too are not judged
   * - ir
     - fail
     - VDD 0.651%, VSS 0.716%, against the tile's 0.4% share
   * - gatesim
     - fail
     - the synthesized netlist carries single-bit ports; the final netlist's runs stop
       on the slice RTL's assertion ``one_tile_request`` before reset
   * - antenna, macros, frozen, rebuilt, levels, goals, faults, record
     - not applicable
     - the kit has no antenna rules; the tile holds no macro; the run wrote its 28
       figures to ``runs/signoff.csv``

The run took 1,534 s on eight cores and ended::

    SIGNOFF FAIL router_tile (not signed off): 18 passed; failed: gatesim, structure, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every failure stands in ``signoff/pending`` with its figure and cause, except the
``structure`` item, which the ``[[allow]]`` entry added after the run covers. The
scan shift simulation of the same final netlist (``make metric-scan-tile``) flushed
all eight chains with the chain file's lengths and inversions in 459 s, and its
planted fault (one flop skipped in chain 3) failed it as expected.
