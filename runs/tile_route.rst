Router tile routing
===================

The tile is routed on M2 to M6 from its clock-tree database
(``flow/tile/global_route.tcl``, ``flow/tile/detail_route.tcl``), with 25% of every
layer's capacity held back in global routing.

Global route
------------

Global routing ended with no overflow::

    Total          1256878        348476           27.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 257954 um
    Route: global routing without overflow

On the global routes' parasitics, before repair, setup read -55.0 ps (TNS
-7,500 ps) and hold -20.5 ps. After the bounded setup repair and hold repair the
stage ends at:

::

    cells          27935 (flops 6039, lockup latches 8, clock gates 437, taps 1263)
    flavours       RVT 18600, LVT 4809, SLVT 4526 (16.2% SLVT)
    cell area      4488.0 um2
    utilization    47.9% (cells and taps over the core)
    setup WNS      -27.0 ps
    setup TNS      -688.2 ps
      scan_out:            WNS -3.3 ps, TNS -3.3 ps (lockup latches, open on the falling edge)
    hold WNS       -21.1 ps
    hold TNS       -61.6 ps
    clock at SS   254.2 to 331.0 ps, mean 296.9 ps, skew 76.8 ps

The worst hold paths run from ``scan_in`` to the first flop of a chain in
functional mode::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_south_input.gen_vc[2].gen_slot[0].flit[56]_reg
            -21.1   slack (VIOLATED)

Their input has a minimum delay of 0 against the mean clock arrival, while the
first flop of each chain is clocked later, and the hold repair did not mend them.

The worst setup paths run from ``rst_n`` into the enable of a gate that synthesis
inferred for registers with a synchronous reset (-27.0 ps), and from ``slice_row``
through the Y choice into an output register (-20.7 ps). The registered reset of
design review R18 serves the RTL's own gates only, while an inferred gate's enable
still takes ``rst_n`` at 300 ps.

Detailed route
--------------

Detailed routing took 3,340 s on eight threads. The router's markers fell from
12,244 after the first iteration to 2,194, 1,952, 51, 2, 2 and 0, and the stage
ended with::

    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

Post-route repair
-----------------

The post-route repair (``flow/tile/route_repair.tcl``) read the routed tile's own
extraction at -22.7 ps of setup (TNS -272.9 ps) and -28.5 ps of hold, moved or
resized 419 cells and dropped the wires of 532 nets. It then refilled the gaps with
decap and filler cells, and the incremental route stood at 391,691 markers halfway
through its first iteration, so the run was stopped. Decap cells placed among
finished wires break their spacing; the script now refills with fillers alone, and
that version has not been run yet. The final database below comes from detailed
routing, without post-route repair.

Final
-----

The final stage (``flow/tile/final.tcl`` with ``FINAL_SOURCE=detail_route``)
extracted the routed tile and timed it at SS and FF::

    cells          27935 (flops 6039, lockup latches 8, clock gates 437, taps 1263)
    flavours       RVT 18600, LVT 4809, SLVT 4526 (16.2% SLVT)
    cell area      4488.0 um2
    utilization    47.9% (cells and taps over the core)
    setup WNS      -23.7 ps
    setup TNS      -280.2 ps
      scan_out:            WNS 14.7 ps, TNS 0.0 ps (lockup latches, open on the falling edge)
    hold WNS       -28.5 ps
    hold TNS       -112.2 ps
    clock at SS   233.9 to 311.1 ps, mean 275.2 ps, skew 77.2 ps
    clock at FF   105.9 to 148.6 ps, mean 123.5 ps, skew 42.7 ps

The GDS streamed with every cell laid out (V1 to V5 all cut), and the LEF and
Liberty views were written at SS, TT and FF, each in a session of its own from the
SDC without port drivers. ``make metric-shares`` on the final database gives
99.97% of flops behind clock gates, 16.2% SLVT cells and 47.89% utilization, under
the 54% target.

Two faults of the hand-off names were found on the way. Renaming the port bits
inside the final session crashed the timer, which held the old names, and nets
left with escaped names were not connected to their bus ports in the netlist,
which the sign-off structure check showed as 435 unread inputs and 419 undriven
pins. The names are now set at the end of the stage that saves the routed
database.

Scan chains on the routed tile
------------------------------

``make metric-scan-tile`` on the final netlist flushed all eight chains (754 and
755 flops) with the chain file's lengths and inversions, and 40 of 40 probed flops
held their bit; the planted skipped flop failed it. Repair had resized two lockup
latches to ``DLLx1_ASAP7_75t_SL`` in the placed and clock-tree databases, while the
flow's chain tracer (``scan_loads``) matches only the RVT latch, so the chain check
of ``flow/tile/checks.tcl`` would fail on those stages. That check was not run in
this pass. A full scan shift of the slice is estimated at about 2 CPU-hours in Icarus
from a partial run on the placed slice (8,049 of 13,044 cycles, every chain correct
so far).
