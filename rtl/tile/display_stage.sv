// ============================================================================
// display_stage.sv  Display bus register stage
// ============================================================================

module display_stage
  import tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [DISPLAY_WIDTH-1:0] in_data,
  output logic                     out_valid,
  output logic [DISPLAY_WIDTH-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data register
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid || !gate_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
