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

# Buffers added by placement and repair join the supplies now, not only at
# the final stage
global_connect
estimate_parasitics -placement
report_worst_slack -max
