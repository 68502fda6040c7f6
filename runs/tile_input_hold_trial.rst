Tile, hold margin at its inputs (trial)
=======================================

On the slice's global routes the tiles' registers were clocked 94 ps ahead of the
slice's at SS, and their link inputs missed setup by up to 69.3 ps (run record "Slice on
the routed third tile pass, to global route"). Delaying the tile spine to mend that
would move the tiles' registers later at FF too, by about half as much, where the
tile's Liberty asks for up to 82 ps of hold at its input pins. This trial gives the tile
itself the hold margin: its functional constraints take a minimum input delay of -60 ps
in place of 0 on every link, local, configuration, reset and clock-force input, so that
its own hold repair puts the delay inside the tile. The locked budget allows it, since
the SDC's minimum may be at most 0.

The third pass's placed tile was taken through the clock stage and global route in a
copy of the flow (``build/tile_hold_exp``, six threads), with only that change.

==========================  ====================  ====================
Global route                Third pass            Trial
==========================  ====================  ====================
Setup WNS, TNS              -20.2 ps, -294.1 ps   -16.3 ps, -623.1 ps
Hold WNS                    +8.2 ps               +0.9 ps
Cell area, utilization      4,527.6 um2, 54.8%    4,574.3 um2, 55.3%
Cells                       27,933                28,397
Skew at SS, at FF           34.4 ps, 17.4 ps      33.6 ps, 16.7 ps
Mean register clock, SS     281.4 ps              281.5 ps
==========================  ====================  ====================

The clock stage ended at hold -96.3 ps (TNS -317.0 ps), which the global-route stage's
repair mended, as in the third pass. The margin costs about 47 um2 (1%) of cells and
half a point of utilization, with no overflow. The trial was not routed in detail, its
views were not written, and the slice was not run on them, so whether the 60 ps covers
the slice's balance at both corners is not shown.
