# ============================================================================
# pins.tcl  Fabric pin placement against the placed tiles
# ============================================================================

global die_width die_height track pin_depth

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set corner     2.0

# Pin layers and their track grids (offset, pitch)
set track(M3) {0.009 0.036}
set track(M4) {0.012 0.048}
set pin_depth 0.2

proc on_track {layer coordinate} {
    lassign $::track($layer) offset pitch
    return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

# The location is the centre of the pin shape, half its depth inside the edge
proc place_edge_pin {name edge position} {
    set near [expr {$::pin_depth / 2}]
    switch $edge {
        north { set layer M3; set location [list $position [expr {$::die_height - $near}]]; set size [list 0.018 $::pin_depth] }
        south { set layer M3; set location [list $position $near];                         set size [list 0.018 $::pin_depth] }
        east  { set layer M4; set location [list [expr {$::die_width - $near}] $position];  set size [list $::pin_depth 0.024] }
        west  { set layer M4; set location [list $near $position];                         set size [list $::pin_depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Centre of a tile pin in die coordinates, after the tile's orientation
proc tile_pin_centre {tile pin} {
    set iterm [[[ord::get_db_block] findInst $tile] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 930 "Tile pin $tile/$pin not found."
    }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Local ports
# ----------------------------------------------------------------------------
# loc{k}_{in,out}_SIGNAL stands on the die edge straight across from local
# port pin local_{in,out}_SIGNAL of tile k: the south edge for row 0, the
# north edge for the mirrored row 1. link_up faces the middle of the tile.
set placed {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^loc(\d+)_(.+)$} $name -> k field]} continue
    set row    [expr {$k / 4}]
    set column [expr {$k % 4}]
    set tile   u_tile_r${row}_c${column}
    set edge   [expr {$row == 0 ? "south" : "north"}]
    if {$field eq "link_up"} {
        set x [lindex [tile_pin_centre $tile clk] 0]
    } else {
        set x [lindex [tile_pin_centre $tile local_$field] 0]
    }
    place_edge_pin $name $edge [on_track M3 $x]
    lappend placed $name
}

# ----------------------------------------------------------------------------
# Display bus
# ----------------------------------------------------------------------------
# Row r enters on the west edge level with disp_in of its west tile and
# leaves on the east edge level with disp_out of its east tile.
set display_bands {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^disp(\d+)_(in|out)_(.+)$} $name -> row sense field]} {
        if {$sense eq "in"} {
            set y [lindex [tile_pin_centre u_tile_r${row}_c0 disp_in_$field] 1]
            place_edge_pin $name west [on_track M4 $y]
        } else {
            set y [lindex [tile_pin_centre u_tile_r${row}_c3 disp_out_$field] 1]
            place_edge_pin $name east [on_track M4 $y]
        }
        dict lappend display_bands $row $y
        lappend placed $name
    }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The clock enters at mid-height, level with the central channel. The AXI,
# scan, reset, phase and display link pins share the rest of the edge,
# clear of the display bands and the clock.
set clock_y [on_track M4 [expr {$die_height / 2}]]
place_edge_pin clk west $clock_y
lappend placed clk

set keep_out [list [list [expr {$clock_y - 2.0}] [expr {$clock_y + 2.0}]]]
dict for {row heights} $display_bands {
    set low  [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    lappend keep_out [list [expr {$low - 1.0}] [expr {$high + 1.0}]]
}

set west_names {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} {
        lappend west_names [$term getName]
    }
}
set west_names [lsort -dictionary $west_names]

set free [expr {$die_height - 2 * $corner}]
foreach band $keep_out {
    set free [expr {$free - ([lindex $band 1] - [lindex $band 0])}]
}
set m4_pitch [lindex $track(M4) 1]
set slot [expr {floor($free / [llength $west_names] / $m4_pitch) * $m4_pitch}]

set y [on_track M4 $corner]
foreach name $west_names {
    foreach band [lsort -real -index 0 $keep_out] {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            set y [on_track M4 [expr {[lindex $band 1] + $slot}]]
        }
    }
    place_edge_pin $name west $y
    set y [expr {$y + $slot}]
}
