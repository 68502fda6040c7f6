Router tile clock tree
======================

The clock tree was built on the placed tile with its eight scan chains
(``flow/tile/cts.tcl``), from the ``clk`` pin at the middle of the south edge.
After the tree the functional SDC was read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival, and setup at SS and
hold at FF were repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Cells
     - 25,810
     - 29,685
   * - Cell area (um2)
     - 4,227.3
     - 4,913.8
   * - Utilization
     - 51.8%
     - 60.1%
   * - SLVT share
     - 7.0%
     - 9.2%
   * - Setup WNS, functional paths (ps)
     - +1.1
     - +4.7
   * - Setup WNS, scan_out (ps)
     - -289.5
     - -327.9
   * - Hold WNS at FF (ps)
     - +5.6
     - -2.6
   * - Clock arrival at SS (ps)
     - ideal
     - 346.3 to 397.9, skew 51.6
   * - Clock arrival at FF (ps)
     - ideal
     - 159.7 to 185.6, skew 25.9

The tree and its repair added 3,875 cells, and utilization rose from 51.8% to
60.1%, over the plan's 54%. The plan's factor of 1.15 for the tree and repair
is too small for this tile: the cell area grew by a factor of 1.44 from
synthesis to the clock tree, against 1.12 x 1.15 = 1.29 planned. The core must
grow, or the repair shrink, before routing; this is open.

The ``scan_out`` paths in functional mode and the hold miss of 2.6 ps at FF are
open. Routing had not finished when this record was written.
