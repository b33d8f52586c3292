# ============================================================================
# clock.tcl  Fabric clock tree options
# ============================================================================

# Tree options
# The clock enters on the west edge at mid-height. All eight tile clock pins
# face the central channel, so the tree runs along that channel. Each tile
# is a sink of its own. The builder gives the top's clock gates (AXI clock,
# retiming and counters) a tree of their own, beside the free registers.
set ::env(CTS_ARGS) [list \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -macro_clustering_size        1 \
    -repair_clock_nets]
