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

<img src="runs/pictures/noc_fabric_placed.png" width="420" alt="noc_fabric placed">

The design is **not signed off**. Both levels are placed at 909 ps with full
scan. Clock trees, routing, GDS, power and IR drop are still open.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, placed, slow corner, 5% OCV | 909 ps | WNS -1.2 ps, TNS -18.9 ps | r05, 070f294 |
| Core clock, top, placed, slow corner, 5% OCV | 909 ps | WNS -35.5 ps, TNS -154.5 ps | r07, 2739a43 |
| Timing after clock tree, tile | met | -81.4 ps (trial tree before the reset fix) | r02, bd94f23 |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 20 of 30, 16 of 20 | signoff mutants, 0341bce |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants, 0341bce |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 96c2f88 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 96c2f88 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 96c2f88 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 96c2f88 |
| Tile utilization | 54% | 55.9% placed (core 89.91 um) | r05, 070f294 |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 10.3%, top 11.2% (placed) | r05, r07 |
| Flops behind clock gates | at least 85% | 97.5% (tile RTL count) | specification 2.8, 070f294 |
| Idle power | at most 15% of full load | not measured | open |
| Two ports at half injection | at most 35% of full load | not measured | open |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | not measured | open |
| Tile cells | 25,600 planned | 22,815 synthesized, 25,314 placed | r05, 070f294 |
| Top's own cells | 11,800 planned | 33,953 placed with scan and repair buffers | r07, 2739a43 |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size, the testbench at both levels (`signoff
run --only lock,design,bench` passes for router_tile and noc_fabric), the
top's mutants, D = 4 chosen by the throughput rule, full scan in the flow (4
chains in the tile, 36 at the top), the four-state reset simulation
(`scripts/reset_xcheck.py`, 61 control outputs known from cycle 4 after
reset), and placement of both levels within 5% of the period.

Open, each with its figure in `signoff/pending` or above:

- the tile's mutants below the bar (20 of 30): its survivors lie on logic
  that no tile position in the fabric exercises, so they need a bench of the
  tile alone;
- clock trees of both levels (input pins into early-clocked registers missed
  by about 76 ps in the tile's trial tree);
- the activity counters spread into the channels between the tiles, because
  a fence in the west column failed to legalize (r06);
- routing, GDS, DRC and LVS;
- the power ratios, IR maps and flat timing across the hierarchy;
- coverage and the release of the RTL.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks at both levels, the tile's flow to global placement with its checks, early sign-off and the floorplan check |
| `make place-router_tile`, `make views-router_tile`, `make place-noc_fabric` | Build the tile, its views and the top through placement |
| `make report-router_tile`, `make report-noc_fabric` | Slack, worst paths and threshold-voltage mix at the slow corner |
| `make model` | Run the Murphi models of the wake, bypass and credit protocol |
| `python3 scripts/reset_xcheck.py` | Four-state reset simulation of the RTL |
| `python3 scripts/scan_shift_sim.py` | Scan shift through every chain of a scanned netlist |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, link protocol, resets and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and their covers
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and what they found
