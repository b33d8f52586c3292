======================================
r12 Router tile, first full routing
======================================

The tile was rebuilt from its floorplan on commit b47ec7c, without the
root-gate fence, and taken through the clock tree and global routing to
detailed routing.

The tree as built spread 51 ps at the slow corner, and the balance step
added 273 delay buffers (1,264 in r10):

::

   balance pass 1   7573 registers, 299.1 to 349.7 ps, mean 321.8 ps, 0 beyond 45 ps of it
   balance final    7573 registers, 314.6 to 363.9 ps, mean 335.1 ps, 0 beyond 45 ps of it
   worst slack max -1.46    (after the tree's setup repair)
   worst slack min -47.34   (RSZ-0064; 6,938 hold buffers in the database)

Hold still broke on 11,325 endpoints at the start of repair (WNS -72.8 ps,
TNS -131.6 ns with the 10 ps margin), almost all scan inputs. Every flop is
on a chain stitched by location before the tree exists, so consecutive
flops sit on different gated branches, and their arrivals at the fast
corner differ by up to 37 ps against a clock-to-Q of about 25 ps. The
repair at global routing closed them with 3,285 more hold buffers:

::

   setup  final  WNS +0.166 ps  (19 buffers, 209 resized)
   hold   final  WNS +10.001 ps (3,285 hold buffers, +4.5% area)
   Design area 5610 um^2 69% utilization.
   M2 54.04%  M3 51.36%  M4 38.48%  M5 15.87%  M6 11.24%   overflow 0

The database then holds 10,223 hold buffers (745 um2) and 1,771 clock-tree
buffers and loads (296 um2), which took the tile from 56% to 69%
utilization.
Detailed routing then started with 16,710 violations after its first
iteration, 2,670 after its second and 2,116 after its third, each further
iteration taking 45 to 60 minutes on 8 threads. It was stopped there.

================================ ============ ============
Figure                           r10          r12
================================ ============ ============
Register arrival spread, slow    168 ps       51 ps
Delay buffers from balancing     1,264        273
Hold endpoints failing, start    11,908       11,325
Hold WNS after global routing    not reached  +10.0 ps
Setup WNS after global routing   not reached  +0.17 ps
Utilization after repair         60%          69%
Global-route overflow            0            0
================================ ============ ============

Open from this run: the scan chains should be stitched again after the
tree, by clock branch, so that consecutive flops share a leaf; that would
take most of the 10,223 hold buffers and the utilization with them.
