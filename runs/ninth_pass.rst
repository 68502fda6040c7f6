Ninth pass: one clean make signoff, repeatable synthesis, the tile's output budgets and an early-register rule
==============================================================================================================

The ninth pass runs ``make signoff`` once from a clean clone of commit ``ed7bdcc``, with
an empty build folder: both levels from synthesis to GDS, ``signoff run --record`` at
each, and the project's scripts. Before it, three changes went in, and one run that
was started at commit ``8b51121`` was stopped when it showed that two clean builds of
one commit did not give the same tile.

Changes
-------

**Early registers in the slice's clock stage** (commit ``8b51121``,
``flow/slice/clock_spine.tcl``). At the eighth pass the core clock skew (148.2 ps at
SS) was set by nine ungated reset registers of the slice, clocked 35 to 50 ps before
every other register once routed. The clock stage delays a register that its
placement estimate puts more than 1.5 delay steps (55 ps) ahead of the mean; it found
none. The rule now gives an ungated register a delay buffer once it is half a step
(18.3 ps) ahead. It found none either (see "Core clock skew" below).

**Repeatable synthesis** (commit ``1a28f2f``, ``mk/flow.mk``). The first clean run,
started at ``8b51121``, gave a tile whose global route read setup -32.2 ps and hold
+10.1 ps, where the seventh pass's tile, built from the same tile files, read -22.0 ps
and +1.1 ps. The two synthesized netlists differed in 16 lines only: which of the
eight buffers that ``insbuf`` puts on the tied ``scan_out`` ports drove which port.
Yosys orders some of its sets by pointer, so the order followed the address-space
randomization of each run, and the placer, given cells in another order, placed the
whole tile differently. Synthesis now runs under ``setarch -R``; two runs of the tile's
synthesis then gave the same netlist (MD5 ``b02ee0c5...``), which is also the netlist of
the trial run below and of the clean run.

**Tile output budgets and the ECO's constraint order** (commit ``ed7bdcc``). Review row
R31: since the eighth pass the slice clocks the tiles' registers 25 ps after its own, so
a tile that only just meets its 430 ps link and 530 ps local output budgets would miss
the slice's port budgets. The tile's output delays are now 455 and 555 ps
(``constraints/router_tile_func.sdc``). The tile's ECO and final stage read the
constraints after the extracted wires, as the slice's late stages do since commit
``30222f6``, so that the port budgets count from the mean clock arrival over the
routed clock wires.

Trial run of the tile
---------------------

The tile's part of commit ``ed7bdcc`` was first run in a clone of its own (processors 0
to 6, eight threads, beside the stopped run), to see before the clean run whether the
new budgets cost the tile anything. Its stages up to global route gave exactly the
seventh pass's figures (clock stage setup -22.0 ps and hold +8.4 ps, global route
-22.0 ps and +1.1 ps, route check -28.9 ps and -4.4 ps), so the output paths are nowhere
near critical. Its ECO read the routed tile at setup -26.0 ps and hold -2.7 ps
(-3.2 ps on the seventh pass, with the constraints read before the wires) and ended at
+2.2 ps and +4.5 ps after 121 swaps. Its sign-off (``signoff run
signoff/router_tile.toml -j 6``, own output folder)::

    SIGNOFF PASS router_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.002239 hold_slack_ns=0.004403

The clean run's tile came out different from the trial's, on the same netlist: the two
clock-stage databases differ although their summaries agree to the tenth of a
picosecond, and global route then read -22.8 ps and +10.3 ps against -22.0 ps and
+1.1 ps. Nothing in the tile's clock-stage script is timed by the wall clock; the trial
ran on seven processors with eight threads and the clean run on eight, and the cause was
not found. The tile's ECO and the slice's trim do stop after a wall-clock budget
(900 s and 1,200 s); the tile's ECO did not reach its budget in either run.

Core clock skew
---------------

The clock stage's line in the clean run::

    Clock spine: 0 registers (0 of them ungated) more than 55.0 ps (ungated 18.3 ps) ahead of the mean 659.2 ps delayed by 0 buffers

The nine registers hang on the register subtrees that the tree builder laid under the
two end leaves (``core_spine0000_clk_regs`` and ``core_spine1111_clk_regs``, three
buffers below the leaf), read from the clock stage's database. On the placement estimate
they sit within 18.3 ps of the mean; routed, they lead it by 70 to 80 ps (eighth pass).
The estimate therefore cannot find them, whatever the threshold. A measure on the
global route, or on the extracted routes with a delay that the routed database can
take, is what is left to try; neither was written in this pass.

The clean run
-------------

``make signoff`` in a clean clone of commit ``ed7bdcc`` with an empty build folder,
started at 21:05 (UTC), the tile's flow on processors 7 to 14 with eight threads and
the slice's detailed route on all fifteen with fourteen. Wall times from
``build/signoff_times.log`` and the stage lines::

    tile-synth 27 s, tile-floorplan 17 s, tile-pdn 36 s, tile-global-place 120 s, tile-scan 19 s,
    tile-place 253 s, tile-cts 556 s, tile-global-route 430 s, tile-detail-route 1,516 s,
    tile-route-repair 2,108 s, tile-eco 1,242 s (choice) and 16 s (apply), tile-final 90 s,
    tile-abstract 48 to 50 s a corner (three corners side by side)
    signoff-tile-flow 6,489 s; signoff-tile 2,191 s
    Slice: floorplan 21 s, pdn 107 s, place 161 s, cts 318 s, global_route 721 s,
      detail_route 2,066 s, route_repair 46 s, trim 390 s, final 44 s
    signoff-slice-flow 3,924 s
    metric-xprop 4 s, metric-shares 4 s (exit 2, utilization), metric-scan-tile 70 s,
    metric-shares-slice 4 s, metric-scan-slice 214 s

From the start to the end of the slice's flow took 2 hours 53 minutes; with the
slice's sign-off run (about 35 minutes at ``-j 8``) the whole would take about three
and a half hours, inside the five that the closure plan allows. The tile's route
repair and ECO ran slower than on the seventh pass (1,811 s and 1,046 s) because the
trial run shared the machine.

**Tile: SIGNOFF PASS.** ``SIGNOFF PASS router_tile: 26 passed`` (``--record``), and
``SIGNOFF PASS router_tile: 27 passed`` under ``--release`` (own output folder, on the
same build). Figures of the recorded run::

    slack setup/func/SS 0.002029 ns (at least 0), slice_row[3]_reg/QN to south_out_flit[8]_reg/D
    slack output_setup/func/SS 0.013112 ns (at least 0), scan_lockup_3/Q to scan_out[3]
    slack hold/func/FF 0.003326 ns (at least 0), local_in_flit[67] to u_local_input.write_pointer[0][1]_reg/D
    ir drop/VSS 0.29386 % (at most 0.4), 2.06 mV at gen_port_gate[4].u_flit_gate.u_icg_split6 (36.369, 77.22)
    clocks slew/func/TT 52.178 ps (at most 60)
    clocks port_skew/func/SS/clk 0.023064 ns (at most 0.05)
    cell_area_um2=4572.4 power_mw=10.793 die_area_um2=8727.3

The tile's utilization is 55.32% (``make metric-shares``: ``FAIL utilization 55.32% is
over the 54% target``), its SLVT share 20.62%.

**Slice: one check failed.** The slice's flow ended at setup +0.6 ps and hold +1.1 ps
on its own timer. Its sign-off run passed 24 groups, ``slack`` among them (54 of 54
items), and failed one item::

    FAIL  clocks       17 of 18 items passed, 919 s
            fail port_skew/func/SS/clk: 0.052122 ns (at most 0.05), u_west_gateway.gen_vc[0].gen_slot[0].flit[6]_reg/CLK at 0.4954, mean 0.5476; 14 of 1683 port registers over

The run was stopped at 978 s, with ``drc``, ``mutants``, ``levels`` and the record not
yet ended, to free the processors for run C below; the project's flat timing and
power scripts on these netlists were stopped too.

Cause: the trim measured its 39 spine swaps as narrowing the groups' spread from
63.9 ps to 10.8 ps, with setup -45.1 ps before and after, and dropped them, because its
rule refused any loss of setup and the loss was under 0.1 ps. Taken one at a time, 42
steps left a spread of 19.7 ps, with the west leaf (584 ps) earliest among the groups,
and its gateway's port registers 52.1 ps ahead of the mean at sign-off. The trim now
allows the whole set 0.5 ps of setup, which its data-path swaps recover (commit
``2c8648a``).

Run C: the slice from its trim
------------------------------

A clean clone of commit ``2c8648a`` with the clean run's build copied in (the slice's
sign-off, flat timing, power and metric folders left out), so that make reran only
the trim, the final stage and the slice's views::

    Trim: model spread 7.0 ps; after 39 swaps, groups spread 10.8 ps, worst setup -45.1 ps, worst hold 3.8 ps
    Trim: kept 39 swaps, spread 63.9 to 10.8 ps at ss
    Trim: 23 data-path cells swapped, setup -45.1 to -1.4 ps, hold 3.8 to 3.8 ps
    stage final: 22472 standard cells, 3255.3 um2 (taps, fill and macros excluded)
    setup WNS 0.7 ps, TNS 0.0 ps, hold WNS -0.6 ps

Its sign-off (``signoff run signoff/navelwort_slice.toml -j 8 --record``) had passed 16
groups and failed one item when it was stopped at 452 s, before ``clocks``, ``drc``,
``ir`` and the rest had ended::

    FAIL  slack        53 of 54 items passed, 211 s
            fail hold/func/FF: -0.000384 ns (at least 0), west_in_flit[70] to u_west_sram.u_macro/addr_in[5]; 1 of 11311 endpoints miss, by 0.000384 ns in all

The trim's hold swaps aim at 3 ps on the trim's own timer, which read +3.8 ps, so the
path was left alone; the final stage's timer read -0.6 ps. The run and its scripts were
stopped, and the aim became 6 ps (commit ``0b1639e``).

Run D: the slice from its trim again
------------------------------------

The same clone, pulled to ``0b1639e``, so that make reran the trim, the final stage and
the views::

    Trim: kept 39 swaps, spread 63.9 to 10.8 ps at ss
    Trim: 23 data-path cells swapped, setup -45.1 to -1.4 ps, hold 3.8 to 3.8 ps
    Trim: hold round 1, 11 candidates, 2 swapped, setup -1.4 ps, hold 6.2 ps
    Trim: 2 data-path cells slowed, hold 3.8 to 6.2 ps, setup -1.4 ps
    stage final: 22472 standard cells, 3255.3 um2 (taps, fill and macros excluded)
    setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 1.8 ps

Its sign-off (``signoff run signoff/navelwort_slice.toml -j 8 --record``)::

    SIGNOFF FAIL navelwort_slice (not signed off): 28 passed; failed: levels
    FAIL  levels       0 of 1 items passed, 0 s
            fail router_tile: no run of its own has judged this GDS; see 'signoff help levels'
    slack setup/func/SS 0.000717 ns (at least 0), u_east_gateway.lookup_slot_reg/QN to east_gateway_flit[15]_reg/D
    slack hold/func/FF 0.001946 ns (at least 0), east_in_flit[4] to u_east_sram.u_macro/addr_in[4]
    clocks port_skew/func/SS/clk 0.045629 ns (at most 0.05)
    ir drop/VDD 1.2806 % (at most 2), 8.96 mV at u_west_sram.u_macro (27.496, 85.536)
    ir drop/VSS 1.0376 % (at most 2), 7.26 mV at u_east_sram.u_macro (862.992, 85.152)
    PASS  drc          3 of 3 items passed, 1818 s
    die_area_um2=98251 cell_area_um2=3255.3 power_mw=23.058

Every design check passed. ``levels`` failed because make streamed the tile's GDS
again from the same DEF in run C (the slice's final target depends on the tile's GDS,
and make reran the stream although its inputs had not changed): the new file has the
same layout and different bytes, and no tile run had judged it. With the file that the
clean run's tile sign-off judged put back, ``signoff run --only levels`` (own output
folder) gives ``PASS levels 1 of 1 items passed``. The slice's full run was not repeated
on it, so the ninth pass's slice is not signed off. Why make restreamed the tile's GDS
was not read further.

The project's scripts on run D's final netlists (the tile's from the clean run):

- flat timing (``make metric-flat-timing``): func setup -43.0 ps at SS (174 endpoints,
  TNS -868.5 ps), worst from ``gen_tile[3].u_tile/scan_lockup_0`` into
  ``gen_tile[4].u_tile/u_west_input.gen_vc[3].gen_slot[0].flit[11]_reg``, the scan hop
  between two tiles, timed in functional mode through the first scan flop's multiplexer;
  func hold +12.3 ps at SS and +3.9 ps at FF; shift and capture met at SS and FF. The
  path's cells and clock arrivals were not read;
- core clock skew (``make metric-skew``): 153.5 ps at SS, from
  ``u_east_gateway.entry_rst_n_reg`` at 440.6 ps to the east SRAM's clock pin at
  594.1 ps, and 83.1 ps at FF;
- power (``make metric-power``, TT): full load 93.390 mW of standard cells (SRAMs
  2.394 mW, left out), partial load 40.351 mW (43.21%), idle 17.222 mW (18.44%);
- ``make metric-shares-slice``: 98.87% of the slice's flops gated, 2.71% SLVT;
- ``make metric-scan-slice``: ``scan: PASS 8 chains of 6498, 6505, 6505, 6504, 6504,
  6504, 6504, 6504 flops, 13042 cycles``; the tile's chains (clean run,
  ``make metric-scan-tile``): ``scan: PASS 8 chains of 754, 755, ... flops, 1542 cycles``.

``make handoff`` in the same clone rebuilt nothing and collected the views:
``handoff: PASS 16 views and MANIFEST in build/handoff``.

Not done
--------

- The slice of the ninth pass is not signed off: its full run failed ``levels`` on a
  restreamed tile GDS, and was not repeated.
- Core clock skew: the new rule found nothing, as above.
- Flat timing got worse (-43.0 against -24.6 ps), on a different path; not read further.
- The slice's sign-off figure ``power_mw`` reads 23.058 in run D against 109.511 in the
  eighth pass's run B, while the project's power script gives a full load of 93.390 mW
  against 93.493 mW; why the sign-off figure moved was not read.
- Make streamed the tile's GDS again for the slice's final stage although its inputs had
  not changed; not read.
- The tile's clock stage gave different databases in two runs of the same inputs; the
  cause was not found.
- Power, flat timing and the tile's utilization stay open in ``signoff/pending``.
