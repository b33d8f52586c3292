# ============================================================================
# router_tile.shift.sdc  Router tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift drives scan_en high, which opens every clock gate. It stays free
# here and is timed as an input: OpenSTA passes no clock edge through a
# gate whose test enable is held at 1, and would leave every register
# behind a gate untimed.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------
# Half the scan period lies outside the tile on each side of every pin
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clock -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_clock -min 0    [get_ports {scan_en scan_in*}]

# Functional pins come from registers in shift mode too, and the scan flops
# time their data inputs whatever scan enable selects. With a minimum of
# 0, 1,668 such inputs missed hold at the fast corner (r17), which the
# functional mode's 25 ps already covers.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend functional_inputs $port
    }
}
set_input_delay  {*}$scan_clock -min 25   $functional_inputs
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]
