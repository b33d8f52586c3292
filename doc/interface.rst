=====================================
Whitbyjet-NOC interface specification
=====================================

1 Overview
==========

noc_fabric is the system interconnect of the application processor. It connects
eight local agents (one per router) over a 2x4 mesh of router tiles, carries
the display engine's 128-bit read bus across each row from west to east, and is
configured over an AXI4-Lite slave. All ports except the resets are synchronous
to the core clock ``clk`` (909 ps) or to the AXI clock, which is ``clk`` divided
by two inside the fabric and announced on ``divider_phase``.

Router k sits at column ``k mod 4`` and row ``k div 4``. Row 0 is the south
row, column 0 the west column. Its agent uses local port k.

2 Top-level ports
=================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan pins are listed below.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
clk             in    1     Core clock, 1.1 GHz; scan clock in shift mode
core_rst_n      in    1     Core reset, active low, asynchronous
axi_rst_n       in    1     AXI reset, active low, asynchronous
divider_phase   out   1     High in every core cycle that ends on an AXI clock
                            rising edge
scan_en         in    1     Scan shift enable; forces every clock gate open
scan_in         in    36    Scan chain inputs
scan_out        out   36    Scan chain outputs
=============== ===== ===== ==================================================

Chains 0 to 31 belong to the routers (chain ``4k + i`` is chain i of router
k), and chains 32 to 35 to the top level's own logic. Scan is shifted at
100 MHz with ``scan_en`` high. ``scan_en`` must be low in functional operation.

2.2 Local port k (k = 0 to 7)
-----------------------------

Each local port is a pair of credit-based flit channels and a link status
output. Inbound (agent to fabric) signals are named ``loc{k}_in_*`` and
outbound ones ``loc{k}_out_*``.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
loc{k}_in_valid       in    1     Flit valid
loc{k}_in_vc          in    2     Virtual channel (message class)
loc{k}_in_head        in    1     First flit of a packet
loc{k}_in_tail        in    1     Last flit of a packet
loc{k}_in_flit        in    64    Flit data
loc{k}_in_credit      out   4     One credit for each VC whose bit is set
loc{k}_out_valid      out   1     Flit valid
loc{k}_out_vc         out   2     Virtual channel
loc{k}_out_head       out   1     First flit of a packet
loc{k}_out_tail       out   1     Last flit of a packet
loc{k}_out_flit       out   64    Flit data
loc{k}_out_credit     in    4     One credit for each VC whose bit is set
loc{k}_link_up        out   1     Router k and its retiming are out of reset
===================== ===== ===== ============================================

2.3 Display bus row r (r = 0, 1)
--------------------------------

The display read bus of row r enters on the west edge and leaves on the east
edge. It has no flow control.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
disp{r}_in_valid      in    1     Beat valid
disp{r}_in_data       in    128   Beat data
disp{r}_out_valid     out   1     Beat valid
disp{r}_out_data      out   128   Beat data
disp{r}_link_up       out   1     Row r takes beats
===================== ===== ===== ============================================

2.4 AXI4-Lite slave
-------------------

The slave follows the AXI4-Lite protocol on the AXI clock. Protection signals
are not present. Addresses are byte addresses and data is 32 bits wide.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
axi_awvalid           in    1     Write address valid
axi_awready           out   1     Write address ready
axi_awaddr            in    12    Write address
axi_wvalid            in    1     Write data valid
axi_wready            out   1     Write data ready
axi_wdata             in    32    Write data
axi_wstrb             in    4     Write byte strobes
axi_bvalid            out   1     Write response valid
axi_bready            in    1     Write response ready
axi_bresp             out   2     Write response (OKAY or SLVERR)
axi_arvalid           in    1     Read address valid
axi_arready           out   1     Read address ready
axi_araddr            in    12    Read address
axi_rvalid            out   1     Read data valid
axi_rready            in    1     Read data ready
axi_rdata             out   32    Read data
axi_rresp             out   2     Read response (OKAY or SLVERR)
===================== ===== ===== ============================================

3 Clocks
========

The AXI clock is made inside the fabric by a clock gate that passes every
second core clock pulse. Its enable is a divider register that toggles in
every core cycle. ``divider_phase`` is that register, so it is high in the core
cycle that ends on a rising AXI clock edge. An AXI master runs from the same
core clock and samples and drives the AXI ports on the core edges that end a
cycle with ``divider_phase`` high. Input and output timing on the AXI ports is
given against the AXI clock (820 ps).

While both resets are asserted the divider is held low, so the AXI clock stops.
The divider runs freely through a reset of either domain alone. A divider that
is held low can only lengthen an AXI period, never shorten it.

4 Local link protocol
=====================

4.1 Flits and packets
---------------------

A packet is one or more flits on one VC. Its first flit has ``head`` set and
its last flit has ``tail`` set. A single-flit packet has both. The head flit
carries the destination router in its low bits. Every bit of every flit, the
destination bits included, is delivered unchanged.

============ ==================================================================
Head bits    Meaning
============ ==================================================================
[1:0]        Destination column
[2]          Destination row
[63:3]       Payload
============ ==================================================================

The four VCs are the message classes of the reference document: VC0 request,
VC1 request to memory, VC2 response and VC3 persistent request. A packet stays
on its VC from source to destination.

On one VC of one channel the flits of a packet are contiguous. Packets on
different VCs may interleave flit by flit. The fabric delivers the packets of
one VC from one source to one destination in the order sent. Packets from
different sources, or on different VCs, have no defined order.

4.2 Transfer and credits
------------------------

A flit is transferred in every cycle in which ``valid`` is high. The sender
must hold a credit for the flit's VC. Every credit is one free flit slot at the
receiver. A credit bit set in one cycle returns one credit of that VC, and
several bits may be set in one cycle. Credits are counted per VC by the sender.

The fabric holds 4 slots per VC for each inbound local port (D = 4). An agent
holds at least one slot per VC and hands the fabric one credit for each, up
to four per VC. The fabric counts at most four credits per VC on an outbound
local link and drops any beyond that.

The fabric returns an inbound credit in the cycle after the one in which the
flit leaves the router's input buffer, without a retiming register, so an
agent that sends in the cycle after a credit arrives sees a credit loop of five
cycles. One VC alone then reaches 4 flits in 5 cycles. Two VCs together carry
one flit per cycle.

The fabric counts an outbound credit in the cycle it is presented, and can
present a flit that uses it on ``loc{k}_out_valid`` four cycles later.

4.3 Link up and restart
-----------------------

``loc{k}_link_up`` is low from the assertion of a core reset until router k and
its retiming leave reset. While it is low:

- the fabric ignores ``loc{k}_in_valid`` and ``loc{k}_out_credit``;
- the fabric holds ``loc{k}_out_valid`` and ``loc{k}_in_credit`` low;
- the agent must clear both of its credit counters and send nothing.

A low link ends every packet in both directions. The agent discards any
partial packet that it was receiving, and restarts sending with a head flit.
The fabric does the same, because the reset clears all of its packet state.

In the cycle in which ``loc{k}_link_up`` rises, and in the next three cycles,
the fabric sets all four bits of ``loc{k}_in_credit``, giving the agent four
credits per VC. From the cycle in which it sees ``loc{k}_link_up`` high, the
agent returns one credit on ``loc{k}_out_credit`` for each free slot it holds
(at most one per VC per cycle). A flit may be sent in the first cycle after a
credit has been counted.

4.4 Latency
-----------

A flit that meets no contention takes three cycles in each router it passes
through, whether it goes through the input buffer or the bypass register. Its
latency from the cycle it is presented on ``loc{j}_in_valid`` to the cycle it
appears on ``loc{k}_out_valid`` is

    L = 3 + 3 H cycles,

where H is the number of routers on its path (1 when j equals k). The fixed
three cycles are the two inbound and one outbound retiming stages. A router's
hop latency is therefore (L - 3) / H.

5 Display bus
=============

A beat presented on ``disp{r}_in_valid`` while ``disp{r}_link_up`` is high
appears on ``disp{r}_out_valid`` exactly five cycles later with the same data.
Beats are never reordered, dropped or repeated while the link stays up. There
is one register stage in the top and one in each of the four routers.

``disp{r}_link_up`` is low from the assertion of a core reset until every stage
of the row is out of reset. Beats presented while it is low are dropped.
``disp{r}_out_valid`` is low during a core reset, and beats that were inside
the row when the reset was asserted are discarded. A beat presented in the
cycle in which ``disp{r}_link_up`` rises is delivered.

6 Resets
========

6.1 Core reset alone
--------------------

``core_rst_n`` is synchronized to the core clock and lasts at least four core
cycles inside the fabric, however short the pin pulse. It clears the routers,
the local-port retiming, the display stages and the activity counters. It
reaches all eight routers in the same cycle. The configuration registers and
the AXI slave are not affected.

During a core reset an AXI access to an activity counter completes with SLVERR
and has no effect. Accesses to the configuration registers complete normally.

6.2 AXI reset alone
-------------------

``axi_rst_n`` is synchronized to the AXI clock. It clears the AXI slave and
returns the configuration registers to their reset values. Traffic goes on.
An access in flight when the reset is asserted is abandoned, and the master
must not expect a response to it. Accesses in the first AXI cycle after the
reset ends are accepted.

6.3 Both resets
---------------

Asserting both resets resets both domains and holds the AXI clock stopped,
as described in section 3. This is the power-on reset.

7 Registers
===========

7.1 Map
-------

Each router k has a block of registers at ``0x100 * k``. The global block is
at ``0x800``. Every other address is unmapped.

======== ============== ====== ============ ======================================
Offset   Name           Access Reset        Description
======== ============== ====== ============ ======================================
0x00     GATE_CTRL      RW     0x0000_0001  Bit 0 GATE_EN: clock gating enabled
0x04     IDLE_CYCLES    RW     0x0000_0004  Bits 3:0: idle cycles before sleep
0x08     EVER_ON        RW     0x0005_0000  Bits 24:0: domains that never sleep
0x10     FLITS_NORTH    RC     0            Flits sent on the north output
0x14     FLITS_EAST     RC     0            Flits sent on the east output
0x18     FLITS_SOUTH    RC     0            Flits sent on the south output
0x1C     FLITS_WEST     RC     0            Flits sent on the west output
0x20     FLITS_LOCAL    RC     0            Flits sent on the local output
0x24     BYPASS         RC     0            Flits caught by a bypass register
0x28     WAKE           RC     0            Domain wake-ups
======== ============== ====== ============ ======================================

The global block holds one register.

======== ============== ====== ============ ======================================
Offset   Name           Access Reset        Description
======== ============== ====== ============ ======================================
0x800    STATUS         RO     see text     Bit 0: core reset active
======== ============== ====== ============ ======================================

EVER_ON bit ``4p + v`` (p from 0 to 4) names the input buffer of VC v at port
p, and bit ``20 + p`` the output domain of port p. Ports are numbered north 0,
east 1, south 2, west 3 and local 4 in the router's own frame (section 2 of
the specification). The reset value keeps VC0 and VC2 of the local input
awake. Unused register bits read as zero and ignore writes.

Access RW registers are read and written, with the byte strobes applied. RC
registers are 32-bit activity counters that wrap. A write with any strobe set
clears the counter to zero, whatever the data.

7.2 Responses
-------------

Each access gets the response below.

=================================================== =========== ===========================
Access                                              Response    Effect
=================================================== =========== ===========================
Configuration register, any time                    OKAY        as above
Counter, core domain out of reset                   OKAY        as above
Counter, during a core reset                        SLVERR      none, reads 0
STATUS read                                         OKAY        none
STATUS write                                        OKAY        none
Unmapped address                                    SLVERR      none, reads 0
Address not a multiple of four                      as the word that contains it
=================================================== =========== ===========================

Each access is judged at the AXI edge that loads its response, which for a
write is the edge that takes it and for a read is the second AXI edge after
its address is accepted. A counter access gets SLVERR, and STATUS bit 0 reads
1, when that edge lies from the second core clock edge after ``core_rst_n``
is asserted up to the edge before the one at which ``loc{k}_link_up`` rises.
A counter read whose address is accepted shortly before ``core_rst_n`` is
asserted can therefore get SLVERR. A counter read whose address is accepted
at or after the fourth core clock edge before ``loc{k}_link_up`` rises gets
OKAY and the count since the reset.

7.3 Concurrent requests
-----------------------

The slave holds one write and one read at a time. A write is taken when both
its address and its data have been accepted, which may happen in either order
or together. The slave does not accept a new write address or data before the
AXI cycle after the one in which the write response is accepted, nor a new
read address before the AXI cycle after the one in which the read data is
accepted.

A read of a configuration register returns its value after every write taken
up to the AXI edge after the one that accepts its address. A read of a
counter whose address is accepted in the AXI cycle in which a clearing write
to that counter is taken returns 0 plus the events counted after the clear.

A counter counts each event exactly once. Events reach the counter at most
eight core cycles after they happen in the router, so a read made sixteen
cycles after the last event returns the exact count. A read returns the value
at one core clock edge between the acceptance of the address and the read
data, so a read while traffic flows returns some value between the counts at
those two times. A clearing write loses no event that reaches the counter
after its AXI cycle.

A write to a configuration register reaches the router within three core
clock edges of the AXI edge at which the write is taken, and a domain that the
write wakes takes flits from the fourth core cycle after that edge. Gating
configuration may change at any time. A change never loses, duplicates or
reorders a flit. It only changes when domains may sleep.

8 Ordering and arbitration
==========================

When several inputs of a router hold packets for the same output VC, the
output VC goes to one of them at a time and is held from the head to the tail.
Which input wins is not defined, but every waiting packet is served within a
bounded time (round-robin at every arbiter). When two inputs compete for one
output in one cycle, one flit passes and the other waits.

Packets of one VC from one source to one destination arrive in order, because
routing is deterministic (X first, then Y) and every buffer is first in, first
out.
