Tile, fourth pass, and the slice on it to global route
======================================================

The tile was built again from synthesis with the input budgets of commit
``6a061dc`` (470 ps on the link inputs and 570 ps on the local port, -60 ps as
minimum input delay on every input), by ``make signoff`` started at commit
``e77e917`` on a machine with an empty build folder, eight threads pinned to eight
processors. The threshold-swap ECO of commit ``072382d`` ran in place of the
earlier form (the same procedure, moved to ``flow/common/vt_eco.tcl``).

Tile stages
-----------

From the make log (stage wall times on this machine)::

    tile-place: done in 189 s        setup WNS -0.5 ps, hold WNS -48.0 ps, utilization 51.6%
    tile-cts: done in 314 s          setup WNS -23.0 ps, TNS -1098.5 ps, hold -15.5 ps, skew 37.8 ps at SS
    tile-global-route: done in 302 s setup WNS -33.2 ps, TNS -3565.8 ps, hold 8.8 ps, no overflow
    tile-detail-route: done in 1099 s  0 router markers, 0 antenna faults
    Route: setup -41.4 ps and hold 3.2 ps on the extracted routes, repairing
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed
    ECO: 34 cells swapped, setup -23.2 to -23.2 ps, hold 2.7 to 2.7 ps
    final: cells 29160, 20.7% SLVT, utilization 55.7%, setup WNS -23.2 ps, TNS -305.1 ps,
           hold 2.7 ps, clock at SS 232.0 to 282.1 ps, mean 258.4 ps, skew 50.1 ps

``signoff-tile-flow`` took 4,045 s including the three timing views.

The worst path at the final stage is ``local_in_flit[2]`` into
``u_local_input.gen_vc[1].gen_slot[0].code[1]_reg``: the input arrives at 833.6 ps
(570 ps after the registers' mean clock on the late side), the decode takes 325 ps
through cells that are all SLVT already, and the capture register's clock comes at
214.8 ps on the early side, about 32 ps before the mean. The ECO's threshold swaps
therefore gained nothing on the worst path. The failing endpoints are the local
port's first-stage decode registers; the 40 ps added to the local budget for the
slice came out of this path.

Sign-off
--------

``signoff run signoff/router_tile.toml -j 4 --record`` (1,301 s)::

    fail slew/func/SS: 29 pins over; worst u_route_table.entry[454]_reg/D 0.371 ns (at most 0.32)
    fail capacitance/func/FF: 1 pins over; worst hold_mend12812774/Y 23.2 fF (at most 23.04)
    fail setup/func/SS: -0.018317 ns, local_in_flit[2] to u_local_input.gen_vc[1].gen_slot[0].code[1]_reg/D;
         22 of 12632 endpoints miss, by 0.1739 ns in all
    fail output_setup/func/SS: -0.004356 ns, scan_lockup_3/Q to scan_out[3]
    fail hold/func/FF: -0.001627 ns, local_in_flit[67] to u_local_input.write_pointer[0][1]_reg/D
    SIGNOFF FAIL router_tile (not signed off): 25 passed; failed: slack, electrical

``make metric-shares`` on the final database: 99.97% of flops gated, 20.68% SLVT,
and ``Shares: FAIL utilization 55.72% is over the 54% target``. The scan shift of
the final netlist flushes all eight chains (``metric-scan-tile``, 58 s).

The fourth pass is therefore worse than the third at the tile: the larger input
budgets move the slice's port misses into the tile's local decode, the hold mend's
delay cells add area (utilization 55.72%) and one of them drives 0.2 fF over its
limit, and the route table's entry registers see 0.371 ns slew, which the third
pass did not show. These are listed in ``signoff/pending``.

Slice on the fourth-pass tile
-----------------------------

The slice reached its clock stage on these views (placement setup +40.0 ps, hold
+9.1 ps; clock stage setup -15.8 ps, TNS -512.8 ps, hold +3.0 ps, 234.8 s) and
stopped at global routing on overflow::

    M6              469305         41521            8.85%             1 /  0 / 1018
    [ERROR GRT-0116] Global routing finished with congestion.

    violation type: Horizontal congestion
        comment: capacity:21 usage:99 overflow:78
        bbox = (308.3700, 10.2600) - (308.9400, 10.8300)

The congestion report names one gcell, in the south strip under tile 2 (the tiles
start at y = 12.96 um), with 99 tracks of demand against 21 on M6. The same slice
changes on the third-pass tile's views routed globally without overflow (run record
"Slice spines under a spacing rule, trimmed after routing"). The cause was not
read before this record was written; the next candidates are the spine nets'
routing rule (triple spacing on M4 to M7), which that gcell's spine crossing would
take on M6, and the M7 straps' vias of the denser M8/M9 grid. Not run on this pass:
the slice's detailed route, trim, final stage, sign-off and scripts, and the
hand-off views.
