# ============================================================================
# hold_repair.tcl  Hold repair with the fast corner alone
# ============================================================================
# With the slow and fast corners in one session, the divided AXI clock
# takes the slow corner's latency up to its divider at the fast corner
# too. The flow then sees hold misses that sign-off, one corner at a time,
# does not: -293 ps against -98 ps with the fast corner alone, and hold
# repair stopped at 7,476 buffers with RSZ-0060 (r18). The tree stage of
# the top therefore repairs setup alone, and this stage, run with
# CORNERS = fast, repairs hold on its result. It reads 4_1_cts.odb and
# writes 4_2_hold.odb, and 4_cts.odb, which global routing reads, as its
# copy. Slow-corner setup is not seen here: the hold buffers on the input
# ports cost the local inputs up to 100 ps of their slow-corner slack.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORNERS) ne "fast"} {
    utl::error FLW 960 "Hold repair runs with CORNERS = fast alone, not '$::env(CORNERS)'."
}
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_2_hold.odb
file copy -force $::env(RESULTS_DIR)/4_2_hold.odb $::env(RESULTS_DIR)/4_cts.odb
