Cell counts and the tenant count
================================

The first synthesis of the whole RTL was repeated at each tenant count that the
specification accepts, to set ``NUM_TENANTS`` nearest to its estimates of 24,000
cells per tile and 16,000 at the top. Each figure is the mapped cell count that
Yosys reports after ``abc`` at the SS corner (LVT and RVT logic, RVT flops and
clock gates), before scan, taps and repair.

The runs used ``flow/tile/synth.tcl`` and ``flow/slice/synth.tcl`` on the RTL of
this commit, with only the package's ``NUM_TENANTS`` changed in a scratch copy
(``build/counts/``). The slice figure counts its own cells, with the eight tiles
and the two SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - NUM_TENANTS
     - Tile cells
     - Tile area (um2)
     - Top cells
     - Top area (um2)
     - Distance from 24,000 and 16,000
   * - 3
     - 14,334
     - 2,174
     - 11,214
     - 1,583
     - 9,666 + 4,786 = 14,452
   * - 4
     - 18,132
     - 2,784
     - 12,201
     - 1,767
     - 5,868 + 3,799 = 9,667
   * - 5
     - 22,191
     - 3,422
     - 13,510
     - 1,967
     - 1,809 + 2,490 = 4,299

``NUM_TENANTS`` is set to 5. It comes nearest at both levels, and the whole
slice then holds 8 x 22,191 + 13,510 = 191,038 mapped cells before taps, scan
and repair, against the planned total of about 210,000 placed cells.

At 5 tenants the tile outline from the plan's rule is
3,422 x 1.12 x 1.15 / 0.54 = 8,161 um2, about 90.3 um a side, which agrees with
the planned 90 um.
