Slice routed with the SRAM pins on their tracks, and its sign-off
================================================================

The slice of commit ``0cd28c5`` (SRAM pins on the M4 tracks, ends at 40%
utilization, the signed-off third tile pass's views), whose global route is in run
record "Slice hold mend and the SRAM pins", was routed in detail and signed off.

Detailed routing
----------------

``make slice-final slice-abstract SLICE_CPUS=7-14`` ran only the stages after global
route; detailed routing ran on 14 threads on every processor with the marker report
every fourth iteration (commit ``b9b7c3c``). Markers after each iteration::

    0th 5741; 1st 1702; 2nd 1337; 3rd 150; 4th 34; 5th 9; 6th 4; 7th 4; 8th 0

    [INFO DRT-0267] cpu time = 07:13:18, elapsed time = 00:42:25, memory = 12551.67 (MB), peak = 15964.03 (MB)
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

The stage took 2,674 s. The routes of commit ``5be1c4f``, whose SRAM pins lay midway
between the M4 tracks, had stalled at 23 to 51 markers from the 8th iteration on. Wire
length 259,881 um, 246,054 vias.

The final stage's own report on the extracted routes::

    stage final: 21445 standard cells, 3159.9 um2 (taps, fill and macros excluded)
    setup WNS -64.7 ps, TNS -5004.7 ps, hold WNS -28.6 ps

Sign-off run
------------

``taskset -c 7-14 signoff run signoff/navelwort_slice.toml -j 8 --record`` on commit
``b9b7c3c`` ended after 3,041 s of checks::

    SIGNOFF FAIL navelwort_slice (not signed off): 17 passed; failed: gatesim, equiv, rtl, macros, power, ir, lvs, slack, clocks, electrical, rebuilt, goals; open: levels; not applicable: frozen, antenna, faults, record

Most of the failed checks fail only on their pending rows, which no longer cover a
failure and have been removed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on this slice
   * - gatesim
     - 24 of 25: every run on the final netlist passes; the bench's ``scan_out`` check of
       commit ``31c98cb`` holds on the routed chains
   * - equiv, rtl
     - tile 0's ``scan_in`` pins now match the RTL (stitching keeps the RTL's connection,
       commit ``39a861d``); rtl's 40 east-gateway slot registers (bits 67 to 69) rest on
       20,000 random cycles, a note, and no longer fail
   * - lvs
     - no shorts: the tile's response is 16 bits wide (commit ``42a2984``)
   * - macros
     - the slice is placed on the routed tile's LEF
   * - electrical port_buffers, slack output_setup
     - pass: one root buffer drives both clock selects; scan_out[1] meets setup
   * - power
     - the workload run on the final netlist gives 109.754 mW (99.33 mW of it the eight
       tiles at the 10.87 mW of their own run and the SRAMs); glitches left out
   * - goals
     - ``die_area_um2`` 98,251 against 100,000: met

What still fails:

- ``slack``: setup/func/SS -72.951 ps (``local_in_flit[74]`` into tile 1, 142 of
  11,309 endpoints); hold -16.881 ps at SS (``north_in_flit[363]`` into tile 5),
  -17.137 ps at TT and -28.624 ps at FF (``core_request_wdata[22]_reg`` to
  ``tile_request_wdata[22]_reg``, and tile 2's ``cfg_rsp_rdata[13]`` into the
  configuration return register), 184 endpoints at FF.
- ``clocks``: port_skew/func/SS/clk 55.3 ps against 50 ps,
  ``u_west_gateway.gen_vc[1].gen_slot[0].flit[6]_reg/CLK`` at 557 ps against a mean
  of 612.2 ps, 15 of 1,683 port registers over.
- ``electrical``: slew 0.3572 ns at ``u_config_bus.west_request_wdata[18]_reg/D`` and
  0.3529 ns at ``tile_request_wdata[18]_reg/D`` (limit 0.32 ns), 3 pins in each mode.
- ``rebuilt`` and ``ir``: ``signoff/navelwort_slice.bumps.toml`` still held the bump
  feed points of the 107,554 um2 floorplan, which lie on no strap of this one
  (``power.sources: ['M9', 893.68, 77.32] lies on no wire of VDD``). The file is now the
  power grid stage's own (its generator is ``flow/slice/pdn.tcl``).
- ``levels``: ``build/signoff/router_tile/report.json says PASS, but changed since:
  rtl/top/sram_256x64.sv``: the tile's run predates commit ``dd5c98b``; its run has to
  be made again on the same tile.
- mutants passed (2 of 2), with four survivors listed as notes; drc passed on 214 of
  1,068 windows with 0 violations.

Other figures of the run: clock skew 147.2 ps (``clock_skew_ns``), mean clock arrival
of ``clk`` 612.2 ps at SS and 367.4 ps at FF, 40,158 timed endpoints.

Sign-off run again
------------------

With the power grid stage's bump feed points committed and the tile's run made again
(run record "Router tile sign-off runs"), the full run was repeated on the same
databases (``taskset -c 7-14 signoff run signoff/navelwort_slice.toml -j 8 --record``,
commit ``8232ca4``, drc ending at 3,322 s)::

    FAIL  ir           1 of 3 items passed, 943 s
            fail drop/VDD: 2.3023 % (at most 2), 16.1 mV at u_east_sram.u_macro (862.992, 85.536)
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/router_tile: nothing fails under the pending row navelwort_slice:levels:router_tile: remove the row
    SIGNOFF FAIL navelwort_slice (not signed off): 25 passed; failed: ir, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

``rebuilt`` and the tile's level now pass, and slack, clocks and electrical are open on
their rows with the same figures as the first run. The IR drop check runs now: VSS is
within its share, and VDD's worst point is the east SRAM at the slice's east end,
where the nearest VDD feed points of the bump array lie 52 um (at 845.68, 36.35) and
65 um (at 797.68, 86.35) away. The levels row was removed and the IR drop has a row of
its own; no run has been made with the rows as they now stand.

Where the timing misses come from
---------------------------------

A probe on the final database with its extracted parasitics read each tile's worst
paths in and out (slack in ps; ``in`` ends at the tile's pins, ``out`` starts at them):

======  =========  ==========  ==========  ==========  ==========  ==========
Tile    setup in   setup out   hold in SS  hold out    hold in FF  hold out
                                           SS                      FF
======  =========  ==========  ==========  ==========  ==========  ==========
0       -62.6      +38.5       +69.2       +15.4       +52.5       -22.0
1       -64.7      +46.5       +71.4       +16.9       +54.7       -25.6
2       -58.1      +47.8       +60.3       +7.8        +46.3       -28.5
3       -63.6      +100.7      +66.6       +27.8       +52.7       -13.7
4       +23.7      +46.2       -25.6       +67.1       -18.8       +19.5
5       -46.2      +25.1       -25.9       +67.6       -19.1       +17.8
6       +12.0      +38.7       -21.8       +74.8       -14.5       +24.3
7       +14.2      +95.5       -18.8       +97.3       -11.7       +32.0
======  =========  ==========  ==========  ==========  ==========  ==========

The two halves of the row behave as if clocked apart, and they are: the tile clock
pins arrive at 348.1 to 355.6 ps at SS for tiles 0 to 3 and at 434.7 to 445.5 ps for
tiles 4 to 7 (208.9 and 280.6 ps at FF). At the clock stage and at global route the
same pins met within 3 ps (400.4 to 403.3 ps and 370.4 to 372.3 ps). The spine is a
symmetric binary tree, but its routed wires are not: ``tile_spine0_r1`` drives 10.3 fF
over its 102 um to ``tile_spine0`` and ``tile_spine1_r1`` drives 18.6 fF over the same
length to ``tile_spine1``, and each eastern stage takes 25 to 32 ps more (80.3 against
51.5 ps, 72.2 against 47.5 ps, 92.8 against 60.3 ps). The router put the two halves on
different layers.

Tile 5's setup miss is its own: ``tile_request_address[52]_reg`` drives an ``INVx1``
that drives 21.3 fF with a 277 ps slew into ``cfg_req_addr[2]``. Setup repair worked
on the worst endpoint alone (``-repair_tns 0``), a port path into a tile that sizing
cannot shorten, and never reached it.

Even with the spine balanced, the tiles' ports have no room on both sides: the tiles
with the late clock meet setup from the slice's ports by 12 to 24 ps and miss hold from
them by 12 to 26 ps, so no common clock shift serves both. That window is the tile's
input budget (run record "Tile, wider input budget and hold margin").

Not done in this run: the project's own scripts (skew, flat timing, power shares, scan
shift) on these final netlists.

A post-route clock ECO, tried and stopped
-----------------------------------------

A stage between detailed routing and the final stage was written to move the early
tile clock pins: one session timed the routed slice on its extracted parasitics and,
for each tile, split the room between the worst setup slack and the hold room of the
paths into it (the hold slack at SS, or twice that at FF, whichever is less), in whole
``BUFx4`` delays of 33 ps at SS; a second session put the chains in front of the clock
pins on the saved database, legalized them with every other cell held, and routed the
changed nets on the finished wires (``global_route -start_incremental`` and
``-end_incremental`` around the edit, then ``detailed_route``). It chose::

    ECO: gen_tile\[1\].u_tile clock at 348.1 ps (SS), 206.7 ps (FF); into it setup -64.7 ps, hold 71.4 ps (SS) and 54.7 ps (FF): 2 delay buffers
    ECO: gen_tile\[5\].u_tile clock at 445.5 ps (SS), 280.6 ps (FF); into it setup -46.2 ps, hold -25.9 ps (SS) and -19.1 ps (FF): 0 delay buffers

two buffers for each of tiles 0 to 3 and none for tiles 4 to 7. The route of the
change did not converge: with every fill cell taken out and put back it ended its
first two iterations at 175 and 174 markers (about 28 and 20 minutes on eight threads,
each iteration sweeping the whole slice), and with fill cleared only in a window by
each chain its first iteration again ended at 175. Both runs were stopped, the cause
was not found (no marker report is written before the end), and the stage is not in
the make chain. The choice above was not applied, so its gain was not measured.

The project's scripts on the final netlists
-------------------------------------------

Run on the final netlists and parasitics of this slice and of the signed-off tile,
pinned to processors 0 to 6 beside the sign-off runs.

- ``make metric-scan-slice``: ``scan: PASS 8 chains of 6498, 6505, 6505, 6504, 6504,
  6504, 6504, 6504 flops, 13042 cycles, in 227 s (224 s compile, 1 s simulation)``
  in Verilator, both final netlists together.
- ``make metric-shares-slice SLICE_DB=build/navelwort_slice/final/navelwort_slice.odb``:
  98.87% of the slice's own flops behind clock gates, 3.12% SLVT cells. (The first run
  without ``SLICE_DB`` read the placement database, whose 0.91% SLVT is not this
  figure.)
- ``make metric-flat-timing`` (four threads, 2,768 s, six mode and corner runs of 297
  to 633 s each on a loaded machine)::

      mode     corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count  result
      func     ss         -114.2     -39990.5   1226      -62.5      -9553.1   1024  FAIL
      func     ff          129.0          0.0      0      -43.7     -95807.5   7445  FAIL
      shift    ss         4469.6          0.0      0      -34.9      -1737.6     98  FAIL
      shift    ff         4698.6          0.0      0      -37.1     -24820.7   3772  FAIL
      capture  ss         4469.6          0.0      0      -61.4      -8525.7    910  FAIL
      capture  ff         4698.6          0.0      0      -43.2     -91480.0   7299  FAIL

  The worst setup path is the strip register's ``INVx1`` into tile 5
  (``tile_request_address[52]_reg`` to ``gen_tile[5].u_tile/cfg_rsp_rdata[4]_reg``,
  -114.2 ps flat against -46.2 ps on the tile's timing view), and the worst hold path
  runs from ``north_in_flit[363]`` into tile 5's north input slots (-62.5 ps at SS,
  -43.7 ps at FF), the tiles whose clock is late.
- ``make metric-power`` (processors 4 to 6, three threads), at TT with the final
  parasitics, the SRAM macros left out::

      Power: workload     93.5994    52.1850    40.7338     0.6805     1500.0    100.0
      Power: partial      41.6293    22.9774    17.8998     0.7521     1000.0    100.0
      Power: idle         18.9540    10.0539     8.0837     0.8163     1500.0    100.0
      METRIC power_idle_pct 20.25
      METRIC power_partial_pct 44.48

  against 15% and 35% (second pass: 19.97% and 49.76%). Glitches are not counted.
- ``make metric-skew`` first ran beside the flat timing run and stopped on ``Skew:
  FAIL missing SKEW_SPEF build/flat_timing/run/inputs/navelwort_slice_ss.spef``, since
  it reads that run's inputs; ``make signoff`` now runs it after the flat timing run.
  Run again after the flat timing run (four threads)::

      Skew: ss earliest 281.2 ps at east_gateway_clock_force_reg/CLK
      Skew: ss latest 443.1 ps at tile_request_address[50]_reg/CLK
      METRIC navelwort_slice_clock_skew_ss_ps 161.9
      METRIC navelwort_slice_clock_skew_ff_ps 81.4
      Skew: FAIL clock skew 161.9 ps is over the 100 ps limit
