// ============================================================================
// router_tile.sv  Five-port clock-gated mesh router tile
// ============================================================================

module router_tile
  import noc_pkg::*;
  import tile_pkg::*;
#(
  parameter int FLITS_PER_VC = 4
) (
  // Clock, reset and straps
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  tile_x,
  input  logic                        tile_y,

  // North port
  input  logic                        north_in_valid,
  input  logic [VC_WIDTH-1:0]         north_in_vc,
  input  logic                        north_in_head,
  input  logic                        north_in_tail,
  input  logic [ROUTE_WIDTH-1:0]      north_in_route,
  input  logic [FLIT_WIDTH-1:0]       north_in_flit,
  input  logic [NUM_VCS-1:0]          north_in_wake,
  output logic [NUM_VCS-1:0]          north_in_credit,
  output logic                        north_out_valid,
  output logic [VC_WIDTH-1:0]         north_out_vc,
  output logic                        north_out_head,
  output logic                        north_out_tail,
  output logic [ROUTE_WIDTH-1:0]      north_out_route,
  output logic [FLIT_WIDTH-1:0]       north_out_flit,
  output logic [NUM_VCS-1:0]          north_out_wake,
  input  logic [NUM_VCS-1:0]          north_out_credit,

  // East port
  input  logic                        east_in_valid,
  input  logic [VC_WIDTH-1:0]         east_in_vc,
  input  logic                        east_in_head,
  input  logic                        east_in_tail,
  input  logic [ROUTE_WIDTH-1:0]      east_in_route,
  input  logic [FLIT_WIDTH-1:0]       east_in_flit,
  input  logic [NUM_VCS-1:0]          east_in_wake,
  output logic [NUM_VCS-1:0]          east_in_credit,
  output logic                        east_out_valid,
  output logic [VC_WIDTH-1:0]         east_out_vc,
  output logic                        east_out_head,
  output logic                        east_out_tail,
  output logic [ROUTE_WIDTH-1:0]      east_out_route,
  output logic [FLIT_WIDTH-1:0]       east_out_flit,
  output logic [NUM_VCS-1:0]          east_out_wake,
  input  logic [NUM_VCS-1:0]          east_out_credit,

  // South port
  input  logic                        south_in_valid,
  input  logic [VC_WIDTH-1:0]         south_in_vc,
  input  logic                        south_in_head,
  input  logic                        south_in_tail,
  input  logic [ROUTE_WIDTH-1:0]      south_in_route,
  input  logic [FLIT_WIDTH-1:0]       south_in_flit,
  input  logic [NUM_VCS-1:0]          south_in_wake,
  output logic [NUM_VCS-1:0]          south_in_credit,
  output logic                        south_out_valid,
  output logic [VC_WIDTH-1:0]         south_out_vc,
  output logic                        south_out_head,
  output logic                        south_out_tail,
  output logic [ROUTE_WIDTH-1:0]      south_out_route,
  output logic [FLIT_WIDTH-1:0]       south_out_flit,
  output logic [NUM_VCS-1:0]          south_out_wake,
  input  logic [NUM_VCS-1:0]          south_out_credit,

  // West port
  input  logic                        west_in_valid,
  input  logic [VC_WIDTH-1:0]         west_in_vc,
  input  logic                        west_in_head,
  input  logic                        west_in_tail,
  input  logic [ROUTE_WIDTH-1:0]      west_in_route,
  input  logic [FLIT_WIDTH-1:0]       west_in_flit,
  input  logic [NUM_VCS-1:0]          west_in_wake,
  output logic [NUM_VCS-1:0]          west_in_credit,
  output logic                        west_out_valid,
  output logic [VC_WIDTH-1:0]         west_out_vc,
  output logic                        west_out_head,
  output logic                        west_out_tail,
  output logic [ROUTE_WIDTH-1:0]      west_out_route,
  output logic [FLIT_WIDTH-1:0]       west_out_flit,
  output logic [NUM_VCS-1:0]          west_out_wake,
  input  logic [NUM_VCS-1:0]          west_out_credit,

  // Local port
  input  logic                        local_in_valid,
  input  logic [VC_WIDTH-1:0]         local_in_vc,
  input  logic                        local_in_head,
  input  logic                        local_in_tail,
  input  logic [ROUTE_WIDTH-1:0]      local_in_route,
  input  logic [FLIT_WIDTH-1:0]       local_in_flit,
  input  logic [NUM_VCS-1:0]          local_in_wake,
  output logic [NUM_VCS-1:0]          local_in_credit,
  output logic                        local_out_valid,
  output logic [VC_WIDTH-1:0]         local_out_vc,
  output logic                        local_out_head,
  output logic                        local_out_tail,
  output logic [ROUTE_WIDTH-1:0]      local_out_route,
  output logic [FLIT_WIDTH-1:0]       local_out_flit,
  output logic [NUM_VCS-1:0]          local_out_wake,
  input  logic [NUM_VCS-1:0]          local_out_credit,

  // Display stage
  input  logic                        disp_in_valid,
  input  logic [DISPLAY_WIDTH-1:0]    disp_in_data,
  output logic                        disp_out_valid,
  output logic [DISPLAY_WIDTH-1:0]    disp_out_data,

  // Configuration and events
  input  logic                        cfg_gate_enable,
  input  logic [IDLE_WIDTH-1:0]       cfg_idle_cycles,
  input  logic [NUM_DOMAINS-1:0]      cfg_ever_on,
  output logic [NUM_PORTS-1:0]        event_flit,
  output logic [NUM_PORTS-1:0]        event_bypass,
  output logic [NUM_DOMAINS-1:0]      event_wake,

  // Scan
  input  logic                        scan_en,
  // Scan inputs reach the flip-flops only when the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  // ==========================================================================
  // Port arrays, indexed by port number
  // ==========================================================================

  logic  [NUM_PORTS-1:0]                  in_valid;
  logic  [NUM_PORTS-1:0][VC_WIDTH-1:0]    in_vc;
  logic  [NUM_PORTS-1:0]                  in_head;
  logic  [NUM_PORTS-1:0]                  in_tail;
  logic  [NUM_PORTS-1:0][ROUTE_WIDTH-1:0] in_route;
  logic  [NUM_PORTS-1:0][FLIT_WIDTH-1:0]  in_flit;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]     in_wake;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]     in_credit;
  logic  [NUM_PORTS-1:0]                  out_valid;
  logic  [NUM_PORTS-1:0][VC_WIDTH-1:0]    out_vc;
  logic  [NUM_PORTS-1:0]                  out_head;
  logic  [NUM_PORTS-1:0]                  out_tail;
  logic  [NUM_PORTS-1:0][ROUTE_WIDTH-1:0] out_route;
  logic  [NUM_PORTS-1:0][FLIT_WIDTH-1:0]  out_flit;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]     out_wake;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]     out_credit;

  assign in_valid      = {local_in_valid, west_in_valid, south_in_valid, east_in_valid, north_in_valid};
  assign in_vc         = {local_in_vc, west_in_vc, south_in_vc, east_in_vc, north_in_vc};
  assign in_head       = {local_in_head, west_in_head, south_in_head, east_in_head, north_in_head};
  assign in_tail       = {local_in_tail, west_in_tail, south_in_tail, east_in_tail, north_in_tail};
  assign in_route      = {local_in_route, west_in_route, south_in_route, east_in_route, north_in_route};
  assign in_flit       = {local_in_flit, west_in_flit, south_in_flit, east_in_flit, north_in_flit};
  assign in_wake       = {local_in_wake, west_in_wake, south_in_wake, east_in_wake, north_in_wake};
  assign out_credit    = {local_out_credit, west_out_credit, south_out_credit, east_out_credit, north_out_credit};

  assign north_in_credit   = in_credit[PORT_NORTH];
  assign north_out_valid   = out_valid[PORT_NORTH];
  assign north_out_vc      = out_vc[PORT_NORTH];
  assign north_out_head    = out_head[PORT_NORTH];
  assign north_out_tail    = out_tail[PORT_NORTH];
  assign north_out_route   = out_route[PORT_NORTH];
  assign north_out_flit    = out_flit[PORT_NORTH];
  assign north_out_wake    = out_wake[PORT_NORTH];

  assign east_in_credit    = in_credit[PORT_EAST];
  assign east_out_valid    = out_valid[PORT_EAST];
  assign east_out_vc       = out_vc[PORT_EAST];
  assign east_out_head     = out_head[PORT_EAST];
  assign east_out_tail     = out_tail[PORT_EAST];
  assign east_out_route    = out_route[PORT_EAST];
  assign east_out_flit     = out_flit[PORT_EAST];
  assign east_out_wake     = out_wake[PORT_EAST];

  assign south_in_credit   = in_credit[PORT_SOUTH];
  assign south_out_valid   = out_valid[PORT_SOUTH];
  assign south_out_vc      = out_vc[PORT_SOUTH];
  assign south_out_head    = out_head[PORT_SOUTH];
  assign south_out_tail    = out_tail[PORT_SOUTH];
  assign south_out_route   = out_route[PORT_SOUTH];
  assign south_out_flit    = out_flit[PORT_SOUTH];
  assign south_out_wake    = out_wake[PORT_SOUTH];

  assign west_in_credit    = in_credit[PORT_WEST];
  assign west_out_valid    = out_valid[PORT_WEST];
  assign west_out_vc       = out_vc[PORT_WEST];
  assign west_out_head     = out_head[PORT_WEST];
  assign west_out_tail     = out_tail[PORT_WEST];
  assign west_out_route    = out_route[PORT_WEST];
  assign west_out_flit     = out_flit[PORT_WEST];
  assign west_out_wake     = out_wake[PORT_WEST];

  assign local_in_credit   = in_credit[PORT_LOCAL];
  assign local_out_valid   = out_valid[PORT_LOCAL];
  assign local_out_vc      = out_vc[PORT_LOCAL];
  assign local_out_head    = out_head[PORT_LOCAL];
  assign local_out_tail    = out_tail[PORT_LOCAL];
  assign local_out_route   = out_route[PORT_LOCAL];
  assign local_out_flit    = out_flit[PORT_LOCAL];
  assign local_out_wake    = out_wake[PORT_LOCAL];

  assign event_flit = out_valid;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Credit handout after reset
  // ==========================================================================

  localparam int HANDOUT_WIDTH = $clog2(FLITS_PER_VC + 1);

  logic [HANDOUT_WIDTH-1:0] handout_count;
  logic                     credit_handout;

  assign credit_handout = handout_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handout_count <= HANDOUT_WIDTH'(FLITS_PER_VC);
    end else if (credit_handout) begin
      handout_count <= handout_count - 1'b1;
    end
  end

  // ==========================================================================
  // Port control gates
  // ==========================================================================

  logic [NUM_DOMAINS-1:0] may_sleep;
  logic [NUM_PORTS-1:0]   input_control_request;
  logic [NUM_PORTS-1:0]   output_control_request;
  logic [NUM_PORTS-1:0]   control_clk;
  logic                   gate_rst_n;
  logic                   gate_enable;
  logic [NUM_DOMAINS-1:0] ever_on;
  logic [IDLE_WIDTH-1:0]  idle_cycles;

  // The clock-gate enables and the sleep counters see the reset and the
  // gating configuration one cycle late, from flops inside the tile. Their
  // paths from the pins missed timing against the early clock at the root
  // gates and sleep controllers, and the reset lasts long enough that every
  // gated flop still sees three reset edges.
  always_ff @(posedge clk) begin
    gate_rst_n  <= rst_n;
    gate_enable <= cfg_gate_enable;
    ever_on     <= cfg_ever_on;
    idle_cycles <= cfg_idle_cycles;
  end

  assign may_sleep = {NUM_DOMAINS{gate_enable}} & ~ever_on;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_control
    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (input_control_request[p] || output_control_request[p] || !gate_rst_n),
      .test_enable (scan_en),
      .gated_clk   (control_clk[p])
    );
  end

  // ==========================================================================
  // Input ports
  // ==========================================================================

  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]                front_valid;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]                front_head;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]                front_tail;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] front_route;
  logic  [NUM_PORTS-1:0][NUM_VCS-1:0]                input_grant;
  lane_t [NUM_PORTS-1:0]                             lanes;
  logic  [NUM_PORTS-1:0][NUM_PORTS-1:0]              arrival_route;
  logic  [NUM_PORTS-1:0][NUM_PORTS-1:0]              front_demand;
  logic  [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_VCS-1:0] wake_request;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    input_port #(
      .DEPTH (FLITS_PER_VC)
    ) u_input_port (
      .clk             (clk),
      .control_clk     (control_clk[p]),
      .rst_n           (rst_n),
      .gate_rst_n      (gate_rst_n),
      .scan_en         (scan_en),
      .tile_x          (tile_x),
      .tile_y          (tile_y),
      .in_valid        (in_valid[p]),
      .in_vc           (in_vc[p]),
      .in_head         (in_head[p]),
      .in_tail         (in_tail[p]),
      .in_route        (in_route[p]),
      .in_flit         (in_flit[p]),
      .in_wake         (in_wake[p]),
      .in_credit       (in_credit[p]),
      .credit_handout  (credit_handout),
      .may_sleep       (may_sleep[NUM_VCS*p +: NUM_VCS]),
      .idle_cycles     (idle_cycles),
      .front_valid     (front_valid[p]),
      .front_head      (front_head[p]),
      .front_tail      (front_tail[p]),
      .front_route     (front_route[p]),
      .grant_vc        (input_grant[p]),
      .lane            (lanes[p]),
      .arrival_route   (arrival_route[p]),
      .front_demand    (front_demand[p]),
      .wake_request    (wake_request[p]),
      .control_request (input_control_request[p]),
      .event_bypass    (event_bypass[p]),
      .event_wake      (event_wake[NUM_VCS*p +: NUM_VCS])
    );
  end

  // ==========================================================================
  // Switch allocator
  // ==========================================================================

  logic [NUM_PORTS-1:0]                output_open;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   credit_available;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   output_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_select;

  switch_allocator u_switch_allocator (
    .control_clk      (control_clk),
    .rst_n            (rst_n),
    .front_valid      (front_valid),
    .front_head       (front_head),
    .front_tail       (front_tail),
    .front_route      (front_route),
    .output_open      (output_open),
    .credit_available (credit_available),
    .input_grant      (input_grant),
    .output_grant     (output_grant),
    .grant_select     (grant_select)
  );

  // ==========================================================================
  // Output ports
  // ==========================================================================

  // Demand and wake per output
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              arrival_by_output;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              front_by_output;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_VCS-1:0] wake_by_output;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        arrival_by_output[o][i] = arrival_route[i][o];
        front_by_output[o][i]   = front_demand[i][o];
        wake_by_output[o][i]    = wake_request[i][o];
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    output_port #(
      .DEPTH    (FLITS_PER_VC),
      .SATURATE (o == PORT_LOCAL)
    ) u_output_port (
      .clk              (clk),
      .control_clk      (control_clk[o]),
      .rst_n            (rst_n),
      .gate_rst_n       (gate_rst_n),
      .scan_en          (scan_en),
      .may_sleep        (may_sleep[NUM_PORTS*NUM_VCS + o]),
      .idle_cycles      (idle_cycles),
      .lanes            (lanes),
      .grant_select     (grant_select[o]),
      .grant_vc         (output_grant[o]),
      .credit_available (credit_available[o]),
      .open             (output_open[o]),
      .arrival          (arrival_by_output[o]),
      .front_demand     (front_by_output[o]),
      .wake_request     (wake_by_output[o]),
      .out_valid        (out_valid[o]),
      .out_vc           (out_vc[o]),
      .out_head         (out_head[o]),
      .out_tail         (out_tail[o]),
      .out_route        (out_route[o]),
      .out_flit         (out_flit[o]),
      .out_wake         (out_wake[o]),
      .out_credit       (out_credit[o]),
      .control_request  (output_control_request[o]),
      .event_wake       (event_wake[NUM_PORTS*NUM_VCS + o])
    );
  end

  // ==========================================================================
  // Display stage
  // ==========================================================================

  display_stage u_display_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .gate_rst_n (gate_rst_n),
    .scan_en   (scan_en),
    .in_valid  (disp_in_valid),
    .in_data   (disp_in_data),
    .out_valid (disp_out_valid),
    .out_data  (disp_out_data)
  );

endmodule
