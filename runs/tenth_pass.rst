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

Seen and left alone
-------------------

- The tile flow does not repeat (above). Until it does, a clean ``make signoff`` can
  land on either side of the tile's setup limit.
- Make streams the tile's GDS for the slice's final stage by file date, not content
  (ninth pass); not changed.
- The CI run of this pass (``make check`` in a clean clone of commit ``3f6afe6``, on
  processors 0 to 6 beside the tile's route repair) passed; the mutant check left the
  same four survivors as before (rows 9, 13, 16 and 21 of its report). ``.ci/run`` in a
  clean clone of commit ``f6b8679``, with an empty HOME on all fifteen processors,
  passed in 566 s.
