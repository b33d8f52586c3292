=====================================================================
r27 Tile ECO finished, top ECO round on routed parasitics
=====================================================================

The build folder survived from r26, so both levels continue from their
r26 databases. The tile's ECO round, which r26 left unfinished, was run
again alone on 12 threads (eco.tcl of commit 9e4500b). The top, routed
and repaired once in r26, went through a second ECO round with the new
steps of this run, against views written from the tile's routed layout.

Tile
----

The tile's round repeated r22 exactly: slew, setup and hold repair (67
cells, among them four scan-output port buffers, 15 pin swaps and one
clone), then incremental detailed routing to 1,645, 1,048, 1,027, 40, 5,
5 and 0 violations after iterations 0 to 6, in 2 hours 27 minutes on 12
threads while the top's round ran beside it. The round wrote its
database, but the script then stopped on a line that it had not yet read
when it started: eco.tcl had been edited for the top meanwhile, and
OpenROAD reads a script as it runs it. The final report and GDS were
therefore made by hand with the command that ``make eco-router_tile``
gives them (``do-6_report do-gds``). The hand-off views written from this
layout give an insertion delay of 291.6 ps slow, 214.4 typical and 170.7
fast, as in r22.

Tile sign-off
-------------

``signoff run signoff/router_tile.toml --record -j 6`` (commit 8d1ef2c,
30 minutes beside the top's routing) gives the figures of r22 to the
last digit, so runs/signoff.csv is unchanged:

::

   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.01032 hold_slack_ns=0.006361 power_mw=12.969 cell_area_um2=4980.5
   port_skew 34.8 ps, clock slew 43.7 ps, IR drop 0.33%, 0 DRC, 0 router violations

Top: cause
----------

The r26 top missed setup by 144.4 ps at the slow corner and port skew by
9.6 ps. Its registers were grouped by function and their clock arrivals
read with sign-off's extraction (slow corner, tile registers at 591.2 ps
on average):

=================================== ================ ================
Register group                      Slow, ps         Fast, ps
=================================== ================ ================
Tile pins                           288.4-311.7      194.0-210.8
Local retiming (1,796)              583.5-664.2      376.5-427.7
Sideband (520)                      585.7-644.8      374.5-417.1
Counter values (1,792)              567.0-731.1      334.2-468.2
Counter step registers (104)        572.4-721.0      359.5-462.8
Counters' read register (32)        696.7-701.8      453.7-456.5
Display (259)                       562.6-617.4      347.5-357.7
=================================== ================ ================

The delay chains of the tree stage were sized on placement estimates.
Routed, some chains left their registers late by up to 140 ps. The
counters' read register stood 95 ps behind the tiles' registers, while
some counter values stood at 567 ps. Hold at the fast corner then needed
about 110 ps between them, and nine hold buffers in the 56-way select
(about 300 ps at the slow corner) put setup there at -110.6 ps:

::

   u_counters/gen_router[5].u_counters/gen_counter[1].value[11]  CLK  313.4 ps (fast)
   ... hold16843, hold18930, hold18570, hold16844, hold18571 (BUFx2, 11.6 ps each)
   u_counters/read_value[11]$_DFF_P_/D                               CLK  482.2 ps, slack +9.5 ps

The strips of routers 0 and 4 stood 44 ps behind their tiles, because
their clock feeds cross the tiles' columns through the 10 um channels on
M4 and M5 (187 um for a 109 um crossing, 75 ps of wire delay). The worst
setup path, the events of router 7 into its counters' step gate, is a
different case. The event crosses the die (320 ps of buffers) into a
clock gate whose clock pin arrives at 433 ps, some 170 ps before the
registers that it gates.

Top: fix
--------

Three steps join the top's ECO (``flow/common/clock_trim.tcl``,
``flow/common/eco.tcl``, ``make eco-noc_fabric``):

- clock_trim, at the slow corner: each delay chain whose registers are
  late on average against their target loses stages, outer chains first,
  while no register comes more than 25 ps early. Strip registers aim at
  their own tile's registers, the rest at the tiles' mean.
- hold_list, in the same session: the hold buffers on paths with under
  50 ps of setup slack.
- unhold, at the fast corner alone: each listed hold buffer whose paths
  keep 8 ps of hold slack without it goes, before hold repair.

The last session repairs slew, setup and, new here, hold at the slow
corner, and routes only the nets that changed. A net whose pins changed
without a cell moving (a pin swap or a removed buffer) now loses its wire
too. The tile's round of this run still ran without that, as r22's did;
its 15 pin swaps kept their old wires into detailed routing, and the
sign-off run's LVS of the result is clean.

Tile measurements
-----------------

On the r27 tile (commit 8568e91): scan shift through all four chains
(``make scan-shift-router_tile``, PASS, 2,022 shift cycles); SLVT share
11.4% (3,264 of 28,687) and flops behind clock gates 97.4% (7,378 of
7,573), ``make shares-router_tile``; the hand-off views of the tile
(``make handoff-router_tile``, 12 files in build/handoff/router_tile).

Power of the three workloads, each tile instance replayed on the routed
tile netlist with its extraction from its own pins in the fabric bench
(``scripts/instance_power.py``):

==================== ============ ============ ============
Eight tiles          Full load    Idle         Half
==================== ============ ============ ============
Total                92.14 mW     13.12 mW     36.42 mW
Against full load    --           14.2%        39.5%
==================== ============ ============ ============

With parasitics the tiles draw 92.14 mW at full load, against 76.59 mW on
r26's tree-stage netlist without them, and the half-injection ratio of
the tiles alone stays over 35% (39.5%, 41.2% before). The top's own cells
wait for the top's power runs, so the script ends in FAIL ("not
measured") for the fabric's ratios.

Top: the round
--------------

The round ran on the routed top of r26 (after its first ECO), with
sign-off's extraction of it and the views of the r27 tile's routed
layout, on commit b3bdfdf and 8d1ef2c (``make eco-noc_fabric``, 8
threads):

::

   eco before   setup WNS -140.69, hold WNS 13.50                    (session 1, slow)
   [INFO FLW-0964] Clock trim: 120 stages out of 99 chains, of 437 chains.
   [INFO FLW-0979] ECO lists 2505 of 10068 hold buffers, on paths with setup slack under 50 ps.
   eco before   setup WNS 128.15, hold WNS -50.13                    (session 2, fast)
   [INFO FLW-0982] ECO removes 2059 of 2505 listed hold buffers.
   eco hold     setup WNS 128.15, hold WNS 5.03
   eco design   setup WNS -64.81, hold WNS 2.34                      (session 3, slow)
   eco setup    setup WNS 11.30, hold WNS 2.34
   eco hold     setup WNS 11.30, hold WNS 9.55
   [INFO FLW-0975] ECO changed 187 cells and routes 321 nets again, and 70 whose pins changed.

The trim took the strip delay stages of routers 0 and 4 (50.9 and 50.3
ps), up to three stages in front of each late counter clock gate (the
read register's gate among them, 114.0 ps) and one stage from many leaf
chains. The first routing of session 3 stopped in its third iteration,
80 minutes in, on DRT-1231 at a counter register's data pin; the retry,
which starts routing again, was then stopped by mistake together with
another job. Session 3 was run again with that pin's net taken off first
(``ECO_UNROUTE_NETS``), and routing ended with 4,932, 859, 798, 7 and 1
violations after iterations 0 to 4 (1 hour 21 minutes, 8 threads).

The first whole sign-off run of the result stopped on its netlist.
The port buffer of r26's round had left the driver's net of
``scan_out[32]`` under the port's own name, which write_verilog writes
unescaped, so the netlist joined it to the port: sign-off read a loop
through the port buffer, two drivers on ``scan_out[32]``, and two
registers whose next state differed from synthesis (the last of chain
32, which also feeds a counter). The database was right. The ECO now
renames such nets before it writes (``flow/common/port_net_names.tcl``,
commit 473a3f4), and the r27 top was renamed on its routed database
(``make port-net-names-noc_fabric``), which changes no wire.

Top: sign-off
-------------

``signoff run signoff/noc_fabric.toml --record -j 14`` on commit 473a3f4
(with the r27 tile's views), figures against r26's --only run:

===================================== ===================== =====================
Item                                  r26 (after 1st ECO)   r27 (after 2nd ECO)
===================================== ===================== =====================
Setup, func, slow                     -144.4 ps, 76 ends    -80.0 ps, 15 ends
Hold, worst corner                    +2.97 ps              -57.5 ps (fast), 178
Port skew, slow (limit 45.5 ps)       55.1 ps, 134 regs     47.1 ps, 9 regs
Slew, slow                            74 pins               39 pins
Routing markers                       9 (3 shorts)          1 (M3 spacing to VDD)
Structure, LVS                        not run               pass
Equivalence, gate-level runs, rtl     not run               fail (see below)
Power, IR drop, mutants, coverage     not run               pass
DRC (217 of 1,081 windows), levels    not run               pass
===================================== ===================== =====================

::

   SIGNOFF FAIL noc_fabric (not signed off): 20 passed; failed: gatesim, equiv, rtl, drc, levels; open: routing, slack, clocks, electrical

DRC and levels failed only because their pending rows (r21's tile
violations, r21's merge of the r17 tile) had nothing left under them;
the rows are removed. The merged r27 tile has no violation in the
windows that the deck ran.

The setup miss left is the events of router 7 into its counters' step
gate, whose clock pin arrives about 170 ps before the registers that it
gates. The hold miss is new: 178 endpoints from ``loc0_in_flit`` into
the local retiming of router 0, which r26 met. Its likely cause is
DR-29: the trim merged strip 0's 187 um clock feed net, whose
extraction the round's later sessions no longer had, so they saw strip
0's clock early when they removed and repaired hold buffers. No probe has
confirmed it yet. Strip 0 still stands at 642.3 ps against a port mean
of 595.2 ps, so its delay stage's removal gained less than the 50.9 ps
measured between the stage's pins, where the feed wire's slow edge
arrives.

Equivalence found two registers whose next state differs from synthesis
(router 5, counter 3, bit 26, and the read register's bit 26), and three
gate-level tests count router 5's output 3 wrong by 2^26. The cause is
in the scan restitch after the clock tree (r17 on): it moved a placement
buffer that drove both scan_out[32] and that counter bit onto the new
last flop of chain 32. The restitch now leaves such buffers in place
(commit 38a7ae8), and the routed top was repaired with one pin moved back
(``make eco-reconnect-noc_fabric ECO_RECONNECT='u_counters/gen_router\[5\].u_counters/load_slew8156 A u_counters/gen_router\[5\].u_counters/_0232_'``,
routing to 384, 1 and 1 violations). On the repaired top,
``signoff run signoff/noc_fabric.toml --only equiv,structure,gatesim,slack,routing``
(commit 38a7ae8) finds equivalence and all gate-level runs passing
(their pending rows are removed), the same slack figures (setup -79.9 ps,
hold -57.5 ps) and the same single routing marker. The rtl check, the
clocks and the rest were not run again on the repaired top. The rtl check also lists 20 local-retiming route
registers and two tile route inputs as different from the RTL, with 24
RTL registers without a partner; these were not examined.

Project checks on the r27 top: scan shift through all 36 chains (PASS),
SLVT share 11.4% and flops behind clock gates 97.5% of the fabric with
its tiles (PASS). Flat timing, the top's power ratios and the IR maps
were not run.

The picture ``pictures/noc_fabric_r27.png`` shows the routed top.
