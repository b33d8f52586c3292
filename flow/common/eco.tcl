# ============================================================================
# eco.tcl  One ECO round on a routed block
# ============================================================================
# Reads ECO_INPUT (a routed database of the block), applies the repairs that
# ECO_STEPS names, against the extraction of the sign-off run in
# ECO_PARASITICS_DIR (SS.spef, TT.spef, FF.spef), and writes ECO_OUTPUT.
#
#   port_buffers  a buffer between each output port of ECO_PORT_BUFFERS and
#                 the logic that drives it (sign-off's electrical port_buffers)
#   design        repair_design: slew, capacitance and fanout
#   setup         repair_timing -setup
#   hold          repair_timing -hold (where the constraints generate a clock,
#                 run it with CORNERS = fast alone: with several corners, a
#                 divided clock mixes their latencies)
#   clock_trim    take stages out of the clock delay chains whose registers
#                 are late against the tiles' registers (flow/common/
#                 clock_trim.tcl; the top, one corner, the slow one)
#   hold_list     write ECO_HOLD_LIST: the hold buffers on paths whose setup
#                 slack is under ECO_HOLD_LIST_SLACK (ps)
#   reconnect     move the pins of ECO_RECONNECT (instance, pin, net, in
#                 threes) to the nets named, a functional repair
#   clone         a copy of each cell of ECO_CLONE_CELLS (cell, new name, x
#                 and y in um, in fours) with the same master, its inputs on
#                 the original's nets except where ECO_CLONE_PINS (new cell,
#                 pin, net, in threes) names another, and each output on a
#                 new net eco_clone_<k>_<pin>, k counting the copies from 0;
#                 reconnect then moves loads onto them
#   remove        take out each cell of ECO_REMOVE_CELLS, whose outputs must
#                 drive nothing by then, and the nets that it leaves empty
#   remove_buffers take out each buffer of ECO_REMOVE_BUFFERS, its loads
#                 moved onto its input net (a clock delay stage, say)
#   clock_vt      swap the clock buffers, inverters and clock gates below each
#                 driver of ECO_CLOCK_VT_ROOTS (and the drivers themselves),
#                 and the cells of ECO_CLOCK_VT_CELLS, to their SLVT twins
#                 (or the flavour of ECO_CLOCK_VT_FLAVOR), which share the
#                 footprint and need no new wire
#   buffer_loads  a buffer (ECO_NET_BUFFER_CELL) before each load pin of
#                 ECO_BUFFER_LOADS (pin, x and y in um, in threes), placed
#                 where given: a repeater on a routed net whose detour the
#                 repair's Steiner estimate does not see
#   slew_midpoints a buffer (ECO_NET_BUFFER_CELL) before each load pin whose
#                 slew exceeds ECO_MIDPOINT_SLEW_PS (ps) on a routed net of
#                 over ECO_MIDPOINT_MIN_UM (um) of wire, at the midpoint of
#                 the routed path from its driver, moved off the hardened
#                 blocks (scripts/route_midpoints.py on ECO_INPUT): the
#                 buffer_loads of r32 without the hand list. It runs first
#                 in its session, since it reads the wires of ECO_INPUT
#   unhold        remove each hold buffer of ECO_HOLD_LIST whose paths keep
#                 ECO_UNHOLD_MARGIN (ps) of hold slack without it (CORNERS =
#                 fast alone); the hold step then adds back what is needed
#
# Only the nets of new, moved or resized cells lose their wires. Global
# routing then routes them again incrementally, and with ECO_ROUTE = 1
# detailed routing repairs them with the rest of the block's violations,
# up to ECO_DRT_END_ITERATION, and the fillers go back in. With ECO_ROUTE = 0
# the database keeps the new guides without wires, for a later round.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON_DIR)/procs.tcl

# ECO_SETTINGS names a Tcl file that sets the lists of a hand ECO (such as
# ECO_CLONE_CELLS), whose cell names a make command line would mangle
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
    source $::env(ECO_SETTINGS)
}

foreach name {ECO_INPUT ECO_OUTPUT ECO_STEPS ECO_PARASITICS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 970 "ECO needs $name."
    }
}
set known_steps {port_buffers design setup hold clock_trim hold_list unhold reconnect clock_vt buffer_loads slew_midpoints clone remove remove_buffers}
foreach step $::env(ECO_STEPS) {
    if {$step ni $known_steps} {
        utl::error FLW 971 "Unknown ECO step '$step' (known: $known_steps)."
    }
}

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's extraction names its corners after the libraries. It is read
# before the constraints: their port budgets count from the registers' mean
# clock arrival when they are read, and sign-off reads its extraction first.
# Read after them, the budgets took their reference pin from a tree without
# wires (r30: disp0_link_up read +3.3 ps here and -19.8 ps in sign-off).
#
# The nets that a repair creates or changes have no extraction. Estimated
# from their placement first, the extraction then replacing the estimate
# on every net it holds, they are timed with Steiner wires rather than
# with none: the repair otherwise fell back on wire load models
# (EST-0027), and routing took back 41 to 53 ps of what it read (DR-48).
# On r30's database the setup repair then ended at +15.3 ps against its
# 15 ps margin, and at +3.3 ps without the estimate. Off unless ECO_ESTIMATE
# is 1: in r31's round E the setup repair stopped with GRT-0703 (no
# segment at a pin's position) on a database whose new cells had no routes.
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)} {
    estimate_parasitics -placement
}
set spef_names {slow SS typical TT fast FF}
foreach corner $::env(CORNERS) {
    set spef $::env(ECO_PARASITICS_DIR)/[dict get $spef_names $corner].spef
    if {![file exists $spef]} {
        utl::error FLW 973 "No extraction $spef for corner $corner."
    }
    read_spef -corner $corner $spef
}

# Constraints on the built tree. The written 6_final.sdc is not read: its
# input delays carry reference pins, which OpenSTA can't replace.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {"hold" in $::env(ECO_STEPS) && [llength $::env(CORNERS)] > 1} {
    foreach clock [all_clocks] {
        if {[$clock is_generated]} {
            utl::error FLW 972 "The hold step runs with one corner where a clock is generated ([get_name $clock]), not '$::env(CORNERS)'."
        }
    }
}

# The flow's constraints leave the ports undriven, since the timing views
# are written from them. Sign-off drives each input with ECO_PORT_DRIVER
# and loads each output with ECO_PORT_LOAD (fF), and the round repairs
# against the same.
if {[info exists ::env(ECO_PORT_DRIVER)] && $::env(ECO_PORT_DRIVER) ne ""} {
    set_driving_cell -lib_cell $::env(ECO_PORT_DRIVER) [all_inputs]
    set_load $::env(ECO_PORT_LOAD) [all_outputs]
}

# Paths into the pins of ECO_HOLD_UNCERTAINTY_PINS are repaired against a
# hold uncertainty of ECO_HOLD_UNCERTAINTY (ps) in place of the clock's.
# A tile's timing model folds its clock tree into its hold checks, which
# the top's derates leave out, so flat timing read top-to-tile hold about
# 11 ps worse than the top did (r29: -8.4 ps at the fast corner into the
# display stages of the first tile column).
if {[info exists ::env(ECO_HOLD_UNCERTAINTY_PINS)] && $::env(ECO_HOLD_UNCERTAINTY_PINS) ne ""} {
    set uncertainty_pins [get_pins $::env(ECO_HOLD_UNCERTAINTY_PINS)]
    if {![llength $uncertainty_pins]} {
        utl::error FLW 990 "No pin matches ECO_HOLD_UNCERTAINTY_PINS '$::env(ECO_HOLD_UNCERTAINTY_PINS)'."
    }
    set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) $uncertainty_pins
    utl::info FLW 991 "Hold uncertainty $::env(ECO_HOLD_UNCERTAINTY) ps at [llength $uncertainty_pins] macro clock pins."
}

# Paths into the pins of ECO_SETUP_UNCERTAINTY_PINS (register clock pins)
# are repaired against a setup uncertainty of ECO_SETUP_UNCERTAINTY (ps) in
# place of the clock's: where a repair buffers long nets that it times
# without wires (DR-48), routing took back 41 to 53 ps of what it read
# (r30, r31 on the counters' read_value and step registers).
if {[info exists ::env(ECO_SETUP_UNCERTAINTY_PINS)] && $::env(ECO_SETUP_UNCERTAINTY_PINS) ne ""} {
    set uncertainty_pins [get_pins $::env(ECO_SETUP_UNCERTAINTY_PINS)]
    if {![llength $uncertainty_pins]} {
        utl::error FLW 905 "No pin matches ECO_SETUP_UNCERTAINTY_PINS '$::env(ECO_SETUP_UNCERTAINTY_PINS)'."
    }
    set_clock_uncertainty -setup $::env(ECO_SETUP_UNCERTAINTY) $uncertainty_pins
    utl::info FLW 906 "Setup uncertainty $::env(ECO_SETUP_UNCERTAINTY) ps at [llength $uncertainty_pins] register clock pins."
}

source $::env(FLOW_COMMON_DIR)/clock_trim.tcl

# The hold buffers that repair_timing named (hold123, u_x/hold456)
proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The clock cells below a net, down to the registers
proc clock_cells_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $master] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        lappend found $inst
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[clock_cells_below [$output getNet]]
        }
    }
    return $found
}

proc eco_slacks {label} {
    puts [format "eco %-8s setup WNS %s, hold WNS %s" $label \
        [sta::format_time [sta::worst_slack_cmd max] 2] \
        [sta::format_time [sta::worst_slack_cmd min] 2]]
}

# A buffer between an output port and its driver, at the port's pin
proc buffer_output_port {bterm cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set name   [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set old    [$bterm getNet]
    set inst   [odb::dbInst_create $block $master port_buffer_$name]
    set new    [odb::dbNet_create $block port_net_$name]
    $bterm disconnect
    $bterm connect $new
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $new

    # At the pin, moved inside the core; detailed placement legalizes it
    set core [$block getCoreArea]
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}

# Each routed net's pins, so that a net whose pins change keeps no wire
# (pin swaps and buffer removals move no cell)
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set pins_before [$net getName] [net_pins $net]
}
eco_slacks before

remove_fillers
# The top's global routing layers (GRT_LAYERS_TCL: M7 over the tiles)
if {[info exists ::env(GRT_LAYERS_TCL)] && $::env(GRT_LAYERS_TCL) ne ""} {
    source $::env(GRT_LAYERS_TCL)
} elseif {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

foreach step $::env(ECO_STEPS) {
    switch $step {
        port_buffers {
            set count 0
            foreach pattern $::env(ECO_PORT_BUFFERS) {
                foreach bterm [$block getBTerms] {
                    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
                    set driver [[$bterm getNet] getFirstOutput]
                    set loads [expr {[llength [[$bterm getNet] getITerms]] - 1}]
                    if {$driver ne "NULL" && $loads == 0 \
                            && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
                    buffer_output_port $bterm $::env(ECO_PORT_BUFFER_CELL)
                    incr count
                }
            }
            utl::info FLW 974 "ECO buffers $count output ports."
        }
        design {
            repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
        }
        setup {
            # ECO_SETUP_ARGS adds options, such as -skip_gate_cloning: the
            # gate clones of r31's round E drove their loads over wires that
            # the session did not see (161 ps on one, routed)
            set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
            if {[env_var_equals SKIP_GATE_CLONING 1] && "-skip_gate_cloning" ni $setup_args} {
                lappend setup_args -skip_gate_cloning
            }
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose {*}$setup_args
        }
        hold {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -max_buffer_percent $::env(ECO_HOLD_MAX_BUFFER_PERCENT) -verbose
        }
        clock_trim {
            clock_trim::run
        }
        clock_vt {
            set cells {}
            foreach root $::env(ECO_CLOCK_VT_ROOTS) {
                set driver [$block findInst $root]
                if {$driver eq "NULL"} {
                    utl::error FLW 992 "ECO_CLOCK_VT_ROOTS names $root, which is not in the design."
                }
                lappend cells $driver {*}[clock_cells_below [[$driver findITerm Y] getNet]]
            }
            # ECO_CLOCK_VT_CELLS names cells swapped alone
            if {[info exists ::env(ECO_CLOCK_VT_CELLS)]} {
                foreach name $::env(ECO_CLOCK_VT_CELLS) {
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        utl::error FLW 995 "ECO_CLOCK_VT_CELLS names $name, which is not in the design."
                    }
                    lappend cells $inst
                }
            }
            # ECO_CLOCK_VT_FLAVOR names the twin: SL (default), or L to
            # take a branch back to LVT where it came out early (r32: strip
            # 4's feed lost the coupling of a neighbour that round G moved)
            set flavor [expr {[info exists ::env(ECO_CLOCK_VT_FLAVOR)] && $::env(ECO_CLOCK_VT_FLAVOR) ne "" \
                ? $::env(ECO_CLOCK_VT_FLAVOR) : "SL"}]
            if {$flavor ni {SL L R}} {
                utl::error FLW 909 "ECO_CLOCK_VT_FLAVOR is $flavor, not SL, L or R."
            }
            set swapped 0
            foreach inst $cells {
                set name [[$inst getMaster] getName]
                set twin [regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavor"]
                if {$twin eq $name} continue
                set master [[ord::get_db] findMaster $twin]
                if {$master eq "NULL"} {
                    utl::error FLW 993 "No twin $twin of [$inst getName]."
                }
                $inst swapMaster $master
                incr swapped
            }
            utl::info FLW 994 "ECO swaps $swapped clock cells to their $flavor twins."
        }
        buffer_loads {
            set words [regexp -all -inline {\S+} $::env(ECO_BUFFER_LOADS)]
            if {[llength $words] == 0 || [llength $words] % 3} {
                utl::error FLW 996 "ECO_BUFFER_LOADS takes load pin, x and y in threes."
            }
            set cell [expr {[info exists ::env(ECO_NET_BUFFER_CELL)] && $::env(ECO_NET_BUFFER_CELL) ne "" \
                ? $::env(ECO_NET_BUFFER_CELL) : "BUFx4_ASAP7_75t_R"}]
            foreach {pin_name x y} $words {
                set pin [sta::find_pin $pin_name]
                if {$pin eq "NULL" || $pin eq ""} {
                    utl::error FLW 997 "ECO_BUFFER_LOADS names $pin_name, which is not in the design."
                }
                insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name eco_load_buffer -net_name eco_load_net
                utl::info FLW 998 "ECO buffers $pin_name at ($x, $y) um with $cell."
            }
        }
        slew_midpoints {
            if {[lsearch -exact $::env(ECO_STEPS) slew_midpoints] != 0} {
                utl::error FLW 913 "slew_midpoints reads the wires of ECO_INPUT and must be the session's first step."
            }
            foreach name {ECO_MIDPOINT_SLEW_PS ECO_MIDPOINT_MIN_UM} {
                if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
                    utl::error FLW 914 "slew_midpoints needs $name as a number."
                }
            }
            set cell [expr {[info exists ::env(ECO_NET_BUFFER_CELL)] && $::env(ECO_NET_BUFFER_CELL) ne "" \
                ? $::env(ECO_NET_BUFFER_CELL) : "BUFx4_ASAP7_75t_R"}]
            set um [$block getDbUnitsPerMicron]
            # One repeater a net: before all its loads over the limit, at
            # the midpoint of the path to the one with the slowest slew
            set loads {}
            set groups [dict create]
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                set wire [$net getWire]
                if {$wire eq "NULL" || [$wire getLength] < $::env(ECO_MIDPOINT_MIN_UM) * $um} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [sta::find_pin [$iterm getName]]
                    if {$pin eq "NULL" || $pin eq ""} {
                        utl::error FLW 919 "slew_midpoints finds no timing pin [$iterm getName]."
                    }
                    if {[get_property $pin is_clock]} continue
                    set slew [get_property $pin slew_max]
                    if {$slew > $::env(ECO_MIDPOINT_SLEW_PS)} {
                        dict lappend groups [$net getName] [list $slew [$iterm getName]]
                    }
                }
            }
            dict for {net_name members} $groups {
                lappend loads [lindex [lsort -real -decreasing -index 0 $members] 0 1]
            }
            utl::info FLW 915 "slew_midpoints: [llength $loads] nets with load pins over $::env(ECO_MIDPOINT_SLEW_PS) ps on nets over $::env(ECO_MIDPOINT_MIN_UM) um."
            if {[llength $loads]} {
                set script [file join [file dirname [file dirname $::env(FLOW_COMMON_DIR)]] scripts route_midpoints.py]
                # exec fails on the script's non-zero exit; the tool's banner
                # comes on the same stream and matches no line below
                set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
                set output [exec $openroad -python -exit $script --snap 1.5 --skip-unrouted \
                    --min-um $::env(ECO_MIDPOINT_MIN_UM) $::env(ECO_INPUT) {*}$loads 2>@1]
                set placed 0
                foreach line [split $output "\n"] {
                    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)  # (.*)$} $line -> pin_name x y note]} {
                        if {[string match "route_midpoints:*" $line]} { utl::info FLW 916 $line }
                        continue
                    }
                    set net_name [[[$block findITerm $pin_name] getNet] getName]
                    set pins [lmap member [dict get $groups $net_name] { sta::find_pin [lindex $member 1] }]
                    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                        -buffer_name eco_midpoint_buffer -net_name eco_midpoint_net
                    utl::info FLW 917 "ECO buffers [llength $pins] loads of $net_name at ($x, $y) um with $cell, midpoint to $pin_name: $note."
                    incr placed
                }
                utl::info FLW 918 "slew_midpoints: $placed repeaters."
            }
        }
        clone {
            set words [regexp -all -inline {\S+} $::env(ECO_CLONE_CELLS)]
            if {[llength $words] == 0 || [llength $words] % 4} {
                utl::error FLW 933 "ECO_CLONE_CELLS takes cell, new name, x and y in fours."
            }
            set overrides [dict create]
            if {[info exists ::env(ECO_CLONE_PINS)]} {
                set pin_words [regexp -all -inline {\S+} $::env(ECO_CLONE_PINS)]
                if {[llength $pin_words] % 3} {
                    utl::error FLW 934 "ECO_CLONE_PINS takes new cell, pin and net in threes."
                }
                foreach {name pin net} $pin_words { dict set overrides $name $pin $net }
            }
            set um [$block getDbUnitsPerMicron]
            set index 0
            set clones {}
            foreach {original_name name x y} $words {
                set original [$block findInst $original_name]
                if {$original eq "NULL" || [$block findInst $name] ne "NULL"} {
                    utl::error FLW 935 "ECO_CLONE_CELLS: no cell $original_name, or $name exists already."
                }
                set inst [odb::dbInst_create $block [$original getMaster] $name]
                $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
                $inst setPlacementStatus PLACED
                foreach iterm [$original getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    set copy [$inst findITerm $pin]
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {[$iterm getNet] eq "NULL"} continue
                        set net [odb::dbNet_create $block eco_clone_${index}_$pin]
                        $copy connect $net
                    } else {
                        lappend clones [list $name $pin [$iterm getNet]]
                    }
                }
                utl::info FLW 936 "ECO copies $original_name as $name at ($x, $y) um, outputs on eco_clone_${index}_*."
                incr index
            }
            # Inputs last, so that an override may name any copy's output net
            foreach entry $clones {
                lassign $entry name pin net
                set copy [[$block findInst $name] findITerm $pin]
                if {[dict exists $overrides $name $pin]} {
                    set net [$block findNet [dict get $overrides $name $pin]]
                    if {$net eq "NULL"} {
                        utl::error FLW 937 "ECO_CLONE_PINS names net [dict get $overrides $name $pin], which is not in the design."
                    }
                    dict unset overrides $name $pin
                }
                if {$net ne "NULL"} {
                    $copy connect $net
                }
            }
            dict for {name pins} $overrides {
                if {[dict size $pins]} {
                    utl::error FLW 938 "ECO_CLONE_PINS names [dict keys $pins] of $name, which is no input of a copy."
                }
            }
        }
        remove {
            foreach name [regexp -all -inline {\S+} $::env(ECO_REMOVE_CELLS)] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 939 "ECO_REMOVE_CELLS names $name, which is not in the design."
                }
                set nets {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                        utl::error FLW 903 "ECO_REMOVE_CELLS: $name still drives [[$net getName]]."
                    }
                    lappend nets $net
                }
                odb::dbInst_destroy $inst
                foreach net $nets {
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                utl::info FLW 904 "ECO removes $name."
            }
        }
        remove_buffers {
            foreach name [regexp -all -inline {\S+} $::env(ECO_REMOVE_BUFFERS)] {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                    utl::error FLW 907 "ECO_REMOVE_BUFFERS names $name, which is no buffer of the design."
                }
                clock_trim::remove_buffer $inst
                utl::info FLW 908 "ECO takes buffer $name out."
            }
        }
        reconnect {
            set words [regexp -all -inline {\S+} $::env(ECO_RECONNECT)]
            if {[llength $words] == 0 || [llength $words] % 3} {
                utl::error FLW 987 "ECO_RECONNECT takes instance, pin and net in threes."
            }
            foreach {inst_name pin_name net_name} $words {
                set inst [$block findInst $inst_name]
                set net [$block findNet $net_name]
                if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                    utl::error FLW 988 "ECO_RECONNECT: no $inst_name/$pin_name or no net $net_name."
                }
                set iterm [$inst findITerm $pin_name]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                utl::info FLW 989 "ECO moves $inst_name/$pin_name from [$old getName] to $net_name."
            }
        }
        hold_list {
            sta::worst_slack_cmd max
            set channel [open $::env(ECO_HOLD_LIST) w]
            set listed 0
            set all 0
            foreach inst [hold_buffers] {
                incr all
                set slack [get_property [get_pins [$inst getName]/Y] slack_max]
                if {$slack eq "INF" || $slack >= $::env(ECO_HOLD_LIST_SLACK)} continue
                puts $channel [list [$inst getName] $slack]
                incr listed
            }
            close $channel
            utl::info FLW 979 "ECO lists $listed of $all hold buffers, on paths with setup slack under $::env(ECO_HOLD_LIST_SLACK) ps."
        }
        unhold {
            if {$::env(CORNERS) ne "fast"} {
                utl::error FLW 983 "The unhold step runs with CORNERS = fast alone, not '$::env(CORNERS)'."
            }
            set channel [open $::env(ECO_HOLD_LIST)]
            set names [lmap line [split [read $channel] \n] { if {$line eq ""} continue; lindex $line 0 }]
            close $channel
            sta::worst_slack_cmd min
            set removed 0
            foreach name $names {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 981 "Hold buffer $name of $::env(ECO_HOLD_LIST) is not in the design."
                }
                set output [get_pins $name/Y]
                set slack [get_property $output slack_min]
                if {$slack eq "INF"} continue
                set delay 0.0
                foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
                    foreach property {delay_min_rise delay_min_fall} {
                        set delay [expr {max($delay, [get_property $edge $property])}]
                    }
                }
                if {$slack - $delay <= $::env(ECO_UNHOLD_MARGIN)} continue
                clock_trim::remove_buffer $inst
                incr removed
            }
            utl::info FLW 982 "ECO removes $removed of [llength $names] listed hold buffers."
        }
    }
    eco_slacks $step
}

# Only new and resized cells move in legalization. A cell swapped to a twin
# of another threshold voltage keeps its footprint, pins and wires.
proc vt_free {location master} {
    return [list $location [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]]
}
set changed {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now [vt_free [$instance getLocation] [[$instance getMaster] getName]]
    if {[dict exists $before $name] && [vt_free {*}[dict get $before $name]] eq $now && [$instance isPlaced]} {
        if {[$instance getPlacementStatus] ne "FIRM"} {
            $instance setPlacementStatus LOCKED
        }
    } elseif {![[$instance getMaster] isFiller]} {
        lappend changed $instance
    }
}
detailed_placement
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "LOCKED"} {
        $instance setPlacementStatus PLACED
    }
}
check_placement -verbose

set rerouted 0
foreach instance $changed {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set rewired 0
dict for {name pins} $pins_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[net_pins $net] ne $pins} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
utl::info FLW 975 "ECO changed [llength $changed] cells and routes $rerouted nets again, and $rewired whose pins changed."

# ECO_UNROUTE_NETS names nets whose wires come off before routing, where an
# earlier attempt of the same round stopped on DRT-1231 at one of their pins
if {[info exists ::env(ECO_UNROUTE_NETS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ECO_UNROUTE_NETS)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::warn FLW 985 "ECO_UNROUTE_NETS names $name, which is not in the design."
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}

# ECO_REROUTE_ALL = 1 takes every signal wire off and keeps the guides. On
# the top, detailed routing around the new cells stopped 30 minutes in with
# DRT-1231 (a scan pin of an untouched register without an access point),
# and its first iteration reroutes the whole top anyway.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    utl::info FLW 977 "ECO takes the wires off all $cleared routed signal nets."
}
set route_args $::env(ECO_GLOBAL_ROUTE_ARGS)
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    lappend route_args -resistance_aware
}
global_route -end_incremental {*}$route_args

if {$::env(ECO_ROUTE)} {
    # The detailed router takes its layers from set_routing_layers. The
    # top's global router is handed M8 without capacity (flow/noc_fabric/
    # grt_layers.tcl), and the detailed router is held to MAX_ROUTING_LAYER.
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
    if {[info exists ::env(ECO_DRT_END_ITERATION)] && $::env(ECO_DRT_END_ITERATION) ne ""} {
        lappend drt_args -droute_end_iter $::env(ECO_DRT_END_ITERATION)
    }
    if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
        lappend drt_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
        lappend drt_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }
    # DRT-1231 names a pin without an access point, on a net that the round
    # did not touch: the wires of every net so named come off too, and
    # routing starts again
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {[catch {detailed_route {*}$drt_args} message]} {incr attempt} {
        flush stdout
        set pins {}
        if {[file exists $log_file]} {
            set channel [open $log_file]
            foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
                lappend pins $pin
            }
            close $channel
        }
        if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        set cleared 0
        foreach pin [lsort -unique $pins] {
            set split [string last / $pin]
            set instance [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set iterm NULL
            if {$instance ne "NULL"} {
                set iterm [$instance findITerm [string range $pin [expr {$split + 1}] end]]
            }
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "$message: no net on $pin"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                utl::warn FLW 978 "Routing again without the wires of [$net getName], at $pin (DRT-1231)."
                incr cleared
            }
        }
        if {$cleared == 0} {
            error "$message: the nets at the pins without access points have no wires left"
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
}
source $::env(FLOW_COMMON_DIR)/port_net_names.tcl
rename_port_named_nets
write_db $::env(ECO_OUTPUT)
utl::info FLW 976 "ECO wrote $::env(ECO_OUTPUT)."
