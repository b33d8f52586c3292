# ============================================================================
# release_region.tcl  Give up the west column's region before legalizing
# ============================================================================
# The region (floorplan.tcl) steers the global placer only. The detailed
# placer keeps every cell outside a group out of a region, inclusive or not,
# so the display registers and the buffers that placement repair put among
# the counters could not be legalized: 55 failures, DPL-0036 (r18). Once the
# group's cells are placed, the region has done its work, and it is removed
# before any legalization.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    if {[$group getName] ne "west_column"} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr released
}
if {$released != 1} {
    utl::error FLW 925 "Expected the west_column group, found $released."
}
utl::info FLW 926 "Region west_column released after global placement."
