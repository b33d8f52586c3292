# ============================================================================
# clock_trim.tcl  Shorten late clock delay chains after routing
# ============================================================================

# The delay chains of the tree stage are sized on placement estimates, and
# some register groups come out late once routed. A chain loses stages
# while its registers stay late on average by at least half a stage, and
# none would come more than CLOCK_TRIM_EARLY_PS before its target. A
# strip's registers aim at their own tile's registers (pin arrival plus
# the tile's insertion delay), the rest at the tiles' mean. Chains that
# reach a tile pin, the trunk and the root chain stay. A chain also keeps
# its stages while any of its registers would be left with negative setup
# slack at its data pins (less CLOCK_TRIM_SETUP_MARGIN_PS), counting back
# the hold buffers on those paths, since an earlier clock takes its cut
# from each path that it captures (r29: the
# step registers of routers 4 to 7 lost a stage aimed at the tiles' mean,
# and their data from the strips' event registers missed by 33 ps).

# A stage is taken out in the database (remove_buffer), and its input net
# loses its wire for the incremental global route. The resizer's
# remove_buffers merges the two nets' global routes instead, and that stops
# with GRT-0703 where the stage's pin is not at a segment end.

namespace eval clock_trim {
    variable corner
    variable target
    variable tile_target
}

proc clock_trim::arrival {pin} {
    variable corner
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals core_clk $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

proc clock_trim::remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
        utl::error FLW 967 "[$inst getName] drives a port and stays."
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
}

proc clock_trim::stage_arrival {stage pin_name} {
    set pin [get_pins -quiet [$stage getName]/$pin_name]
    if {[llength $pin] != 1} {
        utl::error FLW 965 "No timing pin [$stage getName]/$pin_name."
    }
    return [arrival $pin]
}

# Slow-corner delay of the hold buffers on the worst setup path into a pin.
# An earlier capture clock needs that much less hold delay, and the round's
# unhold step takes out what the fast corner no longer needs, so this much
# setup comes back.
proc clock_trim::hold_credit {pin} {
    set credit 0.0
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        foreach point [[$path_end path] pins] {
            set instance [$point instance]
            if {$instance eq "NULL" || $instance eq ""} continue
            if {![regexp {(^|/)hold\d+$} [get_full_name $instance]] || [get_property $point direction] ne "output"} continue
            set delay 0.0
            foreach edge [get_timing_edges -from [get_pins -of_objects $instance -filter "direction == input"] -to $point] {
                foreach property {delay_max_rise delay_max_fall} {
                    set delay [expr {max($delay, [get_property $edge $property])}]
                }
            }
            set credit [expr {$credit + $delay}]
        }
    }
    return $credit
}

proc clock_trim::is_chain_stage {inst} {
    set name [$inst getName]
    if {![regexp {(^|/)clock_(gate_|strip_)?delay} $name]} { return 0 }
    if {[regexp {clock_root_delay|clock_trunk} $name]} { return 0 }
    return [string match BUF* [[$inst getMaster] getName]]
}

# The registers' clock pins below a net, through buffers, inverters and
# clock gates; a tile pin below makes the result "macro"
proc clock_trim::registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return macro }
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $master_name] && $pin eq "CLK"} {
            set below [registers_below [[$inst findITerm GCLK] getNet]]
            if {$below eq "macro"} { return macro }
            lappend found {*}$below
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set below [registers_below [$output getNet]]
            if {$below eq "macro"} { return macro }
            lappend found {*}$below
        } elseif {$pin eq "CLK"} {
            lappend found $iterm
        }
    }
    return $found
}

proc clock_trim::register_target {iterm} {
    variable target
    variable tile_target
    set name [[$iterm getInst] getName]
    if {[regexp {^u_local_r(\d)_c(\d)[./]} $name -> row column]} {
        return [dict get $tile_target [expr {4 * $row + $column}]]
    }
    if {[regexp {^gen_sideband\\?\[(\d)\\?\]} $name -> k] || [regexp {^tile_rst_n\\?\[(\d)\\?\]} $name -> k]} {
        return [dict get $tile_target $k]
    }
    return $target
}

proc clock_trim::run {} {
    variable corner
    variable target
    variable tile_target
    variable register_arrival
    variable register_slack
    set block [ord::get_db_block]
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} {
        utl::error FLW 966 "clock_trim needs one corner loaded, not '$corner'."
    }
    set early [expr {[info exists ::env(CLOCK_TRIM_EARLY_PS)] ? $::env(CLOCK_TRIM_EARLY_PS) : 25.0}]
    source /opt/signoff/sdc.tcl
    sta::worst_slack_cmd max

    # Register clock pins and their arrivals, by database pin
    variable register_arrival [dict create]
    # and the worst setup (and recovery) slack at each register's other
    # inputs, in ps
    variable register_slack [dict create]
    set margin [expr {[info exists ::env(CLOCK_TRIM_SETUP_MARGIN_PS)] ? $::env(CLOCK_TRIM_SETUP_MARGIN_PS) : 0.0}]
    # Only paths this tight can stop a trim, so only they are traced
    set credit_below 200.0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "core_clk"} continue
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            dict set register_arrival $iterm [sta::time_sta_ui [dict get $corners $corner]]
            foreach data [get_pins -of_objects [$pin instance]] {
                if {$data eq $pin || [get_property $data direction] ne "input"} continue
                set slack [get_property $data slack_max]
                if {$slack eq "INF" || $slack eq ""} continue
                if {$slack < $credit_below} {
                    set slack [expr {$slack + [hold_credit $data]}]
                }
                if {![dict exists $register_slack $iterm] || $slack < [dict get $register_slack $iterm]} {
                    dict set register_slack $iterm $slack
                }
            }
        }
    }

    # Targets
    set latency_file $::env(TILE_VIEWS_DIR)/router_tile_$corner.latency
    set tile_latency ""
    if {[file exists $latency_file]} {
        set channel [open $latency_file]
        while {[gets $channel line] >= 0} {
            if {[lindex $line 0] eq "core_clk"} { set tile_latency [lindex $line 1] }
        }
        close $channel
    }
    if {$tile_latency eq "" || ![string is double $tile_latency]} {
        utl::error FLW 961 "No core_clk latency in $latency_file."
    }
    set tile_target [dict create]
    set total 0.0
    for {set k 0} {$k < 8} {incr k} {
        set pin [get_pins u_tile_r[expr {$k / 4}]_c[expr {$k % 4}]/clk]
        set pin_arrival [arrival $pin]
        if {$pin_arrival eq ""} {
            utl::error FLW 962 "No core_clk arrival at tile $k's clock pin."
        }
        dict set tile_target $k [expr {$pin_arrival + $tile_latency}]
        set total [expr {$total + $pin_arrival + $tile_latency}]
    }
    set target [expr {$total / 8}]
    utl::info FLW 963 [format "Clock trim (%s): tile registers at %.1f ps on average, %.1f to %.1f." $corner $target \
        [tcl::mathfunc::min {*}[dict values $tile_target]] [tcl::mathfunc::max {*}[dict values $tile_target]]]

    # Chains: the first stage has a driver that is no stage of a chain, or
    # a net with other loads; each stage drives the next one alone
    set chains {}
    foreach inst [$block getInsts] {
        if {![is_chain_stage $inst]} continue
        set input_net [[$inst findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [is_chain_stage [$driver getInst]] && [llength [$input_net getITerms]] == 2} continue
        set chain [list $inst]
        while 1 {
            set net [[[lindex $chain end] findITerm Y] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getInst }] [lindex $chain end]]
            if {[llength $loads] != 1 || ![is_chain_stage [lindex $loads 0]]} break
            lappend chain [lindex $loads 0]
        }
        set registers [registers_below [[[lindex $chain end] findITerm Y] getNet]]
        if {$registers eq "macro" || [llength $registers] == 0} continue
        lappend chains [list $chain $registers]
    }

    # Stage delays, read once before any stage goes
    set stage_delay [dict create]
    foreach entry $chains {
        foreach stage [lindex $entry 0] {
            set a [stage_arrival $stage A]
            set y [stage_arrival $stage Y]
            if {$a ne "" && $y ne ""} {
                dict set stage_delay $stage [expr {$y - $a}]
            }
        }
    }

    # Outer chains first, so that a shared delay goes before the leaves'
    set chains [lsort -integer -decreasing -index 0 [lmap entry $chains { list [llength [lindex $entry 1]] {*}$entry }]]
    set removed_below [dict create]
    set removed 0
    set trimmed 0
    foreach entry $chains {
        lassign $entry count chain registers
        set offsets {}
        foreach iterm $registers {
            if {![dict exists $register_arrival $iterm]} continue
            set now [dict get $register_arrival $iterm]
            if {[dict exists $removed_below $iterm]} {
                set now [expr {$now - [dict get $removed_below $iterm]}]
            }
            lappend offsets [expr {$now - [register_target $iterm]}]
        }
        if {[llength $offsets] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set earliest [tcl::mathfunc::min {*}$offsets]
        # Setup slack left to give: the least, over the registers, of their
        # slack less what outer chains already took, less the margin
        set room 1e9
        foreach iterm $registers {
            if {![dict exists $register_slack $iterm]} continue
            set taken [expr {[dict exists $removed_below $iterm] ? [dict get $removed_below $iterm] : 0.0}]
            set room [expr {min($room, [dict get $register_slack $iterm] - $taken - $margin)}]
        }
        set cut 0.0
        set gone {}
        foreach stage [lreverse $chain] {
            if {![dict exists $stage_delay $stage]} break
            set delay [dict get $stage_delay $stage]
            if {$mean - $cut < $delay / 2.0 || $earliest - $cut - $delay < -$early} break
            if {$cut + $delay > $room} {
                puts [format "clock trim: %s keeps its stages from %d on, with %.1f ps of setup slack to give" \
                    [[lindex $chain 0] getName] [llength $gone] [expr {$room + $margin}]]
                break
            }
            set cut [expr {$cut + $delay}]
            lappend gone $stage
        }
        if {[llength $gone] == 0} continue
        foreach iterm $registers {
            set before_cut [expr {[dict exists $removed_below $iterm] ? [dict get $removed_below $iterm] : 0.0}]
            dict set removed_below $iterm [expr {$before_cut + $cut}]
        }
        puts [format "clock trim: %s (%d stages, %d registers) late by %.1f ps on average, earliest %.1f; %d stages out, %.1f ps" \
            [[lindex $chain 0] getName] [llength $chain] $count $mean $earliest [llength $gone] $cut]
        foreach stage $gone {
            remove_buffer $stage
            incr removed
        }
        incr trimmed
    }
    utl::info FLW 964 "Clock trim: $removed stages out of $trimmed chains, of [llength $chains] chains."
}
