# ============================================================================
# release_region.tcl  Give up the placement regions before legalizing
# ============================================================================
# The region (floorplan.tcl) steers the global placer only. The detailed
# placer keeps every cell outside a group out of a region, inclusive or not,
# so the display registers and the buffers that placement repair put among
# the counters could not be legalized: 55 failures, DPL-0036 (r18). Once the
# group's cells are placed, the region has done its work, and it is removed
# before any legalization. The strips' regions beside each tile (strip_0 to
# strip_7) and the display status's (east_status) go the same way.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells left outside the west column
# ----------------------------------------------------------------------------
# The global placer keeps every cell outside the group out of the region, so
# the port buffers that global placement inserts and the top's own gates
# between the column's modules landed just east of it, in the central
# channel (r34: 46 input buffers, 49 gates and 205 repair buffers at 36%
# use of the column). Their nets ran back through the channel's mouth,
# where 60 shorts against the tile corners stayed after 20 routing
# iterations. A cell outside any group whose connections on nets of up to
# 16 pins lie at least two to one in the column moves to the mean of those
# connections, and the detailed placer legalizes it there.
set ::column [lindex [[$block findRegion west_column] getBoundaries] 0]
if {$::column eq ""} {
    utl::error FLW 1001 "Region west_column has no box."
}
set ::column_x1 [$::column xMax]

proc in_column {x y} {
    expr {$x <= $::column_x1 && $y >= [$::column yMin] && $y <= [$::column yMax]}
}

set pulled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {[in_column $x $y]} continue
    set inside {}
    set outside 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # Clocks, resets and scan enables reach the whole column and say
        # nothing of where a cell belongs
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] ox oy
            if {[in_column $ox $oy]} { lappend inside [list $ox $oy] } else { incr outside }
        }
        foreach bterm [$net getBTerms] {
            set pins [$bterm getBPins]
            if {![llength $pins]} continue
            set box [[lindex $pins 0] getBBox]
            if {[in_column [$box xMin] [$box yMin]]} { lappend inside [list [$box xMin] [$box yMin]] } else { incr outside }
        }
    }
    if {[llength $inside] == 0 || [llength $inside] < 2 * $outside} continue
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $inside {lindex $point 0}]] / [llength $inside]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $inside {lindex $point 1}]] / [llength $inside]}]
    set mean_x [expr {min($mean_x, $::column_x1 - [$master getWidth])}]
    $inst setLocation [expr {round($mean_x)}] [expr {round($mean_y)}]
    incr pulled
}
utl::info FLW 1002 "$pulled cells outside the groups moved into the west column, beside their connections."

set released 0
foreach group [$block getGroups] {
    if {![regexp {^(west_column|strip_[0-7]|east_status)$} [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr released
}
if {$released != 10} {
    utl::error FLW 925 "Expected the west_column, east_status and eight strip groups, found $released."
}
utl::info FLW 926 "Regions west_column, east_status and strip_0 to strip_7 released after global placement."
