==========================================================
r18 Fabric top level, west column region and hold stage
==========================================================

The top was built again in the die that the outline of the freeze sets,
with the west column widened to 30 um (460.06 x 228.08 um), against views
of the tile of r17: placed views for placement, views of its tree for the
tree stage (tile clock pin latency 288.9 ps at the slow corner, estimated
wires). It tried the three changes that r13 and r14 called for: the
counters held in the west column, clock gates delayed as a whole where
their registers are early, and hold repair.

Placement
---------

An inclusive region over the west column holds the counters, the AXI
slave, the reset synchronizers and the AXI clock gate. With soft blockages
over the channels as well, the global placer counted them as the region's
own fixed area and diverged:

::

   [INFO GPL-0015] Region area:                  6284.045 um^2
   [INFO GPL-0017] Fixed instances area:        10781.414 um^2
   [INFO GPL-0019] Utilization:                   -51.336 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Without the blockages the region was placed at 37.4%. The detailed placer
then failed on 55 cells outside the group that stood in the region, the
display registers and the buffers of placement repair:

::

   Total Placement Failures:         55
   [INFO DPL-0035]  u_display_r0.out_data\[3\]$_DFF_P_
   [INFO DPL-0035]  u_counters/load_slew7923

The region only steers the global placer, so it is released before
legalization (``release_region.tcl``); placement then passed with no
failure. The picture (``pictures/noc_fabric_r18_placed.png``) shows the
counters in the column and the channels nearly empty.

Clock tree
----------

::

   clock balance: tile pins 334.6 ps, tile insertion 288.9 ps, target 623.5 ps
   clock balance: 90th percentile 577.0 ps, 1 root delay stages
   balance gates    4866 registers, 372.2 to 621.8 ps, mean 534.9 ps
   balance gates level 0: target 623.5 ps, 356 buffers
   balance final    4866 registers, 626.9 to 703.9 ps, mean 645.9 ps

With hold repair in the tree stage, repair stopped again at its buffer
limit:

::

   [INFO RSZ-0046] Found 3717 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7476 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With both corners loaded, the flow read hold at -293.2 ps; with the fast
corner alone, as sign-off reads it, -98.8 ps on 1,826 endpoints. The
difference is the divided AXI clock, which takes the slow corner's latency
up to its divider at the fast corner too (scan enable into the AXI
registers, and the AXI registers into the routers' configuration stage).
The endpoints that do miss with the fast corner alone are the input ports
with a minimum delay of 0 (about 1,100) and registers of the local
retiming on different leaves (610).

The tree stage now repairs setup alone, and a stage of its own repairs
hold with the fast corner alone (``hold_repair.tcl``). Its first try read
no dont-use list and took HB4xp67 delay cells (107 ps each at the slow
corner), which cost the local inputs 154 ps of setup. With the list:

::

   worst slack min -98.80
   [INFO RSZ-0046] Found 2564 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6513 hold buffers.
   worst slack min 10.00

The restitch of the scan chains along the leaves stopped on chain 32,
whose hop between the AXI and the core flops had a buffer from placement
repair (FLW-0954). The walk now passes such buffers.

================================ ============== ==============
Figure after the tree            r14            r18
================================ ============== ==============
Top registers, slow corner       600.8-692.5 ps 626.9-703.9 ps
Hold WNS, fast corner alone      --             +10.0 ps
Hold buffers                     none           6,513
Setup WNS, slow                  -231.6 ps      -202.4 ps
Worst functional setup, slow     -231.6 ps      -75.1 ps
================================ ============== ==============

The setup misses beyond -75 ps are scan paths between the scan ports on
the west edge and the tiles' scan pins, which the functional constraints
time at 909 ps. The worst functional ones are the display inputs into
their input stage's clock gate (-75.1 ps) and the tiles' event lines into
the sideband's gate (-40.4 ps).

Global routing
--------------

Global routing did not converge, and the overflow sat at the mouth of
the central channel by the first tile column:

::

   congestion-5  1888 gcells,  congestion-10  874,  congestion-15  1252
   661 at x = 20 to 40 um, y = 100 to 120 um
   2180 of the nets named there: display_data

The display input registers are outside the region, which the placer
keeps every other cell out of, so they went into the central channel
(median x = 40 um, y = 112 um), and their 256 wires turned round the
tile's corner to its pins. The next run (r19) places them in the west
column with the counters. Not run: detailed routing and every later
stage.
