Tile, clock gates cut by enable slack (trial)
=============================================

The power record on the final netlists found the idle floor in the clock tree up to
the gates, whose sinks are mostly gate clock pins (2.19 fF against 0.48 fF for a
flop's) and 938 dummy loads (run record "Power by group on the final netlists").
This trial took the third pass's placed tile (run record "Tile, third pass") through
the clock stage and global route again, in ``build/tile_exp`` on three threads, with
two changes to a copy of the flow scripts:

- a gate whose enable has at least 150 ps of setup slack before the tree is cut into
  clones of at most 32 registers within 25 um, instead of 16 within 20 um;
- the tree builder adds no dummy loads (``clock_tree_synthesis -dont_use_dummy_load``).

Before the tree, 252 of the 256 gates had that much slack::

    Clock gates: split 64 gates into 141 more clones, 252 gates cut at 32 registers and 25 um

Clock stage
-----------

==========================  ====================  ====================
Figure                      Third pass            Trial
==========================  ====================  ====================
Clock gates                 542                   397
Tree buffers                161                   116
Dummy loads                 115                   0
Setup WNS, TNS              -23.7 ps, -852.7 ps   -13.9 ps, -321.7 ps
Hold WNS                    -36.5 ps              +5.5 ps
Skew at SS, at FF           36.7 ps, 20.6 ps      55.0 ps, 24.8 ps
Cell area, utilization      4,507.5 um2, 54.5%    4,476.0 um2, 54.2%
==========================  ====================  ====================

Global route, no overflow in either:

==========================  ====================  ====================
Figure                      Third pass            Trial
==========================  ====================  ====================
Setup WNS, TNS              -20.2 ps, -294.1 ps   -14.6 ps, -368.7 ps
Hold WNS                    +8.2 ps               +0.3 ps
Skew at SS, at FF           34.4 ps, 17.4 ps      62.6 ps, 31.7 ps
Cell area, utilization      4,527.6 um2, 54.8%    4,497.5 um2, 54.4%
==========================  ====================  ====================

The counts come from the two clock-stage databases. Before hold repair the trial
had 4,702 endpoints with hold misses (4,386 in the third pass), which repair
mended. Fewer and larger gates leave the gated registers a little later behind
their gates, which the link inputs into the slots, the third pass's worst paths,
gain from, while skew doubles and hold margins shrink. The 62.6 ps of skew at SS
are inside the tile and add to the slice's spread, against the slice's 100 ps.

What it would save was not measured: the tile's power needs a routed slice and the
bench's activity on both final netlists. A rough scaling of the tiles' tree power
(13.56 mW in the landed design) by the counts above, with the dummy loads' 1.56 mW
taken out, gives an idle figure near 14 mW against 18.64 mW, an estimate only.
