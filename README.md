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

<img src="runs/pictures/noc_fabric_r19_placed.png" width="480" alt="noc_fabric placed, r19">

The design is **not signed off**. The RTL is frozen at commit 5a41a43.
Both levels now run through placement, scan, clock tree, routing and GDS
in the outline of the freeze. The tile's detailed routing was capped at
three iterations and ends with design-rule violations; the top misses
setup on its scan ports and on a few functional paths; and neither level
has passed a whole `signoff run`.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off parasitics, 5% OCV | 909 ps | setup WNS -7.3 ps (func, slow, 16 endpoints from rst_n); hold met in func; shift hold -16.0 ps, met once shift mode gives the functional inputs their 25 ps minimum | r17, signoff run on 95e1325 |
| Tile clock tree | port registers within 45 ps of the mean | 303.7 to 349.6 ps, mean 319.1 ps (slow, estimated wires) | r17, e507322 |
| Core clock, top, after its tree and hold stage | 909 ps | setup WNS -145.6 ps (scan ports; worst functional -63.6 ps), hold WNS +9.5 ps fast (estimated wires) | r19, 95e1325 |
| Top clock tree | port registers within 45 ps of the mean | 619.9 to 685.6 ps, mean 642.7 ps (slow, estimated wires) | r19, 95e1325 |
| Tile routing | no overflow, no DRC | global routing overflow 0; detailed routing capped at four iterations: 13,580, 2,094, 1,818 and 62 violations; sign-off: 4 shorts, 3 DRC markers | r17, e507322 |
| Top routing | no overflow, no DRC | global routing overflow 0 | r19, 95e1325 |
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
| SLVT share | at most 32% of cells | tile 11.4% | r17, cell_shares.py |
| Flops behind clock gates | at least 85% | tile 97.4% | r17, cell_shares.py |
| Scan shift through every chain | all chains | tile 4 of 4 | r17, scan_shift_sim.py |
| Four-state reset simulation | no control output unknown | 61 of 61 known from cycle 4 after release | reset_xcheck.py, 5a41a43 |
| Tile power, full load | recorded, no limit | 12.83 mW over the bench's full-load window | r17, signoff run on 95e1325 |
| Idle power | at most 15% of full load | not measured | open |
| Two ports at half injection | at most 35% of full load | not measured | open |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | not measured | open |
| Tile cells | 25,600 planned | 28,357 after global routing (taps aside), 2,204 of them hold buffers | r17, e507322 |
| Top's own cells | 11,800 planned | 36,320 after global routing (taps aside), 7,695 of them hold buffers and 14,464 in the activity counters | r19, 95e1325 |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size and its freeze (specification 4.4, with
the tile outline derived from the routed tile and now implemented), the
testbench at both levels with a bench of the tile alone (`signoff run --only
lock,design,bench,coverage,mutants` passes at both levels), full scan with
its shift simulation through every chain, the four-state reset simulation,
the top's floorplan with its logic held in the west column, and global
routing without overflow at both levels.

Open, each with its figure in `signoff/pending` or above:

- the tile's detailed routing, which converges at about 45 minutes an
  iteration on 8 to 11 threads (r12, r17) and was capped at three
  iterations, so its GDS carries the remaining violations;
- the top's setup misses: the scan ports into the far tiles' scan pins,
  which the functional constraints time at 909 ps although functional
  operation holds scan enable low; a display row's link status into the
  far output port, whose east copy went into the west column with its
  module; and the tiles' event lines into the sideband's clock gates;
- the top's hold repair runs at the fast corner alone, because with both
  corners loaded the divided AXI clock reads 190 ps worse than sign-off
  (r18); five slow-corner hold endpoints miss by up to 14.7 ps;
- a whole `signoff run` at both levels, with DRC and LVS;
- the power ratios, the IR maps and flat timing across the hierarchy, whose
  scripts are written and seen to fail on bad inputs (`make test-measure`).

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
