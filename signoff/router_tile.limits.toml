# router_tile: the hardened router tile, placed eight times in noc_fabric.
# Port budgets of this partition follow the implementation and stand in its own configuration.
kind = "block"
kit = "asap7"
cells = 51200                      # ceiling: twice the planned 25,600 cells

[limits]
ir_drop_pct = 0.5                  # 3% at 1.25x full load is 2.4% at full load; 0.5% of it inside the tile

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 9820                         # square outline at 54% utilization: 99.09 um die of the specification's RTL freeze
