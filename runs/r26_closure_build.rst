=====================================================================
r26 Both levels rebuilt: tile output budget, top strips and trunk
=====================================================================

The build folder was empty, so both levels were built again from the
committed flow. The tile (commit 3419d2c and on) carries the -25 ps
minimum output delay on its functional outputs; the top (commits
2f18eb7 and cb70cd1) the strip regions, the display status at the
channel's east end, the reset root in the west column and the matched
clock trunk of r25, with the review's changes.

To save time, the top was placed and built to its first detailed routing
against views written from the tile's tree stage (as in r25), while the
tile was routed; its ECO ran against the same views. The tile's ECO and
the top's were run with 8 threads each, side by side.

Tile
----

The tile's flow repeats r22 exactly up to detailed routing: 1,517 hold
buffers at the tree stage, and capped routing left 13,958, 2,164, 1,740
and 84 violations. Its ECO round then read setup +15.03 ps and hold
-7.26 ps after its slew and setup repair, and +6.80 ps after one hold
buffer, as in r22.

Top
---

::

   [INFO FLW-0942] Clock trunk: 27 buffers, channel at 114.06 um, columns at 79.57 188.54 297.55 406.52 um; 112 strip sinks; 128 nets for the tree builder.
   clock balance: tile pins 310.0 ps, tile insertion 295.4 ps, routing allowance 28.0 ps, target 577.4 ps, top registers' 90th percentile 482.8 ps
   clock balance: strip 0 early by -16.0 ps after its chain        (strips 0, 3 and 7 overshot by 16 to 19 ps)
   [INFO RSZ-0032] Inserted 7066 hold buffers.
   [INFO GRT-0303] Global routing runtime = 00:05:37                (no overflow)
   [INFO FLW-0947] Incremental global route: 0 congested gcells, 0 after the first route.
   [INFO DRT-0199]   Number of violations = 9551.                   (first detailed routing, 30 minutes on 8 threads)

Hold buffers by class at the hold stage (``make hold-classes-noc_fabric``):
6,417, of which 5,506 behind input ports, 819 on scan shift paths and 92
between the top's own registers; none between the top and a tile. The
input-port class grew from trial c's 3,774 because the strips, where most
inputs land, stand up to 19 ps later.

Global routing undid part of the balance. With its parasitics
(``clock_probe.tcl`` and a grouping of the registers by region, slow
corner), the tile pins moved from 310.6 to 331.0 ps, but the strips from
about 610 to 674-717 ps, some 65 ps behind their tiles' registers
(331.0 + 295.4 ps); at the fast corner they stand about 50 ps behind.
Each strip's feed crosses its tile in about 35 fF of wire, twice its
straight length's, so it detours. The counters spread from 617.4 to
806.1 ps. Setup at global routing read -287.9 ps on the counters' step
registers, which the events from the late strips feed across the die
(-6.3 ps on placement estimates).

=========================================== ============== ==============
Figure, slow corner                         estimates      global routing
=========================================== ============== ==============
Tile pins                                   310.6 ps       331.0 ps
Top registers                               593.6-646.0    617.4-806.1
Strips                                      about 610      674-717
Setup (counters' step registers)            -6.3 ps        -287.9 ps
Hold, slow / fast                           +11.1 / +10.0  -137.1 / -116.1
=========================================== ============== ==============

The ECO's hold session (fast corner) inserted 361 buffers and left hold at
+5.00 ps. Its second session, which now repairs setup too, took setup from
-242.8 ps (-198.5 after slew repair) to -59.0 ps on 6 endpoints, the worst
the step gate's enable of router 2's counters, by resizing 610 cells and
cloning 18; it then took every signal wire off for routing again.

The picture (``pictures/noc_fabric_r26.png``, from the first detailed
routing) shows the sideband registers in the middle of each strip, the
local retiming along the tiles' local edges and the trunk's buffers in
the central channel.

Top after its ECO
-----------------

The top's ECO routing ended after its fifth iteration with 9 violations
(10,629, 1,333, 700, 37 and 9; 1 hour 48 minutes on 8 threads). Its final
report and ``signoff run signoff/noc_fabric.toml --only
slack,clocks,electrical,routing`` followed, with the tile still at the
views of its tree stage (the tile's ECO was unfinished):

::

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.14443 ns, gen_sideband[7].u_sideband.event_bypass[4]$_SDFF_PN0_/QN to
              u_counters/gen_router[7].u_counters/u_step_gate.u_icg/ENA; 76 of 13343 endpoints miss
   FAIL  routing      4 of 9 items passed   (9 markers; 3 shorts on M2 near 60.8, 225.5 um at the north edge)
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.055056 ns, u_local_r0_c0.out_flit[32]$_DFF_P_/CLK at 0.668, mean 0.613;
              134 of 1484 port registers over
         fail port_skew/func/TT/core_clk: 0.047935 ns; 18 of 1484
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 74 pins over; worst place6887/A 0.843 ns

================================= ============== ==============
Figure (sign-off, --only)         r24, no ECO    r26, ECO
================================= ============== ==============
Setup, func slow                  -109.1 ps      -144.4 ps
Hold                              -46.5 ps       +2.97 ps
Removal at core_rst_root_n        -23.2 ps       met
Port skew, slow                   60.8 ps        55.1 ps
Port skew, fast                   48.4 ps        met
Clock slew                        209.8 ps       met
Slew, pins over (slow)            501            74
Routing markers                   10,234         9
================================= ============== ==============

Hold, removal, clock slew and the fast corner's port skew are now met.
The sideband gates are met too. The setup misses moved to the step gates
of the counters, whose enables come from the event registers in the far
strips: the strips stand late, as their clock feeds detour across the
tiles, and the events cross the die in one cycle into a gate that is
clocked early. The port skew's worst registers are the local retiming of
u_local_r0_c0, 55 ps after the mean. Both point at one cause, the strips'
late clock, whose fix is to balance the strips on routed parasitics or
to feed them by a path that routes as estimated.

Not finished
------------

The tile's ECO routing was still running when this was written, at 1,645,
1,048 and 1,027 violations after three iterations (70, 35 and 35 minutes
on 8 threads beside the top's; r22 needed seven, 67 minutes in all, on 10
threads alone). So the tile has no sign-off run on r26, r22 remains its
signed-off run, and the top was judged against the tile's tree-stage
views. No whole sign-off run of the top, no DRC, LVS, power or drop, no
flat timing and no measurement script have run on r26.
