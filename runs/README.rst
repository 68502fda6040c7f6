Runs
====

Each row is a run that decided something. Slack is at SS with 5% OCV and 30 ps
setup uncertainty (ideal clocks before the clock tree), hold at FF with 8 ps.
Overflow is the global router's total, where a global route was run. Area is the
standard-cell area of the level (the slice's own cells, tiles and SRAMs
excluded). The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Tile, T = 4, first placement
     - placement
     - -0.4
     - -0.7
     - not run
     - not run
     - not run
     - 3,461
     - ``tile_place.rst``
   * - Tile, T = 5, scan flops swapped
     - placement
     - +1.9
     - 0
     - +12.2
     - not run
     - not run
     - 4,237
     - ``tile_place.rst``
   * - Tile, T = 5, chains stitched with lockup latches
     - placement
     - +1.1 (scan_out -289.5)
     - -1,848.6 (scan_out only)
     - +5.6
     - not run
     - not run
     - 4,227
     - ``tile_place.rst``
   * - Slice, first placement
     - placement
     - -1,103.6
     - -731,331
     - -5.5
     - 2,387
     - not run
     - not recorded
     - ``slice_place.rst``
   * - Slice, setup and hold repair
     - placement
     - -333.6
     - -173,033
     - +8.4
     - 3,469
     - not run
     - not recorded
     - ``slice_place.rst``
   * - Slice, strip-staged register bus, shallow lookup path
     - placement
     - +6.8
     - 0
     - +10.9
     - 0
     - not run
     - 2,765
     - ``slice_place.rst``
   * - Tile, clock tree, 90.72 um core
     - clock tree
     - +4.7 (scan_out -327.9)
     - -2,143.2 (scan_out only)
     - -2.6
     - not run
     - not run
     - 4,914
     - ``tile_cts.rst``
   * - Tile, 97.20 um core, first placement
     - placement
     - -25.0 (scan_out -14.3)
     - -1,106.2
     - +6.8
     - not run
     - not run
     - 4,234
     - ``tile_place.rst``
   * - Tile, tree under every gate (stopped)
     - clock tree
     - -173.2 before repair
     - -30,249.0
     - -43.1
     - not run
     - not run
     - not recorded
     - ``tile_cts.rst``
   * - Tile, split gates, tree under each (stopped)
     - clock tree
     - -245.9 before repair
     - -85,948.3
     - -74.6
     - not run
     - not run
     - not recorded
     - ``tile_cts.rst``
   * - Tile, tree to the gates (stopped)
     - clock tree
     - -154.0 before repair
     - -25,543.8
     - -74.8
     - not run
     - not run
     - not recorded
     - ``tile_cts.rst``
   * - Tile, registered reset for gate enables
     - placement
     - +0.8 (scan_out +16.6)
     - 0
     - +9.4
     - not run
     - not run
     - 4,232
     - ``tile_place.rst``
   * - Tile, nested gates flattened, bounded repair
     - clock tree
     - -11.4
     - -126.0
     - -21.3
     - not run
     - not run
     - 4,461
     - ``tile_cts.rst``
   * - Tile, global route
     - global route
     - -27.0
     - -688.2
     - -21.1
     - 0
     - not run
     - 4,488
     - ``tile_route.rst``
   * - Tile, detailed route
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers after 7 iterations (12,244 in the first)
     - not recorded
     - ``tile_route.rst``
   * - Tile, post-route repair (stopped)
     - detailed route
     - -22.7 before repair
     - -272.9
     - -28.5
     - not run
     - 391,691 markers at 50% of the first iteration
     - not recorded
     - ``tile_route.rst``
   * - Tile, final from detailed route
     - final
     - -23.7
     - -280.2
     - -28.5
     - 0
     - 0
     - 4,488
     - ``tile_route.rst``
   * - Slice, 922 um die, scan stitched, placed views
     - placement
     - -0.7
     - -5.3
     - +10.5
     - not run
     - not run
     - not recorded
     - ``slice_place.rst``

   * - Slice, tree through the tiles' allowance (stopped)
     - clock tree
     - -1,521.7 before repair (scan_en chain)
     - -4,195,858
     - -344.3
     - not run
     - not run
     - not recorded
     - ``slice_route.rst``
   * - Slice, tiles on a tree of their own
     - clock tree
     - -169.5
     - -34,352.7
     - -183.1
     - not run
     - not run
     - 3,434
     - ``slice_route.rst``
   * - Slice, global route
     - global route
     - -171.0
     - -39,901.3
     - -45.0
     - 0
     - not run
     - 3,481
     - ``slice_route.rst``
   * - Slice, detailed route (stopped)
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 10,149 at 90% of the first iteration after 48 minutes
     - not recorded
     - ``slice_route.rst``
   * - Tile, second pass, compact gates
     - clock tree
     - -12.7
     - -382.6
     - +9.5
     - not run
     - not run
     - 4,499
     - ``tile_second_pass.rst``
   * - Tile, second pass
     - global route
     - -19.4
     - -438.2
     - +9.3
     - 0
     - not run
     - 4,515
     - ``tile_second_pass.rst``
   * - Tile, second pass
     - detailed route, final
     - -10.8
     - -104.8
     - +7.8
     - 0
     - 0 router markers
     - 4,515
     - ``tile_second_pass.rst``
   * - Tile, post-route repair with cells locked (stopped)
     - post-route repair
     - not timed
     - not timed
     - not timed
     - 0
     - 431,775 at 30% of the first iteration
     - not recorded
     - ``tile_second_pass.rst``
   * - Tile, second pass, sign-off
     - sign-off
     - -11.3
     - -122.5
     - +7.8
     - not applicable
     - pass
     - 4,515
     - ``signoff_tile.rst``
   * - Slice, clock spines
     - clock tree
     - -87.5
     - -6,596.7
     - -64.9
     - not run
     - not run
     - 3,104
     - ``slice_spine.rst``
   * - Slice, second pass
     - global route
     - -94.8
     - -7,474.3
     - -74.8
     - 0
     - not run
     - 3,164
     - ``slice_route2.rst``
   * - Slice, second pass
     - detailed route, final
     - -77.5
     - -4,013.2
     - -71.4
     - 0
     - 0 router markers
     - 3,164
     - ``slice_route2.rst``
   * - Slice, sign-off
     - sign-off
     - -86.9
     - -5,895
     - -67.8
     - not applicable
     - pass
     - 3,164
     - ``signoff_slice.rst``
   * - Tile, third pass, route table behind one gate (trial)
     - clock tree
     - -29.0
     - -1,351.6
     - +9.9
     - not run
     - not run
     - 4,511
     - ``tile_third_pass.rst``
   * - Tile, third pass
     - placement
     - +0.4
     - 0
     - +11.0
     - not run
     - not run
     - 4,238
     - ``tile_third_pass.rst``
   * - Tile, third pass
     - clock tree
     - -23.7
     - -852.7
     - -36.5
     - not run
     - not run
     - 4,508
     - ``tile_third_pass.rst``
   * - Tile, third pass
     - global route
     - -20.2
     - -294.1
     - +8.2
     - 0
     - not run
     - 4,528
     - ``tile_third_pass.rst``
   * - Tile, third pass
     - detailed route, extracted
     - -23.9
     - -390.3
     - +8.2
     - 0
     - 0 router markers
     - 4,528
     - ``tile_third_pass.rst``
   * - Tile, third pass
     - post-route repair, final
     - -1.2
     - -1.2
     - +10.4
     - 0
     - 0 router markers
     - 4,542
     - ``tile_third_pass.rst``
   * - Slice on the third tile pass's clock-stage views
     - global route
     - -92.1
     - -17,349.4
     - -26.9
     - 0
     - not run
     - 3,076
     - ``slice_third_tile_gr.rst``
   * - Tile, clock gates cut by enable slack (trial)
     - clock tree
     - -13.9
     - -321.7
     - +5.5
     - not run
     - not run
     - 4,476
     - ``tile_gate_trial.rst``
   * - Tile, clock gates cut by enable slack (trial)
     - global route
     - -14.6
     - -368.7
     - +0.3
     - 0
     - not run
     - 4,498
     - ``tile_gate_trial.rst``
   * - Tile, third pass, threshold-swap ECO, sign-off
     - final, sign-off
     - +4.1
     - 0
     - +9.2
     - 0
     - 0 (SIGNOFF PASS)
     - 4,542
     - ``signoff_tile.rst``
   * - Slice on the routed third tile pass
     - clock tree
     - -43.4
     - -5,464.4
     - +2.6
     - not run
     - not run
     - 3,012
     - ``slice_routed_tile_gr.rst``
   * - Slice on the routed third tile pass
     - global route, before repair
     - -70.2
     - -8,592.1
     - -16.0
     - 0
     - not run
     - 3,012
     - ``slice_routed_tile_gr.rst``
   * - Slice on the routed third tile pass, setup repair on every endpoint (trial)
     - clock tree
     - -38.7
     - -4,269.9
     - -16.5
     - not run
     - not run
     - 3,017
     - ``slice_routed_tile_gr.rst``
   * - Tile, hold margin at its inputs (trial)
     - global route
     - -16.3
     - -623.1
     - +0.9
     - 0
     - not run
     - 4,574
     - ``tile_input_hold_trial.rst``
   * - Slice on the routed third tile pass, ends at 40% utilization
     - global route
     - -38.0
     - -4,432.5
     - -49.3
     - 0
     - not run
     - 3,128
     - ``slice_routed_tile_gr.rst``
   * - Slice, hold mend after each hold repair
     - global route
     - -38.1
     - -4,731.7
     - -40.8
     - 0
     - DRT-0255 (east SRAM pins)
     - 3,146
     - ``slice_hold_mend.rst``
   * - Slice, SRAM enable tied high, rows kept free at the SRAM pins
     - global route
     - -45.9
     - -2,297.3
     - -13.3
     - 0
     - DRT-0255 (east SRAM pins)
     - 3,177
     - ``slice_hold_mend.rst``
   * - Slice, east SRAM on the west SRAM's track phase, mend bound in ps
     - global route
     - -71.5
     - -5,188.0
     - +2.6
     - 0
     - stalled, next row
     - 3,175
     - ``slice_hold_mend.rst``
   * - Slice, east SRAM on the west SRAM's track phase
     - detailed route, stopped in its nineteenth iteration
     - not read
     - not read
     - not read
     - 0
     - 23 to 51 markers from the eighth iteration
     - 3,175
     - ``slice_hold_mend.rst``
   * - Slice, SRAM pins on the M4 tracks, one mend cell a pin
     - global route
     - -59.8
     - -4,308.5
     - -8.1
     - 0
     - not run
     - 3,160
     - ``slice_hold_mend.rst``
   * - Tile, input budget 470 ps and hold margin 60 ps (trial)
     - global route
     - -33.9
     - -6,419.0
     - -76.5
     - 0
     - not run
     - 4,607
     - ``tile_input_budget_trial.rst``
   * - Tile, input budget 470 ps and hold margin 60 ps with the hold mend (trial)
     - global route
     - -27.2
     - -1,386.5
     - +3.3
     - 0
     - not run
     - 4,657
     - ``tile_input_budget_trial.rst``
   * - Slice, SRAM pins on the M4 tracks, routed (commit ``0cd28c5``)
     - final, extracted
     - -64.7
     - -5,004.7
     - -28.6
     - 0
     - 0 router markers; sign-off drc 0 on 214 of 1,068 windows
     - 3,160
     - ``slice_route3.rst``
   * - Slice sign-off, commit ``b9b7c3c``
     - sign-off
     - -72.951
     - not given
     - -28.713
     - not run
     - 0
     - 3,160
     - ``slice_route3.rst``
   * - Slice sign-off again, commit ``8232ca4`` (bump points of the present floorplan)
     - sign-off
     - -72.951
     - not given
     - -28.713
     - not run
     - 0
     - 3,160
     - ``slice_route3.rst``
   * - Tile, fourth pass, input budgets 470/570 ps (``make signoff`` from commit ``e77e917``)
     - sign-off
     - -18.317
     - not given
     - -1.627
     - 0
     - 0 router markers
     - 4,606
     - ``tile_fourth_pass.rst``
   * - Slice on the fourth-pass tile
     - global route
     - -15.8 (clock stage)
     - -512.8 (clock stage)
     - +3.0 (clock stage)
     - 1,018 (M6, one gcell)
     - not run
     - 3,041
     - ``tile_fourth_pass.rst``
   * - Tile clock tree without dummy loads (trial)
     - clock tree
     - -22.2
     - -1,093.1
     - -15.7
     - not run
     - not run
     - 4,553
     - ``tile_dummy_load_trial.rst``
   * - Tile, fifth pass (no dummy loads, route repair on slew and load), final
     - final, sign-off OPEN on one miss
     - -18.2 (sign-off -17.9)
     - -189.0
     - 0.2 (sign-off +0.7)
     - 0
     - 0
     - 4,590
     - ``fifth_pass.rst``
   * - Slice on the fifth-pass tile, incremental second route
     - global route
     - not reached
     - not reached
     - not reached
     - GRT-0228 (negative usage)
     - not run
     - not reached
     - ``fifth_pass.rst``
   * - Slice on the fifth-pass tile, full second route, spine rule double width on M5
     - detailed route (stopped)
     - -4.0 (global route)
     - -5.8
     - 6.7
     - 0
     - 48 (rect-only, M5, stalled)
     - 3,178
     - ``fifth_pass.rst``
   * - Slice on the fifth-pass tile, spine rule single width on M5, final with trim
     - final, sign-off FAIL (drc, hold)
     - -0.9 (sign-off +1.7)
     - -0.9
     - -4.5 (sign-off -4.5)
     - 0
     - 0 (sign-off: 38 width faults)
     - 3,171
     - ``fifth_pass.rst``
   * - Slice, spine rule at single width (attempt), final with trim
     - final
     - 2.5
     - 0.0
     - -34.7
     - 0
     - 0
     - 3,170
     - ``fifth_pass.rst``
   * - Tile, sixth pass (local input budget 550 ps), final
     - final, sign-off OPEN on one miss
     - -3.3 (sign-off -2.7)
     - -6.0
     - 3.4 (sign-off +4.2)
     - 0
     - 0
     - 4,584
     - ``sixth_pass.rst``
   * - Slice, post-route repair with a new route (trial on the single-width attempt)
     - trim after the repair
     - -29.3 (-314.4 before the trim's swaps)
     - not recorded
     - -11.9
     - 0
     - 0
     - not recorded
     - ``sixth_pass.rst``
   * - Slice on the sixth-pass tile, spine rule triple width on M4 and M6
     - detailed route (stopped)
     - -26.0 (global route)
     - -978.1
     - 17.3
     - 0
     - 9 (rect-only, M4, stalled)
     - 3,247
     - ``sixth_pass.rst``
   * - Slice on the sixth-pass tile, single width on M4, triple on M6, stepped trim
     - final, sign-off OPEN (setup, hold)
     - -15.3 (sign-off -8.5)
     - -129.0
     - -2.6 (sign-off -4.0 at SS, -1.6 at FF)
     - 0
     - 0 (sign-off: 0)
     - 3,252
     - ``sixth_pass.rst``
   * - Tile T0: sixth pass's detailed route, repair timed on the new global route, hold ECO
     - final (flow's timer)
     - -1.8
     - -1.8
     - 2.8
     - 0
     - 0
     - 4,572
     - ``seventh_pass.rst``
   * - Tile, seventh pass (clean rebuild, capturing registers and input margin in the ECO), final
     - final, SIGNOFF PASS
     - 2.2 (sign-off +2.239)
     - 0.0
     - 4.4 (sign-off +4.403)
     - 0
     - 0
     - 4,574
     - ``seventh_pass.rst``
   * - Slice, seventh pass (SRAM clock gates beside their pins, trim with hold step), final
     - final, sign-off OPEN (setup, IR, routing, DRC)
     - -3.7 (sign-off -8.574)
     - -29.7
     - 3.3 (sign-off +5.154)
     - 0
     - 1 (sign-off M2.S.6)
     - 3,270
     - ``seventh_pass.rst``
   * - Tile T1: clones of up to 32 registers within 25 um (not kept)
     - final (flow's timer)
     - -14.2
     - -118.9
     - 5.9
     - 0
     - 0
     - not recorded
     - ``seventh_pass.rst``
   * - Slice, eighth pass run A (tiles one delay step later, halo 0.54 um, trim margin 10 ps), final
     - final, sign-off FAIL (setup; four pending rows with nothing under them)
     - 10.1 (sign-off -3.607)
     - 0.0
     - -6.0 (sign-off +5.385)
     - 0
     - 0 (sign-off: 0)
     - 3,259
     - ``eighth_pass.rst``
   * - Slice, eighth pass run B (constraints read after the extracted wires), final
     - final, SIGNOFF PASS
     - 0.9 (sign-off +0.930)
     - 0.0
     - 3.1 (sign-off +1.768)
     - 0
     - 0 (sign-off: 0)
     - 3,259
     - ``eighth_pass.rst``
   * - Tile, ninth pass clean make signoff (output budgets 455 and 555 ps, ECO reads constraints over the wires), final
     - final, SIGNOFF PASS
     - 2.0 (sign-off +2.029)
     - 0.0
     - 3.5 (sign-off +3.326)
     - 0
     - 0
     - 4,572
     - ``ninth_pass.rst``
   * - Slice, ninth pass clean make signoff, final
     - final, sign-off FAIL (port skew 52.1 ps)
     - 0.6
     - 0.0
     - 1.1
     - 0
     - not run (stopped)
     - 3,255
     - ``ninth_pass.rst``
   * - Slice, ninth pass run C (trim keeps the whole spine set), final
     - final, sign-off FAIL (hold -0.384 ps)
     - 0.7
     - 0.0
     - -0.6 (sign-off -0.384)
     - 0
     - not run (stopped)
     - 3,255
     - ``ninth_pass.rst``
   * - Slice, ninth pass run D (trim's hold aim 6 ps), final
     - final, sign-off FAIL (levels only: restreamed tile GDS)
     - 0.7 (sign-off +0.717)
     - 0.0
     - 1.8 (sign-off +1.946)
     - 0
     - 0 (sign-off: 0)
     - 3,255
     - ``ninth_pass.rst``
   * - Tile, tenth pass clean build (tile files of the ninth pass), final
     - final, sign-off FAIL (setup -25.961 ps)
     - -25.8 (sign-off -25.961)
     - -175.2
     - 5.3 (sign-off +5.269)
     - 0
     - 0 (sign-off: 0)
     - 4,568
     - ``tenth_pass.rst``
   * - Slice, tenth pass (cfg_rst_n mend, lockup latches ahead of tile 0), global route
     - global route, stopped in detailed route
     - -48.0
     - -1,443.5
     - -56.0
     - 0
     - not run
     - 3,252
     - ``tenth_pass.rst``
   * - Tile, tenth pass run B (clock-skew ECO on the clean build's routed tile), final
     - final, SIGNOFF PASS (26 passed)
     - 1.8 (sign-off +1.42)
     - 0.0
     - 3.0 (sign-off +2.956)
     - 0
     - 0 (sign-off: 0)
     - 4,571
     - ``tenth_pass.rst``
   * - Slice, tenth pass run B, on the run B tile, final
     - final, sign-off fails slack (hold -36.459 ps, setup -2.472 ps)
     - 0.0
     - 0.0
     - -35.3 (scan_in into the lockup latches)
     - 0
     - 0
     - 3,261
     - ``tenth_pass.rst``
   * - Slice, tenth pass run C first start (SRAM pins' cells up the whole ladder), global route
     - global route, stopped in detailed route
     - -82.0
     - -994.4
     - 5.2
     - 0
     - not run
     - 3,262
     - ``tenth_pass.rst``
   * - Slice, tenth pass run C (latch and SRAM hold cells, trim counts tiles 15 ps earlier), final
     - final, SIGNOFF PASS (29 passed, third full run; the first two failed levels only)
     - 0.0 (sign-off 0.0, latches borrowing)
     - 0.0
     - 2.0 (sign-off +1.964)
     - 0
     - 0 (sign-off: 0)
     - 3,262
     - ``tenth_pass.rst``
   * - Tile, eleventh pass run A (clean build at ``015e56d``), final
     - final, SIGNOFF PASS (26 passed, also at ``968d0e7``)
     - 2.1 (sign-off +2.126)
     - 0.0
     - 3.4 (sign-off +3.549)
     - 0
     - 0 (sign-off: 0)
     - 4,573
     - ``eleventh_pass.rst``
   * - Slice, eleventh pass run A, final
     - final, sign-off slack and clocks only: pass (hold +4.482 ps, port skew 43.751 ps)
     - 0.0
     - 0.0
     - 4.5 (sign-off +4.482)
     - 0
     - not run
     - 3,264
     - ``eleventh_pass.rst``
   * - Slice, eleventh pass run B (latch clock swaps, scan-mode hold stage), final
     - final, sign-off fails electrical (3 pins over the slew limit, 327.9 ps)
     - 0.0 (sign-off 0.0, latches borrowing)
     - 0.0
     - 4.5 (sign-off +4.482)
     - 0
     - 0 (sign-off: 0)
     - 3,264
     - ``eleventh_pass.rst``
   * - Slice, eleventh pass run C (slew mend after the scan-mode hold), final
     - final, SIGNOFF PASS (29 passed)
     - 0.0 (sign-off 0.0, latches borrowing)
     - 0.0
     - 4.5 (sign-off +4.482)
     - 0
     - 0 (sign-off: 0)
     - 3,264
     - ``eleventh_pass.rst``

   * - Slice, twelfth pass run A (``cfg_clk`` root buffer, from the eleventh pass's placement), final
     - final, sign-off slack and clocks only: pass (hold +5.824 ps func, +4.934 ps shift and capture, port skew 41.877 ps)
     - 0.0 (sign-off 0.0, latches borrowing)
     - 0.0
     - 5.7 (sign-off +5.824)
     - 0
     - not run
     - 3,267
     - ``twelfth_pass.rst``
   * - Tile, twelfth pass run B (clean ``make signoff`` at ``ef185f0``), final
     - final, SIGNOFF PASS (26 passed)
     - 4.0 (sign-off +4.004)
     - 0.0
     - 4.2 (sign-off +4.234)
     - 0
     - 0 (sign-off: 0)
     - 4,574
     - ``twelfth_pass.rst``
   * - Slice, twelfth pass run B, final
     - final, SIGNOFF PASS (29 passed)
     - 0.0 (sign-off 0.0, latches borrowing)
     - 0.0
     - 11.3 (sign-off +11.828)
     - 0
     - 0 (sign-off: 0)
     - 3,265
     - ``twelfth_pass.rst``

Cell counts and the choice of ``NUM_TENANTS`` are in ``cell_counts.rst``.
