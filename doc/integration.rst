===================================
Whitbyjet-NOC integration datasheet
===================================

1 Design
========

``noc_fabric`` is the system network-on-chip of a mobile application
processor, a clock-gated 2x4 mesh of eight router tiles in ASAP7. Its core
clock runs at 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C). Each
tile is an instance of the hardened block ``router_tile``, a five-port router
with four virtual channels by message class, 64-bit flits on credit-based
links and one 128-bit register stage of the display read bus. The top level
contains the AXI4-Lite configuration slave on a 550 MHz clock divided from
the core clock, the activity counters, the reset synchronizers and the
retiming of the eight local ports. The ports, link protocols and registers
are defined in the interface specification, and the implementation in the
design specification.

The die is 460.06 x 228.08 um and is made up of the parts below (design
specification, sections 4.3 and 4.4).

============================= ================================================
Part                          Size and contents
============================= ================================================
Router tile                   99.09 um square die, 96.93 um core
West column                   30 um wide, with the AXI slave, the activity
                              counters, the display input registers, the
                              reset synchronizers and the AXI clock gate
Channels between tiles        9.9 um
North and south strips        10 um, with the local-port retiming
East margin                   4 um
============================= ================================================

The routers are placed as follows. Router k serves local port k. The north
row is mirrored about the x axis, so its local ports face the north die edge
and its north ports face the central channel, as in the south row.

=========== ================= ====== === =========== ===============
Router      Instance          Column Row Orientation Local port edge
=========== ================= ====== === =========== ===============
k = 0 to 3  u_tile_r0_c{k}    k      0   R0          south
k = 4 to 7  u_tile_r1_c{k-4}  k-4    1   MX          north
=========== ================= ====== === =========== ===============

The top routes its signals on M2 to M7, and M8 and M9 carry the power mesh.
The tiles route on M1 to M6 and have their supply pins on M6.

The tile's layout passes its whole sign-off run (r36, rebuilt from the
committed flow on an empty build folder). The top's does not: its run (r37)
leaves setup, slew and port skew open, as section 8 lists. Release 1.0,
built by one ``make signoff`` from a clean checkout, is still to come.

2 Pin map
=========

The top has 1,877 signal pins. Pins on the north and south edges are on M3,
and pins on the east and west edges are on M4. The pins are 0.2 um deep and
stand on the routing tracks of their layer. The number of pins on each edge is
given below.

====== ===== ===== =======================================================
Edge   Layer Pins  Pin groups
====== ===== ===== =======================================================
West   M4    443   Clock, resets, scan, AXI slave, display inputs and
                   display link status
North  M3    588   Local ports 4 to 7
South  M3    588   Local ports 0 to 3
East   M4    258   Display outputs
====== ===== ===== =======================================================

The pin groups are listed below. Their protocols are given in the interface
specification, sections 2 to 5, and their timing in section 5 of this
document. A clock of "async" marks a pin that is not timed against a clock.

==================== ======= === ===== ======== ===========================================
Group                Pins    Dir Edge  Clock    Description
==================== ======= === ===== ======== ===========================================
clk                  1       in  west  --       Core clock, and scan clock in shift mode
core_rst_n           1       in  west  async    Core reset, active low
axi_rst_n            1       in  west  async    AXI reset, active low
divider_phase        1       out west  core_clk High in each core cycle that ends on a
                                                rising AXI clock edge
scan_en              1       in  west  scan_clk Scan shift enable, low in functional
                                                operation
scan_in[35:0]        36      in  west  scan_clk Scan chain inputs
scan_out[35:0]       36      out west  scan_clk Scan chain outputs
AXI inputs           65      in  west  axi_clk  axi_awvalid, axi_awaddr, axi_wvalid,
                                                axi_wdata, axi_wstrb, axi_bready,
                                                axi_arvalid, axi_araddr, axi_rready
AXI outputs          41      out west  axi_clk  axi_awready, axi_wready, axi_bvalid,
                                                axi_bresp, axi_arready, axi_rvalid,
                                                axi_rdata, axi_rresp
disp{r}_in_*         2 x 129 in  west  core_clk Display beat valid and 128-bit data of
                                                row r
disp{r}_link_up      2 x 1   out west  core_clk Row r takes beats
loc{k} inputs        4 x 73  in  north core_clk Inbound flit channel of ports 4 to 7
                                                (loc{k}_in_valid, _vc, _head, _tail,
                                                _flit) and their outbound credits
                                                (loc{k}_out_credit)
loc{k} outputs       4 x 74  out north core_clk Outbound flit channel of ports 4 to 7
                                                (loc{k}_out_valid, _vc, _head, _tail,
                                                _flit), their inbound credits
                                                (loc{k}_in_credit) and loc{k}_link_up
loc{k} inputs        4 x 73  in  south core_clk As on the north edge, for ports 0 to 3
loc{k} outputs       4 x 74  out south core_clk As on the north edge, for ports 0 to 3
disp{r}_out_*        2 x 129 out east  core_clk Display beat valid and 128-bit data of
                                                row r
==================== ======= === ===== ======== ===========================================

2.1 West edge
-------------

The clock pin is placed at mid-height of the west edge, level with the
central channel. The display inputs of row r stand level with the display
inputs of the row's west tile. The tile carries its display pins in the third
of its height next to the central channel, so the two display bands lie on
either side of the clock pin. The other west pins are placed in name order
from the south corner upward. They keep 2 um clear of the clock pin and 1 um
clear of each display band.

2.2 North edge
--------------

The north edge carries local ports 4 to 7 of the mirrored north row. Each
pin ``loc{k}_in_x`` or ``loc{k}_out_x`` stands straight across the north
strip from the tile pin ``local_in_x`` or ``local_out_x`` of router k, so
the pins of port k lie within the width of its tile. ``loc{k}_link_up``
stands at the middle of the tile's width, across from its clock pin.

2.3 South edge
--------------

The south edge carries local ports 0 to 3 of the south row, placed in the
same way across the south strip.

2.4 East edge
-------------

The display outputs of row r stand level with the display outputs of the
row's east tile. They are at the same heights as the row's inputs on the
west edge, because each tile carries its display inputs and outputs at the
same heights.

3 Clocks
========

All clocks enter on ``clk``. They are defined below.

============== ================================= ========= ====== ============================
Clock          Source                            Period    Mode   Waveform
============== ================================= ========= ====== ============================
core_clk       clk                               909 ps    func   Rises at 0, falls at 454.5 ps
axi_clk        Output of u_axi_clock_gate,       1,818 ps  func   Rises with every second
               generated from clk                                 rising core edge, falls with
                                                                  the next falling core edge
scan_clk       clk                               10,000 ps shift  Rises at 0, falls at 5,000 ps
axi_scan_clk   Output of u_axi_clock_gate,       10,000 ps shift  scan_clk passed whole
               scan_clk divided by one
============== ================================= ========= ====== ============================

All clocks are timed with an uncertainty of 30 ps for setup and 8 ps for
hold, and with 5% on-chip variation.

3.1 Core clock
--------------

The clock pin drives a matched trunk of BUFx12 repeaters, about 125 um
apart, along the central channel. The trunk splits at the middle of the
array and again between each pair of columns, so that every tile clock pin
lies behind the same wire and the same number of buffers. The last buffer
of each column drives the two tile pins of that column and, for each
router, a feed to the cluster of its strip (local retiming, sideband and
reset stage). The top's other registers hang on a tree of their own behind
a delay chain at the pin.

The top's registers are delayed to the tiles' registers, that is to the
tile pin's arrival plus the tile's own insertion delay from its timing
view. A strip's registers are delayed to its own tile, and every other
register to the tiles' mean. The chains are sized at the tree stage on
placement estimates. After routing, the ECO takes stages out of the chains
whose registers came out late on the extracted layout, until they are
late by less than half a stage or one of them would come more than 25 ps
early (r27).

3.2 AXI clock and its phase
---------------------------

The AXI clock is the output of a clock gate on ``clk`` that passes one core
clock pulse in two. Its enable is a divider register that toggles in each
core cycle, and ``divider_phase`` is that register. It is high in the
core cycle that ends on a rising AXI clock edge. An AXI master runs from the
same core clock and samples and drives the AXI ports on the core edges that
end a cycle with ``divider_phase`` high. Paths between the core and AXI
clocks are synchronous and timed.

While both resets are asserted the divider is held low and the AXI clock
stops. The divider runs freely through a reset of either domain alone. A
divider that is held low can only lengthen an AXI period, never shorten it
(interface specification, section 3).

3.3 Scan clock
--------------

In shift mode ``clk`` carries the scan clock at 100 MHz. ``scan_en`` opens
all clock gates, the AXI clock gate included, so the AXI registers see
each edge of the scan clock. The generated clock ``axi_scan_clk`` names that
branch, so that the AXI ports are timed against the registers behind the
gate. The scan clocks use the same trees as the functional clocks.

3.4 Insertion delay
-------------------

The tile's insertion delay, from its clock pin to the mean of its registers,
is taken from the hand-off views of the routed tile of r29.

============== ========= ========= =========
Figure         Slow      Typical   Fast
============== ========= ========= =========
Tile insertion 291.6 ps  214.4 ps  170.8 ps
============== ========= ========= =========

The arrivals at the clock pins of the routed top of r30 are given below in
ps, counted from ``clk`` with sign-off's extraction. The tile registers'
mean is the tile pins' mean plus the tile's insertion delay, and the AXI
registers' mean is sign-off's, behind the AXI clock gate.

=========================== ===================== =====================
Clock pins                  Slow                  Fast
=========================== ===================== =====================
Tile clock pins, mean       276.4                 183.2
Tile registers, mean        568.0                 354.0
Top's core registers        519.9 to 601.2,       320.0 to 393.1,
                            mean 561.5            mean 353.8
Port registers (sign-off)   mean 561.5, within    mean 353.8, within
                            39.9 of it            37.2 of it
AXI registers (sign-off)    mean 648.7            mean 388.2
=========================== ===================== =====================

The port budgets of section 5 count from the clock edge at
the top's register nearest the mean arrival of its clock, not from ``clk``.
An agent clocked from the same source must see its clock edge at that time,
and any offset against it comes out of the agent's share of the budget.

4 Resets
========

Both reset pins are active low and asynchronous, and each enters through a
synchronizer in the domain that it resets. The routers take a synchronous
reset through register stages, so ``clk`` must run while a reset is asserted
and released. The resets are listed below (interface specification,
section 6, and design specification, section 3.2).

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Synchronizer
     - Clears
     - Not affected
   * - ``core_rst_n``
     - Four stages on the core clock, then a root stage and one stage
       beside each router and beside the west column
     - Routers, local-port retiming, display stages and activity counters
     - Configuration registers, AXI slave and divider
   * - ``axi_rst_n``
     - Two stages on the AXI clock
     - AXI slave, and the configuration registers to their reset values
     - Traffic and divider
   * - Both asserted
     - The OR of the two pins, two stages on the core clock
     - Both domains, with the divider held low and the AXI clock stopped
     - --

4.1 Core reset alone
--------------------

The core reset lasts at least four core cycles inside the fabric, however
short the pin pulse, and reaches all eight routers and the top's core logic
in the same cycle. ``loc{k}_link_up`` and ``disp{r}_link_up`` fall when the
reset is asserted. They rise in the first cycle after the tiles sample their
reset high, which is the cycle in which the first credits appear.

While ``loc{k}_link_up`` is low, the fabric ignores ``loc{k}_in_valid`` and
``loc{k}_out_credit`` and holds ``loc{k}_out_valid`` and ``loc{k}_in_credit``
low. The agent must clear both of its credit counters and send nothing. A
low link ends every packet in both directions, and the agent restarts with a
head flit. In the cycle in which ``loc{k}_link_up`` rises and in the next
three, the fabric sets all four bits of ``loc{k}_in_credit``, which gives the
agent four credits per VC (interface specification, section 4.3).

Display beats presented while ``disp{r}_link_up`` is low are dropped.
``disp{r}_out_valid`` is low during a core reset, and beats inside the row
when the reset is asserted are discarded. A beat presented in the cycle in
which ``disp{r}_link_up`` rises is delivered.

During a core reset an AXI access to an activity counter completes with
SLVERR and has no effect. Accesses to the configuration registers complete
normally.

4.2 AXI reset alone
-------------------

The AXI reset clears the AXI slave and returns the configuration registers
to their reset values. Traffic goes on. An access in flight when the reset is
asserted is abandoned, and the master must not expect a response to it.
Accesses in the first AXI cycle after the reset ends are accepted.

4.3 Both resets and order of release
------------------------------------

Asserting both resets is the power-on reset. It resets both domains and
stops the AXI clock. No order of release is required. The divider's
synchronizer releases two core clock edges after the first of the two pins
is released, and the AXI clock starts then. The AXI slave leaves reset two
AXI clock edges after ``axi_rst_n`` is released with the AXI clock running.
The core domain leaves reset after its four synchronizer stages and the two
register stages behind them. The bench run reset_axi releases the two pins
both together and with the AXI reset first. In the four-state reset
simulation (commit cc06bc1), all 61 control outputs were known from the
fourth cycle after release.

5 Port timing budgets
=====================

5.1 Top-level ports
-------------------

The budgets of the top's ports in functional mode are listed below in ps.
Each counts from the clock edge at the top's register nearest the mean
arrival of the named clock (section 3.4).

============================ ========= ====== ====== ====== ======
Port group                   Clock     Input  Input  Output Output
                                       max    min    max    min
============================ ========= ====== ====== ====== ======
loc{k}_*                     core_clk  360    0      360    0
disp{r}_*                    core_clk  500    0      500    0
axi_* except axi_rst_n       axi_clk   820    0      820    0
scan_en, scan_in             core_clk  360    0      --     --
scan_out, divider_phase      core_clk  --     --     360    0
============================ ========= ====== ====== ====== ======

The constraints drive each input from a BUFx4_ASAP7_75t_R and load each
output with 4 fF, or 10 fF on the display outputs. In functional operation
``scan_en`` is held low. No setup path is timed from ``scan_in`` or to
``scan_out`` in functional mode, because no register samples scan data there,
and their hold checks remain. The paths from ``core_rst_n`` and
``axi_rst_n`` to their synchronizers are bounded to 909 ps from the pin,
without clock latency, and have no removal check.

The budgets in shift mode are listed below in ps. The tester takes 3,000 ps
of the scan period on each side of a port.

============================== ============= ====== ====== ====== ======
Port group                     Clock         Input  Input  Output Output
                                             max    min    max    min
============================== ============= ====== ====== ====== ======
loc{k}_*, disp{r}_*, scan_*    scan_clk      3,000  0      3,000  0
axi_* except axi_rst_n         axi_scan_clk  3,000  0      3,000  0
divider_phase                  scan_clk      --     --     3,000  0
============================== ============= ====== ====== ====== ======

``scan_en`` is timed as an input in shift, not held by case analysis, so
that the clock reaches every flip-flop through its gate and every scan
input is checked for setup and hold. The reset paths are bounded to
10,000 ps from the pin.

5.2 Tile pins inside the fabric
-------------------------------

Each tile is timed alone, with half the core period outside it on each side
of a pin. Its budgets in functional mode are listed below in ps, counted
from the clock edge at the tile's register nearest its mean arrival.

=================================== ====== ====== ====== ======
Tile pin group                      Input  Input  Output Output
                                    max    min    max    min
=================================== ====== ====== ====== ======
Functional inputs                   454    25     --     --
scan_en, scan_in                    454    0      --     --
Functional outputs except disp_out  --     --     455    -25
disp_out_valid, disp_out_data       --     --     659    -25
scan_out                            --     --     455    0
=================================== ====== ====== ====== ======

A register drives every functional tile input (a neighbouring tile's output
register, or the top's retiming, configuration and reset registers), and its
clock-to-output delay alone exceeds 25 ps at the fast corner. Each tile
therefore assumes a minimum input delay of 25 ps on its functional inputs.
The other end of that budget is the minimum output delay of -25 ps on the
functional tile outputs. It requires each output to change no earlier than
25 ps after the tile's mean clock arrival, so that a neighbouring tile's
input sees at least 25 ps. The scan pins keep a minimum of 0. The display
register drives ``disp_out`` within 250 ps of its clock, so that the east
tile of a row meets the top's 500 ps display output budget.

In shift mode the tile pins have a maximum of 5,000 ps. The minimum is 25 ps
on the functional inputs and 0 on the scan inputs and all outputs.

Flat timing through the tiles on the r37 layouts reads tile to tile hold
of +5.1 ps at the fast corner in both modes. The west flits from column 2
into column 1 needed a hold buffer each at the top (section 8): column 1
is clocked about 50 ps after column 2, and the tiles' views do not carry
the derated clock paths inside the tiles.

5.3 Neighbouring agents
-----------------------

Each agent at the boundary must meet the conditions below. The fabric's
share is what remains of the period after the agent's share. The agent's
share includes its clock offset against the fabric's reference edge, its
uncertainty and its wires.

.. list-table:: Agent conditions
   :header-rows: 1
   :widths: 16 34 34 16

   * - Agent
     - Into the fabric
     - Out of the fabric
     - Fabric's share
   * - Local agent k
     - Inputs arrive within 360 ps of the reference edge and change no
       earlier than that edge
     - The path from the pin to the agent's register, with its setup time,
       fits in 360 ps. Outputs can change at the reference edge, so the
       agent's hold time must be covered by its own minimum path from the
       pin.
     - 549 ps
   * - Display source (west) and sink (east)
     - As the local agent, within 500 ps
     - As the local agent, within 500 ps
     - 409 ps
   * - AXI master
     - As the local agent, within 820 ps of the rising AXI clock edge (the
       core edge that ends a cycle with ``divider_phase`` high)
     - As the local agent, within 820 ps of that edge
     - 998 ps of 1,818 ps
   * - Reset source
     - Any pulse width. The fabric times 909 ps from the pin to its
       synchronizers.
     - --
     - --

``scan_en`` must be held low in functional operation.

6 Power
=======

6.1 Rails and grid
------------------

The fabric has one voltage domain with the rails VDD and VSS. The kit has no
power switch, so the gated domains of the routers are clock-gated. The top's
grid is listed below, with the pitch of each rail.

===== ======== ======== ======================================================
Layer Width    Pitch    Use
===== ======== ======== ======================================================
M1    0.018 um 0.54 um  Row rails of the top's cells
M2    0.018 um 0.54 um  Row rails of the top's cells
M5    0.12 um  5.4 um   Straps in the west column, strips and channels,
                        stopping 0.9 um from a tile
M6    0.288 um 5.4 um   Straps in the west column, strips and channels,
                        stopping 0.9 um from a tile
M7    0.544 um 10.8 um  Straps over the whole die, with vias to the tiles'
                        M6 supply pins
M8    2.0 um   12.5 um  Mesh under the bumps
M9    2.0 um   50 um    Bump columns, VSS 25 um from VDD
===== ======== ======== ======================================================

6.2 Bumps
---------

The bumps stand at a pitch of 50 um for each rail, with VSS offset by 25 um
from VDD in both directions. Each bump is a 16 um pad on an M9 strap, fed at
five points along it. The bump lattice is listed below, in die coordinates.

===== ============================ ================================== =====
Rail  Columns (x)                  Rows (y, pad centre)               Bumps
===== ============================ ================================== =====
VDD   38.58 um + 50 um n, n = 0..8 38.58 um + 50 um m, m = 0..3       36
VSS   13.58 um + 50 um n, n = 0..8 13.58 um + 50 um m, m = 0..4       45
===== ============================ ================================== =====

The VSS pads of the rows along the south and north edges are fed at four
points, because they overhang the ends of their M9 straps.

6.3 Power by workload
---------------------

The power of each workload is given below, at the typical corner over the
bench's window. The full load is uniform random traffic that saturates
every local port, with the display bus streaming. The workloads run in the
operating configuration, written after reset: IDLE_CYCLES 0 and EVER_ON
0x0005_0000, so that the local VC0 and VC2 of every router stay clocked
and every other domain sleeps after one idle cycle (design specification
4.5). Each tile instance is replayed on the routed tile from its own pins
in the fabric's run, and the top's own cells are measured on the routed
top.

.. list-table:: Power
   :header-rows: 1
   :widths: 34 20 16 14 16

   * - Workload
     - Level
     - Power
     - Share of full load
     - Run
   * - Full load
     - Top with its tiles
     - 105.81 mW
     - --
     - r36
   * - Idle
     - Top with its tiles
     - 15.36 mW
     - 14.5% (limit 15%)
     - r36
   * - Two local ports at half injection, display bus idle
     - Top with its tiles
     - 37.13 mW
     - 35.1% (limit 35%, missed)
     - r36
   * - Full load
     - Busiest tile
     - 12.95 mW
     - --
     - r36
   * - Two local ports at half injection, display bus idle
     - Tile that injects
     - 4.97 mW
     - 38.7% of its full load
     - r36

The half-injection workload misses its limit by 0.1 point, since the two
ever-on buffers of each router clock their free slots in every cycle
(0.55 mW a tile). The sign-off power check, which counts each tile at its
own bench's 16.00 mW, reads 142.17 mW at full load.

6.4 Static drop
---------------

The limit of 3% per rail at 1.25 times full load is 2.4% at full load, of
which 0.5% is given to the tile and 1.9% to the top. The measured static
drop is given below.

============================ ============ ======= ======= ======= =====================
Level                        Load         VDD     VSS     Limit   Run
============================ ============ ======= ======= ======= =====================
Tile                         Full load    0.31%   0.33%   0.5%    r29
Top with its tiles           Full load    1.19%   1.04%   1.9%    r30
Top with its tiles           1.25 times   1.88%   1.72%   3%      r30 with the r29 tile
============================ ============ ======= ======= ======= =====================

The worst drop lies in the tiles of the east column, which have bumps on one
side only (u_tile_r0_c3 for VDD and u_tile_r0_c2 for VSS at full load). The
figures of r24 come from a partial sign-off run and are not yet confirmed by
a whole run.

7 Scan
======

7.1 Chains
----------

Every flip-flop with a synchronous reset or none is a scan flip-flop, and
the fabric has 36 chains. Chain i of router k is reached through the tile's
scan pins as chain ``4k + i`` of the top. The chains are listed below
(design specification, sections 2.10 and 3.2).

================ ================================= =============== ==============
Chains           Logic                             Flops per chain Clock in shift
================ ================================= =============== ==============
4k               Router k, chain 0                 1,894           scan_clk
4k + 1 to 4k + 3 Router k, chains 1 to 3           1,893           scan_clk
32               Top, AXI domain first, then core  1,212           axi_scan_clk,
                 domain (344 and 868 flops)                        then scan_clk
33 to 35         Top, core domain                  1,212           scan_clk
================ ================================= =============== ==============

The tile chains are stitched by location after global placement and again
along the clock leaves after the clock tree. The top's 4,848 scan flops fill
chains 32 to 35. Chain 32 crosses once, from the AXI clock to the core
clock, and needs no lockup latch. The 18 flops with an asynchronous reset
stay outside the chains, because the library has no scan flip-flop with one.
They are the core, AXI and divider reset synchronizers (eight flops), the
root core reset, the eight ``link_up`` registers of the local ports and one
display link status register of row 0.

The scan flip-flop (SDFH) has only an inverted output. A chain with an odd
number of flops therefore delivers its data inverted at ``scan_out``, and a
chain with an even number delivers it true.

7.2 Shift
---------

Scan is shifted at 100 MHz on ``clk`` with ``scan_en`` high and both reset
pins released. ``scan_en`` forces all clock gates open, so the scan flops
shift on each edge of the scan clock. The longest chain (1,894 flops) sets
the number of shift cycles. The port budgets of shift mode are given in
section 5.1.

The scan shift simulation passed through all 36 chains of the r37 top,
with the tile chains inside it (2,022 shift cycles), and through all 4
chains of the r36 tile.

8 Open items
============

The top's sign-off and the items still open. Each figure names the run
that gave it.

.. list-table:: Open items
   :header-rows: 1
   :widths: 16 60 24

   * - Item
     - Figure
     - Run
   * - Sign-off of the top
     - SIGNOFF OPEN, 26 checks passed: setup -81.4 ps (func, slow) on 25
       of 13,379 endpoints, the sideband events into the counters' step
       registers; slew on 28 pins of the counters' placement buffers
       (worst 0.438 ns against 0.32); port skew 65.8 ps against 45.5 on
       the display rows' ``east_link_up``. Hold passes in both modes at
       every corner (+19.3 ps slow, +5.1 ps fast), and DRC, LVS and
       levels pass.
     - r37
   * - Flat timing
     - Shift mode passes at both corners. Hold passes in both modes,
       +19.3 ps slow and +5.1 ps fast, as at sign-off, after a hold
       buffer on each of 61 inputs whose flat hold read under 5 ps.
       Func fails setup at the slow corner by 80.7 ps, the top's own
       miss above.
     - r37
   * - Release
     - ``make signoff`` from a clean checkout in one invocation and
       release 1.0 are still to come. The hand-off views of both levels
       (``make views``) were built from the r32 layouts.
     - --
