Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures
==============================================================================================

A clean build of commit ``b96f9a2`` on another machine, ``make -k -j 2 signoff-tile
signoff-slice`` with an empty build folder on eight processors, signed off the tile
(``SIGNOFF PASS router_tile: 26 passed``) but failed the slice's ``slack`` group::

    fail hold/shift/FF: -0.001053 ns (at least 0), core_rdata[3]_reg/QN to s_axi_rdata[3]_reg/D;
      2 of 11321 endpoints miss, by 0.002103 ns in all
    fail hold/capture/FF: -0.001053 ns (at least 0), core_rdata[3]_reg/QN to s_axi_rdata[3]_reg/D;
      2 of 11321 endpoints miss, by 0.002103 ns in all

with the second endpoint a scan hop from ``u_config_bus.west_request_write_reg/QN`` into
``core_request_address[8]_reg/SI``, no cell between. That build's ``mode_hold`` stage read
capture hold -1.1 ps, found one candidate cell, swapped none, and the flow went on. The
README's core clock skew, flat timing and idle and partial-load power were still the
ninth pass's. This pass removes the cause of the scan-mode miss, builds both levels from
an empty build folder and measures every figure on that build. No RTL changed.

The cause
---------

In functional mode ``clk`` reached the core and tile clock selects through
``clk_port_buffer`` (``BUFx16f``), which the slice's clock stage adds so that the port
has one load, while ``cfg_clk`` fed the register-port select directly. In shift and
capture one input buffer (``input1398``, ``BUFx2``) drives all three selects from
``scan_clk``. The clock stage balances the register-port tree against the core tree in
functional mode, so in the scan modes the register-port tree came about 14 ps later
against the core tree, and every path from the core tree into it lost that much hold.
On the eleventh pass's routed slice (run C), on the flow's timer at FF:

* the selects' outputs at the clock stage: func 32.27 ps (core) and 17.20 ps (register
  port); capture 28.66 and 29.40 ps;
* ``core_rdata[3]_reg`` to ``s_axi_rdata[3]_reg/D``: +47.91 ps in func, +33.95 ps in
  capture, behind an ``HB4xp67`` that the functional hold repair had left there;
* ``make report-hold-modes`` (commit ``72a391f``): in capture, 43 of 7,591 endpoints with
  paths inside the slice hold more than 2 ps less than in func, by up to 13.95 ps
  (``core_rdata[15]_reg`` to ``s_axi_rdata[15]_reg/D``, 38.14 to 24.18 ps).

Whether a build signs off therefore depended on which hold cells the functional repair
left on these paths; the ``mode_hold`` stage can only move cells to a slower threshold,
and the failing build's path had both cells at the slowest and the hop has none.

The mend (commit ``ef185f0``)
-----------------------------

The slice's clock stage (``flow/slice/cts.tcl``) gives ``cfg_clk`` a root buffer of the
same master, ``cfg_clk_port_buffer``, beside its select, and its net takes the spine
rule. Both trees then reach their selects through one buffer in every mode.

Run A: the clock stage on the eleventh pass's placed slice
----------------------------------------------------------

The slice flow rerun from its clock stage at commit ``ef185f0`` on the eleventh pass's
placed slice (run A's tile and placement of that pass), in a scratch clone, eight
threads on six processors for the flow and six for the detailed route.

* Clock stage: the register-port root took 7 + 1 delay buffers (8 + 1 before). On the
  placement estimate at FF the selects' outputs read 32.22 ps (core) and 33.52 ps
  (register port) in func, 28.70 and 29.66 ps in capture, and
  ``core_rdata[3]_reg`` to ``s_axi_rdata[3]_reg/D`` +11.80 ps in func and +14.08 ps in
  capture (+11.14 and -2.75 ps on run C's clock stage).
* Global route: no overflow, setup -14.7 ps, hold +0.1 ps (run C: -16.9 and +3.6 ps).
* Trim: as before it dropped its spine-swap set (hold -37.3 ps with it) and kept the
  latch step (latches 656.6 to 622.5 ps at SS against the registers' mean of 613.0 ps),
  9 setup and 23 hold swaps, setup 0.0 ps and hold +5.7 ps.
* ``mode_hold``: shift hold -4.3 ps, 16 swaps, -1.8 ps, all at the lockup latches' data
  pins from ``scan_in``; capture +6.2 ps with no swap; func kept all 16 swaps, setup 0.0
  ps, hold +5.7 ps.
* ``make report-hold-modes``: no endpoint with a path inside the slice holds more than
  2 ps less in shift or capture than in func; the worst is -0.21 ps in capture
  (``gen_tile[5].u_tile/cfg_rsp_rdata[12]`` into ``u_config_bus``).
* ``signoff run signoff/navelwort_slice.toml --only slack,clocks``: both groups pass.
  Hold +5.824 ps at FF in func, +4.934 ps in shift and capture, both at
  ``u_west_sram.u_macro/addr_in[5]`` from ``west_in_flit[70]``; port skew 41.877 ps at
  SS (``u_west_gateway.queue_slot[5]_reg``), clock-pin slew 49.03 ps. The lockup
  latches' data pins, -1.8 ps on the flow's timer in shift, pass at sign-off, as in the
  eleventh pass.

Run B: a clean build at commit ``ef185f0``
------------------------------------------

``make signoff`` in a clean clone of ``ef185f0`` with an empty build folder and an
empty HOME, on this machine's fifteen processors, started at 12:57 UTC and ended after
11,351 s (``build/signoff_times.log``). Both levels are the layout that this pass
delivers.

Tile. Flow 6,339 s to its views (synthesis 26 s, placement 182 s, clock tree 415 s,
global route 390 s, detailed route 1,451 s, post-route repair 1,478 s, threshold ECO
786 s against its 900 s budget with 121 swaps, setup -26.0 to +2.2 ps, skew ECO 63 s
and 1,247 s with 6 clock delay cells and 4 scan hold cells, final 84 s).
``SIGNOFF PASS router_tile: 26 passed`` (1,589 s): setup +4.004 ps at SS (func,
``slice_row[3]_reg`` to ``north_out_flit[6]_reg``), hold +4.234 ps at FF in func and
+5.810 ps in shift and capture, port-register skew 36.048 ps at SS, clock-pin slew
53.188 ps at TT, IR drop 0.275% (VDD) and 0.295% (VSS, 2.06 mV), power 10.803 mW,
28,858 cells, utilization 55.34%, DRC clean.

Slice. Flow 3,369 s (floorplan 16 s, power grid 95 s, placement 132 s, clock tree
257 s, global route 929 s without overflow, detailed route 1,486 s, route repair 42 s,
trim 240 s, ``mode_hold`` 84 s, final 44 s). The clock stage gave the register-port root
7 + 1 delay buffers. The trim dropped its spine-swap set as in every run since the
tenth pass (hold -7.8 ps with it) and moved the lockup latches from 623.5 to 589.7 ps
at SS against the registers' mean of 583.1 ps; 14 hold swaps took hold from -7.8 to
+1.0 ps. ``mode_hold`` found nothing to do: shift hold +12.0 ps, capture +11.7 ps, func
+11.3 ps, no slew miss. ``SIGNOFF PASS navelwort_slice: 29 passed`` (1,643 s), on the
tile above:

* setup 0.0 ps at SS in func at the lockup latches' data pins, where the latches
  borrow; output setup +96.6 ps;
* hold +11.828 ps at FF in func and +10.318 ps in shift and capture, both from
  ``west_in_flit[45]`` into the west gateway; output hold +57.8 ps;
* port skew 28.057 ps at SS on ``clk`` (``u_east_gateway.queue_vc[20]_reg``) and
  22.975 ps on ``cfg_clk``; clock-pin slew 49.368 ps at TT;
* worst data slew 307.6 ps at SS (``_21284_/B``, limit 320 ps);
* IR drop 1.3797% (9.66 mV, VDD) and 1.0959% (VSS) with each tile's own power counted;
  power 109.616 mW; 22,677 cells (taps, fill and macros excluded); DRC clean.

On the flow's timer at FF (``make report-hold-modes`` at commit ``72a391f`` on this
build), no endpoint with a path inside the slice holds more than 2 ps less in shift or
capture than in func; the worst is -0.21 ps in capture (into
``u_config_bus.gen_stage[3].return_rdata[10]_reg`` from tile 3). The two endpoints of the
failing build read ``s_axi_rdata[3]_reg/D`` +19.78 ps in func and +21.76 ps in capture,
``core_request_address[8]_reg/SI`` +16.24 and +18.21 ps.

The project's scripts on the same build (``make signoff``):

* ``metric-skew``: core clock skew 170.7 ps at SS (not met, limit 100 ps), earliest
  ``u_east_gateway.rst_n_reg`` at 437.2 ps, latest
  ``gen_tile[2].u_tile/east_out_flit[34]_reg`` at 607.8 ps; 88.0 ps at FF
  (``config_reset_n_reg`` at 261.1 ps to
  ``gen_tile[4].u_tile/u_config.drop_count[3][8]_reg`` at 349.1 ps).
* ``metric-flat-timing``: func setup -28.7 ps at SS (not met; 40 endpoints, TNS
  -240.0 ps), worst from ``tile_request_address[43]_reg`` into
  ``gen_tile[4].u_tile/cfg_rsp_rdata[3]_reg``; func at FF and shift and capture at SS and
  FF met; hold +17.0 ps at SS and +5.8 ps at FF in every mode.
* ``metric-power``: full load 93.594 mW of standard cells at TT, idle 17.344 mW
  (18.53%, not met, target 15%), partial load 40.494 mW (43.27%, not met, target 35%).
* ``metric-shares``: tile 99.97% of flops gated, SLVT 20.82%, utilization 55.34% (not
  met, target 54%); ``metric-shares-slice``: 98.87% gated, SLVT 2.94%.
* ``metric-scan-tile`` and ``metric-scan-slice``: every chain flushes (8 chains of 754
  to 755 flops in the tile, 8 of 6,498 to 6,505 in the slice, Verilator).
* ``metric-xprop``: no control output unknown after reset (356 cycles).

``make handoff-collect`` in run B's clone, after it had been moved to ``72a391f``, which
changes no flow file, wrote ``handoff: PASS 16 views and MANIFEST in build/handoff``.

Seen and left alone
-------------------

* Run B's tile differs from the eleventh pass's (setup +4.004 against +2.126 ps, skew
  ECO 6 + 4 cells against 7 + 6); the tile flow still does not give the same tile on
  every run. Its threshold ECO took 786 s of its 900 s wall-clock budget.
* The trim still drops its spine-swap set on every run, since the swaps cost hold; the
  core clock skew (170.7 ps at SS) is the slice's registers against the tiles', which the
  trim keeps later by design, and is not met.
* On the flow's timer the lockup latches' data pins from ``scan_in`` read -1.8 ps in
  shift on run A, where sign-off passed them; on run B they read +12.0 ps. The cause of
  the difference between the two timers there was not found.
* Flat timing's worst paths moved from the scan hop between tiles (ninth pass) to
  configuration paths into tile 4; their cells and clock arrivals were not read.
* Run A is a partial rerun on the eleventh pass's placement; only run B is a clean
  build. Neither shows that other machines now build a passing slice, since the flow
  does not repeat across machines; the mend removes the mode-dependent skew itself,
  which does not depend on which hold cells the repair leaves.
