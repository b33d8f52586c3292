=========================================================
r13 Fabric top level, clock trees balanced to the tiles
=========================================================

The placed top of r11 was given its clock tree against the tile's views
from the global-routed tile of r12 (tile clock pin 10.1 fF, insertion
delay 305.1 ps slow, 223.7 ps typical, 177.6 ps fast). Two ways of
balancing the top's registers to the tiles' registers were tried.

First, commit b47ec7c: tiles on a tree of their own behind a buffer that
moves to the clock port after the tree, the builder run with
``-no_insertion_delay``, and the top's leaves delayed to the tiles' pin
arrival plus their insertion delay:

::

   clock balance: tile pins 307.9 ps, tile insertion 305.1 ps, target 613.0 ps
   balance pass 1   4866 registers, 365.7 to 689.3 ps, mean 529.2 ps
   balance final    4866 registers, 600.8 to 692.5 ps, mean 624.6 ps
   setup repair: WNS -281.2 ps -> -257.3 ps, 797 endpoints
     at clone_1_u_counters/gen_router[4]...u_counter_gate.u_icg (gating check)
   [INFO RSZ-0046] Found 5466 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.   (7,447 hold buffers)

Delaying leaves leaves the clock gates above them early, so every enable
path from a delayed register into a gate lost up to 250 ps. Without the
builder's balancing the top's gated branches (counters spread through the
channels, local retiming, the AXI clock) spread over 324 ps, and the scan
paths between them broke hold by up to 243 ps.

Second, the tiles off the clock net while the tree is built, with the
builder's own balancing, then a hand-built H-tree trunk from the port
along the central channel and a root delay for the top's tree (kept as a
trial, not committed). The trunk reached the tiles at 280 to 323 ps, and
six root stages brought the top's core registers to the target. But the
builder's balancing put 19 delay buffers on the AXI clock and the AXI
registers came out at 1,340 ps against 600 ps for the core registers:

::

   [INFO CTS-0033] Balancing latency for clock axi_clk
   [INFO CTS-0036]  inserted 19 delay buffers
   clock balance round 3: tile pins 302.9 ps, top registers 599.3 ps, 0 stages
   balance final    4866 registers, 601.5 to 1207.9 ps
   worst slack max -1374.75, min -907.56

Neither tree can be closed by repair. The top needs its gated branches
built tight before any balancing: the counters fenced where their gates
are, the AXI clock's branch balanced with the core's, and then one delay
at the root. That work is open. r14 takes the first way through routing
with setup repair alone, so that the first pass reaches GDS.
