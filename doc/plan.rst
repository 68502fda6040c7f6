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

The tenant count ``NUM_TENANTS`` (T) in the package ``noc_pkg`` sets the size. Every
tenant has one virtual channel (VC) on every link, so the VC number is the tenant
number. The tenant field is three bits wide for every legal T. T was planned at 4
and could be set from 3 to 5 after the first synthesis, to come nearest the
estimates of 24,000 cells per tile and 16,000 at the top. The first synthesis was
run at each of the three counts, and T is set to 5.

===  ==========  =========
T    Tile cells  Top cells
===  ==========  =========
3    14,334      11,214
4    18,132      12,201
5    22,191      13,510
===  ==========  =========

The counts are mapped cells before scan, taps and repair, as recorded in the run
record "Cell counts and the tenant count". At T = 5 the slice holds 191,038 mapped
cells. Figures in this document are for T = 5 unless stated otherwise.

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
     - The flit arrives from the upstream output register as late as 470 ps into
       the cycle at the tile pin (550 ps on the local port). It is written into a
       free slot of its VC on valid and tenant alone. The 3-bit port code and this
       input's permitted-turn bit of route entry [tenant][dst_x] are written into
       the same slot.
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

At T = 5 a tile holds 50 buffer slots, two per VC on each of its five inputs. The
route result is kept per slot and never per VC, because the head of the next packet
can arrive while the previous tail still waits. Every flit passes through its slot,
and stage 2 removes at most one flit per VC per cycle, so each VC returns at most
one credit per cycle.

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
the interface specification. Tuple reads and commits take SRAM cycles from head
lookups, so the row rate of one flit per cycle holds while no tuple access runs.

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
crossbar is wire-bound. Scan flops, lockup latches and placement repair add 24% to
the synthesized cell area, and the clock tree and its repair 18% more. Both factors
were measured on this tile: the first estimate of 12% and 15% gave a 90.72 um core,
which reached 60.1% after the clock tree (run record "Router tile clock tree"). The
core is sized as follows.

=======================  ===========  ==========================
Step                     Factor       Figure at T = 5
=======================  ===========  ==========================
Synthesis cell area A                 3,412 um2
Scan and placement       x 1.24       4,231 um2
Clock tree and repair    x 1.18       4,992 um2
Utilization              / 0.54       9,245 um2
Side of the square core  square root  96.2 um
Core as built            rounded up   97.20 um, die 99.36 um
=======================  ===========  ==========================

The flow computes the side from the measured A and rounds it up to a multiple of
1.08 um, which is a whole number of 0.054 um sites and 0.27 um rows. A margin of
1.08 um on each side makes the die. A core sized from A alone (about 80 um) would
end near 75% once scan flops and repair are added.

Pins follow the data flow. The west link is on the west edge and the east link on the
east edge, each east pin level with its west partner. The north link takes the west
half of the north edge and the local port its east half. The south link takes the west
half of the south edge, below the north link, and the reset, configuration, force and
scan pins take the east half. The clock pin is at the middle of the south edge, so
that the tile tree reaches east and west registers alike. Input buffers sit beside
their own side and output registers beside the side they drive. A link carries 72 + 1
pins one way and T credit pins back in each direction, so it has 2 x (73 + T) = 156
pins at T = 5.

=====  ==========================================  =======================================
Edge   Pins at T = 5                               Pitch on the 97.20 um core
=====  ==========================================  =======================================
West   156, one link                               623 nm, about 13 M4 tracks
East   156, one link                               623 nm, about 13 M4 tracks
North  156 link and 156 local, a half edge each    299 nm, about 6 M5 tracks
South  156 link and 96 others, a half edge each,   299 nm and 485 nm on M5
       and ``clk`` at the middle
=====  ==========================================  =======================================

Pins on the west and east edges use M4, and pins on the north and south edges use M5.
Each half edge is 46.6 um long, because the pins keep 2 um clear of the middle. Pin
pitch is ample on every edge. The west and east crossbar buses span the tile under the
power grid. About 300 horizontal bus wires (estimate) cross the tile against about
1,890 M4 and 1,420 M6 tracks in its height, so the M5 and M6 strap pitch must leave
room for them. The tile's M5 straps therefore run every 5.4 um and its M6 straps every
10.8 um, half the kit's density, which leaves over 90% of the M6 tracks to signals.
Tiles route on M1 to M6 with supply pins on M6.

Slice
-----

The slice is a long rectangle. The west end holds the AXI slave, the config engine,
the clock-gate control, the west gateway and its SRAM. The eight tiles follow in one
row, all in R0, and the east end holds the east gateway and its SRAM. In ASAP7 M7 is
vertical and M8 carries supply only, so horizontal top-level nets cannot pass over the
tiles. The clock spine, the config and reset register stages and the scan connections
between tiles therefore run in a strip along the south edge under all tiles.
Top-level signals route on M1 to M7.

The die as built is 922.104 um by 116.640 um. The tiles stand at a pitch of
108.000 um, which leaves channels of 8.64 um between tile dies, against the limit of
12 um. A channel holds 6.48 um of rows between the tiles' 1.08 um halos, for taps,
hold buffers on the tile-to-tile links and the branches of the clock spine. Tile
positions are multiples of 0.432 um, so that each north and south tile pin lands on a
top-level M5 track.

===============================================================  ==========
Part                                                             Width (um)
===============================================================  ==========
Margin                                                           1.080
West end (AXI slave, config engine, west gateway, SRAM)          32.616
Eight tiles of 99.36 um                                          794.880
Seven channels of 8.64 um                                        60.480
East end (east gateway, SRAM)                                    31.968
Margin                                                           1.080
Total                                                            922.104
===============================================================  ==========

Each end is sized from its own cells, as their area x 1.15 (clock tree and repair) at
40% utilization, plus the SRAM with its 1.08 um halo, divided by the core height.
The SRAM stands 4.32 um off the end tile so that wires to the tile pins behind it can
drop to M4, and at least 8.64 um of rows lie in front of the SRAM pins. The east end
is set by that minimum. The west end width follows its cell area, so it moves
slightly when the RTL changes.

The height is 116.64 um, made of a 1.08 um margin, the 11.88 um strip, the 99.36 um
tile, its 1.08 um halo, 2.16 um of port rows and a 1.08 um margin. The strip has 44
rows of 0.27 um. Its lowest 40 rows hold cells, and the top 4 are the tile's halo, so
the tile's origin lands at 12.96 um. The 8 rows above each tile hold the buffers of
its north and local ports, 2 x 156 of them, which fill about 15% of those rows.

The SRAM pins all lie on one 42 um edge on M4. Each macro sits on the tile side of
its gateway logic, level with the tiles' top, with its pin edge facing the gateway
logic and the slice port. The west macro is placed in R0 with its pins on its west
edge, and the east macro is mirrored (MY) with its pins on its east edge. No cell is
placed within 3.78 um of a pin edge, besides the row-end caps, so that each pin can
leave the macro on M4. Rows in the
channels and the strip are narrow, so the flow places tap cells there by script.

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
Stage 1, link input at the tile pin     470           500             476            390            86 
Stage 1, local input at the tile pin    550           420             400            390            10 
Stage 2 in RVT                          0             970             924            1,100          -176
Stage 2, LVT on allocator and crossbar  0             970             924            880            44
Gateway SRAM read to output register    0             970             924            910            14
======================================  ============  ==============  =============  =============  ===========

Stage 1 holds only the slot write and a four-bit table read. Its estimate is input
buffering 50 ps, one-hot decode of tenant and dst_x 50 ps, select distribution 70 ps,
a 160:1 AND-OR reduction 150 ps (four levels of 4-input gates, as for the 128:1
reduction at T = 4), the wire to the slot flops 50 ps and setup 20 ps. The exit,
U-turn and Y checks wait for stage 2, because stage 1 as first drawn needed 1,230 to
1,520 ps. The local input has the smaller margin, so low-threshold cells may be used
on this path within the 25% SLVT share. The slot gate enable (pin valid, tenant and
write pointer) needs about 120 ps before the 60 ps setup of the gate, and the gate
sits beside its slot flops so that its clock arrives only a little earlier than
theirs.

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

The tile's port budgets come from the slice's. A link or local pin of the tile is
reached from a slice port or from the abutting neighbour, so its budget is the slice
port's 400 ps or 500 ps plus 30 ps for the wire between the slice pin or neighbour
and the tile pin. The input budgets take more where a run record measured it: 70 ps
above the slice port's on the links, for the wire and the input buffering that the
slice adds there, and 50 ps on the local port (the tile's functional SDC gives the
reason of each). The output budgets also take the 25 ps by which the slice clocks the
tiles' registers after its own (see the clock plan), so that a tile that meets its
own output budget also meets the slice's port budget (design review row R31). The configuration, force and reset pins are driven and received by
the tile's own register stage in the strip, right under its south edge.

================================================  =======  ========  ========================================
Tile pins                                         In (ps)  Out (ps)  Driven or received by
================================================  =======  ========  ========================================
``west_*``, ``east_*``, ``north_*``, ``south_*``  470      455       Neighbour tile, gateway or slice port
``local_*``                                       550      555       Slice local port
``cfg_req_*``                                     300      none      This tile's strip register
``cfg_rsp_*``                                     none     300       This tile's strip register
``cfg_clock_force``                               300      none      This tile's strip register
``rst_n``                                         300      none      This tile's strip register
``scan_en``                                       500      none      The slice's ``scan_en`` pin
``scan_in``                                       750      none      The previous tile's lockup latch
``scan_out``                                      none     250       The next tile's first scan flop
================================================  =======  ========  ========================================

Each tile chain leaves through a lockup latch that opens on the falling edge, so
``scan_out`` changes about 760 ps after the mean clock arrival (run record "Router tile
placement"). The hop to the next tile therefore has half a cycle, and its functional
cycle is split as 250 ps outside ``scan_out`` and 750 ps outside ``scan_in``, which sum to
one period. In functional mode the hop carries nothing, because ``scan_en`` is low, but
it is timed like any other path.

The tile registers ``rst_n`` and ``cfg_clock_force`` once more for its clock gate
enables, because both arrive 300 ps into the cycle and each gate needs its enable well
before its own clock, which leads its registers' by one gate delay. The gates then
open one cycle after reset asserts and close one cycle after it ends, within the
minimum reset of four cycles.

In shift and capture every tile port has 2.5 ns against ``scan_clk``. These budgets
are set in the tile's functional SDC and in its sign-off configuration. A strip
register reaches its tile's pin in about 170 ps (clock to output 90 ps and up to
100 um of wire 80 ps, estimate). The strip stage hangs on the core spine and its tile on the
tile spine, whose tiles are clocked 25 ps later at SS (see the clock plan), so the
300 ps budget gains that time for setup and loses it for hold. The 300 ps output budget
leaves the tile 670 ps for its response registers, which is ample. Every link output
comes straight from a flop and reaches the neighbour's pin in about 200 ps (estimate),
well inside the 470 ps that the neighbour assumes.

The force bits are registered in the strip stage under each tile, and the bits of
the east half once more midway along the strip, so no force net spans more than half
the row. A force change therefore reaches its unit a few cycles after the register
write, which changes power only. Flat timing across the hierarchy checks the real
tile-to-tile and strip-to-tile paths.

Power grid and IR drop
======================

Supply comes from a 50 um bump array with VDD and VSS in a checkerboard over the
whole slice. The straps are as follows.

=====  ==========================================================  ================================
Layer  Straps                                                      Level
=====  ==========================================================  ================================
M1-M2  Rails along the rows                                        Tile and slice
M5     0.12 um every 5.4 um                                        Tile, and slice outside the tiles
M6     0.288 um every 10.8 um, supply pins of the tile             Tile
M6     0.288 um every 5.4 um                                       Slice outside the tiles
M7     0.544 um every 10.8 um, dropped onto the tiles' M6 pins     Slice
M8     1.6 um, 1.0 um apart, a VDD and VSS pair every 8 um         Slice, horizontal
M9     1.6 um, 1.0 um apart, a VDD and VSS pair every 8 um         Slice, vertical, supply pins
=====  ==========================================================  ================================

The M8 and M9 pairs every 8 um put two straps of each rail under every 16 um bump
footprint on M9. The SRAMs' M4 supply pins are reached from the M5 straps that cross
them.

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

In the checkerboard, bumps of one rail are 50 um x 1.414 = 70.7 um apart. The array
is centred on the die. A 116.64 um high slice holds two or three bump rows depending
on the array's vertical offset, and the flow lays two, the fewest. The 922 um width
holds 18 columns, so each rail has 18 bumps. The IR-drop analysis feeds each rail only
at its own bumps, on the rail's M9 straps under the pad at three heights across it,
which gives 6 feed points per bump and 108 per rail. Full load is expected near
1.1 W/mm2, which is about 106 mW for the slice (estimate) or about 7.8 mW per VDD
bump at 1.25 times full load. With ordinary straps the top-level drop was estimated at
3.7%, so the M8 and M9 straps are wide. Each SRAM is counted at 5 mW, as if read every
cycle. Both levels are checked with real bump sources, and the measured drops will
come from the IR-drop runs, which have not been done yet.

Clock plan
==========

The ``clk`` and ``cfg_clk`` ports sit side by side at the middle of the south edge,
with ``scan_clk`` beside them. Two ``clock_mux`` instances at the root select
``scan_clk`` for the core tree and for the register-port tree when ``test_mode`` is 1.
The core spine runs east and west from the root along the south strip as a balanced
tree, with one tap below the clock pin at the middle of each tile's south edge and one
branch into each end region. Each tile builds its own tree from that pin, and all
eight tiles are identical in one orientation, so the top level balances only the spine
and the end branches. The tree builder starts the tiles' taps earlier than the slice's
own registers by the clock-tree delay that each tile's timing view gives, less 25 ps,
so that the tiles' registers are clocked 25 ps after the slice's own at SS (one delay
buffer on the tile spine). The clock trim on the routed slice, which can only speed
spine buffers up, counts the tiles 15 ps earlier still, so that it does not leave them
as the earliest group (run record "Tenth pass", run C). Sign-off derates the launching register late and the tile's
clock pin early, so the slice's ports and registers that feed the tiles need that
time, while every path out of a tile had more than 100 ps of setup to spare and every
path into a tile more than 40 ps of hold at FF (run record "Eighth pass").

At both levels the tree ends at the clock gates and at the few flops that no gate
serves. A gate with more than 16 registers is split into clones of the same enable,
each placed beside its share of the registers within 20 um, and every gate drives its
registers directly, but for one case in the tile: after routing, a register that still
misses setup on a path from a tile port, because its gate's branch is clocked ahead of
the mean arrival from which the port budgets count, gets a delay cell between its gate
and its clock pin, where its own paths keep their setup and hold guards, and a hold
cell at its scan input where the later clock needs one (run record "Tenth pass"). Each gate's clock pin loads the always-running tree about four
times as much as a flop's, so larger clones would lower the idle floor. Clones of up to
32 registers within 25 um where the enable has 150 ps of setup slack before the tree
were tried and not kept: the tile's clock group drew 11% less, but its register skew
rose from 47 to 57 ps at SS and the local port's lookup missed setup by 14 ps instead of
2 ps (run record "Seventh pass"). Each gate is clocked one gate delay before its
registers, or two for a
first-level gate whose registers sit behind a second level. A tree under each gate
would clock the gate up to 227 ps before its registers (run record "Router tile clock
tree"), and its enable would lose that time. Each SRAM's clock pin sits behind its
own gate beside the macro, so it is clocked one gate delay after the slice's gates. Core clock skew must stay within 100 ps across the slice. The
links between tiles run register to register across the channels, so hold is checked
at the FF corner with the spine skew between neighbours.

The register-port tree follows the west branch of the core spine to the AXI slave, so
its insertion delay at the west end matches that of the core tree. The paths between
the two domains are timed as synchronous paths with the 2:1 period relation. Each
functional clock port drives its select through a root buffer of the same size beside
the selects (``clk_port_buffer``, ``cfg_clk_port_buffer``), and in shift and capture the
scan clock's input buffer drives every select, so both trees reach their selects
through one buffer in every mode. The register-port tree's balance against the core
tree, which the clock stage sets in functional mode, therefore holds in the scan modes:
at FF the two selects' outputs are 1.3 ps apart in func and 1.0 ps in capture on the
clock stage's placement estimate (run record "Twelfth pass", run A), and on the
delivered layout no path between registers, macros and tiles of the slice holds more
than 2 ps less in shift or capture than in func (``make report-hold-modes``, run B of
the same record). Every flow stage up to the clock trim times functional mode alone. After the
trim, the slice's ``mode_hold`` stage times the routed slice in shift and then in
capture, one session a mode, and moves cells on hold paths under 6 ps to a slower
threshold where functional setup and hold stay no worse. In shift the flow's timer
checks no scan flop's data pin, since the Liberty conditions those checks on ``SE``
low, so the capture session covers those paths. The stage ends in functional mode by
moving the driver of each pin over the slew limit to a faster threshold, since the hold
swaps can slow a driver.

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
Output flit register          An input requests the output, reset, force
Route table entries           The entry's own write, reset
Exit masks, row               A config write to them, reset, force
Gateway forwarded flit        A VC that can be granted this cycle, force
Gateway drop counters         A counter write, a VC that can discard this cycle, reset, force
Gateway SRAM                  This cycle's SRAM access (lookup or register access)
============================  ============================================================================

A wide data register is clocked only in cycles that can load it, and its valid, credit
and pulse bits sit on a small gate of their own, because those must see the edge that
clears them. The output flit register of a tile port therefore has its own gate, open
while an input requests that output. Between flits it holds the last flit, and in a
requested cycle without a grant it loads the crossbar's idle zero while ``out_valid``
stays low. The gateway's forwarded flit and its drop counters follow the same rule.
The enables of these gates come from registered state and from the lookup judged in
this cycle, since a grant itself waits for the allocator or for the SRAM's verdict and
would reach the gate too late. Force does not open the route table's gates, because an
entry held only by its gate would then take every table write, and the gateway's
forwarded flit has no reset, since nothing reads it while ``out_valid`` is low.

A flit written at one edge must always get the edge of its stage 2, so every state bit
that an arrival changes is clocked by the arrival's own gate, and the core gates open
on registered occupancy. A pulse register keeps its gate open while it is set, so that
it always gets the edge that clears it. At the top level the gateways' slots, the AXI
slave and the config pipeline are gated by the same rules. The per-unit force-on bits
drive ``cfg_clock_force`` through the strip.

At least 92% of flops must be behind a gate. The first synthesis at T = 5 has about
6,000 flops per tile and about 3,700 at the top, about 52,000 in all. Every flop is
gated except the reset registers and the force copies in the strip, a few dozen in
all. The clock tree up to the gates is the idle floor. The SRAM's clock gate is
opened only for a head-flit lookup or a register access, because the macro's power
view charges clock energy on every edge. The gate alone decides an access, so the
macro's own enable pin is tied high, and the gate's enable must stay the access
itself: a reset or force term on it would read the unreset SRAM at whatever address
the slots hold. Idle power must be at most 15%
and partial load (one tenant at 25% injection) at most 35% of full load. These shares
come from the signed-off netlists with the testbench's activity and are measured in
the run records.

Scan
====

The design is full scan with synchronous resets. Each tile has eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]`` on its south edge, stitched by placement location
after global placement, and each ends in a lockup latch. At the top, chain i starts at
``scan_in[i]`` and enters chain i of tile 0 through a lockup latch of the RTL that opens
on the falling edge, so that tile 0's first scan flops, like those of every later tile,
see their input change only after the falling edge. The latch closes on the rising edge
that launches ``scan_in``, and its clock comes from a core leaf balanced to the tiles,
so the slice's global route stage puts delay cells in front of each latch's data pin for
hold, sized against the setup room that the latch's data pin and its output have
together, since the latch lends its output the time that late data borrows (run record
"Tenth pass", run C). The latches open on the falling edge, whose latency at their clock
pins is about 70 ps longer than the rising edge's that the clock stage balances, and the
port skew limit counts them among the registers of ``scan_in``. The clock trim therefore
moves the buffers that clock only the latches to faster thresholds, one step at a
time, while the latches come more than 10 ps after the registers' mean at SS (run
record "Eleventh pass"). The chain runs through the eight
tiles from west to east, then through a share of the slice's flops east of the middle
and a share west of it, and ends at ``scan_out[i]`` below tile 0 on a rising-edge flop,
so that the slice's ``scan_out`` keeps its functional 500 ps budget. The east share grows
from tile 7's ``scan_out`` pins and the west share back from the ``scan_out`` pins, each
chain in turn taking the free flop nearest its end. With the flop counts above, a
chain holds about 6,500 flops and shifts in about 65 us at 100 MHz (estimate). The
SRAMs are not scanned. Every chain is checked by the project's scan shift simulation.

Verification and sign-off
=========================

=====  ===================  ====================================================================
Level  Module               Configuration
=====  ===================  ====================================================================
Tile   ``router_tile``      ``signoff/router_tile.toml``, tested in place by the slice testbench
Slice  ``navelwort_slice``  ``signoff/navelwort_slice.toml``
=====  ===================  ====================================================================

Targets that the sign-off command does not measure are measured by the project's own
scripts: flat timing across the hierarchy, skew across the slice, idle and partial-load
power as shares of full load, the clock-gated flop share, the SLVT share, tile
utilization and the scan shift simulation through every chain.

Model checking
--------------

The link protocol, the tile pipeline and the gateway's SRAM arbitration are checked in
Murphi, and you run the models with ``make model``, outside CI. Each model is run as
written and then once for each rule that it covers, with that rule switched off, and
each switched run must stop on its counterexample. Every model is cut down to the
smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 14

   * - Model
     - Checks
     - Leaves out
     - Size and run
   * - Link
     - Two VCs of two slots, packets of one to three flits, one reset of both sides.
       Credits are conserved, no pulse reaches a full counter, no flit reaches a full
       VC, packets of one tenant never interleave, flits leave in order, a dropped
       packet is dropped whole, and the link drains.
     - Tenants beyond two, payload and class bits, the route table (the sender picks
       each head's verdict), the receiver's allocator (it forwards any one VC or
       none) and more than one reset per run.
     - 199,232 states, 12 s
   * - Tile pipeline
     - Inputs W and L, outputs E and N, two tenants, packets of one or two flits, two
       route entries per tenant and one exit-mask write during traffic. An output VC
       is never granted to a second input, a tail leaves only on an output VC that
       its input owns, and the tile always makes progress.
     - Inputs E, N and S, outputs W and S, tenants beyond two, the Y code, U-turns,
       body flits, payload, drop counters and every further table write. A freed
       slot may refill in the next cycle, and an output VC holds one credit that
       returns between any two later cycles.
     - 3,349,552 states, 151 s
   * - Gateway
     - Three tenants of two slots, single-flit packets so that every flit needs a
       lookup, register accesses whenever none waits. Credits are conserved, no
       lookup is lost, a register access never waits past its limit, and every
       verdict is written within 4 cycles of the head's arrival.
     - Tenants beyond three, multi-flit packets, the tuple contents and checks (a
       lookup passes or drops at random), the staging register, entry-valid bits,
       drop counters, and the end tile beyond one credit per VC.
     - 1,253,664 states, 22 s

Times are with four threads. The whole of ``make model``, the switched runs included,
takes about 4 minutes. Each switch gives the following counterexample.

==============================  ======================================  =============================================================
Run                             Switch                                  Counterexample
==============================  ======================================  =============================================================
``link_late_release``           Receiver leaves reset 2 cycles late     A flit sent in the sender's first cycle is lost with its
                                                                        credit ("credits conserved" fails)
``tile_pipeline_blocked_pick``  Ownership checked only at the output    Two inputs each pick the tenant whose output VC the other
                                arbiter                                 owns, and the tile stops (design review R14)
``tile_pipeline_route_per_vc``  One route register per VC               A tail leaves on an output VC that its input does not own
                                                                        (design review R1)
``gateway_short_limit``         Verdict limit of 3 cycles               A pending head gets its verdict in the fourth cycle after its
                                                                        arrival, so the limit of 4 is exact
``gateway_replay_last``         Pending lookups replayed only in        A pending head waits past 16 cycles behind new heads
                                cycles with no new head                 (design review R15)
==============================  ======================================  =============================================================

The models settled the following rules, which the interface specification states. Exit
and turn checks apply to head flits only, and later flits follow the packet's recorded
output or drop state. A discard uses no allocator slot. A receiver may leave reset at
most one cycle after its sender, and a run of the link model with its release skew set
to 1 passes as well. A gateway register access that has lost the SRAM 8 times takes
the next cycle, and pending lookups are replayed oldest first, ahead of new heads.
With three tenants every verdict came at most 4 cycles after the head's arrival, and
the pending queue never held more than 3 entries. The RTL's queue holds 2 x T entries,
one per skid slot, so it cannot overflow.

Testbench
---------

The self-checking slice testbench ``navelwort_slice_tb`` checks every delivered flit
against the reference model ``slice_model_pkg``, checks flit and credit conservation at
every port, checks every register response against the model and the AXI4-Lite protocol,
and stops on a watchdog. It has twelve short runs, selected by ``+test``.

==============  ==================================================================  =======  ==========================
Run             Checks                                                              Cycles   Figures
==============  ==================================================================  =======  ==========================
``workload``    Full load on all 26 slice inputs over tenants 0 to 3, measured      4,696    ``router_output_pct`` 100,
                over 1,500 cycles, the activity for power                                    ``row_east_pct`` 100,
                                                                                             ``row_west_pct`` 100,
                                                                                             ``input_least_pct`` 100
``two_tenant``  Two tenants on every flow, a different pair on neighbouring flows,  4,183    ``two_tenant_pct`` 100
                measured over 1,000 cycles
``partial``     Tenant 0 at 25% injection on all 26 inputs, the activity for        4,174    ``partial_router_input_load_pct`` 24.44,
                partial load, with the share of cycles in which the 40 tile                  ``partial_slice_input_load_pct`` 24.98
                inputs and the 26 slice inputs take a flit
``idle``        Clock running for 1,500 cycles with no traffic, no flit and no      4,352
                credit pulse
``latency``     Two-flit packets of every tenant on every turn of every tile,       8,025    ``hop_cycles`` 2,
                two cycles a tile, then single flits into an idle slice, one hop             ``row_latency_cycles`` 18
                in every tile and the whole row both ways
``config``      AXI arbitration, reset values, every tile register in every tile,   19,959   ``displaced_head_cycles`` 9
                every route entry of tile 3, tuples and the staging register,
                clock gating registers, SLVERR for partial strobes at mapped and
                unmapped addresses, DECERR outside and between the decoded
                regions, reserved counter words, tuple accesses during full-rate
                traffic, heads displaced by forced SRAM accesses
``drops``       Every column of every tenant dropped on all 26 inputs after         12,851
                reset, five drops in one cycle in every tile, every tile and
                gateway drop rule, alternating valid and dropped packets,
                unknown tenants, saturation, counter writes among drops, drops
                in idle units
``reset_core``  ``rst_n`` during traffic and a register read, a write offered        12,829
                during it and a read in the first cycle after it, reset values,
                ``rst_n`` at full load and with packets open, a read and a write
                taken by the slave as ``rst_n`` is asserted
``reset_cfg``   ``cfg_rst_n`` during traffic, during a write and a read handed to   3,495
                the core and while a response waits, accesses in the first cycle
                after it. Then at the first ``cfg_clk`` edge of a reset: a waiting
                response, an answer that arrives at edges 0 to 2, a write and a
                read offered as the reset is asserted, a write withdrawn without
                a handshake, and ``rst_n`` at the edge that takes a write
``contention``  Four inputs of every tile to each output (round-robin shares and    21,185   ``contention_east_pct`` 100
                output VC ownership), every turn after contention, starved tails
                with the next packet routed elsewhere in a tile and at both
                gateways, two owners of one output, then the grant order of each
                gateway's VC arbiter with every VC eligible at once, from four
                pointer positions (``gateway_arbiter``, also run alone)
``random``      Random tables, flows, sinks and register accesses over two epochs   19,403,
                of 1,500 cycles, seeds 1 and 2 (two runs)                           19,901
==============  ==================================================================  =======  ==========================

All twelve runs pass on RTL in the bench check of ``signoff run
signoff/navelwort_slice.toml --only lock,design,bench,coverage,mutants``. Cycles are core
clock cycles from time zero to the end of each run, as its ``FIGURE cycles`` line gives
them. The twelve runs simulate 132,691 cycles (133 us) in all, in 22.3 s of Verilator wall
time (bench check of ``signoff run signoff/navelwort_slice.toml --only lock,design,bench``
at the commit that added the ``cfg_rst_n`` edge cases). With coverage and mutants added
(``make check``), the runs reach 100% of the slice RTL's 727 lines and 264 branches, and the mutant check catches 26 of 30 mutants over all modules and 20 of 20 in
control logic. In the same command on ``signoff/router_tile.toml`` they reach 100% of the
tile's 308 lines and 67 branches, measured at tile 3, and catch 30 of 30 and 20 of 20
mutants. Gate-level runs have not been done yet.
