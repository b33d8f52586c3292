# ============================================================================
# write_views.tcl  Abstract and one-corner Liberty of a block
# ============================================================================

# One session serves one corner (CORNERS names it). With several corners
# loaded, every view would carry the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The view's constraints leave out the input drivers (::timing_view), since
# write_timing_model folds the clock port's driver into every arc.
set ::timing_view 1

# A routed source brings its clock tree and extracted parasitics, so the
# view's arcs carry the tree's insertion delay. One with a tree but no
# extraction has estimated wires, and a placed one has ideal clocks too.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $spef
} elseif {[string index $::env(ABSTRACT_SOURCE) 0] >= 4} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
} else {
    read_sdc $::env(FLOW_SDC_FILE)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)

# Mean clock arrival at the registers, which the top's tree must match at
# its own registers
set latency [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
foreach clock [all_clocks] {
    puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival $clock]]
}
close $latency
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
