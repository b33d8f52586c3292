======================================
r03 Router tile with full scan, placed
======================================

Full scan swaps each DFFHQNx1 (0.2916 um2) for SDFHx1 (0.3645 um2), which
adds 550 um2 to a 3,804 um2 tile. On the 83.97 um core of r01 the scanned
tile placed at 63.8%, outside the 50 to 60% that the floorplan check
accepts:

::

   FAIL  utilization: 63.8% of the free core area, range 50 to 60%

The core side is now sized from the synthesized area with every flop
counted as its scan twin: sqrt(4,353.9 / 0.54) = 89.79 um, rounded up to
the row height, 89.91 um. The same RTL (commit bd94f23) with scan, placed
in that core:

::

   setup WNS    -2.1 ps, TNS      -7.8 ps, 5 failing endpoints
   pass  utilization: 55.7% of the free core area, range 50 to 60%
   pass  scan chains: 4 chains, wants 4

==================== ============== ==============
Figure               83.97 um core  89.91 um core
==================== ============== ==============
Setup WNS, slow      -1.8 ps        -2.1 ps
Utilization          63.8%          55.7%
Scan chains          4              4
SLVT share           not recorded   10.5%
==================== ============== ==============

The hold figure at this stage (-9.6 ps) is with ideal clocks and means
nothing before the tree.
