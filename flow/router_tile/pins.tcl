# ============================================================================
# pins.tcl  Router tile pin placement by port name
# ============================================================================

global side track pin_depth

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set side   [expr {double([[$block getDieArea] xMax]) / $dbu}]
set corner 2.0

# Pin layers and their track grids (offset, pitch)
set track(M3) {0.009 0.036}
set track(M4) {0.012 0.048}
set pin_depth 0.2

proc on_track {layer coordinate} {
    lassign $::track($layer) offset pitch
    return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

proc pitch_in {layer length count} {
    set pitch [lindex $::track($layer) 1]
    return [expr {floor($length / $count / $pitch) * $pitch}]
}

# The location is the centre of the pin shape, half its depth inside the edge
proc place_edge_pin {name edge position} {
    set near [expr {$::pin_depth / 2}]
    set far  [expr {$::side - $::pin_depth / 2}]
    switch $edge {
        north { set layer M3; set location [list $position $far];  set size [list 0.018 $::pin_depth] }
        south { set layer M3; set location [list $position $near]; set size [list 0.018 $::pin_depth] }
        east  { set layer M4; set location [list $far $position];  set size [list $::pin_depth 0.024] }
        west  { set layer M4; set location [list $near $position]; set size [list $::pin_depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Port classes
# ----------------------------------------------------------------------------
# A link signal is a field bit such as flit[5]. {dir}_out_SIGNAL and
# {dir}_in_SIGNAL are the two directions of one signal, so each link edge is
# laid out from one list of signals.
set signals {}
set misc    {}
set display(in)  {}
set display(out) {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[regexp {^north_out_(.+)$} $name -> signal]} {
        lappend signals $signal
    } elseif {[regexp {^(north|east|south|west|local)_} $name]} {
        continue
    } elseif {[regexp {^disp_(in|out)_} $name -> sense]} {
        lappend display($sense) $name
    } elseif {$name ne "clk"} {
        lappend misc $name
    }
}
set signals [lsort -dictionary $signals]
set misc    [lsort -dictionary $misc]
set display(in)  [lsort -dictionary $display(in)]
set display(out) [lsort -dictionary $display(out)]

foreach direction {north east south west local} {
    foreach signal $signals {
        foreach sense {in out} {
            if {[$block findBTerm ${direction}_${sense}_$signal] eq "NULL"} {
                utl::error FLW 901 "Port ${direction}_${sense}_$signal is missing, so the link edges can't be mirrored."
            }
        }
    }
}
if {[llength $display(in)] != [llength $display(out)]} {
    utl::error FLW 902 "disp_in_* and disp_out_* differ in width."
}

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------
# Each signal takes four slots: north_out and north_in on the north edge,
# south_in, south_out, local_in and local_out at the same x on the south
# edge. The two north pins of a signal stand one slot apart, so a north link
# crosses the central channel with a one-slot jog. The miscellaneous south
# pins sit in the middle of the edge, under the clock pin.
set signal_count [llength $signals]
set slot_count   [expr {4 * $signal_count + [llength $misc]}]
set slot   [pitch_in M3 [expr {$side - 2 * $corner}] $slot_count]
set first  [on_track M3 [expr {($side - ($slot_count - 1) * $slot) / 2}]]
set half   [expr {$signal_count / 2}]

set position $first
for {set k 0} {$k < $signal_count} {incr k} {
    if {$k == $half} {
        set misc_first $position
        set position [expr {$position + [llength $misc] * $slot}]
    }
    set signal [lindex $signals $k]
    place_edge_pin north_out_$signal north $position
    place_edge_pin north_in_$signal  north [expr {$position + $slot}]
    place_edge_pin south_in_$signal  south $position
    place_edge_pin south_out_$signal south [expr {$position + $slot}]
    place_edge_pin local_in_$signal  south [expr {$position + 2 * $slot}]
    place_edge_pin local_out_$signal south [expr {$position + 3 * $slot}]
    set position [expr {$position + 4 * $slot}]
}

set position $misc_first
foreach name $misc {
    place_edge_pin $name south $position
    set position [expr {$position + $slot}]
}

# Clock pin at the centre of the north edge
place_edge_pin clk north [on_track M3 [expr {$side / 2}]]

# ----------------------------------------------------------------------------
# East and west edges
# ----------------------------------------------------------------------------
# Opposite edges mirror each other: east_out_SIGNAL stands at the height of
# west_in_SIGNAL, and east_in_SIGNAL at that of west_out_SIGNAL, so a link
# between neighbouring columns crosses its channel as straight wires. The
# display bus takes the northern third of both edges.
set display_floor [expr {2.0 * $side / 3}]
set slot  [pitch_in M4 [expr {$display_floor - 1.5 * $corner}] [expr {2 * $signal_count}]]
set position [on_track M4 $corner]
foreach signal $signals {
    place_edge_pin east_out_$signal east $position
    place_edge_pin west_in_$signal  west $position
    set position [expr {$position + $slot}]
    place_edge_pin east_in_$signal  east $position
    place_edge_pin west_out_$signal west $position
    set position [expr {$position + $slot}]
}

set slot [pitch_in M4 [expr {$side - $display_floor - 1.5 * $corner}] [llength $display(in)]]
set position [on_track M4 [expr {$display_floor + $corner / 2}]]
foreach west_name $display(in) east_name $display(out) {
    place_edge_pin $west_name west $position
    place_edge_pin $east_name east $position
    set position [expr {$position + $slot}]
}
