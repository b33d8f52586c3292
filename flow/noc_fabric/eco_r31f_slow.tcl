# ============================================================================
# eco_r31f_slow.tcl  ECO settings: r31 round F, slow session
# ============================================================================
# The eight nets that missed slew after round D each cross tile column 0
# (five from the central channel to the north strip at x = 87 um, two from
# the west column to strips 4 and 5, one from the south strip to the
# channel), routed 158 to 325 um round the tiles while M7 over the tiles
# had no capacity for the global router (DR-50). Each load is moved off
# and back onto its net, so that the incremental global route takes the
# net up again under grt_layers.tcl, and the net's wires come off.
set loads {
    place7220  A {idle_cycles\[30\]}
    output2860 A net8040
    output2849 A net8041
    output2838 A net8042
    wire15071  A net16903
    place7356  A {ever_on\[182\]}
    place7927  A net7926
    output2863 A net8039
}
set ::env(ECO_RECONNECT) [join $loads]
set ::env(ECO_UNROUTE_NETS) [join [lmap {inst pin net} $loads { set net }]]
