===========================================
r06 Fabric top level, west-column fence
===========================================

This run fenced the AXI slave and the activity counters into the west
column (17.4 x 210.9 um), as the plan places them, on the RTL of commit
070f294 with full scan. Detailed placement failed twice, first with an
exclusive fence and then with an inclusive one:

::

   [INFO FLW-0911] Fence west_column holds 16596 instances in 17.442 x 210.87 um.
   Total Placement Failures:         23
   [INFO DPL-0035]  load_slew7576
   [INFO DPL-0035]  u_counters/wire7554
   [ERROR DPL-0036] Detailed placement failed.

The group's cells fill 2,041 of the fence's 3,678 um2 (55.5%), so the
fence is not too small for them. The cells that failed are the large
buffers (BUFx16f, BUFx12f) that placement repair adds on the counters' and
the slave's long nets. They join no group, and the exclusive fence kept
them out while their nets pulled them in. With the inclusive fence some
were still left over the tile halos and beside the fence edge. The cause
was not settled in this run.

The next run (r07) places the top without the fence, as r04 did, and the
counters' place is listed as open: they spread into the channels that carry
the mesh links, which routing will judge.
