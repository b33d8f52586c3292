============================================================
r19 Fabric top level, display registers in the west column
============================================================

The top of r18 was placed again with the display input registers in the
west column's group (commit ddf8c5f), against the same views of the r17
tile. The placer then kept them beside their tiles' display pins, and
the central channel stayed empty (``pictures/noc_fabric_r19_placed.png``).

::

   [INFO FLW-0923] Region west_column holds 16878 instances in 27.34 x 225.72 um.
   [INFO GPL-0019] Utilization:                    38.798 %      (west_column)
   Design area 82353 um^2 80% utilization.                      (with the tiles)

The chain restitch stopped twice more (FLW-0954 on chains 35 and 34):
repeaters on long hops and on the wire to the output port, up to a dozen
on a hop, and a last flop whose output also fed functional buffers. The
walk now follows buffers that lead to the next scan input or to the port
(commit 95e1325).

::

   clock balance: tile pins 334.3 ps, tile insertion 288.9 ps, target 623.2 ps
   balance gates    4866 registers, 392.0 to 623.9 ps, mean 537.2 ps
   balance gates level 0: target 623.2 ps, 346 buffers
   balance final    4866 registers, 619.9 to 685.6 ps, mean 642.7 ps, 0 beyond 45 ps of it
   [INFO FLW-0955] Scan chain 35: 1212 flops over 153 clock leaves.
   hop buffers passed: 12, removed: 5
   worst slack max -146.52                                 (after setup repair)
   [INFO RSZ-0046] Found 2549 endpoints with hold violations.  (fast corner alone)
   [INFO RSZ-0032] Inserted 7856 hold buffers.
   worst slack min 9.46

Hold repair spent over a thousand of its buffers on one endpoint
(``divider_phase``, whose scan input stayed at -37.4 ps through many
rounds) before it passed.

================================ ============== ==============
Figure                           r18            r19
================================ ============== ==============
Top registers after balance      626.9-703.9 ps 619.9-685.6 ps
Registers beyond 45 ps of mean   19             0
Hold buffers                     6,513          7,856
Hold WNS, fast corner alone      +10.0 ps       +9.5 ps
Setup WNS, slow, after hold      -202.4 ps      -145.6 ps
Worst functional setup, slow     -75.1 ps       -63.6 ps
Global-route overflow            not converged  0
================================ ============== ==============

::

   congestion-5  1770 gcells,  congestion-10  23,  congestion-15  5,  then 0
   M2 21.17%  M3 17.67%  M4 24.26%  M5 7.16%  M6 14.65%  M7 0.89%
   [INFO GRT-0018] Total wirelength: 395537 um

The slow-corner setup misses after the hold stage, with estimated wires:
the scan ports on the west edge into the scan pins of the far tiles
(-145.6 ps), which the functional constraints time at 909 ps although
functional operation holds scan enable low; a display row's link status
into the far output ports (-63.6 ps), because the east copy of that
register belongs to the display module and went into the west column with
it; and the tiles' event lines into the sideband's clock gates (-34.6 ps).
Five slow-corner hold endpoints miss by up to 14.7 ps, which the
fast-corner hold stage does not see.

Detailed routing, finish and sign-off
-------------------------------------

A first detailed routing with DETAILED_ROUTE_END_ITERATION = 6 left
10,394 violations after its first iteration, which took 36 minutes on 6
threads beside the tile's routing. At that rate the remaining iterations
would not end within the session, so routing was run again with
DETAILED_ROUTE_END_ITERATION = 0 (its first iteration only, 43 minutes),
and the top was finished against the final views of the r17 tile, whose
GDS it merges:

::

   Viol/Layer          M2     M3     V3     M4     V4     M5     M6     M7
   Short              878    211      2    222     19     70     54      0
   eolKeepOut        2241    369      0    292      0     24      6      3
   Recheck           2002   1327      0    341      0     92     25      1
   finish report_worst_slack   worst slack max -348.41
   finish report_tns           tns max -3827.29

The picture (``pictures/noc_fabric_r19.png``) shows the counters and the
display registers in the west column and the hold buffers, 7,695 of them,
in the strips beside the local ports and in the column.

The whole ``signoff run signoff/noc_fabric.toml --record`` (commit
95e1325) was started on this layout. Its first results:

::

   OPEN  structure    4 of 6    axi_bresp[0], axi_rresp[0] constant; 11 AXI inputs unread
   OPEN  electrical   0 of 13   slew up to 0.995 ns on 309 pins (slow), 51.5 fF on one pin
   OPEN  slack        32 of 42  setup/func/SS -0.398 ns, scan_in[22] to u_tile_r1_c1/scan_in[2]
                                hold/func/SS -0.092 ns, u_tile_r1_c0/event_wake[22] to the sideband register
   OPEN  gatesim      0 of 22   assertions in the tiles' RTL at time 0 of the starts from seed 2 and all ones

The hold misses against the final tile views (202 endpoints at the slow
corner, 531 at the fast) lie between the tiles' event and wake outputs and
the sideband registers in the strips: the hold stage repaired them against
the views of the tile's tree stage. The slew misses are long routes after
one routing iteration, which no repair after global routing shortened.

Flat timing
-----------

``make flat-timing`` read the final netlists and sign-off's extractions of
r17 and r19, each tile by its path, one corner a session:

::

   slow  setup WNS   -360.7 ps   top to tile -360.7, tile to top -143.8, top -119.7, tile to tile +128.6, inside a tile +0.3
   slow  hold  WNS    -86.9 ps   tile to top -86.9 (188 endpoints), top -66.1 (448), inside a tile +20.7
   fast  setup WNS   -172.4 ps   top to tile -172.4 (5 endpoints)
   fast  hold  WNS    -83.6 ps   top -83.6 (845), tile to top -75.5 (348), tile to tile -9.3 (54), inside a tile +3.2

Inside a tile, hold keeps 3.2 ps at the fast corner. Between tiles it
misses by 9.3 ps on 54 endpoints, so the 25 ps minimum that the tiles'
inputs are constrained with does not hold across the array's clock
trunk; the tile's hold margin must grow or the trunk's skew shrink.

The whole run ended after 49 minutes, most of them in DRC over 197
windows:

::

   OPEN  drc          3 of 19 items passed   M4.AUX.3 (128), M4.S.2 (118), M4.S.1 (114) in the west column
   OPEN  lvs          6 of 7 items passed    637 shorts, VDD to VSS among them
   OPEN  clocks       8 of 13 items passed   port_skew 77.7 ps (at most 45.45), 330 of 1488 port registers
   OPEN  ir           0 of 2 items passed    drop/VDD 6.58% (at most 1.9), drop/VSS 4.22%
   OPEN  levels       0 of 1 items passed    router_tile's report says FAIL
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL noc_fabric (not signed off): 10 passed; ...

================================ ==============
Figure, whole run                r19
================================ ==============
Setup WNS, func, slow            -398.3 ps
Hold WNS, shift, slow            -103.7 ps
Power, full load                 118.24 mW (tiles at 12.83 mW each)
Static drop, VDD, full load      6.58%
Wire length                      338,800 um
Own cell area                    4,440 um2
================================ ==============
