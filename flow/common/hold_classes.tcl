# ============================================================================
# hold_classes.tcl  Hold buffers counted by the path they delay
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# What starts the path: the first driver ahead of the chain of buffers
proc start_of {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return none }
        if {[string match *dbBTerm* $driver]} { return port }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} { return tile }
        if {![is_buffer $source]} { return top }
        set net [input_net $source]
    }
    return none
}

# What ends it: the sinks behind the chain of buffers
proc ends_of {inst} {
    set ends {}
    set pending [list [output_net $inst]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { lappend ends port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[[$sink getMaster] isBlock]} {
                lappend ends [expr {[string match scan_in* [[$iterm getMTerm] getName]] ? "scan" : "tile"}]
            } elseif {[is_buffer $sink]} {
                lappend pending [output_net $sink]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend ends scan
            } else {
                lappend ends top
            }
        }
    }
    return [lsort -unique $ends]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    incr total
    set start [start_of $inst]
    set ends [ends_of $inst]
    if {"scan" in $ends} {
        set class scan
    } elseif {$start eq "port"} {
        set class "input port"
    } elseif {$start eq "top" && $ends eq "tile"} {
        set class "top to tile"
    } elseif {$start eq "tile" && $ends eq "top"} {
        set class "tile to top"
    } elseif {$start eq "tile" && $ends eq "tile"} {
        set class "tile to tile"
    } elseif {$start eq "top" && $ends eq "top"} {
        set class "top"
    } else {
        set class "other ($start to [join $ends /])"
    }
    dict incr counts $class
}
if {$total == 0} {
    utl::error FLW 950 "No hold buffer (hold*) in $::env(HOLD_DB)."
}
puts [format "hold buffers in %s: %d" $::env(HOLD_DB) $total]
foreach class [lsort [dict keys $counts]] {
    puts [format "  %-28s %6d  %5.1f%%" $class [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / $total}]]
}
