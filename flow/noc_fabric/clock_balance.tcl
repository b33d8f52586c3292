# ============================================================================
# clock_balance.tcl  Tile clocks early, top registers balanced to them
# ============================================================================

# The tiles' tree moves to the clock port, ahead of the top's own tree. The
# top's registers are then delayed to the tiles' mean pin arrival plus the
# tiles' own insertion delay, which their timing view reports, so that the
# top and the tiles' registers see one clock edge.
set block     [ord::get_db_block]
set clk_term  [$block findBTerm clk]
set clk_net   [$clk_term getNet]
set pin_box   [[lindex [$clk_term getBPins] 0] getBBox]
set tile_root [$block findInst tile_clock_root]
[$tile_root findITerm A] disconnect
[$tile_root findITerm A] connect $clk_net
estimate_parasitics -placement

set latency_file $::env(TILE_VIEWS_DIR)/router_tile_slow.latency
set channel [open $latency_file]
set tile_latency ""
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} { set tile_latency [lindex $line 1] }
}
close $channel
if {$tile_latency eq "" || ![string is double $tile_latency]} {
    utl::error FLW 921 "No core_clk latency in $latency_file."
}

source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set total 0.0
foreach pin [get_pins u_tile_*/clk] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
}
set tile_pin_arrival [expr {$total / 8}]
set ::balance_target [expr {$tile_pin_arrival + $tile_latency}]
puts [format "clock balance: tile pins %.1f ps, tile insertion %.1f ps, target %.1f ps" \
    $tile_pin_arrival $tile_latency $::balance_target]

# Root delay
# One chain at the port delays the whole top tree, so that its 90th
# percentile register reaches the target. The leaves below it are balanced
# one net at a time after it.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
    }
}
set arrivals [lsort -real $arrivals]
set late [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
set stages [expr {int(floor(($::balance_target - $late) / 25.0))}]
set root_loads {}
foreach pin [get_pins -of_objects [get_nets [$clk_net getName]] -filter "direction == input"] {
    if {[get_full_name [$pin instance]] ne "tile_clock_root"} {
        lappend root_loads $pin
    }
}
set port_location [list [expr {[$pin_box xMax] / double([$block getDbUnitsPerMicron]) + 4.0}] \
                        [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron])}]]
for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $root_loads -location $port_location \
        -buffer_name clock_root_delay -net_name clock_root_delay_net
}
puts [format "clock balance: 90th percentile %.1f ps, %d root delay stages" $late $stages]

source $::env(FLOW_COMMON_DIR)/balance_clock.tcl
