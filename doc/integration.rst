===============================
Navelwort-NoC integration notes
===============================

The slice ``navelwort_slice`` is one row segment of eight routers of the packet mesh,
and the chip places 64 of them, four in each of 16 rows. It is built for five tenants,
so each link's credit signal is 5 bits wide. Ports, registers and protocol rules are in
the Navelwort-NoC interface specification. The design is not signed off, and the misses
that concern you are named below with the runs that measured them.

Hand-off views
==============

``make handoff`` builds both levels through the flow's own targets where needed and
copies the views into ``build/handoff`` (set ``HANDOFF_DIR`` for another folder).
``make handoff-collect`` copies views that the flow has already built. The target fails,
and copies nothing, when a view is missing or empty.

=================  =====  =====================  ========================================================
View               Level  Make target            File under ``build/handoff``
=================  =====  =====================  ========================================================
GDS                slice  ``slice-final``        ``navelwort_slice/navelwort_slice.gds``
LEF abstract       slice  ``slice-abstract``     ``navelwort_slice/navelwort_slice.lef``
Liberty SS/TT/FF   slice  ``slice-abstract``     ``navelwort_slice/navelwort_slice_ss.lib`` (``_tt``, ``_ff``)
Verilog netlist    slice  ``slice-final``        ``navelwort_slice/navelwort_slice.v``
SPEF               slice  ``slice-final``        ``navelwort_slice/navelwort_slice.spef``
SDC by mode        slice  committed              ``navelwort_slice/navelwort_slice_func.sdc`` (``_shift``, ``_capture``)
LEF abstract       tile   ``tile-abstract``      ``router_tile/router_tile.lef``
Liberty SS/TT/FF   tile   ``tile-abstract``      ``router_tile/router_tile_ss.lib`` (``_tt``, ``_ff``)
Verilog netlist    tile   ``tile-final``         ``router_tile/router_tile.v``
SPEF               tile   ``tile-final``         ``router_tile/router_tile.spef``
Manifest           both   ``handoff``            ``MANIFEST``
=================  =====  =====================  ========================================================

The manifest gives the commit, whether the checkout had uncommitted changes, the hash of
each level's final database, and the size, SHA-256 and source of every view. Check the
hashes before you use a set of views, and take only views from one manifest.

The last collection (``handoff: PASS 16 views and MANIFEST in build/handoff``) took every
view from one ``make signoff`` from an empty build folder at commit ``ef185f0`` (run B of
run record "Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures"). Both levels are signed off on those databases (``SIGNOFF PASS router_tile:
26 passed`` and ``SIGNOFF PASS navelwort_slice: 29 passed``). The collection ran in that
build's clone after it had moved to commit ``72a391f``, which changes no flow file, and
its manifest names that commit. The project's own scripts still miss flat timing, core
clock skew and the power shares; the figures below name what that means for
integration.

The GDS holds the eight tiles' layout, but the two ``fakeram_256x64`` cells are empty,
because the kit ships no layout of the macro. You must supply the memory layout at chip
level. The LEF blocks M1 to M9 over the whole slice, and its supply pins are the M9
straps. The netlists instantiate ``router_tile`` (``gen_tile[k].u_tile``) and
``fakeram_256x64`` as cells, with taps and fill left out. For flat timing, read the
slice SPEF and each tile's SPEF with ``-path gen_tile[k].u_tile``.

Each Liberty model holds functional mode at one corner. Each corner is written in a
session of its own with that corner alone, from the functional SDC without its input
driver, so the arcs contain no driver delay and you add your own. The SRAM has a
typical-only timing view, derated 10% each way, so the slice's arcs through the gateway
SRAMs are estimates at SS and FF.

The SDCs source the sign-off command's SDC helper and count each port budget from the
mean clock arrival at the slice's registers (``at_mean_arrival``). A tool without that
helper must replace those lines by plain ``-clock`` delays.

Placement and abutment
======================

The slice is floorplanned at 887.544 um by 110.700 um on the current tile, with its ends
sized at 40% utilization and tile k's origin at x = 40.176 + 102.384 k um and
y = 12.960 um, all tiles in R0 (run record "Slice hold mend and the SRAM pins", commit
``5be1c4f``). The delivered slice has the same outline, 98,251 um2 (run B of
run record "Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures").
Place every slice in R0, because the pin positions below rely on one orientation.

==========================  =====  =====  ============================================================
Ports                       Edge   Layer  Position
==========================  =====  =====  ============================================================
``west_*``                  west   M4     Level with tile 0's west pins, spread over the tile's height
``east_*``                  east   M4     Level with tile 7's east pins, at the same heights as ``west_*``
``north_*`` of tile k       north  M5     West half of tile k's north edge
``local_*`` of tile k       north  M5     East half of tile k's north edge
``south_*`` of tile k       south  M5     West half of tile k's south edge, at the x of ``north_*``
``s_axi_*``, ``cfg_rst_n``  south  M5     West end of the edge, below the AXI slave
Clocks, ``rst_n``, test     south  M5     Within 3 um of the middle of the south edge
``scan_in``, ``scan_out``   south  M5     Below tile 0's scan pins
==========================  =====  =====  ============================================================

Pins sit on the 0.048 um tracks of their layer. A tile spreads the 156 pins of a west or
east link over its 91.26 um core side, about 0.58 um apart, and the 156 pins of a north,
south or local port over a half edge, about 0.28 um apart. Each east pin is level with
its west partner, and each south pin lies at the x of its north partner.

Slices in a row abut edge to edge. The west edge carries only ``west_*`` and the east
edge only ``east_*``, and ``east_out_flit[i]`` lands on the neighbour's ``west_in_flit[i]``,
so the row links join without wires. Rows above and below line up in x, and each north
link meets the south link of the slice above at the same x. The north and south edges
also carry the local ports, clocks, resets, the register port and scan, and the scan
pins of a slice face the local pins of tile 0 in the slice below it. Leave a channel
between rows for these nets, and join each north and south link with a straight vertical
M5 wire across it. The slice sets no width for the channel.

Every link output (``out_flit``, ``out_valid`` and ``in_credit``) comes straight from a
flop, and every link input enters a slot flop or credit counter through the receiver's
slot-write and gate-enable logic. Every link between slices, and between a slice and a
network interface that registers its side, therefore runs register to register. The
budgets below count from the mean clock arrival at the slice's registers. A neighbour's
input must arrive at most the input budget after that edge and must not change before
it, and the slice's output is at the pin at least the output budget before the next edge.

==================================================  ============  ========  ========  ===========
Ports                                               Clock         Input     Output    Output load
==================================================  ============  ========  ========  ===========
``west_*``, ``east_*``, ``north_*``, ``south_*``    ``clk``       400 ps    400 ps    10 fF
``local_*``                                         ``clk``       500 ps    500 ps    20 fF
``s_axi_*``                                         ``cfg_clk``   1,100 ps  1,100 ps  10 fF
``rst_n``, ``test_mode``, ``scan_en``, scan         ``clk``       500 ps    500 ps    10 fF
``cfg_rst_n``                                       ``cfg_clk``   500 ps
Every port in shift and capture                     ``scan_clk``  2,500 ps  2,500 ps  10 fF
==================================================  ============  ========  ========  ===========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the SDCs. The slice's sign-off of
the delivered layout meets every budget in every mode and corner, with 0.0 ps of setup at
SS in functional mode (at the lockup latches' data pins from ``scan_in``, where the
latches borrow), +96.6 ps at the outputs, and +11.828 ps of hold at FF in functional
mode and +10.318 ps in shift and capture, so the budgets above leave the neighbours no
margin beyond them (run B of run record "Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures"). Flat timing of the
final netlists of both levels still gives -28.7 ps of setup at SS in functional mode on
40 endpoints, on configuration paths from the slice's ``tile_request_address`` registers
into tile 4 (``make metric-flat-timing`` in ``build/flat_timing/run``, same run); these
paths stay inside the slice. Paths through the gateway SRAMs rest on the SRAM's
typical-only view and are estimates.

Supply and bumps
================

The top of the slice grid is on M8 and M9. M9 runs vertically over the full height and
M8 horizontally over the full width, each as VDD and VSS straps 1.8 um wide and 1.0 um
apart, a pair every 5.6 um (``flow/slice/pdn.tcl``). M7 straps of 0.544 um every 10.8 um take the supply down onto
each tile's M6 pins. The slice's supply pins are the M9 straps.

The chip's 50 um bump array has VDD and VSS in a checkerboard, so bumps of one rail are
70.7 um apart. A 16 um pad covers at least two M9 straps of its own rail wherever it lands, so
the slice takes the array at any offset, and neither the slice width nor the row pitch
has to be a multiple of 50 um. The slice's drop analysis centres the array on the slice
with two bump rows, the fewest that any vertical offset leaves, and feeds each rail only
at its own bumps, on the straps under each pad at three heights. Each SRAM is counted at
5 mW. Other offsets of the array have not been analysed.

The limit is a 3% static drop per rail at 1.25 times full-load power, which is 2.4% at
full load. The drops of tile and slice add, and the whole 2.4% is shared between them,
counted from the bumps. No share is left to the chip, so the drop in the package, the
bumps and the supply ahead of them is outside this budget and must be held by the chip.

============================================  ==========  ==================================================
Level                                         Full load   Measured
============================================  ==========  ==================================================
Tile, M6 pins to cells                        0.4%        0.295% (2.06 mV, VSS), run B
Slice, bumps to tile pins and its own cells   2.0%        1.3797% (9.66 mV, VDD), run B
Chip, ahead of the bumps                      none
============================================  ==========  ==================================================

Both figures come from the sign-off runs of run B (``signoff run signoff/router_tile.toml``
and ``signoff/navelwort_slice.toml``, run record "Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures"): the tile drops
0.275% (VDD) and 0.295% (VSS), the slice 1.3797% (VDD) and 1.0959% (VSS) with the power
grid stage's bump feed points and each tile's own power counted.

Clocks
======

============  ==========  =======================================================================
Port          Frequency   Requirement
============  ==========  =======================================================================
``clk``       1.0 GHz     Core clock
``cfg_clk``   500 MHz     Same source as ``clk``, each rising edge aligned with a ``clk`` rising edge
``scan_clk``  100 MHz     Asynchronous to both, used only while ``test_mode`` is 1
============  ==========  =======================================================================

The SDCs define each clock at its port with no source latency and with 30 ps of setup
and 8 ps of hold uncertainty. The slice therefore expects both ``clk`` and ``cfg_clk`` to
reach its pins on the same edge, with no skew between them. There are no synchronizers
between the two domains, and their paths are timed as synchronous. The core reset
register's paths into the register port, which missed by 92.1 ps at global route with the
register-port clock select at the west end, were met by 36.7 ps at global route once the
select stayed at the clock pins (run record "Slice on the routed third tile pass, to
global route"). Any skew between the two pins comes off that margin. Inside the slice,
``clk`` and ``cfg_clk`` each drive one root buffer of the same size beside their clock
selects, and ``scan_clk`` drives one input buffer that feeds every select, so the two
trees keep the same relation in shift and capture as in functional mode.

The slice's tree was measured on the final netlists of both levels with their parasitics
and without derates (``make metric-skew`` in ``build/metrics/skew``), and the tile's at its
final stage (``make tile-final`` in ``build/router_tile/final``), both on run B of
run record "Twelfth pass: one root buffer on each functional clock, and the delivered layout's own figures".

=============================================  =======================  =======================
Insertion delay from the clock pin             SS                       FF
=============================================  =======================  =======================
Slice, every register and SRAM clock pin       437.2 to 607.8 ps        261.1 to 349.1 ps
Slice skew (limit 100 ps)                      170.7 ps (not met)       88.0 ps
Tile, its registers                            230.4 to 294.6 ps        102.3 to 130.6 ps
=============================================  =======================  =======================

The slice's pins include the tiles' registers. The earliest pin is a reset register of the
slice (``u_east_gateway.rst_n_reg`` at SS, ``config_reset_n_reg`` at FF) and the latest a
register inside a tile (``gen_tile[2].u_tile/east_out_flit[34]_reg`` at SS,
``gen_tile[4].u_tile/u_config.drop_count[3][8]_reg`` at FF). The clock stage aims
the tiles' registers 25 ps after the slice's own at SS (one delay buffer on the tile
spine), and the clock trim of the routed slice keeps them at least that late (about 25
to 35 ps after the register-weighted mean of the core leaves on the flow's timer in the
tenth pass's run C), so that the ports into the tiles get the time that sign-off's derate
takes. The Liberty models carry this
insertion delay in their arcs, and your tree balancing must count it behind the ``clk``
pin. The link budgets assume that the ``clk`` pins of two abutting slices see the same
edge at SS and at FF. The skew that the chip may leave between them is not yet measured,
and with the link misses above the slice has no slack for it.

Change ``test_mode`` only while ``clk``, ``cfg_clk`` and ``scan_clk`` are stopped, because
the root clock select is a plain AND-OR and would pass a glitch. In functional mode hold
``test_mode`` and ``scan_en`` at 0.

Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (register port) are synchronous and active low. Drive
each from a flop on its own clock and keep the clocks running during reset. Bring the
slices up in this order:

1. Start ``clk`` and ``cfg_clk`` with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_n`` for at least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 2
   ``cfg_clk`` cycles, together with the AXI master's own reset.
3. Release ``rst_n``, one core reset shared by every slice, so that neighbouring slices
   sample it high on the same ``clk`` edge or at most one edge apart. With two edges, the
   first flit and its credit are lost. The release order of the two resets is free.
4. If edge E is the first at which a slice samples ``rst_n`` high, it accepts flits from
   edge E+2. A network interface must not send earlier, must start with 2 credits per
   VC and must receive into two slots per VC. Return each credit at most two cycles
   after its flit, as the credit-loop table of the interface specification shows, or
   the link runs below one flit per cycle. A credit may come as early as the cycle
   after its flit.
5. Load the tables through the register port, and start traffic once every write has
   returned OKAY.

Scan
====

Each slice has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain i enters tile
0 through a lockup latch that is open while ``scan_clk`` is low, runs through chain i of
all eight tiles from west to east, passes a share of the slice's own flops and ends on a
rising-edge flop at ``scan_out[i]``. The chains hold 6,498
to 6,505 flops and flush in 13,042 shift cycles (``make metric-scan-slice`` in
``build/scan_sim/navelwort_slice``, run record "Twelfth pass", run B). Delay cells in front
of each latch's data pin meet its hold against ``scan_in`` arriving as early as the
mean register clock arrival (the SDC's minimum input delay of 0). The SRAMs are neither scanned nor reset.

Set ``test_mode`` to 1 for shift and capture, with ``scan_en`` 1 in shift and 0 in
capture. To chain slices, join ``scan_out[i]`` of one slice to ``scan_in[i]`` of the next.
That hop runs from a flop into the next slice's lockup latch, which closes on the rising
edge of ``scan_clk``, so keep the ``scan_clk`` skew between the two slices within the hold
margin of that hop.

Register map entry points
=========================

Each slice's AXI4-Lite port decodes a 16-bit byte address with 32-bit data, so you map
each slice to a 64 KiB window.

================================  =====================================================
Address                           Contents
================================  =====================================================
0x1000k + 4 x (32t + dst_x)       Route entry of tenant t and column dst_x in tile k
0x1000k + 0x400 + 4t              Exit mask of tenant t in tile k
0x1000k + 0x440                   Slice row in tile k
0x1000k + 0x480 + 4t              Drop counter of tenant t in tile k
0x8000 + 8e, 0x8800 + 8e          West and east tuple of entry e = 32t + dst_x (low word,
                                  high word at +4)
0x9000 + 4t, 0x9020 + 4t          West and east gateway drop counters
0x9100 + 4w, 0x9120 + 4w          West and east entry-valid bits
0xA000, 0xA004, 0xA008            Clock gating enable, force-on and status
================================  =====================================================

Load the tables after reset and before traffic, in this order:

1. Write each tile's slice row (the slice's row, 0 to 15) and each tenant's exit mask.
2. Write each tile's route entries.
3. Write each gateway tuple as its low word and then its high word. For example the west
   tuple of tenant 2 and column 5 (entry 69) is at 0x8228 and 0x822C.
4. Read the entry-valid bits to confirm the commits.

Write all 32 bits of every register, because a write with partial strobes returns
SLVERR and changes nothing. Finish each tuple before you start the next, because a
high-word write commits whatever low word is staged. The slave takes one access at a
time, and each takes about 20 core cycles.
