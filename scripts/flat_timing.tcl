# ============================================================================
# flat_timing.tcl  Flat timing of the fabric through its tiles
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# An analysis that cannot run exits with 2, a missed target with 1
proc cannot_run {message} {
    puts "FLAT_TIMING $::corner cannot run: $message"
    exit 2
}

proc require_file {path} {
    if {![file readable $path]} {
        cannot_run "$path is missing"
    }
    return [file normalize $path]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# One corner a session, as in sign-off: with two loaded, the generated
# clock's latency mixes them
set corner [setting FLAT_CORNER slow]
set library_variables {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $library_variables $corner]} {
    cannot_run "FLAT_CORNER must be slow or fast, not '$corner'"
}

set top_design  [setting FLAT_TOP noc_fabric]
set tile_design [setting FLAT_TILE router_tile]
set top_dir     [setting FLAT_TOP_DIR build/signoff/$top_design]
set tile_dir    [setting FLAT_TILE_DIR build/signoff/$tile_design]

set top_netlist  [require_file [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]]
set tile_netlist [require_file [setting FLAT_TILE_NETLIST $tile_dir/layout/final.v]]
# Sign-off names its extractions by corner: SS and FF
set spef_name    [dict get {slow SS fast FF} $corner]
set top_spef     [require_file [setting FLAT_TOP_SPEF $top_dir/parasitics/$spef_name.spef]]
set tile_spef    [require_file [setting FLAT_TILE_SPEF $tile_dir/parasitics/$spef_name.spef]]
# Each sign-off mode is timed with its own constraints
set mode         [setting FLAT_MODE func]
if {$mode ni {func shift}} {
    cannot_run "FLAT_MODE must be func or shift, not '$mode'"
}
set sdc_file     [require_file [setting FLAT_SDC constraints/$top_design.$mode.sdc]]
set out_dir      [file normalize [setting FLAT_OUT_DIR build/flat_timing]]

# Standard cells of the corner only. The tile's own Liberty stays out, so
# that the tile links to its netlist.
set library_files [setting FLAT_LIB_FILES [setting [dict get $library_variables $corner] ""]]
if {![llength $library_files]} {
    cannot_run "no Liberty files: set FLAT_LIB_FILES or [dict get $library_variables $corner]"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
if {[catch {
    foreach library_file $library_files {
        read_liberty [require_file $library_file]
    }
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design $top_design
} message]} {
    cannot_run "reading the netlists failed: $message"
}

# A cell that neither the Liberty files nor the netlists define becomes a
# black box. One without connections (a tap or filler cell) cannot change
# timing.
set black_boxes {}
foreach cell [[sta::find_library verilog] find_cells_matching * 0 0] {
    if {![$cell is_leaf]} continue
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [$cell name]" *] {
        if {[llength [get_pins -quiet -of_objects $instance]]} {
            lappend black_boxes "[get_full_name $instance] ([$cell name])"
        }
    }
}
if {[llength $black_boxes]} {
    cannot_run "[llength $black_boxes] cells have no model, such as [lrange $black_boxes 0 4]"
}

set tiles [lsort [lmap tile [get_cells -quiet -hierarchical -filter "ref_name == $tile_design" *] {get_full_name $tile}]]
if {![llength $tiles]} {
    cannot_run "$top_design holds no instance of $tile_design"
}
foreach tile $tiles {
    if {![llength [get_cells $tile/*]]} {
        cannot_run "$tile is empty, so $tile_netlist did not define $tile_design"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The top's SPEF goes first, each tile's after it, and all before the timer
# runs. OpenSTA then joins each boundary net's wires inside the tile to the
# top's. A SPEF read after the first timing update is taken in only in part,
# and the top's read last would drop the tiles' share of those nets.
#
# The port budgets count from the register nearest the mean clock arrival
# over the top's own registers, as in sign-off, where the tiles are macros.
# While the constraints are read, the register list that the budgets
# measure leaves out the tiles' registers (r32: over top and tiles, the
# reference sat 616 ps into a tile and read -9.5 ps where sign-off passed).
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set registers [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
        return $registers
    }
    set own {}
    foreach pin $registers {
        set name [get_full_name $pin]
        if {[lsearch -exact $::tiles [lindex [split $name /] 0]] < 0} {
            lappend own $pin
        }
    }
    return $own
}
if {[catch {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} message]} {
    cannot_run "reading parasitics or constraints failed: $message"
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Generated clocks
# A generated clock whose source pin no edge of its master reaches would be
# timed from 0 with no source latency.
if {[catch {
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
        if {![$clock is_generated]} continue
        set name [get_name $clock]
        foreach source [get_property $clock sources] {
            set reached 0
            dict for {key time} [::clock_arrival::edges [lindex [$source vertices] 0] rise max] {
                if {[lindex $key 0] eq $name && $time > 1e-12} { set reached 1 }
            }
            if {!$reached} {
                cannot_run "$name starts at [get_full_name $source] without latency"
            }
        }
    }
} message]} {
    cannot_run "checking the generated clocks' source latency failed: $message"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load needs no parasitics, and the extractor
# writes none for an unused input. Every other one must be annotated.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    set loaded 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
        }
    }
    $pins finish
    return $loaded
}

file mkdir $out_dir
set annotation_file $out_dir/${mode}_$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> listed names partial]} {
    cannot_run "report_parasitic_annotation gave an unknown answer, see $annotation_file"
}
set names [regexp -all -inline -line {^ \S.*$} $names]
if {[llength $names] != $listed} {
    cannot_run "report_parasitic_annotation listed [llength $names] of $listed unannotated drivers"
}
set unannotated 0
set unloaded 0
foreach name $names {
    if {[has_load [string trim $name]]} {
        incr unannotated
    } else {
        incr unloaded
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Each endpoint's worst path is sorted by where it starts and ends: in the
# top's own logic or in a tile. Sign-off times only the top and each tile
# alone, so tile paths under the top's clock tree and paths across the
# tile boundary are seen here first.
foreach tile $tiles {
    dict set tile_names $tile 1
}
set tile_depth [llength [split [lindex $tiles 0] /]]

proc region {pin} {
    set head [join [lrange [split [get_full_name $pin] /] 0 [expr {$::tile_depth - 1}]] /]
    if {[dict exists $::tile_names $head]} {
        return $head
    }
    return top
}

proc path_kind {start end} {
    if {$start eq "top" && $end eq "top"} { return "top" }
    if {$start eq $end}                   { return "inside a tile" }
    if {$start eq "top"}                  { return "top to tile" }
    if {$end eq "top"}                    { return "tile to top" }
    return "tile to tile"
}

set report_file $out_dir/${mode}_$corner.rpt
set report [open $report_file w]
puts $report "mode           $mode"
puts $report "corner         $corner"
puts $report "top netlist    $top_netlist"
puts $report "tile netlist   $tile_netlist"
puts $report "top SPEF       $top_spef"
puts $report "tile SPEF      $tile_spef"
puts $report "constraints    $sdc_file"
puts $report "tiles          [llength $tiles]: $tiles"
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $reference ,] clock pin
    puts $report [format "%-14s %s" "$clock budgets" "from $pin, the register nearest the mean arrival over the top's own registers"]
}
puts $report ""
puts $report [format "%-14s %d, and %d without load" "unannotated" $unannotated $unloaded]
puts $report [format "%-14s %d" "partially" $partial]
if {$listed + $partial} {
    puts $report "The drivers are listed in $annotation_file."
}
puts $report ""

if {[catch {
    set worst [dict create]
    foreach {check side} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        dict set worst $check $slack
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

        set kinds [dict create]
        set regions [dict create]
        set path_ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $path_ends]} {
            error "no $check check is constrained"
        }
        foreach path_end $path_ends {
            set end_slack [sta::time_sta_ui [$path_end slack]]
            set start [region [[[$path_end path] start_path] pin]]
            set end [region [$path_end pin]]
            foreach {table key} [list kinds [path_kind $start $end] regions $end] {
                if {![dict exists [set $table] $key]} {
                    dict set $table $key [list $end_slack 0 0]
                }
                lassign [dict get [set $table] $key] least endpoints failing
                dict set $table $key [list [expr {min($least, $end_slack)}] [incr endpoints] \
                    [expr {$failing + ($end_slack < 0)}]]
            }
        }

        puts $report [format "%-5s WNS %8.1f ps, TNS %10.1f ps" $check $slack $total]
        puts $report [format "  %-24s %10s %10s %8s" "paths" "WNS ps" "endpoints" "failing"]
        foreach table {kinds regions} {
            foreach key [lsort [dict keys [set $table]]] {
                lassign [dict get [set $table] $key] least endpoints failing
                set label [expr {$table eq "regions" ? "ending in $key" : $key}]
                puts $report [format "  %-24s %10.1f %10d %8d" $label $least $endpoints $failing]
            }
        }
        puts $report ""
    }
    close $report

    report_checks -path_delay min_max -format full_clock_expanded -group_path_count 10 \
        -fields {slew cap input_pins fanout} -digits 1 >> $report_file
    report_checks -path_delay min_max -format full_clock_expanded -through [get_pins -of_objects [get_cells $tiles]] \
        -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report_file
} message]} {
    cannot_run "the timing analysis failed: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set setup [dict get $worst setup]
set hold  [dict get $worst hold]
set passed [expr {$setup >= 0 && $hold >= 0 && $unannotated + $partial == 0}]
set summary [format "FLAT_TIMING %s %s %.1f %.1f %s" $mode $corner $setup $hold [expr {$passed ? "PASS" : "FAIL"}]]
if {$unannotated + $partial} {
    append summary " ($unannotated unannotated, $partial partially annotated drivers)"
}
set report [open $report_file a]
puts $report "\n$summary"
close $report
puts $summary
exit [expr {$passed ? 0 : 1}]
