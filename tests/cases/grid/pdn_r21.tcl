# ============================================================================
# pdn_r21.tcl  The top's grid of r21, a bad input for grid_whatif.tcl
# ============================================================================
# M8 and M9 straps of 1.6 um every 50 um and a tile halo of 1.08 um: on
# CI's floorplan the what-if drops 6.97% of VDD, over its 2.375% budget.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own cells in the west column, the
# strips and the channels, and stop at the tiles. M7 straps run over the
# tiles too. M8 and M9 form the mesh under the bumps, whose rails stand
# 50 um apart with VSS offset by 25 um.
define_pdn_grid -name fabric -voltage_domains CORE
add_pdn_stripe -grid fabric -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid fabric -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid fabric -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid fabric -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid fabric -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 12.5
add_pdn_stripe -grid fabric -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 12.5

# Vias
# V6 and V8 arrays get an explicit cut pitch: pdngen's default cut spacing
# breaks the deck's via spacing rules on those layers.
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid fabric -layers {M7 M8}
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile's M6 supply pins take vias from the M7 straps that cross it
define_pdn_grid -name tiles -macro -cells router_tile -voltage_domains CORE \
    -orient {R0 MX} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
