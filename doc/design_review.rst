=============
Design review
=============

Each row is a fault found by working a concrete case through the plan, with the fix
now in the plan and the test or run that covers it. Rows R13 to R15 come from a second
reading of the plan, rows R19 to R24 from a reading of the gates added to the output
flit registers, the route table and the gateway, R25 from a reading of the SRAM
wrapper's tied enable, R26 to R30 from a reading of a wider clock-gate clone rule
against the requirements and the plan (a rule tried and not kept, run record "Seventh
pass"), and R31 and R32 from a reading of the tiles' later clock (run record "Eighth
pass"). A row passes when its testbench runs
and models pass, and stays open until its run has been done and meets its target.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 17 7

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With one route register per VC, a tail waits at E for a credit while the next
       head of the same tenant, routed N, arrives and overwrites the route. The tail
       leaves north, and E's VC stays owned by W for ever.
     - The route result and drop bit are stored per slot, with the flit.
     - ``+test=contention`` and the tile pipeline model
       (``tile_pipeline_route_per_vc``)
     - passes
   * - R2
     - high
     - The gateway's lookup pipeline stretched the credit loop at the slice edge to five
       or six cycles, while the neighbour's end tile holds two credits per VC. Two
       tenants then filled only 67 to 80% of the row link.
     - Each flit enters its skid slot on arrival, the SRAM is read in the arrival cycle
       and the verdict is applied as the flit leaves. Every link has the four-cycle loop
       and two slots per VC, and arbiters skip VCs without credit.
     - ``+test=two_tenant`` (``two_tenant_pct`` 100) and ``+test=workload``
       (``row_east_pct`` and ``row_west_pct`` 100)
     - passes
   * - R3
     - high
     - A register access forced onto the SRAM held the gateway's ingress register, and
       the next flit, already sent on a credit, overwrote it.
     - Every flit enters its skid slot, and a deferred lookup is replayed from the slot.
     - ``+test=config``
     - passes
   * - R4
     - high
     - A dropped flit and a forwarded flit of one VC owed two credits in one cycle on a
       one-bit pulse, so the upstream lost a credit per drop.
     - Every flit passes through its slot, and stage 2 removes at most one flit per VC
       per cycle.
     - ``+test=drops``
     - passes
   * - R5
     - high
     - The busy signal came from a flop behind the tile's gate. A lone flit was written
       while busy was still 0, and stage 2 never got its edge.
     - Gate enables come from registered occupancy and this cycle's inputs, and every
       state bit an arrival changes is clocked by the arrival's own gate.
     - ``+test=latency`` (``hop_cycles`` 2, ``row_latency_cycles`` 18), gate-level
       runs not done
     - passes
   * - R6
     - medium
     - The SRAM is never reset, so after power-up an unwritten tuple can read as valid
       with a full rectangle.
     - A valid flop per entry, cleared by ``rst_n`` and set by a tuple commit.
     - ``+test=drops`` and ``+test=reset_core``, gate-level runs from random starts
       not done
     - passes
   * - R7
     - high
     - An access handed to the core completed after ``cfg_rst_n``, and an untagged
       acknowledge completed the first access after a short ``cfg_rst_n`` pulse.
     - Handed-over accesses complete in the core. After ``cfg_rst_n`` ready stays low
       until the engine is idle. During ``rst_n`` ready is low and an access in flight
       gets SLVERR.
     - ``+test=reset_core`` and ``+test=reset_cfg``
     - passes
   * - R8
     - high
     - Stage 1 with table read, checks, Y choice, write enable and slot gate needed
       1,230 to 1,520 ps at SS after a 400 ps arrival.
     - Stage 1 keeps the slot write and a four-bit table read with one-hot selects. The
       checks move to stage 2. Low-threshold cells are allowed within the SLVT share.
     - Placed timing at SS with OCV, local-port path in particular
     - open
   * - R9
     - high
     - Per-tile gates at the slice clock root clock their flops about 500 ps after
       themselves, so port valids reached the enables 280 to 560 ps late.
     - No per-tile gate at the top. Slot gates use the pin valid, and the rest of the
       tile uses registered enables.
     - Placed timing of gate enables, idle and partial-load power scripts
     - open
   * - R10
     - high
     - An 80 um tile at 54% of synthesis area ends at 65 to 75% once scan flops and
       repair are added.
     - The core is sized as synthesis area x 1.12 x 1.15 / 0.54, 90.72 um at T = 5.
       That tile reached 60.1% after its clock tree, because scan and placement repair
       added 24% and the tree and repair 18%. The factors are now 1.24 and 1.18, which
       give a 97.20 um core.
     - Utilization of the routed tile by ``make metric-shares``
     - open
   * - R11
     - high
     - Same-rail bumps are 70.7 um apart. At about 1.1 W/mm2 the top-level drop was
       estimated at 3.7% against a 1.9% share.
     - Feed points across each bump's pad on the M9 straps, wide M8 and M9 straps, and a
       split of 0.4% in the tile and 2.0% at the top.
     - ``signoff`` IR-drop check at both levels with real bump sources
     - open
   * - R12
     - medium
     - Partial load came to about 39% of full load. The SRAM view charges clock energy on
       every edge, and counters and pointers were ungated.
     - SRAM clocks are gated by lookup or register access. Route registers, counters and
       pointers are gated.
     - Idle, partial and full-load power from the signed-off netlists
     - open
   * - R13
     - high
     - After a drop in an otherwise idle tile the credit pulse register was set as the
       core gate closed, so it never got the edge that clears it and the upstream gained
       a credit in every cycle.
     - A pulse register's gate stays open while the register is set.
     - ``+test=drops``
     - passes
   * - R14
     - high
     - Input W kept picking tenant 0, whose output VC was owned by a packet of input N,
       while N kept picking tenant 1, whose output VC was owned by a packet of W. Neither
       owner could send its tail, and the two tenants deadlocked.
     - A VC is eligible only when its output VC is free or owned by its own input.
     - ``+test=contention`` and the tile pipeline model
       (``tile_pipeline_blocked_pick``)
     - passes
   * - R15
     - medium
     - A head displaced by a forced register access competed with new arrivals for the
       SRAM. With heads arriving every cycle its lookup never ran, and its VC stalled.
     - Pending lookups are replayed oldest first, ahead of new arrivals.
     - ``+test=config`` (``displaced_head_cycles`` 9) and the gateway model
       (``gateway_replay_last``)
     - passes

Rows R16 to R18 come from the clock tree and scan runs of the tile.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 17 7

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R16
     - high
     - Each tile chain ends in a lockup latch that opens on the falling edge, so
       ``scan_out`` leaves about 760 ps after the mean clock arrival. Against a
       functional output budget of 500 ps it missed by 289.5 ps, in every tile.
     - The hop between tiles has half a cycle by design. Its cycle is split as 250 ps
       outside ``scan_out`` and 750 ps outside ``scan_in`` in the tile's budgets. The
       slice's own chains end on a rising-edge flop, so the slice ``scan_out`` keeps
       500 ps.
     - Tile and slice timing in functional mode, flat timing
     - open
   * - R17
     - high
     - The tree builder hung a tree of its own under every clock gate. A gate of 107
       registers was clocked 227 ps before them, and the enables lost that much of the
       cycle (setup -173 ps at the output gates after the tree).
     - Gates of more than 20 registers are split into clones beside their registers, and
       the tree is built to the gates alone, which drive their registers directly.
     - Tile clock tree run
     - open
   * - R18
     - high
     - ``rst_n`` and ``cfg_clock_force`` enter every gate enable. They arrive 300 ps into
       the cycle, and synthesis put them at the far end of a chain of OR gates, so the
       output gates missed by 154 ps while every enable from a register met.
     - The tile registers both once for its gate enables. The gates open one cycle after
       reset asserts and close one cycle after it ends, within the four-cycle minimum
       reset, and the route table clears its entries in that cycle too.
     - ``+test=reset_core`` and the tile clock tree run
     - open
   * - R19
     - medium
     - A tile output sends flit A and nothing follows. The flit gate stays shut and the
       output shows A while ``out_valid`` is low, and a requested cycle without a grant
       loads 0. Before the change the lines were 0 whenever ``out_valid`` was low. A
       mutant of the flit gate's enable changes only those cycles, which no check reads.
     - The hold is kept, since clearing the lines after each flit clocks the register a
       second time. The interface specification states that the flit lines carry no
       meaning while valid is low, and what a tile drives there. A surviving mutant of
       that enable is a power fault that the bench cannot see, and is listed if drawn.
     - Mutants check at both levels, ``+test=partial`` and the power scripts
     - open
   * - R20
     - high
     - A gate's clock pin is 2.19 fF against 0.48 fF for a flop. With the 160 entry gates
       behind one table gate, in clones of at most four, the tile's clock stage clocked
       the 1,280 entries at 330.9 ps on average at SS against 272.4 ps for the other
       registers, and skew rose to 116.1 ps. The mean that the port budgets count from
       moved with them, and setup fell to -29.0 ps on the link inputs. Hanging the clones
       one or two tree levels higher made the other registers later, not the entries
       earlier.
     - The table gate is dropped. The flow flattens every nested gate, so the entry gates
       stay at the first level and the idle tree keeps their 160 clock pins.
     - Tile clock tree run (run record "Tile, third pass")
     - passes
   * - R21
     - medium
     - If each entry gate opened only for its own write, no entry would clear during
       ``rst_n``, and a read after a reset that follows table writes would return the old
       entry.
     - Each entry gate takes the tile's registered reset as well, like the table gate.
       The plan's gate table had left it out.
     - ``+test=reset_core`` and ``+test=config``
     - open
   * - R22
     - medium
     - A head's verdict is registered only at the end of the cycle in which it leaves. If
       the gateway's flit and drop counter enables read registered verdicts alone, a
       single flit passing in its lookup cycle finds the flit gate shut, and tile 0 gets
       the previous flit. A failing tuple loses its drop count the same way.
     - Both enables include a VC whose head is judged in this cycle (the lookup in
       flight), which comes from flops early in the cycle.
     - ``+test=latency``, ``+test=drops`` and ``+test=config``
     - open
   * - R23
     - low
     - The plan said that reset and force open every gate. The gateway's forwarded flit
       gate has no reset term, and the route table's gates take no force.
     - The plan lists both exceptions with their reasons. Force stays off the entry gates,
       since an entry held only by its gate would take every table write.
     - ``+test=config``
     - open
   * - R24
     - low
     - Partial and idle power depend on what the flit lines carry while valid is low. A
       testbench source that returns to 0 after each flit switches the gateway's decode
       and the SRAM address pins where a neighbour would not.
     - The testbench's sources already hold their last flit, and the interface
       specification now states the rule. A count of flit-line changes while valid is low
       in the RTL partial run found none at the slice's inputs, but 93,645 at the tiles'
       row inputs, where each tile output reloaded the crossbar's zero. With the output
       flit gate the count there is 0.
     - Idle and partial-load power scripts, and the count above (a probe kept outside the
       repository, on the RTL partial run)
     - open
   * - R25
     - medium
     - The SRAM wrapper drove the macro's ``ce_in`` from the access, the same signal as
       the macro's clock gate. The link input's short path into it missed the macro's
       50 ps hold by 40.8 ps at FF, while its long branch through the same four gates left
       no setup slack for a delay cell. With ``ce_in`` tied high, the address and
       ``we_in`` keep the same short and long paths from the link input, and a head
       arriving in the cycle after a tuple write could move the address inside the hold
       window, so that the tuple lands in the wrong entry.
     - ``ce_in`` is tied high, since the gate passes an edge only in an access cycle and a
       write needs an access. The plan states that the gate's enable must stay the access
       itself. Hold on ``addr_in``, ``wd_in`` and ``we_in`` is mended at their load pins
       where setup allows, and is judged by the slice's sign-off in every mode and corner.
     - The bench's twelve runs (tied enable) and the slice's sign-off hold at FF in func,
       shift and capture
     - open
   * - R26
     - high
     - Wide-clone rule (clones of up to 32 registers within 25 um where the enable has
       150 ps of slack before the tree). A 32-register clone of an ``ICGx1`` drives about
       16 fF of clock pins and local wire, and its output slew would pass the clock slew
       limit at SS.
     - The flow already sizes any gate with more than 16 sinks to ``ICGx5``
       (``size_clock_gates``); the plan did not say so. The rule was not kept.
     - Seventh pass, trial T1 (no clock slew miss at the clock stage)
     - closed: change not kept
   * - R27
     - high
     - Under the wide-clone rule, gates of 8 and of 32 registers share one tree level, so
       their output arrivals spread by the difference in gate delay. The port budgets count
       from the register nearest the mean arrival, so a link input captured by a small,
       early clone loses the spread.
     - Not kept. Measured: register skew at SS rose from 47.0 to 56.5 ps, and the local
       port's lookup missed setup by 14.2 ps instead of 1.8 ps.
     - Seventh pass, trial T1
     - closed: change not kept
   * - R28
     - medium
     - The 150 ps enable-slack test is made before the tree, on ideal clocks. The gate's
       own delay and its place in the tree come later, so an enable that qualifies can miss
       once the clone is built (the clock stage's worst setup slack was -102 ps before
       repair, against -92.6 ps with the 16-register rule).
     - Not kept. A rule of this kind would need the slack measured after the tree, or a
       margin for the gate delay.
     - Seventh pass, trial T1
     - closed: change not kept
   * - R29
     - medium
     - A link from a register behind a small clone to one behind a large clone has a
       later capture clock at SS but not always at FF, where the gate delays shrink by
       different amounts; hold between tiles could then be missed only in flat timing.
     - Not kept; flat timing at FF is the check that would show it.
     - Not run on T1 (the slice was not built on it)
     - closed: change not kept
   * - R30
     - low
     - In shift mode every gate is forced open, so a larger clone's later edge moves the
       hold window of the chain links out of its registers; lockup latches cover only the
       links between clock domains.
     - Not kept; the scan shift simulation and sign-off hold in shift mode would judge it.
     - Not run on T1
     - closed: change not kept
   * - R31
     - medium
     - The tile's output budgets (430 ps on the links, 530 ps on the local port) are the
       slice's plus 30 ps of wire, which holds only with both levels clocked together. With
       the tiles 23 ps later at SS (24.2 ps derated), a tile that just meets 530 ps reaches
       the slice's local port at 470 + 24.2 + 30 = 524 ps against 500 ps, so the tile's own
       sign-off no longer guarantees the slice's.
     - The tile's output delays grow by the offset, to 455 ps on the links and 555 ps
       on the local port (the tile's functional SDC), and the tile was rebuilt on them
       in the ninth pass.
     - Tile sign-off of the ninth pass's trial and clean runs, which time every tile
       output against the new budgets (run record "Ninth pass")
     - closed
   * - R32
     - low
     - The plan gave the strip stage and its tile one spine tap. With the tile spine's
       own delay buffer the two branches share less of the tree, so the derate of the
       unshared part is not credited, and hold from a strip register into its tile at FF
       loses the 12 ps offset and more.
     - The plan's sentence is rewritten; hold from the strip into the tiles was measured
       again rather than derived.
     - Slice sign-off, eighth pass run B: strip-to-tile hold +93.1 ps at FF and
       +230.9 ps at SS
     - closed

The rows that pass do so on RTL, in the committed run of all twelve testbench runs and
in ``make model``. Gate-level runs have not been done yet, so the gate-level parts of R5
and R6 are still to come. R8 to R12 stay open until the placed and routed timing, power
and IR-drop runs give their figures, and the run records hold none of them yet.

Two paths were recomputed and close with the plan's cells. Stage 2 takes about 1,100 ps
in RVT, which is why the allocator and crossbar use LVT, and the gateway SRAM read takes
about 910 ps with a 10% derate. Pin pitch on every tile edge and the tracks in the strip were
found ample.
