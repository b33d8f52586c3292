# ============================================================================
# eco.tcl  Router tile timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON_DIR)/procs.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Constraints on the built tree. The written 6_final.sdc is not read: its
# input delays carry reference pins, which OpenSTA can't replace.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ECO_PARASITICS_DIR holds sign-off's extraction, one CORNER.spef a corner
eco_round $::env(ECO_PARASITICS_DIR)
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_eco.odb
