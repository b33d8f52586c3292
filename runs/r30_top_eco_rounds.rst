=====================================================================
r30 Three more ECO rounds on the r29 top, and the half-injection cause
=====================================================================

The build folder of r29 survived, so the top was repaired from its routed
database rather than rebuilt. r29 had trimmed its clock delay chains on
the first routing and then routed every wire again, which moved strip 0's
registers 80 ps late (DR-42). r30 trims again on that final routing and
routes only what it changed, repairs on each round's own extraction, and
pulls two strips in by threshold voltage. The tile is r29's, unchanged.
Threads: every ECO session 8, sign-off 8, the --only runs 4.

Clock trim on the final routing
-------------------------------

A probe of r29's final layout (``make probe-noc_fabric`` with
PROBE_SPEF_DIR, slow corner, sign-off's extraction) gave each strip's
registers against the tiles' pins (289.4 ps for the first two columns,
260.6 ps for the last two):

======== =============== ============ ==================================
Strip    Registers (ps)   Mean (ps)   Note
======== =============== ============ ==================================
0        601.0 to 650.1   634.2       feed of 37.9 fF round tile r0_c0
1        576.5 to 600.9   586.1
2        544.0 to 567.8   553.5
3        537.4 to 558.9   542.4
4        602.4 to 610.6   606.1       feed of 33.3 fF round tile r1_c0
5        583.6 to 592.2   587.4
6        552.8 to 580.2   562.8
7        548.6 to 566.5   553.5
======== =============== ============ ==================================

The trim as committed kept strip 0's one delay stage (57 ps), for two
reasons read from a dry run of clock_trim.tcl on that database. Its
earliest register was 18.3 ps above its tile's target, so the cut would
have left it 38.7 ps early against a limit of 25 ps, and the new setup
guard saw 17.7 ps of slack on loc0_in_vc into packet_route, a path that
carries ten hold buffers (280 ps at the slow corner). The guard now counts
those hold buffers back, since an earlier capture clock needs that much
less hold delay and the unhold step takes it out, and the top's trim
allows a strip 40 ps before its tile (CLOCK_TRIM_EARLY_PS). The trim then
took 13 stages out: strip 0's stage, one stage of strip 4's leaf chain,
seven leaves of sideband 1, two gate stages of sideband 4 and two reset
stages. It kept every step chain of the counters, whose registers had no
slack to give (router 5: -33.3 ps).

Round A: eco-noc_fabric without taking wires off
------------------------------------------------

The hold session removed 574 of the 724 listed hold buffers and repaired
fast-corner hold from -62.4 to +5.0 ps. The last session repaired 29 slew
violations with 19 buffers and read setup -33.3 ps before and +13.8 ps
after its repair. Detailed routing of the 76 changed cells stopped at its
third iteration with DRT-1231 on two pins of the counters that the round
had not touched. The retry took the wires off the last one only, so the
session was stopped and run again with both nets named in
ECO_UNROUTE_NETS; eco.tcl now takes every named net off. The second
attempt went through 2,763, 803, 775, 11, 4, 4 and 0 violations (43
minutes).

``signoff run --only parasitics,slack,clocks,electrical,routing`` on the
result:

::

   fail port_skew/func/SS/core_clk: 0.048645 ns (at most 0.04545),
        u_local_r1_c0.out_flit[0]$_DFF_P_/CLK at 0.6161, mean 0.5675
   fail setup/func/SS: -0.050374 ns, gen_sideband[3].u_sideband.event_wake[5]
        to u_counters/gen_router[3].u_counters/step[32]; 15 endpoints
   fail hold/func/FF: -0.076637 ns, loc0_in_flit[22] to
        u_local_r0_c0.route_flit[22]; 109 endpoints

Strip 0 came within the limit, and strip 4 is now the latest. The hold
misses are the unhold step's: it timed strip 0's merged feed net without
its extraction and took out hold buffers that the routed feed still
needs (DR-29). The step data path of router 3 reads 64 ps worse than the
repair saw, on two BUFx2 repeaters that the slew repair had put on 20 fF
wires and that the session timed without wires (DR-48).

Round B: eco-repair-noc_fabric without taking wires off
-------------------------------------------------------

The fast session, with 20 ps of hold uncertainty at the tiles' clock pins
(DR-44), added 630 hold buffers at 305 endpoints (-70.1 to +5.0 ps). The
slow session repaired setup from -50.4 to +7.3 ps and 13 slew violations
with 4 buffers. Routing went through 1,982, 468, 442, 2, 1, 1 and 0
violations (42 minutes).

::

   fail setup/func/SS: -0.034169 ns, u_axi_slave/ar_address[9] to
        u_counters/read_value[31]; 29 endpoints
   fail output_setup/func/SS: -0.011739 ns, u_display_r1.east_link_up to
        disp0_link_up
   fail hold/func/FF: -0.004405 ns, loc7_in_flit[3] to
        u_local_r1_c3.route_flit[3]; 60 endpoints
   fail slew/func/SS: 8 pins over; worst u_counters/gen_router[4].
        u_counters/_2215_/C 0.8554 ns

Round C: strips 4 and 0 by threshold voltage
--------------------------------------------

Strip 4's branch has no delay stage left, and its feed detours round tile
r1_c0 on M2 to M5 (33 fF, 136 ps at the slow corner). Its 68 clock cells
were swapped to their SLVT twins, and strip 0's feed and strip buffers
with them, on the routed database: the twins share the footprint, and
eco.tcl no longer takes the wires off a cell whose master changes only in
its threshold voltage. A dry run with the probe on round A's extraction
read strip 4 17.3 ps earlier at the fast corner and the port registers
within 531.2 to 601.1 ps (slow) and 320.0 to 396.4 ps (fast) of means near
563 and 355 ps.

Round C took its 70 cells to SLVT with ``make eco-clock-vt-noc_fabric``.
Its detailed routing, with nothing to route, still went over the whole top
(559, 331, 3 and 0 violations, 35 minutes).

Whole run
---------

``signoff run signoff/noc_fabric.toml --record -j 8`` on cb3d85e (38
minutes):

::

   SIGNOFF FAIL noc_fabric (not signed off): 26 passed; failed: clocks;
   open: slack, electrical
   pass port_skew/func/SS/core_clk: 0.039935 ns (at most 0.04545),
        u_local_r0_c0.tile_in_wake[1]$_SDFF_PP0_/CLK at 0.5216, mean 0.5615
   pass port_skew/func/FF/core_clk: 0.037159 ns (at most 0.04545)
   fail pending/*: nothing fails under the pending row noc_fabric:clocks
   fail setup/func/SS: -0.034165 ns, u_axi_slave/ar_address[9]$_DFF_P_/QN
        to u_counters/read_value[31]$_DFF_P_/D; 33 of 13375 endpoints miss
   fail output_setup/func/SS: -0.019801 ns, u_display_r1.east_link_up to
        disp0_link_up
   fail hold/func/FF: -0.005648 ns, loc7_in_flit[3] to
        u_local_r1_c3.route_flit[3]$_DFF_P_/D; 78 of 13411 endpoints miss
   fail slew/func/SS: 8 pins over; worst
        u_counters/gen_router[4].u_counters/_2215_/C 0.8555 ns

The clocks check fails only on its stale pending row, which is now
removed. Equivalence, the rtl check, all 24 gate-level runs, routing, DRC,
LVS, levels, power (118.7 mW), IR (1.19% VDD, 1.04% VSS), mutants (93.3%,
85.0% in control) and coverage (99.7%, 99.5%) pass.

============================== ============== ============== ==============
Top, whole run                 r29            r30            Limit
============================== ============== ============== ==============
Setup (func, slow)             -33.3 ps       -34.2 ps       0
Output setup                   -1.3 ps        -19.8 ps       0
Hold (fast)                    -1.9 ps        -5.6 ps        0
Port skew slow / typ / fast    79.4 / 72.8 /  39.9 / 31.6 /  45.5 ps
                               67.7 ps        37.2 ps
Slew, slow corner              13 pins        8 pins         0
Hold buffers, final top        6,229          6,807          --
Placed cells, top              34,901         35,225         --
============================== ============== ============== ==============

The project's scripts on the r30 layouts:

- scan shift passes (36 chains, 2,022 shift cycles);
- the four-state reset simulation passes (61 control outputs known from
  cycle 4 after release);
- SLVT share 11.1% of the top's own cells and 11.3% of the fabric, gated
  flops 97.5% (pass);
- IR map at 1.25 times full load: VDD 1.88% (in u_tile_r0_c3), VSS 1.72%
  (u_tile_r0_c2), against 3% (pass);
- instance_power.py: half injection 31.7%, idle 10.3% (pass);
- flat timing (make flat-timing): in func mode every path through a tile
  is met at both corners; at the fast corner top to tile hold reads
  +1.7 ps (r29 -8.4 ps) after the 20 ps hold margin at the tiles' clock
  pins (DR-44), and tile to top +10.1 ps (r29 -4.1 ps); the top's own
  misses read as in sign-off (setup -34.2 ps slow, hold -3.3 ps fast on 15
  local-input endpoints). In shift mode the script first read -143.7 ps
  (slow) and -159.6 ps (fast) of hold at the configuration gates. Its
  path report started the generated axi_scan_clk at 0.0 ps at the AXI
  clock gate's output: OpenSTA passes no edge through a clock gate whose
  test enable is held high, so the clock had no source latency. The
  script now gives such a clock its master's arrival at the gate's clock
  pin (370.5 to 421.9 ps at the slow corner), and shift mode passes at
  both corners (hold +13.6 ps slow, +7.1 ps fast).

Half-injection power by domain
------------------------------

The fabric bench's half run was replayed on the routed tile
(instance_power.py) with each cell's power read by OpenSTA and grouped by
the clock gate above it. The eight tiles draw 36.42 mW at half injection
against 13.12 mW idle. Of the 23.3 mW increase, the input VC buffers take
9.0 mW, the ports' control state 8.9 mW and the output domains 4.1 mW.
Clock buffers and gates are half of the tiles' power at half injection.

================================== ========= ========= =========
Group (mW, eight tiles)            Idle      Half      Full load
================================== ========= ========= =========
Ungated clock trunk                5.70      5.70      5.70
Input VC slot flops                1.60      6.09      19.51
Input VC tree below slot gates     2.34      5.51      11.88
Port control tree and flops        0         8.11      13.52
Output domains                     0         4.07      15.32
Always-clocked flops and logic     2.15      2.56      3.89
Leakage                            0.73      0.70      0.63
================================== ========= ========= =========

A flit or a wake on any VC wakes all four VC domains of its port, each
stays open for IDLE_CYCLES (4 at reset) after its last activity, and an
open domain clocks its free slot in every cycle. The input VC domains are
open 44.5 cycles in 160 for 2.42 flits written per cycle, that is 18 slot
pulses of 72 flops for each flit. The local VC0 and VC2 are ever-on at
reset and cost about 0.55 mW a tile with no traffic.

With IDLE_CYCLES 0 and EVER_ON 0, written after reset as software would,
the same replay gives 28.72 mW for the tiles at half injection, 8.69 mW
idle and 91.66 mW at full load. The power workloads now run in that
configuration (specification 4.5), and the ratios at the reset values
stay recorded beside them.

Not run or not fixed
--------------------

- A fourth ECO round for the remaining setup, hold and slew misses was
  not run. Each round's repair times the nets it creates without wires
  (DR-48), so a round on round C's extraction is expected to move the
  misses again rather than close them.
- The slew at router 4's event_seen net (net7838: a BUFx3 driving 55 fF
  round tile r1_c0) was not repaired by either round's repair_design.
- The output setup at disp0_link_up grew from -1.3 to -19.8 ps and was not
  examined.
- The SLVT swap of round C is made for this routing and is not part of
  ``make signoff``; a new build needs the feed over the tile (DR-47).
- The flat script's new branch for generated clocks has no bad-input
  test case yet.
- make signoff in one invocation and release 1.0. ``make views`` was run
  for both levels (handoff-router_tile and handoff-noc_fabric, after the
  top's configuration gained its typical Liberty list).
