==================================
Whitbyjet-NOC design specification
==================================

1 Design
========

Whitbyjet-NOC is a clock-gated 2x4 mesh network-on-chip, the system fabric of
a mobile application processor, implemented in ASAP7 at 1.1 GHz (SS, 0.63 V,
100 C). Eight instances of one hardened router tile (``router_tile``) sit in a
top level (``noc_fabric``) that holds the AXI4-Lite configuration slave, the
activity counters, the clock divider, the reset synchronizers and the retiming
of the eight local ports. The ports, registers and link protocols seen from
outside are given in the interface specification. This document describes the
implementation behind them.

Each router has five ports (north, east, south, west, local), four virtual
channels by message class and 64-bit flits on credit-based links. Routing is
dimension-ordered, X first and then Y, which with message-class VCs is free of
routing and protocol deadlock. Each tile also carries one 128-bit register
stage of the display read bus for its row.

The power-gated domains of the reference document ("Ultra Fine-Grained
Run-Time Power Gating of On-Chip Routers for CMPs", sections on the gated
router and its wake-up control) are clock-gated here, because the kit has no
power switch. A domain keeps the reference document's two-cycle wake-up.

1.1 Names
---------

The levels, instances, clocks and modes have the following names.

================================ ============================================
Item                             Name
================================ ============================================
Tile module and sign-off name    router_tile
Top module and sign-off name     noc_fabric
Tile instances                   u_tile_r{row}_c{col}, row 0 south, col 0 west
Modes                            func, shift
Clocks                           core_clk (port clk, func), axi_clk (divided,
                                 func, top only), scan_clk (port clk, shift)
Resets                           core_rst_n, axi_rst_n (top, asynchronous),
                                 rst_n (tile, synchronous)
================================ ============================================

2 Router tile
=============

2.1 Ports
---------

Tile ports are named in the tile's own frame. Ports are numbered north 0,
east 1, south 2, west 3 and local 4 wherever a field or bit index names one.
Each of the five ports has an inbound channel ``{dir}_in_*`` and an outbound
channel ``{dir}_out_*`` with the fields below.

==================== ===== ====== ==============================================
Field                Width Dir    Description
==================== ===== ====== ==============================================
{dir}_in_valid       1     in     Flit valid
{dir}_in_vc          2     in     VC of the flit
{dir}_in_head        1     in     Head flit
{dir}_in_tail        1     in     Tail flit
{dir}_in_route       3     in     Output port of the flit at this router
{dir}_in_flit        64    in     Flit data
{dir}_in_wake        4     in     Wake request per VC from the upstream router
{dir}_in_credit      4     out    Credit returned upstream, per VC
{dir}_out_*          --    --     Mirror image of the inbound channel, same widths
==================== ===== ====== ==============================================

The other tile ports are listed below.

==================== ===== ====== ==============================================
Port                 Width Dir    Description
==================== ===== ====== ==============================================
clk                  1     in     Core clock
rst_n                1     in     Synchronous reset, active low, at least four
                                  cycles long
tile_x               2     in     Column strap, tied by the top
tile_y               1     in     Row strap, tied by the top; 1 means mirrored
disp_in_valid        1     in     Display beat valid
disp_in_data         128   in     Display beat data
disp_out_valid       1     out    Display beat valid, registered
disp_out_data        128   out    Display beat data, registered
cfg_gate_enable      1     in     GATE_EN of the router's GATE_CTRL register
cfg_idle_cycles      4     in     IDLE_CYCLES
cfg_ever_on          25    in     EVER_ON
event_flit           5     out    A flit left output port p (bit p)
event_bypass         5     out    A flit was caught by the bypass of input p
event_wake           25    out    Domain d woke up (bit numbering as EVER_ON)
scan_en              1     in     Scan shift enable
scan_in              4     in     Scan chain inputs
scan_out             4     out    Scan chain outputs
==================== ===== ====== ==============================================

Every event bit is registered and is high for one cycle per event.
``event_flit[p]`` equals the valid bit of output register p. The RTL ties
``scan_out`` low. The chains are stitched in the layout.

2.2 Pipeline
------------

A flit takes three cycles in a router, counted from the cycle in which it is
on the input pins to the cycle in which it is in the output register.

======= ======================================================================
Cycle   Action
======= ======================================================================
t       Flit on the input pins. The lookahead route for the next router is
        computed. At the end of the cycle the flit is written into its VC
        buffer, or into the bypass register if that buffer is asleep.
t+1     Switch and VC allocation over the VC fronts. The grant is registered.
        The granted flit leaves its slot, its credit is registered for return,
        and the output's credit counter is decremented.
t+2     Crossbar traversal from the granted slot into the output register.
t+3     Flit on the output pins (on the link to the next router).
======= ======================================================================

The bypass register is a sixth place in an input port, ahead of the four VC
buffers. A flit in it is the front of its VC and goes through the same
allocation and crossbar stages, so a bypassed flit also takes three cycles.
This keeps one crossbar lane per input, and a bypassed flit can never collide
with a granted buffered flit of the same input. The limits are five cycles
for the buffered path and three for the bypass path.

2.3 Route computation
---------------------

Routing is X first, then Y, in die coordinates. The head flit carries the
destination column and row (interface specification, section 4.1). The tile in
row 1 is mirrored about the x axis, so its own north port faces the die's
south. In a 2x4 array both rows reach each other through their own north
ports, and the south ports face the die edges and are tied off.

For a router at column x and row y, with strap ``tile_y`` = y, the output port
for destination (dx, dy) is:

========================= =====================================================
Condition                 Output port (tile frame)
========================= =====================================================
dx > x                    east
dx < x                    west
dx = x, dy > y            north if tile_y is 0, south if tile_y is 1
dx = x, dy < y            south if tile_y is 0, north if tile_y is 1
dx = x, dy = y            local
========================= =====================================================

The route field of an arriving flit is its output port at this router. The
router computes the output port at the next router (the lookahead route) in
the arrival cycle from the head flit's destination and the coordinates of the
neighbour behind the output port (east: x+1, west: x-1, north and south: the
row in that direction in die coordinates). Body and tail flits take the
lookahead route that their VC stored for the packet's head. A flit bound for
the local output keeps a lookahead route of 0, which the top ignores.

2.4 Input port
--------------

Each input port has four VC buffers of D = 4 slots in flip-flops and one
bypass register. A slot holds 72 bits: the flit (64), head, tail, the route at
this router (3) and the lookahead route (3). A VC buffer is first in, first
out. Each slot is written through its own fine-grained clock gate. A VC can
queue several single-flit packets for different outputs, so each slot keeps
its own routes.

A flit of VC v is written into the VC v buffer when that buffer's domain is
awake in the arrival cycle, and otherwise into the bypass register. The bypass
register also holds the VC. While the bypass register holds a flit of VC v,
that flit is the front of VC v, and flits arriving later for VC v queue behind
it in the buffer. The wake rules of section 2.8 guarantee that the bypass
register is empty whenever a flit meets a sleeping buffer. The RTL asserts
this.

The router returns a credit for VC v on ``{dir}_in_credit[v]`` in the cycle
after a flit of VC v leaves the buffer or the bypass register.

2.5 Switch and VC allocation
----------------------------

Because VCs are message classes, a flit of input VC v always uses output VC v.
Output VC (o, v) is held by one input from the head flit of a packet to its
tail. A single-flit packet never holds it.

In cycle t+1 the allocator works in two round-robin steps.

1. Each input chooses one of its VC fronts that can move: the front is valid,
   its output o is open at the next edge, the output's credit counter for VC v
   is not zero, and either the front is a head and (o, v) is free, or it is
   a body or tail flit and (o, v) is held by this input.
2. Each output chooses one of the inputs whose choice names it.

The grant is registered at the end of t+1, together with the granted slot.
At the same edge the front pointer advances, the output's credit counter is
decremented, the output VC is taken (head without tail) or freed (tail), and
both round-robin pointers move past the winner. A VC can therefore be granted
in consecutive cycles.

An output o is open at the next edge when its domain is awake or its wake has
been seen (``~asleep | wake_seen`` in section 2.8). A grant is never given for
an edge at which the output's clock is off.

2.6 Crossbar and output registers
---------------------------------

In cycle t+2 each output register takes the flit of the slot named by its
registered grant through a 5:1 crossbar of 72 bits. The output register holds
valid, VC, head, tail, the lookahead route (sent as ``{dir}_out_route``) and
the flit. The output register and its crossbar output form the output domain.

``{dir}_out_wake[v]`` is registered and high in the cycle after any of the
following holds for output o and VC v, and it stays high while any of them
holds:

- a flit of VC v routed to o is on any input's pins;
- any slot or bypass register of VC v holds a flit routed to o;
- a grant of VC v to o is registered;
- output register o holds a flit of VC v.

The upstream router thus raises a wake two cycles before its flit arrives on
the buffered path, and drops it only after its last flit of that VC for that
neighbour has left the output register.

2.7 Credits
-----------

Each output keeps a credit counter per VC (0 to D), clocked every cycle.
The local output's counters stop at D, so a credit beyond D from an agent is
dropped.
A counter counts up for each credit bit received and down for each grant. The
counters reset to zero. In each of the first D cycles after ``rst_n`` is
sampled high, every input returns a credit on all four VCs, so every sender
starts with D credits per VC. The first flit can leave an input at the
earliest five cycles after that, so these credits never meet a credit from a
departing flit.

The credit loop on a mesh link is five cycles: grant at the upstream (counter
decremented), crossbar, flit on the link and buffer write, grant and credit
register at the downstream, credit on the wire and counter increment. One VC
alone therefore carries D/5 = 4/5 of a link. On the local inbound link the
loop is also five cycles for an agent that sends in the cycle after it counts
a credit, since credits return without a retiming register. Two classes
together need 2D credits to cover the loop, so they carry one flit per cycle.

2.8 Clock gating, sleep and wake
--------------------------------

A tile has 25 gated domains: the 20 input VC buffers and the 5 output
registers with their crossbar outputs. Each domain has one root clock gate,
driven by the inverse of its sleep bit, which the clock tree places among
the domain's registers. Fine-grained gates below the root gates clock one
slot of each VC buffer: the free slot at the write pointer, in every cycle
that its domain runs. A flit arriving at the pins is thus captured without a
path from the pins into a gate enable, and what the slot captures without a
write is never marked valid. The bypass
registers and the display register belong to no domain and have gates of
their own on the tile clock. The control state of each port (VC
pointers and packet state, allocator pointers, output VC ownership and the
idle counters) sits behind a gate per port.

The gate enables and the sleep controllers take the reset and the gating
configuration (GATE_EN, EVER_ON and IDLE_CYCLES) from copies registered
inside the tile, one cycle after the pins, so that no gate enable and no
sleep decision starts at a pin.

Only these flip-flops are clocked in every cycle: the credit counters, the
credit return registers with the counter of the initial credit handout, the
wake output registers, the wake event registers, the display valid bit, the
registered copies of the reset and gating configuration, and per domain the
sleep bit and the wake-seen bit. That is 195 of 7,573 flip-flops at D = 4,
so 97.4% sit behind a gate. Every clock gate is an instance of the
clock-gate wrapper with its test enable on ``scan_en``, and every gate is
open while the registered copy of ``rst_n`` is low, which covers at least
three of the four reset cycles.

Each domain has two registered bits. For an input VC domain, ``wake_seen`` is
shared by the port's four VCs, and is set by the demand of any of them (a
flit on the pins, a wake line, a full bypass register or a flit in any of the
port's buffers), so a flit held in one VC keeps the port's other VCs awake. A domain that wakes
because GATE_EN or EVER_ON changed counts as a wake-up.

============ =================================================================
Bit          Next value
============ =================================================================
wake_seen    1 when the domain has demand in this cycle
asleep       when asleep: 0 if wake_seen is 1 or the domain may not sleep;
             when awake: 1 if the domain may sleep, has been idle for
             IDLE_CYCLES cycles and has neither demand nor wake_seen
============ =================================================================

A domain may sleep when GATE_EN is 1 and its EVER_ON bit is 0. The idle count
restarts whenever the domain has demand or wake_seen, and with IDLE_CYCLES at
0 a domain sleeps after one idle cycle.

A port's control gate is open while the port's input has demand (a flit on
its pins, in a slot or in its bypass register), while an input VC domain of
the port that may sleep is awake, while the input's wake_seen is set, and
while the port's output domain is awake or its wake_seen is set. The output
term holds whether or not the output may sleep, because the output's VC
ownership state behind that gate must follow every flit through an ever-on
output. The idle count sits behind the control gate, so it is kept, not
counted, while the gate is closed. With GATE_EN at 0 every domain is awake,
every control gate is open and the idle counts run. A domain that becomes
sleepable through a configuration change can therefore sleep after fewer
than IDLE_CYCLES further idle cycles. That never loses a flit, because sleep
still needs a cycle without demand.

================== ===========================================================
Domain             Demand
================== ===========================================================
Input VC (p, v)    a flit on port p's pins, any of port p's wake lines, a flit
                   in the VC buffer, or in port p's bypass register, up to the
                   edge of its grant
Output o           a flit on any input's pins routed to o, any VC front routed
                   to o, a registered grant to o, or a flit in output
                   register o
================== ===========================================================

A wake seen in cycle w sets wake_seen at the end of w and clears asleep at the
end of w+1, so the root gate passes the edge that ends cycle w+2. The domain
is writable in a cycle exactly when its asleep bit is 0 in that cycle.

A sender presents a flit only after the wake line of its VC was high in the
previous cycle (local retiming) or in the two previous cycles (mesh router).
On a mesh link the upstream raises the wake in the cycle after the flit is on
its own pins and holds it until the flit has left its output register, so the
flit always finds its buffer awake, and the bypass register of a mesh input
stays empty in normal operation. Every input keeps one so that the five ports
are alike. A flit from a local agent arrives one cycle after the retiming's
wake and can meet a sleeping buffer. Because every VC of a port wakes on the
same demand, and no domain of a port sleeps while its bypass register is
full, at most one flit per wake meets a sleeping buffer, and the bypass
register is free when it does.

The following rules complete the cycle-level behaviour.

- The output must be open at the edge that ends the crossbar cycle t+2. An
  output open at t+1 (``~asleep | wake_seen``) is awake at t+2, because the
  front routed to it is demand at t+1.
- A slot or the bypass register keeps its flit after its grant edge until the
  crossbar reads it in t+2. No write reaches it at the edge of its grant.
- A flit in the bypass register holds one of its VC's D credits. While it is
  there, the VC buffer holds at most D - 1 flits.
- A front that holds a credit and an open output waits at most two cycles for
  its grant when no other input competes: one for its output's wake and one
  for the round-robin turn of another VC.

An output domain wakes on an arriving flit's route, so it is open when that
flit reaches the crossbar two cycles later. It also wakes on any VC front
routed to it. That covers a flit that queued behind a blocked head while its
output slept: once it reaches the front, its output wakes within two cycles,
and the grant waits for it.

The per-port control gate is open while any of the port's domains that may
sleep is awake, while the port has demand or wake_seen, and while the port
holds a flit or a registered grant. The idle counters therefore run until
every sleepable domain of the port is asleep.

The local input's VC0 and VC2 are ever-on after reset (EVER_ON reset value),
following the reference document's treatment of CPU-facing buffers.

2.9 Display stage
-----------------

Each tile registers the display beat once: ``disp_out_valid`` and
``disp_out_data`` are flip-flop outputs that take ``disp_in_*`` in every
cycle. The data register is written only when ``disp_in_valid`` is high,
through its own clock gate. The valid register resets to 0. The stage sits
near the east edge, so that the last tile of a row drives the die's east
edge within 250 ps of its clock.

2.10 Reset and scan
-------------------

``rst_n`` is synchronous and lasts at least four cycles. While it is low every
clock gate is open, so the reset reaches every flip-flop whatever state the
gates were left in by scan or power-up. It clears every valid bit, pointer,
counter, ownership bit, credit counter, credit return bit and sleep bit.
Flit data is not reset.

In shift mode ``scan_en`` opens every clock gate. Every flip-flop is a scan
flip-flop, and each tile has four chains stitched by location after global
placement and again, each over its own flops, along the clock leaves after
the clock tree, so that neighbours in a chain share a leaf wherever they
can. SDFH has only an inverted output, so each chain inverts.

======== ========= ==============================
Chain    Flops     First flop
======== ========= ==============================
0        1,894     ``ever_on[4]``
1 to 3   1,893     input port VC buffers
======== ========= ==============================

The scan shift simulation (``scripts/scan_shift_sim.py``) passes through all
four chains of the globally routed tile of run r12.

3 Top level
===========

3.1 Clocks
----------

``axi_clk`` is the output of a clock gate on ``clk`` whose enable is the
divider register. The register toggles in every core cycle, and is forced to
0 while the synchronized "both resets asserted" signal is high. It is never
reset by one reset alone. Paths between the core and AXI clocks are
synchronous and timed.

3.2 Resets
----------

``core_rst_n`` enters a four-stage reset synchronizer, so the internal core
reset lasts at least four cycles after any pin pulse. It then passes register
pipelines of equal depth to the eight tiles, so every router leaves reset in
the same cycle. The top's own core-domain logic leaves reset in the same
cycle as the routers. ``loc{k}_link_up`` and ``disp{r}_link_up`` are registered
and rise in the first cycle after the tiles sample ``rst_n`` high, which is
the cycle in which the first credits appear.

``axi_rst_n`` enters a two-stage synchronizer on the AXI clock. The OR of the
two reset pins (low only when both are asserted) enters a two-stage
synchronizer on the core clock that drives the divider.

The top's scan chains take its 4,848 flops with synchronous or no reset, in
four chains of 1,212 stitched by location, and each tile's four chains are
reached through the tile's own scan pins, 36 chains in all. Chain 32 holds
344 flops on the AXI clock and 868 on the core clock. The 18 flops with an
asynchronous reset stay outside the chains, because no scan flip-flop of
the library has one: the core, AXI and divider reset synchronizers (eight
flops), the root core reset, the eight ``link_up`` registers of the local
ports and the ``east_link_up`` copy of display row 0. The scan shift
simulation passes through all 36 chains of the top after its clock tree
(run r14) with the tiles of run r12.

3.3 Local-port retiming
-----------------------

Inbound flits pass two registers. The first computes the route at router k
(section 2.3) from the head flit's destination, keeps it for the packet's
body flits, and raises ``local_in_wake[v]`` toward the tile for the flit's VC.
The second presents the flit to the tile. Outbound flits pass one register.
Credits pass the top without a register in both directions. While link up is
low the retiming drops inbound flits and credits and holds its outputs low.

3.4 Display input stage
-----------------------

Each row has one input register in the west column. With the four tile
stages the bus takes five cycles from edge to edge, within the limit of seven.

3.5 AXI slave, configuration and counters
-----------------------------------------

The AXI slave and the configuration registers are in the AXI domain. Each
router's configuration is registered once in the core domain beside its tile.
Each router's event lines are registered once beside its tile and counted in
the west column. The counters count events (flits per output, bypass captures
and wake-ups) rather than cycles, so they are still when the fabric is idle.

Beside the event bits, each router's event register holds ``event_seen``,
the OR of the same events, loaded at the same clock edges and reset with
them, so that it always equals the OR of the registered event bits. It is
the one bit that crosses the die to open the clock gate of that router's
step register in the west column. The step register holds, beside each
counter's step, ``step_any``, the OR of the steps, loaded from the event
bits at the same edges. The step register's gate opens on
``!rst_n | event_seen | step_any``: three registered bits, in place of an
OR of every event and step bit formed after the crossing, which missed
setup by 80 ps at the gate's enable in runs r27 and r28. An event is
counted in the same cycle as before the change; the counts are unchanged.
Assertions in the counters check both equalities and that every event bit
finds the step gate open, from the third edge of a reset until scan_en
rises. After a scan shift the registers hold scan data, and a reset is
needed before the counts mean anything, as before the change.

4 Sizes and budgets
===================

4.1 Buffer depth
----------------

Two message classes must fill every link, so 2D must cover the longest credit
loop. The mesh loop is five cycles. The local loop is five cycles for the
agent described in the interface specification, and an agent that takes one
more cycle to count its credits makes it six. D = 2 covers neither, D = 3
covers both with no cycle to spare, and D = 4 covers a loop of up to eight
cycles. D = 4 is chosen for the two cycles that it leaves beyond the
six-cycle loop, which allow a later allocator stage.

The first synthesis counted both depths. Yosys with the slow RVT library,
before scan, gave the following sizes.

========= ========== ============ ==================== ============
Depth     Cells      Flip-flops   Behind a clock gate  Area
========= ========== ============ ==================== ============
D = 3     16,282     6,041        97.6%                3,349 um2
D = 4     20,385     7,542        97.8%                4,154 um2
========= ========== ============ ==================== ============

D = 4 is the smallest depth that meets the throughput rule with a cycle to
spare, and it is also the one nearer the planned 25,600 cells. The flow's
synthesis for speed (three threshold voltages) gives 22,815 cells at D = 4,
and the placed tile with scan and its repair buffers has about 25,300.
That measured size is the tile's planned size from here on. No logic was added or removed to move it.

The top's own logic (AXI slave, configuration, 56 activity counters of 32
bits, local-port retiming, display input stages, resets) counts about 15,500
cells in the same Yosys count and 22,985 in the flow's synthesis, above the
planned 11,800. The counters take about 11,300 of the 15,500. These
measured figures replace the planned one.

The routed sizes are larger again, for the reasons in the table below. The
fabric of r24 held 268,059 placed cells against about 217,000 planned.

=================== ============ ==================================================
Level               Cells        Cause of the difference
=================== ============ ==================================================
Tile, routed (r22)  28,687       2,510 hold buffers, 1,844 of 2,429 at the tree
                                 stage on scan shift paths (SI pins) and 585
                                 behind the tile's inputs; the clock tree and
                                 setup repair
Top, own (r24)      about 36,000 14,900 in the activity counters (56 counters of
                                 32 bits with their step and read registers), and
                                 10,190 hold buffers
Top, hold (r25)     4,605 hold   With the matched clock trunk, no hold buffer
                    buffers      lies between the top and a tile; 3,774 sit behind
                                 input ports, whose minimum input delay is 0, and
                                 571 on scan shift paths (trial c, tree stage)
=================== ============ ==================================================

No cell was added to reach a size, and no function was cut to shrink one.
Hold buffers are reduced only at their cause: the clock structure (r25)
and, still open, the scan shift paths of the tile, where a chain's
neighbouring flops stand behind different clock gates.

4.2 Clock budget
----------------

=========================== ==================================================
Item                        Budget
=========================== ==================================================
Core period                 909 ps, uncertainty 30 ps setup and 8 ps hold,
                            5% OCV, SS 0.63 V 100 C
Tile ports                  half the period each side of every tile pin,
                            except disp_out, driven within 250 ps
Top ports                   local 360 ps, display 500 ps, AXI 820 ps at
                            1,818 ps
Latency                     hop 3 cycles (limit 5, bypass limit 3), display 5
                            cycles (limit 7)
IR drop                     2.4% at full load (3% at 1.25 times): 0.5% inside
                            the tile and 1.9% in the top
SLVT                        at most 32% of cells at each level
Clock gating                at least 85% of flip-flops behind a gate
=========================== ==================================================

4.3 Floorplan
-------------

The tile is square and sized from its cell area at 54% utilization, with
every flip-flop counted as its scan twin: sqrt(4,353.9 / 0.54) = 89.79 um,
rounded up to the row height, gives a core of 89.91 um and a die of
92.07 um with a margin of four rows for pins and end caps. Each mesh
port has its pins on its own edge, with its input buffers and output register
in a band along that edge. The allocator, credit counters and crossbar sit in
the centre. The local port shares the south edge with the south port, the
configuration, event, scan and reset pins. The clock pin is at the centre of
the north edge, which faces the channel between the rows in both
orientations. The clock gates are not fenced: the tree builder places each
gate among its registers. The display bus enters on
the west and leaves on the east in the northern third of the tile, with its
register near the east edge. The tile routes on M1 to M6 and has its power
pins on M6.

The top places the tiles in a 2x4 array with channels of at most 10 um, the
north row mirrored, a west column of 30 um for the AXI slave, registers
and counters, and strips of about 10 um along the north and south edges for
the local-port retiming. The AXI slave, the counters, the reset
synchronizers and the AXI clock gate are held in the west column by an
inclusive placement region. The counters and the slave took 2,135 um2 when
placed (r11), which would fill a 20 um column to about 50% before the
clock tree and repair; left free, the placer spilled the counters into the
channels (r14). The column is 30 um wide. Other cells, and the buffers
that later stages add, may also stand in it.
Signals route to M7. M8 and M9 carry the power mesh, fed from bumps at a
50 um pitch per rail.

4.4 RTL freeze and tile outline
-------------------------------

The RTL is frozen at commit 5a41a43. From then on a change to it needs a
reason from a report, a review row or a failing test, and coverage runs
with every landing.

Changes after the freeze:

- The protocol checks arm at the third clock edge in a row with their
  reset low. In the gate-level runs of sign-off (r17 and r19), which start
  from random and from all-ones state, the checks in the counters and in
  the tiles' ports and buffers judged the power-up state before the
  bench's reset reached them, and stopped every run. A first fix, armed at
  the first edge in reset, still stopped the start from seed 3 at its
  second edge: the reset stage beside the west column had started low and
  then passed on the random state of the root stage. Each module with
  checks now counts the edges of its reset, and its checks are disabled
  until the third low edge in a row, which only the bench's reset gives.
  The bench of the tile alone holds its reset for four to six cycles. The
  change touches no functional logic. Synthesis drops the checks, but
  their removal leaves a netlist of another shape, so the layouts of r17
  and r19, built from the netlists before it, rest on sign-off's rtl check
  against the new RTL.

The outline follows from the tile as routed, not from its synthesis. After
the clock tree, its balance, the scan chains stitched along the clock
leaves and the repair at global routing (run r16, commit 34dcb73), the
tile's cells take 5,058 um2, which is 63% of the 89.91 um core. At 54% the
core must be sqrt(5,058 / 0.54) = 96.78 um, rounded up to 359 rows of
0.27 um:

================= ============= ===================
Outline           Core          Die
================= ============= ===================
Tile              96.93 um      99.09 um
Top (2x4 array)   --            460.06 x 228.08 um
================= ============= ===================

The top's die follows with a west column of 30 um (section 4.3),
channels of 9.9 um, strips of 10 um and an east margin of 4 um. This
outline is the one implemented from run r17 on, where the routed tile's
cells take 4,956 um2, 52.7% of the core. Of the area of r16, 2,640 hold
buffers take 193 um2 and the clock tree 324 um2. Before the chains
were stitched along the leaves and the functional inputs were given a
25 ps minimum delay, the tile needed 10,223 hold buffers and 5,610 um2
(run r12).

4.5 Power
---------

Power is judged on three workloads of the fabric bench: full load (uniform
random traffic that saturates every local port, with the display bus
streaming), idle, and two local ports (loc2 and loc5) at half injection
with the display bus idle. Each tile instance is replayed on the routed
tile's netlist from its own pins in the fabric's run, and the top's own
cells come from the sign-off power runs of the same bench on the routed
top, at the typical corner over each workload's window.

The tile's own sign-off run takes its power from the bench of the tile
alone, whose three workloads use the same configuration. At full load
all five inputs are saturated with uniform random traffic, each flit
bound for one of the four other ports, and the display bus streams. At
half injection the local input takes one flit every other cycle on
average while the mesh inputs are idle. No tile of the 2x4 mesh carries
this full load, since its south port is tied off, so these figures
describe the tile and not the fabric. On the current routed tile they
read 16.00 mW at full load, 1.64 mW idle (10.3%) and 4.10 mW at half
injection (25.6%).

The workloads run in the operating configuration that software writes
after reset: IDLE_CYCLES 0, so that a domain sleeps after one idle cycle,
and EVER_ON 0x0005_0000, its reset value, so that the local port's VC0
and VC2 (the CPU's request and response channels) stay clocked in every
router while every other domain may sleep.

The measured power is given below.

=================== ========== ========== ========== ========== ========== ===========
Workload            Total      Internal   Switching  Leakage    Of full    Window
                    (mW)       (mW)       (mW)       (mW)       load       (ns)
=================== ========== ========== ========== ========== ========== ===========
Full load, fabric   105.81     67.94      37.15      0.72       --         379.5-2554.7
Idle, fabric        15.36      10.12      4.40       0.84       14.5%      406.8-2224.3
Half, fabric        37.13      24.98      11.35      0.80       35.1%      288.6-2205.7
Full load, tile     12.95      8.28       4.60       0.08       --         379.5-2554.7
Idle, tile          1.64       1.11       0.44       0.09       12.7%      406.8-2224.3
Half, tile          4.97       3.34       1.54       0.09       38.7%      288.6-2205.7
=================== ========== ========== ========== ========== ========== ===========

The fabric rows hold the top's own cells (14.16, 2.24 and 4.99 mW) and the
eight tiles. The tile rows are the busiest tile of each workload (u_tile_r0_c2
at full load, u_tile_r1_c1, which injects, at half injection), and the limits
of 15% and 35% apply to the fabric. These figures are from run r36
(instance_power.py, commit 54f49e3). The half-injection workload misses its
limit of 35% by 0.1 point. The two ever-on buffers of each router clock
their free slots in every cycle, which costs 0.55 mW a tile (1.64 mW idle
against 1.09 mW with every domain allowed to sleep, in the tile's own bench
on the same layout in r34), or 4.4 mW of the fabric's 37.13 mW.
