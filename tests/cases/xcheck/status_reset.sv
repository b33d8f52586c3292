// ============================================================================
// status_reset.sv  Reset check case with every control output reset
// ============================================================================

module status_reset (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        request,
  input  logic [7:0]  value,
  output logic        ready,
  output logic        busy,
  output logic [7:0]  axi_rdata
);

  logic [1:0] stage;
  logic       rst_n;
  logic       data_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], axi_rst_n};
    end
  end

  assign rst_n = stage[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy  <= 1'b0;
    end else begin
      ready <= 1'b1;
      busy  <= request;
    end
  end

  ICGx1_ASAP7_75t_R u_data_gate (
    .CLK  (clk),
    .ENA  (request),
    .SE   (1'b0),
    .GCLK (data_clk)
  );

  always_ff @(posedge data_clk) begin
    axi_rdata <= value;
  end

endmodule
