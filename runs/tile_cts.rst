Router tile clock tree
======================

The clock tree is built on the placed tile with its eight scan chains
(``flow/tile/cts.tcl``), from the ``clk`` pin at the middle of the south edge.
After the tree the functional SDC is read again with ``clock_tree_built`` set, so
that the port budgets count from the mean clock arrival, and setup at SS and hold
at FF are repaired. Five runs decided the structure of the tree. Slack below is
after the tree and before its repair unless stated.

First core, tree under every gate
---------------------------------

On the 90.72 um core the tree builder hung a tree of its own under every clock
gate. After repair, functional paths met (+4.7 ps) but utilization rose from 51.8%
to 60.1%, over the plan's 54%, and hold missed by 2.6 ps at FF. The cell area had
grown by 1.44 from synthesis, against 1.12 x 1.15 = 1.29 planned, so the core was
resized from measured factors of 1.24 (scan and placement) and 1.18 (tree and
repair) to 97.20 um.

On the 97.20 um core the same tree gave::

    Clock clk
      376.3 source latency u_east_input.write_pointer[4][0]_reg/CLK ^
     -149.1 target latency gen_port_gate[1].u_input_gate.u_icg/CLK ^
      242.3 setup skew
    wns max -173.2

A gate of 107 registers drove a tree of three levels below it and was clocked
227 ps before its registers, and its enable lost that much of the cycle. Repair
made no visible progress in 25 minutes and the run was stopped.

Split gates
-----------

Every gate of more than 20 registers was split into clones of the same enable,
each placed at the centre of its share of the registers (``split_clock_gates``).
With a tree still built under each clone, the lead grew (setup skew 323.1 ps, WNS
-245.9 ps), because each small tree started with a root buffer of its own. The
run was stopped at the first report.

Tree to the gates alone
-----------------------

The tree was then built from ``clk`` to the gates alone (``-clk_nets`` with the
root net), so that each gate drives its registers directly::

    Clock clk
      346.7 source latency u_local_input.packet_output[4][0]_reg/CLK ^
     -175.2 target latency gen_port_gate[0].u_output_gate.u_icg_split2/CLK ^
      191.6 setup skew
    wns max -154.0

A report of the gate-enable paths alone showed every enable from a register
meeting (worst +20.7 ps) and every failing one starting at ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: gen_port_gate[3].u_output_gate.u_icg_split5
     300.0  575.2 ^ input external delay
      90.8  707.5 v _32090_/Y (INVx4_ASAP7_75t_R)
      46.7  754.2 v _36657_/Y (OR4x1_ASAP7_75t_L)
      ... four more OR4 and OR5 gates ...
     116.6 1214.0 v _36666_/Y (OR5x1_ASAP7_75t_L)
           -154.0   slack (VIOLATED)

Synthesis had put the late ``rst_n`` and ``cfg_clock_force`` at the far end of a
chain of OR gates in every enable. The RTL now registers both once in the tile for
its gate enables (design review R18), and the slice bench passed at 100% on every
figure with the change.

Nested gates
------------

Synthesis adds gates for enabled registers behind the RTL's own gates. With the
tree built to the gates, the 100 registers behind such a second level came one
gate delay (about 85 ps) after all others, and paths from them missed by 62 ps.
Each second-level gate is now clocked from the clock of the gate above it, with
both enables combined in an AND gate (``flatten_nested_gates``), which passes the
same edges. 25 gates were moved, and every register is then one gate from the tree.

The run after both changes gave::

    Clock clk
      286.5 source latency reset_active_reg/CLK ^
     -142.2 target latency u_south_input.gen_vc[2].gen_slot[1].u_slot_gate.u_icg_split3/CLK ^
      174.3 setup skew
    wns max -63.2
    tns max -21747.3

The worst paths are now stage 2 into the output registers (-63.2 ps), where the
slot registers are clocked 70 ps after the output registers, the gate enables of
the local input's slots (-41.8 ps from ``local_in_flit`` at 530 ps), and the drop
counters (-55 ps).

Bounded repair
--------------

The repair after the tree reached -23.9 ps after 147 iterations and had not ended
after 45 minutes, so it was bounded to 300 iterations without gate cloning or the
last-gasp phase, leaving the rest to the repair on the global routes. The stage
then ended with:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Cells
     - 25,948
     - 27,675
   * - Clock gates
     - 251
     - 437 (split, with 25 second-level gates moved up)
   * - Cell area (um2)
     - 4,232.2
     - 4,460.8
   * - Utilization, cells and taps
     - 45.2%
     - 47.6%
   * - SLVT share
     - 6.6%
     - 12.2%
   * - Setup WNS at SS (ps)
     - +0.8
     - -11.4 (scan_out -11.4, others -11.1), TNS -126.0
   * - Hold WNS at FF (ps)
     - +9.4
     - -21.3, TNS -58.2
   * - Clock arrival at SS (ps)
     - ideal
     - 240.8 to 317.2, mean 284.4, skew 76.4
   * - Clock arrival at FF (ps)
     - ideal
     - 105.8 to 148.1, mean 126.1, skew 42.3

The hold paths of this stage were not read one by one. After global routing the
worst hold misses (run record "Router tile routing") are the functional-mode paths
from ``scan_in`` to the first flop of a chain. Not run on this stage: the shift and
capture modes.
