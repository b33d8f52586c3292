# ============================================================================
# noc_fabric.shift.sdc  Fabric top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The divider's clock gate is held open in shift, so it passes every edge of
# scan_clk to the AXI registers. The generated clock on its output, divided
# by one, names that branch, so that the AXI ports are timed against the
# registers behind the gate, as in func. Against the core registers' mean,
# the gate's own delay read as a hold miss of 104 ps on the AXI inputs
# (r19).
create_clock -name scan_clk -period 10000 [get_ports clk]
# Copies of the gate that the tree builder made carry the same clock
set axi_gate_outputs [get_pins {u_axi_clock_gate.u_icg/GCLK}]
foreach pin [get_pins -quiet {clone_*_u_axi_clock_gate.u_icg/GCLK}] {
    lappend axi_gate_outputs $pin
}
create_generated_clock -name axi_scan_clk -source [get_ports clk] -master_clock scan_clk \
    -divide_by 1 $axi_gate_outputs
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" disp*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester takes 3 ns of the scan period on each side of every port
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set axi_clock  [at_mean_arrival axi_scan_clk]

set clocked_inputs [get_ports -filter "direction == input" {loc* disp* scan_*}]
set axi_inputs     [get_ports -filter "direction == input && name != axi_rst_n" axi_*]
set axi_outputs    [get_ports -filter "direction == output" axi_*]
set core_outputs   [get_ports -filter "direction == output && name !~ axi_*" *]
set_input_delay  {*}$scan_clock -max 3000 $clocked_inputs
set_input_delay  {*}$scan_clock -min 0    $clocked_inputs
set_input_delay  {*}$axi_clock  -max 3000 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0    $axi_inputs
set_output_delay {*}$scan_clock -max 3000 $core_outputs
set_output_delay {*}$scan_clock -min 0    $core_outputs
set_output_delay {*}$axi_clock  -max 3000 $axi_outputs
set_output_delay {*}$axi_clock  -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and axi_rst_n are asynchronous and enter through synchronizers.
# Their paths are bounded to one scan period from the pin, without clock
# latency, instead of being timed against a clock edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# A removal check against an asynchronous pin edge has no meaning. The
# synchronizers take the release.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
