=============================================
r07 Fabric top level with full scan, placed
=============================================

The top was placed with full scan around eight copies of the scanned tile of
r05 (92.07 um square), on a die of 421.98 x 214.04 um, without the
west-column fence of r06.

The first placement (RTL of commit 54c3f8b) missed by 68.9 ps, all of it on
one path:

::

   setup WNS   -68.9 ps, TNS    -153.4 ps, 4 failing endpoints
     -68.9   5  u_display_r0.link_up/QN -> disp1_out_valid
     -67.9   5  u_display_r0.link_up/QN -> disp0_out_valid

Synthesis had merged the two rows' link-status registers into one in the
west column, and it gated ``disp{r}_out_valid`` on the east edge, 400 um
away, within the 500 ps output budget. Commit 2739a43 gives each row a
second copy of the register for the east edge and keeps it from being
merged. The next placement:

::

   setup WNS   -35.5 ps, TNS    -154.5 ps, 11 failing endpoints
   hold  WNS    12.6 ps, TNS       0.0 ps, 0 failing endpoints
     -35.5  13  u_axi_slave/ar_address[2]/QN -> u_counters/read_value[31]/D
   pass  channels: 10 channels, widest 9.92 um
   pass  tile orientation: south row R0, north row MX
   pass  scan chains: 36 chains, wants 36

============================ ============== ==============
Figure                       54c3f8b        2739a43
============================ ============== ==============
Setup WNS, slow              -68.9 ps       -35.5 ps
Setup TNS, slow              -153.4 ps      -154.5 ps
Hold WNS, slow               +12.1 ps       +12.6 ps
Cells of the top's own       33,996         33,953
SLVT share                   11.5%          11.2%
============================ ============== ==============

The worst path is now the counter read select, a 56-way choice of 32-bit
counters that the placer has spread along the channels (picture
``pictures/noc_fabric_placed.png``). It is within the 45 ps allowed at
placement. The counters' place is open: they belong in the west column,
where r06 failed to legalize them.
