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

<img src="runs/pictures/noc_fabric_r19.png" width="480" alt="noc_fabric routed, r19">

The design is **not signed off**. The RTL is frozen at commit 5a41a43.
Both levels have been through placement, scan, clock tree, routing, GDS
and a whole `signoff run` in the outline of the freeze (tile r17, top
r19), and both runs end in SIGNOFF FAIL. The tile's detailed routing was
capped at four iterations and leaves 4 shorts; the top's at one, which
leaves thousands of violations. The top misses timing on its scan ports
and between the tiles' outputs and the strips, and its static drop is
over its limit in the strips along the die edges.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off parasitics, 5% OCV | 909 ps | setup WNS -7.3 ps (func, slow, 16 endpoints from rst_n); hold met in func; shift hold -16.0 ps, met once shift mode gives the functional inputs their 25 ps minimum | r17, signoff run on 95e1325 |
| Tile clock tree | port registers within 45 ps of the mean | 303.7 to 349.6 ps, mean 319.1 ps (slow, estimated wires) | r17, e507322 |
| Core clock, top, signed-off parasitics | 909 ps | setup WNS -398 ps (func, slow: scan ports into the far tiles); hold WNS -92 ps (func, slow: tile event outputs into the strips), -104 ps in shift | r19, signoff run on 95e1325 |
| Flat timing through the tiles | 909 ps | slow: setup -360.7 ps (top to tile), inside a tile +0.3 ps; hold -86.9 ps (tile to top). Fast: hold -83.6 ps (top), tile to tile -9.3 ps on 54 endpoints, inside a tile +3.2 ps | r17 and r19, flat_timing.tcl |
| Top clock tree | port registers within 45 ps of the mean | 619.9 to 685.6 ps, mean 642.7 ps (slow, estimated wires) | r19, 95e1325 |
| Tile routing | no overflow, no DRC | global routing overflow 0; detailed routing capped at four iterations: 13,580, 2,094, 1,818 and 62 violations; sign-off: 4 shorts, 3 DRC markers | r17, e507322 |
| Top routing | no overflow, no DRC | global routing overflow 0; one detailed-routing iteration, 10,394 violations; sign-off LVS traces 637 shorts | r19, 95e1325 |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, 4de3ce0 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff mutants, 4de3ce0 |
| Coverage, tile | 90% of lines and branches | 100%, 100% | signoff coverage, 4de3ce0 |
| Coverage, top | 90% of lines and branches | 100%, 100% (one exclusion) | signoff coverage, 4de3ce0 |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 4de3ce0 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 4de3ce0 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 4de3ce0 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 4de3ce0 |
| Tile utilization | 54% | 52.7% routed (4,956 of 9,395 um2) in the 96.93 um core of the freeze | r17, signoff run on 95e1325 |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 11.4%, top with its tiles 11.4% | r17 and r19, cell_shares.py |
| Flops behind clock gates | at least 85% | tile 97.4%, top with its tiles 97.5% | r17 and r19, cell_shares.py |
| Scan shift through every chain | all chains | tile 4 of 4, top 36 of 36 (tile chains inside the top) | r17 and r19, scan_shift_sim.py |
| Four-state reset simulation | no control output unknown | 61 of 61 known from cycle 4 after release | reset_xcheck.py, 5a41a43 |
| Power, full load | recorded, no limit | tile 12.83 mW, top with its tiles 118.24 mW, over the bench's full-load window | r17 and r19, signoff runs on 95e1325 |
| Idle power | at most 15% of full load | tile 12.4% (1.59 of 12.83 mW); top not measured | r17, power_ratios.py |
| Two ports at half injection | at most 35% of full load | tile u_tile_r0_c2 at 40.7% of its full load (5.22 of 12.83 mW), which the target judges at the top only; top not measured | r17, power_ratios.py |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | VDD 8.22%, VSS 5.28%; at full load tile 0.30% (VDD), top 6.58% (VDD) | r17 and r19, ir_map.py and signoff ir |
| Tile cells | 25,600 planned | 28,357 after global routing (taps aside), 2,204 of them hold buffers | r17, e507322 |
| Top's own cells | 11,800 planned | 36,320 after global routing (taps aside), 7,695 of them hold buffers and 14,464 in the activity counters | r19, 95e1325 |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size and its freeze (specification 4.4, with
the tile outline derived from the routed tile and now implemented), the
testbench at both levels with a bench of the tile alone (coverage and
mutants pass in the whole runs of both levels), full scan with its shift
simulation through every chain, the four-state reset simulation, the
top's floorplan with its logic held in the west column, global routing
without overflow at both levels, GDS at both levels, and the tile's
power and static drop.

Open, each with its figure in `signoff/pending` or above:

- detailed routing: the tile converges at about 45 minutes an iteration
  and was capped at four (62 violations, 4 shorts); the top had one
  iteration (10,394 violations, 637 shorts in sign-off's trace);
- gate-level runs: RTL assertions in the counters and the tiles' ports
  fire at time 0 of the starts from random and all-ones state, before the
  bench's reset, at both levels;
- the top's timing: the scan ports into the far tiles' scan pins, which
  functional constraints time at 909 ps through the tile's timing model;
  hold between the tiles' event outputs and the strips, which the hold
  stage repaired against the views of the tile's tree stage; and the
  long routes that one routing iteration leaves (slew up to 0.995 ns);
- the tile's 16 setup endpoints at -7.3 ps and the scan outputs that its
  restitch left without port buffers (kept by the flow since 95e1325);
- the top's static drop (6.58% of VDD at full load), worst in the strips
  along the die edges;
- the power ratios, measured by `scripts/power_ratios.py`, which did not
  fit this pass at the top.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the tile's flow to global placement with its checks, early sign-off, the floorplan check and the measurement scripts on their test cases |
| `make finish-router_tile`, `make views-router_tile`, `make finish-noc_fabric` | Build the tile to GDS, its views for the top, and the top (with its hold stage, `make hold-noc_fabric`) |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then `make measure` (hours, outside CI) |
| `make measure` | Scan shift, reset simulation, cell shares, flat timing, power ratios and IR maps on the final databases |
| `make report-router_tile`, `make report-noc_fabric` | Slack, worst paths, port paths and threshold-voltage mix at the slow corner |
| `make model` | Run the Murphi models of the wake, bypass and credit protocol |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, link protocol, resets and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and what they found
