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

<img src="runs/pictures/noc_fabric_r37.png" width="480" alt="noc_fabric placed and routed, r37">

**Signed off: the router tile only.** The tile passes its whole `signoff
run` (SIGNOFF PASS, 27 passed, r36 on 54f49e3, rebuilt on an empty build
folder). The top does not. Its whole run (r37, `signoff run --record` on
f0a5cf1) gives SIGNOFF OPEN: 26 checks pass, hold in both modes at every
corner, DRC, LVS and levels among them, and three are open in
`signoff/pending`. Setup misses by 81.4 ps on 25 endpoints, slew on 28
pins and port skew on 2 of 1,487 registers. Flat timing through the tiles
passes in shift mode and passes hold in both modes; func misses only the
top's setup. Half injection draws 35.1% of
full load against 35% in the operating configuration, which keeps each
router's local VC0 and VC2 clocked. Release 1.0 is not out.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst); r36 (both levels) is in
[runs/r36_shift_power_grid.rst](runs/r36_shift_power_grid.rst) and r37
(the top's second ECO round) in [runs/r37_flat_hold.rst](runs/r37_flat_hold.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off parasitics, 5% OCV | 909 ps, both modes, slow and fast | setup +10.31 ps (func, slow), hold +6.44 ps (func, fast), shift hold +5.54 ps (fast) with every register behind a clock gate timed | r36, signoff run --record on 54f49e3 |
| Tile clock tree | port registers within 45.5 ps of the mean | port skew 34.7 ps (slow), clock slew 43.7 ps (typical, 60 allowed) | r36, 54f49e3 |
| Tile routing, DRC, LVS | no violation | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | r36, 54f49e3 |
| Core clock, top, signed-off parasitics | 909 ps, both modes, slow and fast | **setup -81.4 ps** (func, slow, 25 of 13,379 endpoints: gen_sideband events into the counters' step registers); hold met in both modes at every corner (+5.1 ps fast, +19.3 ps slow) | r37, signoff run --record on f0a5cf1 |
| Top clock tree | port registers within 45.5 ps of the mean | **core_clk port skew 65.8 ps** slow, 51.4 typical, 42.4 fast (2 of 1,487 registers, the display rows' east_link_up); AXI 56.4 ps against 90.9; clock slew 41.2 ps | r37, f0a5cf1 |
| Slew, capacitance, fanout, top | within Liberty's limits | **slew on 28 pins** (slow; 5 typical, 4 fast), the counters' placement buffers, worst 0.438 ns against 0.32 | r37, f0a5cf1 |
| Top routing, DRC, LVS, levels | no violation; the tile's passing GDS | 0 router violations, DRC and LVS pass, levels pass | r37, f0a5cf1 |
| Flat timing through the tiles | 909 ps, both modes | shift passes at both corners; hold met in both modes, +19.3 ps (slow) and +5.1 ps (fast), as at sign-off; **setup -80.7 ps** in the top (func, slow, sign-off's miss); every path inside a tile met (+23.2 ps slow, +6.4 ps fast) | r37, flat_timing.tcl on f0a5cf1 |
| Mutants caught | 85% of all, 70% in control | tile 100%, 100% (its own bench); top 93.3%, 85.0% | r36 (tile, 54f49e3), r37 (top, f0a5cf1) |
| Coverage | 90% of lines and branches | tile 100%, 100%; top 99.7%, 99.5% (one exclusion) | r36 (tile, 54f49e3), r37 (top, f0a5cf1) |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 4de3ce0 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 4de3ce0 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 4de3ce0 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 4de3ce0 |
| Tile utilization | 54% | 53.4% (4,980.7 of 9,395.4 um2 of core) | r36, 54f49e3 |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 11.4% (3,274 of 28,687), top with its tiles 12.0% (31,516 of 262,787) | r36, cell_shares.py on 54f49e3; r37 on f0a5cf1 |
| Flops behind clock gates | at least 85% | tile 97.4% (7,378 of 7,573), top with its tiles 97.5% (63,822 of 65,469) | r36 and r37, cell_shares.py |
| Scan shift through every chain | all chains | tile 4 of 4, top 36 of 36 with the tile chains inside | r36 (tile), r37 (top), scan_shift_sim.py |
| Four-state reset simulation | no control output unknown | 61 of 61 control outputs known from cycle 4 after release | r37, reset_xcheck.py |
| Power, full load | recorded | fabric 105.82 mW with each tile instance replayed from the fabric's run (top's own cells 14.16 mW); sign-off, each tile at its own bench's 16.00 mW: 142.17 mW | r37: instance_power.py with r36's tile replays (54f49e3) and the top's power runs on f0a5cf1; signoff run on f0a5cf1 |
| Idle power | at most 15% of full load | 14.5% (15.36 of 105.82 mW), in the operating configuration (IDLE_CYCLES 0, EVER_ON 0x0005_0000); tile's own bench 10.3% | r37, instance_power.py; r36, power_ratios.py (tile) |
| Two ports at half injection | at most 35% of full load | **35.1%** (37.13 of 105.82 mW) in the operating configuration; the ever-on local VC0 and VC2 cost 0.55 mW a tile; tile's own bench 25.6% | r37, instance_power.py; r36, power_ratios.py (tile) |
| Static IR drop at 1.25x full load | 3% per rail (tile 0.5%, top 1.9% at full load) | VDD 2.30% (in u_tile_r0_c3), VSS 2.08% (u_tile_r0_c2); top's share 1.82% and 1.60%, the tile's own 0.49% and 0.48%; at full load top 1.45% (VDD), tile 0.39%. Pictures of r36: [VDD](runs/pictures/noc_fabric_r36_ir_vdd.png), [VSS](runs/pictures/noc_fabric_r36_ir_vss.png) | r37 (top, f0a5cf1; the same figures as r36), ir_map.py and the signoff ir checks |
| Top's grid alone, floorplan what-if at 1.25x | estimate, 2.375% budget (the top's 1.9% at full load, times 1.25) | VDD 1.37%, VSS 1.22% on CI's floorplan; a grid with M8 straps of 1.2 um every 25 um reads 2.45% and fails | grid_whatif.tcl on 54f49e3 |
| Tile cells | 25,600 planned | 28,687 placed (taps and fill aside) | r36, 54f49e3 |
| Top's own cells | 11,800 planned | 33,291 placed, 15,505 of them in the activity counters | r37, f0a5cf1 |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the RTL and its freeze (specification 4.4), the testbench at both
levels, full scan with its shift simulation through every chain, the
four-state reset simulation, and **the router tile: SIGNOFF PASS** on its
whole run (r36, and at the release bars with its own bench in r34).
Timing in shift mode is checked on every register, those behind the clock
gates included, at both levels and every corner, and meets at sign-off
(tile r36, top r37) and in flat timing through the tiles (r37).

Open, each listed in `signoff/pending` with its figure:

- the top's whole run: setup -81.4 ps on the sideband events into the
  counters' step registers (ECO repairs read them on estimated wires,
  which routing takes back, DR-48), slew on 28 pins of the counters'
  placement buffers, and port skew on the display rows' east_link_up
  registers, clocked 66 ps early;
- flat timing in func mode: the top's setup miss above (-80.7 ps);
- half-injection power: 35.1% against 35% in the operating configuration;
- release 1.0.

Routing only the nets that an ECO round changes swung between about 7,000
and 700 violations on the top (r34 e, r35), so the top's first round
routes every wire again; its cause is not found. The second round
(`make eco-flat-hold-noc_fabric`) routes only its 62 changed nets, 22
violations to 0 (r37).

Sign-off passed the top's hold at the fast corner by 0.69 ps (r36) where
flat timing missed it by 11.3 ps: sign-off credits the AXI inputs'
clock reconvergence through the AXI gate rather than through the tree
builder's copy of it, which clocks their budgets' reference register, and
the tiles' views hide the derated clock paths inside the tiles (DR-44,
DR-56). The second round gives the 61 inputs whose flat hold read under
5 ps a hold buffer each (`flow/noc_fabric/eco_flat_hold.tcl`, names of
r36's database); the AXI gate's copy is still outside the clock balance.

The hand ECO lists in `flow/noc_fabric/` (`eco_r31f_fast.tcl`,
`eco_r31f_slow.tcl`, `eco_r32g_slow.tcl`, `eco_display_link.tcl`) name
cells of r31's and r32's databases and run with `make
eco-repair-noc_fabric` at commit 498373b; no build uses them.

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
| `make eco-flat-hold-noc_fabric` | The top's second round in `make signoff-top`: a hold buffer before each input of `flow/noc_fabric/eco_flat_hold.tcl`, fast-corner hold repair, and routing of the changed nets |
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
