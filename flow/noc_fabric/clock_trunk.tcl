# ============================================================================
# clock_trunk.tcl  Matched clock trunk to the tiles and strips
# ============================================================================

# The trunk leaves the clock port along the central channel and splits
# twice, at the middle of the array and at the middle of each column pair,
# so that every tile pin lies behind the same wire and the same buffers.
# The last buffer of each column drives the two tiles' clock pins and,
# across each tile, a feed to the cluster of that router's strip (local
# retiming, sideband and reset stage). The tree builder then builds below
# the port's net, the strip nets and the clock gates' nets only (clk_nets).
# A BUFx12 stage costs about 25 ps at the slow corner and 120 um of wire
# about as much, so the repeaters stand up to 125 um apart: at 60 um, ten
# stages put the tile pins at 355.6 ps, against 287.9 ps from the stock
# tree (trial at the tree stage, r25). Each branch of the middle split has
# a driver of its own, so that no buffer drives more than 125 um.

namespace eval clock_trunk {
    variable block   [ord::get_db_block]
    variable um      [expr {double([$block getDbUnitsPerMicron])}]
    variable master  [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
    variable spacing $::env(CLOCK_TRUNK_SPACING)
    variable clk_net [[$block findBTerm clk] getNet]
    variable buffers 0

    proc place_buffer {name x y} {
        variable block
        variable um
        variable master
        variable buffers
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
        $inst setPlacementStatus PLACED
        incr buffers
        return $inst
    }

    proc new_net {name} {
        variable block
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        return $net
    }

    # count buffers spread evenly from x0 (exclusive) to x1 (inclusive),
    # the first fed by input; returns the last one's output net. A split
    # adds one at x0, so that each branch of a split has a driver of its own.
    proc segment {name input x0 x1 y count {split 0}} {
        set net $input
        for {set i [expr {$split ? 0 : 1}]} {$i <= $count} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
            set buffer [place_buffer ${name}_$i $x $y]
            [$buffer findITerm A] connect $net
            set net [new_net ${name}_net_$i]
            [$buffer findITerm Y] connect $net
        }
        return $net
    }

    proc centre {iterm} {
        variable um
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
    }
}

proc clock_trunk::build {} {
    variable block
    variable um
    variable spacing
    variable clk_net
    variable buffers
    variable strip_nets {}
    variable strip_sinks 0
    variable tree_nets

    # Tile pins
    set total_y 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^u_tile_r(\d)_c(\d)$} [$inst getName] -> row column]} continue
        set iterm [$inst findITerm clk]
        set tile_pin($row,$column) $iterm
        set tile_inst($row,$column) $inst
        set total_y [expr {$total_y + [lindex [centre $iterm] 1]}]
    }
    if {[array size tile_pin] != 8} {
        utl::error FLW 940 "Expected 8 tile clock pins, found [array size tile_pin]."
    }
    set channel_y [expr {$total_y / 8}]
    for {set column 0} {$column < 4} {incr column} {
        set column_x($column) [expr {([lindex [centre $tile_pin(0,$column)] 0] + \
                                      [lindex [centre $tile_pin(1,$column)] 0]) / 2}]
        foreach row {0 1} {
            $tile_pin($row,$column) disconnect
        }
    }

    # Root and split points
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set root_x   [expr {[$port_box xMax] / $um + 4.0}]
    set middle_x [expr {($column_x(0) + $column_x(3)) / 2}]
    set pair_x(0) [expr {($column_x(0) + $column_x(1)) / 2}]
    set pair_x(1) [expr {($column_x(2) + $column_x(3)) / 2}]

    set root [place_buffer clock_trunk_root $root_x $channel_y]
    [$root findITerm A] connect $clk_net
    set net [new_net clock_trunk_root_net]
    [$root findITerm Y] connect $net

    set count [expr {max(1, int(ceil(($middle_x - $root_x) / $spacing)))}]
    set middle_net [segment clock_trunk_spine $net $root_x $middle_x $channel_y $count]

    set pair_count [expr {max(1, int(ceil(abs($middle_x - $pair_x(0)) / $spacing)))}]
    set column_count [expr {max(1, int(ceil(abs($pair_x(0) - $column_x(0)) / $spacing)))}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set pair_net [segment clock_trunk_pair$pair $middle_net $middle_x $pair_x($pair) $channel_y $pair_count 1]
        foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set column_net($column) [segment clock_trunk_column$column $pair_net \
                $pair_x($pair) $column_x($column) $channel_y $column_count]
        }
    }

    # Tile pins and strip feeds
    set core [$block getCoreArea]
    for {set column 0} {$column < 4} {incr column} {
        foreach row {0 1} {
            $tile_pin($row,$column) connect $column_net($column)
        }

        foreach row {0 1} {
            set k [expr {4 * $row + $column}]
            set box [$tile_inst($row,$column) getBBox]
            if {$row == 0} {
                set strip_y [expr {([$core yMin] + [$box yMin]) / 2.0 / $um}]
            } else {
                set strip_y [expr {([$box yMax] + [$core yMax]) / 2.0 / $um}]
            }
            set offset [expr {$row == 0 ? -1.5 : 1.5}]
            set feed [place_buffer clock_strip_feed_$k [expr {$column_x($column) + $offset}] $channel_y]
            [$feed findITerm A] connect $column_net($column)
            set net [new_net clock_strip_feed_net_$k]
            [$feed findITerm Y] connect $net
            set strip [place_buffer clock_strip_$k $column_x($column) $strip_y]
            [$strip findITerm A] connect $net
            set strip_net [new_net strip_clk_$k]
            [$strip findITerm Y] connect $strip_net
            lappend strip_nets [$strip_net getName]

            # Strip cluster
            set patterns [list \
                local    [format {^u_local_r%d_c%d[./]} $row $column] \
                sideband [format {^gen_sideband\\?\[%d\\?\]\.u_sideband[./]} $k] \
                reset    [format {^tile_rst_n\\?\[%d\\?\]} $k]]
            foreach {kind pattern} $patterns {
                set moved 0
                foreach iterm [$clk_net getITerms] {
                    if {[regexp $pattern [[$iterm getInst] getName]]} {
                        $iterm disconnect
                        $iterm connect $strip_net
                        incr moved
                    }
                }
                if {$moved == 0} {
                    utl::error FLW 941 "No clock sink of router $k's $kind found on [$clk_net getName]."
                }
                incr strip_sinks $moved
            }
        }
    }

    # Nets the tree builder builds below
    set tree_nets [list [$clk_net getName] {*}$strip_nets]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }

    # Every register and clock gate must hang on a net that is listed or
    # that the trunk drives
    set known [dict create]
    foreach name $tree_nets { dict set known $name 1 }
    foreach net [$block getNets] {
        if {[string match clock_trunk_* [$net getName]] || [string match clock_strip_feed_net_* [$net getName]]} {
            dict set known [$net getName] 1
        }
    }
    set missing {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {![dict exists $known [[$iterm getNet] getName]]} {
            lappend missing "[$inst getName] on [[$iterm getNet] getName]"
        }
    }
    if {[llength $missing] > 0} {
        utl::error FLW 943 "[llength $missing] clock pins hang on nets that the tree builder would skip, such as [lrange $missing 0 2]."
    }

    utl::info FLW 942 [format "Clock trunk: %d buffers, channel at %.2f um, columns at %.2f %.2f %.2f %.2f um; %d strip sinks; %d nets for the tree builder." \
        $buffers $channel_y $column_x(0) $column_x(1) $column_x(2) $column_x(3) $strip_sinks [llength $tree_nets]]
}

clock_trunk::build
