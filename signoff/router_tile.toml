# ============================================================================
# router_tile.toml  Sign-off configuration of the router tile
# ============================================================================
include = "signoff/router_tile.limits.toml"
design  = "designs/router_tile.json"

[files]
synth = "build/router_tile/results/asap7/router_tile/base/1_2_yosys.v"
odb   = "build/router_tile/results/asap7/router_tile/base/6_final.odb"
gds   = "build/router_tile/results/asap7/router_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load: uniform random traffic saturating all five inputs, with the
# display bus streaming, over the window the workload run reports
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/router_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/router_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The display register drives disp_out within 250 ps of its clock, so that
# the east tile of a row meets the top's 500 ps output budget.
[[timing.port]]
name      = ["disp_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.659]

# Scan pins come from the top's chains and ports, with no register to
# count on
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.454]

# Half the core period on each side of every other tile pin. Each
# functional input comes from a register, whose clock-to-output keeps it
# at least 25 ps after the clock.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.025, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.025, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace plain ones and the chains are stitched after placement"
