# ============================================================================
# post_cts.tcl  Tree balance, port budgets, then timing repair
# ============================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source_env_var_if_exists CLOCK_BALANCE_TCL
source_env_var_if_exists SCAN_RESTITCH_TCL

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only measure once the tree exists and is balanced.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

if {[env_var_equals CTS_REPAIR_SETUP_ONLY 1]} {
    repair_timing_helper -setup
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
