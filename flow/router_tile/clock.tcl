# ============================================================================
# clock.tcl  Router tile clock tree options
# ============================================================================

# Tree options
# The tree starts at the north-edge clock pin, whose first loads are the
# domain root gates fenced beside it. The builder gives the clock gates a
# tree of their own and builds one behind each gate, delaying the ungated
# registers' tree towards the gated branches, one and two gates deep.
set ::env(CTS_ARGS) [list \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets]
