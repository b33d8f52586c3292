=====================================================
r11 Fabric top level, placed against the placed tile
=====================================================

The top was synthesized and placed again on commit 1d389b5 (the AXI reset
out of the AXI input budget, scan_en's setup paths out of the flow), with
the tile's views of r07, which come from the placed tile with ideal clocks.
The tile's abstract of its routed database has the same pins and the same
obstructions (compared with diff), so the placement stands for the later
stages, which read the routed tile's timing views.

::

   Design area 71565 um^2 81% utilization   (tiles included)
   worst slack max -62.86                    (ideal clocks, placed tile views)
   own cells 26,107 (12,691 RVT, 9,454 LVT, 3,962 SLVT), 4,866 flops, 119 clock gates

============================ ==============
Figure                       r11
============================ ==============
Setup WNS, slow, ideal       -62.9 ps
Own standard cells           26,107
Own flops behind gates       98.3%
SLVT share, own cells        14.6%
============================ ==============

The slack at placement uses the tile's arcs without its clock tree, so it
was not used to judge the top. Not run on this database alone: clock tree
and later stages (see r13 and r14).
