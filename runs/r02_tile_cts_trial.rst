=====================================
r02 Router tile, clock tree trial
=====================================

Two clock-tree trials were run on the placed tile to see what the gated
branches cost the enable paths.

The first, on the RTL of commit 1ae8aa0, missed setup by 206 ps at the
enable of the port control gate ``g_control[3]``, whose enable then came
from pins (arrivals and wake lines). Commit dc2cec5 took every pin term out
of the control and bypass gate enables. The second trial, on the RTL of
commit bd94f23, placed at -0.8 ps and then read:

::

   corner slow, stage 4_cts
   setup WNS   -81.4 ps, TNS   -6086.7 ps, 220 failing endpoints
   hold  WNS     8.0 ps, TNS       0.0 ps, 0 failing endpoints
     -81.4   4  rst_n -> g_input[1]...g_vc[1].u_sleep_controller.u_root_gate.u_icg/ENA
     -76.4  12  east_in_route[2] -> g_output[4].u_output_port.out_wake[1]/D
     -69.2   7  rst_n -> g_control[4].u_control_gate.u_icg/ENA

The enables from registers now had 232.7 ps to spare. The failures were the
reset pin into every gate enable (50 of 116 gates), and input pins into
ungated registers clocked before the mean arrival. A root gate is clocked
three buffers from the clock pin (109.7 ps), while the input budget counts
from the mean register arrival (415.8 ps), so a pin can reach a root gate's
enable only within about 53 ps.

============================= ================ ================
Figure                        first trial      second trial
============================= ================ ================
Setup WNS, slow               -206 ps          -81.4 ps
Worst enable from a register  -206 ps          +232.7 ps
Hold WNS, slow / fast         not recorded     +8.0 / +5.4 ps
Register clock arrival, slow  up to 448 ps     292.8 to 456.7 ps
Cells after repair            not recorded     28,515
============================= ================ ================

Fix, commit 070f294: the gate enables take ``rst_n``, GATE_EN and EVER_ON
from copies registered inside the tile. Still open: the input pins into
early-clocked registers (``out_wake``, idle counters), about 76 ps, which
the tree's 164 ps spread of register arrivals causes. They are left for the
first full pass, where the tree is balanced against the port registers.
