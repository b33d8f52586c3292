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

Not finished
------------

Both ECO routings were still running when this was written, side by side
on 8 threads each: the top's fresh routing stood at 10,629, 1,333 and 700
violations after its first three iterations (about 37, 20 and 17
minutes), and the tile's at 1,645 and 1,048 after two (70 and 35 minutes;
r22 needed seven iterations, 67 minutes in all, on 10 threads alone).
Neither level's sign-off run, flat timing or measurement scripts have
run on r26, so r22 remains the tile's signed-off run and r21 the top's
last whole run.
