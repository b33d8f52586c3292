# ============================================================================
# case_generated.sdc  A generated clock that its master cannot reach
# ============================================================================
# A bad case for flat_timing.tcl's generated clocks: the clock generated at
# the first block's output buffer has no source latency, since the buffer's
# arcs are disabled. The script must stop, not time the clock from 0.

source tests/cases/flat/case_top.sdc
set_disable_timing [get_cells u_first/drive]
create_generated_clock -name side_clk -source [get_ports clk] -divide_by 2 [get_pins u_first/drive/Y]
