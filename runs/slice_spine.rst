Slice clock spines
==================

The slice's clock tree of run record "Slice clock tree and routing" spread the
slice's own registers over 260 to 666 ps at SS, and its tree for the tiles
clocked the middle tiles first. This record covers the clock stage that replaced
it (``flow/slice/cts.tcl`` with ``flow/slice/clock_spine.tcl``), run from a
placement made again on the tile view whose M6 supply pins had moved (run record
"Tile, second pass").

All arrivals here are the late (5% derated) rising arrivals at SS on wires
estimated from placement, with clock wires at M5's resistance, as the flow times
them before routing. They were read by a short script of the session from the
saved databases; the project's skew figure is ``make metric-skew`` on the final
netlists.

Diagnosis
---------

The first tree, built by the tree builder alone from the root clock select to the
clock gates, ungated registers and tiles, gave at SS (same reading)::

    slice registers  466 to 760 ps, mean 627 ps
    x 300-400 um     517 ps mean      x 900-922 um   688 ps mean
    tile pins        336 ps (tiles 3 and 4) to 544 ps (tiles 0 and 7)

The tree under the tiles' own clock select reached the middle tiles 200 ps before
the end tiles, and the core tree's branches were repeated unevenly along the
922 um row.

Fix
---

- A tile spine: a binary tree of BUFx16f from the tiles' copy of the root clock
  select, depth 3 over four tile pitches, with a repeater on each 216 um branch,
  so that every tile pin sits under a leaf at the end of an identical branch.
- A core spine: a binary tree of depth 4 from the root clock select to sixteen
  leaves 57.5 um apart along the strip. Every sink of the root net (348 clock
  gates, ungated registers and lockup latches) moves to the leaf nearest it in x,
  and the tree builder builds only the local tree under each leaf.
- Leaf matching: each leaf's mean register arrival is measured and the early
  leaves get chains of BUFx4; the first round guesses 30 ps a buffer, later
  rounds use the measured step. Registers that no gate serves, and so sit a gate
  delay early, get chains of their own.
- The tile spine, the core spine and the register-port clock (timed edge for edge
  with the core clock) are then delayed as a whole where one is early: the tiles'
  registers count the tile's own mean arrival behind its pin (275.1 ps in the
  tile's clock-tree summary).
- Every buffer of the trees is marked don't-touch before repair. A trial without
  that mark had its matched leaves (650.6 to 690.5 ps) spread again over 185 ps,
  because setup repair swapped spine and tree buffers to SLVT. Clock gates and
  the clock selects stay free: marked, they stopped repair_design on their
  enables and on the test clock input (``RSZ-3006``).

Result
------

The clock stage's own lines, with the tile's clock-tree views::

    Clock spine: round 1, leaf means 435.7 to 652.9 ps at ss over 15 leaves
    Clock spine: round 1 added 51 delay buffers
    Clock spine: measured delay step 36.5 ps over 51 buffers
    Clock spine: round 2, leaf means 636.2 to 676.3 ps at ss over 15 leaves
    Clock spine: round 2 added 1 delay buffers
    Clock spine: round 3, leaf means 650.6 to 690.5 ps at ss over 15 leaves
    Clock spine: 9 registers more than 54.8 ps ahead of the mean 669.7 ps delayed by 23 buffers
    Clock spine: slice registers 669.9 ps, tile pins 385.0 to 388.0 ps plus 275.1 ps inside, 0 delay buffers on the tile spine
    Clock spine: cfg_tree_clk registers at 452.0 ps against the core's 669.9 ps, 6 delay buffers
    Clock spine: cfg_tree_clk_balance38_ registers at 648.1 ps against the core's 669.9 ps, 1 delay buffers
    Clock tree: 603 cells between the clock pins and the roots, all but the clock gates marked don't-touch
    Clock tree: don't-touch taken off 3 cells that are no buffers: u_cfg_clock_mux.u_select, u_core_clock_mux.u_select, tile_clock_select
    stage cts: 20857 standard cells, 3104.4 um2 (taps, fill and macros excluded)
    setup WNS -87.5 ps, TNS -6596.7 ps, hold WNS -64.9 ps

Read again from the saved database after repair (same reading as the diagnosis)::

    slice registers  620.0 to 702 ps, mean 666.5 ps (SRAM clock pins 729.7 and 758.4 ps)
    register-port    651.1 to 679.2 ps
    tile pins        384.7 to 385.0 ps, plus 231.6 to 289.5 ps inside each tile

so the core registers of slice and tiles lie within about 86 ps at this stage,
against the 406 ps of the first tree; the two SRAM clock pins come 60 to 90 ps
after the mean, behind their own gates. Setup went from -169.5 ps (TNS
-34,352.7 ps) to -87.5 ps (TNS -6,596.7 ps) and hold from -183.1 ps to -64.9 ps
after the clock stage's repair. The worst setup path is still the functional
scan hop between tiles through the tile views (tile 3's ``scan_out[0]`` to tile
4's ``scan_in[0]``).

Not done: the SRAM clock pins are not matched, and the end leaves' local trees,
which carry 1,555 and 1,450 registers, keep a spread of their own (the west end
620 to 702 ps).

Skew on the final netlists
--------------------------

``make metric-skew`` read both final netlists with the parasitics that flat timing
prepares (each tile's port nets joined into the slice's nets), without derates::

    Skew: 51937 of 52030 register clock pins clocked by clk
    Skew: ss earliest 272.1 ps at gen_tile[0].u_tile/u_south_input.gen_vc[2].gen_slot[0].flit[10]_reg/CLK
    Skew: ss latest 419.9 ps at u_east_sram.u_macro/clk
    METRIC navelwort_slice_clock_skew_ss_ps 147.8
    Skew: ff earliest 145.9 ps at gen_tile[0].u_tile/u_south_input.gen_vc[2].gen_slot[0].flit[10]_reg/CLK
    Skew: ff latest 222.7 ps at gen_tile[7].u_tile/u_route_table.entry[376]_reg/CLK
    METRIC navelwort_slice_clock_skew_ff_ps 76.7
    Skew: FAIL clock skew 147.8 ps is over the 100 ps limit

The latest pin at SS is the east SRAM's clock pin, which the spine stage does not
match (it came 60 to 90 ps after the mean already at the clock stage); the figure
over the registers alone was not taken. The 100 ps target is met at FF and not
at SS.
