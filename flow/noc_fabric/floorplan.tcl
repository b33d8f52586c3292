# ============================================================================
# floorplan.tcl  Fabric tile array and top-level pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
# Tile u_tile_r{row}_c{col} stands in column col east of the west column and
# in row row above the south strip. The north row is mirrored about the x
# axis, so that its local port faces the north die edge and its north port
# faces the central channel, as in the south row.
set tiles {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "router_tile"} continue
    if {![regexp {^u_tile_r(\d+)_c(\d+)$} [$instance getName] -> row column]} {
        utl::error FLW 920 "Tile instance [$instance getName] does not follow u_tile_r{row}_c{col}."
    }
    lappend tiles [list $instance $row $column]
}
if {[llength $tiles] != 8} {
    utl::error FLW 921 "Expected 8 router tiles, found [llength $tiles]."
}

set tile_side [expr {double([[[lindex $tiles 0 0] getMaster] getWidth]) / $dbu}]
set pitch     [expr {$tile_side + $::env(FABRIC_CHANNEL)}]
foreach tile $tiles {
    lassign $tile instance row column
    set x [expr {$::env(FABRIC_WEST_COLUMN) + $column * $pitch}]
    set y [expr {$::env(FABRIC_STRIP) + $row * $pitch}]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
    $instance setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(FABRIC_PINS_TCL)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The full-scan step swaps every flop for its SDFH twin here, ahead of the
# power grid, when SCAN_REPLACE_TCL names its script.
source_env_var_if_exists SCAN_REPLACE_TCL
