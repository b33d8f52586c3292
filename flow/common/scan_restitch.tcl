# ============================================================================
# scan_restitch.tcl  Scan chains stitched again along the clock leaves
# ============================================================================

# Chains are first stitched by location, before the tree exists, so that
# consecutive flops often hang on different leaves and break hold between
# them (3,193 scan inputs near a miss in r15). After the tree each chain
# keeps its flops and its ports, and visits them one leaf net at a time:
# the nearest leaf first, then the nearest flop within the leaf. It runs
# ahead of timing repair, while each scan input still hangs on its chain
# neighbour's output net.
set block [ord::get_db_block]

proc restitch_centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour tour over {item x y} entries
proc restitch_tour {entries x y} {
    set tour {}
    while {[llength $entries] > 0} {
        set best 0
        set best_distance {}
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $entries $best] item x y
        set entries [lreplace $entries $best $best]
        lappend tour $item
    }
    return $tour
}

# The next flop of a chain from a net, or "end" at its output port,
# through up to 16 repeaters; a buffer that leads to neither is a
# functional load of the same output
proc restitch_hop {net scan_out depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list [$iterm getInst] {}]
        }
    }
    if {[$scan_out getNet] eq $net} {
        return [list end {}]
    }
    if {$depth >= 16} {
        return [list "" {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lassign [restitch_hop $output $scan_out [expr {$depth + 1}]] next buffers
        if {$next ne ""} {
            return [list $next [linsert $buffers 0 $inst]]
        }
    }
    return [list "" {}]
}

set report [open $::env(REPORTS_DIR)/scan_chains_restitched.rpt w]
puts $report [format "%-6s %-7s %-26s %s" chain length leaves "first, last"]

set scan_inputs {}
set hop_buffers {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
        lappend scan_inputs [list $chain $term]
    }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
    lassign $entry chain term
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # The chain as stitched, from its input port. Placement repair may have
    # put a buffer on a long hop (chain 32 of the top, r18): the walk passes
    # it, and a buffer left without loads by the new order is removed.
    set flops {}
    set start_buffers {}
    set end_buffers {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        lassign [restitch_hop $net $scan_out 0] next buffers
        if {$next eq ""} break
        if {$next eq "end"} {
            set end_buffers $buffers
            set net [$scan_out getNet]
            break
        }
        if {[llength $flops] == 0} {
            set start_buffers $buffers
        } else {
            lappend hop_buffers {*}$buffers
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $flops] == 0} continue
    if {$net ne [$scan_out getNet]} {
        utl::error FLW 954 "Scan chain $chain does not end at scan_out\[$chain\]."
    }

    # Leaves in tour order, flops within each leaf
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set entries {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [restitch_centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend entries [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set order {}
    foreach leaf [restitch_tour $entries $x $y] {
        set entries {}
        foreach flop [dict get $leaves $leaf] {
            lassign [restitch_centre $flop] fx fy
            lappend entries [list $flop $fx $fy]
        }
        set part [restitch_tour $entries $x $y]
        lappend order {*}$part
        lassign [restitch_centre [lindex $part end]] x y
    }

    # Stitch QN to SI again, and move the output port to the new last flop
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    # The input port keeps its buffers too
    set source [$term getNet]
    if {[llength $start_buffers] > 0} {
        set source [[[lindex $start_buffers end] findITerm Y] getNet]
    }
    foreach flop $order {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
    }
    # The output port keeps its buffers, unless they also drive functional
    # loads of the old last flop: moving them would hand those loads the new
    # last flop's value (r27: a counter bit read chain 32's end)
    set shared 0
    foreach buffer $end_buffers {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $buffer && [$iterm getInst] ni $end_buffers} {
                set shared 1
            }
        }
    }
    if {[llength $end_buffers] > 0 && !$shared} {
        set port_input [[lindex $end_buffers 0] findITerm A]
        $port_input disconnect
        $port_input connect $source
    } else {
        $scan_out disconnect
        $scan_out connect $source
    }

    puts $report [format "%-6s %-7s %-26s %s" $chain [llength $order] [dict size $leaves] \
        "[[lindex $order 0] getName], [[lindex $order end] getName]"]
    utl::info FLW 955 "Scan chain $chain: [llength $order] flops over [dict size $leaves] clock leaves."
}

# Buffers of the old hops that the new order left without loads
set removed 0
foreach buffer [lsort -unique $hop_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
}
puts $report "hop buffers passed: [llength [lsort -unique $hop_buffers]], removed: $removed"
close $report
