====================================================
r16 Router tile, clock tree with chains along leaves
====================================================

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
this database. The run stopped after the tree stage, so global routing,
its repair and the area it ends with are still to be measured; r12 added
3,285 hold buffers there. The next build of the tile takes both changes.
