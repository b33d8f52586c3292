=================================
r01 Router tile, first placement
=================================

The first full-size tile (RTL of commit 1ae8aa0, D = 4, no scan) was
synthesized with LVT, RVT and SLVT cells and placed in a square core of
83.97 um, sized from the synthesized area (3,804 um2) at 54%.

Detailed placement left 13 endpoints short, the worst a local input pin into
a sleep bit. The post-placement setup repair cleared all but a few
picoseconds.

::

   detailed place report_wns
   wns max -62.47
   setup WNS    -0.5 ps, TNS      -3.9 ps, 13 failing endpoints
     -3.0  11  local_in_valid -> g_input[4]...g_vc[1].u_sleep_controller.asleep/D
     -1.6   8  north_in_wake[1] -> g_control[0].u_control_gate.u_icg/ENA

=========================== =============== ===============
Figure                      detailed place  after repair
=========================== =============== ===============
Setup WNS, slow             -84 ps          -0.5 ps
Setup TNS, slow             not recorded    -3.9 ps
Hold WNS, slow              not recorded    +24.5 ps
Cells                       24,658          24,658
Utilization                 55.4%           55.4%
SLVT share                  10.9%           10.9%
=========================== =============== ===============

The worst paths run from tile pins, which arrive at half the period, into
sleep bits and clock-gate enables. Those paths were still met here with
ideal clocks, but the gate enables were expected to lose the tree's
insertion delay, so the clock tree was tried next (r02).
