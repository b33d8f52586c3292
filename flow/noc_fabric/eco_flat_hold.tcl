# ============================================================================
# eco_flat_hold.tcl  ECO settings: hold delay on inputs that flat timing reads
#                    close to zero
# ============================================================================
# Sign-off times the top with each tile as its timing view. Flat timing
# (scripts/flat_timing.tcl) times the same layout through the tiles'
# netlists and extraction, and on r36 it missed hold at the fast corner
# where sign-off passed, in both modes alike:
# - AXI inputs: axi_rready into rvalid_held -11.3 ps, axi_awaddr[6] into
#   clear_request -6.8 ps, and 33 more AXI ports under 5 ps. Their budgets
#   count from u_axi_slave/ar_address[11], which the tree builder's copy of
#   the AXI gate clocks (clone_1_u_axi_clock_gate); most AXI registers sit
#   behind the original gate, up to 65 ps later. The clock paths of the two
#   part at clkbuf_0_clk, so the reconvergence credit is 13.8 ps. Sign-off's
#   session credits the common path through the original gate instead (over
#   60 ps) and passes these paths by 15 ps and more.
# - Tile to tile: u_tile_r*_c2's west flits into u_tile_r*_c1, -0.4 ps on
#   flit 18, and under 5 ps on eight more flits in row 1 and nine in row
#   0. Column 1 is clocked about 50 ps after column 2, and flat timing
#   derates and credits the clock paths inside both tiles, which the views
#   fold into their arcs.
# - Local and display inputs: loc4 into u_local_r1_c0 (down to 1.0 ps),
#   loc1_in_flit[6] and disp0_in_data[57].
# Each entry is a load pin, x and y in um: one hold buffer before the first
# load of each input port, or of each tile input net, with a path of under
# 5 ps (ECO_HOLD_MARGIN) of flat hold slack at the fast corner, every path
# into each endpoint counted (axi_awaddr[2] and [5] reach clear_request
# beside axi_awaddr[6], whose path is the worst there), placed beside
# that load or in the 9.9 um channel between the columns (x = 243). Every
# path from these inputs had 173 ps or more of setup slack at the slow
# corner (flat, func). The fast session (make eco-flat-hold-noc_fabric)
# inserts them ahead of its hold repair. Names and places are those of r36's
# final database (the first ECO round of make signoff-top).
set ::env(ECO_NET_BUFFER_CELL) HB2xp67_ASAP7_75t_R
set ::env(ECO_BUFFER_LOADS) [join {
    {hold10988/A                     1.188   49.680}
    {input1035/A                     1.512   18.630}
    {input1030/A                     1.296   22.950}
    {hold9368/A                      1.188  119.340}
    {u_tile_r1_c1/east_in_flit[18]  243.000  198.816}
    {hold10932/A                     1.998   21.870}
    {u_tile_r0_c1/east_in_flit[18]  243.000   29.280}
    {hold9346/A                      1.188   66.690}
    {hold10948/A                     1.188   22.680}
    {input1069/A                     1.296  112.860}
    {input1033/A                     1.512   17.280}
    {hold10964/A                    40.716  226.530}
    {hold10903/A                     1.620   21.060}
    {hold9691/A                      1.188   63.180}
    {hold9119/A                    118.314  225.720}
    {hold12360/A                    60.210  226.530}
    {hold9573/A                      1.188   62.370}
    {hold9508/A                      1.188   63.720}
    {hold9555/A                      1.188   68.850}
    {u_tile_r0_c1/east_in_flit[52]  243.000   55.392}
    {u_tile_r1_c1/east_in_flit[52]  243.000  172.704}
    {u_tile_r0_c1/east_in_flit[48]  243.000   52.320}
    {hold10897/A                    42.498  226.530}
    {hold10956/A                     1.188   26.460}
    {hold9743/A                      1.188   64.260}
    {hold10940/A                    41.472  226.530}
    {input1032/A                     2.916   16.740}
    {u_tile_r1_c1/east_in_flit[48]  243.000  175.776}
    {hold9205/A                      1.188  106.920}
    {hold11813/A                     3.402   88.020}
    {hold9446/A                      1.998  105.030}
    {hold10943/A                     1.404    9.990}
    {hold9429/A                      1.188   69.660}
    {u_tile_r1_c1/east_in_flit[47]  243.000  176.544}
    {hold9246/A                      1.566   65.880}
    {u_tile_r0_c1/east_in_flit[47]  243.000   51.552}
    {u_tile_r0_c1/east_in_flit[53]  243.000   56.160}
    {u_tile_r1_c1/east_in_flit[53]  243.000  171.936}
    {hold9313/A                      1.188   68.040}
    {u_tile_r0_c1/east_in_flit[49]  243.000   53.088}
    {hold9700/A                      1.188  108.270}
    {u_tile_r0_c1/east_in_flit[57]  243.000   59.232}
    {u_tile_r1_c1/east_in_flit[49]  243.000  175.008}
    {hold10946/A                     1.188   10.800}
    {u_tile_r0_c1/east_in_flit[56]  243.000   58.464}
    {u_tile_r1_c1/east_in_flit[57]  243.000  168.864}
    {hold9385/A                      1.188   73.440}
    {u_tile_r1_c1/east_in_flit[56]  243.000  169.632}
    {hold9472/A                      1.188   72.630}
    {hold9130/A                      1.944  103.680}
    {hold10329/A                     1.188   57.780}
    {hold9414/A                      1.458   72.360}
    {u_tile_r0_c1/east_in_flit[50]  243.000   53.856}
    {u_tile_r1_c1/east_in_flit[50]  243.000  174.240}
    {hold10960/A                     1.188    5.130}
    {wire4363/A                     19.440   30.510}
    {hold13339/A                   154.548    1.620}
    {u_tile_r0_c1/east_in_flit[29]  243.000   37.728}
    {hold9103/A                      1.620  108.810}
    {input1031/A                     1.512   15.660}
    {input1034/A                     1.350   18.360}
}]
