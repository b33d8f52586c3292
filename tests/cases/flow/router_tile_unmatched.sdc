# ============================================================================
# router_tile_unmatched.sdc  Tile constraints with names that match nothing
# ============================================================================

# A misspelt port, a filter that excludes every port of its pattern, a
# register pin under a name the netlist lacks and an undefined clock, each
# of which the name check must report
create_clock -name core_clk -period 909 [get_ports clk]
set_input_delay  -clock core_clk -max 454 [get_ports disp_in_vaild]
set_output_delay -clock core_clk -max 659 [get_ports -filter "direction == input" disp_out_*]
set_false_path -to [get_pins u_display_stage/out_valid_reg/D]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
