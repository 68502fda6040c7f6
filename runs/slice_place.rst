Slice placement
===============

The slice was placed with ``make slice-place`` (``flow/slice/floorplan.tcl``,
``pdn.tcl``, ``place.tcl``), with the eight tiles as hardened blocks timed by the
placed tile's Liberty abstract, at SS with 5% OCV, 30 ps uncertainty, scan flops
and clock gates, and ideal clocks. The die is 871.128 x 110.160 um in the first
runs and 871.992 um wide in the last, since the west end follows its cell area.

First placement
---------------

The first placement had no timing repair after ``repair_design``. It missed setup
by 1,103.6 ps on about 1,285 endpoints, and a global route overflowed by 2,387,
almost all on horizontal M6. The worst paths were:

* the gateway lookup through the verdict and arbiter into the output register
  (-1,099 ps), where ``lookup_dst_x`` fanned out through a 256:1 entry-valid
  multiplexer;
* the east gateway's reset fanout, buffered as a chain (-1,092 ps);
* the register bus from the config engine to the east gateway across about
  800 um in one cycle (-807 ps);
* ``cfg_clock_force`` unregistered from the west end to tile 7 (-334 ps);
* the engine's clock-gate enable, an OR of every strip stage (-135 ps).

Setup and hold repair in the flow alone brought WNS to -333.6 ps and TNS to
-173 ns, and the global route still overflowed (3,469). The long buses were the
cause of both.

Fixes
-----

Each change below is in ``rtl/top`` or ``flow/slice`` and leaves the slice's port
behaviour, the gateway's two-cycle latency and the register map as specified.

.. list-table::
   :header-rows: 1

   * - Change
     - Report line that asked for it
     - WNS after (ps)
   * - Setup repair at SS and hold repair at FF in ``place.tcl``
     - no ``repair_timing`` in the flow
     - -333.6
   * - East gateway register bus and force bits through the strip stages, one
       clock gate per strip stage, tile ``cfg_rsp_rdata[15:0]`` only
     - ``gateway_request_address`` to ``gateway_response_rdata`` -299.6 ps;
       ``force_on`` to tile ``cfg_clock_force`` -233.0 ps; engine gate enable
       -135.1 ps; 16 unconstrained endpoints on constant response bits
     - -166.2
   * - Gateway lookup with one-hot entry-valid selection beside the SRAM read,
       eligibility and grant computed for both verdicts, split root reset
     - ``lookup_dst_x`` to the output register -1,102 ps;
       ``root_reset_n`` to ``east_gateway_reset_n`` -195.7 ps
     - +6.5
   * - Duplicate read-slot flop for the gateway's flit multiplexer, three reset
       flops per gateway, register-port reset copy in strip stage 1, setup repair
       margin 40 ps
     - ``front_slot`` to out flit -30.5 ps on the global route; reset chain of
       18 buffers; ``root_reset_n`` to ``s_axi_rdata`` -33.7 ps on the global route
     - +6.8

Result
------

The last placement meets setup with WNS +6.8 ps and TNS 0 at SS, and hold with
+10.9 ps at FF after hold repair (223 buffers). Its global route has no overflow
(264 mm of wire). On the global route's parasitics setup is -8.8 ps on nine
endpoints of the west gateway's entry-valid selection, which is left for repair
after the clock tree. The SLVT share of the slice's own cells is 1.9%.

The worst placed paths are the port-to-tile pass-throughs (``south_in_flit`` to
the tile pin, +6.8 ps), which hold the slice's 400 ps port budget plus the tile's
430 ps and have no logic to repair.

The slice SDC was then given the 10% derate each way that the SRAM's typical-only
view needs (signoff's early run on the netlist failed ``sdc`` without it). The
placement rerun with it gives the same setup WNS, +6.8 ps, and +11.7 ps of hold.

Larger tile and scan chains
---------------------------

With the tile resized to 99.36 um the slice floorplan grew to 922.104 um by
116.640 um, at a tile pitch of 108.000 um with 8.64 um channels. The slice's own
flops are now stitched into the scan chains right after global placement
(``flow/slice/scan.tcl``)::

    Scan: stitched 1962 flops west and 1754 east of the tiles into 8 chains
    Scan: 3716 slice flops, chains of 6498 to 6506 flops through the tiles, written to build/navelwort_slice/scan/chains.txt

This placement read the placed tile's timing view, whose clock is ideal. It gives
19,326 standard cells, SLVT 2.1%, setup -0.7 ps (TNS -5.3 ps on 8 endpoints) at SS
and hold +10.5 ps at FF with ideal clocks. The clock tree and later stages read the
tile's view from its clock-tree stage, in which the tile's clock-tree path is 189 to
288 ps at SS, and were run from this placement (run record "Slice clock tree and
routing").
