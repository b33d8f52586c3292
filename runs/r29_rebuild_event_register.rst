=====================================================================
r29 Both levels rebuilt, the top with a registered any-event bit
=====================================================================

The build folder was empty, so both levels were laid out again from the
committed flow. Since the top had to be rebuilt anyway, it was rebuilt
with the change that DR-36 and DR-37 propose for r28's setup miss at the
counters' step gates: each router's event register holds event_seen, the
OR of its events, and the step register holds step_any, the OR of its
steps, so that the step gate's enable is one OR of three registered bits
(specification 3.5, commit 766247d). The tile's RTL did not change.

The top was placed and built to its first detailed routing against views
written from the tile's tree stage while the tile was routed, as in r26.
Its ECO round then ran against views written from the routed tile before
the tile's own ECO. Threads: the tile's flow and ECO 8, the top's flow
and ECO 7, side by side.

RTL and bench
-------------

Synthesis maps the step gate's enable to one OR3x1 with event_seen on one
input (DR-37). The RTL bench passes with the new assertions, and a new
directed test (counter_events) checks the counts exactly around isolated
events with the counters' clocks gated off, after a reset, and across a
read and a clearing write:

::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed, 47 s

Each check was seen to fail on a hand-made mutant of the counters:

================================================ ==========================
Mutant                                            Caught by
================================================ ==========================
Step gate enable without event_seen               assertion; counter_events
event_seen stuck at one                           assertion only
Step loaded only while step_any is set            counter_events
A clear that drops the step of its own edge       counter_events only
================================================ ==========================

A stuck-at-one event_seen changes power, not any count, so only the
assertion sees it (DR-39).

Tile
----

The tile's flow repeats r26 up to detailed routing: capped routing left
13,958, 2,164, 1,740 and 84 violations (1 hour 15 minutes). Its hand-off
views give an insertion delay of 291.1 ps slow, 214.0 typical and 170.5
fast before its ECO.

Its ECO round (``make eco-router_tile``, 8 threads) read setup +15.03 ps
and hold +6.80 ps after its repairs, as in r22, changed 67 cells and
routed 173 nets again, to 1,648, 1,045, 1,027, 38, 6, 5, 5 and 0
violations after iterations 0 to 7 (about 1 hour 20 minutes). r27 went through
40, 5, 5 and 0 after the same first three.

Tile sign-off
-------------

``signoff run signoff/router_tile.toml --record -j 8`` on commit bc4758c
(the tile's sources unchanged since r27), 31 minutes beside the top's
routing:

::

   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.010342 hold_slack_ns=0.006361 power_mw=12.969 cell_area_um2=4980.5
   port skew 34.7 ps, clock slew 43.7 ps, IR drop 0.33%

Setup moved from +10.32 to +10.34 ps against r27, the rest is unchanged.
The project's own scripts on this tile: scan shift through its 4 chains
of 1,893 flops passes (``make scan-shift-router_tile``), the SLVT share is
11.4% (3,264 of 28,687) and 97.4% of the flops (7,378 of 7,573) sit
behind clock gates (``make shares-router_tile``). The four-state reset
simulation of the fabric's RTL with the new registers passes (``make
xcheck``).

Top, tree stage
---------------

The tree stage stopped once on the strips' balance. Every strip gets one
delay stage to measure a stage's delay, and strip 3, whose registers
stood only 2.2 ps early, ended 21.9 ps late with it (FLW-0946). The
measuring stage now comes out again where the rounding asks for fewer
than none (commit 3123419):

::

   clock balance: strip 3 early by 2.2 ps, stage 24.1 ps, 0 stages
   clock balance: strip 0 early by -9.3 ps after its chain          (strips end at -10.2 to +4.7 ps)

The hold stage, with both corners in one session, reports -248.9 ps at
u_axi_slave/rdata[17]/SI, which is the mixed-corner latency of the divided
AXI clock that hold_repair.tcl describes. Judged one corner at a time on
placement estimates, hold misses only on 9 scan inputs of the AXI slave
(-49.9 ps fast, -87.4 ps slow), and setup reads -7.6 ps. Hold buffers by
class (``make hold-classes-noc_fabric``):

=================== ================ ================
Class               r26              r29
=================== ================ ================
Input ports         5,506            3,439
Scan shift paths    819              591
Top to top          92               366
Total               6,417            4,396
=================== ================ ================

The input-port class shrank because the strips, where most inputs land,
now end within about 10 ps of their tiles' registers, where r26's three
overshooting strips stood 16 to 19 ps late. Global routing had no
congested gcell, and the first detailed routing left 9,393 violations
(16 minutes).

Top, ECO round
--------------

The first round (``make eco-noc_fabric``) ran against views written from
the routed tile before its ECO (insertion 291.1 ps slow). Its trim
session read setup -80.11 ps and hold -49.64 ps (slow) on the first
routing's extraction, and took 164 stages out of 161 of 425 chains, among
them the one delay stage of strip 4, whose 289 registers stood 77.6 ps
late on average. The hold session (fast) put in 1,184 hold buffers, from
-64.22 to +5.02 ps, and the routing session repaired slew (197 buffers)
and setup (-68.92 to +15.02 ps). Its routing then failed: it routed only
the changed nets on top of the first routing, which had stopped after
iteration 0 with 9,393 violations, and ended at 26,744, 18,407, 18,263,
14,919 and 12,115 violations after iterations 0 to 4. r26's first round
took every wire off and ended at 9.

A second round (``make eco-repair-noc_fabric ECO_REROUTE_ALL=1
ECO_DRT_END_ITERATION=7``, commit bc4758c) extracted that result afresh,
which also shows strip 4 behind its merged feed net (DR-29). Its hold
session (fast) read -88.23 ps and put in 660 hold buffers (+5.01 ps); its
routing session read setup -52.62 ps, repaired slew (13 buffers) and
setup (+15.25 ps), and routed every net again:

::

   [INFO DRT-0199]   Number of violations = 9962.
   [INFO DRT-0199]   Number of violations = 1165.
   [INFO DRT-0199]   Number of violations = 646.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

(1 hour, 7 threads). ``make signoff`` now passes ECO_REROUTE_ALL=1 to the
top's first round.

The picture (``pictures/noc_fabric_r29.png``) shows the routed top: the
counters in the west column, the sideband registers (528, with the eight
event_seen bits) in the strips beside their tiles.

Top sign-off
------------

``signoff run signoff/noc_fabric.toml --record -j 14`` on commit 9f62ca3,
against the views of the tile after its ECO:

===================================== ===================== =====================
Item                                  r28 (0f243d1)         r29 (9f62ca3)
===================================== ===================== =====================
Setup, func, slow                     -79.9 ps, 15 ends     -33.3 ps, 19 ends
Output setup, func, slow              met                   -1.3 ps, 2 ends
Hold, fast                            -57.5 ps, 178 ends    -1.9 ps, 5 ends
Port skew, slow (limit 45.5 ps)       46.9 ps, 9 regs       79.4 ps, 144 regs
Slew, slow                            39 pins               13 pins
Routing markers                       1                     0
Gate-level runs                       22 of 22              24 of 24
Mutants, all / control                pass                  pass (93.3%, 80.0%)
Power, full load                      118.84 mW             118.40 mW
Static drop, full load                pass                  1.19%
===================================== ===================== =====================

::

   OPEN  slack        fail setup/func/SS: -0.033265 ns, gen_sideband[5].u_sideband.event_wake[1]$_SDFF_PN0_/QN
                      to u_counters/gen_router[5].u_counters/step[33]$_SDFF_PN0_/D; 19 of 13375 endpoints miss
                      fail hold/func/FF: -0.00191 ns, loc7_in_flit[32] to u_local_r1_c3.route_flit[32]$_DFF_P_/D; 5 of 13411
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.079417 ns (at most 0.04545),
                      u_local_r0_c0.route_flit[0]$_DFF_P_/CLK at 0.6501, mean 0.5707; 144 of 1484 port registers over
   SIGNOFF FAIL noc_fabric (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

The routing check failed only because its pending row had nothing left
under it, and the row is removed. Equivalence, the rtl check (32 of
20,082 points on random cycles, the counters' step registers, as in r28),
DRC (217 of 1,081 windows), LVS, levels, structure, power and IR pass.

Causes read from the reports
----------------------------

The step gate's enable no longer misses: the registered event bit took
the 80 ps of r28 away. The worst setup path is now the step register's
own data path, from strip 5's event registers (clock at 614.6 ps) through
the count of 25 wake bits (about 670 ps, ten cells) into router 5's step
register, whose clock stands at 518 ps. The first round's trim took one
stage out of the gate chains of routers 4 to 7's counters (about 34 ps
each), aiming at the tiles' mean, while these registers take their data
from strips that stand later. A trim target for the step registers taken
from the strips that feed them, or the count formed beside the tile
before the crossing, would remove it. Neither was run.

Port skew grew to 79.4 ps. The second round took every wire off, the
clock nets too, after the first round's trim had balanced the strips on
the first routing's extraction, so the balance was routed anew without a
trim after it. Strip 0's registers came out about 80 ps behind the mean
of the port registers. The 5 hold misses at router 7's inputs (-1.9 ps)
and the display status output (-1.3 ps) are small and of the same kind.

Hold buffers in the final top by class: 6,229, of which 4,565 behind
input ports, 691 on scan shift paths, 706 between the top's own
registers, 185 from a tile to the top and 48 from the top to a port.

Measurements on r29
-------------------

==================================== ============================================
Script                               Result
==================================== ============================================
IR map at 1.25 times full load       VDD 1.88% (tile u_tile_r0_c3), VSS 1.72%
(``make ir-map``)                    (u_tile_r0_c2), limit 3%: pass. Top's own
                                     cells 1.41% and 0.90%, the tile's own run
                                     0.39% and 0.42%
Scan shift, top (36 chains)          pass, 4,864 top flops and the tiles' 7,573
(``make scan-shift-noc_fabric``)     each, 2,022 shift cycles
Cell shares                          SLVT 11.3% of the fabric (29,893 of
(``make shares-noc_fabric``)         264,397), flops behind gates 97.5% (63,822
                                     of 65,466): pass
Four-state reset simulation          pass (61 of 61 control outputs known from
                                     cycle 4 after release)
Power ratios (power_ratios.py)       tile idle 12.7% (1.64 of 12.97 mW), half
                                     41.6% (informational, judged at the top);
                                     top idle 13.0% (15.36 of 118.40 mW) pass,
                                     half 40.6% (48.01 mW) by the estimate that
                                     counts every tile at a loaded tile's figure
==================================== ============================================

The maps are ``pictures/noc_fabric_r29_ir_vdd.png`` and
``pictures/noc_fabric_r29_ir_vss.png``, written by scripts/ir_map.py.

Flat timing on the r29 layouts (``make flat-timing-slow`` and
``make flat-timing-fast``, 4 threads each, side by side):

=============== ================ ================ ================ ================
Paths           func slow setup  func slow hold   func fast setup  func fast hold
=============== ================ ================ ================ ================
Inside a tile   +11.9            +23.2            +385.0           +6.4
Tile to tile    +203.8           +37.6            +517.2           +9.6
Tile to top     +145.2           +58.3            +296.5           -4.1 (14)
Top             -32.5 (19)       +7.8             +80.9            -3.9 (17)
Top to tile     +193.4           +33.9            +310.0           -8.4 (116)
=============== ================ ================ ================ ================

Figures in ps, failing endpoints in parentheses. The fast-corner hold
misses at the tile boundary were not examined. Shift mode reads hold
-186.7 ps (slow) and -178.7 ps (fast) at the config gates' enables in the
top, as in r28, where the script's generated AXI scan clock has no source
latency; sign-off's shift mode meets these paths.

Not run on r29: the per-instance power of the three
workloads (instance_power.py), the hand-off views (``make views``) and
``make signoff`` as one invocation. The stages were run by their own
targets, side by side, which ``make signoff`` runs one after the other.

Weaknesses
----------

- The mutant run of the top left a control mutant alive that inverts the
  clear of one counter (activity_counters.sv:48, router 6's counter 2).
  The counter_events test clears only some counters, so a test that
  clears and reads every counter is still to be written.
- The clear check of counter_events assumes that a read samples at the
  edge before a clear of the next AXI cycle acts, which the interface
  does not state.
- The second ECO round's routing redoes the clock nets, so a clock trim
  must follow it, or the round must keep the clock wires.
