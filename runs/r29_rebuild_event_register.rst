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

