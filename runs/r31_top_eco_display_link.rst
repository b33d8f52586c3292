=====================================================================
r31 Three ECO rounds on r30's top, and three causes found on the way
=====================================================================

r30's top (SIGNOFF FAIL: setup -34.2 ps, output setup -19.8 ps, hold
-5.6 ps, slew on 8 pins) was repaired from its routed database, as r30
was. The tile is r29's, unchanged. Threads: every ECO session 8, the
--only runs 2 to 4, the whole run 8. Reading the paths behind each miss
gave three causes that reach past this layout (DR-49, DR-50, DR-51); their
fixes are in the flow for the next build, and the top of r31 takes them by
ECO where a layout can.

Causes
------

**The ECO's port budgets were not sign-off's (DR-49).** The constraints
take each port budget's reference pin from the registers' mean clock
arrival at the time they are read. eco.tcl read them before sign-off's
extraction, so its budgets counted from a tree without wires. A session
on r30's database read disp0_link_up at +3.3 ps where sign-off read
-19.8 ps. With the extraction read first, the first lines of round D read
what sign-off read::

   eco before   setup WNS -34.17, hold WNS -5.65     (fast session)

**No top-level wire crossed a tile (DR-50).** The global router counts no
capacity over a macro on the top layer it is given, and M7 was the top's.
r30's top had 1.1 mm of M7 in all and none over a tile: every net between
the strips, the channels and the west column went round the tiles, each
strip's clock feed 190 um on M4 and M5 for 108 um straight, router 4's
event_seen net 324 um for 97 um (8.6 kohm, 0.856 ns slew). A global route
of the eight feed nets alone on r29's 4_cts, with M8 given as the top
layer and no capacity on it (grt_layers.tcl), took each feed straight over
its tile on M7; M7's capacity went from 0.42 to 1.03 million. The first
trial set the M8 adjustment before the layer range, which drops it, and
the new check in global_route.tcl stopped it::

   [ERROR FLW-0949] 396 nets have global routes above M7, such as _0213_ _0237_ _0270_.

(since renumbered FLW-0931). With the adjustment after the range, r29's
full netlist routed with no overflow (34 gcells before) and 430.4 mm of
wire (436.9 mm). The detailed router refuses -top_routing_layer
(DRT-0510, deprecated) and takes its layers from set_routing_layers, so
the grt stage's hook and eco.tcl set M7 back before detailed routing.

**Synthesis merged the display link status registers (DR-51).** The
keep list selected $dff cells, and the frontend writes a register with an
asynchronous reset as $aldff, so the four link status registers of the
display rows (specification: one at each row's west port, one at its east
end) became one. It sat at (356, 116) um, at the east end of the central
channel, and drove both west ports through three BUFx12f over 355 um.
synth.tcl now keeps every flop type; a synthesis of the top then has
u_display_r0.link_up, u_display_r0.east_link_up, u_display_r1.link_up and
u_display_r1.east_link_up.

Round D: hold, a hand buffer, setup
-----------------------------------

``make eco-repair-noc_fabric ECO_REROUTE_ALL=0 NUM_CORES=8
ECO_REPAIR_SLOW_STEPS='buffer_loads design setup hold'
ECO_BUFFER_LOADS='u_counters/gen_router[4].u_counters/_2215_/C 45 220.1'``
on 68fb29e's eco.tcl. The fast session added 228 hold buffers (-5.65 to
+5.00 ps). The slow session put a BUFx4 before router 4's OR3 in strip 4,
repaired 14 slew violations with 4 buffers and setup from -34.17 to
-19.80 ps (disp0_link_up left, which no repair can reach). Routing: 1,183,
313, 300 and 0 violations.

``signoff run --only parasitics,slack,clocks,electrical,routing``::

   fail setup/func/SS: -0.037668 ns, u_axi_slave/ar_address[9] to
        u_counters/read_value[19]; 32 of 13375 endpoints miss
   fail output_setup/func/SS: -0.001356 ns, u_display_r1.east_link_up to
        disp0_link_up
   fail slew/func/SS: 8 pins over; worst place7220/A 0.4978 ns
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

Hold passes at every corner, and router 4's OR3 is off the slew list.
The read paths from ar_address[9] and [8] read 37.7 and 32.1 ps short;
the repair had read them met on wires it did not see (DR-48). Each of the
eight slew nets crosses tile column 0 round the tiles (158 to 325 um).

Round E: the link status copies, and setup against 80 ps
---------------------------------------------------------

The fast session (ECO_REPAIR_FAST_STEPS='clone reconnect remove hold',
eco_display_link.tcl) copied the register twice beside the west ports,
each with its inverter and tie cell, on the west column's leaf clock net
with D from west_rst_n and the reset from core_rst_sync_n as the RTL
connects them; it moved the ports' buffers onto the copies and took out
the three repeaters. The slow session repaired setup against 80 ps of
uncertainty at 144 register clock pins (the counters' read_value and step
registers), from -87.7 to +3.2 ps. Two attempts of the slow session
stopped: on DRT-0510 at -top_routing_layer, and, with every net estimated
from its placement before the extraction (ECO_ESTIMATE), on GRT-0703 in
the setup repair. The third routed 5,567, 478, 380 and 0 violations (31
minutes).

::

   fail setup/func/SS: -0.081863 ns, u_axi_slave/ar_address[9] to
        u_counters/read_value[20]; 36 of 13377 endpoints miss
   fail hold/func/SS: -0.016141 ns, disp1_in_valid to u_display_r1.out_valid
   fail slew/func/SS: 43 pins over; worst place7220/A 0.4985 ns
   PASS  clocks       16 of 16 items passed

Worse on every count but the output setup, which passes. The worst path
runs through clone16927, a gate clone of the setup repair, 161 ps from
place6969 and 161 ps to its 14 loads: the repair cloned and buffered on
wires it did not see, and the larger uncertainty made it do more of it.
Round E's database was set aside.

Round F: from round D again
---------------------------

r31d was copied back as the final database and
``make eco-repair-noc_fabric`` ran with ECO_REPAIR_FAST_STEPS='clone
reconnect remove remove_buffers hold' (eco_r31f_fast.tcl: the link status
copies, and clock_delay8880 and clock_delay8789 out of the branch above
ar_address[7], [8], [9] and [11], the only address bits that started a
path under 30 ps of slack), ECO_REPAIR_SLOW_STEPS='reconnect design setup
hold' (eco_r31f_slow.tcl: each of round D's eight slew loads moved off and
back onto its net and the net's wires taken off, so that the global router
would take it up again with M7 over the tiles), 60 ps of setup
uncertainty at the counters' 112 step register clock pins, and
-skip_gate_cloning, on 94b5b32.

The fast session took the two stages out (hold -1.73 ps) and repaired
hold to +5.05 ps. The slow session repaired 5 slew violations with 3
buffers and setup from -55.0 to +15.5 ps against the step pins' 60 ps,
with 131 resized cells (59 up, 72 to another threshold voltage), one
buffer and no clone. Routing: 2,107, 366, 341, 4 and 0 violations (26
minutes).

Whole run
---------

``signoff run signoff/noc_fabric.toml --record -j 8`` on e5b8f0c, r31f's
database (38 minutes)::

   SIGNOFF OPEN noc_fabric (not signed off): 27 passed; open: slack,
   electrical
   fail hold/func/SS: -0.013375 ns, disp1_in_valid to
        u_display_r1.out_valid$_SDFF_PN0_/D; 2 of 13413 endpoints miss
   fail hold/func/FF: -0.001122 ns, loc7_in_flit[42] to
        u_local_r1_c3.route_flit[42]$_DFF_P_/D; 1 of 13413 endpoints miss
   fail slew/func/SS: 8 pins over; worst place7220/A 0.529 ns,
        wire15071/A 0.4907 ns

Setup and output setup pass at every corner (setup +4.56 ps, func, slow),
and so do clocks (16 of 16, port skew among them), equivalence, the rtl
check, all 24 gate-level runs, routing (0 router violations), DRC, LVS,
levels, power (118.8 mW), IR (1.19%), mutants (93.3%, 85.0% in control)
and coverage (99.7%, 99.5%).

========================== ============ ============ ============ ======
Top, sign-off (slow unless  r30 whole    r31d --only  r31f whole   Limit
said)                       run          run          run
========================== ============ ============ ============ ======
Setup                       -34.2 ps     -37.7 ps     +4.56 ps     0
Output setup                -19.8 ps     -1.4 ps      met          0
Hold, fast                  -5.6 ps (78) met          -1.1 ps (1)  0
Hold, slow                  met          met          -13.4 ps (2) 0
Slew, pins over             8            8            8            0
Clocks (port skew)          pass         pass         pass         --
Placed cells                35,225       --           35,469       --
========================== ============ ============ ============ ======

What the run shows:

- The two clock stages were the read paths' cause: with them out, the
  read_value group passes, and the repair needed no buffer on it.
- The hold misses at the slow corner are at the display row's out_valid
  register, which shares its leaf clock net with the two link status
  copies; the copies' clock pins were timed without wires in the session
  that repaired hold (DR-48), which read +6.18 ps.
- The eight slew nets were not taken over the tiles: r31f's top has
  1,119.7 um of M7, as r30 had, and net8040 still runs 203 um on M2 to M4.
  Moving a load off and back onto its net did not make the incremental
  global route take the net up again, or its capacity over the tiles was
  not in effect in the incremental session; not examined further.

The project's scripts on r31f's database (7c1b9ff): scan shift passes
through all 36 chains; the four-state reset simulation passes; SLVT
11.2% of the top's own cells (3,976 of 35,469) and 11.4% with the tiles,
gated flops 97.5% with the tiles (98.2% of the top's own); IR map at 1.25
times full load VDD 1.88%, VSS 1.72% against 3%. Flat timing and the
power replays were not run on r31f.

r31x: the top rebuilt with the new layers
-----------------------------------------

The top was rebuilt from synthesis in a worktree of 3b1d07c and its
successors, with r29's tile views, 6 threads, to test the flow for the
next whole build. Synthesis kept the four link status registers (DR-51).
With grt_layers.tcl set at the floorplan, the global placer's congestion
estimate counted 12% of its tiles over (72% under the platform's layers),
and global routing overflowed 900 gcells, 761 on M6, almost all in the
west column (x 20 to 40 um), dropped the non-default rule of 9 clock nets
one by one, and stopped at the grt stage's parasitics estimate::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With the layers set only from the grt stage on (3d2dfd1), the placement
was the platform's, and global routing overflowed 1,950 gcells (1,786 on
M6), again in the west column, dropped 11 rules and stopped on EST-0005
after 79 minutes. r29's own placement had routed with the same layers
and no overflow. The layers are therefore an option, off by default
(e5b8f0c, DR-50).

Not run or not fixed
--------------------

- The slow-corner hold at the display out_valid registers (-13.4 ps, 2
  endpoints), the fast-corner hold at u_local_r1_c3 (-1.1 ps, 1 endpoint)
  and slew on 8 pins: a further round was not run.
- ``make signoff`` in one invocation and release 1.0 were not run. A
  whole build of the top takes over 3.5 hours with its three ECO rounds
  at 8 threads, and the flow's layers for a new build are not settled
  (r31x).
- ECO_ESTIMATE stopped round E's setup repair with GRT-0703 and is off by
  default.
- make ci passed in a clean worktree of e5b8f0c (14 min 25 s, CI_JOBS=6).
