# ============================================================================
# clock.tcl  Fabric clock tree options and tile clocks
# ============================================================================

# Tile clocks
# With CLOCK_TRUNK = 1 the tiles and the strips hang on a matched trunk
# (clock_trunk.tcl). Otherwise the eight tile clock pins hang on a net of
# their own behind one buffer at the clock port, so that the builder gives
# them a tree of their own and the top's registers a separate one. The
# tiles are clocked early, by their internal insertion delay, once the tree
# is built (clock_balance.tcl).
if {[env_var_equals CLOCK_TRUNK 1]} {
    source $::env(CLOCK_TRUNK_TCL)
} else {
    set block    [ord::get_db_block]
    set clk_term [$block findBTerm clk]
    set clk_net  [$clk_term getNet]
    set tile_net [odb::dbNet_create $block tile_clk]
    $tile_net setSigType CLOCK

    set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] tile_clock_root]
    set pin_box   [[lindex [$clk_term getBPins] 0] getBBox]
    $tile_root setLocation [expr {[$pin_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
    $tile_root setPlacementStatus PLACED
    [$tile_root findITerm A] connect $clk_net
    [$tile_root findITerm Y] connect $tile_net

    set tile_pins 0
    foreach iterm [$clk_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $iterm disconnect
            $iterm connect $tile_net
            incr tile_pins
        }
    }
    if {$tile_pins != 8} {
        utl::error FLW 920 "Expected 8 tile clock pins on clk, found $tile_pins."
    }
}

# Tree options
# -apply_ndr none: with the builder's double spacing on the trees' root
# nets, global routing took the rule off one net a round against gcells
# that no rule frees (capacity 0 at the tiles' edges), 58 minutes in r33;
# with the rules off it ended in 6.6 minutes.
# -no_insertion_delay keeps the builder from balancing the top's registers
# against the tiles' internal delay from their Liberty views: it chained
# over 400 delay buffers, 1.7 ns on the AXI clock (r09). The tree is
# balanced after it is built instead. -macro_clustering_size 1 crashed the
# builder while it wrote the tree's nets (signal 11 in r09).
set ::env(CTS_ARGS) [list \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -no_insertion_delay \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr                    none \
    -repair_clock_nets]
if {[env_var_equals CLOCK_TRUNK 1]} {
    lappend ::env(CTS_ARGS) -clk_nets [join $::clock_trunk::tree_nets " "]
}
