// ============================================================================
// sleep_controller.sv  Sleep state and root clock gate of one domain
// ============================================================================

module sleep_controller
  import tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  control_clk,
  input  logic                  rst_n,
  input  logic                  gate_rst_n,
  input  logic                  scan_en,
  input  logic                  may_sleep,
  input  logic                  demand,
  input  logic                  wake_seen,
  input  logic [IDLE_WIDTH-1:0] idle_cycles,
  output logic                  asleep,
  output logic                  woke,
  output logic                  domain_clk
);

  logic [IDLE_WIDTH-1:0] idle_count;
  logic                  idle_done;
  logic                  wake_up;
  logic                  fall_asleep;

  assign idle_done   = idle_count >= idle_cycles;
  assign wake_up     = asleep && (wake_seen || !may_sleep);
  assign fall_asleep = !asleep && may_sleep && idle_done && !demand && !wake_seen;

  // Sleep bit and wake event, clocked every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asleep <= 1'b0;
      woke   <= 1'b0;
    end else begin
      asleep <= (asleep && !wake_up) || fall_asleep;
      woke   <= wake_up;
    end
  end

  // Idle counter, behind the port control gate
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (demand || wake_seen) begin
      idle_count <= '0;
    end else if (idle_count != '1) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // Root gate
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (!asleep || !gate_rst_n),
    .test_enable (scan_en),
    .gated_clk   (domain_clk)
  );

endmodule
