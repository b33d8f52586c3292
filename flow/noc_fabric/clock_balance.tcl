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
set ::trunk_mode [env_var_equals CLOCK_TRUNK 1]
set tile_root [$block findInst [expr {$::trunk_mode ? "clock_trunk_root" : "tile_clock_root"}]]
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

# Root delay
# One chain at the port delays the whole top tree, where its 90th
# percentile register is early against the target. The leaves below it are balanced
# one net at a time after it. The chain's first stage goes in before the
# tile pins are measured: until then the port also drives the top tree's
# root, wherever the builder put it, and the tile pins read 333.4 ps where
# they reach 287.9 ps once the port drives two buffers beside it (r23).
# ORFS sources this file inside a procedure: what root_stage shares is global.
set ::root_loads {}
foreach pin [get_pins -of_objects [get_nets [$clk_net getName]] -filter "direction == input"] {
    if {[get_full_name [$pin instance]] ne [$tile_root getName]} {
        lappend ::root_loads $pin
    }
}
set ::port_location [list [expr {[$pin_box xMax] / double([$block getDbUnitsPerMicron]) + 4.0}] \
                        [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron])}]]
proc root_stage {} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $::root_loads -location $::port_location \
        -buffer_name clock_root_delay -net_name clock_root_delay_net
}
root_stage

proc tile_pin_arrival {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin [get_pins u_tile_*/clk] {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
        set total [expr {$total + [sta::time_sta_ui $arrival]}]
    }
    return [expr {$total / 8}]
}

# Registers of the strips' clusters, which their own chains balance
set ::strip_pattern {^(u_local_r(\d)_c(\d)[./]|gen_sideband\\?\[(\d)\\?\]\.u_sideband[./]|tile_rst_n\\?\[(\d)\\?\])}

proc top_late_arrival {} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {$::trunk_mode && [regexp $::strip_pattern [get_full_name $pin]]} continue
            lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
}

# Routing allowance
# The placement estimate puts the top's registers earlier against the tile
# pins than routing does: at global routing, the top's registers came
# 45.5 ps later than estimated after the tree and the tile pins 17.2 ps
# later (r23, estimate_parasitics -global_routing), and after detailed
# routing the local retiming stood up to 61.7 ps late (r21). The top's
# registers are therefore balanced CLOCK_ROUTING_ALLOWANCE short of the
# tiles' registers.
set allowance [expr {[info exists ::env(CLOCK_ROUTING_ALLOWANCE)] ? $::env(CLOCK_ROUTING_ALLOWANCE) : 0.0}]
set tile_pins [tile_pin_arrival]
set ::balance_target [expr {$tile_pins + $tile_latency - $allowance}]
set late [top_late_arrival]
puts [format "clock balance: tile pins %.1f ps, tile insertion %.1f ps, routing allowance %.1f ps, target %.1f ps, top registers' 90th percentile %.1f ps" \
    $tile_pins $tile_latency $allowance $::balance_target $late]

# Tile delay
# Where the top's own tree, across the whole die from the west edge, is
# slower than the tiles' trunk and insertion delay together (r23: its 90th
# percentile at 587.8 ps against a target of 555.3 ps), the tile root gets
# a chain in front of it, one buffer at a time, until the tiles' registers
# reach the top's.
set tile_location [list [expr {[lindex $::port_location 0] - 2.0}] [lindex $::port_location 1]]
set tile_stages 0
while {$late > $::balance_target + 12.5 && $tile_stages < 8} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$tile_root getName]/A] -location $tile_location \
        -buffer_name tile_clock_delay -net_name tile_clock_delay_net
    incr tile_stages
    set tile_pins [tile_pin_arrival]
    set ::balance_target [expr {$tile_pins + $tile_latency - $allowance}]
    puts [format "clock balance: tile delay stage %d, tile pins %.1f ps, target %.1f ps" $tile_stages $tile_pins $::balance_target]
}

# Strip clusters
# Each strip's registers are delayed to its own tile's registers: the
# tile's pin plus the tile's insertion delay, less the routing allowance.
# One stage goes in front of every strip buffer to measure a stage's delay,
# then each strip gets the stages it still lacks.
if {$::trunk_mode} {
    proc strip_offsets {tile_latency allowance} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set sums [dict create]
        dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
            if {$clock ne "core_clk"} continue
            dict for {pin corners} $pins {
                if {![regexp $::strip_pattern [get_full_name $pin] -> - row column side reset]} continue
                set k [expr {$row ne "" ? 4 * $row + $column : ($side ne "" ? $side : $reset)}]
                dict incr sums $k,count
                if {![dict exists $sums $k,total]} { dict set sums $k,total 0.0 }
                dict set sums $k,total [expr {[dict get $sums $k,total] + [sta::time_sta_ui [dict get $corners slow]]}]
            }
        }
        set offsets [dict create]
        for {set k 0} {$k < 8} {incr k} {
            set row [expr {$k / 4}]
            set column [expr {$k % 4}]
            set pin [get_pins u_tile_r${row}_c${column}/clk]
            set tile [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]]
            set mean [expr {[dict get $sums $k,total] / [dict get $sums $k,count]}]
            dict set offsets $k [expr {$tile + $tile_latency - $allowance - $mean}]
        }
        return $offsets
    }
    proc strip_stage {k} {
        set strip [get_cells clock_strip_$k]
        set location [[sta::sta_to_db_inst $strip] getLocation]
        set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell $::env(CLOCK_STRIP_DELAY_CELL) -load_pins [get_pins clock_strip_$k/A] \
            -location [list [expr {[lindex $location 0] / $um}] [expr {[lindex $location 1] / $um}]] \
            -buffer_name clock_strip_delay_$k -net_name clock_strip_delay_net_$k
    }
    # A strip less than half a stage early loses its measuring stage again
    # (r29: strip 3 early by 2.2 ps, 21.9 ps late with the stage)
    proc strip_unstage {k} {
        set block [ord::get_db_block]
        set driver [[[[$block findInst clock_strip_$k] findITerm A] getNet] getFirstOutput]
        set stage [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$stage eq "NULL" || [[$stage getMaster] getName] ne $::env(CLOCK_STRIP_DELAY_CELL)} {
            utl::error FLW 949 "No delay stage drives clock_strip_$k."
        }
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm Y] getNet]
        set loads [lsearch -all -inline -not [$output getITerms] [$stage findITerm Y]]
        [$stage findITerm A] disconnect
        [$stage findITerm Y] disconnect
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
    }
    set before [strip_offsets $tile_latency $allowance]
    for {set k 0} {$k < 8} {incr k} { strip_stage $k }
    set after [strip_offsets $tile_latency $allowance]
    for {set k 0} {$k < 8} {incr k} {
        set step [expr {[dict get $before $k] - [dict get $after $k]}]
        if {$step < 5.0} {
            utl::error FLW 944 [format "A delay stage of strip %d moved its registers by %.1f ps only." $k $step]
        }
        set more [expr {int(floor([dict get $after $k] / $step + 0.5))}]
        if {$more > 24} {
            utl::error FLW 945 [format "Strip %d needs %d more delay stages, over the 24 allowed." $k $more]
        }
        for {set stage 0} {$stage < $more} {incr stage} { strip_stage $k }
        if {$more < 0} { strip_unstage $k }
        puts [format "clock balance: strip %d early by %.1f ps, stage %.1f ps, %d stages" $k [dict get $before $k] $step [expr {1 + $more}]]
    }

    # A strip late by more than half a stage would need its chain shortened
    set final [strip_offsets $tile_latency $allowance]
    dict for {k offset} $final {
        puts [format "clock balance: strip %d early by %.1f ps after its chain" $k $offset]
        if {abs($offset) > 20.0} {
            utl::error FLW 946 [format "Strip %d ends %.1f ps off its tile's registers." $k $offset]
        }
    }
}

# The rest of the root chain, where the top's registers are early
set stages [expr {int(floor(($::balance_target - $late) / 25.0))}]
for {set stage 0} {$stage < $stages} {incr stage} {
    root_stage
}
puts [format "clock balance: %d tile delay stages, %d root delay stages after the first" $tile_stages [expr {max($stages, 0)}]]

source $::env(FLOW_COMMON_DIR)/balance_clock.tcl
