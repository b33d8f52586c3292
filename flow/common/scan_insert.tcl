# ============================================================================
# scan_insert.tcl  Swap every plain flip-flop for its SDFH twin
# ============================================================================

# DFFHQNx1-x3 and SDFHx1-x3 both store the inverse of D and drive it on QN,
# so the twin takes over CLK, D and QN unchanged and adds SI and SE. dbInst
# swapMaster refuses masters with other pins, so each flop is destroyed and
# created again under its own name, place and fence.
set block [ord::get_db_block]
if {[set scan_en_port [$block findBTerm scan_en]] eq "NULL" || [set scan_en [$scan_en_port getNet]] eq "NULL"} {
    utl::error FLW 944 "[$block getName] has no scan_en port for the scan flops."
}

set plain_flops {}
set unscanned   {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} $name]} {
        lappend plain_flops $instance
    } elseif {![$master isSequential] || [$master isBlock] || [regexp {^(ICG|SDFH)} $name]} {
        continue
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend unscanned $instance
    } else {
        utl::error FLW 940 "[$instance getName] ($name) has no scan twin. Keep its master out with DONT_USE_CELLS."
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped [dict create]
foreach instance $plain_flops {
    set name     [$instance getName]
    set master   [$instance getMaster]
    set twin     [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
    set location [$instance getLocation]
    set orient   [$instance getOrient]
    set status   [$instance getPlacementStatus]
    set group    [$instance getGroup]
    set nets     [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$instance findITerm $pin] getNet]
    }

    odb::dbInst_destroy $instance
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict incr swapped "[$master getName] -> [$twin getName]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
dict for {pair count} $swapped {
    utl::info FLW 941 "Scan swap $pair: $count"
}
# No scan flop has an asynchronous clear, so these stay out of every chain
foreach instance $unscanned {
    utl::info FLW 942 "Unscanned [$instance getName] ([[$instance getMaster] getName])"
}
utl::info FLW 943 "[llength $plain_flops] flip-flops now scan, [llength $unscanned] with asynchronous reset unscanned."
