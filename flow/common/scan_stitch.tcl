# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc instance_centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net held by a tie cell, directly or through buffers
proc tied_off {net} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^TIE(LO|HI)} $master]} {
            return 1
        }
        if {![regexp {^BUF} $master]} break
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

# Tour of instances from a start point, always to the nearest remaining
# one, with the candidates kept in buckets of 5 um
proc nearest_tour {instances start_x start_y} {
    set size [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set buckets [dict create]
    foreach instance $instances {
        lassign [instance_centre $instance] x y
        dict lappend buckets "[expr {$x / $size}] [expr {$y / $size}]" [list $instance $x $y]
    }

    set tour {}
    set x $start_x
    set y $start_y
    while {[dict size $buckets] > 0} {
        set column [expr {$x / $size}]
        set row    [expr {$y / $size}]
        set best {}
        set best_distance {}
        for {set ring 0} {$best eq "" || ($ring - 1) * $size <= $best_distance} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} continue
                    foreach entry [dict get $buckets "$i $j"] {
                        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best [list "$i $j" $entry]
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        lassign $best key entry
        set rest [lsearch -all -inline -not -exact [dict get $buckets $key] $entry]
        if {[llength $rest] == 0} {
            dict unset buckets $key
        } else {
            dict set buckets $key $rest
        }
        lassign $entry instance x y
        lappend tour $instance
    }
    return $tour
}

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
# A chain of this level has a scan_in port without loads and a scan_out port
# that the RTL ties low. The top's chains 0 to 31 pass the tiles, whose pins
# the RTL already connects.
set chains {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block [$term getName]]
    }
    if {[llength [[$term getNet] getITerms]] > 0} continue
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL" || ![tied_off [$scan_out getNet]]} {
        utl::error FLW 951 "scan_in\[$index\] is free, but scan_out\[$index\] is missing or not tied off."
    }
    lappend chains $index
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    utl::error FLW 950 "No free scan_in port, so no chain can be stitched."
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# In shift mode the AXI clock is clk through the open divider gate. Its flops
# lead the chain, so the one crossing in a chain goes from the AXI clock to
# the core clock, and no lockup latch is needed.
set axi_flops  {}
set core_flops {}
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    set domain core
    set net [[$instance findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        if {[string match u_axi_clock_gate* [$gate getName]]} {
            set domain axi
        }
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
            utl::error FLW 953 "Clock of [$instance getName] passes [$gate getName], which is no clock gate or buffer."
        }
    }
    lappend ${domain}_flops $instance
}

# ----------------------------------------------------------------------------
# Order and split
# ----------------------------------------------------------------------------
lassign [pin_centre [$block findBTerm "scan_in\[[lindex $chains 0]\]"]] start_x start_y
set order [nearest_tour $axi_flops $start_x $start_y]
if {[llength $order] > 0} {
    lassign [instance_centre [lindex $order end]] start_x start_y
}
lappend order {*}[nearest_tour $core_flops $start_x $start_y]

set count  [llength $chains]
set total  [llength $order]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-7s %-26s %s" chain length domains "first, last"]

set first 0
for {set k 0} {$k < $count} {incr k} {
    set chain  [lindex $chains $k]
    set length [expr {$total / $count + ($k < $total % $count)}]
    set flops  [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # A chain of one domain runs in the direction of the shorter pin wires
    set axi_count [llength [lmap flop $flops {expr {$flop in $axi_flops ? 1 : [continue]}}]]
    if {$axi_count == 0 || $axi_count == $length} {
        lassign [pin_centre $scan_in] in_x in_y
        lassign [pin_centre $scan_out] out_x out_y
        lassign [instance_centre [lindex $flops 0]] head_x head_y
        lassign [instance_centre [lindex $flops end]] tail_x tail_y
        set forward [expr {abs($head_x - $in_x) + abs($head_y - $in_y) + abs($tail_x - $out_x) + abs($tail_y - $out_y)}]
        set reverse [expr {abs($tail_x - $in_x) + abs($tail_y - $in_y) + abs($head_x - $out_x) + abs($head_y - $out_y)}]
        if {$reverse < $forward} {
            set flops [lreverse $flops]
        }
    }

    # Stitch QN to SI
    set source [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_[$flop getName]_qn"]
            [$flop findITerm QN] connect $source
        }
    }

    # The port leaves its tie cell for the last flop
    set tied [$scan_out getNet]
    $scan_out connect $source
    while {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        set driver [$tied getFirstOutput]
        odb::dbNet_destroy $tied
        set tied NULL
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            if {[set input [$cell findITerm A]] ne "NULL"} {
                set tied [$input getNet]
            }
            odb::dbInst_destroy $cell
        }
    }

    set domains [list]
    if {$axi_count > 0} {
        lappend domains axi_clk:$axi_count
    }
    if {$axi_count < $length} {
        lappend domains core_clk:[expr {$length - $axi_count}]
    }
    set domains [join $domains ,]
    puts $report [format "%-6s %-7s %-26s %s" $chain $length $domains \
        "[[lindex $flops 0] getName], [[lindex $flops end] getName]"]
    utl::info FLW 952 "Scan chain $chain: $length flops ($domains)."
}

# ----------------------------------------------------------------------------
# Unscanned flops
# ----------------------------------------------------------------------------
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDFH)} [$master getName]]} {
        puts $report "unscanned [$instance getName] [$master getName]"
    }
}
close $report
