# ============================================================================
# hold_repair.tcl  Hold repair after the top's tree, in a session of its own
# ============================================================================
# The tree stage of the top repairs setup alone; this stage repairs hold on
# its result, reads 4_1_cts.odb and writes 4_2_hold.odb, and 4_cts.odb,
# which global routing reads, as its copy.
#
# With the slow and fast corners in one session, the divided AXI clock
# takes the slow corner's latency up to its divider at the fast corner
# too, so the session sees hold misses on the AXI paths that sign-off, one
# corner at a time, does not (-293 ps against -98 ps in r18), and repairs
# them with buffers that the AXI paths' slack affords. The stage ran with
# the fast corner alone from r18 to r23, which left the slow corner's
# setup unseen: its buffers on the local inputs cost them up to 100 ps of
# slow-corner slack (r21), and slow-corner hold stood at -5.48 ps. With
# both corners, on the tree of r23's trial d and judged one corner at a
# time with placement estimates: 8,736 buffers against 7,540, hold +6.14
# ps fast and +13.82 ps slow against +9.98 and -5.48, setup TNS -501.7 ps
# against -520.5. HOLD_MAX_BUFFER_PERCENT leaves room for the AXI paths'
# extra buffers (the resizer's 20% stopped r18 at 7,476 with RSZ-0060).
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] < 2} {
    utl::error FLW 960 "Hold repair runs with the slow and fast corners, not '$::env(CORNERS)'."
}
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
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
