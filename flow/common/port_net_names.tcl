# ============================================================================
# port_net_names.tcl  Rename inner nets that carry a port's name
# ============================================================================

# A port buffer gives the port a new net and leaves its old one, which has
# the port's name, on the driver's side. write_verilog writes that name
# unescaped, so the netlist joins it to the port: a loop through the port
# buffer and two drivers on the port (r27, scan_out[32]).
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net eq "NULL" || $net eq [$bterm getNet]} continue
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        $net rename port_driver_$name
        incr renamed
    }
    utl::info FLW 986 "Renamed $renamed inner nets that carried a port's name."
}

if {[info exists ::env(PORT_NET_NAMES_DB)]} {
    read_db $::env(PORT_NET_NAMES_DB)
    rename_port_named_nets
    write_db $::env(PORT_NET_NAMES_DB)
}
