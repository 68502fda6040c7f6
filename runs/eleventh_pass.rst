Eleventh pass: hold in the scan modes, the lockup latches' clock and the gateway arbiter's order
================================================================================================

Two clean runs of ``make signoff`` at commit ``015e56d`` on other machines failed the
slice's sign-off on items that ``signoff/pending`` did not list::

    navelwort_slice:slack:hold/shift/FF: -0.001053 ns (at least 0), core_rdata[3]_reg/QN to s_axi_rdata[3]_reg/D;
      2 of 11321 endpoints miss, by 0.002103 ns in all
    navelwort_slice:slack:hold/capture/FF: -0.001053 ns (at least 0), core_rdata[3]_reg/QN to s_axi_rdata[3]_reg/D;
      2 of 11321 endpoints miss, by 0.002103 ns in all
    navelwort_slice:clocks:port_skew/func/SS/clk: 0.050712 ns (at most 0.05), gen_scan_lockup[0].u_latch/CLK at 0.5934,
      mean 0.5427; 8 of 1691 port registers over

and a one-line change of the gateway's arbiter passed every test of ``make check``. This
pass adds the missing test, times the slice's hold in the scan modes, and brings the
lockup latches' clock earlier. No RTL changed.

The gateway arbiter's order
---------------------------

With ``arbiter_mask <= mask_after_grant;`` removed from ``rtl/top/boundary_gateway.sv``,
the gateway's VC arbiter toward the end tile keeps its pointer at 0 and serves the
lowest tenant first, where the interface specification ("Gateway check") asks for a
T:1 round robin from the VC after the last grant. No earlier test made two of a
gateway's VCs eligible in one cycle, since the link, the lookups and the credits all
bring one flit a cycle.

The new test ``gateway_arbiter`` (commit ``91b3faf``) holds the end tile's north link,
fills the end tile's west input with two heads of every tenant and the gateway with two
flits of every tenant bound for the next tile's local port, and then writes the end
tile's row register so that every held head turns south into the exit mask and is
dropped in the same cycle. Every VC of the gateway then gets its credits back at once,
and the next tile's local link shows the grant order. The test checks the order from
the VC after the last grant, that the ten flits leave in ten consecutive cycles, and the
end tiles' drop counters. It runs four rounds (last grant to tenants 2 and 4 at the
west gateway, 0 and 3 at the east), at the end of the ``contention`` run, because the
sign-off command allows twelve runs, and alone with ``+test=gateway_arbiter``. It adds
2,362 cycles to the ``contention`` run (21,185 cycles).

On the design, ``signoff run signoff/navelwort_slice.toml --only bench`` gave
``PASS bench 17 of 17 items passed``, with ``tenants 3 4 0 1 2 3 4 0 1 2 left by
local[1]_out in 10 cycles`` in the first round. With the line removed, in a scratch
clone::

    fail run/test=contention: BENCH FAIL west gateway, last grant to tenant 2: flit 0 of the burst at
      local[1]_out is of tenant 0, expected 3 by round robin (order 0 0 1 1 2 2 3 3 4 4)

and every round failed when run alone. ``--only bench,coverage,mutants`` then passed
(coverage 727 of 727 lines and 264 of 264 branches, mutants 26 of 30 and 20 of 20). The
sign-off command's own draw of mutants does not hold this one, so its four survivors
(9, 13, 16 and 21) are unchanged. The test does not check the pointer's reset value,
since making several VCs eligible needs earlier grants, and it leaves out a verdict that
arrives in the cycle of a contested grant.

Run A: a clean build at commit ``015e56d``
------------------------------------------

``make signoff`` in a clean clone of ``015e56d`` on this machine. The tile took 5,677 s
to its views and passed sign-off (``SIGNOFF PASS router_tile: 26 passed``, 1,370 s):
setup +2.126 ps, hold +3.549 ps, port skew 43.325 ps, power 10.805 mW. These differ
from the tenth pass's run B (+1.42 ps, +2.956 ps), and its skew ECO made 7 clock delay
cells and 6 scan hold cells where run B had 16 and 19, so the tile flow again gave
another tile from the same files. The slice took 13, 72, 98, 199, 683, 1,549, 39, 347
and 41 s from floorplan to final. The run was stopped before the slice's full sign-off
run; ``signoff run --only slack,clocks`` on its final database gave::

    PASS  slack        54 of 54 items passed, 78 s
    PASS  clocks       18 of 18 items passed, 688 s

with hold +4.482 ps at FF in func and +5.037 ps at FF in shift and capture, both from
``west_in_flit[68]`` into ``u_west_gateway.queue_vc[28]_reg``, and port skew 43.751 ps at
SS (``u_west_gateway.queue_slot[5]_reg`` at 527.6 ps, early against the mean 571.3 ps).
Neither failure repeats on this build. The flow's timer reads the failing path at
+47.91 ps in func and +33.95 ps in capture at FF, behind an ``HB4xp67`` hold cell, so the
two builds differ in the slice's hold cells as well as in the tile.

Causes
------

**Hold in the scan modes.** Every stage of the slice's flow times functional mode, with
``scan_en`` left free. In shift and capture, ``scan_clk`` reaches the core tree and the
register-port tree through both root clock selects from one port, while ``clk`` and
``cfg_clk`` reach them from ports of their own in func. A path from a core register into
a register-port register therefore sees another skew: on run A the failing path has
13.96 ps less hold in capture than in func. A build whose hold cell on such a path
leaves less than that in func misses hold in the scan modes, where no stage looks. In
shift the flow's timer times no flop data pin, since the scan flops' Liberty conditions
their data-pin checks on ``SE`` low, but sign-off times them. Capture times the same
data paths with the same clocks, and sign-off's shift and capture figures of the failing
path were equal. On run A the flow's timer and sign-off agree in capture: the timer read
+5.00 ps and sign-off +5.037 ps at ``u_west_gateway.queue_vc[28]_reg``.

**The latches' falling edge.** The lockup latches open on the falling edge, and sign-off
counts them among the port registers of ``scan_in`` by that edge. The clock stage
balances rising edges. On run A's clock-stage database (placement parasitics), the
latches' falling edge came 70.0 ps after their rising edge at SS (491.6 against
421.6 ps), because the buffers' falling delays are longer. The latches hang on a
register subtree of their own, three ``BUFx16f`` deep, under the core leaf
``core_spine0010_clk``, whose delay chain matches its one clock gate.

Changes
-------

Commit ``968d0e7``:

- A new stage ``mode_hold`` (``flow/slice/mode_hold.tcl``, ``make slice-mode-hold``)
  between the trim and the final stage. It opens the routed slice with the trim's swaps
  on the trim's extraction, in shift, then in capture on shift's swaps, one session a
  mode, and moves data-path cells on hold paths under 6 ps to the next slower threshold
  (``vt_eco::run_hold``). A last session in func takes these swaps back and applies them
  one at a time, each kept only where functional setup and hold stay no worse than they
  were or than zero. The final stage applies the kept swaps after the trim's.
- The trim moves the buffers that clock nothing but the lockup latches to a faster
  threshold, one step at a time, while the latest latch's falling edge comes more than
  10 ps after the registers' mean rising edge at SS, and keeps a step only where no
  latch comes more than 20 ps before the mean and setup and hold stay no worse. On
  run A's clock-stage database this took the latches from 491.6 to 457.8 ps.

Run B: the new stages on run A's routed slice
----------------------------------------------

A clone of commit ``968d0e7`` with run A's tile and run A's slice up to its post-route
check, so that make reran only the trim, the new stage and the final stage
(``make slice-final slice-abstract SLICE_CPUS=4-6``). The trim's spine swaps were dropped
as in run A (spread 53.9 ps before, the swaps read setup -27.4 ps). Its lines::

    Trim: lockup latches clocked 653.1 to 653.4 ps at ss against the registers' mean 617.1 ps, 4 buffers clock only latches
    Trim: 7 latch clock swaps on 4 buffers, latches 623.1 to 623.4 ps against the mean 617.1 ps, setup -10.0 ps, hold -7.1 ps
    Trim: 3 data-path cells swapped, setup -10.0 to 0.0 ps, hold -7.1 to -7.1 ps
    Trim: 9 data-path cells slowed, hold -7.1 to 4.5 ps, setup 0.0 ps
    Mode hold: shift, setup 2290.3 ps, hold -3.6 ps
    Mode hold: shift, 17 cells slowed, hold -3.6 to -1.2 ps
    Mode hold: capture, setup 2249.7 ps, hold 5.0 ps
    Mode hold: capture, 0 cells slowed, hold 5.0 to 5.0 ps
    Mode hold: func, 17 of 17 scan-mode swaps kept, setup 0.0 ps, hold 4.5 ps

The three sessions took 29, 27 and 31 s. In shift the flow's timer read the enable of
the register port's clock gates from ``s_axi_awvalid`` at -3.6 ps and the lockup
latches' data pins from ``scan_in`` at -3.3 ps. The stage slowed the input buffers of
both ports, and the enable was left at -1.2 ps with no slower cell on its path.
Sign-off passed both, since its worst hold in shift was +5.037 ps elsewhere. On run A's
final database the flow's timer read the latch paths in shift at -7.08 ps, where
sign-off passed them, so the shift figures of the flow's timer are pessimistic at the
latches. The cause was not looked into. The final stage read
setup 0.0 ps and hold +4.5 ps in func.

Its full sign-off run (``signoff run signoff/navelwort_slice.toml -j 7 --record``,
processors 0 to 6, 1,702 s) failed one group::

    FAIL  electrical   16 of 19 items passed, 107 s
            fail slew/func/SS: 3 pins over; worst _21278_/B 0.3279 ns (at most 0.32),
              east_response_rdata[24]_reg/SI 0.3249 ns (at most 0.32)
    SIGNOFF FAIL navelwort_slice (not signed off): 28 passed; failed: electrical

and the same in shift and capture. The three pins are the net of
``east_response_rdata[28]_reg/QN``, a scan flop of the smallest drive with a long net,
and run A's post-route check had already read them (``3 slew and 0 load misses on the
extracted routes``), so run A had the miss too. Every other group passed, ``levels``
among them: setup 0.0 ps (the lockup latches' data pins, which borrow), hold +4.482 ps
at FF in func and +5.037 ps in shift and capture, port skew 43.690 ps at SS
(``u_west_gateway.queue_slot[5]_reg``, 0 of 1,691 port registers over), clock-pin slew
49.001 ps, IR drop 1.3806% (9.66 mV) and power 109.61 mW. Commit ``8715d8c`` ends the
``mode_hold`` stage with a slew mend in functional mode: the driver of each pin over the
limit goes to the next faster threshold where that lowers the count of misses and setup
and hold stay no worse than they were, or than zero and 6 ps. It is last because the
hold swaps can slow a driver.

Run C: the slew mend
--------------------

Run B's build in a clone of commit ``8715d8c``, where make reran the ``mode_hold`` stage,
the final stage and the views. The stage's new lines::

    Mode hold: slew round 1, 1 drivers, 1 swapped, 0 slew misses, setup 0.0 ps, hold 4.5 ps
    Mode hold: func, slew misses 3 to 0

The driver ``east_response_rdata[28]_reg`` went from ``SDFHx1_ASAP7_75t_R`` to ``_L``.

Its full sign-off run (``signoff run signoff/navelwort_slice.toml -j 8 --record``,
processors 7 to 14, 1,507 s)::

    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        54 of 54 items passed, 180 s
    PASS  clocks       18 of 18 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 1507 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS navelwort_slice: 29 passed; not applicable: lock, frozen, antenna, faults, record

====================================  =============  =============  ==============
Figure (slice sign-off)               Run B          Run C          Limit
====================================  =============  =============  ==============
Setup, func SS                        0.0 ps         0.0 ps         at least 0
Hold, func FF                         +4.482 ps      +4.482 ps      at least 0
Hold, shift and capture FF            +5.037 ps      +5.037 ps      at least 0
Slew, func SS (worst pin)             327.9 ps       296.5 ps       at most 320 ps
Port skew, func SS, ``clk``           43.690 ps      43.691 ps      at most 50 ps
Clock-pin slew, func TT               49.001 ps      49.001 ps      at most 60 ps
IR drop, VDD                          1.3806%        1.3806%        at most 2%
Power                                 109.61 mW      109.61 mW
====================================  =============  =============  ==============

Setup is met at the lockup latches' data pins, where the latches borrow. The worst
hold in every mode is ``west_in_flit[68]`` into ``u_west_gateway.queue_vc[28]_reg``,
which the flow's timer reads at +5.0 ps in capture and which no threshold swap on its
path improved. The mutants were 26 of 30 (20 of 20 in control logic), with the same four
survivors.

The tile's sign-off was run again in run B's clone at commit ``968d0e7``, whose bench
holds the new test: ``SIGNOFF PASS router_tile: 26 passed`` with the same figures as in
run A. Make streamed the tile's GDS again in run B's clone, since the clone's
``flow/common/stream_gds.py`` was newer than the copied GDS. The new GDS differed from
the signed-off one in 1,224 bytes, the cells' dates, so the signed-off file was copied
back and the slice's GDS streamed again from it before the slice's run.

Seen and left alone
-------------------

- The flow does not give the same databases on different machines or runs, which is
  why the failures above did not repeat here. The tile's clock stage has differed
  between runs since the ninth pass, and the tile's ECO and the slice's trim stop after
  a wall-clock budget (900 s and 1,200 s; run A's tile ECO took 856 s).
- Port skew on run A was 43.751 ps at an early west gateway register, within 6.3 ps of
  the limit. The latch step does not touch it.
- Make streams a GDS again when a build folder is copied into a newer clone.
- ``metric-flat-timing``, ``metric-skew`` and ``metric-power`` were not run in this pass.
