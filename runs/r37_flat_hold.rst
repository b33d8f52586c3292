==============================================================================
r37: hold buffers on the inputs that flat timing read under 5 ps
==============================================================================

r36's top passed hold at sign-off (+0.69 ps fast) and missed it in flat
timing, by up to 11.3 ps at the fast corner and 9.0 ps at the slow one, in
both modes alike. This run adds a second ECO round to the top, ``make
eco-flat-hold-noc_fabric`` (f0a5cf1), on r36's routed top, and runs
sign-off, flat timing, scan shift, the reset simulation, cell shares,
the power workloads and the IR map on the result. The tile is r36's.

The misses
----------

Flat timing (``scripts/flat_timing.tcl``, both netlists with sign-off's
extraction of each) on r36, every path into each endpoint counted, at the
fast corner; func and shift read the same:

============================================ =========== ==============
Inputs                                       Worst (ps)  Under 5 ps
============================================ =========== ==============
AXI ports into u_axi_slave                   -11.3       35 ports
west flits of u_tile_r*_c2 into u_tile_r*_c1 -0.4        19 tile inputs
loc4 into u_local_r1_c0, loc1, disp0         +1.0        7 ports
============================================ =========== ==============

AXI: the budgets count from ``u_axi_slave/ar_address[11]``, the register
nearest the mean arrival, which the tree builder's copy of the AXI gate
clocks (``clone_1_u_axi_clock_gate``). The capturing registers sit behind
the original gate and its delay chain, up to 65 ps later. The two clock
paths part at ``clkbuf_0_clk``, and the flat session credits 13.8 ps of
common path (``axi_rready`` into ``rvalid_held``: -11.3 ps). Sign-off's
session traces the reference's clock through the original gate, credits
over 60 ps and passes the same paths by 15 ps and more. axi_clk is
generated on both gates' outputs, and the two sessions take different
sources for it.

Tile to tile: column 1 is clocked about 50 ps after column 2 (the trunk's
pairs), and flat timing derates and credits the clock paths inside both
tiles, which the tiles' views fold into their arcs (DR-44). The top's hold
repair allows 20 ps for that at the tiles' clock pins; these paths needed
about 25.

The round
---------

``flow/noc_fabric/eco_flat_hold.tcl`` lists one HB2xp67_ASAP7_75t_R before
the first load of each of the 61 inputs, placed beside that load or in the
channel between columns 1 and 2 (x = 243 um). Every path from them had
173 ps or more of setup slack at the slow corner (flat, func). The round
(``make eco-flat-hold-noc_fabric NUM_CORES=12``, 11 minutes) runs the fast
session (the buffers, then hold repair against sign-off's extraction),
the slow session's hold repair and the routing of the changed nets:

::

   eco before        setup WNS 159.40, hold WNS 0.69      (fast session)
   eco buffer_loads  setup WNS 159.40, hold WNS 3.60
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco hold          setup WNS 159.40, hold WNS 5.20
   [INFO FLW-0975] ECO changed 62 cells and routes 62 nets again
   detailed routing: 22 violations, then 0 in the first optimization pass

A first pass (r37 a) listed 59 inputs, from one path per endpoint. Flat
timing then passed with +0.1 ps at the fast corner, on ``axi_awaddr[2]``
into ``clear_request``, a path that ``axi_awaddr[6]``'s worse one had hid;
its sign-off run gave the same verdict as below. With every path per
endpoint counted, ``axi_awaddr[2]`` (+0.1 ps) and ``axi_awaddr[5]``
(+3.7 ps) joined the list, and the round ran again from r36's database.

Sign-off
--------

``signoff run signoff/noc_fabric.toml --record -j 10`` on f0a5cf1:

::

   OPEN  slack        setup/func/SS: -0.081441 ns, gen_sideband[6].u_sideband.
                      event_wake[21] to u_counters/gen_router[6]...step[34];
                      25 of 13379 endpoints
   OPEN  electrical   slew/func/SS: 28 pins over; worst u_counters/
                      gen_router[2].u_counters/place8095/A 0.4377 ns
   OPEN  clocks       port_skew/func/SS/core_clk: 0.065784 ns (at most
                      0.04545), u_display_r0.east_link_up; 2 of 1487
   PASS  hold in both modes at every corner, drc, lvs, routing, levels,
         equiv, rtl, gatesim (24 of 24), power, ir, mutants, coverage
   SIGNOFF OPEN noc_fabric (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record

Hold at sign-off, worst of both modes (the same in func and shift):

========= ======= =======
Corner    r36     r37
========= ======= =======
slow      +17.1   +19.3
typical   --      +11.6
fast      +0.69   +5.1
========= ======= =======

Setup, slew and port skew read as in r36 (-81.4 ps; 28 pins, worst
0.4377 ns; 65.8 ps), within 0.02 ps: the round touched none of those
paths. The run wrote the top's figures to runs/signoff.csv.

Flat timing
-----------

``make flat-timing-slow flat-timing-fast NUM_CORES=2``:

::

   FLAT_TIMING func slow -80.7 19.3 FAIL
   FLAT_TIMING shift slow 722.4 19.3 PASS
   FLAT_TIMING func fast 159.9 5.1 PASS
   FLAT_TIMING shift fast 3152.5 5.1 PASS

Shift mode passes at both corners. Hold passes in both modes, +5.1 ps at
the fast corner (tile to tile, and +5.2 ps in the top) and +19.3 ps at the
slow one, equal to sign-off's. Func fails at the slow corner on setup
alone: the top's own miss, which sign-off reads as -81.4 ps.

Measurements
------------

=============================== ===================================================
Script                          Result on r37
=============================== ===================================================
scan_shift_sim.py               top 36 of 36 chains, 2,022 shift cycles: PASS
reset_xcheck.py                 61 control outputs known from cycle 4: PASS
cell_shares.py                  top's own cells 33,291 (16.0% SLVT); with its
                                tiles SLVT 12.0%, gated flops 97.5%: PASS
power_ratios.py, noc_fabric     full load 142.17 mW (each tile at its bench's
                                16.00 mW), idle 10.8%, half injection 26.6%: PASS
instance_power.py --measured    full load 105.82 mW (top's own cells 14.16),
                                idle 14.5%: pass; half injection 35.1%
                                (37.13 mW): FAIL, as r36
ir_map.py (1.25x)               VDD 2.30% (u_tile_r0_c3), VSS 2.08%: PASS
=============================== ===================================================

instance_power.py judged the tiles' replay tables of r36 (the tile is
unchanged) with the top's own cells from r37's power runs.

Not done
--------

The AXI gate's copy is still outside the clock balance (DR-55); the round
gives the inputs the delay that flat timing asks for instead. The top's
setup, slew and port-skew misses stand; no round for them ran here. The
tile was not built again.
