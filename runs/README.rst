====
Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 30 ps setup
uncertainty. Placement figures use ideal clocks, later stages the built
tree with estimated wires. Hold is at the fast corner from r10 on. A dash
marks a figure the run did not reach.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Block
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells
   * - r01
     - 1ae8aa0
     - router_tile
     - placement, no scan
     - -0.5
     - -3.9
     - +24.5
     - --
     - --
     - 3,804 um2 synthesized, 24,658 cells, 55.4%
   * - r02
     - bd94f23
     - router_tile
     - clock tree, no scan
     - -81.4
     - -6,086.7
     - +8.0
     - --
     - --
     - 28,515 cells, 62%
   * - r03
     - bd94f23
     - router_tile
     - placement, scan, 89.91 um core
     - -2.1
     - -7.8
     - ideal clocks
     - --
     - --
     - 25,255 cells, 55.7%
   * - r04
     - dcbbba1
     - noc_fabric
     - placement, no scan
     - +18.9
     - 0
     - +5.8
     - --
     - --
     - 33,053 cells of its own, 16.8%
   * - r05
     - 070f294
     - router_tile
     - placement, scan
     - -1.2
     - -18.9
     - +11.9
     - --
     - --
     - 4,522 um2, 25,314 cells, 55.9%
   * - r06
     - 070f294
     - noc_fabric
     - detailed placement failed (DPL-0036), west-column fence
     - --
     - --
     - --
     - --
     - --
     - 16,596 instances in the fence
   * - r07
     - 2739a43
     - noc_fabric
     - placement, scan
     - -35.5
     - -154.5
     - +12.6
     - --
     - --
     - 33,953 cells of its own, 17.8%, die 421.98 x 214.04 um
   * - r08
     - 070f294
     - router_tile
     - clock tree, stopped in repair
     - -239.8 (before repair)
     - --
     - --
     - --
     - --
     - register arrivals 309.7 to 497.0 ps
   * - r09
     - 2739a43
     - noc_fabric
     - clock tree, crashed (signal 11), then stalled
     - -2,091 (reset path)
     - --
     - --
     - --
     - --
     - delay chains up to 1.7 ns
   * - r10
     - 5a41a43, with the balance step of b47ec7c and the fence
     - router_tile
     - global routing, stopped
     - -1.7
     - --
     - -42.2
     - 0
     - --
     - 60% after the tree, 1,264 delay buffers
   * - r11
     - 1d389b5
     - noc_fabric
     - placement against the placed tile's views
     - -62.9
     - --
     - --
     - --
     - --
     - 26,107 own cells
   * - r12
     - b47ec7c
     - router_tile
     - global routing, detailed routing running
     - +0.17
     - 0
     - +10.0
     - 0
     - 16,710, 2,670 and 2,116 after iterations 0 to 2
     - 5,610 um2, 69%, 10,223 hold buffers
   * - r13
     - b47ec7c
     - noc_fabric
     - clock tree, two balancing trials
     - -281.2
     - -25,277
     - -243.6
     - --
     - --
     - RSZ-0060 at 7,447 hold buffers
   * - r14
     - b6b6d5d
     - noc_fabric
     - clock tree with setup repair, global routing not converged
     - -231.6
     - --
     - -256.6
     - central channel, 356 gcells
     - --
     - 71,801 um2 with tiles, 81%
   * - r15
     - b47ec7c (the placed tile of r12), scratch session
     - router_tile
     - clock tree, scan chains stitched again by clock leaf
     - --
     - --
     - -84.3
     - --
     - --
     - hold endpoints near a miss 8,030 to 5,461; scan inputs 3,193 to 624
   * - r16
     - 34dcb73
     - router_tile
     - global routing, chains along leaves, inputs at 25 ps minimum
     - +0.15
     - 0
     - +10.0
     - 0
     - --
     - 5,058 um2, 63%, 2,640 hold buffers
   * - r17
     - e507322
     - router_tile
     - outline of the freeze (96.93 um core), detailed routing capped at four iterations, GDS, whole sign-off run
     - -7.3 (sign-off, func)
     - -72.4
     - -16.0 shift fast (sign-off); met with the shift SDC of e7013eb
     - 0
     - 13,580, 2,094, 1,818 and 62 after iterations 0 to 3 (capped)
     - 4,956 um2 routed, 52.7%, 2,204 hold buffers
   * - r18
     - ddf8c5f, before the display registers joined the group
     - noc_fabric
     - west column region, hold stage at the fast corner, global routing not converged
     - -202.4
     - --
     - +10.0
     - mouth of the central channel, 1,888 to 874 gcells
     - --
     - 82,348 um2 with tiles, 80%; 6,513 hold buffers
   * - r19
     - 95e1325
     - noc_fabric
     - display registers in the west column, one detailed-routing iteration, GDS, whole sign-off run
     - -398 (sign-off, func)
     - -4,119
     - -92 slow, -76 fast (sign-off)
     - 0
     - 10,394 after iteration 0; 637 shorts in sign-off's trace
     - 82,353 um2 with tiles placed; 7,856 hold buffers
   * - r20
     - 7c0846f; sign-off on 81263f8
     - router_tile
     - ECO on the routed r17 (scan-output buffers, slew, setup), incremental routing, GDS, whole sign-off run: SIGNOFF PASS
     - +1.69 (sign-off, func)
     - 0
     - +6.47 fast (sign-off)
     - 0
     - 1,155, 979, 975, 27, 2, 2 and 0 after iterations 0 to 6
     - 4,956.9 um2, 52.8%, 2,204 hold buffers
   * - r21
     - 7c0846f and 81263f8; sign-off on 81263f8 and ac3f2f0
     - noc_fabric
     - ECO on the routed r19 (hold at the fast corner alone, slew at the slow), routing afresh, GDS, whole sign-off run: FAIL
     - -70.2 (sign-off, func)
     - --
     - +3.9 (sign-off, every mode and corner)
     - 0
     - 10,564, 1,240, 755, 11 and 2 after iterations 0 to 4
     - 2,670 cells added (2,608 hold buffers); 10,303 hold buffers in all
   * - r22
     - 631ef49
     - router_tile
     - rebuilt from the committed flow on a clean build folder, the netlist of specification 4.4: routing capped at four iterations, ECO with hold (e75a084), GDS, whole sign-off run on 1954c2f: SIGNOFF PASS
     - +10.32 (sign-off, func)
     - 0
     - +6.36 (sign-off)
     - 0
     - 13,958, 2,164, 1,740 and 84 (capped); ECO 1,645 to 0 in seven iterations
     - 4,980.5 um2 routed, 53.0%
   * - r23
     - ff1bc45 to e3b8690
     - noc_fabric
     - grid what-if on the floorplan; four builds to global routing against the r22 tile's tree views, clock balance and the display link status
     - -141.8 (trial d, global-routing parasitics)
     - -1,687
     - -84.4 fast (trial d)
     - 0
     - --
     - 7,540 hold buffers (trial d), 8,736 with both corners (trial e: setup -189.9, hold -40.6); grid what-if 1.37% of VDD at 1.25 times full load
   * - r24
     - 1954c2f
     - noc_fabric
     - new grid, clock balance and two-corner hold stage against the r22 tile's final views; one detailed-routing iteration, no ECO; --only runs of power, ir, slack, clocks and electrical
     - -109.1 (sign-off, func)
     - --
     - -46.5 fast (sign-off)
     - 0
     - 10,234 after iteration 0
     - 83,401 um2 with tiles, 81%; 10,190 hold buffers; static drop 1.19% of VDD (passes)
   * - r25
     - 2f18eb7 to 9c2927f
     - noc_fabric
     - strip regions and three clock trials (stock tree, trunk at 60 and 125 um) to the hold stage and global routing, against the tile's tree-stage views
     - -36.9 (trial c, placement estimates)
     - --
     - +5.2 fast, +1.3 slow (trial c)
     - 262 (c), 297 (a), incremental route stopped
     - --
     - 4,605 hold buffers with the trunk (c) against 7,004 (a)
   * - r26
     - 3419d2c to d6670a4
     - both
     - tile rebuilt with its output budget (ECO routing unfinished); top with strip regions and clock trunk to its ECO, against the tile's tree-stage views; --only slack, clocks, electrical and routing
     - -144.4 (sign-off, func, top)
     - --
     - +2.97 (sign-off, top)
     - 0
     - 9 (top after its ECO); tile 1,027 in its ECO
     - 6,417 hold buffers at the top's hold stage, 361 more in its ECO
   * - r27
     - 8d1ef2c to 38a7ae8
     - both
     - tile's ECO finished (whole run PASS, r22's figures); top's second ECO round (clock trim, hold buffers removed where the fast corner no longer needs them) and a whole run; functional fault from the scan restitch found and fixed in the flow
     - -80.0 (sign-off, func, top); +10.32 tile
     - --
     - -57.5 (sign-off, top, fast); +6.36 tile
     - 0
     - 1 (top); 0 tile
     - 2,059 hold buffers removed, 240 cells added by hold repair at the top
   * - r28
     - 0f243d1
     - top
     - whole run of the repaired r27 top, with no layout change; flat timing of the r27 layouts
     - -79.9 (sign-off, func, top)
     - --
     - -57.5 (sign-off, top, fast)
     - 0
     - 1 (top)
     - no change; rtl, equivalence and all gate-level runs pass
   * - r29
     - 766247d to 9f62ca3
     - both
     - both levels rebuilt on an empty build folder; the top with the registered event bits (DR-36, DR-37), a fix to the strips' balance, and two ECO rounds, the second with every wire routed again; whole runs of both levels
     - -33.3 (sign-off, func, top); +10.34 tile
     - --
     - -1.9 (sign-off, top, fast); +6.36 tile
     - 0
     - 0 (top); 0 tile
     - 4,396 hold buffers at the top's hold stage, 6,229 in the final top; tile SIGNOFF PASS
   * - r30
     - 9ba129a to cb3d85e
     - top
     - three more ECO rounds on the r29 top without taking wires off (a trim guarded by setup slack on the final routing, two repair rounds), strips 4 and 0's clock cells swapped to SLVT; power workloads in the low-power configuration; whole run of the top
     - -34.2 (sign-off, func, top)
     - --
     - -5.6 (sign-off, top, fast)
     - 0
     - 0 (top)
     - port skew 39.9 ps slow (limit 45.5, r29 79.4); half injection 31.7% of full load measured by instance (r29's method at reset values 38.7%)
   * - r31
     - 68fb29e to e5b8f0c
     - top
     - three ECO rounds on the r30 top (D: hold, a hand buffer, setup; E: link status copies, setup against 80 ps, set aside; F from D: the copies, two AXI address clock stages out, setup without gate cloning); ECO budgets from sign-off's extraction (DR-49); M7 over the tiles for global routing (DR-50, an option after two rebuilds overflowed, r31x); synthesis keeps the link status registers (DR-51); whole run of the top
     - +4.56 (sign-off, func, top)
     - --
     - -13.4 (sign-off, top, slow); -1.1 fast
     - 0
     - 0 (top)
     - SIGNOFF OPEN: setup, output setup and clocks pass; open hold on 3 endpoints and slew on 8 pins
   * - r32
     - 6630cad to 498373b
     - top
     - two ECO rounds on r31f (G: repeaters at the midpoints of the eight detoured slew nets, fast and slow hold; H: strip 4's feed, strip and first tree buffer back to LVT after its feed lost a neighbour's coupling, DR-52, and fast hold); whole run of the top; r32t: the top rebuilt with M7 over the tiles, stopped in global routing, not converging
     - +5.6 (sign-off, func, top)
     - --
     - +4.4 (sign-off, top, slow); +5.0 fast
     - 0
     - 0 (top)
     - SIGNOFF PASS: 29 passed; 35,536 placed cells
   * - r33
     - 54afd4a to e6b3893
     - both
     - clean build (make signoff at 14 cores, then make signoff-streams): the tile to its repaired GDS and three whole runs (plain: record failed on the bench windows of r30; --record: SIGNOFF PASS; --release: mutants 63.3% by the fabric bench alone); the top stopped in its first global routing (6,522 hold buffers, 452 overflow at the west end of the central channel, EST-0005 from the antenna repair), then routed to GDS with that repair skipped (60a904b: 12,163 violations after the capped first detailed routing), ECO rounds not finished
     - +10.31 (sign-off, tile)
     - --
     - +6.44 (sign-off, tile, fast)
     - 452 (top, global route)
     - 0 (tile)
     - tile 28,687 placed cells; top 43,637 instances at its hold stage
   * - r34
     - b055449 to 86de8b7
     - both
     - the tile's own bench (router_tile_tb with its power workloads) on r33's routed tile: --record and --release runs, SIGNOFF PASS both; the top from r33's placement with the fixes of DR-55 (AXI clock on the tree builder's copy of its gate, hold cells, trees without non-default rules, resistance-aware layers and a slow-corner repair at global routing), ECO rounds on the capped first routing (stopped), then a routing of 20 iterations, one round and a whole run of the top: SIGNOFF FAIL
     - +10.31 (sign-off, tile); -1,172.6 (sign-off, top, func, slow)
     - --
     - +6.44 (sign-off, tile, fast); -104.8 (sign-off, top, slow)
     - 304 (top, global route)
     - 0 (tile); 10 shorts at the west end of the central channel (top)
     - tile: mutants 100%, coverage 100%, 16.00 mW; top: 2,167 hold buffers at its hold stage, 24 checks passed and routing, lvs, slack, clocks, electrical and record failed
   * - r35
     - 86de8b7 to ef11317
     - top
     - the top from synthesis in a fresh build folder with the west column's spilled cells pulled home before detailed placement (857 cells), global routing with its slow-corner repair, detailed routing to the end; one ECO round stopped (its routing swung between about 7,000 and 700 violations); whole run of the routed top before the round; flat timing with the port budgets from the top's own registers
     - -95.3 (sign-off, func, slow)
     - --
     - -22.5 (sign-off, fast); -2.7 slow
     - 0 (global route)
     - 0
     - SIGNOFF FAIL (25 passed; slack, clocks, electrical, levels, record); routing, DRC and LVS pass; 1,736 hold buffers at the hold stage
   * - r35 b
     - 86de8b7 to 35a7ab2
     - top
     - the ECO round on r35's routed top with every wire routed again (10,540 to 0 violations in five iterations); whole run
     - -81.4 (sign-off, func, slow)
     - --
     - met at every corner
     - 0 (global route)
     - 0
     - SIGNOFF FAIL (25 passed): setup on 25 endpoints, slew on 28 pins, port skew on 2 registers, levels (build folder), record; routing, DRC, LVS, gate-level runs and mutants pass
   * - r36
     - 54f49e3 to 1ab4a47
     - both
     - both levels built again on an empty build folder (tile at 12 threads, top at 10) with scan_en free in shift, the power workloads in the operating configuration (EVER_ON 0x0005_0000) and the what-if budget at 2.375%; whole runs of both levels, power workloads, flat timing, scan shift, reset simulation, cell shares, IR maps; the layouts equal r33's tile and r35 b's top
     - +10.31 (sign-off, tile); -81.4 (sign-off, top, func, slow)
     - --
     - +5.54 (tile, shift, fast); +0.69 (top, fast)
     - 0 (global route)
     - 0
     - tile SIGNOFF PASS (27 passed); top SIGNOFF FAIL (26 passed: setup, slew, port skew), SIGNOFF OPEN with them pending (--record); half injection 35.1%, idle 14.5%; 28,687 tile and 33,229 top cells
   * - r37
     - f0a5cf1
     - top
     - r36's routed top with a second ECO round: a hold buffer before each of 61 inputs whose flat hold read under 5 ps at the fast corner (flow/noc_fabric/eco_flat_hold.tcl), fast-corner hold repair, routing of the 62 changed nets; whole run; flat timing, scan shift, reset simulation, cell shares, power workloads, IR map
     - -81.4 (sign-off, func, slow)
     - --
     - +5.1 (sign-off and flat, fast); +19.3 slow
     - --
     - 0
     - SIGNOFF OPEN (26 passed; open: setup, slew, port skew, as r36); flat timing passes shift at both corners and hold in both modes; 33,291 top cells
