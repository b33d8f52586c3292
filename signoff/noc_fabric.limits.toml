# noc_fabric: the 2x4 mesh top level with its AXI4-Lite slave, counters and local-port retiming.
kind = "block"
kit = "asap7"
cells = 23600                      # ceiling: twice the top's own planned 11,800 cells

[limits]
ir_drop_pct = 1.9                  # 3% at 1.25x full load is 2.4% at full load; 1.9% of it in the top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818                  # core clock divided by two, synchronous
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = ["loc*"]
modes = ["func"]
input_ns = [0.0, 0.36]             # local agents are adjacent
output_ns = [0.0, 0.36]
load_ff = 4.0

[[timing.port]]
name = ["disp*"]
modes = ["func"]
input_ns = [0.0, 0.5]              # display engine is a far neighbour
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.82]             # against axi_clk at 1,818 ps
output_ns = [0.0, 0.82]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]             # other core-clock ports, as the local agents
output_ns = [0.0, 0.36]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]              # tester at 100 MHz
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Bench figures
[[goal]]
figure = "bench_link_flits_per_kcycle"
min = 1000                         # one flit per cycle per link direction (70.4 Gb/s)

[[goal]]
figure = "bench_max_buffered_hop_cycles"
max = 5

[[goal]]
figure = "bench_max_bypass_hop_cycles"
max = 3

[[goal]]
figure = "bench_max_display_cycles"
max = 7                            # display bus, die edge to die edge
