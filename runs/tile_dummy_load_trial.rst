Tile clock tree without dummy loads (trial)
===========================================

The power record "Power by group on the final netlists" found 938 dummy loads
(``clkload`` cells) that the tree builder adds at the leaves of the clock trees to
balance its branches. They draw 1.563 mW in every run, idle included, where the
idle share misses its target by 4.64 mW. This trial asks what the loads buy the tile.

What was run
------------

The clock stage of the tile's fourth pass (``flow/tile/cts.tcl`` of commit
``e77e917``) was run again on that pass's placed database, copied to a scratch
folder, with one change: ``-dont_use_dummy_load`` added to
``clock_tree_synthesis``. The trial ran on four threads pinned to four processors,
where the pass itself runs eight, so the two runs differ in their thread count as
well. Both clock-stage databases were then timed at SS with ``report_power`` on
OpenSTA's default activity (clocks toggling every cycle, data inputs at 0.1), which
makes the clock group's figure a like-for-like comparison of the trees; the data
groups' figures are not a workload's. Neither run was routed.

Results
-------

From each run's ``summary.rpt`` of the clock stage and its ``report_power``::

    pass:   cells 28810, cell area 4568.3 um2, setup WNS -23.0 ps, TNS -1098.5 ps, hold -15.5 ps,
            clock at SS 247.0 to 284.8 ps, mean 271.1 ps, skew 37.8 ps
    trial:  cells 28634, cell area 4552.9 um2, setup WNS -22.2 ps, TNS -1093.1 ps, hold -15.7 ps,
            clock at SS 245.5 to 281.8 ps, mean 269.0 ps, skew 36.3 ps

    pass:   Clock  1.2537e-03 2.1359e-03 4.0017e-06 3.3936e-03  12.1%
    trial:  Clock  1.1170e-03 2.1032e-03 3.5767e-06 3.2238e-03  11.6%

================================  ===========  ===========
Tile at the clock stage           Pass         Trial
================================  ===========  ===========
Dummy loads                       99           0
Cells                             28,810       28,634
Skew at SS                        37.8 ps      36.3 ps
Skew at FF                        19.6 ps      18.1 ps
Setup WNS at SS                   -23.0 ps     -22.2 ps
Clock group power at SS           3.394 mW     3.224 mW
================================  ===========  ===========

Without the dummy loads the tile's tree is no worse balanced and no slower, and its
clock group draws 0.170 mW (5.0%) less at SS on this activity, about 1.36 mW over
the eight tiles. That is less than a third of what the idle share needs, so it is
one of the cuts, not the fix.

Not adopted in this pass: the trial came after the pass's clock stage had run, and
taking it needs the tile routed and signed off again. It is the first change for
the next tile pass, where its effect on the routed skew and on the measured idle
power is to be read. The slice's own trees (the remaining dummy loads) were not
tried.
