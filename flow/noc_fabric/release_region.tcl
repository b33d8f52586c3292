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
