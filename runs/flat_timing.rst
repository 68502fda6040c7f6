Flat timing and scan shift of the final netlists
================================================

Flat timing
-----------

``flow/checks/flat_timing.sh`` timed the final netlists of the slice and the tile
with the final parasitics of both (each tile's port nets joined into the slice's
nets), one mode and corner a session, as sign-off does. The functional mode ran
from ``make metric-flat-timing`` (its shift and capture sessions were stopped to
run them beside it); shift and capture ran as the same script with
``FLAT_MODES=shift`` and ``FLAT_MODES=capture`` in folders of their own, on two
or three threads each, beside the slice's sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps), endpoints
     - Hold WNS (ps)
     - Hold TNS (ps), endpoints
   * - func SS
     - -80.3
     - -25,365.1, 1,416
     - -72.4
     - -3,611.3, 179
   * - func FF
     - +150.1
     - 0, 0
     - -59.8
     - -5,438.3, 539
   * - shift SS
     - +4,374.8
     - 0, 0
     - -62.0
     - -2,573.0, 135
   * - capture SS
     - +4,374.8
     - 0, 0
     - -73.1
     - -4,741.2, 274
   * - shift FF
     - +4,652.1
     - 0, 0
     - -46.2
     - -1,406.0, 104
   * - capture FF
     - +4,652.1
     - 0, 0
     - -59.7
     - -4,310.7, 738

The worst setup paths at SS run from ``west_in_flit[70]`` and ``east_in_flit[70]``
into the gateways' clock-gate enables (-80.3 and -75.6 ps) and from
``east_in_flit[4]`` into the east gateway's lookup registers (about -60 ps). The
worst hold paths run from ``west_in_flit[67]`` into the west gateway's slots and
from ``east_in_valid`` and ``west_in_valid`` into the SRAMs' ``ce_in``. The slice
flow leaves the link inputs out of its hold repair (a flow-only exception from
the first pass, when the slice's tree was 400 ps wide); with the clock spines that
exception has no reason left, and removing it is the next step. No path between
tiles or inside a tile is among the worst.

Scan shift of the slice
-----------------------

``flow/checks/scan_shift.py`` (as ``make metric-scan-slice`` runs it) flushed a
pattern through the slice's eight chains on the netlist written from the slice's
global-route database, with the tile's clock-tree-stage netlist in each tile::

    scan: 8 chains of 6498 to 6506 flops in build/navelwort_slice/scan/chains.txt
    scan: 52028 chain flops found in navelwort_slice, 254143 cells, 8 hardened blocks
    METRIC navelwort_slice_scan_failing_chains 0
    scan: PASS 8 chains of 6498, 6506, 6504, 6504, 6504, 6504, 6504, 6504 flops, 13044 cycles, in 9503 s

The slice's final netlist has the same 21,343 instances with the same cells as
that netlist (compared by name and cell); detailed routing adds fill alone and
renames port nets. The tile's final netlist passed its own shift
(``make metric-scan-tile``: 8 chains of 754 and 755 flops in 104 s). The run on
the two final netlists together, about 2.6 hours in Icarus, was not made.
