=======================================================================
r32 Two ECO rounds on r31f's top: repeaters on the detours, strip 4 back
=======================================================================

r31f's top (SIGNOFF OPEN: hold -13.4 ps slow on 2 endpoints and -1.1 ps
fast on 1, slew on 8 pins) was repaired from its routed database in two
more rounds. The tile is r29's, unchanged. Threads: each ECO session 6,
the --only runs 5, the whole run 6.

Round G: repeaters at the middle of each detour, hold
-----------------------------------------------------

The eight slew nets cross tile column 0 or tile r0_c1 and were routed 187
to 327 um round the tiles (DR-50). scripts/route_midpoints.py followed
each net's routed wire from its driver to the failing load on r31f's
database and printed the midpoint of that path; points on a tile's east
edge were moved 1.2 um into the channel (flow/noc_fabric/
eco_r32g_slow.tcl lists all eight with their path lengths). On 6630cad::

   make eco-repair-noc_fabric ECO_REROUTE_ALL=0 NUM_CORES=6
        ECO_REPAIR_SLOW_STEPS='buffer_loads design hold'
        ECO_BUFFER_LOADS='place7220/A 104.0 117.3 wire15071/A 130.6 57.3 ...'

(the same list as ECO_REPAIR_SLOW_SETTINGS=$PWD/flow/noc_fabric/
eco_r32g_slow.tcl). The fast session repaired hold against its 5 ps margin
with 19 buffers (-1.12 to +5.00 ps); the slow session placed the eight
BUFx4 repeaters, repair_design added one buffer, and hold at the slow
corner took 2 buffers (-13.38 to +7.12 ps). Detailed routing: 605, 266,
264, 2 and 0 violations; the round took 54 minutes.

``signoff run ... --only parasitics,slack,clocks,electrical,routing`` on
r32g::

   PASS  electrical (0 slew pins over; the pending row was now empty)
   fail setup/func/SS: -0.007636 ns, loc4_in_vc[1] to
        u_local_r1_c0.packet_route[3][0]; 3 of 13377 endpoints miss
   fail port_skew/func/SS/core_clk: 0.057111 ns (at most 0.04545),
        u_local_r1_c0.tile_in_wake[0]/CLK at 0.5031, mean 0.5602;
        7 of 1486 port registers over
   hold met at every corner (+3.3 ps)

Slew and hold were gone; two new misses came, both at strip 4
(u_local_r1_c0):

- Setup: the fast session put hold16510 behind loc4_in_vc[1] for a
  margin it lacked by under 1 ps (the port was not among the five worst
  hold endpoints in r31f's run, +4.6 ps or more), and its 28 ps at the
  slow corner took three endpoints 7.6 ps under.
- Port skew: strip 4's registers came 23 ps earlier than in r31f. Its
  feed net (201 um, unchanged, no non-default rule) runs on M5 at x =
  129.228 um beside net8039 at x = 129.276 um, the next track, for 107
  um; round G gave net8039 a repeater and routed it elsewhere. In an STA
  session on each round's extraction, the feed's load fell from 33.1 to
  25.6 fF and clock_strip_4's stage from 108.2 to 85.5 ps (DR-52).

Round H: strip 4's first three clock stages back to LVT
-------------------------------------------------------

STA sessions on round G's extraction, swapping cells by replace_cell,
gave strip 4's earliest and latest registers against the mean of all
registers:

========================== ============ ============ ============
Strip 4, against the mean   SS earliest  FF latest    moved
========================== ============ ============ ============
round G                     -57.1 ps     +18.4 ps     --
feed to LVT                 -51.6 ps     +20.3 ps     1 cell
feed and strip to LVT       -42.0 ps     +23.9 ps     2 cells
and clkbuf_0 to LVT         -38.1 ps     +25.1 ps     3 cells
========================== ============ ============ ============

A later strip 4 also gives its capture registers the setup that the
loc4 inputs had lost, so hold16510 stayed. clock_vt took a flavour
(ECO_CLOCK_VT_FLAVOR, committed with the round's other flow changes as
e31205d), and on r32g::

   make eco-repair-noc_fabric ECO_REROUTE_ALL=0 NUM_CORES=6
        ECO_REPAIR_FAST_STEPS='clock_vt hold'
        ECO_CLOCK_VT_CELLS='clock_strip_feed_4 clock_strip_4 clkbuf_0_strip_clk_4'
        ECO_CLOCK_VT_FLAVOR=L ECO_REPAIR_SLOW_STEPS=hold

The swaps need no new wire. The fast session then repaired hold with 37
buffers (+3.73 to +5.02 ps against its margin); the slow session read
setup +5.14 ps and hold +5.90 ps and changed nothing. Detailed routing:
351, 302, 299, 2 and 0 violations; the round took 55 minutes. The
--only run on r32h passed parasitics, slack (setup +5.6 ps, hold +4.4 ps
slow, +5.0 ps fast), clocks (16 of 16; port skew 40.5 ps slow, 31.1 ps
fast), electrical (0 slew pins, worst place7304/A 0.303 ns) and routing;
only the two pending rows failed, as nothing failed under them. They
left signoff/pending (498373b).

Whole run
---------

``signoff run signoff/noc_fabric.toml --record -j 6`` on 498373b, r32h's
database::

      SIGNOFF PASS noc_fabric: 29 passed; not applicable: frozen,
   antenna, rebuilt, faults, record

(50 minutes). Setup +5.6 ps (func, slow; sideband 7's event_wake[15] into
router 7's step[33]), output setup +152.8 ps, hold +4.4 ps slow
(disp1_in_data[76]) and +5.0 ps fast (loc5_in_flit[39]), port skew 40.5
ps slow, 32.1 ps typical, 31.1 ps fast (0 of 1,486 port registers over),
clock slew 51.3 ps (typical), 0 slew pins (worst place7304/A 0.303 ns),
0 router violations, DRC (258 rules) and LVS clean, equivalence, the rtl
check and all 24 gate-level runs pass, power 118.8 mW, IR 1.19% VDD and
1.04% VSS, mutants 93.3% (28 of 30) and 85.0% in control, coverage
99.7% of lines and 99.5% of branches.

========================== ============ ============ ============ ======
Top, sign-off (slow unless  r31f whole   r32g --only  r32h whole   Limit
said)                       run          run          run
========================== ============ ============ ============ ======
Setup                       +4.56 ps     -7.6 ps (3)  +5.6 ps      0
Output setup                met          met          O+5.6 ps     0
Hold, slow                  -13.4 ps (2) met          +4.4 ps      0
Hold, fast                  -1.1 ps (1)  met          +5.0 ps      0
Slew, pins over             8            0            0            0
Port skew, slow             39.1 ps      57.1 ps      40.5 ps       45.45
Placed cells                35,469       --           35,536      --
========================== ============ ============ ============ ======

The project's scripts on r32h's database (498373b): scan shift passes
through all 36 chains (2,022 shift cycles); the four-state reset
simulation passes (61 control outputs known from cycle 4 after release);
SLVT 11.2% of the top's own cells (3,973 of 35,536) and 11.4% with the
tiles (30,085 of 265,032); gated flops 97.5% with the tiles (98.2% of
the top's own, 4,798 of 4,884).

IR map at 1.25 times full load (make ir-map): VDD 1.88% (in
u_tile_r0_c3), VSS 1.72% (u_tile_r0_c2) against 3%, as in r30.

Flat timing (make flat-timing, 4 threads, both netlists with sign-off's
extractions):

======================= ============ ============ ============ ============
Flat, ps                func slow    func fast    shift slow   shift fast
======================= ============ ============ ============ ============
Setup WNS               -9.5 (3)     +189.2       +6,054.0     +6,261.8
Hold WNS                +10.9        +4.4         +26.7        +10.9
Inside a tile, setup    +11.9        +385.0       --           --
Top to tile, hold       +44.3        +4.4         --           --
Tile to top, hold       +61.7        +10.1        --           --
======================= ============ ============ ============ ============

Every path through a tile is met in both modes at both corners. The
three setup misses are in the top, from loc4_in_vc[1] into
u_local_r1_c0 (-9.5, -6.0 and -4.7 ps), where sign-off passes: the
script counts the port budgets from the register nearest the mean
arrival over the top and its tiles (u_tile_r0_c0's input slot 59, at
615.9 ps), sign-off from the top's own registers, and the input runs
through nine hold buffers. Flat timing is therefore a listed miss in
signoff/pending. Power (make power-ratios, then make power-instances, 4 threads, after
the whole run): with each tile instance replayed from its own pins in
the fabric bench, full load 106.69 mW, idle 10.2% (10.93 mW) and half
injection 31.7% (33.86 mW: top's cells 5.14, tiles 28.72), both pass. The
estimate that counts each tile at its own run reads idle 9.2% (10.94 of
118.91 mW) and half injection 37.0% (43.97 mW) and fails; it counts all
eight tiles at a loaded tile's figure and is not the measurement. Tile
alone: idle 8.4% (1.09 of 12.98 mW).

r32t: the top rebuilt with M7 over the tiles
--------------------------------------------

The top was built again from synthesis in a worktree of 6630cad with
r29's tile views and GRT_LAYERS_TCL set (8 threads), to see whether the
layers of DR-50 serve a new build. The hold stage inserted 5,822 buffers
(5,228 placed at the end, r29: 4,396). Global routing overflowed and
thrashed: the congestion reports after 5 to 25 of its extra iterations
counted 405, 257, 322, 326 and 2,891 gcells in the ninth of its rounds, most along the tiles' west
edges and in the west column, among them gcells of capacity 0 at the
tiles' abstract edges (30.2, 122.6 um: capacity 0, usage 2), and the
router dropped the non-default rule of clock nets one by one, as in
r31x (eight nets). It was stopped after 84 minutes in global routing, not
converging.

The same global route with the same layers on r29's hold-stage database
had no overflow (430.4 mm of wire), and on another placed and clocked
database of the top (no hold buffers) 56 gcells (449.3 mm). The cause
was not found; the layers stay an option, off by default.

The build also showed that the top's hold stage depended only on its
script, not on the tree's result: a tree built again in a used build
folder kept the older hold stage. It now follows 4_1_cts.odb (e31205d).

A ``make signoff NUM_CORES=8`` from an empty build folder was started on
6630cad at the start of the session and stopped after 98 minutes, in the
tile's first detailed routing: at that pace the whole build would have
run past the end of the session, and its cores went to rounds G and H.

Not run or not fixed
--------------------

- ``make signoff`` in one invocation and release 1.0.
- DR-48 (ECO repairs time the nets they create without wires) and DR-52
  (a strip's arrival rests on the feed's neighbours) are open for a new
  build; r32h's fixes are hand ECO lists named for this database.
- The cause of the overflow of a new build with M7 over the tiles.
