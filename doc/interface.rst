=======================================
Navelwort-NoC interface specification
=======================================

The slice moves 72-bit flits between eight router tiles and its neighbours over
credit-based links, and it is configured through one AXI4-Lite port. This document
gives everything that can be seen at the ports of the slice ``navelwort_slice`` and
of the tile ``router_tile``. T is ``NUM_TENANTS`` from the package ``noc_pkg``, which
is 5 in this design, so each link's credit signal is 5 bits wide. Tile k is numbered
from 0 at the west end.

Flit format
===========

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
71:70      type        01 head, 00 body, 10 tail, 11 single-flit packet
69:67      tenant      Tenant and VC of the flit, 0 to T-1
66:64      class       Software traffic class, carried unchanged
63:0       data        Payload
4:0        dst_x       Destination column 0 to 31 (head and single only)
8:5        dst_y       Destination row 0 to 15 (head and single only)
=========  ==========  ========================================================

A head (01) or single (11) flit starts a packet, and a tail (10) or single flit ends
it. A flit whose tenant field is T or more is ignored at every input. It is not
written and returns no credit. A sender never sends such a flit, and the rule only
keeps an illegal input harmless. A sender must frame packets correctly, and a body or
tail flit without an open packet on its VC is outside this specification.

Links
=====

Every link direction of every port has the same signals. The side is ``west``,
``east``, ``north``, ``south`` or ``local``.

======================  =====  =====  ==================================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ==================================================
``<side>_in_flit``      in     72     Arriving flit
``<side>_in_valid``     in     1      Arriving flit is valid
``<side>_in_credit``    out    T      One-cycle pulse per VC, returns one slot
``<side>_out_flit``     out    72     Leaving flit
``<side>_out_valid``    out    1      Leaving flit is valid
``<side>_out_credit``   in     T      Credit pulses from the receiver
======================  =====  =====  ==================================================

Every receiver (tile input or gateway) has two slots per VC, and after reset every
sender holds a credit count of 2 for each VC. A sender sends a flit of VC v only when
its count for v is above 0, and decrements the count when it sends. Each credit pulse
adds one. ``out_flit``, ``out_valid`` and ``in_credit`` come straight from flops.
Flow control is wormhole. On one link the flits of a packet of tenant v are never
interleaved with another packet of tenant v, while flits of different tenants
interleave freely.

While ``valid`` is low, the flit lines carry no flit and every receiver ignores them.
A sender holds its last flit on them, so that an idle link does not toggle, although
a tile output can also show zero in a cycle without a flit.

The credit loop is four cycles, as the following single flit of VC v shows.

=====  ===============================================  =================================================
Cycle  Sender                                           Receiver
=====  ===============================================  =================================================
0      Allocates the flit, count[v] 2 to 1, flit into
       the output register at the end of the cycle
1      Flit and valid on the link                       Writes the flit into a slot at the end of the cycle
2                                                       Forwards or discards the flit and registers the
                                                        credit pulse at the end of the cycle
3      Sees the credit pulse on ``out_credit[v]``       Credit pulse on ``in_credit[v]``
4      count[v] is back to 2 and can be used
=====  ===============================================  =================================================

A VC with two credits can therefore send in cycles 0 and 1, and again in 4 and 5,
which is half of the link. A link is full only when the sender alternates between two
or more tenants. A receiver outside the slice must return each credit at most two
cycles after its flit, as the table shows, or the link runs below one flit per cycle.
A credit may come as early as the cycle after its flit.

Router tile ports
=================

Port index p is W = 0, E = 1, N = 2, S = 3, L = 4 in every mask below.

===================  ====  ========  =====  ==================================================
Port                 Dir   Width     Edge   Meaning
===================  ====  ========  =====  ==================================================
``clk``              in    1         south  Core clock, ``scan_clk`` in shift and capture
``rst_n``            in    1         south  Synchronous reset, active low, from the strip
``west_*``           link  72, 1, T  west   West link
``east_*``           link  72, 1, T  east   East link
``north_*``          link  72, 1, T  north  North link
``local_*``          link  72, 1, T  north  Local port to the network interface
``south_*``          link  72, 1, T  south  South link
``cfg_req_valid``    in    1         south  One-cycle configuration request
``cfg_req_write``    in    1         south  1 for a write
``cfg_req_addr``     in    10        south  Tile word address
``cfg_req_wdata``    in    32        south  Write data
``cfg_rsp_valid``    out   1         south  One-cycle pulse, one cycle after the request
``cfg_rsp_rdata``    out   16        south  Read data with ``cfg_rsp_valid``, 0 for writes
``cfg_clock_force``  in    1         south  Holds the tile's clock gates open, the route table's aside
``scan_in``          in    8         south  Scan chain inputs
``scan_out``         out   8         south  Scan chain outputs, tied low in the RTL
``scan_en``          in    1         south  Scan shift enable, test enable of every clock gate
===================  ====  ========  =====  ==================================================

The configuration port accepts a request in any cycle. A write takes effect at the
end of its request cycle, and a read returns the value held in its request cycle. The
tile's registers are at most 16 bits wide, so the response has 16 bits,
``cfg_req_wdata[31:16]`` is ignored, and the slice reads the upper half of a tile
register as 0.

Slice ports
===========

==================================================  ====  ========  ===========================================================
Port                                                Dir   Width     Meaning
==================================================  ====  ========  ===========================================================
``clk``                                             in    1         Core clock, 1.0 GHz
``cfg_clk``                                         in    1         Register-port clock, 500 MHz, edge-aligned to ``clk``
``scan_clk``                                        in    1         Scan clock, 100 MHz, test modes only
``rst_n``                                           in    1         Core reset, synchronous to ``clk``, active low
``cfg_rst_n``                                       in    1         Register-port reset, synchronous to ``cfg_clk``, active low
``test_mode``                                       in    1         Selects ``scan_clk`` on both clock trees
``scan_en``                                         in    1         Scan shift enable
``scan_in``                                         in    8         Scan chain inputs
``scan_out``                                        out   8         Scan chain outputs, tied low in the RTL
``west_*``                                          link  72, 1, T  Row link at the west end
``east_*``                                          link  72, 1, T  Row link at the east end
``north_*``, ``south_*``, ``local_*`` flits         link  8 x 72    Tile k on bits [72k+71:72k]
``north_*``, ``south_*``, ``local_*`` valids        link  8         Tile k on bit [k]
``north_*``, ``south_*``, ``local_*`` credits       link  8 x T     Tile k on bits [Tk+T-1:Tk]
``s_axi_awaddr``, ``s_axi_awprot``                  in    16, 3     Write address, protection ignored
``s_axi_awvalid``                                   in    1         Write address valid
``s_axi_awready``                                   out   1         Write address ready
``s_axi_wdata``, ``s_axi_wstrb``                    in    32, 4     Write data and strobes
``s_axi_wvalid``                                    in    1         Write data valid
``s_axi_wready``                                    out   1         Write data ready
``s_axi_bresp``, ``s_axi_bvalid``                   out   2, 1      Write response
``s_axi_bready``                                    in    1         Write response accepted
``s_axi_araddr``, ``s_axi_arprot``                  in    16, 3     Read address, protection ignored
``s_axi_arvalid``                                   in    1         Read address valid
``s_axi_arready``                                   out   1         Read address ready
``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``  out   32, 2, 1  Read data and response
``s_axi_rready``                                    in    1         Read data accepted
==================================================  ====  ========  ===========================================================

``west_in`` enters the west gateway, which feeds tile 0's west input, and ``west_out``
is tile 0's west output. ``east_in`` enters the east gateway, which feeds tile 7's east
input, and ``east_out`` is tile 7's east output. Tile k's east link connects straight to
tile k+1's west link. The north, south and local links of each tile connect straight
to its bits of the packed ports.

Routing and drops in the tile
=============================

Each tile holds one 8-bit route entry per tenant t and destination column dst_x.

====  ==================  ======================================================
Bits  Field               Meaning
====  ==================  ======================================================
2:0   code                0 invalid, 1 W, 2 E, 3 N, 4 S, 5 L, 6 Y, 7 invalid
7:3   turn mask           Bit 3+p set lets input p use this entry
====  ==================  ======================================================

Code Y means the destination column is reached. The tile then compares dst_y with its
slice row register and picks N when dst_y is less than the row, S when it is greater
and L when they are equal. The entry is read in the arrival cycle at [tenant][dst_x]
and kept with the flit in its slot. A head or single flit is dropped when any of the
following holds:

* its code is 0 or 7,
* its turn bit for the arriving input is 0,
* the resolved output equals the arriving input (a U-turn, local to local included),
* the resolved output is W, E, N or S and that bit of the tenant's exit mask is set.

These checks apply to head and single flits only. The whole packet is dropped. A
dropped head that is not a single flit puts its VC into the drop state, and every later
flit of that VC is discarded up to and including the tail. Body and tail flits of a
forwarded packet follow the output recorded when its head was forwarded, and are never
checked again, so a table, mask or row write in the middle of a packet never splits it.
A discard uses no allocator slot, can happen in any cycle and returns a credit like a
forward. An input can therefore forward a flit of one VC and discard flits of others in
the same cycle. At most one flit leaves a VC per cycle. The tenant's 16-bit drop
counter adds one for each dropped packet, at the discard of its head, and saturates at
0xFFFF. A flit that meets no contention leaves the tile two cycles after it reached the
input pins.

VC v of input i is eligible for output o when its front flit is present and is to be
forwarded to o, the credit count of o for v is above 0, and output VC (o, v) is free or
owned by input i. Each input arbiter picks one eligible VC by T:1 round robin, and each
output arbiter picks one of the inputs whose pick targets it by 4:1 round robin. A
pointer moves to one past the granted position only on a grant. Every arbiter searches
upward from its pointer and wraps, the input arbiters over VC numbers and each output
arbiter over the port indices without its own. Every pointer is 0 after reset. A
granted head (01) makes input i the owner of (o, v), and a granted tail (10) frees it.
A single flit never takes ownership.

Gateway check
=============

A gateway has two slots per VC, like a tile input. A head's SRAM address is
{tenant[2:0], dst_x[4:0]}, and the SRAM is normally accessed in the head's arrival
cycle. The tuple comes out in the next cycle, and the verdict is written into the slot
in that cycle, when the VC arbiter may already forward the flit. A flit therefore
reaches the end tile's pins two cycles after the gateway's pins. The tuple has the
following fields.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
4:0      x_min   First column of the tenant's rectangle
12:8     x_max   Last column
19:16    y_min   First row
27:24    y_max   Last row
31       valid   Tuple is valid
63:32            Reserved, stored and read back, not interpreted
=======  ======  ==============================================================

The other bits of the low word are reserved in the same way. A packet passes when the
entry-valid flop of its entry is set, tuple bit 31 is 1, x_min <= dst_x <= x_max and
y_min <= dst_y <= y_max (unsigned). Otherwise the whole packet is dropped as in the tile,
and the tenant's 16-bit saturating gateway drop counter adds one. The SRAM is never
reset. Each gateway has 256 entry-valid flops, cleared by ``rst_n`` and set by a tuple
commit. Nothing else clears them, so you invalidate a tuple by writing it with bit 31
cleared.

The VC arbiter toward the end tile is a T:1 round robin over VCs whose front flit has a
passing verdict (or belongs to a passing packet) and whose credit count toward the tile
is above 0. It searches upward over VC numbers from its pointer and wraps, and its
pointer is 0 after reset. Discards of a dropped packet happen per VC without the arbiter,
at most one per VC per cycle, and return a credit like a forward.

The SRAM serves one access per cycle, and head lookups come first. A register access
reaches the gateway as a one-cycle request and waits for the SRAM from the next cycle
on. In each of those cycles it yields to a pending lookup or to the lookup of a newly
arrived head. Once it has lost 8 times, it takes the SRAM in the ninth cycle whatever
else waits. A head that arrives in that cycle is still written into its slot, marked
pending and queued. Pending lookups are replayed one per cycle, oldest first, ahead of
new heads, and a head that arrives while any lookup is pending joins the back of the
queue. The queue holds 2 x T entries, one per skid slot, so it cannot overflow. In the
Murphi model of the gateway with three tenants, a verdict came at most 4 cycles after
the head's arrival, and the queue never held more than 3 entries.

Register map
============

Addresses are AXI byte addresses. Address bits [1:0] are ignored. Bits of a register
that are not listed read 0 and ignore writes.

================  =====================================================  ======  =====
Address           Register                                               Access  Reset
================  =====================================================  ======  =====
0x0000 to 0x7FFF  Tile k = addr[14:12], tile word address = addr[11:2]   tile    tile
0x8000 to 0x87FF  West tuple of entry addr[10:3], addr[2] 0 low, 1 high  RW      none
0x8800 to 0x8FFF  East tuple, same layout                                RW      none
0x9000 + 4t       West gateway drop counter of tenant t, bits [15:0]     RW      0
0x9020 + 4t       East gateway drop counter of tenant t, bits [15:0]     RW      0
0x9100 + 4w       West entry-valid bits [32w+31:32w], w = 0 to 7         RO      0
0x9120 + 4w       East entry-valid bits [32w+31:32w], w = 0 to 7         RO      0
0xA000            Clock gating, bit [0] global enable                    RW      0x1
0xA004            Force-on, bits [10:0]                                  RW      0x0
0xA008            Gating status, bits [10:0]                             RO      0x0
================  =====================================================  ======  =====

The decoded regions are 0x0000 to 0x7FFF, 0x8000 to 0x8FFF, 0x9000 to 0x903F, 0x9100 to
0x913F and 0xA000 to 0xA00B. Inside a region a word with no register reads 0 and ignores
writes with an OKAY response. Writes to read-only words are ignored with OKAY. An address
outside every region gets DECERR. Between 0x9000 and 0xAFFF this gives the following
outcomes, and every address from 0xB000 up gets DECERR.

================  ===============================================================
Address           Outcome
================  ===============================================================
0x9000 to 0x9013  West gateway drop counters of tenants 0 to 4
0x9014 to 0x901F  Reserved words (t = 5 to 7), read 0, writes ignored, OKAY
0x9020 to 0x9033  East gateway drop counters of tenants 0 to 4
0x9034 to 0x903F  Reserved words (t = 5 to 7), read 0, writes ignored, OKAY
0x9040 to 0x90FF  DECERR
0x9100 to 0x913F  Entry-valid words of both gateways
0x9140 to 0x9FFF  DECERR
0xA000 to 0xA00B  Clock gating, force-on and status registers
0xA00C to 0xAFFF  DECERR
================  ===============================================================

Within tile k's region the byte address is 0x1000k plus four times the tile word
address. For example tile 3's exit mask of tenant 2 is at 0x3408.

===========  ===========  ========================================  ======  =====  ==========================
Word         Byte offset  Register                                  Bits    Reset  Access
===========  ===========  ========================================  ======  =====  ==========================
0x000-0x0FF  0x000-0x3FC  Route entry of {tenant[2:0], dst_x[4:0]}  [7:0]   0      RW, see below
0x100 + t    0x400 + 4t   Exit mask of tenant t                     [3:0]   0      RW
0x110        0x440        Slice row                                 [3:0]   0      RW
0x120 + t    0x480 + 4t   Drop counter of tenant t                  [15:0]  0      RW, a write sets the value
===========  ===========  ========================================  ======  =====  ==========================

A route entry of a tenant t >= T reads 0 and ignores writes. The exit mask bits are
[0] W, [1] E, [2] N and [3] S.

The force-on register holds one bit per unit: [7:0] tile k, [8] west gateway, [9] east
gateway and [10] config pipeline. The status register has the same layout, and each bit
reads the unit's effective force, which is its force-on bit OR NOT the global enable.
These registers change power only, never the function.

A tuple is written by two writes. A low-word write goes to the gateway's 32-bit staging
register (reset 0). A high-word write commits {high word, staging register} to the SRAM
entry and sets the entry's valid flop. A tuple read returns the addressed half of the SRAM
word. An entry that was never written returns whatever the SRAM holds, and the entry-valid
bits are authoritative.

AXI4-Lite port
==============

The slave on ``cfg_clk`` handles one access at a time. It chooses an access at the
``cfg_clk`` edge at which it sees its valids (``s_axi_awvalid`` and ``s_axi_wvalid`` both
high for a write, ``s_axi_arvalid`` for a read) and raises the ready in the next cycle,
``s_axi_awready`` and ``s_axi_wready`` together for a write and ``s_axi_arready`` for a
read, each for one cycle. The access is taken at the edge that ends that cycle, which is
its handshake. A write and a read that both wait at the edge of the choice alternate,
with the write first after ``cfg_rst_n``. The slave takes no new access until the
response of the previous one has been accepted. The response stays valid, with its data
and code unchanged, until ``s_axi_bready`` or ``s_axi_rready`` is seen high.

The slave passes each access to the core-domain engine with a four-phase handshake, so an
access is never executed twice. An access takes about 20 core cycles end to end, and a
few more for the tiles at the east end, because each strip stage adds a cycle each way.
A tuple read or commit can wait up to 8 more core cycles for the gateway SRAM. No latency
is guaranteed, so you must wait for each response.

======  =======  ====================================================================
Code    Name     When
======  =======  ====================================================================
00      OKAY     Normal completion, including reserved and read-only words
10      SLVERR   A write with ``s_axi_wstrb`` other than 4'hF (no effect), or an access
                 answered because the core domain went into reset
11      DECERR   A read, or a write with full strobes, to an address outside every
                 region (no effect, read data 0)
======  =======  ====================================================================

The slave checks the strobes before the address is decoded, so a write whose strobes
are not 4'hF gets SLVERR whatever its address, even outside every region. Read data is
0 with every error response. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - VCs of one input eligible in one cycle
     - The input arbiter grants one by round robin.
   * - Inputs whose picks target one output
     - The output arbiter grants one by round robin. The others keep their flits and
       compete again in the next cycle.
   * - Two packets of one tenant for one output
     - The first head granted owns the output VC until its tail is granted. The VC of
       any other input for that output is not eligible meanwhile, so it never blocks
       its input arbiter.
   * - Forward and discard on one input in one cycle
     - Both happen when they are on different VCs, because a discard uses no allocator
       slot. A VC moves at most one flit.
   * - Route table write and a head's table read in one cycle
     - The head sees the old entry. A head read in a later cycle sees the new entry.
   * - Exit mask or row write and a head leaving its slot in one cycle
     - The head is checked against the old value. Mask and row are applied in every
       cycle in which a head waits at the front of its VC, so a waiting head sees the
       new value from the cycle after the write. Body and tail flits are not checked,
       so a write in the middle of a packet never splits it.
   * - Table, mask, row or tuple write and packets in flight
     - Packets already forwarding keep their route, and packets being dropped stay
       dropped. At the slice ports, a head that enters after the write's response sees
       the new value, and a head already inside may see either value.
   * - Drop counter write and increments in one cycle, in a tile or a gateway
     - The write wins and that cycle's increments are lost. Drops on several inputs in
       one cycle all count. A read in a cycle with increments returns the count before
       them.
   * - Gateway SRAM, per cycle
     - One access at most, in this order: a register access that has lost the SRAM 8
       times, then pending lookups oldest first, then the lookup of a newly arrived
       head, then a waiting register access.
   * - Head that cannot look up in its arrival cycle
     - It is written into its slot, marked pending and joins the back of the pending
       queue. It stays in its slot until its verdict is written. Other VCs are not held.
   * - Tuple commit and a lookup of that entry
     - They never share a cycle. A lookup in an earlier cycle sees the old tuple and old
       valid bit, and a lookup in a later cycle sees the new ones. A pending head sees
       the tuple as it stands in its replay cycle.
   * - Two accesses to one tuple
     - The slave takes them one at a time, in the order in which it takes them.
   * - Staging register
     - It holds the last low word written. A high-word write commits whatever it holds,
       even a low word written for another entry, and keeps it for the next commit.
       Reading a low word returns the SRAM, never the staging register.
   * - Write and read waiting together at the AXI port
     - The slave chooses an access at the ``cfg_clk`` edge at which it sees its valids
       and raises the ready in the next cycle. A write and a read that both wait at that
       edge alternate, with the write first after ``cfg_rst_n``.
   * - Tuple commit and ``rst_n`` in one cycle
     - A tuple commit cut by ``rst_n`` may or may not have written its SRAM word, and its
       entry-valid flop is cleared either way.

Resets
======

Both resets are synchronous and active low. ``rst_n`` is registered at the slice root
and once more in the strip. If edge E is the first ``clk`` edge at which the root
register samples ``rst_n`` high, every core flop takes its first functional value at edge
E+2. A flit valid at edge E+2 is the first one accepted, and credit counts start at 2.
In the same way, if edge R is the first edge at which the root register samples
``rst_n`` low, every core flop is reset at edge R+2. The link outputs ``out_valid`` and
``in_credit`` keep their last values until edge R+2 and are 0 from then on, which is
the second cycle in which each unit's own reset is low.
``rst_n`` must be low for at least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 2
``cfg_clk`` cycles.

``rst_n`` alone resets all core state. Route entries, exit masks, rows, drop counters,
staging registers and entry-valid bits go to 0, so every tuple is invalid until it is
written again. Clock gating returns to its reset values. Flits inside the slice are lost,
and the neighbours are reset with the slice because every slice shares one reset. The AXI
slave holds its ready outputs low while the core is in reset. An access already passed to
the core is answered with SLVERR, or with its normal response if the core answered it
before the reset reached the engine. Either way it is answered once, and reset clears
whatever it wrote in flops. A tuple commit cut by ``rst_n`` may or may not have written
its SRAM word, and its entry-valid flop is cleared either way.

``cfg_rst_n`` alone resets the slave. Traffic goes on, and every core register keeps its
value. An access already passed to the core completes there, and its response is lost.
An access whose handshake completes at the last ``cfg_clk`` edge before the reset, or at
its first edge, may or may not complete and gets no response. An access without a
completed handshake never acts. The slave's outputs in the table below are low from the
first ``cfg_clk`` edge that samples ``cfg_rst_n`` low. After ``cfg_rst_n`` ends, the ready outputs stay low until the engine is idle, so
an old response can never complete a new access. The AXI master must be reset with
``cfg_rst_n``.

When both resets are asserted together the slice starts as after power-up. The release
order is free, because the slave waits for the core to leave reset and for the engine to
be idle.

The following table shows what each port does while the logic behind it is in reset.

======================================================  ==========================  =================
Port                                                    ``rst_n`` low               ``cfg_rst_n`` low
======================================================  ==========================  =================
``*_in_flit``, ``*_in_valid``                           Ignored                     Normal
``*_in_credit``                                         0                           Normal
``*_out_valid``                                         0                           Normal
``*_out_credit``                                        Ignored                     Normal
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  Low                         Low
``s_axi_bvalid``, ``s_axi_rvalid``                      Answer an access in flight  Low
Tile ``cfg_req_*``                                      Ignored                     Normal
Tile ``cfg_rsp_valid``                                  0                           Normal
======================================================  ==========================  =================

An access presented in the first cycle after either reset ends waits with its ready low
until the slave can take it, and is then taken and answered normally. A flit is accepted
only at edge E+2 or later. A flit presented earlier is ignored and its credit is lost, so
a sender outside the slice must not send before then. A sender that leaves reset on its
own edge E+2 can put its first flit on the link for edge E+3 at the earliest. A receiver
may therefore leave reset at most one cycle after its sender, and two cycles lose that
flit and its credit. Neighbouring slices must leave reset within one cycle of each
other.
