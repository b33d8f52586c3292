=============================
Whitbyjet-NOC protocol models
=============================

1 Models
========

The wake, bypass and credit protocol of the router tile is checked with two
Murphi models in ``model/protocol``, compiled by rumur into C verifiers. The
message model (``link.m``) follows flits, wake lines and credits over one link
between two routers. The cycle model (``input_port.m``) steps one input port
with its sleep controller, bypass register and VC buffers, two output domains
and their grant, one clock edge per rule and with every register. The rules
they check are those of the design specification, sections 2.2 and 2.4 to 2.8,
and of the interface specification, section 4.2.

Both models use two VCs and D = 2 slots per VC instead of four. Two VCs are
the fewest at which flits of different classes meet in one input port, one
bypass register and one crossbar lane. D = 2 is the fewest at which a flit
queues behind another flit of its own VC. The wake and bypass rules do not
count slots, and the credit count is checked as a sum, so a larger D adds
states without adding cases.

``make model`` builds and runs both verifiers. It fails when a verifier
reports an error, a cover that is never reached or a violated liveness
property, when it crashes, and when it runs past five minutes. The verifiers
are generated with ``rumur --threads 4 --pack-state off`` (rumur 2025.02.02)
and compiled with ``cc -O2 -mcx16``. The results on the project's build host
are given below.

============ ========== =========== ============ ========
Model        Level      States      Rules fired  Run time
============ ========== =========== ============ ========
link         message    43,616      252,756      <1 s
input_port   cycle      1,149,168   17,078,976   92 s
============ ========== =========== ============ ========

Neither model finds an error in the specification's rules, and every cover is
reached. Section 6 lists what the models show beyond that.

2 Message model
===============

2.1 Contents
------------

The upstream router's output keeps one credit counter per VC. It takes at most
one flit per VC for the link at a time, raises that VC's wake line when it
takes it, and holds the line until the flit has been written downstream. The
link is an ordered channel, and the credit return is a count per VC of credits
on their way back. The downstream input port has one FIFO per VC, the bypass
register, the shared ``wake_seen`` bit and one ``asleep`` bit per VC domain.
A sink takes the front of any VC at any time, the bypass register first when
it holds a flit of that VC, and returns its credit. GATE_EN and EVER_ON are
one free bit per domain that may change at any step.

Rules fire in any order. Cycle timing enters the model in two places only:

- ``wake_seen`` is set in the step in which the upstream raises a wake line,
  because the downstream registers the line at the next edge and the flit
  cannot arrive before that edge.
- A flit that meets a sleeping buffer is captured by the bypass register, and
  every asleep domain of the port wakes in the same step. The wake seen one
  cycle before the flit clears ``asleep`` at the end of the capture cycle.

Otherwise a sleeping domain with ``wake_seen`` set wakes at any later step, so
the model covers both the one-cycle wake lead of the local link and the
two-cycle lead of a mesh link. A domain sleeps at any step at which it is
allowed to sleep, has no demand and no ``wake_seen``, which stands for every
IDLE_CYCLES value. Sequence numbers restart whenever a VC is empty.

2.2 Checks
----------

The downstream treats every message that its state does not expect as an
error. The checks are listed below.

=================================================== ==========================================
Check                                               Form
=================================================== ==========================================
No buffer overflow                                  error on a flit at a full buffer
Bypass register never overwritten                   error on a flit at a sleeping buffer while
                                                    the bypass register is full
Every flit preceded by its wake                     error on a flit at a sleeping buffer
                                                    without ``wake_seen``
No excess credit                                    error on a credit that would raise the
                                                    upstream counter above D
Credit conservation                                 invariant, per VC: counter, credits on the
                                                    return path, flits on the link, in the
                                                    buffer and in the bypass register add up
                                                    to D
Order, loss and duplication within a VC             sequence number (modulo 4) at the sink
A buffer that holds a flit is awake                 invariant
Deadlock freedom                                    liveness: from every reachable state a
                                                    state is reachable in which every flit has
                                                    been delivered
=================================================== ==========================================

The covers below show that the bypass cases are reached.

=================================================== ==========
Cover                                               Hits
=================================================== ==========
A flit is caught by the bypass register             5,184
A flit queues behind the bypass register in its VC  1,136
A VC holds every one of its credits as flits        26,768
=================================================== ==========

2.3 What it leaves out
----------------------

The model has no clock. Packets of more than one flit, output VC ownership and
the allocator are left out, since the sink drains any front. The model starts
with D credits per VC on the return path, as after the reset hand-out of
section 2.7, and does not model link-up or a reset in mid-traffic. A deeper
queue at the upstream would change nothing downstream, because its wake line
is already high.

3 Cycle model
=============

3.1 Contents
------------

One rule is one clock edge. It computes every next value from the registers
of the current cycle and then writes them, in the order of the pipeline in
section 2.2 of the specification. The registers are listed below.

=============================== ================================================
Register                        Model
=============================== ================================================
Input pins and wake line        flit (VC, route, sequence number) and the OR of
                                the port's wake lines, inputs of the cycle
VC buffers                      two slots per VC, head pointer and count
Bypass register                 valid and flit
Sleep controller                shared ``wake_seen`` and ``asleep`` per VC
Credit return register          one bit per VC
VC round-robin pointer          moves past the winner
Grant register                  valid, granted place (bypass register or slot)
                                and a copy of the flit for the checks
Output domains 0 and 1          ``asleep``, ``wake_seen`` and output register
                                valid, with the VC for output 0
Credit counters of output 0     one per VC, 0 to D
Upstream credit counters        one per VC, at the sender
=============================== ================================================

In each cycle the allocator picks, round robin, one VC front that can move.
A front can move when its output is open at the next edge (``~asleep |
wake_seen``) and output 0 holds a credit for its VC. The grant check, the
crossbar read named by the grant register, the output register write, the
credit updates, the new grant with its front pointer and credit return, and
the arrival into the VC buffer or the bypass register follow. Demand for every
domain is taken from the table in section 2.8.

The environment makes four choices in every cycle. They are listed below.

=================== ===========================================================
Choice              Range
=================== ===========================================================
Next flit           none, or a VC and an output, when the upstream holds a
                    credit (counting the one returned in this cycle) and its
                    wake line was high in this cycle (local link) or in this
                    and the previous cycle (mesh link)
Next wake line      free
Credit of output 0  one credit of either VC whenever its downstream holds a
                    flit, so a credit can be withheld for any time
Sleep per domain    an idle awake domain sleeps or stays awake, and an asleep
                    domain without a wake stays asleep or is woken by a change
                    of GATE_EN or EVER_ON
=================== ===========================================================

The start state chooses the link kind, mesh or local, and leaves every domain
awake with D credits at every sender.

3.2 Checks
----------

The checks and the message each prints are listed below.

=================================================== ==========================================
Check                                               Message
=================================================== ==========================================
No grant to a closed output                         grant for an edge at which the output
                                                    clock is off
No write into a closed output register              crossbar writes an output register whose
                                                    clock is off
No flit held under a stopped clock                  output register holds a flit while its
                                                    clock is off
Bypass register never overwritten                   flit meets a sleeping buffer while the
                                                    bypass register is full
Granted place intact until the crossbar reads it    granted flit overwritten before the
                                                    crossbar read it, and flit written into a
                                                    slot at the edge of its grant
No buffer overflow                                  flit arrives at a full buffer
Mesh inputs never bypass (section 6.1)              flit meets a sleeping buffer on a mesh
                                                    link
Order, loss and duplication within a VC             flit lost, duplicated or out of order
Progress                                            front with a credit waits too long for
                                                    its grant
Credit conservation on the input side               invariant
A buffer that holds a flit is awake                 invariant
=================================================== ==========================================

The progress check counts, per VC, the cycles in which a front holds a credit
and is not granted, and fails above two. Every front with a credit is thus
granted within three cycles, and with credits returned every flit leaves the
port. A rumur liveness property on this model takes 430 s, past the limit, so
the bound is checked instead. It is the stronger property.

Two checks hold by construction. A slot is written only when its domain is
awake, because the write select and the root gate enable are the same
``asleep`` bit. The RTL must keep them the same bit. One flit uses the
crossbar lane of the input per cycle, because the bypass register is a VC
front, takes part in allocation, and one grant register per input names one
place. The cover on the lane shows both fronts able to move in one cycle, and
the overwrite checks show that the losing place stays intact.

The covers below show that the cases of interest are reached.

=========================================================== ==========
Cover                                                       Hits
=========================================================== ==========
A flit is caught by the bypass register                     116,848
A flit queues behind the bypass register in its own VC      39,856
A queued flit reaches the front while its output sleeps     15,840
The bypass register and the other VC's front compete        28,816
for the lane
A front waits on a withheld credit                          359,584
A mesh-link wake reaches a sleeping buffer                  13,344
=========================================================== ==========

The third cover is the case of design review DR-1, a flit queued behind a head
that waits on a starved credit while its own output sleeps.

3.3 What it leaves out
----------------------

The model was cut down to finish within the limit, and leaves out the
following:

- The downstream of output 1 always has room, so only output 0 has credit
  counters and a credit stall. The outputs are alike, so the DR-1 case is
  reached with the stalled head on output 0 and the queued flit on output 1.
- No other input competes for the outputs. A lost output arbitration delays
  a front as a credit stall does, and the bound across five inputs is not
  checked.
- Packets of more than one flit and output VC ownership.
- The per-port control gate. Every pointer update falls in a cycle with port
  demand or a flit held, which the gate condition of section 2.8 includes.
- Reset, link-up and the two-cycle delay of a configuration write, which the
  free sleep choice covers.
- The upstream may send in the cycle after a credit returns, which is faster
  than a router or agent can, and so includes every slower sender.

4 Broken rules
==============

``make model-broken`` copies a model, breaks one rule with a one-line edit,
and passes only when the broken copy fails with the expected message. It runs
in about two minutes. The broken rules and what the verifiers printed are
listed below. State counts vary a little between runs, since the search uses
four threads.

============================ ============================================ ==================================== ========== ======
Name                         Broken rule                                  Printed                              States     Time
============================ ============================================ ==================================== ========== ======
link_sleep_with_bypass_full  bypass register left out of port demand      flit meets a sleeping buffer while   4,111      <1 s
                                                                          the bypass register is full
link_bypass_not_front        sink takes the VC buffer before the bypass   flit lost, duplicated or out of      1,011      <1 s
                             register                                     order
link_bypass_credit_lost      no credit for a flit leaving the bypass      liveness property "every flit is     82,924     1 s
                             register (conservation invariant removed)    delivered once the sink drains"
                                                                          violated
port_sleep_with_bypass_full  bypass register left out of port demand      flit meets a sleeping buffer while   715,542    41 s
                                                                          the bypass register is full
port_output_ignores_fronts   VC fronts left out of output demand          grant for an edge at which the       167,208    4 s
                                                                          output clock is off
port_grant_on_awake_only     output open on ``~asleep`` of the current    front with a credit waits too long   971,066    55 s
                             cycle only                                   for its grant
============================ ============================================ ==================================== ========== ======

With the bound on the grant wait lowered from two cycles to one, the cycle
model fails after 538,056 states on the case of test T4 in section 7, so the
bound of two is tight.

5 Decisions
===========

The models take the following points as given. The specification states
them in its section on clock gating, sleep and wake.

1. The shared ``wake_seen`` of an input port is set by the port's demand: a
   flit on its pins, any of its wake lines or a full bypass register. A flit
   in a VC buffer keeps only its own domain from sleeping, so other VC
   domains of the port can sleep while one VC holds flits. The RTL also sets
   ``wake_seen`` for a flit in any of the port's buffers. That only adds
   demand, and demand never lets a domain sleep earlier, so the model's
   narrower rule covers it.
2. The edge for which an output must be open is the one that ends the
   crossbar cycle t+2, at which the output register is written. An output
   open at t+1 (``~asleep | wake_seen``) is awake at t+2, because the front
   routed to it is demand at t+1 and keeps it from falling asleep at the grant
   edge.
3. A place keeps its flit after the grant edge, where its valid bit (bypass
   register) or front pointer (VC buffer) changes, until the crossbar reads
   it in t+2. No write reaches a place at the edge of its grant.
4. A flit in the bypass register holds one of its VC's D credits, and its
   credit is returned in the cycle after it leaves, as from a slot. While the
   bypass register holds a flit of VC v, the VC v buffer holds at most D - 1
   flits.
5. A sender presents a flit only after the wake line of its VC was high in
   the previous cycle (local retiming) or in the two previous cycles (mesh
   router).
6. A front that holds a credit waits at most two cycles for its grant: one
   for its output's ``wake_seen`` and one for the round-robin turn of the
   other VC. A lost output arbitration comes on top.

6 Findings
==========

6.1 A mesh input never uses its bypass register
-----------------------------------------------

On a mesh link the upstream raises the wake line in the cycle after the flit
is on its own input pins and holds it until the flit has left its output
register. Its bypassed flits also take three cycles, so the line is high in
both cycles before the flit reaches the downstream pins, whichever path the
flit took upstream. A domain cannot fall asleep while a wake line of its port
is high, and a domain asleep when the line rises is awake two cycles later.
The flit therefore always finds its buffer awake. Only the local input, whose
retiming raises the wake one cycle ahead, ever fills its bypass register.

The cycle model shows this over its mesh start state. No flit meets a sleeping
buffer there, although a wake reaches a sleeping buffer 13,344 times. The
sentence of section 2.8 on "a flit that finds its buffer asleep in other cases
(a domain that fell asleep just before)" describes a case that cannot occur,
and the phrase "on the buffered path" has no counterpart on a bypass path. As
specified, the bypass registers of the four mesh inputs and their select logic
never act, ``event_bypass`` bits 0 to 3 never rise, and a mutant in that logic
cannot be detected by any test. The specification should either place the
bypass register on the local input only or state that the mesh inputs keep
one for uniformity of the port.

6.2 Granting on the awake bit alone is safe but slower
------------------------------------------------------

A grant rule that opens an output on ``~asleep`` of the current cycle only
never grants to a closed output. The front routed to the output is demand in
the grant cycle, so an awake output cannot fall asleep at that edge. It only
loses one cycle per wake, because a waking output then opens one cycle after
its ``wake_seen``. The model catches it by the bound on the grant wait and not
by a safety check. The ``wake_seen`` term of section 2.5 is what keeps the
DR-1 delay to one cycle.

6.3 What the models confirm
---------------------------

Credits are conserved, with the bypass register counted as a place of its VC.
On the local link at most one flit per wake meets a sleeping buffer, and the
bypass register is free when it does. Flits of one VC leave in order with the
bypass register as the front of its VC. An output stays open under a flit
that waits behind a stalled head, and such a flit is granted within two cycles
of reaching the front. Every flit is delivered once credits return.

7 Testbench cases
=================

Each counterexample above becomes one testbench case. The cases run on the top
level at router k (any of the eight) with GATE_EN at 1, EVER_ON at its reset
value, so that VC1 and VC3 of the local input may sleep, and at IDLE_CYCLES of
0, 1 and 15. Every case keeps a scoreboard, a hang timeout and the RTL
assertion that the bypass register is empty when a flit meets a sleeping
buffer. A credit stall is made by the testbench agent at router k holding the
slots of a VC full and returning no credit for them.

T1, bypass register held through a credit stall, covers
link_sleep_with_bypass_full and port_sleep_with_bypass_full. Agent k fills its
own VC1 receive slots with flits sent to itself and returns no VC1 credit.
After the local input has been idle for IDLE_CYCLES + 4 cycles, it sends flit A
on VC1 to itself. A must be captured by the bypass register (``event_bypass[4]``
pulses) and wait there. After 50 cycles the agent sends flit B on VC3 to itself
and flit C on VC1 to itself, then frees its VC1 slots. B must be delivered
while A waits, A before C, and ``event_bypass[4]`` must have pulsed once.

T2, queued flit whose output slept (DR-1), covers port_output_ignores_fronts.
With the VC1 stall of T1 at router k, agent k sends head H on VC1 to itself
and then flit Q on VC1 to router k+1 (an east or west neighbour), so that Q
waits behind H. After 50 cycles, long enough for the output toward k+1 to
sleep, agent k returns one VC1 credit. H must reach agent k and Q must reach
agent k+1, once each, in order within VC1.

T3, flits behind a bypassed flit, covers link_bypass_not_front. After the
local input has been idle for IDLE_CYCLES + 4 cycles, agent k sends A, B and C
on VC1 to router k+1 in consecutive cycles. A is captured by the bypass
register and B and C are written into the VC1 buffer. They must arrive as A,
B, C, with ``event_bypass[4]`` pulsing once.

T4, grant latency after a wake, covers port_grant_on_awake_only and the
tightness run. Repeat T2 once with GATE_EN at 0 and compare. Q must appear on
``loc{k+1}_out_valid`` no more than one cycle later with gating than without.
In a variant, agent k has a VC3 flit for itself ready in the cycle in which Q
reaches the front, and Q may lose one more cycle to it, never more.

T5, credits of bypassed flits, covers link_bypass_credit_lost. Repeat the
burst of T3 twenty times with an idle gap of IDLE_CYCLES + 4 cycles between
bursts. Each burst must produce one bypass capture, and after each burst the
fabric must have returned one VC1 credit on ``loc{k}_in_credit`` per flit sent,
so that agent k again holds four VC1 credits.

T6, no bypass on mesh inputs (section 6.1), is an assertion over every
testbench run: ``event_bypass`` bits 0 to 3 stay low.
