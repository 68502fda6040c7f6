Slice on the routed third tile pass, to global route
====================================================

The slice was rebuilt in ``build/navelwort_slice`` from its synthesized netlist (RTL of
commit ``42a2984``) with the abstract views of the routed third-pass tile
(``make tile-abstract``, one corner a session), by ``make slice-final slice-abstract
SLICE_CPUS=7-14`` on eight threads. Floorplan, power grid and placement ran once; the
clock stage and global route ran several times as the fixes below went in. Detailed
routing did not finish, so no figure here is a sign-off figure.

Register-port clock select
--------------------------

At global route of the earlier judge run the select of ``u_cfg_clock_mux`` stood at the
west end, 415 um from its clock and test pins in the middle of the south edge, with a
select slew of 1,085 ps. Placement had put it beside the core clock select. A probe of
the clock stage, printing its location after every command, showed the tree builder
moving it, as the root driver of the ``cfg_tree_clk`` tree, towards its sinks::

    PROBE line 64: 437670 1350
    PROBE line 72: 25110 4320

The select and its inverter are now ``FIRM`` while ``clock_tree_synthesis`` runs (commit
``7685772``), and a second probe showed them staying at x = 437.67 um. The select's
pins no longer appear in the clock stage's electrical report, which had listed
``u_cfg_clock_mux.u_select/A2`` at 1,321 ps and ``B1`` at 1,263 ps before. The worst
slews left at the clock stage are the west gateway's entry gate enables at 440 ps.

The register-port tree is balanced to the core registers from the middle::

    Clock spine: slice registers 694.9 ps, tile pins 422.3 to 425.2 ps plus 258.1 ps inside, 0 delay buffers on the tile spine
    Clock spine: cfg_tree_clk registers at 385.7 ps against the core's 694.9 ps, 8 delay buffers
    Clock spine: cfg_tree_clk_balance17_ registers at 635.6 ps against the core's 694.9 ps, 2 delay buffers

The register-port paths from the reset register, the judge run's worst (-92.1 ps), are
met at global route (+36.7 ps to ``s_axi_bresp[1]_reg``).

Timing
------

======================  ==============================  ==============================
Stage                   Judge run (clock-stage views)   This run (routed tile's views)
======================  ==============================  ==============================
Placement               setup +10.8 ps, hold +10.2 ps   setup +9.0 ps, hold +9.7 ps
Clock stage             setup -85.8 ps, hold -30.0 ps   setup -43.4 ps (TNS -5,464 ps),
                                                        hold +2.6 ps
Global route, before    not recorded                    setup -70.2 ps (TNS -8,592 ps),
repair                                                  hold -16.0 ps, no overflow
Global route            setup -92.1 ps, hold -26.9 ps   see below
======================  ==============================  ==============================

Hold repair on the link inputs now works: the global-route stage's repair took hold from
-16.0 ps to -0.7 ps (``gen_tile[7].u_tile/north_in_flit[3]``) with six resized cells and
no buffer. Setup repair runs on one endpoint only (``-repair_tns 0``) and left -49.4 ps.

The worst setup paths at global route are of two kinds:

- the west gateway's clock-gate enables (-73.2 ps at ``_22072_/ENA``). The path starts at
  ``u_west_gateway.entry_valid[12]_reg``, whose ``SDFHx1`` drives 23.2 fF with a 372 ps
  edge (235 ps of delay), through 13 stages, to a gate clocked 154 ps before the launching
  register (549.5 against 703.2 ps);
- link inputs into the tiles (-69.3 ps, ``south_in_flit[144]`` into tile 2), where the
  tile's pin is clocked at 390.1 ps and its registers at about 648 ps (258.1 ps inside),
  against the 742.5 ps mean arrival that the port budget counts from. The clock stage had
  balanced the tiles' registers to within 10 ps at SS on placement estimates; on the
  global routes the tile spine came out 32 ps earlier and the slice's registers 47 ps
  later.

Balancing the tile spine again at global route would mend setup at SS and cost hold at
FF, because the two paths scale differently between the corners: the tile spine's
100 um stages of ``BUFx16f`` take 73 ps at SS and 55 ps at FF, while the core path to
the slice's registers (spine, local tree, gates and delay chains) takes 752 ps at SS
and 377 ps at FF. The tile's input window (setup time 257 ps at SS, hold time up to
82 ps at FF in its Liberty) leaves no room for both. Two fixes stand open: hold margin
at the tile's inputs (a negative minimum input delay in the tile's constraints), so that
the slice can balance at SS, or a tile spine whose delay scales like the core path.

Global route after repair, and the failed detailed route
--------------------------------------------------------

With the routed tile's views, the incremental global route after repair ran on one
thread in FastRoute's maze stage for more than 20 minutes twice without ending (gdb:
``GlobalRouter::endIncremental`` in ``updateDirtyRoutes`` and ``mazeRouteMSMD``); the
judge run's whole stage had taken 882 s. Two changes were tried and withdrawn:

- a second ``repair_design`` after setup and hold repair changed nothing (its table ended
  at 0 resized, 0 buffers) and was not the cause of the slow route;
- a full ``global_route`` in place of the incremental one, in the same session, rerouted
  nothing: over a thousand ``EST-0026`` warnings of missing routes followed, and detailed
  routing stopped in its first pass on the east SRAM's pins::

      [ERROR DRT-0255] Maze Route cannot find path of net east_sram_rdata\[0\] in worker of routeBox ( 861840 63840 ) ( 865830 67830 ).

  A fresh session's full route of the repaired slice (pin access, then ``global_route``)
  ended with overflow::

      M6              449710         47602           10.59%             2 /  0 / 2050
      [ERROR GRT-0116] Global routing finished with congestion.

The repaired slice has 1,030 more nets than before repair and 6% more wire. A second
fresh route with ``-allow_congestion`` and a congestion report (``build/slice_e2``,
11.5 minutes) left 33 global cells with one track too many, all of them horizontal and
all at the west end, between x = 2.85 and 5.70 um and y = 76.95 and 94.05 um::

    violation type: Horizontal congestion
        srcs: net:_01878_ ... net:u_config_bus.west_request_wdata\[11\] ... net:net12062
        comment: capacity:21 usage:22 overflow:1
        bbox = (3.4200, 86.0700) - (3.9900, 86.6400) on Layer -

That is the 12.4 um column between the die's west edge, where the 156 west link pins
stand, and the west SRAM's pin edge at x = 13.52 um, which holds the west gateway, the
register port and the configuration engine's west end and takes every SRAM and link
net. The floorplan sizes each end from its cells at 50% utilization and keeps at least
8.64 um of rows in front of the SRAM pins; the locked 100,000 um2 leaves about 25 um of
width (the die is 878.04 um wide at 110.70 um), which would widen both end columns by
half. The incremental route is back (commit
``2327eee``). Its third run on this pass was still in the incremental route after 47
minutes, and was stopped with the session.

Ends sized at 40% utilization
-----------------------------

The floorplan script sizes each end from its cells; at 40% in place of 50% utilization
(a copy of the flow, ``make slice-global-route SLICE_DIR=build/slice_wide``, eight
threads) the ends grow by 5.6 and 3.9 um::

    Floorplan: west end 1002.5 um2 of cells needs 38.56 um, set 38.880 um
    Floorplan: east end 894.6 um2 of cells needs 35.70 um, set 35.856 um
    Floorplan: die 887.544 x 110.700 um, tile pitch 102.384 um, tiles from x 40.176 at y 12.960

which is 98,251 um2 against the locked 100,000 um2. The first global route took 31 s with
five extra iterations, and the whole global-route stage, the incremental route after
repair included, ended in 815 s with no overflow.

======================  ==============================  ==============================
Stage                   Ends at 50%                     Ends at 40%
======================  ==============================  ==============================
Placement               setup +9.0 ps, hold +9.7 ps     setup +41.5 ps, hold +10.0 ps
Clock stage             setup -43.4 ps, hold +2.6 ps    setup -27.1 ps (TNS -1,200 ps),
                                                        hold -49.5 ps
Global route            incremental route did not end   setup -38.0 ps (TNS -4,433 ps),
                        (full route: overflow)          hold -49.3 ps, no overflow,
                                                        no slew or load violation
======================  ==============================  ==============================

The worst setup paths are the west link inputs into the gateway's lookup registers and
the west SRAM's clock gate (-38.0 and -33.6 ps), then the south links into the tiles
(-33.5 ps). Hold is held back by the west SRAM's ``ce_in`` (-54.3 ps before repair and
after, ``RSZ-0064``), whose path starts at a west link input. The slice was not routed
in detail on this floorplan.

Trial: setup repair on every endpoint
-------------------------------------

The clock stage with ``repair_timing -repair_tns 100`` in place of ``0`` (a copy of the
flow, ``build/slice_exp2``) ended at setup -38.7 ps (TNS -4,270 ps) and hold -16.5 ps,
against -43.4 ps, -5,464 ps and +2.6 ps. Its global route used the withdrawn full route
and is not recorded.

Not run
-------

Detailed routing, the final stage, the slice's sign-off run, flat timing, skew, power
and the scan shift of the two final netlists were not run on this pass.
