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

<img src="runs/pictures/router_tile_r16.png" width="360" alt="router_tile after global routing, r16">

The design is **not signed off**. The RTL is frozen at commit 5a41a43. The
tile has been through scan, its clock tree and global routing with timing
met on estimated wires; its detailed routing, GDS and a whole `signoff run`
are open. The top's clock tree is not balanced yet, so the top misses setup
and hold after its tree, and its global routing overflows in the central
channel.

## Targets and results

Each figure names the run that gave it and the commit it ran on. Runs are
recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, after global routing, slow corner, 5% OCV | 909 ps | setup WNS +0.15 ps, hold WNS +10.0 ps (estimated wires) | r16, 34dcb73 |
| Tile clock tree | port registers within 45 ps of the mean | 314.6 to 363.9 ps, mean 335.1 ps (slow) | r12, b47ec7c |
| Core clock, top, after its clock tree | 909 ps | setup WNS -231.6 ps, hold WNS -256.6 ps | r14, b6b6d5d |
| Tile routing | no overflow, no DRC | global routing overflow 0 (r16); detailed routing of r12 at 16,710 violations after its first iteration, 2,670 after its second, 2,116 after its third | r12, b47ec7c; r16, 34dcb73 |
| Top routing | no overflow, no DRC | global routing overflow in the central channel, not converged in three rounds of extra iterations | r14, b6b6d5d |
| Mutants caught, tile | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, 4de3ce0 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff mutants, 4de3ce0 |
| Coverage, tile | 90% of lines and branches | 100%, 100% | signoff coverage, 4de3ce0 |
| Coverage, top | 90% of lines and branches | 100%, 100% (one exclusion) | signoff coverage, 4de3ce0 |
| Buffered hop latency | at most 5 cycles | 3 | bench latency, 4de3ce0 |
| Bypass hop latency | at most 3 cycles | 3 | bench latency, 4de3ce0 |
| Display bus, edge to edge | at most 7 cycles | 5 | bench latency, 4de3ce0 |
| Link throughput, two classes | 1,000 flits per 1,000 cycles | 1,000 (one class alone: 800) | bench stream, 4de3ce0 |
| Tile utilization | 54% | 63% after global routing in a 89.91 um core; outline at freeze 96.93 um core | r16, 34dcb73 |
| Channels between tiles | at most 10 um | 9.92 um | r07, 2739a43 |
| SLVT share | at most 32% of cells | tile 9.2%, top with its tiles 10.1% | r12 and r14, cell_shares.py |
| Flops behind clock gates | at least 85% | tile 97.4%, top with its tiles 97.5% | r12 and r14, cell_shares.py |
| Scan shift through every chain | all chains | tile 4 of 4, top 36 of 36 | r12 and r14, scan_shift_sim.py |
| Four-state reset simulation | no control output unknown | 61 of 61 known from cycle 4 after release | reset_xcheck.py, 5a41a43 |
| Idle power | at most 15% of full load | not measured | open |
| Two ports at half injection | at most 35% of full load | not measured | open |
| Static IR drop at 1.25x full load | 3% (tile 0.5%, top 1.9% at full load) | not measured | open |
| Tile cells | 25,600 planned | 28,984 after global routing (taps aside), 2,640 of them hold buffers | r16, 34dcb73 |
| Top's own cells | 11,800 planned | 29,336 after its clock tree | r14, b6b6d5d |

## Closed and open

Closed: the specification and interface, the protocol models, the reference
model, the whole RTL at full size and its freeze (specification 4.4, with
the tile outline derived from the routed tile), the testbench at both levels
with a bench of the tile alone (`signoff run --only
lock,design,bench,coverage,mutants` passes at both levels), full scan with
its shift simulation through every chain, the four-state reset simulation,
and the tile's clock tree and global routing with timing met.

Open, each with its figure in `signoff/pending` or above:

- the tile's detailed routing. At 69% utilization (r12) it converged
  slowly: 16,710 violations after its first iteration, 2,670 after its
  second and 2,116 after its third. Its 10,223 hold buffers came from scan paths between clock
  leaves and from the inputs' minimum delay of 0 (r15). With the chains
  stitched along the leaves and a 25 ps minimum on the functional inputs,
  r16 needs 2,640 and ends global routing at 63%; it is not yet routed in
  detail;
- the top's clock tree: its gated branches spread over 300 ps, and neither
  balancing scheme tried in r13 closes; r14 repairs setup alone so that the
  first pass reaches routing;
- the top's global routing, which does not converge in the central channel,
  where the activity counters (14,817 of the top's 29,336 cells) sit with
  the tile links and the clock trunk (r14);
- GDS, DRC, LVS and a whole `signoff run` at both levels;
- the power ratios, the IR maps and flat timing across the hierarchy, whose
  scripts are written and seen to fail on bad inputs (`make test-measure`)
  but have no final netlists to read yet;
- the activity counters spread into the channels between the tiles, because
  a fence in the west column failed to legalize (r06).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the tile's flow to global placement with its checks, early sign-off, the floorplan check and the measurement scripts on their test cases |
| `make finish-router_tile`, `make views-router_tile`, `make finish-noc_fabric` | Build the tile to GDS, its views for the top, and the top |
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
