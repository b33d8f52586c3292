# ============================================================================
# floorplan.tcl  Router tile fences for clock gates and display stage
# ============================================================================

source $::env(FLOW_COMMON_DIR)/procs.tcl

set block [ord::get_db_block]
set side  [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

# Clock gates stay unfenced. The tree builder moves each gate to the middle
# of its registers and builds the branch from there, and a fence under the
# clock pin pulled the domain root gates back by up to 77 um when the tree
# was legalized, which spread the register arrivals over 170 ps (r10).

# ----------------------------------------------------------------------------
# Display stage
# ----------------------------------------------------------------------------
# The registers behind disp_out_* stand at the east edge in the northern
# third, so that the east tile of a row drives the die edge in time.
set display_registers {}
foreach term [$block getBTerms] {
    if {[string match disp_out_* [$term getName]]} {
        lappend display_registers [driving_register [$term getNet]]
    }
}
create_fence display_stage \
    [list [expr {$side - 6.0}] [expr {2.0 * $side / 3}] [expr {$side - 1.5}] [expr {$side - 1.5}]] \
    $display_registers

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The full-scan step swaps every flop for its SDFH twin here, ahead of the
# power grid, when SCAN_REPLACE_TCL names its script.
source_env_var_if_exists SCAN_REPLACE_TCL
