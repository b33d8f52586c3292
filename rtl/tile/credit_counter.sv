// ============================================================================
// credit_counter.sv  Credit counter of one output VC
// ============================================================================

module credit_counter #(
  parameter int DEPTH    = 4,
  parameter bit SATURATE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic take,
  output logic available
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic                   full;

  assign full = count == COUNT_WIDTH'(DEPTH);

  // Credits beyond D are dropped on the local output, because an agent may
  // hold more slots than the counter covers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (credit && !take && !(SATURATE && full)) begin
      count <= count + 1'b1;
    end else if (take && !credit) begin
      count <= count - 1'b1;
    end
  end

  assign available = count != '0;

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !(!SATURATE && credit && !take && full))
    else $error("credit counter overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(take && count == '0))
    else $error("grant without a credit");

endmodule
