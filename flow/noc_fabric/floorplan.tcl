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
# West column
# ----------------------------------------------------------------------------
# The activity counters, the AXI slave with its registers, the display
# input registers, the reset synchronizers with the core reset's root and
# west stages, and the AXI clock gate go into the west column, where the
# 1,792 counter bits meet the slave's read multiplexer (specification
# 4.3). The placer keeps every other cell out of
# the region: left outside, the display registers went into the central
# channel, whose mouth then overflowed in global routing (r18).
# Left free, the placer spread the counters into the channels, whose
# global routing then overflowed (r14). The region is inclusive: repair,
# clock and hold buffers may join it. Soft blockages over the channels, on
# top of the region, made the global placer count them as the region's own
# fixed area (10,781 um2 in a region of 6,284 um2) and diverge (r18).
set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set core_y1  [$core yMax]
set core_x1  [$core xMax]
set um       [expr {double($dbu)}]
set array_x0 [expr {round($::env(FABRIC_WEST_COLUMN) * $um)}]
# ORFS sources this file at its own top level and reads halo_x and halo_y
# after it, so the rows' halo takes other names
set halo       [expr {round($::env(MACRO_ROWS_HALO_X) * $um)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $um)}]

# The region ends half a micron short of the first tile column's halo,
# which place_macro may move when it snaps the tiles to the M5 grid.
set west_edge $array_x0
foreach tile $tiles {
    set west_edge [expr {min($west_edge, [[[lindex $tile 0] getBBox] xMin])}]
}
set region_x1 [expr {$west_edge - $halo - round(0.5 * $um)}]
set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $core_x0 $core_y0 $region_x1 $core_y1
set group [odb::dbGroup_create $region west_column]
set members 0
# Each display row's copy of its link status drives the east edge's
# disp{r}_out_valid, and stays out: in the column, its path to the port
# missed setup by 16.7 ps after routing (r21) and 201 ps at global routing
# (r23).
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    if {[string match *east_link_up* [$instance getName]]} continue
    if {[regexp {^(u_counters|u_axi_slave|u_display_r\d|u_core_reset_sync|core_rst_root_n|west_rst_n|u_axi_reset_sync|u_divider_reset_sync|u_axi_clock_gate)([/.$]|$)} \
            [$instance getName]]} {
        $group addInst $instance
        incr members
    }
}
if {$members == 0} {
    utl::error FLW 922 "No instance of the west column's modules found."
}
utl::info FLW 923 [format "Region west_column holds %d instances in %.2f x %.2f um." $members \
    [expr {($region_x1 - $core_x0) / $um}] [expr {($core_y1 - $core_y0) / $um}]]


# ----------------------------------------------------------------------------
# Strip beside each tile
# ----------------------------------------------------------------------------
# Each router's configuration and event registers (gen_sideband[k]) and its
# reset stage (tile_rst_n[k]) stand in the strip beside the tile's local
# edge, under the tile's cfg_*, event_* and reset pins in the middle of that
# edge. Left free, the placer drew them towards the counters in the west
# column, so that a far tile's events crossed the die straight into the
# event register's clock gate: setup -109.1 ps on 24 of those gating checks
# in r24 (u_tile_r0_c3/event_flit[2] to
# gen_sideband[3].u_sideband.u_event_gate.u_icg/ENA). Once registered beside
# the tile, the events have a whole cycle to reach the counters' step
# register. Each region is inclusive and is released after global
# placement, as the west column's is (release_region.tcl).
set strip_half_width [expr {round($::env(FABRIC_SIDEBAND_WIDTH) / 2.0 * $um)}]
set strip_members 0
foreach tile $tiles {
    lassign $tile instance row column
    set k [expr {4 * $row + $column}]
    set box [$instance getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$row == 0} {
        set y0 $core_y0
        set y1 [expr {[$box yMin] - $row_halo_y}]
    } else {
        set y0 [expr {[$box yMax] + $row_halo_y}]
        set y1 $core_y1
    }
    set region [odb::dbRegion_create $block strip_$k]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $strip_half_width}] $y0 [expr {$centre + $strip_half_width}] $y1
    set group [odb::dbGroup_create $region strip_$k]
    foreach {kind pattern} [list sideband [format {^gen_sideband\\?\[%d\\?\]\.u_sideband[./]} $k] \
                                 "reset stage" [format {^tile_rst_n\\?\[%d\\?\]} $k]] {
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 927 "No $kind instance of router $k found for region strip_$k."
        }
        incr strip_members $count
    }
}
utl::info FLW 928 [format "Regions strip_0 to strip_7 hold %d instances, %.1f um wide." $strip_members \
    [expr {2.0 * $strip_half_width / $um}]]


# ----------------------------------------------------------------------------
# Display link status
# ----------------------------------------------------------------------------
# Each display row's copy of its link status (east_link_up) drives
# disp{r}_out_valid on the east edge, level with the central channel, with
# 500 ps of the cycle left outside. Placed freely between the west column
# and the edge, it missed by 61.5 ps on placement estimates (r25 trial a).
# It stands in the channel's east end, beside the east column's tiles.
set east_x0 $core_x1
set channel_y0 $core_y1
set channel_y1 $core_y0
foreach tile $tiles {
    lassign $tile instance row column
    if {$column != 3} continue
    set box [$instance getBBox]
    set east_x0 [expr {min($east_x0, [$box xMin])}]
    if {$row == 0} {
        set channel_y0 [expr {[$box yMax] + $row_halo_y}]
    } else {
        set channel_y1 [expr {[$box yMin] - $row_halo_y}]
    }
}
set region [odb::dbRegion_create $block east_status]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_x0 $channel_y0 $core_x1 $channel_y1
set group [odb::dbGroup_create $region east_status]
set count 0
foreach inst [$block getInsts] {
    if {[string match *east_link_up* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 929 "No east_link_up instance found for region east_status."
}

source $::env(FABRIC_PINS_TCL)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The full-scan step swaps every flop for its SDFH twin here, ahead of the
# power grid, when SCAN_REPLACE_TCL names its script.
source_env_var_if_exists SCAN_REPLACE_TCL
