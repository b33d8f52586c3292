# ============================================================================
# report_timing.tcl  Slack, worst paths and Vt mix of a placed block
# ============================================================================

# One session serves one corner (CORNERS names it), with the functional
# constraints as sign-off reads them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/timing_$::env(REPORT_STAGE)_$::env(CORNERS).rpt
set report [open $report_file w]

# Slack
puts $report "corner $::env(CORNERS), stage $::env(REPORT_STAGE)"
foreach {check side} {setup max hold min} {
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
    puts $report [format "%-5s WNS %7.1f ps, TNS %9.1f ps, %d failing endpoints" $check \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $failing]
}

# Worst paths with their logic depth (cells between the launch and capture
# registers, buffers and inverters included)
puts $report "\nslack    levels  startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
    set instances {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {[lsearch -exact $instances $instance] < 0} {
            lappend instances $instance
        }
    }
    set levels [expr {max(0, [llength $instances] - 2)}]
    puts $report [format "%7.1f  %6d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}

# Threshold-voltage mix of the standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $report ""
dict for {flavour count} $counts {
    puts $report [format "%-4s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report ""
report_design_area
close $report
puts [exec cat $report_file]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
