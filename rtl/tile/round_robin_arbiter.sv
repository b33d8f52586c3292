// ============================================================================
// round_robin_arbiter.sv  Round-robin arbiter with registered priority
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Requests at or above the pointer win first
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] next_mask;

  function automatic logic [WIDTH-1:0] lowest_set(input logic [WIDTH-1:0] bits);
    logic taken;
    lowest_set = '0;
    taken      = 1'b0;
    for (int j = 0; j < WIDTH; j++) begin
      lowest_set[j] = bits[j] && !taken;
      taken         = taken || bits[j];
    end
  endfunction

  assign masked_request = request & priority_mask;
  assign masked_grant   = lowest_set(masked_request);
  assign plain_grant    = lowest_set(request);
  assign grant          = (|masked_request) ? masked_grant : plain_grant;

  // Pointer moves past the winner
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int j = 0; j < WIDTH; j++) begin
      next_mask[j] = passed;
      passed       = passed || grant[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= next_mask;
    end
  end

endmodule
