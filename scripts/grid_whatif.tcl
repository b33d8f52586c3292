# ============================================================================
# grid_whatif.tcl  Static drop of the top's grid from its floorplan
# ============================================================================
# An estimate for choosing the top's grid before placement, not sign-off's
# drop analysis: that reads the routed layout flat, tiles included, at the
# power of the bench's full-load window. Here OpenROAD's grid analysis
# reads the top's floorplan, whose tiles are abstracts fed at their M6
# supply pins, at 1.25 times full load:
#   - each tile draws GRID_TILE_W (default 16.0 mW: 1.25 times the 12.80 mW
#     of the tile's whole run r20);
#   - the top's own cells are not placed yet, so their share, GRID_TOP_W
#     (default 20.5 mW: 1.25 times the 118.8 mW of the top's run r21 less
#     eight tiles), is spread over the tap cells of the west column, the
#     strips and the channels (TAP_TAPCELL*, about 25 um apart in every
#     row), where the top's cells will stand;
#   - every other cell is taken out;
#   - the feed points are the bumps of signoff/noc_fabric.bumps.toml (their
#     figures in GRID_SOURCES, one "NET x y" line a point).
# GRID_PDN, where set, names a grid script to build in place of the one in
# the database, for comparing grids on one floorplan.
#
# Prints GRID_WHATIF VDD x% VSS y% budget z% PASS|FAIL and exits non-zero
# above GRID_BUDGET_PCT, or where the analysis can't run. The limits give
# the top 1.9% and the tile 0.5% of the supply at full load, 3% in all at
# 1.25 times full load. The drop here is at 1.25 times, so the default
# budget is the top's share scaled alike: 1.9% x 1.25 = 2.375%, which
# leaves 0.5% x 1.25 = 0.625% for the drop inside a tile (0.30% and 0.32%
# at full load in r20, 0.4% at 1.25 times).
#
# Environment: GRID_DB, GRID_SOURCES, GRID_OUT, and optionally GRID_PDN,
# GRID_TILE_W, GRID_TOP_W (W), GRID_BUDGET_PCT, GRID_LIB.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "GRID_WHATIF ERROR $message"
    exit 2
}

foreach name {GRID_DB GRID_SOURCES GRID_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set tile_w   [env_or GRID_TILE_W 0.0160]
set top_w    [env_or GRID_TOP_W 0.0205]
set budget   [env_or GRID_BUDGET_PCT 2.375]
set supply   0.7
file mkdir $::env(GRID_OUT)

if {[catch {read_db $::env(GRID_DB)} message]} {
    fail "can't read $::env(GRID_DB): $message"
}
set block [ord::get_db_block]

# Cells other than the tiles and the taps come out
set taps {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "router_tile"} {
        lappend tiles [$inst getName]
    } elseif {[string match TAPCELL* $master]} {
        # Row-end cells stay, without current; the taps within the rows,
        # about 25 um apart, carry the top's share
        if {[string match TAP_TAPCELL* [$inst getName]]} {
            lappend taps [$inst getName]
        }
    } else {
        odb::dbInst_destroy $inst
    }
}
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles in the floorplan, 8 expected"
}
if {[llength $taps] == 0} {
    fail "no tap cells in the floorplan"
}

if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    source $::env(GRID_PDN)
    pdngen
}

# One library for the analysis's corner; the powers are set by hand
read_liberty [env_or GRID_LIB $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach tile $tiles {
    set_pdnsim_inst_power -inst $tile -power $tile_w
}
set tap_w [expr {$top_w / [llength $taps]}]
puts [format "grid_whatif: 8 tiles at %.1f mW, %d tap cells at %.2f uW" [expr {1000 * $tile_w}] [llength $taps] [expr {1e6 * $tap_w}]]
foreach tap $taps {
    set_pdnsim_inst_power -inst $tap -power $tap_w
}

# Feed points: x, y, size and voltage, one file a net
set sources [open $::env(GRID_SOURCES)]
set counts [dict create VDD 0 VSS 0]
set files [dict create]
foreach net {VDD VSS} {
    dict set files $net [open $::env(GRID_OUT)/$net.loc w]
}
while {[gets $sources line] >= 0} {
    if {[llength $line] != 3 || [lindex $line 0] ni {VDD VSS}} {
        fail "unparsed source line: $line"
    }
    lassign $line net x y
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    puts [dict get $files $net] "$x,$y,1.6,$volts"
    dict incr counts $net
}
close $sources
foreach net {VDD VSS} {
    close [dict get $files $net]
    if {[dict get $counts $net] == 0} {
        fail "no feed points for $net"
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set verdict PASS
set summary ""
foreach net {VDD VSS} {
    set csv $::env(GRID_OUT)/$net.voltage.csv
    file delete $csv
    if {[catch {analyze_power_grid -net $net -vsrc $::env(GRID_OUT)/$net.loc -voltage_file $csv} message]} {
        fail "analysis of $net: $message"
    }
    # The worst node from the voltage file
    set file [open $csv]
    gets $file header
    set worst -1.0
    set nodes 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            fail "unparsed line in $csv: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 4]
        }
        incr nodes
    }
    close $file
    if {$nodes == 0} {
        fail "$csv holds no nodes"
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "grid_whatif: %s worst %.1f mV (%.2f%%) at %s, %d nodes, %d feed points" \
        $net [expr {1000 * $worst}] $percent [join $where " "] $nodes [dict get $counts $net]]
    append summary [format " %s %.2f%%" $net $percent]
    if {$percent > $budget} {
        set verdict FAIL
    }
}
puts "GRID_WHATIF$summary budget ${budget}% $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
