# ============================================================================
# post_place.tcl  Setup repair on the detailed placement
# ============================================================================

# The stock place stage repairs slew, capacitance and fanout only. Setup is
# repaired here on the placed wires, so that the tree starts from a placed
# netlist that meets setup. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
