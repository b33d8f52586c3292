// ============================================================================
// router_counters.sv  Activity counters of one router
// ============================================================================

module router_counters
  import noc_pkg::*;
#(
  parameter int NUM_COUNTERS = NUM_PORTS + 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [NUM_PORTS-1:0]          event_flit,
  input  logic [NUM_PORTS-1:0]          event_bypass,
  input  logic [NUM_DOMAINS-1:0]        event_wake,
  input  logic                          event_seen,
  input  logic [NUM_COUNTERS-1:0]       clear,
  output logic [NUM_COUNTERS-1:0][31:0] count
);

  localparam int COUNTER_BYPASS = NUM_PORTS;
  localparam int COUNTER_WAKE   = NUM_PORTS + 1;
  localparam int STEP_WIDTH     = $clog2(NUM_DOMAINS + 1);

  function automatic logic [STEP_WIDTH-1:0] count_ones(input logic [NUM_DOMAINS-1:0] bits);
    logic [STEP_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < NUM_DOMAINS; i++) begin
      total = total + STEP_WIDTH'(bits[i]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Step register
  // ==========================================================================

  // event_seen is the registered OR of the event bits (router_sideband), and
  // step_any the OR of the step register, loaded with it at the same edges
  // from the events themselves. The step gate's enable is then one
  // three-input OR of registered bits (design review DR-36 and DR-37).
  logic [NUM_COUNTERS-1:0][STEP_WIDTH-1:0] step;
  logic                                    step_any;
  logic                                    step_clk;
  logic                                    step_enable;

  assign step_enable = !rst_n | event_seen | step_any;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step     <= '0;
      step_any <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        step[p] <= STEP_WIDTH'(event_flit[p]);
      end
      step[COUNTER_BYPASS] <= count_ones(NUM_DOMAINS'(event_bypass));
      step[COUNTER_WAKE]   <= count_ones(event_wake);
      step_any             <= |{event_flit, event_bypass, event_wake};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each counter is clocked only when it counts, clears or resets. A clear
  // keeps the step of the same edge, so no event after the clear is lost.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || clear[i] || step[i] != '0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= 32'(step[i]);
      end else begin
        value <= value + 32'(step[i]);
      end
    end

    assign count[i] = value;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start at the third clock edge in a row with the reset low, as in
  // activity_counters, and stop when scan_en rises: a shift loads the
  // registers with scan data, which only a reset makes consistent again.
  logic [1:0] reset_edges;
  logic       checks_armed;

  initial begin
    reset_edges  = 2'd0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // The registered OR that crosses the die equals the OR of the event bits
  // it stands for (DR-39)
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_armed)
    event_seen == |{event_flit, event_bypass, event_wake})
    else $error("event_seen differs from the OR of the event bits");

  // step_any equals the OR of the step register
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_armed)
    step_any == (step != '0))
    else $error("step_any differs from the OR of the step register");

  // Any event bit opens the step gate, so no event is lost (DR-39)
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_armed)
    !(|{event_flit, event_bypass, event_wake}) || step_enable)
    else $error("an event bit with the step gate closed");

endmodule
