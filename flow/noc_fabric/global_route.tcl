# ============================================================================
# global_route.tcl  Incremental global routes allow the known congestion
# ============================================================================

# The first global route allows congestion (GLOBAL_ROUTE_ARGS): gcells of
# capacity 0 along the tiles' abstract edges, which the detailed router
# reaches from the halo. The flow's later incremental routes stop on the
# same gcells (GRT-0116 after 45 minutes of routing in r25), so each
# -end_incremental call gets -allow_congestion too, and fails only where
# its congestion report lists more gcells than the first route's.
proc congested_gcells {report} {
    if {![file exists $report]} { return 0 }
    set stream [open $report]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}

# The layers and adjustments of global routing (GRT_LAYERS_TCL), set here
# rather than at the floorplan, so that placement keeps the platform's
if {[info exists ::env(GRT_LAYERS_TCL)] && $::env(GRT_LAYERS_TCL) ne ""} {
    source $::env(GRT_LAYERS_TCL)
}

# grt_layers.tcl hands the router M8 without capacity, so that M7 keeps its
# tracks over the tiles. A guide on M8 would take a signal onto a power
# layer: each global route fails on one.
proc guides_above_top_layer {} {
    set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > $top} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        set incremental [expr {"-end_incremental" in $args}]
        if {$incremental && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::flow_global_route {*}$args]
        if {"-start_incremental" ni $args} {
            set above [guides_above_top_layer]
            if {[llength $above]} {
                utl::error FLW 931 "[llength $above] nets have global routes above $::env(MAX_ROUTING_LAYER), such as [lrange $above 0 2]."
            }
            utl::info FLW 932 "No global route above $::env(MAX_ROUTING_LAYER)."
        }
        set index [lsearch -exact $args -congestion_report_file]
        if {$incremental && $index >= 0} {
            set first [congested_gcells $::global_route_congestion_report]
            set now [congested_gcells [lindex $args [expr {$index + 1}]]]
            utl::info FLW 947 "Incremental global route: $now congested gcells, $first after the first route."
            if {$now > $first} {
                utl::error FLW 948 "The incremental global route added congestion: $now gcells against $first."
            }
        }
    }
}
