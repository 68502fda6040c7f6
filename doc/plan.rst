=================================
Navelwort-NoC slice specification
=================================

Navelwort-NoC is one slice of the packet mesh of a multi-tenant inference
accelerator. The mesh has 512 routers in 16 rows of 32 columns and is built from
64 slices, each a row segment of eight routers. A slice contains eight identical
router tiles in one row, a boundary gateway with a 256x64 SRAM at each end, the
AXI4-Lite register port that loads every table, and the clock-gate control. Each
tenant owns a rectangle of compute tiles, and the network keeps the tenant's
packets inside that rectangle and out of the other tenants' buffers.

The slice is built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V and 100 C. It
has about 210,000 placed cells and two SRAMs. You will find the ports, registers
and protocol rules in the Navelwort-NoC interface specification, while this
document covers the structure, floorplan, clocking and budgets.

Sizing and throughput
=====================

The tenant count ``NUM_TENANTS`` (T) in the package ``noc_pkg`` sets the size. It
is 4 as planned and may be set from 3 to 5 after the first synthesis, to come
nearest the estimates of 24,000 cells per tile and 16,000 at the top. Every tenant
has one virtual channel (VC) on every link, so the VC number is the tenant number.
The tenant field is three bits wide for every legal T. Figures in this document
are for T = 4 unless stated otherwise.

With two or more tenants active, each router output moves one flit per cycle, and
the slice passes one flit per cycle each way along the row.

Router tile
===========

The router tile ``router_tile`` is a hardened partition, instanced eight times in
one orientation. It has west, east, north, south and local ports, and a flit
crosses it in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - Stage 1, input and route
     - The flit arrives from the upstream output register as late as 400 ps into
       the cycle (500 ps on the local port). It is written into a free slot of
       its VC on valid and tenant alone. The 3-bit port code and this input's
       permitted-turn bit of route entry [tenant][dst_x] are written into the same
       slot.
   * - Stage 2, allocate and traverse
     - The front slot of each VC is checked against the exit mask, the U-turn
       rule and the Y choice, all from registered values. The input arbiter picks
       one VC per input and the output arbiter one input per output. The winner
       crosses the crossbar into the output register, the credit counter is
       decremented and a credit pulse is registered for the upstream router.

=======================  =====================================================================================
Module                   Contents
=======================  =====================================================================================
``input_port`` (x5)      T VC buffers of two flits in flops, route bits per slot, packet and drop state per VC
``route_table``          T x 32 entries of 8 bits in flops, five read ports, one write port
``vc_switch_allocator``  Input arbiters (T:1 round robin), output arbiters (4:1), output VC ownership
``crossbar``             Five 72-bit 4:1 multiplexers with no U-turn path, local to local included
``output_port`` (x5)     Output register, per-tenant credit counters, credit return register
``tile_config``          Local configuration target, exit masks, slice row, per-tenant drop counters
=======================  =====================================================================================

The route result is kept per slot and never per VC, because the head of the next
packet can arrive while the previous tail still waits. Every flit passes through
its slot, and stage 2 removes at most one flit per VC per cycle, so each VC returns
at most one credit per cycle.

The crossbar follows the routers of "Costs and Benefits of Flexibility in Spatial
Division Circuit Switched Networks-on-Chip" (Section 3.2), which never route a
request back in the direction it came from. Each output is therefore a 4:1
multiplexer rather than 5:1. The same paper (Section 4 and its conclusions) finds
that the depth of the allocation logic sets the clock. The allocator is therefore
one input arbiter and one output arbiter in series, and the route checks are
computed beside it from registered values.

Top level
=========

The top level ``navelwort_slice`` holds the following units.

=============================  ===================================================================================
Module                         Contents
=============================  ===================================================================================
``boundary_gateway`` (x2)      Skid buffer of two slots per VC, SRAM lookup and check, VC arbiter, output register
                               toward the end tile, entry-valid bits, drop counters, staging register
``sram_256x64``                Wrapper of the kit macro ``fakeram_256x64``
``axi_lite_slave``             AXI4-Lite slave on ``cfg_clk``, 16-bit address, 32-bit data
``config_bus``                 Core-domain engine and one register stage per tile in the south strip
``clock_gate_control``         Per-tile and per-gateway force-on bits, global gating enable, status
``clock_gate``, ``clock_mux``  Wrappers of ``ICGx1_ASAP7_75t_R`` and of the test clock select
=============================  ===================================================================================

The west gateway checks head flits that enter from the west, and the east gateway
those that enter from the east. A gateway behaves like a tile input, so the
neighbour slice's end tile sees two slots per VC and the same credit loop. An
arriving flit is written into a free slot of its VC, and a head's SRAM address
{tenant, dst_x} is taken from the port in the arrival cycle. In the next cycle the
tuple is checked, the verdict is written into the slot, and the VC arbiter can
already forward the flit to the end tile through the output register. A gateway
therefore adds two cycles, like a router hop. Flits that leave the slice go from
the end tile's output register straight to the port, and the north, south and
local ports connect straight to the tile pins.

Latency and throughput
======================

============================================================================  ===========================
Path                                                                          Cycles
============================================================================  ===========================
One tile, input pins to output pins                                           2
Gateway, skid write and SRAM read, then verdict, arbiter and output register  2
Eight tiles                                                                   16
End tile output register to the slice port                                    0
West input pins to east output pins (and east to west)                        18, against the limit of 21
============================================================================  ===========================

The credit loop is four cycles. The upstream allocates in cycle 0, the flit is
written into a slot at the end of cycle 1, it leaves at the end of cycle 2 with
its credit registered, and the credit reaches the upstream counter for cycle 4.
One VC with two slots can therefore send in only two of every four cycles, which
is 50% of a link. An output is full only when its input arbiters alternate between
at least two tenants, so the arbiter must skip a VC that has no credit. This is
why the throughput target is stated for two or more tenants. The cycle table is in
the interface specification.

Clocks, resets and modes
========================

============  ============  ======  =============================================================
Clock         Port          Period  Use
============  ============  ======  =============================================================
``clk``       ``clk``       1.0 ns  Core, func mode
``cfg_clk``   ``cfg_clk``   2.0 ns  AXI4-Lite slave, func mode, rising edges aligned with ``clk``
``scan_clk``  ``scan_clk``  10 ns   Shift and capture, asynchronous to both
============  ============  ======  =============================================================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. ``clk`` and
``cfg_clk`` come from one source and are timed together, with no synchronizers
between them. A register-port request crosses into the core domain as a four-phase
handshake, so it is acted on exactly once.

=======  =============  ===========  =======================
Mode     ``test_mode``  ``scan_en``  Clock on both trees
=======  =============  ===========  =======================
func     0              0            ``clk`` and ``cfg_clk``
shift    1              1            ``scan_clk``
capture  1              0            ``scan_clk``
=======  =============  ===========  =======================

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain. Both
are active low and synchronous. ``rst_n`` is registered once at the slice root and
once more per destination in the south strip (each tile, each gateway, and the
config engine with the clock-gate control). Every core flop therefore leaves reset
on the same edge, two cycles after the pin. ``rst_n`` must be held low for at
least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 2 ``cfg_clk`` cycles. Reset
forces every clock gate open, because the resets are synchronous. What each reset
does alone is specified in the interface specification.

Floorplan
=========

Tile
----

The tile is near square at 54% utilization of its final cell area, since the
crossbar is wire-bound. Scan insertion adds about 12% to the synthesized cell
area, and clock tree and repair buffers about 15% more, so the core is sized as
follows.

=======================  ===========  =================================================================
Step                     Factor       Planned figure
=======================  ===========  =================================================================
Synthesis cell area A                 From the first synthesis run (to be filled in), planned 3,400 um2
Scan flops               x 1.12       3,808 um2
Clock tree and repair    x 1.15       4,379 um2
Utilization              / 0.54       8,110 um2
Side of the square core  square root  90 um
=======================  ===========  =================================================================

After the first synthesis you set the side from the measured A and round it up to a
multiple of 1.08 um, which is a whole number of 0.054 um sites and 0.27 um rows. A
margin of 1.08 um on each side makes the die. A core sized from A alone (about 80 um)
would end at 65 to 75% once scan flops and repair are added.

Pins follow the data flow. The west link is on the west edge and the east link on the
east edge, each east pin level with its west partner. The north link takes the west
half of the north edge and the local port its east half. The south link takes the west
half of the south edge, below the north link, and the reset, configuration, force and
scan pins take the east half. The clock pin is at the middle of the south edge, so
that the tile tree reaches east and west registers alike. Input buffers sit beside
their own side and output registers beside the side they drive. A link carries 72 + 1
pins one way and T credit pins back in each direction, so it has 2 x (73 + T) pins.

=====  ========================================  ============  =======================
Edge   Pins (T = 4)                              Pins (T = 5)  Spacing on a 90 um tile
=====  ========================================  ============  =======================
West   154, one link                             156           584 nm, 12 M4 tracks
East   154, one link                             156           584 nm, 12 M4 tracks
North  154 link and 154 local, a half edge each  156 and 156   280 nm, 6 M5 tracks
South  154 link and 97 others, a half edge each  156 and 97    280 nm and 445 nm on M5
=====  ========================================  ============  =======================

Pins on the west and east edges use M4, and pins on the north and south edges use M5.
Pin pitch is ample on every edge. The west and east crossbar buses span the tile under
the power grid. About 300 horizontal bus wires (estimate) cross the tile against about
1,870 M4 and 1,400 M6 tracks in its height, so the M5 and M6 strap pitch must leave
room for them. The M6 straps therefore run every 10.8 um, half the kit's density.
Tiles route on M1 to M6 with supply pins on M6.

Slice
-----

The slice is a long rectangle. The west end holds the AXI slave, the config engine,
the clock-gate control, the west gateway and its SRAM. The eight tiles follow in one
row, and the east end holds the east gateway and its SRAM. A strip about 12 um high
runs along the south edge under all tiles. In ASAP7 M7 is vertical and M8 carries
supply only, so horizontal top-level nets cannot pass over the tiles. The clock
spine, the config and reset register stages and the scan connections between tiles
therefore run in the strip. Top-level signals route on M1 to M7.

=================================================================  ==============
Part                                                               Width (um)
=================================================================  ==============
West end (AXI slave, config engine, west gateway, SRAM), estimate  40
Channel to tile 0                                                  12
Eight tiles of 90 um                                               720
Seven channels between tiles, at most 12 um each                   84
Channel to the east end                                            12
East end (east gateway, SRAM), estimate                            28
Total                                                              896, about 900
=================================================================  ==============

The height is the 90 um tile, the 12 um strip and about 4 um at each edge for pins,
which gives about 110 um. The end widths are estimates from about 9,000 cells at the
west end and 5,500 at the east end (0.14 um2 a cell, the same factors as the tile)
plus a 16.72 x 42 um ``fakeram_256x64`` macro at each end. Tile, strip and end sizes
are set from synthesis.

The SRAM pins all lie on one 42 um edge on M4, so that edge faces the gateway logic
and the link port. Each macro sits on the tile side of its gateway logic. The west
macro is placed in R0 with its pins on its west edge, and the east macro is mirrored
(MY) with its pins on its east edge. Rows in the channels and the strip are narrow, so
the flow places tap cells there by script.

Timing budgets
==============

Each budget below subtracts the arrival and the 30 ps setup uncertainty from the
1,000 ps period, and then divides by 1.05 for the 5% OCV derate. The estimates are
for SS in RVT cells unless stated, from cell delays of the kit's libraries
(flop clock to output about 90 ps, setup about 20 ps). Placed and routed figures
are measured in the run records.

======================================  ============  ==============  =============  =============  ===========
Path                                    Arrival (ps)  Available (ps)  With OCV (ps)  Estimate (ps)  Margin (ps)
======================================  ============  ==============  =============  =============  ===========
Stage 1, link input                     400           570             543            390            153
Stage 1, local input                    500           470             448            390            58
Stage 2 in RVT                          0             970             924            1,100          -176
Stage 2, LVT on allocator and crossbar  0             970             924            880            44
Gateway SRAM read to output register    0             970             924            910            14
======================================  ============  ==============  =============  =============  ===========

Stage 1 holds only the slot write and a four-bit table read. Its estimate is input
buffering 50 ps, one-hot decode of tenant and dst_x 50 ps, select distribution
70 ps, a 128:1 AND-OR reduction 150 ps, the wire to the slot flops 50 ps and setup
20 ps. The exit, U-turn and Y checks wait for stage 2, because stage 1 as first
drawn needed 1,230 to 1,520 ps. The local input has the smaller margin, so
low-threshold cells may be used on this path within the 25% SLVT share. The slot
gate enable (pin valid, tenant and write pointer) needs about 120 ps before the
60 ps setup of the gate, and the gate sits beside its slot flops so that its clock
arrives only a little earlier than theirs.

Stage 2 is clock to output 90 ps, route checks and eligibility 180 ps, input
arbiter 160 ps, output arbiter 160 ps, grant fan-out to the selects 140 ps, the
crossbar multiplexer with its 90 um bus 350 ps and setup 20 ps. In RVT this is
about 1,100 ps. LVT cells are about 20% faster at SS, so the allocator and crossbar
are built in LVT, which gives about 880 ps. Synthesis maps logic to LVT and RVT, and
every flop and clock gate to RVT.

The gateway's critical path starts at the SRAM clock. The kit's SRAM model is typical
only, so its 218 ps clock to output is derated by 10% to 240 ps. The path then has
30 ps of wire, 170 ps of range compares, 80 ps to combine pass with the entry-valid
bit and the credit, 160 ps of VC arbiter, 100 ps of select fan-out, 110 ps of 72-bit
flit multiplexer and 20 ps of setup, about 910 ps. This figure rests on a
typical-only SRAM model and is an estimate. The address path in the arrival cycle is
short (400 ps arrival, 150 ps of address select and wire, 55 ps derated SRAM setup).

Tile port budgets
-----------------

The tile's port budgets come from the slice's. Link and local pins connect to slice
ports or abut the next tile. The configuration and reset pins are driven and received
by the tile's own register stage in the strip, right under its south edge.

================================================  =======  ========  ========================================
Tile pins                                         In (ps)  Out (ps)  Driven or received by
================================================  =======  ========  ========================================
``west_*``, ``east_*``, ``north_*``, ``south_*``  400      400       Neighbour tile, gateway or slice port
``local_*``                                       500      500       Slice local port
``cfg_req_*``                                     300      none      This tile's strip register
``cfg_rsp_*``                                     none     300       This tile's strip register
``rst_n``                                         500      none      This tile's strip register
``cfg_clock_force``                               500      none      ``clock_gate_control`` at the west end
``scan_in``, ``scan_en``, ``scan_out``            500      500       Chain neighbours and the ``scan_en`` pin
================================================  =======  ========  ========================================

In shift and capture every tile port has 2.5 ns against ``scan_clk``. A strip
register reaches its tile's pin in about 170 ps (clock to output 90 ps and up to 100 um
of wire 80 ps, estimate). The strip stage and its tile share one spine tap, so the skew
between them is small and the 300 ps configuration budget holds. The 300 ps output
budget leaves the tile 670 ps for its response registers, which is ample. Every link output
comes straight from a flop and reaches the neighbour's pin in about 200 ps
(estimate), well inside the 400 ps that the neighbour assumes. The force bits cross up to
800 um of strip from the west end. They change only by register writes, but they are
timed to the same 500 ps, and tile 7 has the longest path. Flat timing across the
hierarchy checks the real tile-to-tile, strip-to-tile and force paths.

Power grid and IR drop
======================

Supply comes from a 50 um bump array with VDD and VSS in a checkerboard over the
whole slice. M9 runs vertically and M8 horizontally, and the M8 straps drop through
M7 to the tiles' M6 supply pins. The IR-drop analysis feeds each rail only at its own
bump sites, spread over each bump's pad footprint on the M9 straps.

The limit is a 3% static drop per rail at 1.25 times full-load power. Static drop
scales with current, so this is 3% / 1.25 = 2.4% at full load. The drops of tile and
top add, so the 2.4% is split as follows.

==============================================================  =================
Level                                                           Drop at full load
==============================================================  =================
Inside the tile, from its M6 pins to its cells                  0.4%
Top level, from the bumps to the tile pins and top-level cells  2.0%
Total                                                           2.4%
==============================================================  =================

In the checkerboard, bumps of one rail are 50 um x 1.414 = 70.7 um apart, and no
point is more than 50 um from a bump of its own rail. Over a 900 x 110 um slice the
array has 18 columns and, depending on its vertical offset, two or three rows, so
each rail has at least 18 bumps. Full load is expected near 1.1 W/mm2, which is about
110 mW for the slice (estimate) or about 7.6 mW per VDD bump at 1.25 times full load
with 18 bumps. With ordinary straps the top-level drop was estimated at 3.7%, so the
M8 and M9 straps are wide. The M9 straps run the full height of the slice and carry
both rails under every bump footprint, so the grid serves any vertical offset of the
array, and the analysis uses the offset with the fewest bumps. Each SRAM is counted at
5 mW, as if read every cycle. Both levels are checked with real bump sources, and the
figures are measured in the run records.

Clock plan
==========

The ``clk`` and ``cfg_clk`` ports sit side by side at the middle of the south edge,
with ``scan_clk`` beside them. Two ``clock_mux`` instances at the root select
``scan_clk`` for the core tree and for the register-port tree when ``test_mode`` is 1.
The core spine runs east and west from the root along the south strip as a balanced
tree, with one tap below the clock pin at the middle of each tile's south edge and one
branch into each end region. Each tile builds its own tree from that pin, and all
eight tiles are identical in one orientation, so the top level balances only the spine
and the end branches. Core clock skew must stay within 100 ps across the slice. The
links between tiles run register to register across the channels, so hold is checked
at the FF corner with the spine skew between neighbours.

The register-port tree follows the west branch of the core spine to the AXI slave, so
its insertion delay at the west end matches that of the core tree. The paths between
the two domains are timed as synchronous paths with the 2:1 period relation.

Clock gating and power
======================

Gating is done inside each tile and each gateway, at two levels, because a gate at the
slice clock root cannot see a port valid that arrives 400 to 500 ps into the cycle.
Every gate is a ``clock_gate`` instance with ``scan_en`` on its test enable.

============================  ============================================================================
Gate                          Enable
============================  ============================================================================
One per VC slot               Pin valid, tenant and write pointer, reset, force
One arrival gate per input    Pin valid, reset, force (holds the write pointers)
Core gates                    Registered occupancy, a credit counter below 2, a set output valid or credit
                              pulse register, a config request, reset, force
Route table, exit masks, row  A config write to them, reset, force
Gateway SRAM                  This cycle's SRAM access (lookup or register access)
============================  ============================================================================

A flit written at one edge must always get the edge of its stage 2, so every state bit
that an arrival changes is clocked by the arrival's own gate, and the core gates open
on registered occupancy. A pulse register keeps its gate open while it is set, so that
it always gets the edge that clears it. At the top level the gateways' slots, the AXI
slave and the config pipeline are gated by the same rules. The per-unit force-on bits
drive ``cfg_clock_force``.

At least 92% of flops must be behind a gate. By this plan every flop is gated except
the reset registers at the root and in the strip, about 14 of about 42,000 (estimate).
The clock tree up to the gates is the idle floor. The SRAM is enabled, and its clock
gate opened, only for a head-flit lookup or a register access, because the macro's
power view charges clock energy on every edge. Idle power must be at most 15% and
partial load (one tenant at 25% injection) at most 35% of full load. These shares come
from the signed-off netlists with the testbench's activity and are measured in the run
records.

Scan
====

The design is full scan with synchronous resets. Each tile has eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]`` on its south edge, stitched by placement location
after placement. A lockup latch ends every chain segment, so a chain can pass from one
clock branch to the next with the spine's skew. At the top, chain i starts at
``scan_in[i]``, passes the west-end flops, runs through the eight tiles from west to east
along the strip, passes the strip and east-end flops and ends at ``scan_out[i]``. The
top-level flops are spread evenly over the eight chains. With about 4,800 flops per tile
and 3,200 at the top (estimates), a chain holds about 5,200 flops and shifts in about
52 us at 100 MHz. The SRAMs are not scanned. Every chain is checked by the project's
scan shift simulation.

Verification and sign-off
=========================

=====  ===================  ====================================================================
Level  Module               Configuration
=====  ===================  ====================================================================
Tile   ``router_tile``      ``signoff/router_tile.toml``, tested in place by the slice testbench
Slice  ``navelwort_slice``  ``signoff/navelwort_slice.toml``
=====  ===================  ====================================================================

The credit and wormhole protocol of the link and the tile's two-stage pipeline are
model-checked in Murphi before the tile RTL is written, and you run the models with
``make model``. Their sizes,
what they leave out and what they found are added to this section from the model runs.

The slice testbench has at most twelve short runs. The full-load run ``+test=workload``
gives the activity for power and prints ``FIGURE router_output_pct``,
``FIGURE row_east_pct`` and ``FIGURE row_west_pct``. The two-tenant run prints
``FIGURE two_tenant_pct``, and the latency run prints ``FIGURE hop_cycles`` and
``FIGURE row_latency_cycles``.

Targets that the sign-off command does not measure are measured by the project's own
scripts: flat timing across the hierarchy, skew across the slice, idle and partial-load
power as shares of full load, the clock-gated flop share, the SLVT share, tile
utilization and the scan shift simulation through every chain.
