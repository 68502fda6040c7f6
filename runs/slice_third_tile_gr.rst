Slice on the third tile pass, to global route
=============================================

The slice was built from its synthesized netlist (the RTL of commit ``42a2984``)
through global route in a build folder of its own, ``build/slice_exp``, on six
threads, with the views of the third tile pass's clock stage
(``make tile-stage-views TILE_VIEW_STAGE=cts``) and the scripts of commit
``39a861d``. It judges the slice's changes before the tile is routed, so none of
its figures is a sign-off figure. Its clock stage ran twice: the second run took a
trial clock-gate rule from ``flow/common/clock_gates.tcl`` (gates with 150 ps of
enable slack cut at 32 registers within 25 um), which was not committed, so the
global-route figures below include that rule.

Outline
-------

The floorplan script derives the slice from the 93.42 um tile::

    Floorplan: tile 93.42 x 93.42 um, SRAM 16.72 x 42.00 um
    Floorplan: die 878.040 x 110.700 um, tile pitch 102.384 um, tiles from x 34.560 at y 12.960

which is 97,199 um2 against the locked 100,000 um2 (was 922.104 x 116.640 um,
107,554 um2).

Scan chains
-----------

Each chain now enters tile 0 from its ``scan_in`` pin as the RTL connects it, and
the slice's own flops follow tile 7::

    Scan: stitched 1754 flops east and 1962 west of the middle behind the tiles into 8 chains
    Scan: 3716 slice flops, chains of 6498 to 6506 flops through the tiles, written to build/slice_exp/scan/chains.txt

The chain trace checks that every chain meets its first tile before any slice flop
and passes no lockup latch of the slice's own.

Timing
------

======================  ============================  ==========================================
Stage                   Second pass                   This run
======================  ============================  ==========================================
Placement               n/a                           setup +10.8 ps, hold +10.2 ps (ideal clocks)
Clock stage             setup -87.5 ps, hold -64.9    setup -79.8 ps, hold -57.5 ps (committed
                                                      rule); -85.8 and -30.0 ps (trial rule)
Global route            setup -94.8 ps, hold -74.8    setup -92.1 ps (TNS -17,349 ps), hold
                                                      -26.9 ps, no overflow
======================  ============================  ==========================================

Hold now includes the link inputs into the tiles, which the flow no longer leaves
out of its repair. The worst hold endpoint is ``gen_tile[6].u_tile/north_in_flit[4]``
at -30.0 ps, which repair did not mend (``RSZ-0064``). The worst setup paths start
at ``root_reset_n[2]_reg`` on the core clock and end at the register port's
registers (``u_axi.port_state[2]_reg`` at -92.1 ps), a path the second pass did
not show as its worst.

The east SRAM's gate was hung on its spine leaf at the clock stage::

    Clock spine: gate u_east_sram.u_clock_gate.u_icg of u_east_sram.u_macro (785.8 ps, mean 680.7 ps) moved onto leaf core_spine1111_clk

On the global routes (estimated parasitics, SS) the east SRAM's clock pin came at
701.4 ps and the west one at 634.5 ps, against a mean of 745.7 ps over the slice's
3,645 registers, which spread from 607.2 to 820.0 ps. The SRAMs are no longer the
latest pins, but the slice's own registers spread over 213 ps, which the skew
script on final netlists has to judge.

What is still open
------------------

- The test-mode select nets of the register-port clock mux keep their slow edges
  (``u_cfg_clock_mux.u_select/A2`` 1,084.6 ps against 320 ps), and the same report
  lists further pins near 450 ps. The flow repairs them with ``test_mode`` under case
  analysis, and a run with it freed around ``repair_design`` was not made.
- The slice was not routed in detail, and flat timing, skew and power were not run
  on it.
