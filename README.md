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

<img src="runs/pictures/noc_fabric_r27.png" width="480" alt="noc_fabric after its second ECO round, r27">

The design is **not signed off**. The RTL is frozen at commit 5a41a43; one
change since, which arms the protocol checks only once the reset has acted
(specification 4.4), made the gate-level runs pass at both levels. The
tile passes its whole `signoff run` (r27: r26's rebuild from the committed
flow, finished with its ECO, with r22's figures to the last digit, setup +10.32 ps and
hold +6.36 ps). The top (r27) has the strip regions and matched clock
trunk of r25 and two ECO rounds on its routed layout, the second of which
shortens late clock delay chains on the extracted layout and removes the
hold buffers that the skew had called for. Its last whole run (r28, on the
top repaired after a scan restitch fault) passes equivalence, the rtl
check and all gate-level runs, and misses setup by 79.9 ps (15 endpoints,
one router's events into its counters' step gate), hold by 57.5 ps at one
strip's local inputs, port skew by 1.4 ps, and slew on 39 pins, and
leaves one routing marker.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off parasitics, 5% OCV | 909 ps | setup WNS +10.32 ps (func, slow), hold WNS +6.36 ps, met in both modes at every corner | r27, signoff run on 8d1ef2c (r22 gave the same) |
| Tile clock tree | port registers within 45.5 ps of the mean | port skew 34.8 ps (slow), clock slew 43.7 ps (typical, 60 allowed) | r27, signoff run on 8d1ef2c |
| Core clock, top, signed-off parasitics | 909 ps | setup WNS -70.2 ps (func, slow: 22 endpoints from the local inputs into u_local_r1_c0), output setup -16.7 ps (display link status); hold met in both modes at every corner, worst +3.9 ps | r21, signoff run on 81263f8; --only slack on ac3f2f0 |
| Flat timing through the tiles | 909 ps | func, slow: every path through a tile met (inside +11.8 ps setup, +23.5 ps hold; tile to tile +202.1 / +42.0; tile to top +152.2 / +41.9; top to tile +252.4 / +50.2), the top's own -79.2 ps setup and -45.3 ps hold as in sign-off; shift, slow: setup met, hold -180.8 ps on 16 top endpoints at the config gates' enables (the script's axi_scan_clk has no source latency, likely its own fault); func, fast: setup +129.6 ps, hold -59.0 ps (top), -10.1 ps top to tile on 141 endpoints, met inside and between tiles | r28, flat_timing.tcl on the r27 layouts, 0f243d1 |
| Top clock tree | port registers within 45.5 ps of the mean | port skew 61.7 ps (slow, 190 of 1,484 port registers over), 47.8 ps (fast); clock slew 80.1 ps at 10 reset-stage registers (typical) | r21, signoff run on 81263f8 |
| Top clock tree, before its ECO | port registers within 45.5 ps of the mean | port skew 60.8 ps (slow, 165 of 1,484 over), 48.4 ps (fast); clock slew 209.8 ps at core_rst_root_n | r24, --only clocks on 1954c2f |
| Top after its ECO, strips and clock trunk | 909 ps; port registers within 45.5 ps | setup -144.4 ps (76 endpoints, the counters' step gates fed from the strips); hold +2.97 ps; removal and clock slew met; port skew 55.1 ps slow (134 of 1,484), 47.9 typical, met fast; slew on 74 pins; 9 routing markers (3 shorts); against the tile's tree-stage views | r26, --only slack,clocks,electrical,routing on d6670a4 |
| Top after its second ECO (clock trim) | 909 ps; port registers within 45.5 ps; no DRC | setup -80.0 ps (15 endpoints, router 7's events into its counters' step gate); hold -57.5 ps (fast, 178 endpoints, local inputs of router 0); port skew 47.1 ps slow (9 of 1,484); slew on 39 pins; 1 routing marker; DRC, LVS, levels, structure, power, IR, mutants and coverage pass; equivalence, gate-level runs and the rtl check failed on a counter bit that the scan restitch wired to chain 32's end; after the repair equivalence and gate-level runs pass | r27, signoff run on 473a3f4; repair: --only run on 38a7ae8 |
| Top, repaired r27 layout, whole run | 909 ps; port registers within 45.5 ps; no DRC | setup -79.9 ps (15 endpoints); hold -57.5 ps (fast, 178 endpoints, router 0's local inputs); port skew 46.9 ps slow (9 of 1,484); slew on 39 pins; 1 routing marker; equivalence, rtl, gate-level runs (22 of 22), DRC, LVS, levels, structure, power, IR, mutants and coverage pass | r28, signoff run on 0f243d1 |
| Tile routing | no overflow, no DRC | ECO routing to 0 violations after seven iterations; sign-off: no short, no DRC marker, LVS trace clean | r22, e75a084; signoff run on 1954c2f |
| Top routing | no overflow, no DRC | ECO routing afresh to 2 violations (two rechecks on one net) after five iterations; sign-off: no short, LVS trace clean, DRC markers only inside the copies of the r17 tile | r21, 81263f8 |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r22, signoff run on 1954c2f |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | r21, signoff run on 81263f8 |
| Coverage, tile | 90% of lines and branches | 100%, 100% | r22, signoff run on 1954c2f |
| Coverage, top | 90% of lines and branches | 100%, 100% (one exclusion) | r21, signoff run on 81263f8 |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 4de3ce0 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 4de3ce0 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 4de3ce0 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 4de3ce0 |
| Tile utilization | 54% | 53.0% routed (4,980.5 of 9,395 um2) in the 96.93 um core of the freeze | r22, signoff run on 1954c2f |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 11.4% (r27), top with its tiles 11.4% (r27: 30,336 of 266,287) | cell_shares.py on 8568e91 and 473a3f4 |
| Flops behind clock gates | at least 85% | tile 97.4% (r27), top with its tiles 97.5% (r27: 63,806 of 65,450) | cell_shares.py on 8568e91 and 473a3f4 |
| Scan shift through every chain | all chains | tile 4 of 4, top 36 of 36 with the tile chains inside (r27) | scan_shift_sim.py on 8568e91 and 473a3f4 |
| Four-state reset simulation | no control output unknown | 61 of 61 known from cycle 4 after release | reset_xcheck.py on cc06bc1 |
| Power, full load | recorded, no limit | tile 12.97 mW (r22), top with its tiles 118.80 mW (r21), over the bench's full-load window | signoff runs: r22 on 1954c2f, r21 on 81263f8 |
| Idle power | at most 15% of full load | tile 12.6% (1.64 of 12.97 mW, r22); top 12.6% (15.06 of 119.77 mW, r24 with the r22 tile) | power_ratios.py: r22 on f2ed251, r24 on 249417a |
| Two ports at half injection | at most 35% of full load | 38.7% of the fabric (41.49 of 107.23 mW; top's cells 5.06 mW, tiles 36.42 mW), each tile instance replayed from its own pins in the fabric bench on the routed r27 tile, the top's cells from its own runs; idle 14.4% by the same method | r28, instance_power.py on 0f243d1 |
| Hold buffers by path | caused, not padded | tile (r26 tree stage): 2,429, of which 1,844 on scan shift paths and 585 behind inputs; top (r26 hold stage): 6,417, of which 5,506 behind input ports, 819 on scan shift paths, none between the top and a tile (r25 stock tree: 684) | hold_classes.tcl on 2f18eb7 and cb70cd1 |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | VDD 1.88%, VSS 1.72%, worst in the east column's tiles (r21: 9.97%, 5.33%); at full load tile 0.31% (VDD) and 0.33% (VSS), top 1.19% (VDD) and 1.04% (VSS) | ir_map.py on r24 with r22; signoff ir of r22 and of r24 (--only power,ir), both on 1954c2f |
| Top's grid alone, floorplan what-if at 1.25x | estimate, 2.5% budget within the 3% | VDD 1.37%, VSS 1.22% (r21's grid: 6.98%, 6.21%) | r23, grid_whatif.tcl on 4548f00 |
| Tile cells | 25,600 planned | 28,687 placed (taps and fill aside), 2,510 of them hold buffers | r22, 6_final.odb of e75a084 |
| Top's own cells | 11,800 planned | 36,320 after global routing in r19 (taps aside; 14,464 in the activity counters) and 2,670 added by the ECO (2,608 hold buffers, 61 slew buffers, one port buffer): 10,303 hold buffers in all | r19, 95e1325; r21, 81263f8 |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size and its freeze (specification 4.4, with
the tile outline derived from the routed tile and now implemented), the
testbench at both levels with a bench of the tile alone, full scan with its
shift simulation through every chain, the four-state reset simulation, the
top's floorplan with its logic held in the west column, and **the router
tile: SIGNOFF PASS** on its whole run, rebuilt from the committed flow in
r22 (setup +10.32 ps, hold +6.36 ps, no routing, DRC or LVS fault,
gate-level runs 22 of 22, drop 0.33%), as after the ECO of r20 (setup +1.69 ps,
hold +6.47 ps, no routing, DRC or LVS fault, gate-level runs 22 of 22,
drop 0.32%). At the top: routing without a short, hold in both modes at
every corner, the gate-level runs, coverage and mutants (r21's whole run),
the idle power ratio (12.6% against 15%) and the static drop (1.19%
against 1.9%) on r24, and the flow's own merged-mode constraints
(`constraints/*.flow.sdc`), which give the same constraints as before.

Open at the top, each with its figure in `signoff/pending` or above:

- setup -79.9 ps at router 7's step gate, whose clock pin is about 170 ps
  ahead of the registers it gates, with the OR of the event bits formed
  after the die crossing; a registered any-event bit beside each router
  is proposed and reviewed (DR-36 to DR-40), not built;
- hold -57.5 ps at router 0's local inputs, new in r27: strip 0 stands
  79 ps (fast) behind the input budget's reference register in strip 2,
  behind the feed net that the trim merged (DR-29); it needs a hold
  repair on this layout's own extraction;
- port skew 46.9 ps against 45.5 (strips of routers 0 and 4, whose feeds
  detour between the tile columns), slew on 39 pins, one routing marker;
- the half-injection power ratio, 38.7% of the whole fabric measured
  instance by instance (r28), cause by domain not yet found;
- flat timing: hold -10.1 ps from the top into the tiles at the fast
  corner (141 endpoints), and the shift-mode figures of the script,
  whose generated AXI scan clock lacks its source latency (r28);
- flat timing on the current layouts; `make signoff` end to end in one
  invocation; release 1.0.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the tile's flow to global placement with its checks, early sign-off, the floorplan check and the measurement scripts on their test cases |
| `make finish-router_tile`, `make views-router_tile`, `make finish-noc_fabric` | Build the tile to GDS, its views for the top, and the top (with its hold stage, `make hold-noc_fabric`) |
| `make eco-router_tile`, `make eco-noc_fabric` | A round of repairs on the routed block against sign-off's extraction, its routing, and the final report and GDS again; the top's round first trims late clock delay chains and removes hold buffers that the fast corner no longer needs |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then `make measure` (hours, outside CI) |
| `make measure` | Scan shift, reset simulation, cell shares, flat timing, power ratios and IR maps on the final databases |
| `make report-router_tile`, `make report-noc_fabric` | Slack, worst paths, port paths and threshold-voltage mix at the slow corner |
| `make grid-whatif` | Static drop of the top's grid on its floorplan, an estimate for choosing the grid (fails over 2.5%) |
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
