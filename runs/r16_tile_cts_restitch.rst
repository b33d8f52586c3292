=====================================================================
r16 Router tile, clock tree with chains along leaves, global routing
=====================================================================

The placed tile of r12 was given its tree again with the two changes that
r15 pointed to: each scan chain is stitched again along the clock leaves
after the balance step (``scan_restitch.tcl``), and the functional inputs
have a minimum delay of 25 ps (scan pins keep 0). The tree and its balance
came out as in r12.

::

   balance final    7573 registers, 314.6 to 363.9 ps, mean 335.1 ps, 0 beyond 45 ps of it
   [INFO FLW-0955] Scan chain 0: 1894 flops over 377 clock leaves.
   [INFO RSZ-0046] Found 3904 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2563 hold buffers.
   worst slack max -1.76
   worst slack min 9.42

================================ ============== ==============
Figure after the tree stage      r12            r16
================================ ============== ==============
Hold endpoints at repair start   11,325         3,904
Hold buffers in the database     6,938          2,563
Hold buffer area                 506 um2        187 um2
Hold WNS after repair, fast      -47.3 ps       +9.4 ps
Setup WNS after repair, slow     -1.5 ps        -1.8 ps
Tree stage run time              2,082 s        606 s
================================ ============== ==============

The scan shift simulation passes through the four restitched chains of
this database. Global routing and its repair followed:

::

   setup  final  WNS +0.153 ps (19 buffers, 206 resized)
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 77 hold buffers.
   Design area 5058 um^2 63% utilization.
   M2 57.50%  M3 54.64%  M4 41.67%  M5 19.47%  M6 13.70%   overflow 0

================================ ============== ==============
Figure after global routing      r12            r16
================================ ============== ==============
Hold buffers in the database     10,223         2,640
Cell area                        5,610 um2      5,058 um2
Utilization                      69%            63%
Setup WNS, slow                  +0.17 ps       +0.15 ps
Hold WNS, fast                   +10.0 ps       +10.0 ps
Global-route overflow            0              0
================================ ============== ==============

The outline of specification 4.4 is derived from this cell area. Not run:
detailed routing of this database (``pictures/router_tile_r16.png``).
