# ============================================================================
# router_tile.flow.sdc  Merged functional and shift mode of the flow
# ============================================================================

# The flow times one mode where sign-off times two (router_tile.func.sdc
# and router_tile.shift.sdc). It takes the functional mode and differs in
# one point only, given below with its reason.
source $::env(CONSTRAINTS_DIR)/router_tile.func.sdc

# scan_en free
# Sign-off holds scan_en at 0 in func and times it as an input of the
# 10 ns scan clock in shift. The flow leaves it free, so that the shift
# paths (scan_in and each flop's Q to the next SI) get their hold repair in
# the same pass as the functional paths. Setup from scan_en exists only in
# shift, at the scan period, where sign-off checks it. Its hold paths stay
# timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
