// ============================================================================
// ICGx1_ASAP7_75t_R.v  Behavioural clock gate for project simulations
// ============================================================================

// The latch is open while CLK is low, as in the kit's cell. Used only by the
// project's own Icarus and Verilator scripts; sign-off supplies its own model.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
