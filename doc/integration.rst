=========================
Navelwort-NoC integration
=========================

The slice ``navelwort_slice`` is one row segment of eight routers of the packet mesh,
922.104 um by 116.640 um, with its link ports on the edges that face its neighbours. You
place 64 slices, 4 in each of the 16 rows, and join abutting links directly. The slice
is built for five tenants, so each link's credit signal is 5 bits wide. These notes list
what you receive and what the slice expects from the chip. Ports, registers and protocol
rules are given in the Navelwort-NoC interface specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.

==============  =========  ==============================================================
View            Level      Content
==============  =========  ==============================================================
GDS             slice      Routed layout with both SRAM macros and the eight tiles
LEF             slice      Abstract with pins, blockages and M9 supply pins
Liberty         slice      Timing model at the sign-off corners
Netlist         slice      Verilog netlist after scan insertion, tiles included
SPEF            slice      Extracted parasitics of the slice
SDC             slice      Constraints for func, shift and capture
LEF             tile       Abstract of ``router_tile``, routed on M1 to M6
Liberty         tile       Timing model of ``router_tile`` at the sign-off corners
==============  =========  ==============================================================

The Liberty models and every figure that depends on the SRAM rest on the kit's
typical-only ``fakeram_256x64`` model and are estimates.

Clocks
======

================  =========  ==========================================================
Port              Frequency  Relation
================  =========  ==========================================================
``clk``           1.0 GHz    Core clock
``cfg_clk``       500 MHz    From the same source as ``clk``, rising edges aligned
``scan_clk``      100 MHz    Asynchronous to both, used only when ``test_mode`` is 1
================  =========  ==========================================================

There are no synchronizers between ``clk`` and ``cfg_clk``. The slice times the paths
between them as synchronous, so you must deliver them with aligned rising edges and
count any skew between the two pins in the chip's clock budget. The three clock pins sit
side by side at the middle of the south edge. Core clock skew inside the slice must be
within 100 ps; on the final netlists the flat skew over every register, tile registers and
SRAM clock pins included, is 147.8 ps at SS and 76.7 ps at FF (run record "Slice clock
spines"), so the target is not met at SS.

Port budgets assume 400 ps on the west, east, north and south links, 500 ps on the local
ports and 1,100 ps on the AXI4-Lite port against ``cfg_clk``. Every other functional port
has 500 ps, and every port has 2.5 ns against ``scan_clk`` in shift and capture.

Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (register port) are synchronous and active low, so you
drive each from a flop in its own clock domain and keep the clocks running during reset.
Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 2
``cfg_clk`` cycles. The release order is free.

Neighbouring slices must leave reset within one ``clk`` cycle of each other, so the
first ``clk`` edge at which a slice samples ``rst_n`` high may differ by at most one
between neighbours. A receiver may leave reset at most one cycle after its sender, and
with two cycles the sender's first flit and its credit are lost. If edge E is the first
``clk`` edge at which ``rst_n`` is high, the slice accepts flits from edge E+2. A
network interface on a local port must not send earlier, must start with a credit count
of 2 per VC and must receive into two slots per VC. The AXI master must be reset with
``cfg_rst_n``, because a response in flight is lost when the register port is reset.

Scan
====

=================  =====  =============================================================
Port               Width  Use
=================  =====  =============================================================
``test_mode``      1      1 in shift and capture, selects ``scan_clk`` on both trees
``scan_en``        1      1 in shift, 0 in capture and func
``scan_clk``       1      Shift and capture clock, 100 MHz
``scan_in``        8      Chain inputs
``scan_out``       8      Chain outputs
=================  =====  =============================================================

Each of the eight chains runs through the top-level flops and through all eight tiles
from west to east, and holds about 6,500 flops (estimate). The exact lengths will come
from the scan run. The SRAMs are not on the chains.

Supply and bumps
================

The slice takes VDD and VSS from a 50 um bump array with the two rails in a checkerboard
over the whole slice. The M9 straps run vertically over the full height and the M8 straps
horizontally, both 1.6 um wide in pairs every 8 um, and each bump feeds the straps of its
own rail under its 16 um pad footprint. The IR-drop analysis centres the array on the slice
with two rows, the fewest that any vertical offset leaves, which gives 17 bumps per rail,
so any row pitch of the slices is covered. The static drop limit is 3% per rail at 1.25
times full-load power, with 2.0% allowed at the top level and 0.4% inside each tile. The
measured drops will come from the IR-drop runs, which have not been done yet.

Programming the tables
======================

Load every table after reset and before traffic, in this order:

1. Write each tile's slice row (byte 0x1000k + 0x440) and each tenant's exit mask
   (0x1000k + 0x400 + 4t).
2. Write each tile's route entries (0x1000k + 4 x (32t + dst_x)).
3. Write each gateway tuple as a low word and then its high word. The west tuple of
   tenant 2 and column 5 (entry 69) is at 0x8228 (low) and 0x822C (high), and the east
   tuples start at 0x8800.
4. Read the entry-valid bits (0x9100 west, 0x9120 east) to confirm the commits.
5. Start traffic once every write has returned OKAY.

Write all 32 bits of every register, because a write with partial strobes returns SLVERR
and changes nothing, at any address. Each access takes about 20 core cycles end to end,
and the slave takes one access at a time. Finish each tuple before you start the next
one, because a high-word write commits whatever low word is staged. To invalidate a
tuple, write it with bit 31 cleared. Changing the routes of a tenant whose traffic is
running is legal, but packets already inside the slice may follow the old or the new
route, so stop the tenant's traffic first when that matters. Drop counters are cleared by
writing 0.

Known limitations
=================

* The SRAM timing and power figures rest on a typical-only model with a 10% derate and are
  estimates.
* The SRAM contents are neither reset nor scanned. A tuple read of an entry that was never
  written returns undefined data, and the entry-valid bits are authoritative.
* A tuple read or commit during full-rate traffic can delay a head's lookup by a cycle or
  more, so heavy register traffic lowers row throughput slightly.
* Only the RTL has been simulated. Gate-level runs have not been done yet.
* Timing, power, IR-drop and area figures will come from the sign-off runs.
