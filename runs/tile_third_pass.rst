Tile, third pass
================

The tile was built again from synthesis by ``make tile-final`` on eight threads
pinned to eight processors, after the RTL change that gives the wide output flit
register a gate of its own and narrows the configuration response to 16 bits. Each
change of the flow answers a line of the second pass's sign-off run (run record
"Router tile sign-off runs") or of the locked outline.

Changes and the lines that asked for them
-----------------------------------------

``die_area_um2`` at most 8,800 (the outline in the limits)
    The core is now sized for 54% utilization of the routed cells and taps, from the
    growth that the second pass measured (3,411.6 um2 synthesized to 4,515 um2
    routed, 1.32), and rounded to 0.54 um. ``Floorplan: synthesis cell area 3408.9
    um2, core 91.26 um square, die 93.42 um square, 8727 um2`` (was 99.36 um).

``ir: drop/VSS 0.416% (at most 0.4)`` at the north edge
    Ten VDD and VSS pairs of M6 straps now span the core from edge to edge, the first
    0.64 um and the last 0.67 um inside it (``Grid: 10 M6 pairs at a 9.920 um pitch
    from 0.641 um``). The nine centred straps left 4.5 um of north rows beyond the
    last one.

``lvs: 8 shorts`` among ``tile_response_upper`` at the slice
    The tile's ``cfg_rsp_rdata`` is 16 bits wide, so no constant output pins remain.

The post-route repair no longer takes the incremental route. A probe on the second
pass's routed database found that ``repair_timing`` drops the wires of the nets that
it touches (28,261 routed nets before, 27,153 after setup repair, 27,010 after hold
repair), that the script's check for changed nets then found none with wires left
(``wires of 0 nets dropped``), and that the router, given the finished wires of the
unchanged nets, counted 431,953 violations at 30% of its first pass whether every
net kept its guides or only the 1,392 unrouted ones did. The stage now passes a
tile without violations unchanged, and otherwise repairs, legalizes the changed
cells with the others locked, drops every wire and routes the tile again along its
guides.

A trial that kept the route table's 160 entry gates behind one table gate, in
clones of at most four, clocked the 1,280 entries at 330.9 ps on average at SS
against 272.4 ps for the other registers (skew 116.1 ps, setup -29.0 ps at the
clock stage as the port budgets' mean moved with them). Moving the table gate's
clones one or two levels up the tree made the other registers later, not the
entries earlier, so the nesting was dropped before this pass.

Stages
------

Floorplan through placement (``tile-global-place: done in 317 s``,
``tile-place: done in 734 s``)::

    [INFO GPL-1014] Final placement area: 4580.52 (+10.90%)
    cells          25924 (flops 6039, lockup latches 8, clock gates 256, taps 1186)
    utilization    51.3% (cells and taps over the core)
    setup WNS      0.4 ps
    hold WNS       11.0 ps

Clock tree (``tile-cts: done in 822 s``)::

    Clock gates: split 95 gates of more than 16 registers or a spread over 20 um into 286 more clones
    cells          27767 (flops 6039, lockup latches 8, clock gates 542, taps 1186)
    utilization    54.5% (cells and taps over the core)
    setup WNS      -23.7 ps
    hold WNS       -36.5 ps
    clock at SS   247.6 to 284.3 ps, mean 270.4 ps, skew 36.7 ps
    clock at FF   109.7 to 130.3 ps, mean 120.6 ps, skew 20.6 ps

The one hold miss (at SS) is ``north_in_flit[4]`` into a slot register, which
global routing repaired. Skew fell from 57.9 ps in the second pass.

Global route (``tile-global-route: done in 1337 s``), no overflow::

    Route: global routing without overflow
    cells          27933 (flops 6039, lockup latches 8, clock gates 542, taps 1186)
    flavours       RVT 18418, LVT 5020, SLVT 4495 (16.1% SLVT)
    utilization    54.8% (cells and taps over the core)
    setup WNS      -20.2 ps
    setup TNS      -294.1 ps
    hold WNS       8.2 ps
    clock at SS   258.4 to 292.8 ps, mean 281.4 ps, skew 34.4 ps

The worst paths are the link inputs into the first-stage decode: ``north_in_flit[4]``
into ``u_north_input.gen_vc[2].gen_slot[0].code[1]_reg`` at -20.2 ps, then the
configuration read (``cfg_req_addr[1]`` to ``cfg_rsp_rdata[2]_reg``, -14.4 ps) and
the local input (-12.6 ps). On the north path 430 ps of the cycle is the link's
input budget, counted from the registers' mean clock at 282.7 ps on the late side,
while the slot register's capture clock comes at 238.4 ps on the early side (5%
OCV on either path and no common path credited, since the budget's reference is a
register elsewhere); the decode itself takes 485 ps through an RVT OR3 of 89 ps and
four repair buffers. The second pass's global route stood at -19.4 ps.

Detailed route (``tile-detail-route: done in 4139 s`` on eight threads beside other
runs), clean, and the post-route repair's extraction::

    Route: 0 router markers, 0 nets breaking antenna rules, every net routed
    tns max -390.3
    wns max -23.9
    worst slack min 8.2
    Route: setup -23.9 ps and hold 8.2 ps on the extracted routes, repairing

Post-route repair (``tile-route-repair: done in 3816 s``). Repair under the
incremental global route stopped twice before the stage took its present form:
without a global route, in the router's callback (``Signal 11`` in
``grt::GlobalRouter::addDirtyNet``), and with one over the finished wires, on a net
whose global route reached one of its three loads (``RSZ-0074`` on ``_16142_``). The
stage now drops every wire first, routes globally with pin access, repairs on the
extracted parasitics, legalizes the changed cells with 27,927 others locked, routes
globally again and in detail::

    Route: wires of 28207 nets dropped for a new route
    final |       0 |     415 |        0 |      0 |     0 |    +0.0% |    9.748 |    -8979.0 |        0.0 |      1 | cfg_rsp_rdata\[3\]_reg/D
    [INFO RSZ-0032] Inserted 138 hold buffers.
    Route: 27927 unchanged cells held in place while the repaired ones were legalized
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

Final (``tile-final: done in 140 s``), from the post-route repair::

    cells          28071 (flops 6039, lockup latches 8, clock gates 542, taps 1186)
    flavours       RVT 18347, LVT 4821, SLVT 4903 (17.5% SLVT)
    cell area      4541.8 um2
    utilization    54.9% (cells and taps over the core)
    setup WNS      -1.2 ps
    setup TNS      -1.2 ps
    hold WNS       10.4 ps
    clock at SS   235.2 to 271.1 ps, mean 258.1 ps, skew 35.9 ps
    clock at FF   104.9 to 125.5 ps, mean 115.9 ps, skew 20.7 ps

The one failing endpoint is ``local_out_flit[54]_reg`` from a south slot's
``code[1]_reg`` (-1.2 ps); the next is +4.1 ps. The picture is
``runs/pictures/router_tile_routed.png``.

Before and after
----------------

===========================  ====================  ====================
Figure                       Second pass, final    Third pass, final
===========================  ====================  ====================
Die                          99.36 um, 9,872 um2   93.42 um, 8,727 um2
Utilization                  48.18%                54.9%
Setup WNS, TNS (SS, flow)    -10.8 ps, -104.8 ps   -1.2 ps, -1.2 ps
Hold WNS (flow)              +7.8 ps               +10.4 ps
Skew at SS, at FF            68.3 ps, 36.2 ps      35.9 ps, 20.7 ps
SLVT share                   19.33%                17.5%
Clock gates                  525                   542
===========================  ====================  ====================

Not run on this pass: the tile's sign-off run (IR drop with the new straps, LVS,
timing at sign-off's extraction), the shares script, the scan shift simulation and
the views that the slice reads. The gate rule of commit ``d53c63a`` came after this
pass's clock stage, so a rebuild from that commit makes a different tile (run
record "Tile, clock gates cut by enable slack (trial)").
