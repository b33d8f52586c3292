=====================================================================
r25 Top level: strip regions and a matched clock trunk, trials
=====================================================================

The top was built to its tree, hold and global-routing stages three times
from one synthesis and placement, against views written from the tree
stage of the tile then being rebuilt (``make views-router_tile
TILE_VIEWS_SOURCE=4_cts``, insertion 295.4 ps slow, 216.6 typical, 172.1
fast). Placement carried the sideband and reset-stage regions beside
each tile and the reset root in the west column (commit 2f18eb7). Each
trial was judged with ``flow/common/clock_probe.tcl`` one corner at a time
on placement estimates, and by ``flow/common/hold_classes.tcl``.

- a: the stock tree to the tile pins (CLOCK_TRUNK = 0), as in r24.
- b: the trunk with repeaters every 60 um.
- c: the trunk with repeaters every 125 um.

Tree and hold
-------------

::

   a  clock balance: tile pins 287.9 ps ... top registers' 90th percentile 577.5 ps
   a  balance final    4866 registers, 575.4 to 647.4 ps, mean 596.3 ps, 9 beyond 45 ps of it
   b  clock balance: tile pins 355.6 ps ... target 623.0 ps
   c  clock balance: tile pins 298.9 ps ... target 566.3 ps
   c  clock balance: strip 0 early by -8.8 ps after its chain      (all eight within 13.3 ps)
   c  balance final    4866 registers, 577.3 to 628.2 ps, mean 598.1 ps, 0 beyond 45 ps of it

A BUFx12 stage costs about 25 ps at the slow corner, and at 60 um apart
the ten stages of trial b put the tile pins 68 ps later than the stock
tree. At 125 um, trial c is 11 ps behind the stock tree at the tile pins
but its registers spread less. The insertion delay stays near 600 ps at
the slow corner, since the tiles' own 295 ps sits behind pins that no
trunk reaches much faster at this corner: the trunk buys matching, not
latency.

=========================================== ============== ==============
Figure (placement estimates)                a: stock tree  c: trunk
=========================================== ============== ==============
Tile pins, slow                             310.3 ps       299.1 ps
Top registers, slow                         573.7-648.4    577.7-634.9
Top registers, fast                         344.3-401.6    330.0-384.3
Setup, slow                                 -61.5 ps       -36.9 ps
Hold, slow / fast                           +11.5 / +4.0   +1.3 / +5.2
Hold buffers                                7,004          4,605
- behind input ports                        4,184          3,774
- on scan shift paths                       777            571
- top to tile and tile to top               684            0
- between the top's own registers           1,359          260
=========================================== ============== ==============

The sideband gates no longer appear among the worst paths in either
trial; both trials' worst setup is the display link status at the east
edge (disp0_out_valid, -61.5 and -36.9 ps), placed freely between the
west column and the edge. It now has a region at the channel's east end.
Trial c's two-corner hold session read -204 ps on AXI scan hops, the
divided clock's mix of corners that its comment describes; one corner at
a time, hold is met.

On the r25 tile's tree stage, 1,844 of its 2,429 hold buffers sit on scan
shift paths and 585 behind its inputs (``make hold-classes-router_tile
HOLD_DB=4_cts.odb``).

Global routing
--------------

Global routing took 45 minutes (a) and 58 minutes (c) on four threads and
ended with 297 and 262 overflowing gcells, most at the mouth of the central
channel beside the west column (x 27 to 31 um, y 100 to 125 um), where the
tile abstract's edge leaves gcells of capacity 0. The flow's incremental
route after it then stopped on them (GRT-0116), so neither trial reached a
probe at global routing. ``flow/noc_fabric/global_route.tcl`` now lets the
incremental routes allow the same congestion and stops if they add any.

Review
------

The change was reviewed independently, given the requirements and the
change alone, before the top's build for sign-off. Its findings are rows
DR-20 to DR-28 of the plan review. Four were fixed before that build (a
driver for each branch of the middle split, name checks for each kind of
strip member, a check that every clock pin hangs on a net that the tree
builder builds, and errors on a strip chain that can't be set), and two
stay open: the strips are balanced at the slow corner on estimates only,
and the delay chains are inserted at one spot.

Not done
--------

Trial b was stopped after its hold stage. No trial was routed in detail.
