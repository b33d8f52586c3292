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
