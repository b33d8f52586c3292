# ============================================================================
# noc_fabric.func.sdc  Fabric top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909 [get_ports clk]

# AXI clock
# The divider's clock gate passes the first core pulse of every two, so
# axi_clk rises with core edges 1, 5, 9 and falls with edges 2, 6, 10. The
# clock is defined on the gate's output rather than on the divider register.
# The tree builder may copy the gate next to a far group of its sinks
# (clone_N_u_axi_clock_gate.u_icg, r34: the eight configuration gates). A
# copy shares the gate's clock and enable, so it carries the same clock.
set axi_gate_outputs [get_pins {u_axi_clock_gate.u_icg/GCLK}]
foreach pin [get_pins -quiet {clone_*_u_axi_clock_gate.u_icg/GCLK}] {
    lappend axi_gate_outputs $pin
}
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} $axi_gate_outputs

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
# Functional operation holds scan_en low. The flow times a merged mode of
# its own, with scan_en free (noc_fabric.flow.sdc).
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" disp*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set axi_clock  [at_mean_arrival axi_clk]

# Local ports
set local_inputs  [get_ports -filter "direction == input"  loc*]
set local_outputs [get_ports -filter "direction == output" loc*]
set_input_delay  {*}$core_clock -max 360 $local_inputs
set_input_delay  {*}$core_clock -min 0   $local_inputs
set_output_delay {*}$core_clock -max 360 $local_outputs
set_output_delay {*}$core_clock -min 0   $local_outputs

# Display bus
set display_inputs  [get_ports -filter "direction == input"  disp*]
set display_outputs [get_ports -filter "direction == output" disp*]
set_input_delay  {*}$core_clock -max 500 $display_inputs
set_input_delay  {*}$core_clock -min 0   $display_inputs
set_output_delay {*}$core_clock -max 500 $display_outputs
set_output_delay {*}$core_clock -min 0   $display_outputs

# AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input && name != axi_rst_n" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_clock -max 820 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 820 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# Scan ports and the AXI phase
set_input_delay  {*}$core_clock -max 360 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max 360 [get_ports {scan_out* divider_phase}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out* divider_phase}]

# Functional operation holds scan_en low, so every scan flop, the tiles'
# too, takes D and no register captures a scan input; the scan outputs
# carry only chain data, which nothing reads outside shift. The rtl check of
# sign-off proves each final netlist, with scan_en held at 0, equal to its
# RTL, which reads no scan input. The chains' setup is timed in shift, at
# the scan period; r19 read -398 ps here, from the west edge through the
# far tiles' timing views at 909 ps. Setup only: the ports keep their hold
# checks.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and axi_rst_n are asynchronous and enter through synchronizers.
# Their paths are bounded to one core period from the pin, without clock
# latency, instead of being timed against a clock edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# A removal check against an asynchronous pin edge has no meaning. The
# synchronizers take the release.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
