Slice hold mend and the SRAM pins
=================================

The slice was rebuilt in ``build/navelwort_slice`` with its ends at 40% utilization on
the signed-off tile's views (``make slice-final SLICE_CPUS=7-14``, eight threads). Its
floorplan, power grid, placement and clock stage repeated those of the judge run in
``build/slice_wide`` figure for figure, and its global route ended at setup -38.3 ps
(TNS -5,433.9 ps) and hold -47.9 ps.

Why hold repair left the link inputs
------------------------------------

``repair_timing -hold`` ended with RSZ-0064 on about 85 endpoints and inserted no
buffer at global route. A probe listed the loads of one link input's buffer::

    load _16119_/A1 setup -33.588577 hold -7.923357
    load u_west_gateway.gen_vc[4].gen_slot[0].flit[68]_reg/D setup 350.884003 hold -36.673386
    load u_west_gateway.gen_vc[4].gen_slot[1].flit[68]_reg/D setup 350.663513 hold -36.498081

The tool buffers a driver for all of its loads that miss hold, and only when all of
them have setup slack, so the one lookup input kept the ten slot registers unmended.
With ``-allow_setup_violations`` the same repair mended hold (+12.0 ps with 22 buffers)
and took setup to -498.8 ps.

``flow/slice/hold_mend.tcl`` now runs after each hold repair of the clock and
global-route stages. For each endpoint under the margin it puts a delay cell in front
of the endpoint itself, or of the fan-in pin that carries its worst hold, whichever is
nearest to the endpoint and has setup slack for 2.2 times the fast corner's need. Each
cell is checked once placed and made smaller, down to a plain buffer, where setup at
its loads falls under the guard. The first form took its bound in seconds where the
session works in ps, so it mended only endpoints below 0 ps (fixed in commit
``96bb34b``).

The west SRAM's enable
----------------------

Left after the mend was ``u_west_sram.u_macro/ce_in``, whose short path from
``west_in_valid`` and long path from ``west_in_flit[68]`` share their last four gates::

    west_in_valid -> input2103 -> _16116_ (INV) -> _16120_ (NOR3) -> _16125_ (AND4) -> _16330_ (NOR2) -> _21943_ (NAND2) -> ce_in
    hold at FF -49.3 ps (SRAM clock 431.8 ps against a reference of 360.4 ps, 50 ps library hold)
    setup at SS +99.6 ps

A delay cell there needs about 61 ps at FF with the margin, which is about 120 ps at SS.
The SRAM's clock gate was the smallest size (its single sink counts as one register)
and took 111 ps at SS. It is now the largest (commit ``0e2d8f3``), which did not move
the SRAM's clock enough. The macro's enable is now tied high (commit ``dd5c98b``): the
gate passes an edge only in an access cycle and a write needs an access, so the macro
writes and reads in the same cycles. The slice bench passes its twelve runs with it,
and design review row R25 holds the reading of the change. The same structure remains
on the address pins (below).

Detailed routing and the SRAM pins
----------------------------------

Detailed routing stopped after about eight minutes, twice, on nine nets of the east
SRAM::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_east_sram.u_macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net east_sram_rdata\[27\] in worker of routeBox ( 869820 71820 ) ( 873810 75810 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_east_sram.sram_clk in worker of routeBox ( 869820 103740 ) ( 873810 107730 ).

The first run had 1,015 cells in the 6 um beside the east SRAM's pin edge, the first
1.2 um from it, so placement now keeps the rows up to 3.78 um off each pin edge free
(commits ``b1c0253`` and ``70f9bbf``). The second run, with that band, stopped the same way. Both SRAMs
carry the same 139 DRT-0419 warnings, since their pins' centres lie between M4
tracks, but only the east one fails. The pins are 24 nm squares inside the macro's M4
blockage. An M5 track crosses each of the mirrored east SRAM's pins (x 871.300 to
871.324 um, track at 871.308 um), while no M3 or M5 track crosses the west SRAM's
(x 19.136 to 19.160 um). The floorplan now moves the east SRAM 0.028 um east, so that
its pins stand at the west SRAM's phase of the 0.144 um track repeat.

The last column is the run with the east SRAM moved and the mend's bound in ps
(commits ``96bb34b`` to ``5be1c4f``).

==========================  ==================  ==================  ==================  ==================
Stage                       Before (40% ends)   Hold mend           Tied enable, band   East SRAM moved
==========================  ==================  ==================  ==================  ==================
Clock stage setup           -27.1 ps            -37.4 ps            -25.8 ps            -25.8 ps
Clock stage TNS             -1,199.8 ps         -3,955.2 ps         -2,734.2 ps         -3,123.8 ps
Clock stage hold            -49.5 ps (ce_in)    -35.0 ps (ce_in)    -23.8 ps (addr_in)  +1.1 ps
Global route setup          -38.3 ps            -38.1 ps            -45.9 ps            -71.5 ps
Global route TNS            -5,433.9 ps         -4,731.7 ps         -2,297.3 ps         -5,188.0 ps
Global route hold           -47.9 ps            -40.8 ps (ce_in)    -13.3 ps            +2.6 ps
Cells                       21,091              21,279              21,675              21,678
Cell area                   3,127.8 um2         3,145.8 um2         3,177.4 um2         3,174.7 um2
Mend cells, clock and route none                67 and 18           292 and 46          299 and 94
==========================  ==================  ==================  ==================  ==================

At global route of the third column the worst setup paths run from the slice's local
and north ports into tiles 6 and 7 (-45.9 ps), from ``west_in_flit[67]`` into the west
SRAM's address (-36.2 ps) and from ``east_in_flit[4]`` into the east gateway's lookup
registers (-29.8 ps). The mend found no pin with setup slack for the west SRAM's
``addr_in[1]``, ``[5]``, ``[6]`` and ``[7]`` and for the north link pins of tiles 5 to
7, where the same port feeds a short and a long path.

With the bound at 12 ps the mend closed hold at both stages, but at global route it cost
setup on the SRAMs' address pins::

    -71.5 ps  east_in_flit[67] -> ... -> hold_mend29712025 (HB1xp67_L) -> _21344_ (AO21) -> hold_mend513117 (HB1xp67_L) -> hold_mend8113193 (HB1xp67_R, 83.2 ps into 5.8 fF) -> u_east_sram.u_macro/addr_in[7]
    -64.9 ps  west_in_flit[68] -> u_west_sram.u_macro

Three rounds each put a cell on the same path, and at global route the mend checks a
new cell's setup before the incremental route has given its net any wire, so the
check passed cells whose real delay into the macro's pin was five times the table's
light-load figure. The mend's cell choice and check need the load's capacitance and a
check after the incremental route; this is open.

Detailed routing of the moved SRAM
----------------------------------

With the east SRAM moved, detailed routing (14 threads, commit ``5be1c4f``) passed the
point where the earlier runs had stopped, and no DRT-0255 came. It did not converge::

    [INFO DRT-0199]   Number of violations = 7932.    (first iteration)
    ... 1759, 1622, 247, 63, 45, 41, 41, 27, 27, 27, 25, 25, 23, 23, 23, 23, 51, 43

It was stopped in its nineteenth iteration, after 80 minutes, because the count had not
fallen for eleven iterations. The router writes its marker report only at the end, so
where the markers stood was not read. Both SRAMs' signal pins had stood midway between
two M4 tracks, since the SRAMs' top was level with the tiles' top (DRT-0419 on all 139
signal pins of each). A probe that opened the global-route database, moved both SRAMs
12 nm down and ran ``pin_access`` found no DRT-0419 left. The floorplan now lowers both
SRAMs onto the tracks (64.368 um), and the mend no longer puts a second cell behind a
first or a delay cell before a macro's pin (commit ``0cd28c5``).

The slice of commit ``0cd28c5`` was run again from its floorplan to global route, and
``pin_access`` there reported no DRT-0419. It was not routed in detail.

==========================  ======================  ======================
Stage                       East SRAM moved         SRAM pins on tracks
                            (``5be1c4f``)           (``0cd28c5``)
==========================  ======================  ======================
Clock stage setup, TNS      -25.8 ps, -3,123.8 ps   -31.6 ps, -3,218.2 ps
Clock stage hold            +1.1 ps                 -10.7 ps (SRAM address)
Global route setup, TNS     -71.5 ps, -5,188.0 ps   -59.8 ps, -4,308.5 ps
Global route hold           +2.6 ps                 -8.1 ps (SRAM address)
Cells, cell area            21,678, 3,174.7 um2     21,445, 3,159.9 um2
Mend cells, clock and route 299 and 94              151 and 10
==========================  ======================  ======================

Without second cells the mend leaves the SRAMs' address pins short of hold again, and
``repair_timing`` itself put a 140 ps ``HB4xp67`` on the west SRAM's ``addr_in[1]``
path. The worst setup paths are now a register of the strip into tile 5's
configuration pins (``tile_request_address[52]_reg``, -59.8 ps) and the slice's local
and south ports into tiles 5 to 7 (-36.5 to -40.7 ps). On the address pins, the short
path from the link's valid and the long path from its flit bits meet at one gate
before the pin, so neither a clock shift nor a delay cell at a pin with setup slack
separates them; that needs the gateway's same-cycle SRAM read to change, which the
architecture fixes and a review would have to accept.
