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

  logic [NUM_COUNTERS-1:0][STEP_WIDTH-1:0] step;
  logic                                    step_clk;
  logic                                    step_enable;

  assign step_enable = !rst_n | (|{event_flit, event_bypass, event_wake}) | (|step);

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        step[p] <= STEP_WIDTH'(event_flit[p]);
      end
      step[COUNTER_BYPASS] <= count_ones(NUM_DOMAINS'(event_bypass));
      step[COUNTER_WAKE]   <= count_ones(event_wake);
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

endmodule
