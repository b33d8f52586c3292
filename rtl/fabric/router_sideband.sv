// ============================================================================
// router_sideband.sv  Configuration and event registers beside a router
// ============================================================================

module router_sideband
  import noc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Configuration, AXI domain
  input  logic                   config_update,
  input  logic                   gate_enable,
  input  logic [3:0]             idle_cycles,
  input  logic [NUM_DOMAINS-1:0] ever_on,

  // Configuration, to the router
  output logic                   cfg_gate_enable,
  output logic [3:0]             cfg_idle_cycles,
  output logic [NUM_DOMAINS-1:0] cfg_ever_on,

  // Events
  input  logic [NUM_PORTS-1:0]   tile_event_flit,
  input  logic [NUM_PORTS-1:0]   tile_event_bypass,
  input  logic [NUM_DOMAINS-1:0] tile_event_wake,
  output logic [NUM_PORTS-1:0]   event_flit,
  output logic [NUM_PORTS-1:0]   event_bypass,
  output logic [NUM_DOMAINS-1:0] event_wake,
  output logic                   event_seen
);

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // config_update is an AXI-domain flag that stays high for two core cycles
  // after a write to this router's block and through an AXI reset, so the
  // copy loads the settled register value at both edges.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_gate_enable <= gate_enable;
    cfg_idle_cycles <= idle_cycles;
    cfg_ever_on     <= ever_on;
  end

  // ==========================================================================
  // Event register
  // ==========================================================================

  // event_seen is the OR of the event bits, registered with them: the one
  // bit that crosses the die to open the step gate of this router's
  // counters, in place of an OR of every event bit formed after the
  // crossing (design review DR-36). It loads at every edge that loads the
  // event bits and is reset with them, so it always equals their OR.
  logic tile_event_any;
  logic event_clk;

  assign tile_event_any = |{tile_event_flit, tile_event_bypass, tile_event_wake};

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (!rst_n | tile_event_any | event_seen),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      event_flit   <= '0;
      event_bypass <= '0;
      event_wake   <= '0;
      event_seen   <= 1'b0;
    end else begin
      event_flit   <= tile_event_flit;
      event_bypass <= tile_event_bypass;
      event_wake   <= tile_event_wake;
      event_seen   <= tile_event_any;
    end
  end

endmodule
