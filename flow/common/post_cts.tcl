# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only measure once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
