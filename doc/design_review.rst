=========================
Whitbyjet-NOC plan review
=========================

The plan was reviewed against the statement of work before design started,
and a second set of cases was worked through it later. Each row below gives a
failing case that held for the plan, its severity, the fix now in the
specification, and the test or run that covers it. A bench run is a run of
the project testbench on the RTL, and a cover that has not run yet is
marked so.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A flit waits behind a head that is starved of credit. Its output domain
       runs out its idle count and sleeps. The flit is then granted into a
       register whose clock is off, and is lost.
     - serious
     - An output domain has demand while any VC front routed to it, a grant
       to it or its own register holds a flit. A grant is given only for an
       edge at which the output is open.
     - bench run wake, at IDLE_CYCLES 0, 1 and 15, passes; the cycle-level
       protocol model reaches the case and passes
   * - DR-2
     - With D = 3, 2D covers a six-cycle local credit loop with no cycle to
       spare, and one more cycle in the loop leaves two classes at 0.857
       flit per cycle, short of one.
     - serious
     - D = 4, and 2D covers the longest credit loop (specification 4.1).
     - bench run stream: 1,000 flits per 1,000 cycles on the measured
       links, 800 for one class alone
   * - DR-3
     - After a core reset alone, the fabric's outbound credit counter either
       overflows the agent or never recovers its credits.
     - serious
     - Both directions of a local link restart from zero credits, and each
       receiver hands out its credits once link up rises.
     - bench run reset_core, with the agent's receive VC full, passes
   * - DR-4
     - The display bus has no way to refuse beats during a core reset, so
       beats are dropped without a sign.
     - serious
     - ``disp{r}_link_up`` is low during the reset, ``disp{r}_out_valid`` is
       held low and beats in flight are discarded.
     - bench run reset_core, display scoreboard, passes
   * - DR-5
     - Forcing the divider at every core reset glitches or stretches the AXI
       clock while the AXI domain is live.
     - serious
     - The divider runs freely through a reset of one domain alone.
     - bench run reset_core, a core reset in each divider phase with the
       divider_phase assertion, passes
   * - DR-6
     - A synchronous reset does not reach a flip-flop behind a closed gate,
       so a phantom flit can leave after reset.
     - serious
     - The reset opens every clock gate and lasts at least four cycles.
     - bench run pulse passes on the RTL; the gate-level runs of sign-off
       pass 22 of 22 at both levels (r20, r21), since the protocol checks
       arm at the third clock edge of their reset (specification 4.4); in
       r17 and r19 the starts from seeds other than 1 and from all ones had
       stopped on those checks at time 0, before the bench's reset
   * - DR-7
     - A 25,600-cell tile does not fit an 80 um square at 54% utilization.
     - serious
     - The tile is sized from its cell area, about 87 um.
     - run r05: 55.9% placed in a core of 89.91 um, sized with the scan
       flops; run r16: 63% after the clock tree and global routing, so the
       outline at freeze is taken from the routed cell area
       (specification 4.4); run r17: 52.7% routed in that outline
   * - DR-8
     - With 13% of flip-flops clocked every cycle, idle power exceeds 15% of
       full load.
     - serious
     - Only credit counters, credit return and wake registers and two bits per
       domain are clocked every cycle.
     - 195 of 7,573 flip-flops ungated in the tile after global routing
       (97.4% gated, scripts/cell_shares.py on r12); idle power 12.6% of
       full load at the top with its tiles, 15.06 of 119.77 mW
       (scripts/power_ratios.py on r24 with the r22 tile)
   * - DR-9
     - A 69-bit slot cannot hold both routes of queued single-flit heads.
     - minor
     - Slots are 72 bits.
     - bench run wake, three single-flit packets in one blocked VC, checked
       by delivery (the next-hop route is not visible at the ports)
   * - DR-10
     - At half the period per side the tile may deliver ``disp_out`` too late
       for the top's 500 ps output budget.
     - minor
     - The display register sits near the tile's east edge and is driven
       within 250 ps.
     - flat timing of ``disp{r}_out`` at the slow corner, not run yet
   * - DR-11
     - A flit queued behind a blocked head wakes its output on arrival. The
       output sleeps while the flit is not a front, and a rule that only
       holds an open output never wakes it again, so the VC hangs.
     - serious
     - A VC front routed to an output is demand that wakes the output, not
       only demand that holds it open.
     - bench run wake (a flit behind a blocked head whose output slept)
       passes; the cycle-level model finds the fault when VC fronts are
       left out of output demand
   * - DR-12
     - A bypassed flit crosses to its output in the same cycle as a granted
       flit of another VC of the same input, and one crossbar lane carries
       two flits.
     - serious
     - The bypass register is the front of its VC and goes through the
       allocator, so each input sends at most one flit per cycle.
     - cycle-level protocol model with two VCs passes; bench run wake
       passes
   * - DR-13
     - After a core reset in mid-packet, an agent resumes with the rest of
       the packet, which has no head and no route.
     - serious
     - A low link ends every packet in both directions. The sender restarts
       with a head flit and the receiver discards its partial packet.
     - bench run reset_core, a packet cut after two flits, passes
   * - DR-14
     - Asserting both resets while the AXI bus runs sets the divider at an
       arbitrary phase, and two AXI edges can come 909 ps apart.
     - serious
     - While both resets are asserted the divider is held at its blocking
       value, which can lengthen an AXI period but never shorten it.
     - bench run reset_axi, both resets with the master running, passes;
       it found a stale AXI response after both resets, now masked
   * - DR-15
     - An added allocator stage or a registered local credit lengthens the
       local loop to eight or nine cycles, beyond what D = 4 covers for two
       classes.
     - serious
     - Local credits pass the top without a register, so the local loop is
       five cycles, and D = 4 leaves room for one added stage.
     - bench run stream into and out of a local port: 1,000 flits per
       1,000 cycles
   * - DR-16
     - The per-port gate closes when the port goes idle, so the idle
       counters stop and the domains never sleep. A credit pulse behind it
       would stay high.
     - serious
     - The per-port gate stays open while any sleepable domain of the port is
       awake. Credit return registers are clocked every cycle.
     - bench run latency compares every WAKE counter with the model;
       idle power 12.6% of full load at the top (scripts/power_ratios.py
       on r24 with the r22 tile)
   * - DR-17
     - Each tile assumes a minimum input delay of 25 ps on its functional
       inputs, but its own outputs were held only to a minimum of 0, so a
       neighbouring tile's outputs did not guarantee what its inputs assume
       (flat timing of r17 in r19: hold -9.3 ps tile to tile on 54
       endpoints, fast corner).
     - serious
     - Every functional output of the tile carries a minimum output delay
       of -25 ps, so it changes no earlier than 25 ps after the tile's
       mean clock arrival. The scan ports keep 0 at both ends.
     - tile r25 built with it; flat timing on the final layouts not yet
       run
   * - DR-18
     - A far tile's event lines crossed the die straight into the enable
       of the event register's clock gate, which checks a gate's clock
       latency early (setup -109.1 ps on 24 gating checks in r24).
     - serious
     - Each router's sideband and reset stage is placed in a region of the
       strip beside its tile, as the plan has them, and the events reach
       the counters registered.
     - r25 trials a and c: no sideband gate among the worst setup paths
       on placement estimates; whole run of the top not yet made
   * - DR-19
     - The top's clock tree, one tree across the die, spread its port
       registers by 88 ps on estimated wires and 127 ps at global routing
       (r24), and its hold repair put 684 buffers between the top and the
       tiles (r25 trial a).
     - serious
     - A matched trunk along the central channel feeds the eight tile pins
       and, behind each column, one cluster per strip, delayed to its own
       tile's registers (clock_trunk.tcl).
     - r25 trial c: top registers 577.7 to 634.9 ps (slow) and 330.0 to
       384.3 ps (fast) on placement estimates; 4,605 hold buffers, none
       between the top and a tile; global routing and a whole run not yet
       made
   * - DR-20
     - The flow's incremental global routes allow congestion, so a repair
       that adds congestion would pass unseen into detailed routing.
     - serious
     - Each incremental route is checked against the first route's
       congestion report and fails if it lists more gcells (FLW-0948).
     - r25, the top's global routing
   * - DR-21
     - The strips are delayed to their tiles at the slow corner on
       placement estimates only, so the skew from a tile's local port into
       its strip can differ at the fast corner or after routing.
     - moderate
     - Open. The probe at global routing reports the tile pins and the
       top's registers at both corners; the skew from a tile's registers
       to its strip has no limit of its own beyond sign-off's port skew.
     - sign-off clocks and hold on the final layout, not yet run
   * - DR-22
     - The spine's last buffer drove both branches of the middle split,
       about 218 um of wire.
     - moderate
     - Each branch of the middle split has a buffer of its own.
     - r25, the top's tree (27 trunk buffers)
   * - DR-23
     - The tree builder's list of nets is built from names, so a clock net
       behind another kind of cell would get no tree.
     - moderate
     - Every clock pin must hang on a listed net or a trunk net, or the
       stage stops (FLW-0943).
     - r25, the top's tree
   * - DR-24
     - A strip's delay chain could end capped, or a stage of too little
       delay could give none, with only a printed line.
     - moderate
     - The stage stops on a stage under 5 ps, on more than 24 stages and
       on a strip left over 20 ps off its tile (FLW-0944 to FLW-0946).
     - r25, the top's tree
   * - DR-25
     - The name checks of the strip regions passed as long as one kind of
       member matched, so a reset stage could stay out of its strip.
     - minor
     - The sideband, the reset stage and the local retiming are each
       counted and must each be found.
     - r25, the top's floorplan and tree
   * - DR-26
     - The strip regions used the horizontal halo for vertical gaps, and
       assume that row 0 is the south row.
     - minor
     - The vertical halo is used. The floorplan itself sets each row's
       orientation from its row number, so the assumption is its own.
     - r25, the top's floorplan
   * - DR-27
     - Up to 25 delay buffers of a strip are inserted at one spot and
       spread by legalization, with wire that the measurement did not see.
     - minor
     - Open. The probe at global routing measures the result.
     - r25, the top's probe at global routing
   * - DR-28
     - Moving the sideband and reset stages could leave the scan chains
       zigzagging across the die, with shift hold paths between branches.
     - minor
     - Chains are stitched by location after global placement, so they
       follow the new placement.
     - scan shift simulation on the final top, not yet run
   * - DR-29
     - Buffers taken out by the ECO leave nets whose extraction no longer
       matches their pins, so the later repairs of the round time the
       trimmed registers' clock slightly early.
     - serious
     - Accepted for one round. A removed stage's loads move to its input
       net, whose wire comes off, and the sign-off run extracts the routed
       result afresh. A second extraction between the sessions would cost
       another detailed routing.
     - r27, sign-off run of the top after the round
   * - DR-30
     - Nets whose pins change without a cell moving or resizing (pin
       swaps, removed buffers, input-port nets behind a removed hold
       buffer) kept their old wires in incremental ECO routing.
     - serious
     - Each routed net's pins are recorded before the steps, and every
       net whose pins changed loses its wire (70 nets in the top's last
       session of r27). A removed buffer's input net loses its wire at
       once.
     - r27, the top's ECO round
   * - DR-31
     - Routing only the changed nets was made the top's default, although
       r21 stopped on DRT-1231 in that mode.
     - moderate
     - Kept, with the retry that takes the named pin's net off and routes
       again. r27 needed one retry, after 80 minutes.
     - r27, the top's ECO routing
   * - DR-32
     - Hold was repaired at the fast corner only, while trimming moves
       launch clocks earlier at every corner.
     - moderate
     - The round's last session also repairs hold at the slow corner. A
       hold session runs with one corner, whichever it is, where a clock
       is generated.
     - r27, the top's ECO round
   * - DR-33
     - Trimming aims at the tiles' registers, not at the port registers'
       mean, and its early allowance of 40 ps nearly fills the 45.5 ps
       port-skew limit.
     - moderate
     - The allowance is 25 ps. Port skew at every corner is judged by the
       sign-off run.
     - r27, sign-off run of the top
   * - DR-34
     - Leaf chains were trimmed first, so a delay shared by a whole strip
       stayed and the spread inside the strip grew.
     - moderate
     - Outer chains go first (the strips' delay stages of routers 0 and 4
       in r27), and leaves trim what remains.
     - r27, the top's ECO round
   * - DR-35
     - Stage delays were read after earlier removals had changed the
       timing.
     - minor
     - Every stage's delay is read once before any stage goes.
     - r27, the top's ECO round
   * - DR-36
     - Proposed for the top's setup miss at the counters' step gates (r27,
       -80.0 ps): a register event_seen beside each router, loaded with
       the OR of the tile's events on the event registers' gated clock,
       so that one registered bit crosses the die into the step gate's
       enable in place of the OR of every event bit. The frozen RTL
       changes, so the change needs its reason, the bench, equivalence
       with the changed RTL and the specification, or an ECO patch.
     - serious
     - Built with a rebuild of the top, since the build folder was empty
       and both levels had to be laid out again anyway (r29). The reason
       is the r27 and r28 slack reports. Specification 3.5 describes the
       two registers. r29's whole run has no miss at the step gates'
       enables (r28 -79.9 ps); the worst setup path is now the step
       register's data path (-33.3 ps).
     - r29, bench at RTL with the new assertions, the top's whole run
   * - DR-37
     - The enable's OR has about 37 inputs (35 step bits, the reset and
       event_seen), and the mapper balances it on flop outputs that all
       arrive at time zero, so event_seen can stay two or three levels
       from the gate and the change would gain one level (about 90 ps),
       not the three (about 260 ps) that the r27 path shows.
     - serious
     - A second register step_any on the step clock, always equal to the
       OR of the step bits, so that the enable is one three-input OR. The
       depth from event_seen to the gate is read after synthesis.
       r29's synthesis maps the enable to one OR3x1 with event_seen on
       one input.
     - r29, the top's synthesis
   * - DR-38
     - The eight new flops need scan. The restitch of r27 miswired a
       counter bit once already.
     - moderate
     - The new flops join the chains at placement with the rest; scan
       shift through every chain and equivalence are run after the
       rebuild. Both pass on r29 (36 chains; equivalence 6 of 6).
     - r29, scan_shift_sim.py and the top's whole run
   * - DR-39
     - A stuck-at-one event_seen or a wrong reset value changes only
       power, so no count check catches it and such mutants survive.
     - moderate
     - Assertions, armed like the counters' checks and off while scan_en
       is high: event_seen equals the OR of the event bits, and any event
       bit opens the step gate. The bench gets directed cases with one
       isolated event while the step gate is closed, in the first cycle
       after reset, and just before a read. The assertions fired on two
       hand-made mutants (the enable without event_seen; event_seen stuck
       at one) in the bench's idle, half and workload tests.
     - r29, bench at RTL on hand-made mutants
   * - DR-40
     - The eight new nets are long wires from the strips to the west
       column, where 39 pins still miss slew (r27).
     - minor
     - The new nets are buffered by plan with the other event nets, and
       their slew is reported in the run that builds them. Not buffered
       by plan in r29: the worst slew of the top, 0.857 ns at the slow
       corner, is router 4's event_seen net at its step gate's OR3. In
       r30 the net is a BUFx3 driving 55 fF routed round tile r1_c0
       (0.856 ns), and neither ECO round's repair_design buffered it.
     - r29 and r30, the top's whole runs (open)
   * - DR-41
     - The top's first ECO round, routing only its changed nets on top of
       a first routing capped after iteration 0, ended at 12,115
       violations after five iterations (r29).
     - serious
     - ``make signoff`` passes ECO_REROUTE_ALL=1 to the first round, as
       r26 ran it; r29's second round with every wire off ended at 0.
     - r29, the top's second ECO round
   * - DR-42
     - A round that takes every wire off routes the clock nets again, so
       a clock trim made before it on an older extraction no longer
       holds: port skew 79.4 ps in r29 against 46.9 ps in r28.
     - serious
     - ``make signoff`` runs a second eco-noc_fabric round that trims on
       the final routing and routes only what it changed, then
       eco-repair-noc_fabric, also without taking wires off. In r30 the
       trim took strip 0's 57 ps stage out on r29's final routing, and
       strip 0's registers came within the limit after routing (port
       skew 48.6 ps, now at strip 4). With strip 4's clock cells in SLVT
       (DR-47) the whole run passes port skew at every corner, 39.9 ps
       at the slow one.
     - r30, --only runs after each round and the top's whole run
   * - DR-43
     - The trim aims the counters' step registers at the tiles' mean,
       while their data come from strips that stand later; one stage out
       of router 5's chain left its step register's data path at -33.3 ps.
     - moderate
     - The trim keeps a chain's stages while any register below it would
       be left with negative setup slack, counting back the hold buffers
       on its worst path (clock_trim.tcl). In r30 it kept every step
       chain. The step registers' data paths still miss where the ECO's
       repair buffered them on estimated wires (DR-48).
     - r30, the trim session's log and --only runs
   * - DR-44
     - A tile's timing model folds its clock tree into its hold checks,
       and the top's 5% derates reach the model's delay arcs only, so
       the top read hold into the tiles about 11 ps better than flat
       timing (r29: -8.4 ps at the fast corner into the display stages
       of the first tile column, +2.9 ps at the top).
     - moderate
     - The top's fast hold sessions repair against 20 ps of hold
       uncertainty at the tiles' clock pins (ECO_HOLD_UNCERTAINTY_PINS),
       12 ps above the clock's own. Flat timing at the fast corner then
       reads top to tile hold +1.7 ps.
     - r30, flat timing at the fast corner
   * - DR-45
     - At half injection the tiles draw 36.4 mW, half of it in clock
       buffers and gates: every VC domain of a port opens on any flit
       and stays open four idle cycles, clocking its free slot each
       cycle, and the ever-on local VC0 and VC2 cost about 0.55 mW a
       tile with no traffic (38.7% of full load, r30 measured by
       domain).
     - serious
     - Open. The power workloads run in the operating configuration,
       IDLE_CYCLES 0 and EVER_ON 0x0005_0000, which keeps the local VC0
       and VC2 clocked as the statement of work asks (specification
       4.5). Half injection 35.1% against 35%, idle 14.5%.
     - r36, instance_power.py
   * - DR-46
     - A mutant that inverts the clear of FLITS_SOUTH (router 6, counter
       2) survives the top's mutant run. That counter never counts in the
       2x4 mesh, so no test at the fabric's pins can see it, and the
       mutant check's proof, with the tiles cut out, takes the south
       event line as a free input.
     - minor
     - Listed as a survivor that no test reaches. counter_events now
       clears each of the 56 counters in turn and reads all back, which
       catches the other clear mutants that were tried.
     - bench counter_events on hand-made mutants
   * - DR-47
     - After the trim, strip 4's registers stood 49 ps after the port
       registers' mean at the slow corner and 54 ps at the fast one,
       behind a feed that detours round its tile on M2 to M5, and no
       delay stage was left on its branch.
     - serious
     - The clock cells of strip 4's branch, and the feed and strip
       buffers of strip 0, are swapped to their SLVT twins on the routed
       database, which needs no new wire (make eco-clock-vt-noc_fabric).
       The lasting fix is a feed over the tile on M7, in the trunk
       script. Port skew 39.9 ps slow, 31.6 ps typical, 37.2 ps fast.
     - r30, the top's whole run
   * - DR-48
     - The ECO sessions time a net that they create or change without
       wire parasitics, since they read the extraction of the round
       before. A repair that buffers a long net then reads tens of ps
       better than routing gives (r30: +13.8 ps before routing, -50.4 ps
       after, on router 3's step data).
     - moderate
     - Open. Each round is followed by a round on its own extraction,
       which sees the routed nets. A trial that estimated every net from
       its global route before reading the extraction, so that the nets a
       repair touches would be estimated rather than bare, read setup
       -116.0 ps against the extraction's -34.2 ps, and its repair ended
       at -58.9 ps, since each net that the repair touched lost its
       extracted wires for a pessimistic estimate (r31 trial on r30's
       database). Not taken.
     - r30, --only runs after each round; r31 trial
   * - DR-49
     - The ECO sessions read the constraints before the extraction. The
       port budgets take their reference pin from the registers' mean
       clock arrival at the time they are read, so the ECO's budgets
       counted from a tree without wires and differed from sign-off's:
       disp0_link_up read +3.3 ps in the ECO session and -19.8 ps in
       sign-off (r30), and each round repaired against other budgets.
     - serious
     - eco.tcl reads sign-off's extraction first. The session then reads
       -19.801 ps at disp0_link_up and -5.65 ps of hold at the fast
       corner, sign-off's figures.
     - r31, the ECO sessions' first timing lines against r30's whole run
   * - DR-50
     - The global router counts no capacity over a macro on the top layer
       it is given. With M7 on top, no top-level wire crossed a tile: r30
       had 1.1 mm of M7 in all, none over a tile, every strip's clock feed
       ran 190 um through the channels against 108 um straight, and long
       nets to the west column detoured (router 4's event_seen net 324 um
       for 97 um).
     - serious
     - Open for a new build. grt_layers.tcl hands the router M8 with no
       capacity, so that M7 keeps its tracks over the tiles; the grt stage
       fails on any guide above M7 and detailed routing is held to M7. On
       r29's placement: M7 capacity 1.03 million against 0.42 million, no
       overflow (34 before), the feeds across their tiles. Two rebuilds of
       the top with it overflowed in the west column and stopped at the
       grt stage's parasitics estimate (900 gcells with it from the
       floorplan on, 1,950 from the grt stage on, r31x), so it is an
       option (GRT_LAYERS_TCL), off by default; r31's rounds E and F used
       it to reroute the nets that crossed tile column 0. A third rebuild
       (r32t, from synthesis with the layers at the grt stage) overflowed
       257 to 2,891 gcells through nine rounds of extra iterations, along
       the tiles' west edges and in the west column, and was stopped after
       84 minutes; the same global route on r29's hold-stage database had
       none. Still open; r32 repaired the detoured slew nets with
       repeaters at their routed midpoints instead.
     - r31, global-route trials and round F; r31x, the top rebuilt with
       it; r32t
   * - DR-51
     - The display rows' four link status registers (link_up at the west
       port and east_link_up at the row's east end) became one in
       synthesis: the keep list selected $dff cells, and the frontend
       writes a register with an asynchronous reset as $aldff. The one
       register sat at the east end of the central channel and drove both
       west ports over 355 um (output setup -19.8 ps at disp0_link_up).
     - serious
     - synth.tcl keeps registers of every flop type, and link_up joins
       the keep list; the rebuilt top has all four. On r30's database an
       ECO copies the register twice beside the west ports
       (flow/noc_fabric/eco_display_link.tcl).
     - r31x synthesis; r31 rounds E and F
   * - DR-52
     - Strip 4's clock feed (clock_strip_feed_net_4, 201 um, no
       non-default rule) ran on M5 beside a signal net on the next track
       for 107 um. When r32's round G gave that net a repeater and routed
       it elsewhere, the feed's load fell from 33.1 to 25.6 fF at the slow
       corner, its delay from 108 to 85 ps, and strip 4's registers came
       23 ps earlier: port skew 57.1 ps against 45.45 (7 of 1,486 port
       registers), where r31f had 39.1 ps. r30's late strip 4 (DR-47) had
       the same neighbour. A strip's arrival thus rests on whatever the
       router lays beside its feed.
     - serious
     - On the routed top, the feed, strip and first tree buffer of strip
       4 go back to LVT (make eco-repair-noc_fabric with
       ECO_CLOCK_VT_FLAVOR = L), which needs no new wire: in an STA
       session on round G's extraction, strip 4's earliest register moved
       from 57.1 to 38.1 ps before the mean at the slow corner, and its
       latest stays 25.1 ps after the mean at the fast corner. Open for a
       new build: the feeds need a double-spacing rule, or the route over
       the tiles of DR-50, so that no neighbour sets their load.
     - r32 round G's --only run; STA trials on its extraction; r32h's
       whole run (port skew 40.5 ps slow, SIGNOFF PASS)
   * - DR-53
     - A clean build of the top (r33), with the RTL and flow of r29 but
       for r31's synthesis keep list, put in 6,522 hold buffers at its
       hold stage against r29's 4,396 (input ports 4,500 against 3,439).
       879 of them crowd the middle of the west column, 727 behind the
       display inputs, whose registers are clocked about 50 ps after the
       port budgets' reference at the fast corner, since the balance sets
       them to tile column 0's own registers. The west end of the central
       channel then kept 94 to 372 congested gcells, global routing ended
       after 58 minutes with 452 overflow, and the stage stopped with
       EST-0005, as r31x's builds did.
     - serious
     - The stop itself came from the stage's antenna repair: after a
       congested route, repair_antennas (0 violations, no diode cell in
       the platform) left no routes for the last parasitics estimate.
       The top skips it (SKIP_ANTENNA_REPAIR, 60a904b), and the
       congestion goes on to the detailed router as the flow intends.
       Open: the display input registers' clock against the input
       budgets, and why r29 needed about a thousand fewer buffers. With
       every clock net's non-default rule off, the same global routing
       ended in 6.6 minutes but kept 216 congested gcells.
     - r33 (runs/r33_clean_build.rst)
   * - DR-54
     - At a release, sign-off counts the mutants that the design's own
       bench catches. The tile's bench was the fabric bench, which
       caught 19 of 30 drawn mutants (bar 85%). Eight of the rest sit on
       the south port, tied off at every tile position of the 2x4 mesh,
       on the mesh inputs' bypass registers, which a neighbour's early
       wake leaves empty, or on turns that X-then-Y routing never takes,
       so no fabric test can show them.
     - serious
     - The fabric bench checks that the display data holds between beats
       and that an ever-on domain keeps its idle count behind a closed
       control gate, which catches three more (22 of 30 on r33's mutant
       harness). The bench of the tile alone (router_tile_tb) is now the
       tile's only bench, with the full-load, idle and half-injection
       workloads in it, and it catches all 30 drawn mutants and all 20 in
       control.
     - r33 tile runs on 240bc0b (plain and --release); mutant harness
       rerun on e6b3893; tile bench: --only
       design,bench,coverage,mutants on d6a06c2
   * - DR-55
     - The top's tree builder copies the AXI clock gate next to the eight
       configuration gates. With the generated clock on the gate's own
       output only, the copy passes the core clock, so the configuration
       registers are timed at the core rate (-742 ps at the tree, r33 and
       r34), the tree stage's setup repair chases those paths, and the
       hold stage times them on the wrong clock. The same builds routed
       long west-column nets on M2 and M3 (up to 815 ps of wire) and spent
       58 minutes of global routing taking non-default rules off clock
       nets one at a time.
     - serious
     - Both mode files put the AXI clock on every copy of the gate
       (clone_*_u_axi_clock_gate.u_icg). The trees carry no non-default
       rule, global routing assigns layers by resistance and repairs
       slew and setup at the slow corner alone, and the hold stage may
       use the kit's HB1xp67 and HB2xp67 hold cells: 2,167 hold buffers
       against 6,522, setup -68.4 ps and 18 slew misses at global
       routing against -980.6 ps and 1,238. The global placer kept the
       port buffers that it inserts and the top's glue gates out of the
       west column's region, so they sat in the central channel and
       their nets shorted against the tile corners. Before detailed
       placement, cells in no group whose connections lie mostly in the
       column move into it: 0 overflow, setup -0.7 ps at global routing
       and 0 routing violations after seven iterations (r35).
     - r34 and r35 (runs/r34_tile_bench_top_routing.rst); open: the
       round after routing, whose routing swings (r34 e, r35), and the
       balance of the gate's copy
   * - DR-56
     - Sign-off times the top with each tile as its timing view and passed
       hold at the fast corner by 0.69 ps (r36), while flat timing of the
       same layout missed it by 11.3 ps. The AXI input budgets count from
       a register that the copy of the AXI gate clocks; the capturing
       registers sit behind the original gate, up to 65 ps later, and
       the two clock paths part near the root, but sign-off's session
       credits the common path through the original gate (over 60 ps
       against 13.8). Column 1's tiles are clocked about 50 ps after
       column 2's, and the views hide the derated clock paths inside
       both tiles (DR-44): the west flits from column 2 read -0.4 ps.
     - moderate
     - A second ECO round on the routed top puts a hold buffer before the
       first load of each input port and tile input net with a flat path
       under 5 ps at the fast corner, every path into each endpoint
       counted (61 inputs, flow/noc_fabric/eco_flat_hold.tcl, make
       eco-flat-hold-noc_fabric, run by make signoff-top). Flat hold is
       then +5.1 ps fast and +19.3 ps slow in both modes, as at sign-off.
       Open: the gate copy's place in the clock balance (DR-55).
     - r37: sign-off and flat timing of the top
