Router tile placement
=====================

The tile was placed with ``make tile-place`` (``flow/tile/place.tcl``): timing-
and routability-driven global placement, ``repair_design``, detailed placement,
``repair_timing`` at SS and a second detailed placement, with the functional SDC,
5% OCV, 30 ps setup uncertainty and ideal clocks. The core comes from the plan's
rule, synthesis area x 1.12 x 1.15 / 0.54, rounded up to 1.08 um.

First placement at four tenants
-------------------------------

At ``NUM_TENANTS`` = 4 the core was 82.08 um square with 21,478 cells (4,891
flops, 1,067 taps) at 51.8% utilization. Setup missed by 1.6 ps, then by 0.4 ps
after the first changes to the input port, on the local port's stage-1 path:

::

    530.0  530.0 v input external delay
    ...
    938.8   data arrival time   u_local_input.gen_vc[2].gen_slot[1].code[0]_reg/D
    937.2   data required time
     -1.6   slack (VIOLATED)

The count was set to 5 after the first synthesis (``cell_counts.rst``), which
reruns every stage.

Five tenants
------------

At ``NUM_TENANTS`` = 5 the core is 90.72 um square. With every flop swapped for
its scan twin the placed tile has 25,842 cells (6,037 flops, 251 clock gates,
1,179 taps), every flop behind a clock gate, 9.2% SLVT, 51.9% utilization,
setup WNS +1.9 ps and FF hold +12.2 ps. The longest paths run from the slice-row
register through the Y compare and the allocator into the output registers and
the drop counters, and stage 1 from ``local_in`` through the route-table read into
a slot's ``turn`` flop.

Chains and lockup latches
-------------------------

With the eight chains stitched by location and a lockup latch ahead of each
``scan_out`` (``flow/tile/scan.tcl``), the placed tile has 25,810 cells at 51.8%
utilization. Functional paths keep +1.1 ps. The eight ``scan_out`` paths miss by
up to 289.5 ps in functional mode, because each lockup latch opens on the falling
edge and the port carries the 500 ps output budget of a functional port:

::

    scan_out:   WNS -289.5 ps, TNS -1848.6 ps (lockup latches, open on the falling edge)
    other paths: WNS 1.1 ps

The port budget of ``scan_out`` and ``scan_in`` between tiles in functional mode
is not settled. The next tile's ``scan_in`` feeds only scan inputs, which
functional mode holds out of use through ``scan_en``. This miss is open.

Resized core and scan budgets
-----------------------------

The core was resized to 97.20 um from the measured growth (run record "Router tile
clock tree"), and the functional budget of the hop between tiles was split as
250 ps outside ``scan_out`` and 750 ps outside ``scan_in``, since each chain leaves on
the falling edge. The first placement on the new core missed by 25.0 ps on the drop
counters' path from ``slice_row`` through the Y choice, and ``scan_out`` by 14.3 ps.
With the registered reset for the gate enables (design review R18) the tile was
synthesized again (22,185 cells, 3,411.6 um2) and placed::

    cells          25948 (flops 6039, lockup latches 8, clock gates 251, taps 1263)
    flavours       RVT 18344, LVT 5890, SLVT 1714 (6.6% SLVT)
    cell area      4232.2 um2
    utilization    45.2% (cells and taps over the core)
    setup WNS      0.8 ps
      scan_out:            WNS 16.6 ps, TNS 0.0 ps (lockup latches, open on the falling edge)
    hold WNS       9.4 ps

Both misses of the first placement on this core are gone, ``scan_out`` included.

Checks
------

``make flow-ci`` runs the tile through global placement and fails on an SDC
object that matches nothing, an unconstrained endpoint, an illegal macro or an
open supply. ``make check-floorplan`` holds the globally placed tile to the plan
(pins by edge, clock at the middle of the south edge, scan flops, square core at
most 54%): every rule held, at 51.6% utilization. ``signoff run --early`` on the
placed tile passed lock, the tap rule, sdc, constrained and exceptions.
