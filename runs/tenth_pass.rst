Tenth pass: the register port's reset edge and a lockup latch ahead of tile 0
===============================================================================

The tenth pass builds both levels once more from an empty build folder, with two
changes that a new layout needs: the AXI4-Lite slave is reset from the ``cfg_rst_n`` pin
as well as from its registered copy, and every scan chain enters tile 0 through a
lockup latch. The tile's own files did not change, so its run repeats the ninth pass's
tile flow.

Changes
-------

**Register-port reset** (commit ``52ab323``, ``rtl/top/navelwort_slice.sv``). The slice
registered ``cfg_rst_n`` once on the register-port clock and reset the slave with that
copy alone, so the slave's synchronous reset acted one ``cfg_clk`` edge after the first
edge that sampled ``cfg_rst_n`` low. At that edge the slave still stepped: it kept a
waiting ``s_axi_bvalid`` or ``s_axi_rvalid``, raised one for an answer that arrived then,
raised the readies for an access offered as the reset was asserted, and passed to the
core a write whose handshake never completed (a write of 0xD to tile 4's row register
executed although the master had withdrawn it). The slave is now reset by
``cfg_reset_n & cfg_rst_n``, and its five outputs are low from the first edge of the
reset.

The bench's ``reset_cfg`` run now drives these cases at the edge (commit ``3f6afe6``).
Before the mend it fails::

    fail run/test=reset_cfg: BENCH FAIL AXI: ready or valid high while cfg_rst_n holds
      the slave (awready 0 wready 0 arready 0 bvalid 0 rvalid 1)

and on a build with the edge cases as a run of their own, every case failed: A
(``bvalid``/``rvalid`` 1 after edge 1), B (answer at edge 1, valid 1), C (readies 1
after edge 1) and D (the row read ``0000000d`` where 6 was expected). After the mend all
twelve runs pass (``signoff run signoff/navelwort_slice.toml --only lock,design,bench``:
``PASS bench 17 of 17 items passed``). The master in the bench used to sample the
slave's own registered reset, which hid the fault; it now follows ``cfg_rst_n`` at its
own edge. The bench also checks from edge R+2 of ``rst_n`` that the ready outputs are
low in every run; the link outputs were already checked from that edge.

**Lockup latches ahead of tile 0** (commit ``52ab323``). The tile's three SDCs count the
earliest arrival at ``scan_in`` from the falling edge, because a lockup latch drives
every tile's ``scan_in``. Tile 0's was driven straight from the slice's ``scan_in``
port, so the tile's sign-off never checked hold at tile 0's chain heads. The RTL now
places a ``DLLx1_ASAP7_75t_R`` on ``core_clk`` between each ``scan_in[c]`` and tile 0
(``gen_scan_lockup[c].u_latch``), listed under ``[[allow]]`` in the slice's sign-off
configuration, and the slice's chain trace requires exactly one such latch ahead of
tile 0 (``flow/slice/scan.tcl``). The tile and its SDCs are unchanged.

**SRAM wrapper comment** (commit ``97c97e0``). In scan shift and capture the macro
writes whenever the shifted state of the gateway's access flops gives a write; the
comment said that it only read.

The run
-------

The build ran in a clean clone with an empty build folder. The tile's stages ran at
commit ``6960b9e``, whose tile files (``rtl/tile``, ``rtl/common``, ``flow/tile``,
``flow/common``, ``constraints``, ``mk``) equal those of every later commit of this
pass; the tile's sign-off and the slice ran after the commits above had been pulled
into the clone. Stage times of the tile (eight threads on processors 7 to 14, with the
testbench work and a CI run on the other processors for part of the time)::

    tile-synth 44 s, tile-floorplan 24 s, tile-pdn 40 s, tile-global-place 156 s, tile-scan 19 s,
    tile-place 312 s, tile-cts 562 s, tile-global-route 579 s, tile-detail-route 2,654 s,
    tile-route-repair 3,415 s, tile-eco 1,291 s (choice) and 29 s (apply), tile-final 145 s,
    tile-abstract 65 to 67 s a corner
    signoff-tile-flow 9,360 s

The slice's first start stopped in its floorplan after 42 s, because the scan swap's
check counted the new latches as flops without a scan twin::

    Scan: gen_scan_lockup\[0\].u_latch (DLLx1_ASAP7_75t_R) has no scan twin
    Error: floorplan.tcl, 30 Scan: 8 faults after the swap

The slice's floorplan now hides the latch master from that check, as it does the macros
(commit ``53f09f5``), and the slice was started again from its floorplan.

The tile
--------

The tile's synthesized netlist has MD5 ``1a1e00a2...``, where the ninth pass's two runs
gave ``b02ee0c5...`` from the same sources and the same Yosys. Synthesis ran without
address-space randomization here too, so that setting alone does not make the netlist
repeat between clones (the clone's path differs, and with it the sizes that Yosys
allocates; not checked further). The tile then took another path from the ninth pass's:

==================================  ======================  ======================
Stage (func, setup SS / hold FF)    Ninth pass, clean run   Tenth pass
==================================  ======================  ======================
Global route                        -22.8 / +10.3 ps        -31.3 / +8.0 ps
Tile sign-off                       +2.029 / +3.326 ps      -25.961 ps / met
==================================  ======================  ======================

The ECO swapped 143 cells and stopped with 28 candidates left that no swap improved::

    ECO: round 3, 28 candidates, 0 swapped, setup -25.8 ps, hold 5.3 ps
    ECO-inputs: time budget of 900 s spent, no further cells tried
    ECO: MISS setup -25.8 ps or hold 5.3 ps still below zero, left to sign-off

Sign-off (``signoff run signoff/router_tile.toml -j 4 --record``)::

    FAIL  slack        44 of 45 items passed, 737 s
            fail setup/func/SS: -0.025961 ns (at least 0), local_in_flit[1] to
            u_local_input.gen_vc[3].gen_slot[1].code[2]_reg/D; 18 of 12646 endpoints miss,
            by 0.1775 ns in all

The failing paths run from the local input port through the route-table lookup into
the slot registers of VC 3 of the local input. Every cell on the worst path is SLVT,
and the capture register's clock, behind its own slot gate, arrives at 208.7 ps against
a mean of 255.3 ps from which the 550 ps input budget counts. On the ninth pass the
same files met this budget. The fault is in the flow, which does not give the same
tile twice, and not in the budget; it stands in ``signoff/pending``. Two ways were not
tried in this pass: a repair that sizes the 11-load ``rebuffer10433`` (66.7 ps slew)
and drops the single-load ``place8498`` behind it (47.5 ps) on the routed tile, and
a flow that gives the same tile on every run.

Repeatability of the tile's clock stage
---------------------------------------

The clock stage was run twice more from this run's placed tile, side by side on
processors 4 to 6 and under ``setarch -R``, with the stage's own script
(``BUILD_DIR=... openroad -threads 8 flow/tile/cts.tcl``). All nine reports of the three
runs are identical, and one database equals the run's own. The other differs in one
place, which ``write_def`` shows::

    <     - u_south_input.gen_vc\[0\].gen_slot\[1\].flit\[52\]_reg SDFHx1_ASAP7_75t_R + PLACED ( 33102 17550 ) FS ;
    >     - u_south_input.gen_vc\[0\].gen_slot\[1\].flit\[52\]_reg SDFHx1_ASAP7_75t_R + PLACED ( 33102 17550 ) S ;

So the stage is not repeatable even with address-space randomization off: one flop's
orientation, a choice of the stage's legalization, comes out either way, and every
later stage differs from there. Which command makes the choice was not found in this
pass.

The slice
---------

The slice ran from its floorplan on the tile above, at commit ``53f09f5``. The latches
passed the scan swap, and the chain trace of the place stage found each chain entering
tile 0 through one of them::

    Scan: 3716 slice flops, chains of 6498 to 6505 flops through the tiles, written to build/navelwort_slice/scan/chains.txt

Stage times: floorplan 35 s, pdn 144 s, place 262 s, cts 486 s, global_route 1,481 s.
Global route ended without overflow, its stage summary reading::

    stage global_route: 22501 standard cells, 3252.0 um2 (taps, fill and macros excluded)
    setup WNS -48.0 ps, TNS -1443.5 ps, hold WNS -56.0 ps

The detailed route was stopped when the pass ended, so the slice was neither routed nor
signed off, and the project's scripts (flat timing, skew, power, scan shift, shares,
four-state reset) were not run on this pass. Since the tile misses setup, the slice
would in any case have to be built again on a mended tile.

Run B: a clock-skew ECO on the routed tile, and the slice on it
---------------------------------------------------------------

The same clone and build folder, pulled to commit ``1957c2b``, which adds a stage
between the threshold-swap ECO and the final stage (``make tile-skew-eco``,
``flow/tile/skew_eco.tcl`` and ``flow/tile/skew_eco_apply.tcl``), and then to
``875f156``, which removes the tile's setup row from ``signoff/pending``. Make reran the
new stage, the tile's final stage, GDS and views, and the slice from its floorplan;
every earlier tile stage kept its stamp. The run was ``setarch -R make signoff``.

**The stage.** The paths that missed ran into registers clocked early behind their own
gates, and every cell on them was SLVT already. The choice session times the routed
tile on its extracted parasitics and takes each register whose data pin is under
5 ps of setup. For each clock gate net, a delay cell goes between the gate and those of
its registers, smallest first (``BUFx2``, then ``HB1xp67`` to ``HB4xp67``, all RVT like
the tree). A cell is kept only if, for every register behind it, setup at the data
pin gains, the paths that the register launches keep 10 ps or do not lose, hold at its
data and enable pins keeps 6 ps at FF or does not lose, and the clock pin's slew at SS
stays under 50 ps. A register's scan input gets a hold cell, the smallest that gives it
12 ps, where the later clock needs one. Its setup is timed against the 10 ns scan clock.
Before the scan input's cell was added, the scan inputs set the hold guard of most
groups (``code[2]_reg`` of VC 3 slot 1: hold 33.9 ps at D, 11.6 ps at SI). Run B's
choice::

    Skew: 28 registers below the 5.0 ps aim behind 16 clock nets
    Skew: 35 cells chosen, setup -25.8 to 5.0 ps, hold 5.3 to 3.9 ps before routing

16 delay cells (13 ``BUFx2``, 3 ``HB1xp67``) and 19 scan hold cells. The apply session
takes the fill out only within 3 um of each new cell's place, legalizes the new cells
with every other cell locked (65,442 held, none moved), routes the 35 changed nets
globally and then routes the whole tile again in detail along its guides, since two
trials of a detailed route over the finished wires stopped on the pin of a register far
from every new cell (``DRT-1231`` on ``east_out_flit[11]_reg/SE``), once with all the
fill placed again and once with the wires of the new cells' 359 neighbours dropped
too. A retry inside the same session left 906 shorts, so the stage has none. Run B's
route ended clean::

    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

Stage times: choice 142 s, apply 2,608 s (most of it the detailed route, on
eight threads beside the slice's stages), tile-final 124 s, views 50 to 53 s a corner.
The final stage's summary::

    setup WNS      1.8 ps
    hold WNS       3.0 ps
    clock at SS   228.7 to 304.7 ps, mean 255.4 ps, skew 76.0 ps

The latest clock pin is ``u_local_input.gen_vc[3].gen_slot[0].code[0]_reg``, behind an
``HB1xp67``, 49.3 ps after the mean: that register sits on a port path, and sign-off
allows 50 ps there. The choice checks no limit on how late a register may be moved;
sign-off's ``clocks`` group passed on this tile, but with under 1 ps to spare on the
flow's count.

**Tile: SIGNOFF PASS.** The tile's full run first stopped on the pending row alone
(``fail pending/setup/func/SS: nothing fails under the pending row
router_tile:slack:setup/func/SS: remove the row``), with ``slack`` otherwise passing and
``clocks`` passing; it was stopped once those had ended, and run again from commit
``875f156`` on the same build (``taskset -c 0-3 signoff run signoff/router_tile.toml
-j 4 --record``, 3,432 s beside the slice's stages)::

    SIGNOFF PASS router_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.00142 ns (at least 0), west_in_flit[1] to u_west_input.gen_vc[0].gen_slot[1].code[0]_reg/D
    slack output_setup/func/SS 0.016179 ns (at least 0), scan_lockup_3/Q to scan_out[3]
    slack hold/func/FF 0.002956 ns (at least 0), local_in_flit[4] to u_local_input.gen_vc[0].gen_slot[0].code[2]_reg/D
    clocks port_skew/func/SS/clk 0.044956 ns (at most 0.05), u_local_input.gen_vc[3].gen_slot[0].code[0]_reg/CLK at 0.279, mean 0.2341
    clocks slew/func/TT 47.787 ps (at most 60), u_north_input.gen_vc[1].gen_slot[1].flit[67]_reg/CLK
    ir drop/VDD 0.35571 % (at most 0.4), drop/VSS 0.327 % (at most 0.4)
    cell_area_um2=4570.5 power_mw=10.853 die_area_um2=8727.3

The worst port register is the ECO's latest one, 44.956 ps after the mean by sign-off's
count. ``lock`` was not compared in the clone, where the run found no locked limits
beside it; ``signoff run signoff/router_tile.toml --only lock`` (own output folder) in
the working tree at commit ``875f156`` gives ``PASS  lock  2 of 2 items passed``.

**Slice.** Make rebuilt the slice on run B's tile views from its floorplan
(``signoff-slice-flow`` 7,388 s). Stage times: floorplan 30 s, pdn 138 s, place 215 s,
cts 460 s, global_route 1,525 s, detail_route 3,895 s (fourteen threads, beside the
tile's sign-off run), route_repair 70 s, trim 876 s, final 102 s. The chain trace
passed as before (``Scan: 3716 slice flops, chains of 6498 to 6505 flops through the
tiles``). Timing along the stages (stage summaries and the trim's lines)::

    stage global_route: 22583 standard cells, 3260.5 um2 (taps, fill and macros excluded)
    setup WNS -29.6 ps, TNS -397.2 ps, hold WNS -85.1 ps
    Route: setup -17.8 ps, hold -69.2 ps, 0 slew and 0 load misses on the extracted routes, no repair at this stage
    Trim: before, groups spread 68.1 ps at ss, worst setup -17.8 ps, worst hold -69.2 ps
    Trim: model spread 6.7 ps; after 34 swaps, groups spread 12.5 ps, worst setup -37.5 ps, worst hold -41.4 ps
    Trim: dropped 34 swaps, spread 68.1 to 12.5 ps at ss
    Trim: 19 data-path cells swapped, setup -17.8 to -7.9 ps, hold -41.4 to -41.4 ps
    Trim: 16 data-path cells slowed, hold -41.4 to -31.6 ps, setup -7.9 ps
    stage final: 22583 standard cells, 3260.5 um2 (taps, fill and macros excluded)
    setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -35.3 ps

The hold misses of the final stage are the eight paths from ``scan_in[c]`` into the
data pins of the lockup latches ahead of tile 0 (-34.2 to -35.3 ps at FF in functional
mode; ``build/navelwort_slice/final/hold_paths.rpt``), and one path from
``east_in_flit[70]`` into the east SRAM's address (-2.2 ps). The global route's hold mend
had left the latch paths in every round::

    Hold mend: round 1, 78 endpoints under 20 ps, 51 load pins chosen, 4 earlier cells to enlarge,
      23 with no pin that has setup slack (gen_scan_lockup[5].u_latch/D, gen_scan_lockup[1].u_latch/D, ...)

The latches are level-sensitive, and the mend reads the setup slack at their data pins,
where the timer may count time borrowed through the latch rather than the slack of the
path beyond it; whether that is the cause was not read. The functional SDC gives
``scan_in`` 500 ps of the 1 ns period outside the slice. The latches are new in this
pass, and the tenth pass's first slice run (global route hold -56.0 ps, above) may have
had the same miss (not read). The trim also dropped its spine swaps, as in the ninth pass's clean run, so
the tiles' groups stay 68.1 ps apart at SS.

Slice sign-off (``taskset -c 7-14 signoff run signoff/navelwort_slice.toml -j 8
--record`` in the clone at commit ``875f156``, started by hand since make's
``signoff-slice`` target waits on the tile's first run, which had failed on its
pending row). It fails ``slack``::

    FAIL  slack        44 of 54 items passed, 228 s
      fail setup/func/SS: -0.002472 ns (at least 0), local_in_flit[427] to gen_tile[5].u_tile/local_in_flit[67];
        6 of 11319 endpoints miss, by 0.008948 ns in all
      fail hold/func/SS: -0.036459 ns (at least 0), scan_in[7] to gen_scan_lockup[7].u_latch/D; 8 of 11319 endpoints miss
      fail hold/func/FF: -0.028995 ns, scan_in[7] to gen_scan_lockup[7].u_latch/D; 11 of 11319 endpoints miss

with the same latch paths failing hold at SS, TT and FF in shift and capture mode too
(-27.574 to -35.001 ps). When this record was written, 47 minutes into the run, these
groups had passed: rebuilt, placement, size, structure, design, grid, crossings,
parasitics, electrical, corners, equiv, macros, power, coverage, lvs, bench, routing,
ir, rtl and gatesim; ``clocks``, ``drc``, ``mutants``, ``levels`` and the rest had not
ended, and the run's verdict is not recorded here. The setup miss into tile 5 is new
against the slice's own timer (0.0 ps); its cells were not read.

The project's scripts that ``make signoff`` ran on run B's final databases by then:
``make metric-shares`` (tile) ``Shares: FAIL utilization 55.29% is over the 54% target``;
``make metric-scan-tile`` ``scan: PASS 8 chains of 754, 755, ... flops, 1542 cycles``;
``make metric-shares-slice`` ``Shares: every target met``; ``make metric-scan-slice``
``scan: PASS 8 chains of 6498, 6505, 6505, 6504, 6504, 6504, 6504, 6504 flops, 13042
cycles``, so every chain passes its lockup latch in simulation. Flat timing, skew and
power had not ended and are not recorded.

Run C: the slice's hold at the lockup latches and the SRAM pins, and the tiles' clock
--------------------------------------------------------------------------------------

The slice again, from its global route on run B's clock stage and tile, in a clean
clone of commit ``730eb14`` whose build folder was run B's
(``make slice-final slice-abstract SLICE_CPUS=7-14 SLICE_ROUTE_CPUS=0-14``). Three
changes (commits ``d0d16d9`` and ``730eb14``):

- ``flow/slice/hold_extra.tcl``, called by the global route stage after
  ``mend_hold``. ``mend_latch_hold`` puts delay cells in series in front of each lockup
  latch's data pin until its hold slack reaches the stage's 20 ps margin. It sizes each
  cell against the setup room that the data pin and the latch's output have together.
  Data that reaches an open latch borrows time, so the data pin reads zero setup slack,
  and the later arrival shows at the latch's output. That is why ``mend_hold`` had read
  no setup slack there. In a probe on run B's clock-stage database (placement
  parasitics), an ``HB4xp67`` in front of a latch gave 33.6 ps at FF and 104.2 ps at SS.
  The sizing therefore counts a cell's delay at SS as three times its delay at FF, and
  checks and shrinks each new cell where the room falls under the guard.
  ``mend_macro_hold`` lets the plain buffer that ``mend_hold`` puts in front of an SRAM pin
  become the smallest delay cell, ``HB1xp67_ASAP7_75t_L``, where the pin misses the hold
  margin and keeps 30 ps of setup over the guard, timed on placement parasitics.
- The clock trim counts the tiles 15 ps earlier than the clock stage's 25 ps offset
  (``flow/slice/trim.tcl``). The trim only speeds buffers up. In run B it made tiles 4 to 7
  the earliest groups, about 6 ps after the register-weighted mean of the core leaves on
  the flow's timer, and that is where the local ports missed setup.

A first start of commit ``d0d16d9`` let the SRAM pins' cells climb the whole ladder of
delay cells, against the guard alone and timed on the global routes. The nets of the
cells that ``mend_hold`` had just added had no route yet. The mend read 16.0 ps of setup
at the east SRAM's ``addr_in[5]`` behind an ``HB3xp67``, and the stage's own summary
after the second global route read -82.0 ps there (setup WNS -82.0 ps, TNS -994.4 ps).
That start was stopped at the beginning of its detailed route. Commit ``730eb14``
limits the step to one cell and times it on placement parasitics. On the stopped
database, both placement parasitics (-88.7 ps) and global-route parasitics (-82.0 ps)
read that pin's miss.

The global route stage's mends::

    Latch hold: round 1, gen_scan_lockup[0].u_latch/D at hold -83.9 ps with 134.4 ps of setup room, HB4xp67_ASAP7_75t_R put in front
    ...
    Latch hold: round 3, no latch data pin to mend, 3 short of setup room (gen_scan_lockup[0].u_latch/D (hold 8.3 ps,
      room 25.7 ps), gen_scan_lockup[1].u_latch/D (hold 19.8 ps, room 14.6 ps), gen_scan_lockup[3].u_latch/D (hold 16.4 ps, room 26.3 ps))
    Latch hold: 16 delay cells inserted
    Macro hold: 3 cells stepped up   (both SRAMs' we_in and the west SRAM's addr_in[3])
    stage global_route: 22599 standard cells, 3262.0 um2 (taps, fill and macros excluded)
    setup WNS -29.6 ps, TNS -396.8 ps, hold WNS 5.2 ps

At the global route, the timer put the latches' hold 49 ps lower than the final stage
of run B did (-83.9 against -35.3 ps), so the cells are sized for more than the routed
slice needs. Stage times: global_route 1,561 s, detail_route 3,605 s on 14 threads
(0 markers), route_repair 72 s, trim 794 s, final 125 s. The trim and final stage::

    Route: setup -18.2 ps, hold -4.6 ps, 0 slew and 0 load misses on the extracted routes, no repair at this stage
    Trim: before, groups spread 76.7 ps at ss, worst setup -18.2 ps, worst hold -4.6 ps
    Trim: dropped 41 swaps, spread 76.7 to 14.5 ps at ss
    Trim: step by step, 43 of 47 steps taken on 38 buffers (3 refused), groups spread 41.3 ps, worst setup -16.5 ps, worst hold -4.0 ps, kept
    Trim: 17 data-path cells swapped, setup -16.5 to 0.0 ps, hold -4.0 to -4.0 ps
    Trim: 3 data-path cells slowed, hold -4.0 to 2.0 ps, setup 0.0 ps
    stage final: 22599 standard cells, 3262.0 um2 (taps, fill and macros excluded)
    setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 2.0 ps

After the trim, the tiles' groups read 575.5 to 585.3 ps at SS (counted 40 ps early),
and the two largest leaves read 579.2 ps (1,553 registers) and 601.6 ps (1,450
registers). So the tiles' registers come about 25 to 35 ps after the leaves'
register-weighted mean, where run B had 5 to 15 ps. The final stage's setup reads 0.0 ps
at the latches' data pins, which borrow. Its worst setup elsewhere is +7.6 ps, into the
west SRAM from ``west_in_flit[67]``. Its worst hold is +2.0 ps between two register-port
data registers. The latches are no longer among its twenty worst hold paths, and the
east SRAM's write enable reads +3.4 ps at FF (-2.2 ps in run B).

Slice sign-off (``taskset -c 0-14 signoff run signoff/navelwort_slice.toml -j 8
--record`` in the clone, with the slice's ten ``slack`` rows taken out of
``signoff/pending``), 2,947 s. Every design group passes, ``slack`` with 54 of 54
items. The run fails ``levels`` alone::

    PASS  slack        54 of 54 items passed, 370 s
    PASS  clocks       18 of 18 items passed, 1877 s
    PASS  mutants      2 of 2 items passed, 2894 s
    PASS  drc          3 of 3 items passed, 2932 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail router_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL navelwort_slice (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, faults, record

The figures of that run were setup 0.0 ns and hold +0.001964 ns, port skew 33.1 ps, clock-pin
slew 48.874 ps, IR drop 1.281% (8.967 mV), and power 23.133 mW, which counts the
tiles only by what their Liberty views state (the run's power note names ``router_tile``
there), since no tile run had judged their GDS. In functional mode, the
worst setup paths at SS, TT and FF are the latches' data pins, at 0.0 ps while they borrow. In shift and capture
they are +2.17 to +2.31 ps. The worst hold is +1.964 ps at FF between two register-port
data registers (``tile_request_wdata[116]_reg`` into ``tile_request_wdata[148]_reg``),
and the east SRAM's write enable reads +2.2 ps there. The mutant check left the same four
survivors as before (9, 13, 16 and 21).

``levels`` failed because make had streamed the tile's GDS again (at the start of the
slice's final stage), since the clone's files are newer than the GDS. This is the
re-stream by date that the ninth pass recorded, and the new GDS has had no tile run.
The tile's sign-off was therefore run again on that GDS, in the same clone
(``taskset -c 0-6 signoff run signoff/router_tile.toml -j 4 --record``). The slice's
sign-off was run again beside it and started 18 minutes later, on processors 7 to 14, so
that its ``levels`` check would read the tile's finished run.

The tile's run on the GDS that make had streamed again, 2,559 s, repeats run B's figures
(setup +1.42 ps, hold +2.956 ps, power 10.853 mW)::

    SIGNOFF PASS router_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, ...

The slice's second run, 3,031 s, passed the same 28 groups with the same figures, and
failed ``levels`` again with the same message. Its ``levels`` check ran in 0 s at the end,
yet it evidently read the tile's report when the run started, 20 minutes before the tile's
run ended. This was not confirmed from the command's documentation. Once the tile's run had
ended, ``signoff run signoff/navelwort_slice.toml --only levels --out ...`` passed in 5 s::

    PASS  levels       1 of 1 items passed, 5 s

A third full run of the slice, after the tile's run had ended (``taskset -c 7-14 signoff
run signoff/navelwort_slice.toml -j 8 --record``, 3,287 s), passed::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed, 3076 s
    PASS  drc          3 of 3 items passed, 3276 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS navelwort_slice: 29 passed; not applicable: lock, frozen, antenna, faults, record

Its figures equal the first run's, except for power and IR drop. With the tile's run in
place, each tile counts with its own 10.85 mW, so the slice reads 109.95 mW (23.133 mW
before). The drop is 1.380% (9.662 mV, VDD) instead of 1.281%. The mutant check left the
same four survivors. ``lock`` is not applicable in the clone, which has no copy of the
locked limits beside it. ``signoff run --only lock`` passes on the repository at the
commit of this record.

Tile synthesis, once more
-------------------------

Two clean clones of commit ``1957c2b`` at paths of different lengths
(``.../synA`` and ``.../synBB_path``), each running ``setarch -R make tile-synth`` on
processors 0 to 3, both gave the ninth pass's netlist (MD5 ``b02ee0c5...``), while this
pass's ``make signoff`` gave ``1a1e00a2...``. The clone's path is therefore not the
cause. The two netlists differ in five lines: which of the seven ``BUFx2`` cells after
the tie cell drives which of five ``scan_out`` bits (``insbuf`` after ``splitnets -ports`` in
``flow/common/synthesis.tcl``). What in the ``make signoff`` run's setting moves that
choice was not found, and the netlist was not made independent of it in this pass,
since that would change the tile's floorplan stage and every later one.

Seen and left alone
-------------------

- The tile flow does not repeat (above). Until it does, a clean ``make signoff`` can
  land on either side of the tile's setup limit.
- Make streams the tile's GDS for the slice's final stage by file date, not content
  (ninth pass). In run C this cost the slice's first sign-off its ``levels`` check (above).
  Not changed.
- The clock-skew ECO checks no bound on how late it moves a register. Run B's latest
  register is 44.956 ps after the mean at sign-off, against the 50 ps that sign-off
  allows on port paths; a guard of 40 ps at SS and FF was written and not committed,
  since the run had already passed ``clocks`` without it.
- The ECO's apply stage routes the whole tile again in detail (most of its 2,608 s),
  because a detailed route over the finished wires stopped on ``DRT-1231``; why that pin
  lost its access was not found.
- The slice's hold misses at the lockup latches and its setup miss into tile 5, which
  run B listed in ``signoff/pending``, are mended in run C and the rows are gone.
- The global route's timer reads the latches' hold 49 ps lower than the routed slice
  does (run C, above), so the latch cells are larger than the routed slice needs; their
  setup room is read on the same timer and held.
- Run C's slice was not passed through ``make metric-flat-timing``, ``metric-skew`` or
  ``metric-power``. The README's figures for those targets are still from the ninth
  pass's run D.
- The CI run of this pass (``make check`` in a clean clone of commit ``3f6afe6``, on
  processors 0 to 6 beside the tile's route repair) passed; the mutant check left the
  same four survivors as before (rows 9, 13, 16 and 21 of its report). ``.ci/run`` in a
  clean clone of commit ``f6b8679``, with an empty HOME on all fifteen processors,
  passed in 566 s.
