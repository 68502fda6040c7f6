Slice clock tree and routing
============================

The slice's clock tree, routing and final stages (``flow/slice/cts.tcl``,
``global_route.tcl``, ``detail_route.tcl``, ``final.tcl``) were run from the
placement of run record "Slice placement" with the tile's timing view from the
tile's clock-tree stage, in which the tile's clock-tree path is 189 to 288 ps at
SS. The stages were started one by one with the environment of ``mk/slice.mk``,
since that placement had read the placed tile's view; a clean ``make signoff``
runs every stage with the routed tile's views instead.

Tree through the tiles' allowance
---------------------------------

With the tree built to the clock gates, the tiles' pins and the ungated flops, and
the tree builder's allowance for the tiles' internal delay, the first tree gave::

    Clock clk
      815.9 source latency u_west_gateway.gen_vc[1].gen_slot[0].flit[8]_reg/CLK ^
     -413.7 target latency u_config_bus.gen_stage[1].tile_force_copy_reg/CLK ^
      416.6 setup skew
    wns max -1521.7

The -1,521.7 ps path was ``scan_en`` through a chain of 21 buffers that repair had
laid along the slice, into scan enable pins in functional mode. The slice flow now
leaves ``scan_en`` out of setup repair, as the tile flow does, and sign-off times
it in every mode against the committed SDCs. The tiles' pins were clocked as late
as the slice's own gates (573 ps against a mean of 509 ps for the slice's
registers at SS), so the tiles' registers came some 350 ps after the slice's, and
every port that feeds a tile directly missed hold by up to 234 ps.

Tiles on a tree of their own
----------------------------

The tiles' clock pins were then moved to a tree of their own, driven by a copy of
the root clock select (``tile_clock_select``) and built without the tree builder's
allowance. The tile pins came at about 291 ps, and the slice's own registers spread
from 260 to 666 ps at SS::

    Clock clk
      667.2 source latency tile_request_address[30]_reg/CLK ^
     -291.0 target latency gen_tile[3].u_tile/clk ^
      406.2 setup skew
    stage cts: 24449 standard cells, 3433.5 um2 (taps, fill and macros excluded)
    setup WNS -169.5 ps, TNS -34352.7 ps, hold WNS -183.1 ps

Hold on the link inputs that run straight into a tile still missed by up to
196.2 ps at FF, because the slice's own registers, against whose mean the port
budgets count, are spread over 406 ps along the 922 um row. The tree of the
slice's own registers is the open fault: it needs a spine along the strip that
brings the far ends and the ungated strip registers within the limit, and it was
not built in this pass. The flow leaves those link inputs out of its hold repair,
and sign-off times them.

Global route
------------

Global routing on M2 to M7 ended with no overflow (318,735 um of wire). After the
bounded setup repair and hold repair::

    stage global_route: 24864 standard cells, 3481.3 um2 (taps, fill and macros excluded)
    setup WNS -171.0 ps, TNS -39901.3 ps, hold WNS -45.0 ps

The worst setup path is the functional-mode scan hop from tile 1's lockup latch
to tile 2's ``scan_in``. Timed through the tiles' views, its launch counts the
view's longest clock-tree path and its capture the shortest, which the view takes
from the tile's clock gates (189 ps against 288 ps to the registers at SS), so
every path between tiles carries about 100 ps of that spread at this level. Flat
timing, which reads the tiles' netlists, does not.

Detailed route
--------------

Detailed routing of the slice on four threads stood at 10,149 markers at 90% of its
first iteration after 48 minutes, and was stopped so that the landing could be
made. The slice has no routed database, GDS, netlist, parasitics or views from this
pass, and its full sign-off run was not made. Not run on the slice: detailed
routing to the end, the final stage, its views, IR drop, DRC and LVS.
