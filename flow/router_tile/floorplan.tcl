# ============================================================================
# floorplan.tcl  Router tile fences for clock gates and display stage
# ============================================================================

source $::env(FLOW_COMMON_DIR)/procs.tcl

set block [ord::get_db_block]
set side  [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------
# The domain root gates (the sleep controllers' u_root_gate) stand under the
# clock pin, so each gated branch starts at the tree's root. The port
# control, bypass and display gates, also clocked from clk, stay with their
# logic, since their enables come from the port pins.
set root_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set instance [$iterm getInst]
    if {[string match ICG* [[$instance getMaster] getName]] && [string match *u_root_gate* [$instance getName]]} {
        lappend root_gates $instance
    }
}
set clock_x [pin_centre_x [$block findBTerm clk]]
create_fence root_gates \
    [list [expr {$clock_x - 6.0}] [expr {$side - 6.0}] [expr {$clock_x + 6.0}] [expr {$side - 1.5}]] \
    $root_gates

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
