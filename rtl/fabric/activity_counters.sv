// ============================================================================
// activity_counters.sv  Activity counters with clear and read select
// ============================================================================

module activity_counters
  import noc_pkg::*;
#(
  parameter int NUM_ROUTERS  = 8,
  parameter int NUM_COUNTERS = NUM_PORTS + 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   divider_phase,

  // Events, registered beside each router
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]   event_flit,
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]   event_bypass,
  input  logic [NUM_ROUTERS-1:0][NUM_DOMAINS-1:0] event_wake,
  input  logic [NUM_ROUTERS-1:0]                  event_seen,

  // Clear and read, AXI domain
  input  logic                                   clear_request,
  input  logic [2:0]                             clear_router,
  input  logic [2:0]                             clear_index,
  input  logic                                   read_enable,
  input  logic [2:0]                             read_router,
  input  logic [2:0]                             read_index,
  output logic [31:0]                            read_value
);

  // ==========================================================================
  // Counters
  // ==========================================================================

  // clear_request comes from the AXI domain and lasts two core cycles, the
  // first with divider_phase low. The clear acts at the end of that first
  // cycle only, so it is taken once and lands before any read of the same
  // AXI cycle samples the counter.
  logic                                           clear_now;
  logic [NUM_ROUTERS-1:0][NUM_COUNTERS-1:0]       clear;
  logic [NUM_ROUTERS-1:0][NUM_COUNTERS-1:0][31:0] count;

  assign clear_now = clear_request & !divider_phase;

  for (genvar k = 0; k < NUM_ROUTERS; k++) begin : gen_router
    for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_clear
      assign clear[k][i] = clear_now && clear_router == 3'(k) && clear_index == 3'(i);
    end

    router_counters u_counters (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .event_flit   (event_flit[k]),
      .event_bypass (event_bypass[k]),
      .event_wake   (event_wake[k]),
      .event_seen   (event_seen[k]),
      .clear        (clear[k]),
      .count        (count[k])
    );
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The selected counter is registered here, in the core domain, so that the
  // 56-way select and the AXI read data register each get a full core cycle.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= count[read_router][read_index];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start at the third clock edge in a row with the reset low.
  // Before that, registers hold their power-up values, which no check
  // judges: a reset pipeline that starts from random state can show a low
  // edge or two of its own before the bench's reset arrives.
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
    if (!rst_n && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // A clear request starts in a cycle with divider_phase low and lasts
  // exactly two core cycles
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(clear_request && !$past(clear_request)) || !divider_phase)
    else $error("clear request out of phase with the AXI clock");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !($past(clear_request) && !$past(clear_request, 2)) || clear_request)
    else $error("clear request shorter than two core cycles");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !($past(clear_request) && $past(clear_request, 2)) || !clear_request)
    else $error("clear request longer than two core cycles");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !read_enable || read_index < 3'(NUM_COUNTERS))
    else $error("read of a counter that does not exist");

endmodule
