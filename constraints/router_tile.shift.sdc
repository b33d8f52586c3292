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
# Shift holds scan_en high, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
set_input_delay  {*}$scan_clock -min 0    [all_inputs -no_clocks]
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]
