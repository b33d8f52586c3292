# ============================================================================
# clock_probe.tcl  Clock arrivals and slack of the top, one parasitic model
# ============================================================================
# A measurement for judging the top's clock balance before detailed
# routing, not a check: it prints the mean clock arrival at the eight tile
# pins and the spread of the top's own registers, with placement estimates
# and, for a globally routed database (PROBE_GRT = 1), with the global
# router's parasitics, then the worst slack and total negative slack of the
# second model. One corner a session (CORNERS): 'make probe-noc_fabric'.
# With PROBE_SPEF_DIR (an extraction by sign-off's parasitics check), a
# third model reads its SPEF, and each model prints the mean arrival of
# each register group (strips, sidebands, each router's counters, the AXI
# slave, the display inputs and the rest).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set corner $::env(CORNERS)

proc probe_group {name} {
    if {[regexp {^u_local_r(\d)_c(\d)} $name -> row column]} { return "strip_[expr {4 * $row + $column}]" }
    if {[regexp {^gen_sideband\[(\d)\]} $name -> k]} { return "sideband_$k" }
    if {[regexp {^u_counters/gen_router\[(\d)\]} $name -> k]} { return "counters_$k" }
    if {[regexp {^u_counters} $name]} { return "counters" }
    if {[regexp {^u_axi_slave} $name]} { return "axi_slave" }
    if {[regexp {^u_display} $name]} { return "display" }
    return "other"
}

proc probe {model} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [get_pins u_tile_*/clk] {
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $::corner]]
        set total [expr {$total + $arrival}]
        incr count
        puts [format "clock probe %s %s: %-14s %.1f ps" $::corner $model [get_full_name $pin] $arrival]
    }
    if {$count != 8} {
        utl::error FLW 970 "$count tile clock pins, 8 expected."
    }
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "core_clk"} continue
        dict for {pin corners} $pins {
            lappend arrivals [sta::time_sta_ui [dict get $corners $::corner]]
        }
    }
    set arrivals [lsort -real $arrivals]
    set groups [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "core_clk"} continue
        dict for {pin corners} $pins {
            dict lappend groups [probe_group [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $::corner]]
        }
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts [format "clock probe %s %s: %-14s %5d registers, %.1f to %.1f ps, mean %.1f ps" $::corner $model $group \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock probe %s %s: tile pins mean %.1f ps; top registers %d, %.1f to %.1f ps, mean %.1f ps" \
        $::corner $model [expr {$total / $count}] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
probe placement
if {[env_var_equals PROBE_GRT 1]} {
    estimate_parasitics -global_routing
    probe global_routing
}
if {[info exists ::env(PROBE_SPEF_DIR)] && $::env(PROBE_SPEF_DIR) ne ""} {
    set spef $::env(PROBE_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
    if {![file exists $spef]} {
        utl::error FLW 969 "No extraction $spef."
    }
    read_spef $spef
    probe extracted
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
