=====================================
r04 Fabric top level, first placement
=====================================

The top (RTL of commit dcbbba1, no scan) was placed around eight copies of
the placed tile of r02's second trial, read as an abstract with slow and fast
Liberty views, each written in a session of its own. The die was 389.6 x
197.8 um with channels of 9.92 um.

::

   setup WNS    18.9 ps, TNS       0.0 ps, 0 failing endpoints
   hold  WNS     5.8 ps, TNS       0.0 ps, 0 failing endpoints
     18.9   4  u_display_r0.link_up/QN -> disp0_out_valid
     38.3  13  u_axi_slave/ar_address[9]/QN -> u_counters/read_value[4]/D

Timing was met. The placement picture showed the activity counters (about
14,600 of the top's 33,053 cells) spread through the channels between the
tiles at 50 to 60% density rather than in the west column, where the plan
puts them beside the AXI slave. The channels carry the mesh links, so the
next run fences the AXI slave and the counters into the west column.
