=======================================================================
r34 Tile release pass, and the top's congestion traced to four causes
=======================================================================

The tile kept r33's layout and took its own bench, and the top was laid
out again from r33's placement after four causes of r33's stall were
found in the tree, hold and global-routing stages. The top ran in a
worktree whose build folder holds r33's results, on 10 threads, and the
tile's sign-off runs beside it on 4.

Tile
----

The bench of the tile alone (``tb/router_tile_tb.sv``) is now the tile's
only bench, with full-load, idle and half-injection runs of its own
(b5e0356 to 158f73e, merged in b055449). The fabric bench remains the
top's bench. Its sign-off runs on r33's routed tile:

::

   signoff run signoff/router_tile.toml --record -j 4        (b055449)
   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

   signoff run signoff/router_tile.toml --release -j 4       (8298036)
   SIGNOFF PASS router_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The release counts the tile's own bench for mutants and coverage. The
table compares the figures that the bench sets with r33's.

============================ ===================== =====================
Figure                       r33 (fabric bench)    r34 (tile bench)
============================ ===================== =====================
Mutants, all / control       63.3% / 75% at a      100% / 100%
                             release (19 of 30)
Coverage, lines / branches   99.7% / 99.1%         100% / 100%
Bench runs                   11                    10 (6.4 s in all)
Power, full load             12.98 mW              16.00 mW
Drop at full load            0.33%                 0.39%
Setup, func, SS              +10.31 ps             +10.31 ps
Hold, func, FF               +6.44 ps              +6.44 ps
============================ ===================== =====================

The tile's full load now saturates all five inputs, which no tile of the
2x4 mesh sees (its south port is tied off), so the tile's power rose to
16.00 mW. runs/signoff.csv holds the new figures (8298036).

Top: causes
-----------

r33's top put in 6,522 hold buffers, spent 58 minutes in global routing
and left 452 overflow, and its first ECO session read setup -1,787.7 ps.
Four causes were found, each read from the paths and the logs.

1. **A copy of the AXI clock gate.** The tree builder copies
   ``u_axi_clock_gate.u_icg`` next to the eight configuration gates, 175 um
   from the gate (``clone_1_u_axi_clock_gate.u_icg``, net
   ``clonenet_1_axi_clk``). With no generated clock on the copy, the
   configuration gates were timed at the core clock's rate:

   ::

      Startpoint: axi_wvalid (input port clocked by axi_clk)
      Endpoint: u_axi_slave/gen_config[5].u_config_gate.u_icg
      1316.5 ^ clone_1_u_axi_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      -742.4   slack (VIOLATED)

   The tree stage's setup repair chased these paths, and the hold stage
   timed the configuration registers on the wrong clock. Neither
   ``set_dont_touch`` (ODB-0370: the builder disconnects the gate's clock
   pin) nor the setup repair's ``-skip_gate_cloning`` stops the copy, which
   the builder makes before its trees. Both mode files now put the AXI
   clock on every copy of the gate (94e309f).
2. **Hold cells.** The platform's ``*xp*`` pattern bars the kit's hold
   cells. On r33's tree, judged one corner at a time with placement
   estimates, HB1xp67 and HB2xp67 gave 3,720 cells against 6,522 at equal
   hold (+7.6 ps fast) and setup TNS (-108.6 against -106.5 ns slow);
   HB3xp67 and HB4xp67 cost setup (-132.6 ns). The hold stage frees HB1xp67
   and HB2xp67 (5a87bb2).
3. **Non-default rules on the trees.** Global routing took the builder's
   double-spacing rule off one clock net a round, against gcells that no
   rule frees (capacity 0 at the tiles' edges), 58 minutes in r33. The
   trees are built without the rule (``-apply_ndr none``, 94e309f).
4. **Layer assignment.** On the new routes, nets of 300 to 600 um out of
   the west column lay on M2 and M3:

   ::

      place8217/Y  77.3 fF  601.2 ps of wire to place8216 (core reset to strip 7)
      u_axi_slave/_1870_/Y  81.9 fF  814.6 ps of wire to place7019

   Global routing now assigns layers by resistance (7a71a6b) and repairs
   slew, capacitance and setup on its own parasitics at the slow corner
   alone (18cdd72, ``make grt-noc_fabric``), since both corners would mix
   the divided AXI clock's latencies.

Top: stages
-----------

The tree, hold and global-routing stages ran again from r33's placement,
each fix judged at the stage where it acts. Setup and slew are read at
the slow corner, hold at the fast corner, one corner a session.

================================= ============ ============ ============ ============
Figure                            r33          r34 a        r34 b        r34 d
================================= ============ ============ ============ ============
Fixes in                          60a904b      5a87bb2      94e309f      18cdd72
Hold buffers, hold stage          6,522        3,729        2,167        2,167
Setup after hold stage (slow)     -742.3 ps    -742.4 ps    -128.7 ps    -128.7 ps
Hold after hold stage (fast)      +8.6 ps      +7.6 ps      +7.6 ps      +7.6 ps
Global routing, minutes           58 (stop)    > 12 (stop)  7.7          20.4
Overflow after global routing     452          --           326          304
Setup at global routing (slow)    --           --           -980.6 ps    -68.4 ps
Setup TNS at global routing       --           --           -80.1 ns     -72 ps
Slew misses at global routing     --           --           1,238        18
================================= ============ ============ ============ ============

r34 c, with resistance-aware layers and no repair (7.9 minutes, 319
overflow), read -577.1 ps, TNS -35.9 ns and 1,042 slew misses at global
routing. r34 a was stopped in global routing once its hold figures were
read. The hold stage's cells
by class (``make hold-classes-noc_fabric HOLD_DB=4_2_hold.odb``): 2,459
behind input ports, 502 on scan shift paths and 238 between the top's
registers, 3,199 in all (r29: 3,439, 591 and 366; r33: 4,500, 685 and
232). The picture shows the hold stage, with the hold cells in yellow:

.. image:: pictures/noc_fabric_r34_cts.png
   :width: 600

The overflow that stays lies where it lay in r33, at the west end of the
central channel (x 27 to 31 um, y 107 to 120 um), where the west column's
nets enter the 9.9 um channel between the tile rows, and along the top
edge above tile r1_c0. It went on to the detailed router, which left
10,171 violations after its capped first iteration (4.7 minutes; r29
9,393, r33 12,163).

Top: ECO rounds on the capped first routing
-------------------------------------------

``make signoff-top`` then ran its rounds on that routing (7a71a6b). The
first round's trim session read setup -156.5 ps and hold -180.4 ps at the
slow corner on sign-off's extraction; its hold session (fast) read
-256.2 ps and put in 1,811 hold buffers, and every wire was routed again
(11,568 to 77 violations in eight iterations). The second round read
setup -399.9 ps, with all 32 bits of the counters' read_value behind 20 to
30 hold buffers on the read multiplexer's shared trunk, which the first
round's hold repair had put in against the capped routing's parasitics.
After its routing (85 violations) the slow corner read -1,305.4 ps on
the core reset's recovery into u_local_r1_c3.link_up. The rounds were
stopped there: hold repaired on a routing that stops after iteration 0
is repair against parasitics that the next routing does not keep.

Top: whole routing, one round, whole run (r34 e)
-------------------------------------------------

The routing stage was run again from the repaired global routing with
20 iterations in place of the cap (``DETAILED_ROUTE_END_ITERATION=20``):
10,171 violations after iteration 0 and 60 after iteration 19 (15
minutes), every one of them at the west end of the central channel.
One round followed (``make eco-noc_fabric ECO_REROUTE_ALL=0
ECO_DRT_END_ITERATION=10``): trim read setup -166.7 ps and hold -141.0 ps
(slow), the hold session 1,642 hold buffers against -228.0 ps (fast), the
slow session setup -607.7 to -221.1 ps, and its routing ended with 497
violations. The whole run on that layout (``signoff run
signoff/noc_fabric.toml -j 14``, its own --out):

::

   FAIL  electrical   1 of 13 items passed
         slew/func/SS: 24 pins over; worst input1317/A 0.9938 ns
   FAIL  slack        33 of 42 items passed
         setup/func/SS: -1.1726 ns, u_axi_slave/ar_address[8] to
         u_counters/read_value[19]; 39 of 13379 endpoints miss
         hold/func/FF: -0.089137 ns, u_counters/read_value[31] to
         u_axi_slave/rdata[31]; 66 of 13415 endpoints miss
   FAIL  routing      4 of 12 items passed
         shorts: 10 shorts: display_data[94] to net1087 on M4 at 29.982
         95.148 um, VDD to clknet_3_0_0_clk on M6 at 31.116 124.368 um
   FAIL  clocks       14 of 16 items passed
         port_skew/func/SS/axi_clk: 0.11713 ns (at most 0.0909),
         gen_config[7].domains[14] at 0.5724, mean 0.6896
   FAIL  lvs          6 of 7 items passed
         shorts: VDD to VSS to _1321_ to clknet_3_0_0_clk

Placement, size, structure, equivalence, crossings, the rtl check, the
bench, coverage, mutants, all 24 gate-level runs, power, the static drop,
the constraints and sdc checks pass. The AXI port-skew miss is the gate's
copy again: its eight configuration gates are clocked 117 ps before the
AXI registers' mean, since the balance treats only the original gate.

The routing picture shows where the column's cells sit:

.. image:: pictures/noc_fabric_r34_routed.png
   :width: 600

Every short's net has a cell in the central channel. The port buffers of
the display inputs stand at (42, 117) um, 40 um east of both their port
and their register (disp0_in_data[112]: port at (0, 98.6), register at
(6, 98)), the counters' clock feed wire8468 at (91, 114), the tree's
clkbuf_3_0_0_clk at (105, 111). Counted on the placed top: 205 repair
buffers, 49 of the top's own gates and 46 port buffers in the channel,
while the west column's cells fill 36.3% of it (41.1% after the hold
stage). The global placer keeps cells outside the column's group out of
its region, so the port buffers that it inserts itself and the top's
glue gates were placed just east of the region, and their nets return
through the channel's mouth past the tile corners.

Top: the column's cells pulled home (r35)
-----------------------------------------

86de8b7 moves each cell that is in no group, and whose connections on
nets of up to 16 pins lie at least two to one in the west column, to the
mean of those connections just before detailed placement, so that the
detailed placer legalizes it inside the column. The top was built again
from synthesis in a fresh build folder against the same tile views, on 6
threads to global routing and on 14 after it.

==================================== ============ ============
Figure                               r34          r35
==================================== ============ ============
Cells moved into the column          --           857
Cells in the central channel, placed 309          117
West column use, placed              36.3%        37.2%
Hold buffers, hold stage             2,167        1,736
Overflow after global routing        304          0
Setup at global routing (slow)       -68.4 ps     -0.7 ps
Slew misses at global routing (slow) 18           0
Hold at global routing (fast)        --           -21.5 ps
Detailed routing                     60 left      0 after 7
                                     after 20     iterations
==================================== ============ ============

The one ECO round (``make eco-noc_fabric ECO_REROUTE_ALL=0
ECO_DRT_END_ITERATION=10``) read setup -95.3 ps and hold -2.67 ps (slow)
on sign-off's extraction; the clock trim took 45 stages off 45 chains
(setup -47.4 ps); the hold session (fast) removed 166 of 412 listed hold
buffers and put in 1,073 against -34.5 ps (+5.02 ps); the slow session
repaired setup to +9.26 ps with hold at +14.5 ps.

Its routing of the changed nets did not settle: 6,815, 238, 7,053, 475,
7,251 and 674 violations after iterations 0 to 5, the even iterations
undoing the odd ones, as r34 e's round had (6,255, 596, 6,747, ... 497).
The round was stopped there, and the whole run below is of the routed top
before it (6_final.odb of the routing stage, 0 violations). Why the
round's routing swings was not found in this session.

.. image:: pictures/noc_fabric_r35.png
   :width: 600

Top: whole run of r35's routing
-------------------------------

``signoff run signoff/noc_fabric.toml -j 14`` on r35's routed top before
any ECO round (86de8b7, with the routing stage run to the end as ef11317
now sets it):

::

   FAIL  electrical   slew/func/SS: 115 pins over; worst
         u_counters/gen_router[7].u_counters/place7790/A 0.5419 ns
   FAIL  slack        setup/func/SS: -0.095296 ns, gen_sideband[1]'s
         event_wake[1] to router 1's step[34]; 33 of 13379 endpoints
         hold/func/FF: -0.022481 ns, u_display_r0.out_data[73] to
         u_tile_r0_c0/disp_in_data[73]; 366 of 13415 endpoints
   FAIL  clocks       port_skew/func/SS/core_clk: 0.068724 ns (at most
         0.04545), u_display_r0.east_link_up at 0.5172, mean 0.586
   FAIL  levels       router_tile: no run of its own has judged this GDS
   PASS  routing, drc, lvs, equiv, rtl, gatesim (24 of 24), power, ir,
         crossings, structure, placement, coverage, mutants, sdc
   SIGNOFF FAIL noc_fabric (not signed off): 25 passed; failed: slack,
   clocks, electrical, levels, record

The levels miss belongs to the build folder of the trial, which holds no
run of the tile (it links the tile's results from r33's folder, where
r34 e's levels check passed). Setup, hold, slew and port skew are what
the ECO round repairs; the round's trim session read them as -95.3 ps,
-2.67 ps (slow) and the clock trim took port skew in hand, but its
routing did not settle (above). Power at full load reads 142.2 mW in
sign-off, each tile at the 16.00 mW of its own bench.

Flat timing (``make flat-timing`` with the script of 94e309f, run on ef11317, with
``FLAT_TOP_DIR`` on this run and ``FLAT_TILE_DIR`` on the tile's release
run) now counts the port budgets from the top's own registers and reads
what sign-off reads:

::

   FLAT_TIMING func slow -94.6 -28.0 FAIL
   FLAT_TIMING func fast 158.9 -31.1 FAIL
   FLAT_TIMING slow cannot run: no master clock arrives at
   u_axi_clock_gate.u_icg/CLK for axi_scan_clk

Every path through a tile met at the slow corner (inside a tile +11.8
ps, tile to tile +204.2, tile to top +129.2, top to tile +238.7). Shift
mode could not run at first, since the shift mode file puts axi_scan_clk
on the gate's copy too: the script gave the clock one source latency,
and after the first gate the second found no arrivals. The script now
refreshes the arrivals and sets the latency at each source pin, which
its test cases still pass:

::

   axi_scan_clk source latency 408.7 to 463.8 ps, its master's arrival
   at clone_1_u_axi_clock_gate.u_icg/CLK
   axi_scan_clk source latency 424.0 to 482.5 ps, its master's arrival
   at u_axi_clock_gate.u_icg/CLK
   FLAT_TIMING shift slow 6193.2 0.8 PASS
   FLAT_TIMING shift fast 6429.7 -16.2 FAIL

Top: the round again, every wire routed again (r35 b)
-----------------------------------------------------

The same round on r35's routed top with every signal wire taken off
(``make eco-noc_fabric ECO_REROUTE_ALL=1 ECO_DRT_END_ITERATION=20``, on
86de8b7) made the same edits (trim, 1,073 hold buffers, setup to
+9.26 ps) and routed from 10,540 violations to 0 in five iterations
(eight minutes on 14 threads), where routing only the changed nets had
swung. The whole run on its result (``signoff run
signoff/noc_fabric.toml -j 14``, its own --out, on 86de8b7):

::

   FAIL  slack        41 of 42 items passed
         setup/func/SS: -0.081443 ns, gen_sideband[6].u_sideband.
         event_wake[21] to router 6's step[34]; 25 of 13379 endpoints
   FAIL  electrical   slew/func/SS: 28 pins over; worst
         u_counters/gen_router[2].u_counters/place8095/A 0.4377 ns
   FAIL  clocks       port_skew/func/SS/core_clk: 0.065772 ns (at most
         0.04545), u_display_r0.east_link_up at 0.5174, mean 0.5831;
         2 of 1487 port registers over
   PASS  hold at every corner in both modes, routing, lvs, equiv, rtl,
         gatesim (24 of 24), power, ir, crossings, structure, coverage,
         sdc, constrained, exceptions

Hold is met at every corner. What remains is setup on the sideband
events into the counters' step registers (-81.4 ps, 25 endpoints), slew
on 28 pins of the counters' repair buffers, and the two display rows'
east_link_up registers, clocked 66 ps before the port registers' mean.
DRC and mutants pass, levels fails in this build folder as in r35's run,
and record differs from r32's recorded figures:

::

   SIGNOFF FAIL noc_fabric (not signed off): 25 passed; failed: slack,
   clocks, electrical, levels, record

Not done
--------

A repair round on r35 b for the last setup, slew and port-skew misses,
the top's whole run to SIGNOFF PASS, the top's
measurements (scan shift, power ratios, IR maps at 1.25 times, cell
shares), hand-off views, and release 1.0. The cause of the ECO routing's
swings and the AXI gate copy's place in the clock balance are open.
