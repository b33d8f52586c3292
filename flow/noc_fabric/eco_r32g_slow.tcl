# ============================================================================
# eco_r32g_slow.tcl  ECO settings: r32 round G, slow session
# ============================================================================
# The eight nets that missed slew in r31f's whole run cross tile column 0
# or tile r0_c1 and are routed 187 to 327 um round the tiles (DR-50). Each
# load gets a BUFx4 repeater at the midpoint of its net's routed path, from
# scripts/route_midpoints.py on r31f's database; points on a tile's edge
# (x = 129.1 to 129.5 um) are moved 1.2 um into the channel east of it
# (129.1 to 139.0 um), and the south strip's point 0.9 um off the tile row.
#   place7220/A   idle_cycles[30]  326.8 um, midpoint (104.04, 117.32)
#   wire15071/A   net16903         192.1 um, (129.47, 57.25)
#   output2860/A  net8040          202.7 um, (129.14, 171.60)
#   output2849/A  net8041          204.7 um, (129.39, 174.49)
#   output2838/A  net8042          207.2 um, (129.43, 177.69)
#   place7356/A   ever_on[182]     270.2 um, (76.69, 117.90)
#   wire15077/A   net16912         186.8 um, (187.81, 9.47)
#   output2863/A  net8039          207.3 um, (129.28, 173.24)
set ::env(ECO_BUFFER_LOADS) [join {
    place7220/A  104.0 117.3
    wire15071/A  130.6 57.3
    output2860/A 130.6 171.6
    output2849/A 130.6 174.5
    output2838/A 130.6 177.7
    place7356/A  76.7  117.9
    wire15077/A  187.8 8.6
    output2863/A 130.6 173.2
}]
