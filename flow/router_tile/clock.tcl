# ============================================================================
# clock.tcl  Router tile clock tree options
# ============================================================================

# Tree options
# The tree starts at the north-edge clock pin. The builder gives the clock
# gates a tree of their own, builds one behind each gate and delays the
# ungated registers' tree towards the gated branches, one and two gates
# deep. Leaves that still arrive early are delayed after the tree is built
# (balance_clock.tcl).
set ::env(CTS_ARGS) [list \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets]
