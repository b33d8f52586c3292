# ============================================================================
# report_timing.tcl  Slack, worst paths and Vt mix of a placed block
# ============================================================================

# One session serves one corner (CORNERS names it), with the functional
# constraints as sign-off reads them. From the clock tree stage on, the
# clocks propagate and the port budgets count from the built tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set tree_built [expr {[string index $::env(REPORT_STAGE) 0] >= 4}]
set ::clock_tree_built $tree_built
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).func.sdc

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
puts $report [format "%d instances, %d standard cells" [llength [[ord::get_db_block] getInsts]] $total]

# Clock tree
# Insertion delay and spread at the register clock pins, and the enables of
# the clock gates, which are timed against the gates' early clock
if {$tree_built} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            lappend arrivals {*}[dict values $corners]
        }
    }
    puts $report [format "\nregister clock arrival: min %.1f ps, mean %.1f ps, max %.1f ps over %d pins" \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [mean_clock_arrival core_clk] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]] [llength $arrivals]]

    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
    puts $report "\nclock-gate enables ([llength $enables] gates)"
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -to $enables -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set failing 0
        foreach path_end $paths {
            if {[$path_end slack] < 0} { incr failing }
        }
        puts $report [format "%-5s worst %7.1f ps, %d failing" $check [sta::time_sta_ui [[lindex $paths 0] slack]] $failing]
        if {$side eq "max"} {
            foreach path_end [lrange $paths 0 9] {
                puts $report [format "%7.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
                    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
            }
        }
    }
}
# Port paths
# Worst setup slack from the inputs and to the outputs, and the clock
# arrivals of the registers that the ports reach, against the mean arrival
puts $report "\nport paths"
foreach {label option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    set paths [find_timing_paths -path_delay max $option $ports -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $paths {
        puts $report [format "%-7s %7.1f  %s -> %s" $label [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
}
if {$tree_built} {
    set port_registers [concat \
        [all_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [all_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_names [dict create]
    foreach instance $port_registers {
        dict set port_names [get_full_name $instance] 1
    }
    set mean [mean_clock_arrival core_clk]
    set offsets {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {![dict exists $port_names [get_full_name [$pin instance]]]} continue
            foreach seconds [dict values $corners] {
                lappend offsets [expr {[sta::time_sta_ui $seconds] - $mean}]
            }
        }
    }
    if {[llength $offsets]} {
        puts $report [format "port registers: %d, clock arrival %.1f to %.1f ps from the mean" \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

close $report
puts [exec cat $report_file]
report_design_area
report_checks -path_delay max -fields {slew cap fanout} -digits 1
if {$tree_built} {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_checks -path_delay max -to $enables -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -digits 1 -format full_clock_expanded
}
