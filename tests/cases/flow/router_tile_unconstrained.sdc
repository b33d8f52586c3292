# ============================================================================
# router_tile_unconstrained.sdc  Tile clock without port budgets
# ============================================================================

# The clock alone leaves every path from an input and to an output without
# a budget, which the endpoint check must report.
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
