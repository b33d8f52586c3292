==============================================
r10 Router tile, clock tree and global routing
==============================================

The tile was rebuilt from synthesis on commit 5a41a43 with the clock tree
balanced after it was built (``balance_clock.tcl``) and taken to global
routing, where it was stopped.

Placement met timing (+1.8 ps). The tree was the problem. The balance
step found the arrivals at the slow corner spread over 168 ps and delayed
the early leaves with 1,264 buffers. Setup repair then closed to -1.7 ps,
but hold failed at the fast corner on 11,908 endpoints, almost all scan
inputs, and repair gave up after 28 minutes:

::

   balance pass 1   7573 registers, 308.1 to 475.6 ps, mean 396.5 ps
   balance final    7573 registers, 423.1 to 477.4 ps, mean 450.5 ps
   [INFO RSZ-0046] Found 11908 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 320 hold buffers.
   worst slack max -1.67
   worst slack min -42.15

The delay chains (RVT buffers) were balanced at the slow corner and were
64 ps late at the fast one. A scratch session found the cause of the
spread itself: the tree as built spread only 38 ps (294 to 332 ps slow,
166 to 195 ps fast), and the legalization after it moved the 20 domain
root gates by up to 77 um, back into their fence under the clock pin,
after the builder had moved them among their registers:

::

   MOVE 76.788 g_input[1]...g_vc[2].u_sleep_controller.u_root_gate.u_icg  (79.2, 38.5) -> (50.0, 86.1)
   with the fence:    RESULT slow 308.1 .. 475.6 ps, fast 172.1 .. 258.9 ps
   without legalizing: RESULT slow 293.9 .. 331.6 ps, fast 166.0 .. 194.5 ps

Commit b47ec7c removes the root-gate fence. Global routing itself was
clean:

::

   M2  55.19%  M3  51.73%  M4  40.30%  M5  19.33%  M6  11.63%   overflow 0

============================== ============= ================
Figure                         r10           after the fix
============================== ============= ================
Register arrival spread, slow  168 ps        see r12
Delay buffers from balancing   1,264         see r12
Hold endpoints failing, fast   11,908        see r12
Global-route overflow          0             see r12
Utilization after the tree     60%           see r12
============================== ============= ================

Not run: detailed routing and every later stage.
