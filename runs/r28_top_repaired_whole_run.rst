=====================================================================
r28 Whole sign-off run of the repaired r27 top
=====================================================================

The build folder survived from r27, so the routed top of r27, with the
counter bit moved back to its register (``make eco-reconnect-noc_fabric``),
was judged by a whole run. No layout changed in r28.

Sign-off
--------

``signoff run signoff/noc_fabric.toml --record -j 12`` on commit 0f243d1
(the r27 tile's views and GDS), against r27's whole run on the top before
its repair:

===================================== ===================== =====================
Item                                  r27 (473a3f4)         r28 (0f243d1)
===================================== ===================== =====================
Setup, func, slow                     -80.0 ps, 15 ends     -79.9 ps, 15 ends
Hold, fast                            -57.5 ps, 178 ends    -57.5 ps, 178 ends
Port skew, slow (limit 45.5 ps)       47.1 ps, 9 regs       46.9 ps, 9 regs
Slew, slow                            39 pins               39 pins
Routing markers                       1                     1
Equivalence, gate-level runs          fail (counter bit)    pass (6 of 6, 22 of 22)
rtl                                   fail                  pass (see below)
===================================== ===================== =====================

::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row noc_fabric:rtl: remove the row
         note: not a full proof: 32 of 20034 compare points rest on 20000 random cycles
               (u_counters.gen_router[0].u_counters.step[31] and 31 more)
   OPEN  slack        fail setup/func/SS: -0.079946 ns, gen_sideband[7].u_sideband.event_bypass[3]
                      to u_counters/gen_router[7].u_counters/u_step_gate.u_icg/ENA; 15 of 13343 endpoints
                      fail hold/func/FF: -0.057544 ns, loc0_in_flit[8] to u_local_r0_c0.route_flit[8]; 178 of 13379

The rtl check passes on the repaired top. The 20 local-retiming route
registers that r27 listed came from the same miswired bit, so the rtl row
is removed from signoff/pending. The check still rests 32 compare points
(the counters' step registers) on random cycles rather than a proof.

DRC (the deck on 217 of the die's 1,081 windows), levels, LVS,
structure, power, IR, mutants and coverage pass again:

::

   SIGNOFF FAIL noc_fabric (not signed off): 24 passed; failed: rtl; open: routing, slack, clocks, electrical

Causes read from the reports
----------------------------

The hold miss is at router 0's local inputs. Their input budget refers to
one register in strip 2, which stands at 354.5 ps at the fast corner,
while strip 0's route registers stand at 433.2 ps. Strip 0's clock passes
the feed net that the trim of r27 merged (clock_strip_feed_0 to
clock_strip_0, 27.4 fF and 81.9 ps at the fast corner), and the input
paths keep two hold buffers where r26 had more. This fits DR-29: the
round's later sessions had no extraction of the merged net and saw strip
0 early when they removed hold buffers. The fix is a hold repair at the
fast corner on this layout's own extraction.

The setup miss is at the step gates of the counters. The event registers
of router 7 stand in its strip at 637 ps (slow). Their outputs cross the
die through about 250 ps of buffered wire and then three levels of OR
gates (OR3x1, OR2x2 and two OR4x1, about 260 ps) into the gate's enable,
whose clock pin arrives at 434 ps. A registered any-event bit beside each
router, so that one bit crosses the die into a three-input OR, was
proposed and reviewed (doc/design_review.rst, DR-36 to DR-40). It
changes the frozen RTL and was not built.

Flat timing
-----------

``make flat-timing NUM_CORES=3`` (scripts/flat_timing.tcl) read the
r28 run's netlist and extraction of the top with the r27 tile's, each mode
with its own constraints. At the slow corner in func, the misses are the
top's own, as in sign-off, and every path through a tile is met:

========================= ============ ============
Paths, func, slow         setup WNS    hold WNS
========================= ============ ============
inside a tile             +11.8 ps     +23.5 ps
tile to tile              +202.1 ps    +42.0 ps
tile to top               +152.2 ps    +41.9 ps
top to tile               +252.4 ps    +50.2 ps
top                       -79.2 ps     -45.3 ps
========================= ============ ============

In shift at the slow corner, setup is met (+5,722 ps) and hold misses by
180.8 ps on 16 endpoints in the top, the worst from
u_axi_slave/config_update[4] into the enable of
gen_sideband[4].u_sideband.u_config_gate. Sign-off's shift mode meets
these. In the script's report the launch clock axi_scan_clk starts at
the AXI clock gate's output with no source latency, so about 180 ps of
the scan clock's insertion is missing from the launch side. The
script's handling of that generated clock in shift is the likely cause,
not yet confirmed.

At the fast corner (``make flat-timing-fast NUM_CORES=4``), func setup is
met (+129.6 ps) and hold reads -59.0 ps in the top (178 endpoints, the
local inputs of router 0 as in sign-off), -10.1 ps from the top into the
tiles (141 endpoints, not examined), and is met inside a tile (+6.4 ps),
tile to tile (+13.6 ps) and tile to top (+5.2 ps). Shift at the fast
corner reads hold -167.5 ps, from the same config gates.

Not run
-------

Power
-----

``scripts/power_ratios.py noc_fabric -j 4`` (each tile at its own run's
figure) gives idle 13.0% (15.45 of 118.84 mW, pass) and half injection
40.6% (48.21 of 118.84 mW). ``scripts/instance_power.py -j 8``, which
replays each tile instance from its own pins in the fabric bench and
takes the top's own cells from those runs, gives the first figures of
the whole fabric by one method:

=========== ============= ========== =========== =========
Workload    Top's cells   Tiles      Total       Ratio
=========== ============= ========== =========== =========
Full load   15.09 mW      92.14 mW   107.23 mW   --
Idle        2.33 mW       13.12 mW   15.44 mW    14.4% (limit 15%)
Half        5.06 mW       36.42 mW   41.49 mW    38.7% (limit 35%)
=========== ============= ========== =========== =========

The half-injection miss is real. Its cause by domain was not examined.

Not run
-------

No ECO round ran in r28. The IR maps at 1.25 times and the top's
hand-off views were not run.
