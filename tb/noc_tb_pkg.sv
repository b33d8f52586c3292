// ============================================================================
// noc_tb_pkg.sv  Testbench constants, flit record and register offsets
// ============================================================================

package noc_tb_pkg;

  // Fabric size
  localparam int ROUTERS = 8;
  localparam int ROWS    = 2;
  localparam int VCS     = 4;
  localparam int DEPTH   = 4;

  // Flit as seen on a local port, with the cycle it was sent
  typedef struct packed {
    logic [31:0] cycle;
    logic        head;
    logic        tail;
    logic [63:0] flit;
  } flit_record_t;

  // Packet waiting in an agent
  typedef struct packed {
    logic [2:0]  destination;
    logic [2:0]  length;
    logic [2:0]  hold_after;
    logic [15:0] hold_cycles;
  } packet_t;

  // Agent traffic modes
  localparam logic [1:0] TRAFFIC_OFF    = 2'd0;
  localparam logic [1:0] TRAFFIC_RANDOM = 2'd1;
  localparam logic [1:0] TRAFFIC_LIST   = 2'd2;
  localparam int         LIST_SLOTS     = 1024;

  // AXI responses
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register offsets in a router block
  localparam logic [11:0] GATE_CTRL   = 12'h000;
  localparam logic [11:0] IDLE_CYCLES = 12'h004;
  localparam logic [11:0] EVER_ON     = 12'h008;
  localparam logic [11:0] FLITS_NORTH = 12'h010;
  localparam logic [11:0] FLITS_LOCAL = 12'h020;
  localparam logic [11:0] BYPASS      = 12'h024;
  localparam logic [11:0] WAKE        = 12'h028;
  localparam logic [11:0] STATUS      = 12'h800;

  // Unmapped entries in the model's register probes
  localparam int UNMAPPED = 0;

  // Inputs change an eighth of a period after the rising edge and outputs are
  // sampled on the falling edge, so no delta-cycle order between the bench
  // and gated clocks inside the fabric can matter.
  real period_cache = 0.0;

  function automatic real drive_delay();
    real period;
    if (period_cache == 0.0) begin
      if (!$value$plusargs("period_ns=%f", period)) begin
        period = 0.909;
      end
      period_cache = period;
    end
    return period_cache / 8.0;
  endfunction

  function automatic logic [11:0] register_address(int router, logic [11:0] offset);
    return 12'(router * 'h100) + offset;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

endpackage
