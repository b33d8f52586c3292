# ============================================================================
# router_tile.func.sdc  Router tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds scan_en low. The flow times a merged mode of
# its own, with scan_en free (router_tile.flow.sdc).
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# A timing-view session sets ::timing_view and leaves the drivers out,
# because write_timing_model folds the clock port's driver into every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------
# Half the period lies outside the tile on each side of every pin: 454 ps
# before an input and 455 ps after an output.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 454 [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en scan_in*}]

# A register drives every functional pin (a neighbour's output register or
# the top's retiming, configuration and reset registers), and its
# clock-to-output alone exceeds 25 ps at the fast corner. With a minimum of
# 0, the registers behind the pins needed hold buffers on 4,837 paths
# (r15). The top's timing holds the pins to it.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend functional_inputs $port
    }
}
set_input_delay  {*}$core_clock -min 25  $functional_inputs
set_output_delay {*}$core_clock -max 455 [all_outputs]
set_output_delay {*}$core_clock -min 0   [all_outputs]

# The other end of that budget: every functional output changes no earlier
# than 25 ps after the tile's mean clock arrival, so that a neighbouring
# tile's inputs see the minimum they assume. Flat timing of r17 in r19 read
# -9.3 ps of hold tile to tile on 54 endpoints at the fast corner, where the
# outputs had only a minimum of 0. The scan outputs keep 0, as the scan
# inputs do.
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend functional_outputs $port
    }
}
set_output_delay {*}$core_clock -min -25 $functional_outputs

# Display stage
# The display register drives disp_out_* within 250 ps of its clock, so
# that the east tile of a row reaches the die edge within its 500 ps.
set_output_delay {*}$core_clock -max 659 [get_ports disp_out_*]
