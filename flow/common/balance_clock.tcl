# ============================================================================
# balance_clock.tcl  Delay early register branches of the built tree
# ============================================================================

# The tree builder balances gated branches against free ones coarsely. In
# the tile, registers behind two clock gates arrived up to 190 ps after the
# free ones (r08). Port budgets count from the mean arrival, and the port
# registers must lie within 45 ps of it, so each leaf net whose registers
# arrive early gets a chain of buffers in front of those registers. Clock
# gates on the same net keep their arrival. Hardened blocks are left out.
# A caller can set ::balance_target to start the registers no earlier.

set balance_corner   slow
set balance_quantile [expr {[info exists ::env(BALANCE_QUANTILE)] ? $::env(BALANCE_QUANTILE) : 0.75}]
set balance_cell     BUFx4_ASAP7_75t_R
set balance_step     30.0
set balance_slack    12.0

proc balance_arrivals {corner} {
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                dict set found $pin [sta::time_sta_ui [dict get $corners $corner]]
            }
        }
    }
    return $found
}

proc balance_summary {label arrivals} {
    set values [lsort -real [dict values $arrivals]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set outside 0
    foreach value $values {
        if {abs($value - $mean) > 45.0} { incr outside }
    }
    puts [format "balance %-8s %d registers, %.1f to %.1f ps, mean %.1f ps, %d beyond 45 ps of it" \
        $label $count [lindex $values 0] [lindex $values end] $mean $outside]
    return $values
}

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added 0

# ----------------------------------------------------------------------------
# Gate level (BALANCE_GATES = 1)
# ----------------------------------------------------------------------------
# A delay below a clock gate leaves the gate early against the registers
# that drive its enable, and the gating check loses what the leaves gained
# (r13: -281 ps at the counters' gates). Where every register below a gate
# is early, the chain goes in front of the gate's clock pin instead. Gates
# are taken outermost first, one level a pass, so that a nested gate sees
# the delay of the gate above it.

# The clock gate or port above an instance's clock input, through buffers
# and inverters
proc balance_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc balance_gate_depth {gate} {
    set depth 0
    set above [balance_gate_above [$gate findITerm CLK]]
    while {$above ne ""} {
        incr depth
        set above [balance_gate_above [$above findITerm CLK]]
    }
    return $depth
}

if {[info exists ::env(BALANCE_GATES)] && $::env(BALANCE_GATES) == 1} {
    estimate_parasitics -placement
    set arrivals [balance_arrivals $balance_corner]
    set values [balance_summary "gates" $arrivals]
    set gate_target [lindex $values [expr {int($balance_quantile * ([llength $values] - 1))}]]
    if {[info exists ::balance_target]} {
        set gate_target [expr {max($gate_target, $::balance_target)}]
    }
    set gates {}
    set deepest 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set depth [balance_gate_depth $inst]
            lappend gates [list $inst $depth]
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    set gate_added 0
    for {set level 0} {$level <= $deepest} {incr level} {
        if {$level > 0} {
            estimate_parasitics -placement
            set arrivals [balance_arrivals $balance_corner]
        }
        # Mean arrival of the registers below each gate of this level
        set below [dict create]
        dict for {pin arrival} $arrivals {
            set iterm [sta::sta_to_db_pin $pin]
            set gate [balance_gate_above $iterm]
            while {$gate ne ""} {
                dict lappend below [$gate getName] $arrival
                set gate [balance_gate_above [$gate findITerm CLK]]
            }
        }
        set inserted 0
        foreach entry $gates {
            lassign $entry gate depth
            if {$depth != $level || ![dict exists $below [$gate getName]]} continue
            set times [dict get $below [$gate getName]]
            set deficit [expr {$gate_target - [tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$deficit < $balance_slack} continue
            set clock_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
            set location [$gate getLocation]
            set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
            set stages [expr {max(1, int(round($deficit / $balance_step)))}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                insert_buffer -buffer_cell $balance_cell -load_pins $clock_pin \
                    -location $location -buffer_name clock_gate_delay -net_name clock_gate_delay_net
                incr inserted
            }
        }
        incr gate_added $inserted
        puts [format "balance gates level %d: target %.1f ps, %d buffers" $level $gate_target $inserted]
    }
    incr added $gate_added
}

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals [balance_arrivals $balance_corner]
    set values [balance_summary "pass $pass" $arrivals]

    # The target is set once, from the tree as built: chasing the quantile
    # of each pass would push the whole tree later
    if {$pass == 1} {
        set target [lindex $values [expr {int($balance_quantile * ([llength $values] - 1))}]]
        if {[info exists ::balance_target]} {
            set target [expr {max($target, $::balance_target)}]
        }
    }

    # Registers by leaf net
    set leaves [dict create]
    dict for {pin arrival} $arrivals {
        dict lappend leaves [get_full_name [$pin net]] [list $pin $arrival]
    }

    set inserted 0
    dict for {net members} $leaves {
        set total 0.0
        foreach member $members {
            set total [expr {$total + [lindex $member 1]}]
        }
        set deficit [expr {$target - $total / [llength $members]}]
        if {$deficit < $balance_slack} continue

        set loads {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set pin [lindex $member 0]
            lappend loads $pin
            set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
        }
        set location [list [expr {$sum_x / double([llength $loads]) / $dbu}] \
                           [expr {$sum_y / double([llength $loads]) / $dbu}]]

        set stages [expr {max(1, int(round($deficit / $balance_step)))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $balance_cell -load_pins $loads \
                -location $location -buffer_name clock_delay -net_name clock_delay_net
            incr inserted
        }
    }
    incr added $inserted
    puts [format "balance pass %d: target %.1f ps, %d buffers" $pass $target $inserted]
    if {$inserted == 0} break
}

estimate_parasitics -placement
balance_summary final [balance_arrivals $balance_corner]
puts "balance: $added delay buffers in all"
