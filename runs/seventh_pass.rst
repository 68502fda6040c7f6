Seventh pass: post-route repair on the new route, hold ECO, and a wide-clone trial
===================================================================================

This record holds two trials on copies of the sixth pass's routed tile (run record
"Sixth pass: the tile at a 550 ps local budget and the slice on it"), each run with the
tile flow's scripts at four threads in a build folder of its own, and the clean rebuild
that followed them (section "Clean rebuild" below).

Trial T0: post-route repair timed on the new route, and a hold ECO
-------------------------------------------------------------------

Cause read in the sixth pass's log: the post-route repair drops every wire, routes
globally again and repairs, but it never estimated parasitics from that route, so the
resizer timed every net by wire load models (``[WARNING EST-0027] no estimated
parasitics. Using wire load models.``). Its swaps then took setup from -25.3 to
-141.4 ps, and the ECO had to win it all back.

Fixes tried (now committed in ``flow/tile/route_repair.tcl``, ``flow/common/vt_eco.tcl``
and ``flow/tile/eco.tcl``):

- ``estimate_parasitics -global_routing`` after the repair's global route;
- after the ECO's setup rounds, ``vt_eco::run_hold``: cells on the failing hold paths go
  to the next slower threshold flavour, each swap kept only if worst or total hold slack
  gains and worst setup stays no worse than before (or than zero);
- the setup rounds also take the capturing register of each failing path as a
  candidate, since a faster flavour has a shorter setup time. Whether this changed any
  swap in T0 was not read from the log before the machine was replaced; the worst
  path's capturing register stayed an RVT ``SDFHx1``.

Results, from the stage logs of the trial (sixth pass's detailed route as input):

==========================================  ==================  ==================
Tile                                        Sixth pass          T0
==========================================  ==================  ==================
Setup after the repair, GR estimates        not estimated       -11.0 ps
Setup after the repair, extracted           -141.4 ps           -17.4 ps
Hold after the repair, extracted            3.3 ps              -2.5 ps
Route repair wall time                      1,414 s (8 thr.)    2,854 s (4 thr.)
ECO setup rounds                            -3.3 ps, 51 swaps   -1.8 ps, 40 swaps
ECO hold rounds                             not run             -2.5 to +2.8 ps, 4 swaps
Final setup WNS / TNS (flow's timer)        -3.3 / -6.0 ps      -1.8 / -1.8 ps
Final hold                                  3.4 ps              2.8 ps
Cells                                       28,946              28,836
SLVT share                                  20.7%               20.6%
Cell area                                   4,583.7 um2         4,572.4 um2
Utilization                                 55.5%               55.3%
Register clock skew at SS                   46.7 ps             47.0 ps
==========================================  ==================  ==================

The worst path is unchanged in kind: ``local_in_flit[0]`` to
``u_local_input.gen_vc[1].gen_slot[0].code[1]_reg``, the local port's first-stage
decode behind the route-table lookup, every data cell already SLVT. Its capturing
register is clocked at 211.1 ps against the 256.2 ps from which the port budget counts
(the register nearest the mean clock arrival), so the path loses about 45 ps to the
tree. Threshold swaps cannot recover that; a later clock on those registers, or a
shorter lookup, can. Sign-off was not run on T0, since the machine that held it was
replaced before the tile's views were written.

Trial T1: wider clock-gate clones (not kept)
--------------------------------------------

Each clock gate's clock pin loads the always-running tree about four times as much as a
flop's, so fewer, larger clones lower the idle floor. Rule tried: where a gate's enable
has at least 150 ps of setup slack before the tree, its clones take up to 32 registers
within 25 um, instead of 16 within 20 um. 248 of the tile's 256 gate groups qualified,
and the tile had 403 gates instead of 546. The change was a patch to the clone split and
the tile's clock stage; it was not committed.

=====================================  ==================  ==================
Tile                                   Sixth pass / T0     T1
=====================================  ==================  ==================
Clock gates                            546                 403
Clock stage: setup WNS                 -22.0 ps            -22.8 ps
Clock stage: register skew at SS       36.3 ps             54.9 ps
Global route: setup WNS / TNS          -22.8 / -2,811 ps   -23.3 / -2,142 ps
Global route: register skew at SS      not recorded        57.9 ps
Extracted after detailed route         -25.3 ps            -28.1 ps, 46 slew misses
After route repair                     -17.4 ps (T0)       -14.2 ps, hold 5.9 ps
Final setup WNS / TNS                  -1.8 / -1.8 ps (T0) -14.2 / -118.9 ps
Register clock skew at SS (final)      47.0 ps (T0)        56.5 ps
Utilization                            55.3% (T0)          55.0%
Clock group power at TT (see below)    5.131 mW            4.564 mW (-11%)
=====================================  ==================  ==================

The clock group figures come from ``report_power`` at TT with every clock toggling, on
each trial's final database and extracted parasitics (a scratch script, not kept):
internal power 1.537 to 1.183 mW and switching power 3.594 to 3.381 mW per tile. Over
eight tiles that would take about 4 mW off the slice's idle power, an estimate only:
the slice was not built on T1.

T1's ECO could not improve on -14.2 ps. The worst path is again the local port's
lookup, ``local_in_flit[1]`` into a slot's code register, now captured at 208.1 ps
against a reference of 272.7 ps: the larger clones have a wider spread of gate delays,
which raises the mean arrival from which the port budget counts, while the lookup's code
registers stay on small, early clones. The rule was not kept. A design review of it
(rows R26 to R30 of the design review) reached the same cause from the plan alone.

Clean rebuild
-------------

The machine that held T0 and T1 was replaced, and every build result with it. The
project was rebuilt with ``make signoff`` from an empty build folder; its results are
recorded below once the run has ended.
