Eighth pass: the tiles clocked after the slice, the halo rails and the budgets read over the wires
==================================================================================================

The eighth pass rebuilds the slice on the seventh pass's routed tile, which is unchanged
(run record "Seventh pass: post-route repair on the new route, hold ECO, and a
wide-clone trial"). It takes on the slice's four open sign-off rows: setup on the local
ports, the VSS drop, and one M2 corner-spacing marker in the routing and DRC checks.
Two runs were made, each in a clean clone at a fixed commit with the previous pass's
build copied in, so that make reran only the stages whose inputs changed. Run A
(commit 9a2e064) rebuilt the slice from its power grid; run B (commit 30222f6) reran
it from the route check on run A's routed database.

Causes and fixes
----------------

**Local ports into the tiles.** At the seventh pass's sign-off, 51 of the 53 failing
endpoints ran from ``local_in_flit`` into tiles 3 to 7 (worst -8.574 ps), while every
path out of a tile kept at least +136 ps of setup at SS and every path into a tile kept
at least +41.8 ps of hold at FF. Sign-off derates the launching reference register late
and the tile's clock pin early, so the local inputs need about 17 ps more than the
tile's 550 ps budget gives them. The clock stage now aims the tiles' registers 25 ps
after the slice's own (``tile_clock_offset`` in ``flow/slice/clock_spine.tcl``), which
the delay step rounds to one buffer on the tile spine, and the trim counts the tiles
early by the same amount so that it keeps the offset::

    Clock spine: slice registers 659.3 ps, tile pins 400.5 to 403.4 ps plus 256.5 ps inside, aim 25.0 ps later, 1 delay buffers on the tile spine
    Clock spine: slice registers 659.3 ps, tile pins 423.6 to 426.5 ps plus 256.5 ps inside, aim 25.0 ps later, 0 delay buffers on the tile spine

**VSS drop.** The seventh pass's 14.1 mV lay along the one M1 rail at y 11.88 um, the
top rail of the strip under the tiles. Along that rail the drop rose linearly from the
channels to the middle of each tile's span (2.6 mV at x 30 um, 14.1 mV at x 64 um,
1.8 mV at x 135 um), while the rail one row lower stayed under 3 mV. The rail lies on
the edge of the tile grid's 1.08 um halo, where pdngen drops the core grid's M2 rail
and its vias: only 4 vias reached it over tile 0's span. The halo is now 0.54 um below
and above the tiles (``flow/slice/pdn.tcl``), which gives the rail 55 vias there. Both
rails at the halo's edges are VSS, which is why VDD (1.38%) was never hit.

**Port budgets in the flow's late stages.** Run A's sign-off missed setup by 3.607 ps on
12 port inputs into the east gateway where the trim's timer read +10.1 ps, and met hold
at FF by 5.385 ps on ``east_in_valid`` into the east SRAM where the trim read -1.8 ps.
The SDC sets each port budget from the mean register clock arrival that it measures
as it is read. The route check, trim and final stages read it before the extracted
wires, so the mean left out the clock wires and every input budget sat about 15 ps
early (sign-off's reference register was at 545.5 ps). These stages now read the
constraints after the parasitics. The tile's ECO reads them in the old order; the tile
meets sign-off and was not rebuilt, so that is left as it is.

**Trim margin.** The trim's data-path swaps now aim at 10 ps of setup on its own timer,
and its hold swaps keep setup at 8 ps or at what it was.

**M2 corner-spacing marker.** No stage was written for it. The marker was on a route
that the detailed router closed with 0 markers of its own, and neither run's new route
has it. A whole-die ``drt::check_drc`` of the seventh pass's detailed-route and final
databases gives 263 markers (Lef58EolKeepOut, metal spacing, corner spacing and
minimum width, many beside the SRAMs), against the router's 0 and sign-off's 1, so
that check cannot serve as a repair list as it stands. Why it differs was not read.

Stages
------

Wall times (eight threads, fourteen for the detailed route)::

    Run A: pdn 82 s, place 157 s, cts 266 s, global_route 948 s, detail_route 1,581 s,
           route_repair 46 s, trim 610 s, final 45 s
    Run B: route_repair 42 s, trim 420 s, final 47 s

Flow figures::

    Run A  cts:          setup WNS -21.0 ps, TNS -22.7 ps, hold WNS 4.6 ps
           global_route: setup WNS -24.1 ps, TNS -183.7 ps, hold WNS -11.8 ps, no overflow
           detail_route: 0 router markers, 0 nets breaking antenna rules, every net routed
           route_repair: setup -18.5 ps, hold -9.0 ps (constraints read before the wires)
           trim:         whole spine set dropped (setup -31.7 ps), 44 of 52 steps kept, spread 73.2 to 40.9 ps;
                         44 data-path swaps, setup -18.5 to 10.1 ps; hold -9.0 to -6.0 ps
    Run B  route_repair: setup -35.4 ps, hold 2.5 ps (constraints read after the wires)
           trim:         whole spine set dropped (setup -48.6 ps), 51 of 52 steps kept, spread 73.2 to 21.9 ps;
                         42 data-path swaps, setup -35.3 to -1.6 ps; hold 2.6 to 3.5 ps
           final:        setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 3.1 ps

In both runs the whole set of spine swaps cost setup and was dropped, and the trim took
them one at a time. The spread it leaves (21.9 ps in run B, 8.9 ps on the seventh pass)
shows in the flat skew below.

Sign-off
--------

==========================================  ==================  ==================  ==================
Slice sign-off                              Seventh pass        Run A               Run B
==========================================  ==================  ==================  ==================
Setup, func, SS                             -8.574 ps (53)      -3.607 ps (12)      +0.930 ps
Worst setup path                            local_in_flit into  east_in_flit into   west SRAM rd_out
                                            tile 5              east gateway        into slice register
Hold, func, FF                              +8.320 ps           +5.385 ps           +1.768 ps
VSS drop                                    2.0154%             1.0966%             1.0966%
VDD drop                                    1.3801%             1.3796%             1.3796%
Routing rule markers                        1                   0                   0
DRC markers judged                          1 (M2.S.6)          0                   0
Verdict                                     OPEN                FAIL (4 rows to     PASS
                                                                remove, 1 miss)
==========================================  ==================  ==================  ==================

Run A's and run B's first sign-off runs failed only on their pending rows, which had
nothing under them once the misses were gone, and on run A's setup miss. The rows were
removed (commit ``d6a11d0``) and run B's sign-off was run again with ``--record``, and
once more with ``--release`` into its own folder. The worst VSS drop is now at the east
SRAM (7.68 mV) and the worst VDD drop at the west SRAM (9.66 mV), as before::

    SIGNOFF PASS navelwort_slice: 29 passed; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF PASS navelwort_slice: 30 passed; not applicable: lock, frozen, antenna, faults

The tile's ``--release`` run was repeated on the unchanged tile in the same clone::

    SIGNOFF PASS router_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Worst paths of run B's sign-off (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the sign-off folder, lines cut)::

    Startpoint: u_west_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: gen_tile[0].west_in_flit_k[59]_reg
       25.4010  0.0859  0.0727  0.6100 ^ u_west_sram.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)
                0.0648  0.0040  0.6140 ^ u_west_sram.u_macro/clk (fakeram_256x64)
        3.0160  0.0081  0.2398  0.8538 v u_west_sram.u_macro/rd_out[8] (fakeram_256x64)
                0.0334  0.0007  1.5221 ^ gen_tile[0].west_in_flit_k[59]_reg/D (SDFHx1_ASAP7_75t_R)
                                0.0009   slack (MET)

    Startpoint: east_in_flit[70] (input port clocked by clk)
    Endpoint: u_east_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
                        0.0000  0.2977 v input external delay
                0.0131  0.0008  0.4277 ^ u_east_sram.u_macro/addr_in[5] (fakeram_256x64)
       25.4887  0.0386  0.0331  0.3639 ^ u_east_sram.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)
                0.0299  0.0040  0.3680 ^ u_east_sram.u_macro/clk (fakeram_256x64)
                        0.0500  0.4260   library hold time
                                0.0018   slack (MET)

Both ends of the slice's timing now sit on the SRAMs, whose views are typical only, so
both figures are estimates. The east SRAM is clocked 70 ps after the reference at FF
(0.3680 against 0.2977 ns), and its address inputs have no setup slack at SS for more
hold delay.

Project scripts
---------------

On run B's final netlists and parasitics (``make -k signoff-script-...`` in the clone):

==========================================  ==================  ==================
Script                                      Seventh pass        Eighth pass
==========================================  ==================  ==================
Flat timing, func setup at SS               -47.0 ps (128)      -24.6 ps (142)
Flat timing, capture hold at FF             -1.1 ps (2)         +2.6 ps
Flat timing, func hold at FF                +2.7 ps             +1.9 ps
Clock skew at SS / FF                       146.7 / 78.9 ps     148.2 / 83.2 ps
Idle power share (TT)                       18.50%              18.48%
Partial-load power share (TT)               43.25%              43.24%
Full load, standard cells (TT)              93.515 mW           93.493 mW
Scan shift of the final netlists            every chain         every chain
Slice's gated flops / SLVT share            98.87% / 2.78%      98.87% / 2.49%
==========================================  ==================  ==================

Every flat-timing miss is in tile 3, from the slice's config registers into the tile's
config and route-table registers. On the worst path
(``tile_request_wdata[99]_reg`` into ``gen_tile[3].u_tile/u_route_table.entry[155]_reg``)
the slice drives the tile's pin through a 123 ps hold buffer and an INVx2 at a
106.5 ps edge, and inside the tile the path runs through three hold-mend cells
(HB4xp67, HB2xp67 at a 280 ps edge, HB1xp67) that the tile added for its -60 ps
minimum input delay. The tile's views hold scalar values taken at an ideal edge, so the
slice's timing sees neither cost. The tiles' later clock took 22 ps off the miss.

The skew's ends were read from a dump of every register clock pin's late arrival at SS
(a copy of ``flow/checks/skew.tcl`` that prints each arrival, run outside the
repository). Nine ungated reset registers of the slice (``control_reset_n_reg``,
``config_reset_n_reg``, ``east_gateway_clock_force_reg`` and the gateways'
``rst_n_reg``, ``entry_rst_n_reg`` and ``arrival_rst_n_reg``) arrive at 464 to 478 ps;
the next register arrives at 513 ps, the earliest tile register at 519.5 ps and the
latest, the config bus's stage-7 return registers, at 589.6 ps. The clock stage delays
registers more than 55 ps ahead of the mean on its placement estimate and found none
(``0 registers more than 55.0 ps ahead``); routed, these nine lead by about 70 to 80 ps.
One delay buffer on each would bring the skew at SS to about 85 ps. Not yet tried,
since it needs the slice rebuilt from its clock stage.

Not done
--------

- No post-route stage for the slice reroutes nets; the corner-spacing marker went away
  with the new route, not by a fix.
- The tile's ECO still reads its constraints before its extracted wires.
- Flat timing, skew, power and the tile's utilization stay open in ``signoff/pending``
  with the figures above.
- The slice meets sign-off by less than 2 ps at each end, both on SRAM paths.
- A review of the tiles' later clock against the requirements and the plan found two
  faults (design review rows R31 and R32). R31 stays open: the tile's output delays on
  its links and local port should grow by the offset, so that the tile's own sign-off
  again covers the slice's output budgets, and the tile has not been rebuilt for it.
  The slice's sign-off shows every path out of a tile at +117.7 ps of setup at SS, and
  hold from the strip into the tiles at +93.1 ps at FF.
- A clean ``make signoff`` of commit ``30222f6`` as a whole was not run. The tile and the
  slice's synthesis, floorplan and power-grid inputs of run A are those of the seventh
  pass's clean rebuild; run A reran the slice from its power grid and run B from its
  route check, each stage in make's chain on committed files.
