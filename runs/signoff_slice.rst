Slice sign-off run
==================

The full ``signoff run signoff/navelwort_slice.toml -j 10 --record`` was made on the
routed slice of run record "Slice routing, second pass", with the routed tile's
abstract and GDS, on commit ``0c829f1`` with the configuration and bench of that
commit. It started before the tile's run had written its report; its last check ended at 4,237 s, on
processors shared with the flat timing, power and skew runs, and ended::

    SIGNOFF FAIL navelwort_slice (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, macros, power, ir, lvs, slack, electrical, levels; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Tool's line or figure, and cause
   * - lock, rebuilt, placement, size, design, grid, parasitics, corners, bench,
       coverage, routing, drc, clocks, sdc, constrained, exceptions, mutants, goals
     - pass
     - clocks 18 of 18 (clock-pin slew, tree and port skew in every mode); drc 3 of 3
       on 224 of 1,116 windows, with 163,580 markers of the 16 rules that stock
       blocks break too left unjudged; routing 6 of 6
   * - structure
     - fail
     - ``8 latches not listed``: the slice's lockup latches; ``10 unread inputs``:
       ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and both ``prot`` inputs, which
       the interface specification ignores. Both are listed under ``[[allow]]``
       since, with their reasons.
   * - crossings
     - fail
     - ``1309 crossings with no [[crossing]] entry`` between ``clk`` and ``cfg_clk``,
       which are edge-aligned and timed together; the configuration names them as
       related clocks since.
   * - gatesim, power, ir
     - fail, error, error
     - the synthesized netlist passes all twelve runs; on the final netlist every run
       stopped on the bench's ``scan_out is 6d in functional mode``: the bench required
       the tied-low RTL value, which the routed chains do not keep. The bench was
       changed to require a known value (commit ``31c98cb``), after this run started;
       power and IR, which run the workload on the final netlist, got no figure.
   * - equiv, rtl
     - fail
     - ``8 of 3718 macro inputs differ``: tile 0's ``scan_in`` pins, which scan
       stitching connects to the slice's lockup latches; ``[[inserted]]`` names
       ports only. rtl also left ``40 of 3762 registers' next states`` undecided
       (east gateway slot bits 67 to 69), ``with differences elsewhere`` that it
       traces to the eight lockup latches without an RTL partner.
   * - lvs
     - fail
     - ``8 shorts: tile_response_upper[0] to tile_response_upper[10] ...``: each
       tile ties its constant ``cfg_rsp_rdata[31:16]`` outputs to one tie cell, so
       its layout joins those pins, while the slice gives each pin a net of its own.
   * - macros
     - fail
     - ``lef/router_tile: 2 differences from the LEF that the layout was made with:
       the obstructions on SLVTN, the obstructions on SLVTP``: the slice was placed
       on the tile's LEF from its power-grid stage, written before placement.
   * - slack
     - fail
     - setup/func/SS ``-0.086926 ns``, ``west_in_flit[70]`` to the west gateway's
       clock-gate enable, 303 of 11,317 endpoints; output_setup/func/SS -18.5 ps to
       ``scan_out[1]``; hold -50.7 to -67.8 ps in every mode and corner, from
       ``west_in_flit[67]`` into the west gateway's slots and ``east_in_valid`` into
       the east SRAM's ``ce_in``: link inputs, which the slice flow leaves out of
       its hold repair
   * - electrical
     - fail
     - slew: ``u_cfg_clock_mux.u_select/A2 1.143 ns (at most 0.32)`` and ``B2``, the
       test-mode select of the register-port clock mux, 2 to 7 pins in every mode;
       port_buffers: ``clk`` drives the root clock select and the tiles' copy of it
       with no buffer between
   * - levels
     - fail
     - ``build/signoff/router_tile/report.json says FAIL``

Recorded figures (``runs/signoff.csv``): setup slack -0.086926 ns, hold slack
-0.067793 ns over 40,182 timed endpoints, 3,163.5 um2 of the slice's own cells,
271,780 um of wire, 13,866 cells in the synthesized netlist with bus ports. Each
open failure stands in ``signoff/pending`` with its figure and cause.
