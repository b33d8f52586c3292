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
