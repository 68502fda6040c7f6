Slice routing, second pass
==========================

The slice was placed again on the second-pass tile's layout view (its M6 supply
pins moved), given the clock spines of run record "Slice clock spines", and routed
to GDS with the scripts of commits ``f67a7ad`` and ``0c829f1``. The stages ran one
by one with the environment of ``mk/slice.mk``: placement with the placed tile's
timing views and that LEF, the clock stage and global route with the views of the
tile's clock-tree stage, and the final stage, GDS and views with the routed tile's
abstract. A clean ``make signoff`` runs every stage on the routed tile's views.

Global route
------------

M2 and M3 now keep half and 40% of their capacity free (the other layers 25%),
since the first pass's detailed route crowded there. The router needed seven extra
iterations and then ended without overflow::

    Total          3505584        460906           13.15%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 311334 um
    stage global_route: 21333 standard cells, 3163.5 um2 (taps, fill and macros excluded)
    setup WNS -94.8 ps, TNS -7474.3 ps, hold WNS -74.8 ps

The first pass ended this stage at -171.0 ps (TNS -39,901.3 ps).

Two repair stops on this way, both fixed in the scripts: repair_design could not
buffer nets into cells marked don't-touch (``RSZ-3006`` on a clock gate's enable,
then on ``u_cfg_clock_mux.u_select/B1``), so only buffers stay don't-touch.

Detailed route
--------------

Six threads, from 22:11 to 00:40 (``cpu time = 10:10:22, elapsed time = 02:23:27``).
Markers after each iteration::

    10011 2933 2138 480 167 133 107 101 90 60 32 14 8 8 1 1 8 8 8 0
    Route: 0 router markers, 0 nets breaking antenna rules, every net routed

The first pass stood at 10,149 markers at 90% of the first iteration after 48
minutes on four threads, and was stopped. The stage's script then stopped on a
line of its own after saving the database (``invalid command name "}"``): the file
had been rewritten on disk while the run read it, with the same content. The saved
database is the routed one.

Final
-----

::

    stage final: 21333 standard cells, 3163.5 um2 (taps, fill and macros excluded)
    setup WNS -77.5 ps, TNS -4013.2 ps, hold WNS -71.4 ps
    Stream: cell fakeram_256x64 is left empty, since the kit ships no layout of it
    Stream: wrote build/navelwort_slice/final/navelwort_slice.gds with 221 cells

The worst setup paths at the flow's own extraction run from ``east_in_flit`` into
the east gateway's lookup registers and clock-gate enables (-77.5 ps); the worst
hold paths from ``west_in_flit`` into the west gateway's slots (-71.4 ps) and from
``east_in_valid`` into the east SRAM (-70.3 ps). The end registers are clocked
later than the slice's mean, against which the port budgets count. The flow's
electrical report shows the test-mode select net of the register-port clock mux
at 1,143 ps of slew against 320 ps: a static net in functional mode, left
unrepaired.

The LEF and the Liberty views at SS, TT and FF were written, each corner in a
session of its own. The routed slice's picture is ``pictures/navelwort_slice_routed.png``.
