==============================================================================
r36: shift timing behind the clock gates, power in the operating configuration
==============================================================================

Both levels were built again on an empty build folder at 12 threads (tile)
and 10 threads (top), with the shift mode files that leave ``scan_en``
free, the benches' power workloads in the operating configuration and
the grid what-if's budget at 2.375%. Sign-off of both levels, the power
workloads, flat timing, scan shift, the reset simulation, cell shares and
the IR maps ran on the result.

Shift mode behind the clock gates
---------------------------------

Both shift mode files held ``scan_en`` at 1 by case analysis. ``scan_en``
drives the test enable of every clock gate, and OpenSTA passes no clock
edge through an ICG whose SE is constant 1. The flow's own checks showed
it on CI's placed tile (``ci-checks-router_tile-shift`` with its endpoint
check, 7301f93):

::

   old shift file:  FAIL  endpoints: Warning: There are 8231 unconstrained
                    endpoints. e.g. disp_out_data[0]; disp_out_data[100]; ...
   new shift file:  pass  checks-router_tile-shift (15 s)

``scan_en`` is now free in both shift files and timed as an input at the
scan clock. ``ci-bad-shift-held`` keeps the old form as a bad input, which
the endpoint check must fail (8231 unconstrained endpoints).

Sign-off (1.6d) read the SI pins of the gated flops in shift with the old
files too: an ``--only slack`` run with each old file on the r36 layouts
timed all 7,573 SI pins of the tile and 4,864 of the top in shift, and
its worst tile hold path in shift ended on a gated flop
(``g_input[3]...slots[33]/SI``, +6.44 ps). The gap lay in OpenSTA as the
flow, the CI checks and flat timing use it. What the new files add at
sign-off is ``scan_en`` into every SE pin:

=============================== ============== ==============
Hold endpoints a corner, shift  Old shift file New shift file
=============================== ============== ==============
Tile                            15,262         22,951
Top                             13,415         18,407
=============================== ============== ==============

Shift hold at the fast corner is +5.54 ps in the tile (``scan_en`` to a
gated flop's SE) and +0.69 ps at the top (``loc4_in_flit[0]`` into
``u_local_r1_c0``); setup in shift is +2.93 ns (tile) and met at the top.

Sign-off
--------

The tile (``signoff run signoff/router_tile.toml --record -j 3`` on
54f49e3) reproduces r33's layout exactly (cell area 4,980.66 um2, setup
+10.31 ps):

::

   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

The top (``signoff run signoff/noc_fabric.toml -j 9`` on 791ed29)
reproduces r35 b: the same ECO figures (trim -95.30 to -47.38 ps, setup
repaired to +9.26 ps, 10,540 violations to 0 in five iterations) and the
same misses.

::

   FAIL  slack        setup/func/SS: -0.081443 ns, gen_sideband[6].u_sideband.
                      event_wake[21] to u_counters/gen_router[6]...step[34];
                      25 of 13379 endpoints
   FAIL  electrical   slew/func/SS: 28 pins over; worst u_counters/
                      gen_router[2].u_counters/place8095/A 0.4377 ns
   FAIL  clocks       port_skew/func/SS/core_clk: 0.065772 ns (at most
                      0.04545), u_display_r0.east_link_up at 0.5174, mean
                      0.5831; 2 of 1487 port registers over
   FAIL  record       r32's figures (setup, power, cell area, endpoints)
   PASS  hold at every corner in both modes, levels, drc, lvs, routing,
         equiv, rtl, gatesim (24 of 24), power, ir, mutants, coverage
   SIGNOFF FAIL noc_fabric (not signed off): 26 passed; failed: slack,
   clocks, electrical, record

Levels now passes, since the build folder holds the tile's passing run.
With those three misses listed in signoff/pending, ``signoff run
signoff/noc_fabric.toml --record -j 10`` (its own --out, on 1ab4a47)
recorded the top's figures in runs/signoff.csv:

::

   SIGNOFF OPEN noc_fabric (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record

Power in the operating configuration
------------------------------------

The power workloads of both benches now write IDLE_CYCLES 0 and EVER_ON
0x0005_0000, which keeps the local VC0 and VC2 of every router clocked
(b0b5f1c). ``instance_power.py`` (each tile instance replayed on the
routed tile from its pins in the fabric's run, the top's own cells from
the sign-off power runs of ``power_ratios.py``):

::

   workload noc_fabric with its tiles: 105.8131 mW (own cells 14.1554, tiles 91.6577)
   idle     noc_fabric with its tiles: 15.3575 mW (own cells 2.2392, tiles 13.1183)
   half     noc_fabric with its tiles: 37.1307 mW (own cells 4.9859, tiles 32.1448)
   pass  idle power: 0.145 of full load (15.3575 of 105.8131 mW), limit 0.15
   FAIL  half power: 0.351 of full load (37.1307 of 105.8131 mW), limit 0.35

============================= ============ ==================
Fabric, share of full load    EVER_ON 0    EVER_ON 0x0005_0000
============================= ============ ==================
Idle                          10.3% (r30)  14.5%
Two ports at half injection   31.7% (r30)  35.1%
============================= ============ ==================

Each idle tile draws 1.64 mW, against 1.09 mW with every domain allowed to
sleep (the tile's own bench on the same layout, r34): the two ever-on
buffers clock their free slots every cycle, 4.4 mW over eight tiles. The
half-injection ratio misses by 0.1 point and is listed in signoff/pending.
The tile's own bench gives 10.3% idle and 25.6% at half injection, and
``power_ratios.py``, which counts each tile at that bench's 16.00 mW,
gives 10.8% and 26.6% at the top.

Grid what-if
------------

The what-if's default budget is now 2.375% at 1.25 times full load (1c2b004).
On CI's floorplan the committed grid reads VDD 1.37% and VSS 1.22% and
passes. The new bad grid (M8 straps of 1.2 um every 25 um) reads 2.45% and
2.31%; it passed under the old 2.5% default and fails under 2.375%, which
``ci-bad-grid-sparse`` expects.

Measurements
------------

=============================== ===================================================
Script                          Result on r36
=============================== ===================================================
scan_shift_sim.py               tile 4 of 4 chains, top 36 of 36: PASS
reset_xcheck.py                 61 control outputs known from cycle 4: PASS
cell_shares.py                  tile SLVT 11.4%, gated flops 97.4%; top with its
                                tiles gated flops 97.5%: PASS
ir_map.py (1.25x)               VDD 2.30% (u_tile_r0_c3), VSS 2.08%: PASS
flat_timing.tcl                 see below: FAIL
=============================== ===================================================

Flat timing (``make flat-timing NUM_CORES=3``):

::

   FLAT_TIMING func slow -80.7 -9.0 FAIL
   FLAT_TIMING shift slow 722.3 -9.0 FAIL
   FLAT_TIMING func fast 159.9 -11.3 FAIL
   FLAT_TIMING shift fast 3152.5 -11.3 FAIL

Setup at the slow corner is the top's own miss that sign-off reads
(-80.7 against -81.4 ps). The hold misses of the top lie on the AXI inputs (``axi_awaddr[6]`` into
``clear_request``, -9.0 ps slow; ``axi_rready`` into ``rvalid_held``,
-11.3 ps fast) and on local inputs of ``u_local_r1_c0`` at the fast
corner. The script counts the AXI budgets from ``ar_address[11]``, which
the clock reaches through the tree builder's copy of the AXI gate, while
the capturing registers sit behind the original gate and its delay chain.
Sign-off reads the same two AXI paths at +33.6 and +40.7 ps (slow) and
+19.5 and +15.0 ps (fast), with the same reference register and the same
data arrival (710.9 ps at ``clear_request``, slow). The difference is the
clock reconvergence credit: sign-off traces the reference register's
clock through the original AXI gate and credits 63.8 ps of common path,
the flat session traces it through the gate's copy and credits 21.2 ps.
axi_scan_clk is generated on both gates' outputs, and the two timers take
different sources for it. At the fast corner two tile to tile paths into
u_tile_r0_c1 read -0.4 ps, within the 4 to 6 ps by which a block's hold
reads worse flat than alone. Every path inside a tile meets in both modes
(+23.2 ps slow, +6.4 ps fast), and shift reads the same hold as func.

Not done
--------

The top's setup, slew and port-skew misses of r35 b stand; no ECO round
for them ran here. Flat timing's hold misses on the AXI inputs rest on
the AXI gate copy's place in the clock balance, which is open. The
top's record check compares with r32's figures; no ``--record`` run of
the top was made.
