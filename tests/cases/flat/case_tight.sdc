# ============================================================================
# case_tight.sdc  Flat timing case with a clock no path meets
# ============================================================================

create_clock -name core_clk -period 60 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 4 [get_ports data_out]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set_input_delay  {*}$core_clock -max 100 [get_ports data_in]
set_input_delay  {*}$core_clock -min 20  [get_ports data_in]
set_output_delay {*}$core_clock -max 100 [get_ports data_out]
set_output_delay {*}$core_clock -min 0   [get_ports data_out]
