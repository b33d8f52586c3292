=================================================================
r17 Router tile in the outline of the freeze, routing and GDS
=================================================================

The tile was built again from synthesis in the outline that specification
4.4 derives from r16: a 96.93 um core in a 99.09 um die. The flow is that
of r16 (chains stitched again along the clock leaves, functional inputs
at a 25 ps minimum) with one change for routing: global routing keeps half
of M2 and a third of M3 free, and M5 and M6 take more of the wire
(``flow/router_tile/fastroute.tcl``), since the detailed router's misses
of r12 lay on M2 and M3.

::

   Design area 4536 um^2 48% utilization.                      (placed)
   balance pass 1   7573 registers, 288.1 to 336.7 ps, mean 313.0 ps
   balance final    7573 registers, 303.7 to 349.6 ps, mean 319.1 ps
   [INFO RSZ-0046] Found 3190 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2118 hold buffers.
   worst slack max -0.25
   worst slack min 9.78
   [INFO RSZ-0032] Inserted 86 hold buffers.                   (global routing)
   Design area 4993 um^2 53% utilization.
   M2 54.85%  M3 52.17%  M4 41.49%  M5 19.58%  M6 16.62%   overflow 0
   worst slack max -0.92

================================ ============== ==============
Figure after global routing      r16            r17
================================ ============== ==============
Core side                        89.91 um       96.93 um
Hold buffers added               2,640          2,204
Cell area                        5,058 um2      4,993 um2
Utilization                      63%            53%
Setup WNS, slow                  +0.15 ps       -0.92 ps
Hold WNS, fast                   +10.0 ps       +9.8 ps
Global-route overflow            0              0
================================ ============== ==============

Detailed routing did not converge faster than in r12. Its first pass, on
8 threads, took 35 minutes and left 13,580 violations (r12: 16,710),
most of them end-of-line keep-outs (3,858) and rechecks (2,457) on M2.
M5 and M6 carried 19% of its wire, against 12% in r12:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    593      0     82      0     62      0     20      0      2
   Metal Spacing       82    254      0    661      0    337      0    180      0     31
   Recheck             12   2457      0   1800      0    460      0     72      0      1
   Short                0    794     35    352     17    224     12     88      2     26
   eolKeepOut           0   3858      0    323      0    334      0     84      0      6

At about 45 minutes an iteration, the router could not reach a clean
result within the session. The run was restarted from global routing on
11 threads with DETAILED_ROUTE_END_ITERATION = 3 and without antenna
repair after detailed routing (the platform has no diode cell, and the
global router inserted none), so that the tile reaches a GDS with its
remaining violations listed. The setting ends the router after its
iteration 3, the fourth:

================================ ============== ==============
Violations after iteration       r12            r17
================================ ============== ==============
0                                16,710         13,580
1                                2,670          2,094
2                                2,116          1,818
3                                --             62
================================ ============== ==============

The fourth iteration, which the router runs with a different rip-up
order, took 24 minutes and left 62 violations, most of them on M2 and M3:

::

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      2      0      2      0
   EOL                  3      0      0      1      0      0
   Metal Spacing        0      7      0      3      0      2
   Recheck              5      8      0      1      0      0
   Short                3      1      0      0      0      0
   eolKeepOut          15      6      0      3      0      0

Finish and sign-off
-------------------

The flow's final report, on its own extraction, read setup -10.1 ps (TNS
-122.9 ps). The hand-off views put the tile's insertion delay at 285.0 ps
slow, 209.9 ps typical and 167.5 ps fast; the top of r19 was balanced to
the 288.9 ps of the views from the tree stage. The picture
(``pictures/router_tile_r17.png``) shows the clock gates among their
registers and the hold buffers along the port bands.

The whole ``signoff run signoff/router_tile.toml --record`` (commit
95e1325) ended in SIGNOFF FAIL. Lock, design, bench, coverage, mutants,
size, sdc, constrained and exceptions passed; antenna, placement, grid,
structure, crossings, equiv, rtl, parasitics, corners, power, ir, clocks
and record failed only because their pending rows named misses that are
gone. The open items:

::

   OPEN  gatesim      0 of 22 items passed   activity_counters.sv:93: Assertion failed ... clear request shorter than two core cycles
   OPEN  slack        26 of 30 items passed  setup/func/SS -0.007329 ns, rst_n to ...read_pointer[1]; hold/shift/FF -0.016003 ns, 1668 endpoints
   OPEN  routing      4 of 15 items passed   4 shorts on M2 and M3
   OPEN  drc          3 of 5 items passed    M4.S.2 (2), V4.S.1-2-3 (1)
   OPEN  lvs          6 of 7 items passed    the router's 4 shorts
   OPEN  electrical   10 of 13 items passed  slew 0.328 ns on 17 scan-enable pins; scan_out[0] to [3] without a buffer

The shift-mode hold misses came from the functional inputs, whose shift
constraints kept a minimum delay of 0 while the scan flops time their
data inputs whatever scan enable selects. Shift mode now gives them the
functional mode's 25 ps, for the same reason; with it, ``--only slack``
leaves only the 16 setup endpoints of -7.3 ps. The gate-level failures
come from the top's RTL, which the tile's gate-level run simulates
around it: the counters' clear-request assertions are checked at time 0
of the starts from seed 3 and from all ones, before any reset. The
restitch of this run moved the scan output ports past their buffers;
the flow keeps them since commit 95e1325.

================================ ==============
Figure, whole run                r17
================================ ==============
Cell area                        4,956 um2
Core area                        9,395.4 um2
Utilization                      52.7%
Setup WNS, func, slow            -7.3 ps
Hold WNS, shift, fast            -16.0 ps (met with the 25 ps minimum)
Power, full load                 12.829 mW
Wire length                      239,000 um
SLVT share                       11.4%
Flops behind clock gates         97.4%
Scan shift simulation            4 of 4 chains
================================ ==============
