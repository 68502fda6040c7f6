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
