# Whitbyjet-NOC

Whitbyjet-NOC is the system network-on-chip of a mobile application
processor: a clock-gated 2x4 mesh of eight hardened router tiles
(`router_tile`) in a top level (`noc_fabric`), in ASAP7 at 1.1 GHz (SS,
0.63 V, 100 C). Each router has five ports, four virtual channels by message
class and 64-bit flits on credit-based links, and each tile carries one
128-bit stage of the display read bus. The top holds an AXI4-Lite
configuration slave on a 550 MHz clock divided from the core clock, activity
counters and the retiming of the eight local ports. Input buffers and output
registers sleep behind root clock gates and wake in two cycles, ahead of
their flits.

<img src="runs/pictures/noc_fabric_r35.png" width="480" alt="noc_fabric routed from a new build, r35">

Each level's layout passes its whole `signoff run` (SIGNOFF PASS): the
tile in r29 and again in r33, rebuilt on an empty build folder from the
committed flow (setup +10.31 ps, hold +6.44 ps, signoff run on 240bc0b),
and with its own bench it also passes the release bars (`signoff run
--release`, 28 passed, r34 on 8298036),
and the top in r32 (setup +5.6 ps, hold +4.4 ps slow and +5.0 ps fast,
port skew 40.5 ps against 45.5, no slew miss, signoff run on 498373b).
The top's layout is r29's build after the ECO rounds of r29 to r32 on its
routed database, the last four (r31's D and F, r32's G and H) with hand
ECO lists named for that database. **Not signed off as a release:**
release 1.0 is not out, since the top has not passed a whole run since
its rebuild. r33's clean build of the top stalled in global routing; r34
traced that to five causes (a copy of the AXI clock gate without its
clock, hold buffers, the trees' non-default rules, the global router's
layer assignment, and the west column's port buffers and glue gates
placed in the central channel, DR-55). Built again with the fixes (r35,
pictured), the top routes with no overflow and no violation, and after
one ECO round (r35 b) its whole run meets hold and misses setup by
81.4 ps, slew on 28 pins and port skew on 2 registers (see Closed and
open). The tile is judged by its own bench,
which is the one a release counts, and which catches all 30 drawn
mutants and all 20 in control. The RTL was frozen at
commit 5a41a43; two changes since arm the protocol checks once the reset
has acted (specification 4.4) and register the OR of each router's
events beside its tile (specification 3.5, DR-36 to DR-39). Half
injection is 31.7% of full load, measured tile by tile in the low-power
configuration that the power workloads use (specification 4.5, r32).

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off parasitics, 5% OCV | 909 ps | setup WNS +10.31 ps (func, slow), hold WNS +6.44 ps, met in both modes at every corner | r33 clean build, signoff run --record on 240bc0b (r29 on bc4758c: +10.34 and +6.36 ps) |
| Tile clock tree | port registers within 45.5 ps of the mean | port skew 34.7 ps (slow), clock slew 43.7 ps (typical, 60 allowed) | r33, signoff run on 240bc0b (r29 the same) |
| Core clock, top, signed-off parasitics | 909 ps | setup WNS +5.6 ps (func, slow), met at every corner in both modes, output setup +152.8 ps; hold +4.4 ps (slow), +5.0 ps (fast) | r32, signoff run on 498373b (SIGNOFF PASS) |
| Flat timing through the tiles | 909 ps | r35 before its ECO round: func slow setup -94.6 ps in the top (sign-off -95.3), hold -28.0 ps; every path through a tile met (inside +11.8 ps, tile to tile +204.2, tile to top +129.2, top to tile +238.7); func fast setup +158.9 ps, hold -31.1 ps; shift setup met, hold +0.8 ps (slow), -16.2 ps (fast). r32: every path through a tile met, setup -9.5 ps in the top from the script's former port reference | r35, flat_timing.tcl on ef11317 (func) and 5cd146a (shift); r32 on 498373b |
| Top clock tree | port registers within 45.5 ps of the mean | port skew 40.5 ps (slow), 32.1 ps (typical), 31.1 ps (fast), 0 of 1,486 port registers over; clock slew 51.3 ps (typical, 60 allowed) | r32, signoff run on 498373b |
| Top clock tree, before its ECO | port registers within 45.5 ps of the mean | port skew 60.8 ps (slow, 165 of 1,484 over), 48.4 ps (fast); clock slew 209.8 ps at core_rst_root_n | r24, --only clocks on 1954c2f |
| Top after its ECO, strips and clock trunk | 909 ps; port registers within 45.5 ps | setup -144.4 ps (76 endpoints, the counters' step gates fed from the strips); hold +2.97 ps; removal and clock slew met; port skew 55.1 ps slow (134 of 1,484), 47.9 typical, met fast; slew on 74 pins; 9 routing markers (3 shorts); against the tile's tree-stage views | r26, --only slack,clocks,electrical,routing on d6670a4 |
| Top after its second ECO (clock trim) | 909 ps; port registers within 45.5 ps; no DRC | setup -80.0 ps (15 endpoints, router 7's events into its counters' step gate); hold -57.5 ps (fast, 178 endpoints, local inputs of router 0); port skew 47.1 ps slow (9 of 1,484); slew on 39 pins; 1 routing marker; DRC, LVS, levels, structure, power, IR, mutants and coverage pass; equivalence, gate-level runs and the rtl check failed on a counter bit that the scan restitch wired to chain 32's end; after the repair equivalence and gate-level runs pass | r27, signoff run on 473a3f4; repair: --only run on 38a7ae8 |
| Top, repaired r27 layout, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -79.9 ps (15 endpoints); hold -57.5 ps (fast, 178 endpoints, router 0's local inputs); port skew 46.9 ps slow (9 of 1,484); slew on 39 pins; 1 routing marker; equivalence, rtl, gate-level runs (22 of 22), DRC, LVS, levels, structure, power, IR, mutants and coverage pass | r28, signoff run on 0f243d1 |
| Top, rebuilt with the registered event bits, two ECO rounds, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -33.3 ps (19 endpoints, router 5's step register data from strip 5); output setup -1.3 ps (display link status); hold -1.9 ps (fast, 5 endpoints, router 7's local inputs); port skew 79.4 ps slow (144 of 1,484); slew on 13 pins; 0 routing markers; equivalence, rtl, gate-level runs (24 of 24), routing, DRC, LVS, levels, structure, power, IR, mutants and coverage pass | r29, signoff run on 9f62ca3 |
| Top, r31's layout after two more ECO rounds (repeaters at the middle of the eight detoured slew nets, hold; strip 4's first three clock stages back to LVT), whole run | 909 ps; port registers within 45.5 ps; no DRC | setup +5.6 ps, hold +4.4 ps (slow) and +5.0 ps (fast); clocks pass (16 of 16); slew 0 pins (worst 0.303 ns); 0 routing markers; equivalence, rtl, gate-level runs (24 of 24), routing, DRC, LVS, levels, structure, power, IR, mutants and coverage pass: SIGNOFF PASS | r32, signoff run on 498373b |
| Top, r30's layout after two more ECO rounds (hold, link status copies, two AXI address clock stages out), whole run | 909 ps; port registers within 45.5 ps; no DRC | setup +4.56 ps (func, slow), output setup met; hold -13.4 ps (slow, 2 endpoints, display out_valid) and -1.1 ps (fast, 1 endpoint); clocks pass (16 of 16); slew on 8 pins; 0 routing markers; equivalence, rtl, gate-level runs (24 of 24), routing, DRC, LVS, levels, structure, power, IR, mutants and coverage pass: SIGNOFF OPEN | r31, signoff run on e5b8f0c |
| Top, three more ECO rounds that route only what they change, strips 4 and 0 in SLVT, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -34.2 ps (33 endpoints, AXI read address into the counters' read_value and the step registers); output setup -19.8 ps (display link status); hold -5.6 ps (fast, 78 endpoints, router 7's local inputs); port skew 39.9 ps, met at every corner; slew on 8 pins; 0 routing markers; equivalence, rtl, gate-level runs (24 of 24), routing, DRC, LVS, levels, structure, power, IR, mutants and coverage pass | r30, signoff run on cb3d85e |
| Tile routing | no overflow, no DRC | ECO routing to 0 violations after seven iterations; sign-off: no short, no DRC marker, LVS trace clean | r33, signoff run on 240bc0b |
| Top, clean build | routed to GDS | r33: stopped at its global-routing stage (452 overflow after 58 minutes, then EST-0005), 6,522 hold buffers; r34 from r33's placement with DR-55's first four fixes: 2,167 hold buffers, 304 overflow, 60 shorts at the tile corners after 20 routing iterations; r35 from synthesis with the west column's cells pulled home: 1,736 hold buffers, no overflow (setup -0.7 ps, no slew miss at global routing), 0 violations after 7 routing iterations | r33 on 60a904b; r34 on 7a71a6b; r35 on 86de8b7 with ef11317's routing settings |
| Top, r35 b: r35 after one ECO round with every wire routed again, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -81.4 ps (25 endpoints, sideband events into the counters' step registers); hold met at every corner; slew on 28 pins (slow, counters' repair buffers); port skew 65.8 ps from 2 of 1,487 registers (the display rows' east_link_up, 66 ps early); routing, DRC, LVS, equivalence, rtl, gate-level runs (24 of 24), IR, power, crossings, structure, coverage, mutants and the constraint checks pass; levels fails only in the trial's build folder, which holds no run of the tile: SIGNOFF FAIL (25 passed) | r35 b, signoff run on 86de8b7 |
| Top, r35 routed, before its ECO round, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -95.3 ps (33 endpoints, gen_sideband[1]'s event_wake into router 1's step register); hold -2.7 ps slow, -22.5 ps fast (366 endpoints, u_display_r0.out_data into u_tile_r0_c0/disp_in_data); slew on 115 pins (slow); port skew 68.7 ps (slow, 72 of 1,487 registers); routing, DRC, LVS, equivalence, rtl, gate-level runs (24 of 24), IR, power, crossings, structure, coverage and mutants pass; levels failed only because the trial's build folder holds no run of the tile: SIGNOFF FAIL (25 passed) | r35, signoff run on 86de8b7 |
| Top, r34 layout after one ECO round, whole run | as above | setup -1,172.6 ps (AXI read address into read_value, behind the hold buffers of two earlier rounds); hold -104.8 ps (slow); 10 shorts at the west end of the central channel; AXI port skew 117.1 ps; DRC and levels pass: SIGNOFF FAIL | r34, signoff run on 7a71a6b |
| Top routing | no overflow, no DRC | r32's rounds G and H routed to 0 violations (5 iterations each); sign-off: no router violation, no short, DRC and LVS pass | r32, signoff run on 498373b |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 by the tile's own bench, the only one a release counts (the fabric bench, the tile's bench before, caught 22 of 30 and 17 of 20, since eight drawn mutants cannot show at the fabric's pins) | --only design,bench,coverage,mutants on d6a06c2; fabric bench: r33 harness on e6b3893 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 93.3% of all (28 of 30), 85.0% in control (17 of 20); the survivor that inverts the clear of router 6's FLITS_SOUTH cannot be seen at the fabric's pins, since that counter never counts (DR-46) | r32, signoff run on 498373b |
| Coverage, tile | 90% of lines and branches | 100%, 100% by the tile's own bench | --only design,bench,coverage,mutants on d6a06c2 |
| Coverage, top | 90% of lines and branches | 99.7%, 99.5% (one exclusion) | r32, signoff run on 498373b |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 4de3ce0 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 4de3ce0 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 4de3ce0 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 4de3ce0 |
| Tile utilization | 54% | 53.0% routed (4,980.5 of 9,395 um2) in the 96.93 um core of the freeze | r22, signoff run on 1954c2f |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 11.4% (3,264 of 28,687), top's own cells 11.2% (3,973 of 35,536), top with its tiles 11.4% (30,085 of 265,032) | r29 tile; r32, cell_shares.py on 498373b |
| Flops behind clock gates | at least 85% | tile 97.4% (7,378 of 7,573), top with its tiles 97.5% (63,822 of 65,468) | r29 tile; r32, cell_shares.py on 498373b |
| Scan shift through every chain | all chains | tile 4 of 4, top 36 of 36 with the tile chains inside | r29 tile; r32, scan_shift_sim.py on 498373b |
| Four-state reset simulation | no control output unknown | pass: 61 of 61 control outputs known from cycle 4 after release | r32, reset_xcheck.py on 498373b |
| Power, full load | recorded, no limit | tile 16.00 mW in its own bench's full load (all five inputs saturated; 12.98 mW when u_tile_r0_c2 of the fabric bench stood for it); top with its tiles 118.79 mW in sign-off (each tile at its own run's figure), 106.69 mW with each tile instance replayed from the fabric's run | r32, signoff run, power_ratios.py and instance_power.py on 498373b; tile: --only power on d198518 |
| Idle power | at most 15% of full load | 10.2% of the fabric (10.93 of 106.69 mW), each tile instance replayed, in the power workloads' low-power configuration; 9.2% by the estimate that counts each tile at its own run (10.94 of 118.91 mW); tile alone 8.4% (1.09 of 12.98 mW); the tile's own bench 6.8% (1.09 of 16.00 mW) | r32, instance_power.py and power_ratios.py on 498373b; tile bench: power_ratios.py on d198518 |
| Two ports at half injection | at most 35% of full load | 31.7% of the fabric (33.86 of 106.69 mW; top's cells 5.14 mW, tiles 28.72 mW), each tile instance replayed, with IDLE_CYCLES 0 and EVER_ON 0 written after reset (specification 4.5); the estimate that counts all eight tiles at a loaded tile's run reads 37.0% (43.97 of 118.91 mW, power_ratios.py fails) and is not the measurement; at the reset values 38.7% (r30); the tile's own bench, its local input at half injection, 24.7% (3.95 of 16.00 mW) | r32, instance_power.py and power_ratios.py on 498373b; reset values: r30, instance_power.py on 9ba129a; tile bench: power_ratios.py on d198518 |
| Hold buffers by path | caused, not padded | top (r29 hold stage): 4,396, of which 3,439 behind input ports, 591 on scan shift paths, 366 between the top's registers (r26: 6,417, 5,506, 819, 92); final top (r30): 6,807, after its rounds' hold repair with 20 ps at the tiles' clock pins (r29: 6,229); tile (r26 tree stage): 2,429, of which 1,844 on scan shift paths and 585 behind inputs | r29, hold_classes.tcl on 9f62ca3; r26 on 2f18eb7 and cb70cd1 |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | VDD 1.88% (in u_tile_r0_c3), VSS 1.72% (u_tile_r0_c2); top's own cells 1.41% and 0.94%, the tile's own run 0.39% and 0.42%; at full load top 1.19% (VDD), tile 0.33%. Pictures: [VDD](runs/pictures/noc_fabric_r30_ir_vdd.png), [VSS](runs/pictures/noc_fabric_r30_ir_vss.png) | r30, ir_map.py and the signoff ir check on cb3d85e (r32 on 498373b: the same VDD 1.88%, VSS 1.72%, top 1.19% at full load); tile r29 |
| Top's grid alone, floorplan what-if at 1.25x | estimate, 2.375% budget (the top's 1.9% at full load, times 1.25) | VDD 1.37%, VSS 1.22% (r21's grid: 6.98%, 6.21%) | r23, grid_whatif.tcl on 4548f00 |
| Tile cells | 25,600 planned | 28,687 placed (taps and fill aside), 2,510 of them hold buffers | r22, 6_final.odb of e75a084 |
| Top's own cells | 11,800 planned | 35,536 placed in r32; r31: 35,469; r30: 35,225 (6,807 hold buffers) | r32, cell_shares.py on 498373b |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size and its freeze (specification 4.4), the
testbench at both levels, the tile's being its own bench with the power
workloads in it (router_tile_tb), full scan with its
shift simulation through every chain, the four-state reset simulation, and
**the router tile: SIGNOFF PASS** on its whole run, rebuilt from the
committed flow on an empty build folder in r29 (setup +10.34 ps, hold
+6.36 ps, no routing, DRC or LVS fault, gate-level runs 22 of 22, drop
0.33%; as in r22 and r27) and again in r33 (+10.31 ps, +6.44 ps), and
at the release bars with its own bench (r34, `signoff run --release` on
8298036: 28 passed, mutants and coverage 100%), and **the top: SIGNOFF
PASS** on its whole run in r32 (498373b), a layout that the build folder
no longer holds, with setup, hold, port skew, clock and signal slew,
routing, DRC, LVS, levels, equivalence, the rtl check, all 24 gate-level
runs, power, IR, coverage and mutants passing; the idle and
half-injection power ratios (10.2% and 31.7%, r32, each tile instance replayed, in the low-power configuration of specification 4.5); the static drop at 1.25
times full load (r32: 1.88% VDD, 1.72% VSS against 3%); flat timing through every tile in both
modes at both corners (r32). Flat timing reads setup -9.5 ps on 3
endpoints in the top at loc4_in_vc[1], where sign-off passes, since it
counted the port budgets from the mean arrival over the top and its
tiles; the script now counts them from the top's own registers, as
sign-off does (94e309f), and has not yet run on a final layout since; it
is listed in `signoff/pending`.

The top's last misses were closed in r32 by two ECO rounds on r31's
routed database: a repeater at the middle of each of the eight slew
nets' routed detours round the tiles (placed from
`scripts/route_midpoints.py`), and strip 4's first three clock stages
back to LVT after the repeaters moved a signal net off the track beside
strip 4's clock feed, whose coupling had made almost a quarter of the feed's load
(DR-52).

Open:

- release 1.0, and a `make signoff` that ends with the top passing. The
  top of r35 (from synthesis with DR-55's fixes) routes clean, and after
  one ECO round with every wire routed again (r35 b) its whole run meets
  hold at every corner and misses setup by 81.4 ps on 25 endpoints
  (sideband events into the counters' step registers), slew on 28 pins
  and port skew on the two display rows' east_link_up registers (65.8 ps
  against 45.5). A repair round for those is next. Routing only the
  changed nets swung between about 7,000 and 700 violations (r34 e, r35),
  and its cause is not found; make signoff-top now routes every wire
  again. The tree builder's copy of the AXI clock gate is timed with the
  AXI clock now, but the balance does not see it (r34 e: AXI port skew
  117 ps; r35 b passes it);
- one `make signoff` in one line does not fit a working session at 14
  cores (r33: the tile took 2 hours 17 minutes to its repaired GDS, and
  r29's top needed two ECO rounds after its first routing, the second an
  hour at 7 threads), so it now
  runs the tile's sign-off beside the top's build (`make
  signoff-streams`);
- `make signoff` end to end in one invocation from the flow alone. A new
  build takes the flow's own repairs only: r31's and r32's rounds used
  hand ECO lists named for this database (`flow/noc_fabric/eco_r31f_*.tcl`,
  `eco_display_link.tcl`, `eco_r32g_slow.tcl`, and round H's swap list on
  the command line), and r29's build from the flow ended with setup,
  output setup, hold, port skew and slew misses before those rounds;
- nets between the strips, the channels and the west column go round the
  tiles, since the global router gives no M7 capacity over a macro on its
  top layer (DR-50). Handing it M8 without capacity routes over the tiles
  on r29's placement, but three rebuilds with it overflowed and did not
  converge (r31x twice, r32t), so it is an option (`GRT_LAYERS_TCL`), off
  by default, and its cause is not found;
- a strip's clock arrival rests on the signal nets that the router lays
  beside its feed (DR-52): the feeds have no spacing rule of their own;
- ECO repairs time the nets they create without wires, so routing takes
  back tens of picoseconds (DR-48).
- the project's power estimate that counts every tile at a loaded tile's
  own run (`make power-ratios`) reads 37.0% at half injection and fails;
  the measurement with each tile instance replayed passes (31.7%), and
  both are listed with flat timing in `signoff/pending`.

The hand-off views of both levels were built from the r32 layouts
(`make views` on 251097c, 3.6 minutes): for each level its GDS, abstract
LEF, Liberty at the slow, typical and fast corners, the netlists with and
without physical-only cells, sign-off's SPEF at each corner and the SDC
of each mode, in `build/handoff/BLOCK/`. They are built, not committed.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the tile's flow to global placement with its checks, early sign-off, the floorplan check and the measurement scripts on their test cases |
| `make finish-router_tile`, `make views-router_tile`, `make finish-noc_fabric` | Build the tile to GDS, its views for the top, and the top (with its hold stage, `make hold-noc_fabric`) |
| `make eco-router_tile`, `make eco-noc_fabric` | A round of repairs on the routed block against sign-off's extraction, its routing, and the final report and GDS again; the top's round first trims late clock delay chains and removes hold buffers that the fast corner no longer needs (ECO_REROUTE_ALL=1 takes every wire off, as the first round after the capped first routing needs) |
| `make eco-repair-noc_fabric` | A second round on the routed top with its own extraction: fast-corner hold, then slew, setup and slow-corner hold, and routing |
| `make eco-repair-noc_fabric` options | `ECO_REPAIR_FAST_STEPS`, `ECO_REPAIR_SLOW_STEPS` and `ECO_REPAIR_FAST_SETTINGS`, `ECO_REPAIR_SLOW_SETTINGS` (Tcl files of hand ECO lists, such as `flow/noc_fabric/eco_r31f_fast.tcl`), `ECO_BUFFER_LOADS`, `ECO_SETUP_UNCERTAINTY_PINS` with `ECO_SETUP_UNCERTAINTY`, `ECO_SETUP_ARGS`; steps include clone, reconnect, remove, remove_buffers, clock_vt, buffer_loads and slew_midpoints, which the slow session runs first by default (a repeater halfway along the routed path of each net with loads over ECO_MIDPOINT_SLEW_PS on over ECO_MIDPOINT_MIN_UM of wire) (flow/common/eco.tcl); `scripts/route_midpoints.py` prints buffer_loads lines at the middle of routed nets |
| `make eco-clock-vt-noc_fabric` | Clock cells of the strips that ECO_CLOCK_VT_ROOTS and ECO_CLOCK_VT_CELLS name swapped to SLVT (or to the flavour of ECO_CLOCK_VT_FLAVOR, such as L) on the routed top, with no new wire; the clock_vt step also runs in the fast session of `eco-repair-noc_fabric` |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each (the tile's beside the top's build, `make signoff-streams`, SIGNOFF_TILE_CORES of NUM_CORES), then `make measure` (hours, outside CI) |
| `make measure` | Scan shift, reset simulation, cell shares, flat timing, power ratios and IR maps on the final databases |
| `make report-router_tile`, `make report-noc_fabric` | Slack, worst paths, port paths and threshold-voltage mix at the slow corner |
| `make grid-whatif` | Static drop of the top's grid on its floorplan, an estimate for choosing the grid (fails over 2.375%) |
| `make probe-noc_fabric` | Clock arrivals at the tile pins and the top's registers, and slack, with placement and global-routing parasitics |
| `make hold-classes-router_tile`, `make hold-classes-noc_fabric` | Hold buffers counted by the path they delay (HOLD_DB names the database) |
| `make power-instances` | Power of the three workloads with each tile instance replayed from its own pins in the fabric bench |
| `make flat-timing` | Flat timing of the top through its tiles, func and shift, slow and fast |
| `make views` | Hand-off views of both levels in `build/handoff/BLOCK/`: GDS (`BLOCK.gds`), abstract LEF (`router_tile.lef`), Liberty at slow, typical and fast (`router_tile_CORNER.lib`), netlists with and without physical-only cells (`BLOCK.v`, `BLOCK.logic.v`), sign-off's SPEF (`BLOCK_SS.spef`, `_TT`, `_FF`) and each mode's constraints (`BLOCK.func.sdc`, `BLOCK.shift.sdc`); the top's LEF and Liberty go to the same folder. Needs each level's sign-off run |
| `make model` | Run the Murphi models of the wake, bypass and credit protocol |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, link protocol, resets and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and what they found
