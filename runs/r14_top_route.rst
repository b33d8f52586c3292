=====================================================
r14 Fabric top level, tree with setup repair, routing
=====================================================

The placed top of r11 was given the tree of commit b47ec7c against the
global-routed tile's views (r12), with setup repair alone after the tree
and no repair at global routing (commit b6b6d5d), so that the first pass
could reach routing despite the unbalanced tree of r13.

::

   balance final    4866 registers, 600.8 to 692.5 ps, mean 624.6 ps, 29 beyond 45 ps of it
   balance: 1897 delay buffers in all
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -231.59
   worst slack min -256.56
   Design area 71801 um^2 81% utilization.

Global routing did not converge. After 30 extra iterations it took the
non-default rule off a counter's clock net and began 30 more, then did
so again, still with overflow, and the run was stopped in its third round
of extra iterations. The overflow sits in the central channel between the tile
rows, from x = 120 to 210 um, on its upper edge:

::

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_counters/gen_router[0].u_counters/gen_counter[0].counter_clk
     comment: capacity:5 usage:200 overflow:195
     bbox = (130.5300, 111.7200) - (131.1000, 112.2900)
   356 congested gcells at iteration 20, all at y = 100 to 120 um

The picture (``pictures/noc_fabric_r14.png``) shows why: the activity
counters, 14,817 of the top's 29,336 cells, fill the central channel and
the channels between the first three tile columns, where the tile links
and the clock trunk also run. The balance step's 1,897 delay buffers join
them there.

================================ ==============
Figure                           r14
================================ ==============
Setup WNS after the tree, slow   -231.6 ps
Hold WNS after the tree, fast    -256.6 ps
Top's own cells                  29,336
Cells of the activity counters   14,817
Global-route overflow            not converged
================================ ==============

Open from this run: the counters need a place of their own, a west column
wide enough to hold them (about 3,000 um2 of cells) or a strip, fenced with
room for the repair buffers that broke the fence of r06. Not run: detailed
routing and every later stage.
