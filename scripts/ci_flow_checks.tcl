# ============================================================================
# ci_flow_checks.tcl  Constraint, macro and supply checks of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures {}
proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        lappend failures $name
    }
}

proc first_lines {text count} {
    return [join [lrange [split [string trim $text] "\n"] 0 [expr {$count - 1}]] "; "]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
    utl::error FLW 950 "$design is missing or unreadable."
}
if {[file extension $design] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty CHECK_LEFS]] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block  [ord::get_db_block]
set checks [env_var_or_empty CHECKS]
if {![llength $checks]} {
    utl::error FLW 951 "CHECKS names no check."
}
foreach check $checks {
    if {$check ni {sdc endpoints macros supply}} {
        utl::error FLW 952 "Unknown check $check."
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object that the SDC names must exist. OpenSTA only warns about a
# name that matches nothing, so its messages are caught and counted. A query
# whose filter drops every match draws no warning, so the queries are
# wrapped and an empty result is counted too, unless -quiet allows it.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::ci_$query
    proc ::$query {args} [format {
        set objects [uplevel 1 [list ::ci_%1$s {*}$args]]
        if {![llength $objects] && "-quiet" ni $args} {
            lappend ::empty_queries [concat %1$s $args]
        }
        return $objects
    } $query]
}

if {"sdc" in $checks || "endpoints" in $checks} {
    if {$::env(CHECK_MODE) ne "flow"} {
        set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
    }
    utl::teeStringBegin
    set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_error]
    set sdc_log [utl::teeStringEnd]
    if {$read_failed} {
        judge "sdc read" 0 "[file tail $::env(CHECK_SDC)] stops: $read_error"
    }
}

if {"sdc" in $checks} {
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_log]
    foreach query $empty_queries {
        lappend unmatched "$query matches nothing"
    }
    judge "sdc names" [expr {[llength $unmatched] == 0}] \
        [expr {[llength $unmatched] ? "[llength $unmatched] unmatched: [join [lrange $unmatched 0 5] {; }]" \
                                     : "every object in [file tail $::env(CHECK_SDC)] matched ($::env(CHECK_MODE) mode)"}]
}

# Unconstrained endpoints and unclocked registers
if {"endpoints" in $checks} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set setup_log [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $setup_log]
    set example [first_lines [regsub -all -line {^Warning:.*$} $setup_log ""] 4]
    judge "endpoints" [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? "[join $problems {; }] e.g. $example" \
                                   : "every endpoint constrained and every register clocked ($::env(CHECK_MODE) mode)"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed in a mirror orientation of R0, lie inside the core,
# overlap no other macro and have no standard-cell row beneath it.
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

if {"macros" in $checks} {
    set core   [$block getCoreArea]
    set macros {}
    set errors {}
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set name [$instance getName]
        set box  [$instance getBBox]
        lappend macros [list $name $box]
        if {[$instance getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            lappend errors "$name is [$instance getPlacementStatus]"
        }
        if {[$instance getOrient] ni {R0 MX MY R180}} {
            lappend errors "$name in [$instance getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name outside the core"
        }
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $box]} {
                lappend errors "$name over row [$row getName]"
                break
            }
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            lassign [lindex $macros $i] first first_box
            lassign [lindex $macros $j] second second_box
            if {[overlaps $first_box $second_box]} {
                lappend errors "$first overlaps $second"
            }
        }
    }
    judge "macros" [expr {[llength $errors] == 0}] \
        [expr {[llength $errors] ? "[llength $errors] errors: [join [lrange $errors 0 5] {; }]" \
                                 : "[llength $macros] macros fixed, inside the core and apart"}]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must be on a supply net of its own
# type once the database's own global connections are applied, as the
# final stage applies them. Cells that placement added wait for that step,
# so they are counted, not failed. The grid must reach every fixed instance
# and, where the block has supply pins, those pins. Cells are not legal
# before detailed placement, so the grid check leaves movable cells out
# (-floorplanning).
proc supply_pins {} {
    set pins  0
    set loose {}
    foreach instance [[ord::get_db_block] getInsts] {
        foreach iterm [$instance getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$instance getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $pins $loose]
}

if {"supply" in $checks} {
    lassign [supply_pins] pins waiting
    global_connect
    lassign [supply_pins] pins loose
    judge "supply pins" [expr {[llength $loose] == 0}] \
        [expr {[llength $loose] ? "[llength $loose] of $pins unconnected, e.g. [join [lrange $loose 0 3] {, }]" \
                                : "$pins supply pins on their nets, [llength $waiting] of them by the global connections"}]

    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set arguments [list -net [$net getName] -floorplanning]
        if {[llength [$net getBTerms]] == 0} {
            lappend arguments -dont_require_terminals
        }
        utl::teeStringBegin
        set grid_failed [catch {check_power_grid {*}$arguments} grid_error]
        set grid_log [utl::teeStringEnd]
        judge "grid [$net getName]" [expr {!$grid_failed}] \
            [expr {$grid_failed ? "$grid_error [first_lines [join [regexp -all -inline -line {^\[WARNING PSM.*$} $grid_log] \n] 3]" \
                                : "every shape connected[expr {[llength [$net getBTerms]] ? {, pins reached} : {}}]"}]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "ci_flow_checks [file tail $design] $::env(CHECK_MODE): $verdict"
if {[llength $failures]} {
    exit 1
}
