================================================
r08 Router tile, clock tree with -balance_levels
================================================

The placed tile of r05 (commit 070f294, 25,314 cells) was taken into the
clock tree stage with ``-balance_levels`` added to the builder's options,
to bring the ungated registers level with the gated branches. The builder
reported the option as obsolete:

::

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 49 delay buffers

The post-tree repair stalled at -107 ps and the run was stopped. A session
of its own on the same tree read the paths and the register arrivals:

::

   worst slack max -239.84
   register clock arrival 309.7 to 497.0 ps, mean 411.8 ps
   -239.8  north_in_vc[0] -> g_input[0]...g_slot[3].u_slot_gate.u_icg/ENA  (gating check)
    -82.1  east_in_flit[1] -> g_input[1].u_input_port.packet_lookahead[2][0]/D
    -67.8  cfg_idle_cycles[0] -> g_input[3]...u_sleep_controller.asleep/D
   -106.8  scan_en -> ...u_root_gate.u_icg/SE   (repair log)

Three causes were found. The slot gates' enables came from the flit's VC
and valid pins and were checked against the gate's own early clock. The
idle threshold went from its pin into the sleep decision. scan_en, which
is a constant in both sign-off modes, was timed at the core clock because
the flow leaves it free for hold repair.

Fixes: commit 5a41a43 clocks the free slot of each VC buffer and registers
IDLE_CYCLES in the tile; commit 1d389b5 makes scan_en's setup paths false
in the flow alone. The spread of register arrivals (187 ps) was left for
r10.

============================== ============
Figure                         r08 tree
============================== ============
Setup WNS, slow, before repair -239.8 ps
Register arrival, slow         309.7 to 497.0 ps
Delay buffers from the builder 49
============================== ============

Not run: routing and every later stage.
