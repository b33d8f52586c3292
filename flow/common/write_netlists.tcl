# ============================================================================
# write_netlists.tcl  Hand-off netlists and constraints of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(HANDOFF_BLOCK_DIR)
set mode $::env(HANDOFF_MODE)

# Netlists, once
if {$mode eq "func"} {
    write_verilog $::env(HANDOFF_BLOCK_DIR)/$::env(DESIGN_NAME).v

    # Taps, fillers and decaps carry no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller] || [$master isEndCap] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    if {![llength $physical]} {
        utl::error FLW 984 "No physical-only masters found."
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_BLOCK_DIR)/$::env(DESIGN_NAME).logic.v
}

# The mode's constraints as timed on the final layout, one mode a session:
# the port delays that the mode files take from the mean clock arrival
# come out as numbers, so the written file needs no helper of this flow
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_BLOCK_DIR)/$::env(DESIGN_NAME).$mode.sdc
