# ============================================================================
# pdn_sparse_m8.tcl  Sparse M8 mesh, a bad input for grid_whatif.tcl
# ============================================================================
# The committed grid with M8 straps of 1.2 um every 25 um in place of 2 um
# every 12.5 um. On CI's floorplan the what-if drops 2.45% of VDD and 2.31%
# of VSS at 1.25 times full load: over the 2.375% budget, under 2.5%.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name fabric -voltage_domains CORE
add_pdn_stripe -grid fabric -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid fabric -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid fabric -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid fabric -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid fabric -layer M8 -width 1.2   -spacing 11.3  -pitch 25.0 -offset 6.25
add_pdn_stripe -grid fabric -layer M9 -width 2.0   -spacing 23.0  -pitch 50.0 -offset 12.5

# Vias
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid fabric -layers {M7 M8}
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells router_tile -voltage_domains CORE \
    -orient {R0 MX} -halo {0.9 0.9 0.9 0.9}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
