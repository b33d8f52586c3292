# ============================================================================
# procs.tcl  Shared floorplan and ECO procedures
# ============================================================================

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_centre_x {term} {
    return [microns [[$term getBBox] xCenter]]
}

# The register behind a net, through any inverters and buffers on the way
proc driving_register {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set instance [$driver getInst]
        if {[[$instance getMaster] isSequential]} {
            return $instance
        }
        set inputs {}
        foreach iterm [$instance getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 910 "No register drives [$net getName] through single-input cells."
}

# A placement fence, snapped to the site and row grid. An exclusive one
# keeps every other cell out; an inclusive one only keeps its own cells in.
proc create_fence {name box instances {type EXCLUSIVE}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set row    [lindex [$block getRows] 0]
    set site   [$row getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set origin [$row getOrigin]
    set base_x [lindex $origin 0]
    set base_y [lindex $origin 1]

    lassign $box left bottom right top
    set left   [expr {$base_x + int(ceil((round($left * $dbu) - $base_x) / double($step_x))) * $step_x}]
    set right  [expr {$base_x + int(floor((round($right * $dbu) - $base_x) / double($step_x))) * $step_x}]
    set bottom [expr {$base_y + int(ceil((round($bottom * $dbu) - $base_y) / double($step_y))) * $step_y}]
    set top    [expr {$base_y + int(floor((round($top * $dbu) - $base_y) / double($step_y))) * $step_y}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach instance $instances {
        $group addInst $instance
    }
    utl::info FLW 911 "Fence $name holds [llength $instances] instances in\
        [microns [expr {$right - $left}]] x [microns [expr {$top - $bottom}]] um."
}

# One timing ECO round on a routed block, against sign-off's parasitics.
# Only the nets of new, moved or resized cells are routed again.
proc eco_round {parasitics_dir} {
    set block [ord::get_db_block]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics_dir/$corner.spef
    }
    set before [dict create]
    foreach instance [$block getInsts] {
        dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing_helper
    detailed_placement

    set rerouted 0
    foreach instance [$block getInsts] {
        set now [list [$instance getLocation] [[$instance getMaster] getName]]
        set name [$instance getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    utl::info FLW 912 "ECO routes $rerouted nets again."

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
}
