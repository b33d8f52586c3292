// ============================================================================
// noc_fabric.sv  2x4 mesh of router tiles with its top-level logic
// ============================================================================

module noc_fabric
  import noc_pkg::*;
(
  // Clocks, resets and scan
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  output logic          divider_phase,
  input  logic          scan_en,
  // Chains 32 to 35 are stitched through the top's own flip-flops in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out,

  // Local port 0
  input  logic          loc0_in_valid,
  input  logic [1:0]    loc0_in_vc,
  input  logic          loc0_in_head,
  input  logic          loc0_in_tail,
  input  logic [63:0]   loc0_in_flit,
  output logic [3:0]    loc0_in_credit,
  output logic          loc0_out_valid,
  output logic [1:0]    loc0_out_vc,
  output logic          loc0_out_head,
  output logic          loc0_out_tail,
  output logic [63:0]   loc0_out_flit,
  input  logic [3:0]    loc0_out_credit,
  output logic          loc0_link_up,

  // Local port 1
  input  logic          loc1_in_valid,
  input  logic [1:0]    loc1_in_vc,
  input  logic          loc1_in_head,
  input  logic          loc1_in_tail,
  input  logic [63:0]   loc1_in_flit,
  output logic [3:0]    loc1_in_credit,
  output logic          loc1_out_valid,
  output logic [1:0]    loc1_out_vc,
  output logic          loc1_out_head,
  output logic          loc1_out_tail,
  output logic [63:0]   loc1_out_flit,
  input  logic [3:0]    loc1_out_credit,
  output logic          loc1_link_up,

  // Local port 2
  input  logic          loc2_in_valid,
  input  logic [1:0]    loc2_in_vc,
  input  logic          loc2_in_head,
  input  logic          loc2_in_tail,
  input  logic [63:0]   loc2_in_flit,
  output logic [3:0]    loc2_in_credit,
  output logic          loc2_out_valid,
  output logic [1:0]    loc2_out_vc,
  output logic          loc2_out_head,
  output logic          loc2_out_tail,
  output logic [63:0]   loc2_out_flit,
  input  logic [3:0]    loc2_out_credit,
  output logic          loc2_link_up,

  // Local port 3
  input  logic          loc3_in_valid,
  input  logic [1:0]    loc3_in_vc,
  input  logic          loc3_in_head,
  input  logic          loc3_in_tail,
  input  logic [63:0]   loc3_in_flit,
  output logic [3:0]    loc3_in_credit,
  output logic          loc3_out_valid,
  output logic [1:0]    loc3_out_vc,
  output logic          loc3_out_head,
  output logic          loc3_out_tail,
  output logic [63:0]   loc3_out_flit,
  input  logic [3:0]    loc3_out_credit,
  output logic          loc3_link_up,

  // Local port 4
  input  logic          loc4_in_valid,
  input  logic [1:0]    loc4_in_vc,
  input  logic          loc4_in_head,
  input  logic          loc4_in_tail,
  input  logic [63:0]   loc4_in_flit,
  output logic [3:0]    loc4_in_credit,
  output logic          loc4_out_valid,
  output logic [1:0]    loc4_out_vc,
  output logic          loc4_out_head,
  output logic          loc4_out_tail,
  output logic [63:0]   loc4_out_flit,
  input  logic [3:0]    loc4_out_credit,
  output logic          loc4_link_up,

  // Local port 5
  input  logic          loc5_in_valid,
  input  logic [1:0]    loc5_in_vc,
  input  logic          loc5_in_head,
  input  logic          loc5_in_tail,
  input  logic [63:0]   loc5_in_flit,
  output logic [3:0]    loc5_in_credit,
  output logic          loc5_out_valid,
  output logic [1:0]    loc5_out_vc,
  output logic          loc5_out_head,
  output logic          loc5_out_tail,
  output logic [63:0]   loc5_out_flit,
  input  logic [3:0]    loc5_out_credit,
  output logic          loc5_link_up,

  // Local port 6
  input  logic          loc6_in_valid,
  input  logic [1:0]    loc6_in_vc,
  input  logic          loc6_in_head,
  input  logic          loc6_in_tail,
  input  logic [63:0]   loc6_in_flit,
  output logic [3:0]    loc6_in_credit,
  output logic          loc6_out_valid,
  output logic [1:0]    loc6_out_vc,
  output logic          loc6_out_head,
  output logic          loc6_out_tail,
  output logic [63:0]   loc6_out_flit,
  input  logic [3:0]    loc6_out_credit,
  output logic          loc6_link_up,

  // Local port 7
  input  logic          loc7_in_valid,
  input  logic [1:0]    loc7_in_vc,
  input  logic          loc7_in_head,
  input  logic          loc7_in_tail,
  input  logic [63:0]   loc7_in_flit,
  output logic [3:0]    loc7_in_credit,
  output logic          loc7_out_valid,
  output logic [1:0]    loc7_out_vc,
  output logic          loc7_out_head,
  output logic          loc7_out_tail,
  output logic [63:0]   loc7_out_flit,
  input  logic [3:0]    loc7_out_credit,
  output logic          loc7_link_up,

  // Display row 0
  input  logic          disp0_in_valid,
  input  logic [127:0]  disp0_in_data,
  output logic          disp0_out_valid,
  output logic [127:0]  disp0_out_data,
  output logic          disp0_link_up,

  // Display row 1
  input  logic          disp1_in_valid,
  input  logic [127:0]  disp1_in_data,
  output logic          disp1_out_valid,
  output logic [127:0]  disp1_out_data,
  output logic          disp1_link_up,

  // AXI4-Lite slave
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  localparam int NUM_ROUTERS = 8;
  localparam int NUM_ROWS    = 2;
  localparam int NUM_COLUMNS = 4;

  // ==========================================================================
  // AXI clock divider
  // ==========================================================================

  // The divider is cleared only while both resets are asserted, so a reset of
  // either domain alone never moves an AXI clock edge.
  logic both_rst_n;
  logic divider;
  logic axi_clk;

  reset_sync #(
    .STAGES (2)
  ) u_divider_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n | axi_rst_n),
    .sync_rst_n  (both_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign divider_phase = divider;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset tree: one root stage, then one stage beside each router and
  // one for the west column, so that every router and all of the top's own
  // core logic leave reset at the same edge. The synchronizer output is used
  // only as an asynchronous clear, of the root stage and of the link-up
  // registers, so every link reports down as soon as the pin is asserted.
  logic                   core_rst_sync_n;
  logic                   core_rst_root_n;
  logic                   west_rst_n;
  logic [NUM_ROUTERS-1:0] tile_rst_n;
  logic                   axi_rst_sync_n;

  reset_sync #(
    .STAGES (4)
  ) u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_rst_root_n <= 1'b0;
    end else begin
      core_rst_root_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_root_n;
  end

  for (genvar k = 0; k < NUM_ROUTERS; k++) begin : gen_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= core_rst_root_n;
    end
  end

  reset_sync #(
    .STAGES (2)
  ) u_axi_reset_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_rst_sync_n)
  );

  // ==========================================================================
  // Link channels
  // ==========================================================================

  typedef struct packed {
    logic                   valid;
    logic [VC_WIDTH-1:0]    vc;
    logic                   head;
    logic                   tail;
    logic [ROUTE_WIDTH-1:0] route;
    logic [FLIT_WIDTH-1:0]  flit;
    logic [NUM_VCS-1:0]     wake;
  } channel_t;

  // Mesh links: eastward and westward between columns c and c+1 of a row,
  // northward from row 0 to row 1 and southward back, both on north ports
  channel_t [NUM_ROWS-1:0][NUM_COLUMNS-2:0]              eastward;
  channel_t [NUM_ROWS-1:0][NUM_COLUMNS-2:0]              westward;
  channel_t [NUM_COLUMNS-1:0]                            northward;
  channel_t [NUM_COLUMNS-1:0]                            southward;
  logic     [NUM_ROWS-1:0][NUM_COLUMNS-2:0][NUM_VCS-1:0] eastward_credit;
  logic     [NUM_ROWS-1:0][NUM_COLUMNS-2:0][NUM_VCS-1:0] westward_credit;
  logic     [NUM_COLUMNS-1:0][NUM_VCS-1:0]               northward_credit;
  logic     [NUM_COLUMNS-1:0][NUM_VCS-1:0]               southward_credit;

  // Local links between the retiming and the routers
  channel_t [NUM_ROUTERS-1:0]                            local_in;
  logic     [NUM_ROUTERS-1:0][NUM_VCS-1:0]               local_in_credit;
  logic     [NUM_ROUTERS-1:0]                            local_out_valid;
  logic     [NUM_ROUTERS-1:0][VC_WIDTH-1:0]              local_out_vc;
  logic     [NUM_ROUTERS-1:0]                            local_out_head;
  logic     [NUM_ROUTERS-1:0]                            local_out_tail;
  logic     [NUM_ROUTERS-1:0][FLIT_WIDTH-1:0]            local_out_flit;
  logic     [NUM_ROUTERS-1:0][NUM_VCS-1:0]               local_out_credit;

  // Display bus into column c of each row, and out of the last column
  logic     [NUM_ROWS-1:0][NUM_COLUMNS-1:0]              display_valid;
  logic     [NUM_ROWS-1:0][NUM_COLUMNS-1:0][127:0]       display_data;
  logic     [NUM_ROWS-1:0]                               display_last_valid;
  logic     [NUM_ROWS-1:0]                               display_east_link_up;

  // Configuration and events of each router
  logic     [NUM_ROUTERS-1:0]                            cfg_gate_enable;
  logic     [NUM_ROUTERS-1:0][3:0]                       cfg_idle_cycles;
  logic     [NUM_ROUTERS-1:0][NUM_DOMAINS-1:0]           cfg_ever_on;
  logic     [NUM_ROUTERS-1:0][NUM_PORTS-1:0]             tile_event_flit;
  logic     [NUM_ROUTERS-1:0][NUM_PORTS-1:0]             tile_event_bypass;
  logic     [NUM_ROUTERS-1:0][NUM_DOMAINS-1:0]           tile_event_wake;

  // ==========================================================================
  // Local-port retiming
  // ==========================================================================

  local_retime #(
    .ROUTER_X (2'd0),
    .ROUTER_Y (1'b0)
  ) u_local_r0_c0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc0_link_up),
    .in_valid         (loc0_in_valid),
    .in_vc            (loc0_in_vc),
    .in_head          (loc0_in_head),
    .in_tail          (loc0_in_tail),
    .in_flit          (loc0_in_flit),
    .in_credit        (loc0_in_credit),
    .out_valid        (loc0_out_valid),
    .out_vc           (loc0_out_vc),
    .out_head         (loc0_out_head),
    .out_tail         (loc0_out_tail),
    .out_flit         (loc0_out_flit),
    .out_credit       (loc0_out_credit),
    .tile_in_valid    (local_in[0].valid),
    .tile_in_vc       (local_in[0].vc),
    .tile_in_head     (local_in[0].head),
    .tile_in_tail     (local_in[0].tail),
    .tile_in_route    (local_in[0].route),
    .tile_in_flit     (local_in[0].flit),
    .tile_in_wake     (local_in[0].wake),
    .tile_in_credit   (local_in_credit[0]),
    .tile_out_valid   (local_out_valid[0]),
    .tile_out_vc      (local_out_vc[0]),
    .tile_out_head    (local_out_head[0]),
    .tile_out_tail    (local_out_tail[0]),
    .tile_out_flit    (local_out_flit[0]),
    .tile_out_credit  (local_out_credit[0])
  );

  local_retime #(
    .ROUTER_X (2'd1),
    .ROUTER_Y (1'b0)
  ) u_local_r0_c1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc1_link_up),
    .in_valid         (loc1_in_valid),
    .in_vc            (loc1_in_vc),
    .in_head          (loc1_in_head),
    .in_tail          (loc1_in_tail),
    .in_flit          (loc1_in_flit),
    .in_credit        (loc1_in_credit),
    .out_valid        (loc1_out_valid),
    .out_vc           (loc1_out_vc),
    .out_head         (loc1_out_head),
    .out_tail         (loc1_out_tail),
    .out_flit         (loc1_out_flit),
    .out_credit       (loc1_out_credit),
    .tile_in_valid    (local_in[1].valid),
    .tile_in_vc       (local_in[1].vc),
    .tile_in_head     (local_in[1].head),
    .tile_in_tail     (local_in[1].tail),
    .tile_in_route    (local_in[1].route),
    .tile_in_flit     (local_in[1].flit),
    .tile_in_wake     (local_in[1].wake),
    .tile_in_credit   (local_in_credit[1]),
    .tile_out_valid   (local_out_valid[1]),
    .tile_out_vc      (local_out_vc[1]),
    .tile_out_head    (local_out_head[1]),
    .tile_out_tail    (local_out_tail[1]),
    .tile_out_flit    (local_out_flit[1]),
    .tile_out_credit  (local_out_credit[1])
  );

  local_retime #(
    .ROUTER_X (2'd2),
    .ROUTER_Y (1'b0)
  ) u_local_r0_c2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc2_link_up),
    .in_valid         (loc2_in_valid),
    .in_vc            (loc2_in_vc),
    .in_head          (loc2_in_head),
    .in_tail          (loc2_in_tail),
    .in_flit          (loc2_in_flit),
    .in_credit        (loc2_in_credit),
    .out_valid        (loc2_out_valid),
    .out_vc           (loc2_out_vc),
    .out_head         (loc2_out_head),
    .out_tail         (loc2_out_tail),
    .out_flit         (loc2_out_flit),
    .out_credit       (loc2_out_credit),
    .tile_in_valid    (local_in[2].valid),
    .tile_in_vc       (local_in[2].vc),
    .tile_in_head     (local_in[2].head),
    .tile_in_tail     (local_in[2].tail),
    .tile_in_route    (local_in[2].route),
    .tile_in_flit     (local_in[2].flit),
    .tile_in_wake     (local_in[2].wake),
    .tile_in_credit   (local_in_credit[2]),
    .tile_out_valid   (local_out_valid[2]),
    .tile_out_vc      (local_out_vc[2]),
    .tile_out_head    (local_out_head[2]),
    .tile_out_tail    (local_out_tail[2]),
    .tile_out_flit    (local_out_flit[2]),
    .tile_out_credit  (local_out_credit[2])
  );

  local_retime #(
    .ROUTER_X (2'd3),
    .ROUTER_Y (1'b0)
  ) u_local_r0_c3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc3_link_up),
    .in_valid         (loc3_in_valid),
    .in_vc            (loc3_in_vc),
    .in_head          (loc3_in_head),
    .in_tail          (loc3_in_tail),
    .in_flit          (loc3_in_flit),
    .in_credit        (loc3_in_credit),
    .out_valid        (loc3_out_valid),
    .out_vc           (loc3_out_vc),
    .out_head         (loc3_out_head),
    .out_tail         (loc3_out_tail),
    .out_flit         (loc3_out_flit),
    .out_credit       (loc3_out_credit),
    .tile_in_valid    (local_in[3].valid),
    .tile_in_vc       (local_in[3].vc),
    .tile_in_head     (local_in[3].head),
    .tile_in_tail     (local_in[3].tail),
    .tile_in_route    (local_in[3].route),
    .tile_in_flit     (local_in[3].flit),
    .tile_in_wake     (local_in[3].wake),
    .tile_in_credit   (local_in_credit[3]),
    .tile_out_valid   (local_out_valid[3]),
    .tile_out_vc      (local_out_vc[3]),
    .tile_out_head    (local_out_head[3]),
    .tile_out_tail    (local_out_tail[3]),
    .tile_out_flit    (local_out_flit[3]),
    .tile_out_credit  (local_out_credit[3])
  );

  local_retime #(
    .ROUTER_X (2'd0),
    .ROUTER_Y (1'b1)
  ) u_local_r1_c0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc4_link_up),
    .in_valid         (loc4_in_valid),
    .in_vc            (loc4_in_vc),
    .in_head          (loc4_in_head),
    .in_tail          (loc4_in_tail),
    .in_flit          (loc4_in_flit),
    .in_credit        (loc4_in_credit),
    .out_valid        (loc4_out_valid),
    .out_vc           (loc4_out_vc),
    .out_head         (loc4_out_head),
    .out_tail         (loc4_out_tail),
    .out_flit         (loc4_out_flit),
    .out_credit       (loc4_out_credit),
    .tile_in_valid    (local_in[4].valid),
    .tile_in_vc       (local_in[4].vc),
    .tile_in_head     (local_in[4].head),
    .tile_in_tail     (local_in[4].tail),
    .tile_in_route    (local_in[4].route),
    .tile_in_flit     (local_in[4].flit),
    .tile_in_wake     (local_in[4].wake),
    .tile_in_credit   (local_in_credit[4]),
    .tile_out_valid   (local_out_valid[4]),
    .tile_out_vc      (local_out_vc[4]),
    .tile_out_head    (local_out_head[4]),
    .tile_out_tail    (local_out_tail[4]),
    .tile_out_flit    (local_out_flit[4]),
    .tile_out_credit  (local_out_credit[4])
  );

  local_retime #(
    .ROUTER_X (2'd1),
    .ROUTER_Y (1'b1)
  ) u_local_r1_c1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc5_link_up),
    .in_valid         (loc5_in_valid),
    .in_vc            (loc5_in_vc),
    .in_head          (loc5_in_head),
    .in_tail          (loc5_in_tail),
    .in_flit          (loc5_in_flit),
    .in_credit        (loc5_in_credit),
    .out_valid        (loc5_out_valid),
    .out_vc           (loc5_out_vc),
    .out_head         (loc5_out_head),
    .out_tail         (loc5_out_tail),
    .out_flit         (loc5_out_flit),
    .out_credit       (loc5_out_credit),
    .tile_in_valid    (local_in[5].valid),
    .tile_in_vc       (local_in[5].vc),
    .tile_in_head     (local_in[5].head),
    .tile_in_tail     (local_in[5].tail),
    .tile_in_route    (local_in[5].route),
    .tile_in_flit     (local_in[5].flit),
    .tile_in_wake     (local_in[5].wake),
    .tile_in_credit   (local_in_credit[5]),
    .tile_out_valid   (local_out_valid[5]),
    .tile_out_vc      (local_out_vc[5]),
    .tile_out_head    (local_out_head[5]),
    .tile_out_tail    (local_out_tail[5]),
    .tile_out_flit    (local_out_flit[5]),
    .tile_out_credit  (local_out_credit[5])
  );

  local_retime #(
    .ROUTER_X (2'd2),
    .ROUTER_Y (1'b1)
  ) u_local_r1_c2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc6_link_up),
    .in_valid         (loc6_in_valid),
    .in_vc            (loc6_in_vc),
    .in_head          (loc6_in_head),
    .in_tail          (loc6_in_tail),
    .in_flit          (loc6_in_flit),
    .in_credit        (loc6_in_credit),
    .out_valid        (loc6_out_valid),
    .out_vc           (loc6_out_vc),
    .out_head         (loc6_out_head),
    .out_tail         (loc6_out_tail),
    .out_flit         (loc6_out_flit),
    .out_credit       (loc6_out_credit),
    .tile_in_valid    (local_in[6].valid),
    .tile_in_vc       (local_in[6].vc),
    .tile_in_head     (local_in[6].head),
    .tile_in_tail     (local_in[6].tail),
    .tile_in_route    (local_in[6].route),
    .tile_in_flit     (local_in[6].flit),
    .tile_in_wake     (local_in[6].wake),
    .tile_in_credit   (local_in_credit[6]),
    .tile_out_valid   (local_out_valid[6]),
    .tile_out_vc      (local_out_vc[6]),
    .tile_out_head    (local_out_head[6]),
    .tile_out_tail    (local_out_tail[6]),
    .tile_out_flit    (local_out_flit[6]),
    .tile_out_credit  (local_out_credit[6])
  );

  local_retime #(
    .ROUTER_X (2'd3),
    .ROUTER_Y (1'b1)
  ) u_local_r1_c3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .link_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .link_up          (loc7_link_up),
    .in_valid         (loc7_in_valid),
    .in_vc            (loc7_in_vc),
    .in_head          (loc7_in_head),
    .in_tail          (loc7_in_tail),
    .in_flit          (loc7_in_flit),
    .in_credit        (loc7_in_credit),
    .out_valid        (loc7_out_valid),
    .out_vc           (loc7_out_vc),
    .out_head         (loc7_out_head),
    .out_tail         (loc7_out_tail),
    .out_flit         (loc7_out_flit),
    .out_credit       (loc7_out_credit),
    .tile_in_valid    (local_in[7].valid),
    .tile_in_vc       (local_in[7].vc),
    .tile_in_head     (local_in[7].head),
    .tile_in_tail     (local_in[7].tail),
    .tile_in_route    (local_in[7].route),
    .tile_in_flit     (local_in[7].flit),
    .tile_in_wake     (local_in[7].wake),
    .tile_in_credit   (local_in_credit[7]),
    .tile_out_valid   (local_out_valid[7]),
    .tile_out_vc      (local_out_vc[7]),
    .tile_out_head    (local_out_head[7]),
    .tile_out_tail    (local_out_tail[7]),
    .tile_out_flit    (local_out_flit[7]),
    .tile_out_credit  (local_out_credit[7])
  );

  // ==========================================================================
  // Display input stages
  // ==========================================================================

  display_input u_display_r0 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .link_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .link_up      (disp0_link_up),
    .east_link_up (display_east_link_up[0]),
    .in_valid     (disp0_in_valid),
    .in_data      (disp0_in_data),
    .out_valid    (display_valid[0][0]),
    .out_data     (display_data[0][0])
  );

  display_input u_display_r1 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .link_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .link_up      (disp1_link_up),
    .east_link_up (display_east_link_up[1]),
    .in_valid     (disp1_in_valid),
    .in_data      (disp1_in_data),
    .out_valid    (display_valid[1][0]),
    .out_data     (display_data[1][0])
  );

  // The last stage of each row drives the east edge directly. Its valid is
  // masked with link up, so beats still in the row when the reset pin falls
  // never leave it.
  assign disp0_out_valid = display_last_valid[0] & display_east_link_up[0];
  assign disp1_out_valid = display_last_valid[1] & display_east_link_up[1];

  // ==========================================================================
  // Router tiles
  // ==========================================================================

  // Outputs toward the die edges and the local lookahead route and wake are
  // left open
  /* verilator lint_off PINCONNECTEMPTY */

  router_tile u_tile_r0_c0 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[0]),
    .tile_x               (2'd0),
    .tile_y               (1'b0),
    .north_in_valid       (southward[0].valid),
    .north_in_vc          (southward[0].vc),
    .north_in_head        (southward[0].head),
    .north_in_tail        (southward[0].tail),
    .north_in_route       (southward[0].route),
    .north_in_flit        (southward[0].flit),
    .north_in_wake        (southward[0].wake),
    .north_in_credit      (southward_credit[0]),
    .north_out_valid      (northward[0].valid),
    .north_out_vc         (northward[0].vc),
    .north_out_head       (northward[0].head),
    .north_out_tail       (northward[0].tail),
    .north_out_route      (northward[0].route),
    .north_out_flit       (northward[0].flit),
    .north_out_wake       (northward[0].wake),
    .north_out_credit     (northward_credit[0]),
    .east_in_valid        (westward[0][0].valid),
    .east_in_vc           (westward[0][0].vc),
    .east_in_head         (westward[0][0].head),
    .east_in_tail         (westward[0][0].tail),
    .east_in_route        (westward[0][0].route),
    .east_in_flit         (westward[0][0].flit),
    .east_in_wake         (westward[0][0].wake),
    .east_in_credit       (westward_credit[0][0]),
    .east_out_valid       (eastward[0][0].valid),
    .east_out_vc          (eastward[0][0].vc),
    .east_out_head        (eastward[0][0].head),
    .east_out_tail        (eastward[0][0].tail),
    .east_out_route       (eastward[0][0].route),
    .east_out_flit        (eastward[0][0].flit),
    .east_out_wake        (eastward[0][0].wake),
    .east_out_credit      (eastward_credit[0][0]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (1'b0),
    .west_in_vc           ('0),
    .west_in_head         (1'b0),
    .west_in_tail         (1'b0),
    .west_in_route        ('0),
    .west_in_flit         ('0),
    .west_in_wake         ('0),
    .west_in_credit       (),
    .west_out_valid       (),
    .west_out_vc          (),
    .west_out_head        (),
    .west_out_tail        (),
    .west_out_route       (),
    .west_out_flit        (),
    .west_out_wake        (),
    .west_out_credit      ('0),
    .local_in_valid       (local_in[0].valid),
    .local_in_vc          (local_in[0].vc),
    .local_in_head        (local_in[0].head),
    .local_in_tail        (local_in[0].tail),
    .local_in_route       (local_in[0].route),
    .local_in_flit        (local_in[0].flit),
    .local_in_wake        (local_in[0].wake),
    .local_in_credit      (local_in_credit[0]),
    .local_out_valid      (local_out_valid[0]),
    .local_out_vc         (local_out_vc[0]),
    .local_out_head       (local_out_head[0]),
    .local_out_tail       (local_out_tail[0]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[0]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[0]),
    .disp_in_valid        (display_valid[0][0]),
    .disp_in_data         (display_data[0][0]),
    .disp_out_valid       (display_valid[0][1]),
    .disp_out_data        (display_data[0][1]),
    .cfg_gate_enable      (cfg_gate_enable[0]),
    .cfg_idle_cycles      (cfg_idle_cycles[0]),
    .cfg_ever_on          (cfg_ever_on[0]),
    .event_flit           (tile_event_flit[0]),
    .event_bypass         (tile_event_bypass[0]),
    .event_wake           (tile_event_wake[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  router_tile u_tile_r0_c1 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[1]),
    .tile_x               (2'd1),
    .tile_y               (1'b0),
    .north_in_valid       (southward[1].valid),
    .north_in_vc          (southward[1].vc),
    .north_in_head        (southward[1].head),
    .north_in_tail        (southward[1].tail),
    .north_in_route       (southward[1].route),
    .north_in_flit        (southward[1].flit),
    .north_in_wake        (southward[1].wake),
    .north_in_credit      (southward_credit[1]),
    .north_out_valid      (northward[1].valid),
    .north_out_vc         (northward[1].vc),
    .north_out_head       (northward[1].head),
    .north_out_tail       (northward[1].tail),
    .north_out_route      (northward[1].route),
    .north_out_flit       (northward[1].flit),
    .north_out_wake       (northward[1].wake),
    .north_out_credit     (northward_credit[1]),
    .east_in_valid        (westward[0][1].valid),
    .east_in_vc           (westward[0][1].vc),
    .east_in_head         (westward[0][1].head),
    .east_in_tail         (westward[0][1].tail),
    .east_in_route        (westward[0][1].route),
    .east_in_flit         (westward[0][1].flit),
    .east_in_wake         (westward[0][1].wake),
    .east_in_credit       (westward_credit[0][1]),
    .east_out_valid       (eastward[0][1].valid),
    .east_out_vc          (eastward[0][1].vc),
    .east_out_head        (eastward[0][1].head),
    .east_out_tail        (eastward[0][1].tail),
    .east_out_route       (eastward[0][1].route),
    .east_out_flit        (eastward[0][1].flit),
    .east_out_wake        (eastward[0][1].wake),
    .east_out_credit      (eastward_credit[0][1]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[0][0].valid),
    .west_in_vc           (eastward[0][0].vc),
    .west_in_head         (eastward[0][0].head),
    .west_in_tail         (eastward[0][0].tail),
    .west_in_route        (eastward[0][0].route),
    .west_in_flit         (eastward[0][0].flit),
    .west_in_wake         (eastward[0][0].wake),
    .west_in_credit       (eastward_credit[0][0]),
    .west_out_valid       (westward[0][0].valid),
    .west_out_vc          (westward[0][0].vc),
    .west_out_head        (westward[0][0].head),
    .west_out_tail        (westward[0][0].tail),
    .west_out_route       (westward[0][0].route),
    .west_out_flit        (westward[0][0].flit),
    .west_out_wake        (westward[0][0].wake),
    .west_out_credit      (westward_credit[0][0]),
    .local_in_valid       (local_in[1].valid),
    .local_in_vc          (local_in[1].vc),
    .local_in_head        (local_in[1].head),
    .local_in_tail        (local_in[1].tail),
    .local_in_route       (local_in[1].route),
    .local_in_flit        (local_in[1].flit),
    .local_in_wake        (local_in[1].wake),
    .local_in_credit      (local_in_credit[1]),
    .local_out_valid      (local_out_valid[1]),
    .local_out_vc         (local_out_vc[1]),
    .local_out_head       (local_out_head[1]),
    .local_out_tail       (local_out_tail[1]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[1]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[1]),
    .disp_in_valid        (display_valid[0][1]),
    .disp_in_data         (display_data[0][1]),
    .disp_out_valid       (display_valid[0][2]),
    .disp_out_data        (display_data[0][2]),
    .cfg_gate_enable      (cfg_gate_enable[1]),
    .cfg_idle_cycles      (cfg_idle_cycles[1]),
    .cfg_ever_on          (cfg_ever_on[1]),
    .event_flit           (tile_event_flit[1]),
    .event_bypass         (tile_event_bypass[1]),
    .event_wake           (tile_event_wake[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  router_tile u_tile_r0_c2 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[2]),
    .tile_x               (2'd2),
    .tile_y               (1'b0),
    .north_in_valid       (southward[2].valid),
    .north_in_vc          (southward[2].vc),
    .north_in_head        (southward[2].head),
    .north_in_tail        (southward[2].tail),
    .north_in_route       (southward[2].route),
    .north_in_flit        (southward[2].flit),
    .north_in_wake        (southward[2].wake),
    .north_in_credit      (southward_credit[2]),
    .north_out_valid      (northward[2].valid),
    .north_out_vc         (northward[2].vc),
    .north_out_head       (northward[2].head),
    .north_out_tail       (northward[2].tail),
    .north_out_route      (northward[2].route),
    .north_out_flit       (northward[2].flit),
    .north_out_wake       (northward[2].wake),
    .north_out_credit     (northward_credit[2]),
    .east_in_valid        (westward[0][2].valid),
    .east_in_vc           (westward[0][2].vc),
    .east_in_head         (westward[0][2].head),
    .east_in_tail         (westward[0][2].tail),
    .east_in_route        (westward[0][2].route),
    .east_in_flit         (westward[0][2].flit),
    .east_in_wake         (westward[0][2].wake),
    .east_in_credit       (westward_credit[0][2]),
    .east_out_valid       (eastward[0][2].valid),
    .east_out_vc          (eastward[0][2].vc),
    .east_out_head        (eastward[0][2].head),
    .east_out_tail        (eastward[0][2].tail),
    .east_out_route       (eastward[0][2].route),
    .east_out_flit        (eastward[0][2].flit),
    .east_out_wake        (eastward[0][2].wake),
    .east_out_credit      (eastward_credit[0][2]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[0][1].valid),
    .west_in_vc           (eastward[0][1].vc),
    .west_in_head         (eastward[0][1].head),
    .west_in_tail         (eastward[0][1].tail),
    .west_in_route        (eastward[0][1].route),
    .west_in_flit         (eastward[0][1].flit),
    .west_in_wake         (eastward[0][1].wake),
    .west_in_credit       (eastward_credit[0][1]),
    .west_out_valid       (westward[0][1].valid),
    .west_out_vc          (westward[0][1].vc),
    .west_out_head        (westward[0][1].head),
    .west_out_tail        (westward[0][1].tail),
    .west_out_route       (westward[0][1].route),
    .west_out_flit        (westward[0][1].flit),
    .west_out_wake        (westward[0][1].wake),
    .west_out_credit      (westward_credit[0][1]),
    .local_in_valid       (local_in[2].valid),
    .local_in_vc          (local_in[2].vc),
    .local_in_head        (local_in[2].head),
    .local_in_tail        (local_in[2].tail),
    .local_in_route       (local_in[2].route),
    .local_in_flit        (local_in[2].flit),
    .local_in_wake        (local_in[2].wake),
    .local_in_credit      (local_in_credit[2]),
    .local_out_valid      (local_out_valid[2]),
    .local_out_vc         (local_out_vc[2]),
    .local_out_head       (local_out_head[2]),
    .local_out_tail       (local_out_tail[2]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[2]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[2]),
    .disp_in_valid        (display_valid[0][2]),
    .disp_in_data         (display_data[0][2]),
    .disp_out_valid       (display_valid[0][3]),
    .disp_out_data        (display_data[0][3]),
    .cfg_gate_enable      (cfg_gate_enable[2]),
    .cfg_idle_cycles      (cfg_idle_cycles[2]),
    .cfg_ever_on          (cfg_ever_on[2]),
    .event_flit           (tile_event_flit[2]),
    .event_bypass         (tile_event_bypass[2]),
    .event_wake           (tile_event_wake[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  router_tile u_tile_r0_c3 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[3]),
    .tile_x               (2'd3),
    .tile_y               (1'b0),
    .north_in_valid       (southward[3].valid),
    .north_in_vc          (southward[3].vc),
    .north_in_head        (southward[3].head),
    .north_in_tail        (southward[3].tail),
    .north_in_route       (southward[3].route),
    .north_in_flit        (southward[3].flit),
    .north_in_wake        (southward[3].wake),
    .north_in_credit      (southward_credit[3]),
    .north_out_valid      (northward[3].valid),
    .north_out_vc         (northward[3].vc),
    .north_out_head       (northward[3].head),
    .north_out_tail       (northward[3].tail),
    .north_out_route      (northward[3].route),
    .north_out_flit       (northward[3].flit),
    .north_out_wake       (northward[3].wake),
    .north_out_credit     (northward_credit[3]),
    .east_in_valid        (1'b0),
    .east_in_vc           ('0),
    .east_in_head         (1'b0),
    .east_in_tail         (1'b0),
    .east_in_route        ('0),
    .east_in_flit         ('0),
    .east_in_wake         ('0),
    .east_in_credit       (),
    .east_out_valid       (),
    .east_out_vc          (),
    .east_out_head        (),
    .east_out_tail        (),
    .east_out_route       (),
    .east_out_flit        (),
    .east_out_wake        (),
    .east_out_credit      ('0),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[0][2].valid),
    .west_in_vc           (eastward[0][2].vc),
    .west_in_head         (eastward[0][2].head),
    .west_in_tail         (eastward[0][2].tail),
    .west_in_route        (eastward[0][2].route),
    .west_in_flit         (eastward[0][2].flit),
    .west_in_wake         (eastward[0][2].wake),
    .west_in_credit       (eastward_credit[0][2]),
    .west_out_valid       (westward[0][2].valid),
    .west_out_vc          (westward[0][2].vc),
    .west_out_head        (westward[0][2].head),
    .west_out_tail        (westward[0][2].tail),
    .west_out_route       (westward[0][2].route),
    .west_out_flit        (westward[0][2].flit),
    .west_out_wake        (westward[0][2].wake),
    .west_out_credit      (westward_credit[0][2]),
    .local_in_valid       (local_in[3].valid),
    .local_in_vc          (local_in[3].vc),
    .local_in_head        (local_in[3].head),
    .local_in_tail        (local_in[3].tail),
    .local_in_route       (local_in[3].route),
    .local_in_flit        (local_in[3].flit),
    .local_in_wake        (local_in[3].wake),
    .local_in_credit      (local_in_credit[3]),
    .local_out_valid      (local_out_valid[3]),
    .local_out_vc         (local_out_vc[3]),
    .local_out_head       (local_out_head[3]),
    .local_out_tail       (local_out_tail[3]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[3]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[3]),
    .disp_in_valid        (display_valid[0][3]),
    .disp_in_data         (display_data[0][3]),
    .disp_out_valid       (display_last_valid[0]),
    .disp_out_data        (disp0_out_data),
    .cfg_gate_enable      (cfg_gate_enable[3]),
    .cfg_idle_cycles      (cfg_idle_cycles[3]),
    .cfg_ever_on          (cfg_ever_on[3]),
    .event_flit           (tile_event_flit[3]),
    .event_bypass         (tile_event_bypass[3]),
    .event_wake           (tile_event_wake[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  router_tile u_tile_r1_c0 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[4]),
    .tile_x               (2'd0),
    .tile_y               (1'b1),
    .north_in_valid       (northward[0].valid),
    .north_in_vc          (northward[0].vc),
    .north_in_head        (northward[0].head),
    .north_in_tail        (northward[0].tail),
    .north_in_route       (northward[0].route),
    .north_in_flit        (northward[0].flit),
    .north_in_wake        (northward[0].wake),
    .north_in_credit      (northward_credit[0]),
    .north_out_valid      (southward[0].valid),
    .north_out_vc         (southward[0].vc),
    .north_out_head       (southward[0].head),
    .north_out_tail       (southward[0].tail),
    .north_out_route      (southward[0].route),
    .north_out_flit       (southward[0].flit),
    .north_out_wake       (southward[0].wake),
    .north_out_credit     (southward_credit[0]),
    .east_in_valid        (westward[1][0].valid),
    .east_in_vc           (westward[1][0].vc),
    .east_in_head         (westward[1][0].head),
    .east_in_tail         (westward[1][0].tail),
    .east_in_route        (westward[1][0].route),
    .east_in_flit         (westward[1][0].flit),
    .east_in_wake         (westward[1][0].wake),
    .east_in_credit       (westward_credit[1][0]),
    .east_out_valid       (eastward[1][0].valid),
    .east_out_vc          (eastward[1][0].vc),
    .east_out_head        (eastward[1][0].head),
    .east_out_tail        (eastward[1][0].tail),
    .east_out_route       (eastward[1][0].route),
    .east_out_flit        (eastward[1][0].flit),
    .east_out_wake        (eastward[1][0].wake),
    .east_out_credit      (eastward_credit[1][0]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (1'b0),
    .west_in_vc           ('0),
    .west_in_head         (1'b0),
    .west_in_tail         (1'b0),
    .west_in_route        ('0),
    .west_in_flit         ('0),
    .west_in_wake         ('0),
    .west_in_credit       (),
    .west_out_valid       (),
    .west_out_vc          (),
    .west_out_head        (),
    .west_out_tail        (),
    .west_out_route       (),
    .west_out_flit        (),
    .west_out_wake        (),
    .west_out_credit      ('0),
    .local_in_valid       (local_in[4].valid),
    .local_in_vc          (local_in[4].vc),
    .local_in_head        (local_in[4].head),
    .local_in_tail        (local_in[4].tail),
    .local_in_route       (local_in[4].route),
    .local_in_flit        (local_in[4].flit),
    .local_in_wake        (local_in[4].wake),
    .local_in_credit      (local_in_credit[4]),
    .local_out_valid      (local_out_valid[4]),
    .local_out_vc         (local_out_vc[4]),
    .local_out_head       (local_out_head[4]),
    .local_out_tail       (local_out_tail[4]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[4]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[4]),
    .disp_in_valid        (display_valid[1][0]),
    .disp_in_data         (display_data[1][0]),
    .disp_out_valid       (display_valid[1][1]),
    .disp_out_data        (display_data[1][1]),
    .cfg_gate_enable      (cfg_gate_enable[4]),
    .cfg_idle_cycles      (cfg_idle_cycles[4]),
    .cfg_ever_on          (cfg_ever_on[4]),
    .event_flit           (tile_event_flit[4]),
    .event_bypass         (tile_event_bypass[4]),
    .event_wake           (tile_event_wake[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

  router_tile u_tile_r1_c1 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[5]),
    .tile_x               (2'd1),
    .tile_y               (1'b1),
    .north_in_valid       (northward[1].valid),
    .north_in_vc          (northward[1].vc),
    .north_in_head        (northward[1].head),
    .north_in_tail        (northward[1].tail),
    .north_in_route       (northward[1].route),
    .north_in_flit        (northward[1].flit),
    .north_in_wake        (northward[1].wake),
    .north_in_credit      (northward_credit[1]),
    .north_out_valid      (southward[1].valid),
    .north_out_vc         (southward[1].vc),
    .north_out_head       (southward[1].head),
    .north_out_tail       (southward[1].tail),
    .north_out_route      (southward[1].route),
    .north_out_flit       (southward[1].flit),
    .north_out_wake       (southward[1].wake),
    .north_out_credit     (southward_credit[1]),
    .east_in_valid        (westward[1][1].valid),
    .east_in_vc           (westward[1][1].vc),
    .east_in_head         (westward[1][1].head),
    .east_in_tail         (westward[1][1].tail),
    .east_in_route        (westward[1][1].route),
    .east_in_flit         (westward[1][1].flit),
    .east_in_wake         (westward[1][1].wake),
    .east_in_credit       (westward_credit[1][1]),
    .east_out_valid       (eastward[1][1].valid),
    .east_out_vc          (eastward[1][1].vc),
    .east_out_head        (eastward[1][1].head),
    .east_out_tail        (eastward[1][1].tail),
    .east_out_route       (eastward[1][1].route),
    .east_out_flit        (eastward[1][1].flit),
    .east_out_wake        (eastward[1][1].wake),
    .east_out_credit      (eastward_credit[1][1]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[1][0].valid),
    .west_in_vc           (eastward[1][0].vc),
    .west_in_head         (eastward[1][0].head),
    .west_in_tail         (eastward[1][0].tail),
    .west_in_route        (eastward[1][0].route),
    .west_in_flit         (eastward[1][0].flit),
    .west_in_wake         (eastward[1][0].wake),
    .west_in_credit       (eastward_credit[1][0]),
    .west_out_valid       (westward[1][0].valid),
    .west_out_vc          (westward[1][0].vc),
    .west_out_head        (westward[1][0].head),
    .west_out_tail        (westward[1][0].tail),
    .west_out_route       (westward[1][0].route),
    .west_out_flit        (westward[1][0].flit),
    .west_out_wake        (westward[1][0].wake),
    .west_out_credit      (westward_credit[1][0]),
    .local_in_valid       (local_in[5].valid),
    .local_in_vc          (local_in[5].vc),
    .local_in_head        (local_in[5].head),
    .local_in_tail        (local_in[5].tail),
    .local_in_route       (local_in[5].route),
    .local_in_flit        (local_in[5].flit),
    .local_in_wake        (local_in[5].wake),
    .local_in_credit      (local_in_credit[5]),
    .local_out_valid      (local_out_valid[5]),
    .local_out_vc         (local_out_vc[5]),
    .local_out_head       (local_out_head[5]),
    .local_out_tail       (local_out_tail[5]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[5]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[5]),
    .disp_in_valid        (display_valid[1][1]),
    .disp_in_data         (display_data[1][1]),
    .disp_out_valid       (display_valid[1][2]),
    .disp_out_data        (display_data[1][2]),
    .cfg_gate_enable      (cfg_gate_enable[5]),
    .cfg_idle_cycles      (cfg_idle_cycles[5]),
    .cfg_ever_on          (cfg_ever_on[5]),
    .event_flit           (tile_event_flit[5]),
    .event_bypass         (tile_event_bypass[5]),
    .event_wake           (tile_event_wake[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20])
  );

  router_tile u_tile_r1_c2 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[6]),
    .tile_x               (2'd2),
    .tile_y               (1'b1),
    .north_in_valid       (northward[2].valid),
    .north_in_vc          (northward[2].vc),
    .north_in_head        (northward[2].head),
    .north_in_tail        (northward[2].tail),
    .north_in_route       (northward[2].route),
    .north_in_flit        (northward[2].flit),
    .north_in_wake        (northward[2].wake),
    .north_in_credit      (northward_credit[2]),
    .north_out_valid      (southward[2].valid),
    .north_out_vc         (southward[2].vc),
    .north_out_head       (southward[2].head),
    .north_out_tail       (southward[2].tail),
    .north_out_route      (southward[2].route),
    .north_out_flit       (southward[2].flit),
    .north_out_wake       (southward[2].wake),
    .north_out_credit     (southward_credit[2]),
    .east_in_valid        (westward[1][2].valid),
    .east_in_vc           (westward[1][2].vc),
    .east_in_head         (westward[1][2].head),
    .east_in_tail         (westward[1][2].tail),
    .east_in_route        (westward[1][2].route),
    .east_in_flit         (westward[1][2].flit),
    .east_in_wake         (westward[1][2].wake),
    .east_in_credit       (westward_credit[1][2]),
    .east_out_valid       (eastward[1][2].valid),
    .east_out_vc          (eastward[1][2].vc),
    .east_out_head        (eastward[1][2].head),
    .east_out_tail        (eastward[1][2].tail),
    .east_out_route       (eastward[1][2].route),
    .east_out_flit        (eastward[1][2].flit),
    .east_out_wake        (eastward[1][2].wake),
    .east_out_credit      (eastward_credit[1][2]),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[1][1].valid),
    .west_in_vc           (eastward[1][1].vc),
    .west_in_head         (eastward[1][1].head),
    .west_in_tail         (eastward[1][1].tail),
    .west_in_route        (eastward[1][1].route),
    .west_in_flit         (eastward[1][1].flit),
    .west_in_wake         (eastward[1][1].wake),
    .west_in_credit       (eastward_credit[1][1]),
    .west_out_valid       (westward[1][1].valid),
    .west_out_vc          (westward[1][1].vc),
    .west_out_head        (westward[1][1].head),
    .west_out_tail        (westward[1][1].tail),
    .west_out_route       (westward[1][1].route),
    .west_out_flit        (westward[1][1].flit),
    .west_out_wake        (westward[1][1].wake),
    .west_out_credit      (westward_credit[1][1]),
    .local_in_valid       (local_in[6].valid),
    .local_in_vc          (local_in[6].vc),
    .local_in_head        (local_in[6].head),
    .local_in_tail        (local_in[6].tail),
    .local_in_route       (local_in[6].route),
    .local_in_flit        (local_in[6].flit),
    .local_in_wake        (local_in[6].wake),
    .local_in_credit      (local_in_credit[6]),
    .local_out_valid      (local_out_valid[6]),
    .local_out_vc         (local_out_vc[6]),
    .local_out_head       (local_out_head[6]),
    .local_out_tail       (local_out_tail[6]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[6]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[6]),
    .disp_in_valid        (display_valid[1][2]),
    .disp_in_data         (display_data[1][2]),
    .disp_out_valid       (display_valid[1][3]),
    .disp_out_data        (display_data[1][3]),
    .cfg_gate_enable      (cfg_gate_enable[6]),
    .cfg_idle_cycles      (cfg_idle_cycles[6]),
    .cfg_ever_on          (cfg_ever_on[6]),
    .event_flit           (tile_event_flit[6]),
    .event_bypass         (tile_event_bypass[6]),
    .event_wake           (tile_event_wake[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24])
  );

  router_tile u_tile_r1_c3 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[7]),
    .tile_x               (2'd3),
    .tile_y               (1'b1),
    .north_in_valid       (northward[3].valid),
    .north_in_vc          (northward[3].vc),
    .north_in_head        (northward[3].head),
    .north_in_tail        (northward[3].tail),
    .north_in_route       (northward[3].route),
    .north_in_flit        (northward[3].flit),
    .north_in_wake        (northward[3].wake),
    .north_in_credit      (northward_credit[3]),
    .north_out_valid      (southward[3].valid),
    .north_out_vc         (southward[3].vc),
    .north_out_head       (southward[3].head),
    .north_out_tail       (southward[3].tail),
    .north_out_route      (southward[3].route),
    .north_out_flit       (southward[3].flit),
    .north_out_wake       (southward[3].wake),
    .north_out_credit     (southward_credit[3]),
    .east_in_valid        (1'b0),
    .east_in_vc           ('0),
    .east_in_head         (1'b0),
    .east_in_tail         (1'b0),
    .east_in_route        ('0),
    .east_in_flit         ('0),
    .east_in_wake         ('0),
    .east_in_credit       (),
    .east_out_valid       (),
    .east_out_vc          (),
    .east_out_head        (),
    .east_out_tail        (),
    .east_out_route       (),
    .east_out_flit        (),
    .east_out_wake        (),
    .east_out_credit      ('0),
    .south_in_valid       (1'b0),
    .south_in_vc          ('0),
    .south_in_head        (1'b0),
    .south_in_tail        (1'b0),
    .south_in_route       ('0),
    .south_in_flit        ('0),
    .south_in_wake        ('0),
    .south_in_credit      (),
    .south_out_valid      (),
    .south_out_vc         (),
    .south_out_head       (),
    .south_out_tail       (),
    .south_out_route      (),
    .south_out_flit       (),
    .south_out_wake       (),
    .south_out_credit     ('0),
    .west_in_valid        (eastward[1][2].valid),
    .west_in_vc           (eastward[1][2].vc),
    .west_in_head         (eastward[1][2].head),
    .west_in_tail         (eastward[1][2].tail),
    .west_in_route        (eastward[1][2].route),
    .west_in_flit         (eastward[1][2].flit),
    .west_in_wake         (eastward[1][2].wake),
    .west_in_credit       (eastward_credit[1][2]),
    .west_out_valid       (westward[1][2].valid),
    .west_out_vc          (westward[1][2].vc),
    .west_out_head        (westward[1][2].head),
    .west_out_tail        (westward[1][2].tail),
    .west_out_route       (westward[1][2].route),
    .west_out_flit        (westward[1][2].flit),
    .west_out_wake        (westward[1][2].wake),
    .west_out_credit      (westward_credit[1][2]),
    .local_in_valid       (local_in[7].valid),
    .local_in_vc          (local_in[7].vc),
    .local_in_head        (local_in[7].head),
    .local_in_tail        (local_in[7].tail),
    .local_in_route       (local_in[7].route),
    .local_in_flit        (local_in[7].flit),
    .local_in_wake        (local_in[7].wake),
    .local_in_credit      (local_in_credit[7]),
    .local_out_valid      (local_out_valid[7]),
    .local_out_vc         (local_out_vc[7]),
    .local_out_head       (local_out_head[7]),
    .local_out_tail       (local_out_tail[7]),
    .local_out_route      (),
    .local_out_flit       (local_out_flit[7]),
    .local_out_wake       (),
    .local_out_credit     (local_out_credit[7]),
    .disp_in_valid        (display_valid[1][3]),
    .disp_in_data         (display_data[1][3]),
    .disp_out_valid       (display_last_valid[1]),
    .disp_out_data        (disp1_out_data),
    .cfg_gate_enable      (cfg_gate_enable[7]),
    .cfg_idle_cycles      (cfg_idle_cycles[7]),
    .cfg_ever_on          (cfg_ever_on[7]),
    .event_flit           (tile_event_flit[7]),
    .event_bypass         (tile_event_bypass[7]),
    .event_wake           (tile_event_wake[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[35:32] = '0;

  // ==========================================================================
  // Configuration and event registers beside each router
  // ==========================================================================

  logic [NUM_ROUTERS-1:0]                  config_update;
  logic [NUM_ROUTERS-1:0]                  gate_enable;
  logic [NUM_ROUTERS-1:0][3:0]             idle_cycles;
  logic [NUM_ROUTERS-1:0][NUM_DOMAINS-1:0] ever_on;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]   event_flit;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]   event_bypass;
  logic [NUM_ROUTERS-1:0][NUM_DOMAINS-1:0] event_wake;
  logic [NUM_ROUTERS-1:0]                  event_seen;

  for (genvar k = 0; k < NUM_ROUTERS; k++) begin : gen_sideband
    router_sideband u_sideband (
      .clk               (clk),
      .rst_n             (tile_rst_n[k]),
      .scan_en           (scan_en),
      .config_update     (config_update[k]),
      .gate_enable       (gate_enable[k]),
      .idle_cycles       (idle_cycles[k]),
      .ever_on           (ever_on[k]),
      .cfg_gate_enable   (cfg_gate_enable[k]),
      .cfg_idle_cycles   (cfg_idle_cycles[k]),
      .cfg_ever_on       (cfg_ever_on[k]),
      .tile_event_flit   (tile_event_flit[k]),
      .tile_event_bypass (tile_event_bypass[k]),
      .tile_event_wake   (tile_event_wake[k]),
      .event_flit        (event_flit[k]),
      .event_bypass      (event_bypass[k]),
      .event_wake        (event_wake[k]),
      .event_seen        (event_seen[k])
    );
  end

  // ==========================================================================
  // Activity counters
  // ==========================================================================

  logic        clear_request;
  logic [2:0]  clear_router;
  logic [2:0]  clear_index;
  logic        read_enable;
  logic [2:0]  read_router;
  logic [2:0]  read_index;
  logic [31:0] read_value;

  activity_counters #(
    .NUM_ROUTERS (NUM_ROUTERS)
  ) u_counters (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .divider_phase (divider),
    .event_flit    (event_flit),
    .event_bypass  (event_bypass),
    .event_wake    (event_wake),
    .event_seen    (event_seen),
    .clear_request (clear_request),
    .clear_router  (clear_router),
    .clear_index   (clear_index),
    .read_enable   (read_enable),
    .read_router   (read_router),
    .read_index    (read_index),
    .read_value    (read_value)
  );

  // ==========================================================================
  // AXI4-Lite slave
  // ==========================================================================

  axi_slave #(
    .NUM_ROUTERS (NUM_ROUTERS)
  ) u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_rst_sync_n),
    .scan_en       (scan_en),
    .awvalid       (axi_awvalid),
    .awready       (axi_awready),
    .awaddr        (axi_awaddr),
    .wvalid        (axi_wvalid),
    .wready        (axi_wready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .bvalid        (axi_bvalid),
    .bready        (axi_bready),
    .bresp         (axi_bresp),
    .arvalid       (axi_arvalid),
    .arready       (axi_arready),
    .araddr        (axi_araddr),
    .rvalid        (axi_rvalid),
    .rready        (axi_rready),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .core_ready    (west_rst_n),
    .clear_request (clear_request),
    .clear_router  (clear_router),
    .clear_index   (clear_index),
    .read_enable   (read_enable),
    .read_router   (read_router),
    .read_index    (read_index),
    .read_value    (read_value),
    .config_update (config_update),
    .gate_enable   (gate_enable),
    .idle_cycles   (idle_cycles),
    .ever_on       (ever_on)
  );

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
    if (both_rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!both_rst_n && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  // Two AXI clock edges are never less than two core cycles apart
  assert property (@(posedge clk) disable iff (!checks_armed)
    !($past(divider) && divider))
    else $error("AXI clock edges one core cycle apart");

  // The divider runs freely through a reset of either domain alone
  assert property (@(posedge clk) disable iff (!both_rst_n || !checks_armed)
    !($past(both_rst_n) && !$past(divider)) || divider)
    else $error("divider stopped outside a reset of both domains");

endmodule
