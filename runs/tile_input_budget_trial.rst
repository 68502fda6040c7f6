Tile, wider input budget and hold margin (trial)
===============================================

At the slice's global route the paths from the slice's south and local ports into the
tiles missed setup by up to 33.5 ps (run record "Slice hold mend and the SRAM pins").
Such a path has the slice port's 400 ps, the slice's input buffer (about 30 ps) and the
tile's own path behind its pin, and the slice's 5% derate acts on some 670 ps of clock
insertion where the tile's acts on 258 ps, which costs about 44 ps more between the
reference register's late arrival and the tile's early one. The tile's functional SDC
carries 30 ps of that (430 ps on the links, 530 ps on the local port). This trial gave
the tile the rest: 470 ps and 570 ps as maximum input delay, and -60 ps as minimum on
every link, local, configuration, reset and clock-force input (the hold margin of the
earlier trial, run record "Tile, hold margin at its inputs").

The third pass's RTL and scripts were run from synthesis to global route with only that
SDC change, in a copy of the flow (``build/tile_p4``, eight threads on seven processors).

==========================  ====================  ====================
Global route                Third pass            Trial
==========================  ====================  ====================
Setup WNS, TNS              -20.2 ps, -294.1 ps   -33.9 ps, -6,419.0 ps
Hold WNS                    +8.2 ps               -76.5 ps (TNS -3,342.7 ps)
Clock stage setup, hold     not recorded          -27.3 ps, -89.6 ps
Cell area, utilization      4,527.6 um2, 54.8%    4,607.0 um2, 55.7%
==========================  ====================  ====================

The trial fails on both sides at once. Hold repair put its delay cells on the input
trunks, ahead of both the short and the long branches, for example an ``HB4xp67`` of
121.8 ps at SS behind ``east_in_flit[4]``'s input buffer on the way to the first-stage
decode, which is the worst setup path (-33.9 ps). The hold it could not repair sits on
the local port's slot registers (``local_in_flit[67]`` to
``u_local_input.gen_vc[0].gen_slot[0].flit[67]_reg``, -76.5 ps), whose input buffer
also drives setup-critical decode logic. This is the same limit of ``repair_timing
-hold`` that the slice met, where a driver is buffered only when all of its loads that
miss hold have setup slack.

A second trial ran the clock stage and global route again with the slice's hold mend
(``flow/slice/hold_mend.tcl``) ahead of each hold repair in the tile's flow, and with one
delay cell serving all the failing loads of a net that the mend chooses. The mend took
six rounds at the clock stage and inserted 2,990 delay cells there and 492 at global
route.

==========================  ====================  ====================  ====================
Global route                Third pass            Trial                 Trial with the mend
==========================  ====================  ====================  ====================
Setup WNS, TNS              -20.2 ps, -294.1 ps   -33.9 ps, -6,419.0 ps -27.2 ps, -1,386.5 ps
Hold WNS                    +8.2 ps               -76.5 ps              +3.3 ps
Clock stage setup, hold     not recorded          -27.3 ps, -89.6 ps    -26.0 ps, +5.9 ps
Cells, utilization          27,933, 54.8%         28,675, 55.7%         30,291, 56.3%
==========================  ====================  ====================  ====================

With the mend the wider budget and the hold margin cost 7 ps of setup at global route
against the third pass, on the local and west inputs into the first-stage decode
(``local_in_flit[0]`` to ``u_local_input.gen_vc[4].gen_slot[1].turn_reg``, -27.2 ps),
and 1.5 points of utilization. Neither trial was routed, and neither is adopted: the
tile pass that takes the budget needs the mend in the committed tile flow, a route and
its ECO, and new views, ahead of a new slice.

Third trial, routed
-------------------

A third trial took the same SDC change and a revised mend: the mend file moved to
``flow/common/hold_mend.tcl`` (so that both levels source one file), its chosen pins of
one net share one cell, a pin behind a cell of an earlier round enlarges that cell
where setup allows, a second cell goes in series only behind the largest delay cell,
none goes in front of a macro, and a cell made smaller for setup is not enlarged again.
The first form of the revision put no second cell in series at all, which left slot
registers behind an ``HB4xp67`` at -18.3 ps of hold at the clock stage; that run was
stopped at global route and the stage run again. The trial reused the second trial's
synthesis, floorplan and placement, whose inputs it did not change (their stamps
matched), and ran the clock stage, global route and detailed routing on eight threads
on seven processors. These flow changes are not committed: the tile of this repository
is still the signed-off third pass.

==========================  ====================  ====================
Stage                       Second trial          Third trial
==========================  ====================  ====================
Clock stage setup, hold     -26.0 ps, +5.9 ps     -26.5 ps, -18.3 ps (TNS -18.7 ps)
Global route setup, TNS     -27.2 ps, -1,386.5 ps -22.7 ps, -923.4 ps
Global route hold           +3.3 ps               +1.9 ps
Cells, utilization          30,291, 56.3%         29,097, 55.5%
Mend cells, clock stage     2,990                 2,110
Mend cells, global route    492                   196
Detailed route              not run               0 markers, 3,038 s
Extracted setup, hold       not run               -34.7 ps, -0.4 ps
==========================  ====================  ====================

The post-route repair, which routes the tile again on its extracted parasitics, was
started and stopped after a few minutes to free the processors for the slice's
sign-off; it has not been run on this trial. At -34.7 ps the routed trial is 11 ps
further from closure than the third pass was at the same point (-23.9 ps before its
repair, run record "Tile, third pass").
