// ============================================================================
// display_input.sv  Display bus input register of one row
// ============================================================================

module display_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  output logic         link_up,
  output logic         east_link_up,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic data_clk;

  // Link status, cleared as soon as the core reset pin is asserted
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= rst_n;
    end
  end

  // A copy of the link status for the row's east edge, where it holds
  // disp_out_valid low. One register cannot reach both die edges in a cycle.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      east_link_up <= 1'b0;
    end else begin
      east_link_up <= rst_n;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & link_up;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
