// ============================================================================
// noc_fabric_tb.sv  Self-checking top-level testbench of noc_fabric
// ============================================================================

module noc_fabric_tb;
  import noc_tb_pkg::*;

  // ==========================================================================
  // Clock, run and cycle count
  // ==========================================================================

  string test_name;
  real   period_ns;
  logic  clk;
  int    cycle;

  // High and low phases in whole picoseconds, so that the period is exact
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    clk     = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Fabric
  // ==========================================================================

  logic                        core_rst_n;
  logic                        axi_rst_n;
  logic                        divider_phase;
  logic                        scan_en;
  logic [35:0]                 scan_in;
  logic [35:0]                 scan_out;

  logic [ROUTERS-1:0]          loc_in_valid;
  logic [ROUTERS-1:0][1:0]     loc_in_vc;
  logic [ROUTERS-1:0]          loc_in_head;
  logic [ROUTERS-1:0]          loc_in_tail;
  logic [ROUTERS-1:0][63:0]    loc_in_flit;
  logic [ROUTERS-1:0][3:0]     loc_in_credit;
  logic [ROUTERS-1:0]          loc_out_valid;
  logic [ROUTERS-1:0][1:0]     loc_out_vc;
  logic [ROUTERS-1:0]          loc_out_head;
  logic [ROUTERS-1:0]          loc_out_tail;
  logic [ROUTERS-1:0][63:0]    loc_out_flit;
  logic [ROUTERS-1:0][3:0]     loc_out_credit;
  logic [ROUTERS-1:0]          loc_link_up;

  logic [ROWS-1:0]             disp_in_valid;
  logic [ROWS-1:0][127:0]      disp_in_data;
  logic [ROWS-1:0]             disp_out_valid;
  logic [ROWS-1:0][127:0]      disp_out_data;
  logic [ROWS-1:0]             disp_link_up;

  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [11:0]                 axi_awaddr;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [31:0]                 axi_wdata;
  logic [3:0]                  axi_wstrb;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [1:0]                  axi_bresp;
  logic                        axi_arvalid;
  logic                        axi_arready;
  logic [11:0]                 axi_araddr;
  logic                        axi_rvalid;
  logic                        axi_rready;
  logic [31:0]                 axi_rdata;
  logic [1:0]                  axi_rresp;

  initial begin
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  noc_fabric dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .divider_phase    (divider_phase),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .loc0_in_valid    (loc_in_valid[0]),
    .loc0_in_vc       (loc_in_vc[0]),
    .loc0_in_head     (loc_in_head[0]),
    .loc0_in_tail     (loc_in_tail[0]),
    .loc0_in_flit     (loc_in_flit[0]),
    .loc0_in_credit   (loc_in_credit[0]),
    .loc0_out_valid   (loc_out_valid[0]),
    .loc0_out_vc      (loc_out_vc[0]),
    .loc0_out_head    (loc_out_head[0]),
    .loc0_out_tail    (loc_out_tail[0]),
    .loc0_out_flit    (loc_out_flit[0]),
    .loc0_out_credit  (loc_out_credit[0]),
    .loc0_link_up     (loc_link_up[0]),
    .loc1_in_valid    (loc_in_valid[1]),
    .loc1_in_vc       (loc_in_vc[1]),
    .loc1_in_head     (loc_in_head[1]),
    .loc1_in_tail     (loc_in_tail[1]),
    .loc1_in_flit     (loc_in_flit[1]),
    .loc1_in_credit   (loc_in_credit[1]),
    .loc1_out_valid   (loc_out_valid[1]),
    .loc1_out_vc      (loc_out_vc[1]),
    .loc1_out_head    (loc_out_head[1]),
    .loc1_out_tail    (loc_out_tail[1]),
    .loc1_out_flit    (loc_out_flit[1]),
    .loc1_out_credit  (loc_out_credit[1]),
    .loc1_link_up     (loc_link_up[1]),
    .loc2_in_valid    (loc_in_valid[2]),
    .loc2_in_vc       (loc_in_vc[2]),
    .loc2_in_head     (loc_in_head[2]),
    .loc2_in_tail     (loc_in_tail[2]),
    .loc2_in_flit     (loc_in_flit[2]),
    .loc2_in_credit   (loc_in_credit[2]),
    .loc2_out_valid   (loc_out_valid[2]),
    .loc2_out_vc      (loc_out_vc[2]),
    .loc2_out_head    (loc_out_head[2]),
    .loc2_out_tail    (loc_out_tail[2]),
    .loc2_out_flit    (loc_out_flit[2]),
    .loc2_out_credit  (loc_out_credit[2]),
    .loc2_link_up     (loc_link_up[2]),
    .loc3_in_valid    (loc_in_valid[3]),
    .loc3_in_vc       (loc_in_vc[3]),
    .loc3_in_head     (loc_in_head[3]),
    .loc3_in_tail     (loc_in_tail[3]),
    .loc3_in_flit     (loc_in_flit[3]),
    .loc3_in_credit   (loc_in_credit[3]),
    .loc3_out_valid   (loc_out_valid[3]),
    .loc3_out_vc      (loc_out_vc[3]),
    .loc3_out_head    (loc_out_head[3]),
    .loc3_out_tail    (loc_out_tail[3]),
    .loc3_out_flit    (loc_out_flit[3]),
    .loc3_out_credit  (loc_out_credit[3]),
    .loc3_link_up     (loc_link_up[3]),
    .loc4_in_valid    (loc_in_valid[4]),
    .loc4_in_vc       (loc_in_vc[4]),
    .loc4_in_head     (loc_in_head[4]),
    .loc4_in_tail     (loc_in_tail[4]),
    .loc4_in_flit     (loc_in_flit[4]),
    .loc4_in_credit   (loc_in_credit[4]),
    .loc4_out_valid   (loc_out_valid[4]),
    .loc4_out_vc      (loc_out_vc[4]),
    .loc4_out_head    (loc_out_head[4]),
    .loc4_out_tail    (loc_out_tail[4]),
    .loc4_out_flit    (loc_out_flit[4]),
    .loc4_out_credit  (loc_out_credit[4]),
    .loc4_link_up     (loc_link_up[4]),
    .loc5_in_valid    (loc_in_valid[5]),
    .loc5_in_vc       (loc_in_vc[5]),
    .loc5_in_head     (loc_in_head[5]),
    .loc5_in_tail     (loc_in_tail[5]),
    .loc5_in_flit     (loc_in_flit[5]),
    .loc5_in_credit   (loc_in_credit[5]),
    .loc5_out_valid   (loc_out_valid[5]),
    .loc5_out_vc      (loc_out_vc[5]),
    .loc5_out_head    (loc_out_head[5]),
    .loc5_out_tail    (loc_out_tail[5]),
    .loc5_out_flit    (loc_out_flit[5]),
    .loc5_out_credit  (loc_out_credit[5]),
    .loc5_link_up     (loc_link_up[5]),
    .loc6_in_valid    (loc_in_valid[6]),
    .loc6_in_vc       (loc_in_vc[6]),
    .loc6_in_head     (loc_in_head[6]),
    .loc6_in_tail     (loc_in_tail[6]),
    .loc6_in_flit     (loc_in_flit[6]),
    .loc6_in_credit   (loc_in_credit[6]),
    .loc6_out_valid   (loc_out_valid[6]),
    .loc6_out_vc      (loc_out_vc[6]),
    .loc6_out_head    (loc_out_head[6]),
    .loc6_out_tail    (loc_out_tail[6]),
    .loc6_out_flit    (loc_out_flit[6]),
    .loc6_out_credit  (loc_out_credit[6]),
    .loc6_link_up     (loc_link_up[6]),
    .loc7_in_valid    (loc_in_valid[7]),
    .loc7_in_vc       (loc_in_vc[7]),
    .loc7_in_head     (loc_in_head[7]),
    .loc7_in_tail     (loc_in_tail[7]),
    .loc7_in_flit     (loc_in_flit[7]),
    .loc7_in_credit   (loc_in_credit[7]),
    .loc7_out_valid   (loc_out_valid[7]),
    .loc7_out_vc      (loc_out_vc[7]),
    .loc7_out_head    (loc_out_head[7]),
    .loc7_out_tail    (loc_out_tail[7]),
    .loc7_out_flit    (loc_out_flit[7]),
    .loc7_out_credit  (loc_out_credit[7]),
    .loc7_link_up     (loc_link_up[7]),
    .disp0_in_valid   (disp_in_valid[0]),
    .disp0_in_data    (disp_in_data[0]),
    .disp0_out_valid  (disp_out_valid[0]),
    .disp0_out_data   (disp_out_data[0]),
    .disp0_link_up    (disp_link_up[0]),
    .disp1_in_valid   (disp_in_valid[1]),
    .disp1_in_data    (disp_in_data[1]),
    .disp1_out_valid  (disp_out_valid[1]),
    .disp1_out_data   (disp_out_data[1]),
    .disp1_link_up    (disp_link_up[1]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // ==========================================================================
  // Local agents
  // ==========================================================================

  logic                        checking;

  logic [1:0]                  agent_mode [ROUTERS];
  logic [8:0]                  agent_send_rate [ROUTERS];
  logic [3:0]                  agent_vc_mask [ROUTERS];
  logic [7:0]                  agent_destinations [ROUTERS];
  logic [2:0]                  agent_max_length [ROUTERS];
  logic                        agent_push_valid [ROUTERS];
  logic [1:0]                  agent_push_vc [ROUTERS];
  packet_t                     agent_push_packet [ROUTERS];
  logic [4:0]                  agent_slots [ROUTERS];
  logic [3:0]                  agent_drain_mask [ROUTERS];
  logic [8:0]                  agent_drain_rate [ROUTERS];
  logic                        agent_noise [ROUTERS];
  logic [ROUTERS-1:0]          agent_busy;
  logic [3:0][4:0]             agent_occupancy [ROUTERS];
  int                          agent_sent [ROUTERS];
  int                          agent_received [ROUTERS];
  int                          agent_errors [ROUTERS];

  initial begin
    checking = 1'b0;
    for (int k = 0; k < ROUTERS; k++) begin
      agent_mode[k]         = TRAFFIC_OFF;
      agent_send_rate[k]    = 9'd256;
      agent_vc_mask[k]      = 4'b1111;
      agent_destinations[k] = 8'hFF;
      agent_max_length[k]   = 3'd5;
      agent_push_valid[k]   = 1'b0;
      agent_push_vc[k]      = '0;
      agent_push_packet[k]  = '0;
      agent_slots[k]        = 5'd4;
      agent_drain_mask[k]   = 4'b1111;
      agent_drain_rate[k]   = 9'd256;
      agent_noise[k]        = 1'b0;
    end
  end

  for (genvar k = 0; k < ROUTERS; k++) begin : gen_agent
    local_agent u_agent (
      .clk              (clk),
      .index            (3'(k)),
      .checking         (checking),
      .in_valid         (loc_in_valid[k]),
      .in_vc            (loc_in_vc[k]),
      .in_head          (loc_in_head[k]),
      .in_tail          (loc_in_tail[k]),
      .in_flit          (loc_in_flit[k]),
      .in_credit        (loc_in_credit[k]),
      .out_valid        (loc_out_valid[k]),
      .out_vc           (loc_out_vc[k]),
      .out_head         (loc_out_head[k]),
      .out_tail         (loc_out_tail[k]),
      .out_flit         (loc_out_flit[k]),
      .out_credit       (loc_out_credit[k]),
      .link_up          (loc_link_up[k]),
      .mode             (agent_mode[k]),
      .send_rate        (agent_send_rate[k]),
      .vc_mask          (agent_vc_mask[k]),
      .destination_mask (agent_destinations[k]),
      .max_length       (agent_max_length[k]),
      .push_valid       (agent_push_valid[k]),
      .push_vc          (agent_push_vc[k]),
      .push_packet      (agent_push_packet[k]),
      .receive_slots    (agent_slots[k]),
      .drain_mask       (agent_drain_mask[k]),
      .drain_rate       (agent_drain_rate[k]),
      .noise            (agent_noise[k]),
      .busy             (agent_busy[k]),
      .occupancy        (agent_occupancy[k]),
      .sent_flits       (agent_sent[k]),
      .received_flits   (agent_received[k]),
      .errors           (agent_errors[k])
    );
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int   scoreboard_pending;
  int   scoreboard_delivered;
  int   scoreboard_flushed;
  int   scoreboard_latency;
  int   scoreboard_source;
  int   scoreboard_destination;
  int   scoreboard_errors;
  logic scoreboard_report;

  initial begin
    scoreboard_report = 1'b0;
  end

  flit_scoreboard u_scoreboard (
    .clk              (clk),
    .checking         (checking),
    .cycle            (cycle),
    .link_up          (loc_link_up),
    .display_link_up  (disp_link_up),
    .in_valid         (loc_in_valid),
    .in_vc            (loc_in_vc),
    .in_head          (loc_in_head),
    .in_tail          (loc_in_tail),
    .in_flit          (loc_in_flit),
    .out_valid        (loc_out_valid),
    .out_vc           (loc_out_vc),
    .out_head         (loc_out_head),
    .out_tail         (loc_out_tail),
    .out_flit         (loc_out_flit),
    .report           (scoreboard_report),
    .pending          (scoreboard_pending),
    .delivered        (scoreboard_delivered),
    .flushed          (scoreboard_flushed),
    .last_latency     (scoreboard_latency),
    .last_source      (scoreboard_source),
    .last_destination (scoreboard_destination),
    .errors           (scoreboard_errors)
  );

  // ==========================================================================
  // Display rows
  // ==========================================================================

  int         display_latency;
  logic       display_stream [ROWS];
  logic [8:0] display_rate [ROWS];
  logic       display_single [ROWS];
  int         display_sent [ROWS];
  int         display_received [ROWS];
  int         display_discarded [ROWS];
  int         display_last_latency [ROWS];
  int         display_errors [ROWS];

  initial begin
    display_latency = 0;
    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] = 1'b0;
      display_rate[r]   = '0;
      display_single[r] = 1'b0;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : gen_display
    display_agent u_display (
      .clk          (clk),
      .row          (1'(r)),
      .checking     (checking),
      .cycle        (cycle),
      .latency      (display_latency),
      .in_valid     (disp_in_valid[r]),
      .in_data      (disp_in_data[r]),
      .out_valid    (disp_out_valid[r]),
      .out_data     (disp_out_data[r]),
      .link_up      (disp_link_up[r]),
      .stream       (display_stream[r]),
      .rate         (display_rate[r]),
      .single       (display_single[r]),
      .sent         (display_sent[r]),
      .received     (display_received[r]),
      .discarded    (display_discarded[r]),
      .last_latency (display_last_latency[r]),
      .errors       (display_errors[r])
    );
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  int axi_edges;
  int axi_errors;

  axi_lite_master u_axi (
    .clk           (clk),
    .divider_phase (divider_phase),
    .axi_rst_n     (axi_rst_n),
    .checking      (checking),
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
    .edges         (axi_edges),
    .errors        (axi_errors)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int bench_errors;

  initial begin
    bench_errors = 0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, message);
    bench_errors++;
  endtask

  function automatic int total_errors();
    int total;
    total = bench_errors + scoreboard_errors + axi_errors;
    for (int k = 0; k < ROUTERS; k++) begin
      total += agent_errors[k];
    end
    for (int r = 0; r < ROWS; r++) begin
      total += display_errors[r];
    end
    return total;
  endfunction

  always @(posedge clk) begin
    if (total_errors() > 40) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $finish;
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Flits taken and given on each local port, with a short history of the latter
  int in_taken [ROUTERS];
  int out_given [ROUTERS];
  int out_history [ROUTERS][32];

  initial begin
    for (int k = 0; k < ROUTERS; k++) begin
      in_taken[k]  = 0;
      out_given[k] = 0;
      for (int i = 0; i < 32; i++) begin
        out_history[k][i] = 0;
      end
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < ROUTERS; k++) begin
      if (checking && loc_link_up[k]) begin
        in_taken[k]  <= in_taken[k] + int'(loc_in_valid[k]);
        out_given[k] <= out_given[k] + int'(loc_out_valid[k]);
      end
      out_history[k][cycle % 32] <= out_given[k];
    end
  end

  // Cycle of the last flit taken and given on each local port
  int last_taken [ROUTERS];
  int last_given [ROUTERS];

  always @(negedge clk) begin
    for (int k = 0; k < ROUTERS; k++) begin
      if (loc_link_up[k] && loc_in_valid[k]) begin
        last_taken[k] <= cycle;
      end
      if (loc_out_valid[k]) begin
        last_given[k] <= cycle;
      end
    end
  end

  function automatic int given_before(int k, int cycles_back);
    return out_history[k][(cycle - cycles_back + 32) % 32];
  endfunction

  // The AXI clock may stretch around a reset of both domains, never shorten
  logic divider_checking;
  logic divider_previous;
  int   both_low_cycles;
  int   since_both_low;

  initial begin
    divider_checking = 1'b0;
    divider_previous = 1'b0;
    both_low_cycles  = 0;
    since_both_low   = 0;
  end

  always @(negedge clk) begin
    if (!core_rst_n && !axi_rst_n) begin
      both_low_cycles++;
      since_both_low = 0;
    end else begin
      both_low_cycles = 0;
      if (since_both_low < 1000) begin
        since_both_low++;
      end
    end
    if (divider_checking) begin
      if (divider_phase && divider_previous) begin
        fail("divider_phase high in two consecutive cycles, an AXI period was shortened (interface 3)");
      end
      if (since_both_low >= 6 && divider_phase == divider_previous) begin
        fail("divider_phase did not alternate with one reset or none asserted (interface 3)");
      end
      if (both_low_cycles >= 4 && divider_phase) begin
        fail("divider_phase high while both resets are asserted (interface 3)");
      end
    end
    divider_previous = divider_phase;
  end

  // Link up falls with a core reset, in the cycle of its assertion. The fall
  // is judged only once link up has risen after a reset, so a fabric that
  // starts from random contents is not judged before its first reset acts.
  logic link_previous;
  logic link_known;
  logic core_previous;
  logic fall_due;
  int   since_assertion;

  initial begin
    link_previous   = 1'b0;
    link_known      = 1'b0;
    core_previous   = 1'b1;
    fall_due        = 1'b0;
    since_assertion = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (!core_rst_n && core_previous && link_known) begin
        fall_due        = 1'b1;
        since_assertion = 0;
      end
      if (fall_due) begin
        if (!loc_link_up[0]) begin
          if (since_assertion > 0) begin
            fail($sformatf("link up fell %0d cycle%s after core_rst_n was asserted, it must be low from the assertion (interface 4.3)",
                           since_assertion, since_assertion == 1 ? "" : "s"));
          end
          fall_due = 1'b0;
        end else if (since_assertion > 40) begin
          fail("link up did not fall after core_rst_n was asserted (interface 4.3)");
          fall_due = 1'b0;
        end
        since_assertion++;
      end else if (link_previous && !loc_link_up[0] && link_known) begin
        fail("link up fell with no core reset (interface 4.3, 6.2)");
      end
      if (!loc_link_up[0]) begin
        link_known = 1'b1;
      end
    end
    link_previous = loc_link_up[0];
    core_previous = core_rst_n;
  end

  // ==========================================================================
  // Reference data from the model
  // ==========================================================================

  logic [15:0] path_table [ROUTERS * ROUTERS];
  logic [31:0] constants [4];
  logic [95:0] register_probes [128];
  logic [31:0] expected_counts [ROUTERS * 8];
  int          probe_count;

  initial begin
    for (int i = 0; i < 128; i++) begin
      register_probes[i] = '1;
    end
    $readmemh("tests/cases/bench/paths.hex", path_table);
    $readmemh("tests/cases/bench/constants.hex", constants);
    $readmemh("tests/cases/bench/registers.hex", register_probes);
    probe_count = 0;
    for (int i = 0; i < 128; i++) begin
      if (register_probes[i] != '1) begin
        probe_count++;
      end
    end
    display_latency = int'(constants[0]);
  end

  function automatic int hops(int source, int destination);
    return int'(path_table[source * ROUTERS + destination][3:0]);
  endfunction

  function automatic int model_latency(int source, int destination);
    return int'(path_table[source * ROUTERS + destination][11:4]);
  endfunction

  function automatic int latency_vc(int source, int destination);
    return int'(path_table[source * ROUTERS + destination][13:12]);
  endfunction

  function automatic logic [11:0] probe_address(int i);
    return register_probes[i][91:80];
  endfunction

  function automatic int probe_kind(int i);
    return int'(register_probes[i][79:76]);
  endfunction

  function automatic logic [1:0] probe_response(int i);
    return register_probes[i][73:72];
  endfunction

  function automatic logic [31:0] probe_value(int i);
    return register_probes[i][63:32];
  endfunction

  function automatic logic [31:0] probe_mask(int i);
    return register_probes[i][31:0];
  endfunction

  // Reset value and writable bits of a configuration register, by word offset
  function automatic logic [31:0] config_reset(logic [11:0] offset);
    for (int i = 0; i < probe_count; i++) begin
      if (probe_address(i) == offset) begin
        return probe_value(i);
      end
    end
    return '0;
  endfunction

  function automatic logic [31:0] config_mask(logic [11:0] offset);
    for (int i = 0; i < probe_count; i++) begin
      if (probe_address(i) == offset) begin
        return probe_mask(i);
      end
    end
    return '0;
  endfunction

  function automatic string number_text(real value);
    if (value == real'($rtoi(value))) begin
      return $sformatf("%0d", $rtoi(value));
    end
    return $sformatf("%0.2f", value);
  endfunction

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Pins change a fifth of a period after an edge, so they are asynchronous to it
  task automatic pin_delay();
    #(period_ns / 5.0);
  endtask

  // Link up falls with a core reset and rises once the fabric leaves it
  task automatic wait_link_up(int timeout, string what);
    int waited;
    waited = 0;
    @(negedge clk);
    while (loc_link_up[0] && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    while (!loc_link_up[0] && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!loc_link_up[0]) begin
      fail($sformatf("link up did not rise within %0d cycles after %s", timeout, what));
    end
  endtask

  task automatic power_on();
    pin_delay();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    @(posedge clk);
    checking         = 1'b1;
    divider_checking = 1'b1;
    wait_cycles(12);
    pin_delay();
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    reset_shadow();
    wait_link_up(40, "power-on reset");
    @(posedge clk);
  endtask

  task automatic assert_core_reset();
    pin_delay();
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    pin_delay();
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic set_traffic(int k, logic [1:0] mode, int rate, logic [3:0] vcs, logic [7:0] destinations,
                             int max_length);
    agent_mode[k]         <= mode;
    agent_send_rate[k]    <= 9'(rate);
    agent_vc_mask[k]      <= vcs;
    agent_destinations[k] <= destinations;
    agent_max_length[k]   <= 3'(max_length);
  endtask

  task automatic set_receive(int k, int slots, logic [3:0] drain_vcs, int rate);
    agent_slots[k]      <= 5'(slots);
    agent_drain_mask[k] <= drain_vcs;
    agent_drain_rate[k] <= 9'(rate);
  endtask

  // Packets already queued go out at full rate
  task automatic stop_traffic();
    for (int k = 0; k < ROUTERS; k++) begin
      agent_mode[k]      <= TRAFFIC_OFF;
      agent_send_rate[k] <= 9'd256;
    end
  endtask

  task automatic push(int source, int destination, int vc, int length, int hold_after = 0, int hold_cycles = 0);
    packet_t packet;
    packet.destination = 3'(destination);
    packet.length      = 3'(length);
    packet.hold_after  = 3'(hold_after);
    packet.hold_cycles = 16'(hold_cycles);
    agent_push_valid[source]  <= 1'b1;
    agent_push_vc[source]     <= 2'(vc);
    agent_push_packet[source] <= packet;
    @(posedge clk);
    agent_push_valid[source] <= 1'b0;
  endtask

  function automatic logic agents_busy();
    return agent_busy != '0 || loc_in_valid != '0;
  endfunction

  // Every packet sent, every flit delivered, or a hang
  task automatic drain(int timeout, string what);
    int waited;
    waited = 0;
    stop_traffic();
    @(posedge clk);
    while ((agents_busy() || scoreboard_pending != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (agents_busy() || scoreboard_pending != 0) begin
      fail($sformatf("%s: %0d flits not delivered %0d cycles after the traffic stopped", what,
                     scoreboard_pending, timeout));
      scoreboard_report <= 1'b1;
      @(posedge clk);
      scoreboard_report <= 1'b0;
    end
    wait_cycles(4);
  endtask

  task automatic wait_idle_list(int timeout, string what);
    int waited;
    waited = 0;
    while (agent_busy != '0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (agent_busy != '0) begin
      fail($sformatf("%s: agents still sending after %0d cycles", what, timeout));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] config_shadow [ROUTERS][3];

  task automatic reset_shadow();
    for (int r = 0; r < ROUTERS; r++) begin
      config_shadow[r][0] = config_reset(GATE_CTRL);
      config_shadow[r][1] = config_reset(IDLE_CYCLES);
      config_shadow[r][2] = config_reset(EVER_ON);
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                           string what);
    logic [1:0] response;
    logic       abandoned;
    u_axi.write(address, data, strobe, response, abandoned);
    if (abandoned) begin
      fail($sformatf("%s: write to %h abandoned", what, address));
    end else if (response != expected) begin
      fail($sformatf("%s: write to %h answered %0d, %0d expected (interface 7.2)", what, address, response, expected));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected, string what);
    logic [1:0] response;
    logic       abandoned;
    u_axi.read(address, data, response, abandoned);
    if (abandoned) begin
      fail($sformatf("%s: read of %h abandoned", what, address));
    end else if (response != expected) begin
      fail($sformatf("%s: read of %h answered %0d, %0d expected (interface 7.2)", what, address, response, expected));
    end
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] expected_data, logic [1:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data, expected, what);
    if (data != expected_data) begin
      fail($sformatf("%s: %h reads %h, %h expected", what, address, data, expected_data));
    end
  endtask

  function automatic int config_index(logic [11:0] offset);
    return offset == GATE_CTRL ? 0 : offset == IDLE_CYCLES ? 1 : 2;
  endfunction

  function automatic logic [11:0] config_offset(int index);
    return index == 0 ? GATE_CTRL : index == 1 ? IDLE_CYCLES : EVER_ON;
  endfunction

  function automatic logic [31:0] written(logic [31:0] old, logic [31:0] data, logic [3:0] strobe,
                                          logic [11:0] offset);
    logic [31:0] mask;
    mask = strobe_mask(strobe) & config_mask(offset);
    return (old & ~mask) | (data & mask);
  endfunction

  task automatic config_write(int router, int index, logic [31:0] data, logic [3:0] strobe, string what);
    axi_write(register_address(router, config_offset(index)), data, strobe, OKAY, what);
    config_shadow[router][index] = written(config_shadow[router][index], data, strobe, config_offset(index));
  endtask

  task automatic config_set_all(int index, logic [31:0] data, string what);
    for (int r = 0; r < ROUTERS; r++) begin
      config_write(r, index, data, 4'b1111, what);
    end
  endtask

  task automatic check_config(string what);
    for (int r = 0; r < ROUTERS; r++) begin
      for (int i = 0; i < 3; i++) begin
        axi_expect(register_address(r, config_offset(i)), config_shadow[r][i], OKAY, what);
      end
    end
  endtask

  task automatic read_counter(int router, logic [11:0] offset, output logic [31:0] value, input string what);
    axi_read(register_address(router, offset), value, OKAY, what);
  endtask

  // Flit counters of every router against the model, after sixteen quiet cycles
  task automatic check_flit_counters(string list_name);
    logic [31:0] value;
    wait_cycles(20);
    $readmemh({"tests/cases/bench/", list_name, "_counts.hex"}, expected_counts);
    for (int r = 0; r < ROUTERS; r++) begin
      for (int p = 0; p < 5; p++) begin
        read_counter(r, FLITS_NORTH + 12'(4 * p), value, "flit counters");
        if (value != expected_counts[r * 8 + p]) begin
          fail($sformatf("router %0d output %0d counted %0d flits, the model routes %0d there (interface 7.1)",
                         r, p, value, expected_counts[r * 8 + p]));
        end
      end
      if (out_given[r] != int'(expected_counts[r * 8 + 5])) begin
        fail($sformatf("loc%0d delivered %0d flits, the model sends it %0d", r, out_given[r],
                       expected_counts[r * 8 + 5]));
      end
    end
  endtask

  // ==========================================================================
  // Background register traffic
  // ==========================================================================

  logic background_run;
  logic background_idle;
  logic held_read;
  int   background_accesses;

  initial begin
    held_read           = 1'b0;
    background_run      = 1'b0;
    background_idle     = 1'b1;
    background_accesses = 0;
  end

  // Back-to-back accesses to configuration registers, each checked against
  // the shadow. After an abandoned access the first one reads a register.
  task automatic background_axi();
    logic [1:0]  response;
    logic [31:0] data;
    logic        abandoned;
    logic        after_reset;
    int          router;
    int          index;
    after_reset = 1'b0;
    forever begin
      wait (background_run);
      background_idle = 1'b0;
      while (background_run) begin
        router = $urandom_range(0, ROUTERS - 1);
        index  = $urandom_range(0, 2);
        if (held_read) begin
          held_read = 1'b0;
          u_axi.read(register_address(router, config_offset(index)), data, response, abandoned, 40);
          if (!abandoned) begin
            fail("a read held for 40 AXI cycles was not abandoned by the reset meant to cut it");
          end
        end else if (after_reset || $urandom_range(0, 1) == 0) begin
          u_axi.read(register_address(router, config_offset(index)), data, response, abandoned);
          if (!abandoned && (response != OKAY || data != config_shadow[router][index])) begin
            fail($sformatf("background read of router %0d register %0d: %h response %0d, %h expected%s",
                           router, index, data, response, config_shadow[router][index],
                           after_reset ? " in the first access after an AXI reset (interface 6.2)" : ""));
          end
        end else begin
          data = index == 1 ? 32'($urandom_range(0, 15)) : config_shadow[router][index];
          u_axi.write(register_address(router, config_offset(index)), data, 4'b1111, response, abandoned);
          if (!abandoned) begin
            config_shadow[router][index] = written(config_shadow[router][index], data, 4'b1111,
                                                   config_offset(index));
            if (response != OKAY) begin
              fail($sformatf("background write of router %0d register %0d answered %0d", router, index, response));
            end
          end
        end
        after_reset = abandoned;
        if (abandoned) begin
          wait (axi_rst_n);
        end
        background_accesses++;
      end
      background_idle = 1'b1;
    end
  endtask

  initial begin
    background_axi();
  end

  task automatic stop_background();
    background_run = 1'b0;
    wait (background_idle);
  endtask

  // ==========================================================================
  // test=uniform
  // ==========================================================================

  task automatic run_uniform();
    int rates [3] = '{256, 192, 128};
    int drains [3] = '{256, 160, 96};
    power_on();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, $urandom_range(4, 8), 4'b1111, drains[$urandom_range(0, 2)]);
      set_traffic(k, TRAFFIC_LIST, rates[$urandom_range(0, 2)], 4'b1111, 8'hFF, 5);
    end
    for (int r = 0; r < ROWS; r++) begin
      display_rate[r] <= 9'd64;
    end
    wait_cycles(4);
    wait_idle_list(20000, "uniform traffic");
    drain(2000, "uniform traffic");
    for (int r = 0; r < ROWS; r++) begin
      display_rate[r] <= '0;
    end
    check_flit_counters("uniform");
    $display("uniform traffic: %0d flits delivered", scoreboard_delivered);
  endtask

  // ==========================================================================
  // test=latency
  // ==========================================================================

  // A clear reaches only its own counter. The latency run leaves the model's
  // counts in every router, and the counters of a router are cleared one at a
  // time from WAKE down to FLITS_NORTH, each followed by a read of all seven.
  task automatic check_counter_clears();
    logic [31:0] value;
    logic [31:0] expected;
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 6; c >= 0; c--) begin
        axi_write(register_address(r, FLITS_NORTH + 12'(4 * c)), {$urandom}, 4'b1111, OKAY, "counter clear");
        for (int other = 0; other < 7; other++) begin
          expected = other >= c ? 32'h0 : expected_counts[r * 8 + other];
          read_counter(r, FLITS_NORTH + 12'(4 * other), value, "counter clear");
          if (value != expected) begin
            fail($sformatf("router %0d counter %h reads %0d after the clear of counter %h, %0d expected (interface 7.1)",
                           r, FLITS_NORTH + 12'(4 * other), value, FLITS_NORTH + 12'(4 * c), expected));
          end
        end
      end
    end
  endtask

  // Four-flit packets alone on an idle fabric, every source on every VC,
  // across the column link and back along the row. The agent holds four
  // credits, so every flit meets no contention and takes L = 3 + 3H.
  task automatic run_bursts();
    int source;
    int destination;
    int vc;
    int start;
    int seen;
    int waited;
    for (int i = 0; i < ROUTERS * VCS * 2; i++) begin
      source      = i / (VCS * 2);
      vc          = (i / 2) % VCS;
      destination = i % 2 == 0 ? (source + 4) % ROUTERS : (source / 4) * 4 + 3 - source % 4;
      start       = scoreboard_delivered;
      seen        = start;
      push(source, destination, vc, DEPTH);
      waited = 0;
      while (seen < start + DEPTH && waited < 100) begin
        @(negedge clk);
        if (scoreboard_delivered != seen) begin
          seen = scoreboard_delivered;
          if (scoreboard_latency != model_latency(source, destination)) begin
            fail($sformatf("flit %0d of a burst from %0d to %0d on VC%0d took %0d cycles, L = 3 + 3H = %0d (interface 4.2, 4.4)",
                           seen - start, source, destination, vc, scoreboard_latency,
                           model_latency(source, destination)));
          end
        end
        waited++;
      end
      if (seen < start + DEPTH) begin
        fail($sformatf("burst from %0d to %0d on VC%0d not delivered", source, destination, vc));
      end
      wait_cycles(20);
    end
  endtask

  task automatic run_latency();
    logic [31:0] value;
    int          source;
    int          destination;
    int          vc;
    int          delivered;
    int          waited;
    real         buffered_hop;
    real         bypass_hop;
    int          display_cycles;

    power_on();
    wait_cycles(40);
    buffered_hop = 0.0;
    bypass_hop   = 0.0;

    // Every pair alone on an idle fabric, with VC1 and VC3 of the local input asleep
    for (int i = 0; i < ROUTERS * ROUTERS; i++) begin
      source      = i / ROUTERS;
      destination = i % ROUTERS;
      vc          = latency_vc(source, destination);
      delivered   = scoreboard_delivered;
      push(source, destination, vc, 1);
      waited = 0;
      while (scoreboard_delivered == delivered && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (scoreboard_delivered == delivered) begin
        fail($sformatf("flit from %0d to %0d on VC%0d not delivered", source, destination, vc));
      end else if (scoreboard_source != source || scoreboard_destination != destination) begin
        fail($sformatf("flit from %0d to %0d delivered as %0d to %0d", source, destination,
                       scoreboard_source, scoreboard_destination));
      end else begin
        if (scoreboard_latency != model_latency(source, destination)) begin
          fail($sformatf("flit from %0d to %0d on VC%0d took %0d cycles, L = 3 + 3H = %0d (interface 4.4)",
                         source, destination, vc, scoreboard_latency, model_latency(source, destination)));
        end
        if (vc == 1 || vc == 3) begin
          if (real'(scoreboard_latency - 3 - 3 * (hops(source, destination) - 1)) > bypass_hop) begin
            bypass_hop = real'(scoreboard_latency - 3 - 3 * (hops(source, destination) - 1));
          end
        end else begin
          if (real'(scoreboard_latency - 3) / real'(hops(source, destination)) > buffered_hop) begin
            buffered_hop = real'(scoreboard_latency - 3) / real'(hops(source, destination));
          end
        end
      end
      wait_cycles(30);
    end

    // One beat on each idle display row
    display_cycles = 0;
    for (int r = 0; r < ROWS; r++) begin
      display_single[r] <= 1'b1;
      @(posedge clk);
      display_single[r] <= 1'b0;
      wait_cycles(12);
      if (display_received[r] != 1) begin
        fail($sformatf("display row %0d delivered %0d beats, one sent", r, display_received[r]));
      end
      if (display_last_latency[r] > display_cycles) begin
        display_cycles = display_last_latency[r];
      end
    end

    // Counters against the model: flits per output, bypass catches and wake-ups
    wait_cycles(20);
    $readmemh("tests/cases/bench/latency_counts.hex", expected_counts);
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < 7; c++) begin
        read_counter(r, FLITS_NORTH + 12'(4 * c), value, "latency counters");
        if (value != expected_counts[r * 8 + c]) begin
          fail($sformatf("router %0d counter %h reads %0d after the latency run, the model gives %0d",
                         r, FLITS_NORTH + 12'(4 * c), value, expected_counts[r * 8 + c]));
        end
      end
    end

    check_counter_clears();
    run_bursts();

    $display("FIGURE buffered_hop_cycles %s", number_text(buffered_hop));
    $display("FIGURE bypass_hop_cycles %s", number_text(bypass_hop));
    $display("FIGURE display_cycles %0d", display_cycles);
  endtask

  // ==========================================================================
  // test=stream
  // ==========================================================================

  // Eight streams on disjoint links: the east and west rows, and both
  // directions of every column link
  int stream_destination [ROUTERS] = '{3, 5, 6, 7, 0, 1, 2, 4};

  task automatic measure_streams(int window, output real least, output int least_port, output string least_side);
    int taken_start [ROUTERS];
    int given_start [ROUTERS];
    real rate;
    for (int k = 0; k < ROUTERS; k++) begin
      taken_start[k] = in_taken[k];
      given_start[k] = out_given[k];
    end
    wait_cycles(window);
    least      = 1.0e9;
    least_port = 0;
    least_side = "";
    for (int k = 0; k < ROUTERS; k++) begin
      rate = real'(in_taken[k] - taken_start[k]) * 1000.0 / real'(window);
      if (rate < least) begin
        least      = rate;
        least_port = k;
        least_side = "in";
      end
      rate = real'(out_given[k] - given_start[k]) * 1000.0 / real'(window);
      if (rate < least) begin
        least      = rate;
        least_port = k;
        least_side = "out";
      end
    end
  endtask

  task automatic run_stream();
    real         two_class;
    real         one_class;
    int          port;
    string       side;
    logic [31:0] value;
    int          flit_hops;
    int          counted;

    power_on();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, 8, 4'b1111, 256);
      set_traffic(k, TRAFFIC_RANDOM, 256, 4'b0101, 8'(1 << stream_destination[k]), 5);
    end

    // VC0 and VC2 together
    wait_cycles(300);
    measure_streams(10000, two_class, port, side);
    if (two_class < real'(constants[2])) begin
      fail($sformatf("two classes carry %0.1f flits per 1000 cycles on loc%0d_%s, %0d expected (interface 4.2)",
                     two_class, port, side, constants[2]));
    end

    // VC0 alone
    for (int k = 0; k < ROUTERS; k++) begin
      agent_vc_mask[k] <= 4'b0001;
    end
    wait_cycles(300);
    measure_streams(2000, one_class, port, side);
    if (one_class < real'(constants[3]) - 1.0 || one_class > real'(constants[3]) + 1.0) begin
      fail($sformatf("one class carries %0.1f flits per 1000 cycles on loc%0d_%s, %0d expected (interface 4.2)",
                     one_class, port, side, constants[3]));
    end

    drain(500, "streams");

    // Every flit counted once at its local output, and H times in all
    wait_cycles(20);
    flit_hops = 0;
    counted   = 0;
    for (int k = 0; k < ROUTERS; k++) begin
      flit_hops += in_taken[k] * hops(k, stream_destination[k]);
    end
    for (int r = 0; r < ROUTERS; r++) begin
      for (int p = 0; p < 5; p++) begin
        read_counter(r, FLITS_NORTH + 12'(4 * p), value, "stream counters");
        counted += int'(value);
        if (p == 4 && int'(value) != out_given[r]) begin
          fail($sformatf("FLITS_LOCAL of router %0d reads %0d, %0d flits left loc%0d", r, value, out_given[r], r));
        end
      end
    end
    if (counted != flit_hops) begin
      fail($sformatf("flit counters add up to %0d, the streams made %0d hops", counted, flit_hops));
    end

    $display("FIGURE link_flits_per_kcycle %s", number_text(two_class));
    $display("FIGURE single_class_flits_per_kcycle %s", number_text(one_class));
  endtask

  // ==========================================================================
  // test=wake
  // ==========================================================================

  // Fill the agent's receive VC, so that the fabric holds no credit for it
  task automatic starve(int router, int vc, int feeder);
    int waited;
    agent_drain_mask[router] <= 4'b1111 & ~(4'b0001 << vc);
    wait_cycles(2);
    for (int n = 0; n < DEPTH; n++) begin
      push(feeder, router, vc, 1);
    end
    waited = 0;
    while (int'(agent_occupancy[router][vc]) < DEPTH && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (int'(agent_occupancy[router][vc]) < DEPTH) begin
      fail($sformatf("agent %0d VC%0d did not fill", router, vc));
    end
  endtask

  task automatic release_starved(int router);
    agent_drain_mask[router] <= 4'b1111;
  endtask

  task automatic check_held(int delivered, int allowed, string what);
    if (scoreboard_delivered - delivered != allowed) begin
      fail($sformatf("%s: %0d flits delivered past a blocked head, %0d expected (specification 2.4, interface 8)",
                     what, scoreboard_delivered - delivered, allowed));
    end
  endtask

  task automatic run_wake();
    int          idle_values [3] = '{0, 1, 15};
    int          starved_vcs [3] = '{1, 3, 2};
    int          delivered;
    int          vc;
    logic [31:0] value;
    int          bypass_before;
    int          bypass_after;
    string       what;

    power_on();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, DEPTH, 4'b1111, 256);
    end

    // Credit starved for 50 cycles with flits for other outputs queued behind
    for (int i = 0; i < 3; i++) begin
      vc   = starved_vcs[i];
      what = $sformatf("DR-1 at IDLE_CYCLES %0d", idle_values[i]);
      config_set_all(1, 32'(idle_values[i]), what);
      starve(1, vc, 0);
      delivered = scoreboard_delivered;
      push(0, 1, vc, 3);
      push(0, 2, vc, 2);
      push(0, 5, vc, 1);
      wait_cycles(50);
      check_held(delivered, 0, what);
      release_starved(1);
      drain(300, what);
    end
    config_set_all(1, config_reset(IDLE_CYCLES), "DR-9");

    // Three single-flit packets for three outputs in one blocked VC
    starve(1, 1, 0);
    delivered = scoreboard_delivered;
    push(0, 1, 1, 1);
    push(0, 7, 1, 1);
    push(0, 5, 1, 1);
    push(0, 1, 1, 1);
    wait_cycles(50);
    check_held(delivered, 0, "DR-9");
    release_starved(1);
    drain(300, "DR-9");

    // A head blocked on an output VC held by a packet that pauses half way
    delivered = scoreboard_delivered;
    push(4, 2, 3, 5, 2, 80);
    wait_cycles(12);
    push(5, 2, 3, 2);
    push(5, 1, 3, 1);
    push(5, 6, 3, 1);
    wait_cycles(50);
    check_held(delivered, 2, "output VC held");
    drain(300, "output VC held");

    // Sparse traffic with every domain sleepable and short idle counts
    bypass_before = 0;
    for (int r = 0; r < ROUTERS; r++) begin
      read_counter(r, BYPASS, value, "bypass count");
      bypass_before += int'(value);
    end
    config_set_all(2, 32'h0, "sparse traffic");
    config_set_all(1, 32'd0, "sparse traffic");
    for (int k = 0; k < ROUTERS; k++) begin
      set_traffic(k, TRAFFIC_RANDOM, 10, 4'b1111, 8'hFF, 5);
    end
    wait_cycles(700);
    config_set_all(1, 32'd1, "sparse traffic");
    wait_cycles(500);
    drain(300, "sparse traffic");
    wait_cycles(20);
    bypass_after = 0;
    for (int r = 0; r < ROUTERS; r++) begin
      read_counter(r, BYPASS, value, "bypass count");
      bypass_after += int'(value);
    end
    if (bypass_after <= bypass_before) begin
      fail("no flit was caught by a bypass register with every domain sleepable (specification 2.4)");
    end
    $display("sparse traffic: %0d flits caught by bypass registers", bypass_after - bypass_before);

    config_set_all(2, config_reset(EVER_ON), "starved outputs");
    config_set_all(1, config_reset(IDLE_CYCLES), "starved outputs");
    starve_every_output();
    probe_sleep_thresholds();
    queue_behind_blocked_head();
    for (int k = 0; k < ROUTERS; k++) begin
      fill_toward(k);
    end
  endtask

  // Every link toward one agent filled on all four VCs. The agent keeps its
  // slots full, and each other router sends it six flits per VC in packets
  // of one to three flits, more than the buffers of the last hops hold, so
  // outputs on the way meet a zero credit count with a flit waiting. Nothing
  // may pass the full slots, and all arrives in order once they drain.
  task automatic fill_toward(int k);
    packet_t packet;
    int      feeder;
    int      delivered;
    int      waited;
    string   what;

    what   = $sformatf("links toward loc%0d full", k);
    feeder = (k + 4) % ROUTERS;
    agent_drain_mask[k] <= 4'b0000;
    wait_cycles(2);
    for (int v = 0; v < VCS; v++) begin
      for (int n = 0; n < DEPTH; n++) begin
        push(feeder, k, v, 1);
      end
    end
    waited = 0;
    while (agent_occupancy[k] != {VCS{5'(DEPTH)}} && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (agent_occupancy[k] != {VCS{5'(DEPTH)}}) begin
      fail($sformatf("%s: agent %0d did not fill", what, k));
    end

    delivered = scoreboard_delivered;
    for (int n = 0; n < 3 * VCS; n++) begin
      packet             = '0;
      packet.destination = 3'(k);
      packet.length      = 3'(1 + n / VCS);
      for (int j = 0; j < ROUTERS; j++) begin
        if (j != k) begin
          agent_push_valid[j]  <= 1'b1;
          agent_push_vc[j]     <= 2'(n % VCS);
          agent_push_packet[j] <= packet;
        end
      end
      @(posedge clk);
    end
    for (int j = 0; j < ROUTERS; j++) begin
      agent_push_valid[j] <= 1'b0;
    end
    wait_cycles(80);
    check_held(delivered, 0, what);
    release_starved(k);
    drain(600, what);
  endtask

  // Every local output on every VC holds its flits once the agent's slots are full
  task automatic starve_every_output();
    int delivered;
    for (int k = 0; k < ROUTERS; k++) begin
      for (int v = 0; v < VCS; v++) begin
        starve(k, v, (k + 5) % ROUTERS);
        delivered = scoreboard_delivered;
        push((k + 3) % ROUTERS, k, v, 1);
        wait_cycles(40);
        check_held(delivered, 0, $sformatf("loc%0d VC%0d starved", k, v));
        release_starved(k);
        drain(300, $sformatf("loc%0d VC%0d starved", k, v));
      end
    end
  endtask

  // Two flits on one local VC of router 2, the second sent a chosen number of
  // cycles after the first. The first, sent in cycle s, raises its wake in
  // s+1, is caught by the bypass register in s+2 and leaves it in s+3, so
  // wake_seen holds in s+4 and the domain falls asleep at the end of cycle
  // s+5+IDLE_CYCLES. The second flit's wake reaches the tile one cycle after
  // its send cycle, so it finds the buffer asleep, and is caught by the
  // bypass register, exactly when it is sent SLEEP_GAP + IDLE_CYCLES cycles
  // or more after the first.
  localparam int SLEEP_GAP = 5;

  task automatic probe_sleep_thresholds();
    int          idle_values [4] = '{0, 1, 2, 15};
    int          idle;
    int          gap;
    int          first;
    int          taken;
    int          pushed;
    logic [31:0] bypass_start;
    logic [31:0] bypass_end;
    int          expected;
    string       what;

    config_write(2, 2, 32'h0, 4'b1111, "sleep thresholds");
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 4; i++) begin
        idle = idle_values[i];
        config_write(2, 1, 32'(idle), 4'b1111, "sleep thresholds");
        for (int offset = -1; offset <= 0; offset++) begin
          gap  = SLEEP_GAP + idle + offset;
          what = $sformatf("VC%0d at IDLE_CYCLES %0d, second flit %0d cycles after the first", v, idle, gap);
          wait_cycles(40);
          read_counter(2, BYPASS, bypass_start, what);
          taken  = last_taken[2];
          pushed = cycle;
          push(2, 2, v, 1);
          while (last_taken[2] == taken) begin
            @(posedge clk);
          end
          first = last_taken[2];
          while (cycle < pushed + gap - 1) begin
            @(posedge clk);
          end
          push(2, 2, v, 1);
          wait_cycles(30);
          read_counter(2, BYPASS, bypass_end, what);
          if (last_taken[2] - first != gap) begin
            fail($sformatf("%s: sent %0d cycles apart", what, last_taken[2] - first));
          end
          expected = offset >= 0 ? 2 : 1;
          if (int'(bypass_end - bypass_start) != expected) begin
            fail($sformatf("%s: %0d flits caught by the bypass register, %0d expected (specification 2.8)",
                           what, bypass_end - bypass_start, expected));
          end
        end
      end
    end
    config_write(2, 1, config_reset(IDLE_CYCLES), 4'b1111, "sleep thresholds");
    config_write(2, 2, config_reset(EVER_ON), 4'b1111, "sleep thresholds");
  endtask

  // A flit queued behind a head that waits for credits moves up and is
  // granted in the next cycle, when its output is awake
  task automatic queue_behind_blocked_head();
    int gap;
    config_write(2, 2, config_reset(EVER_ON) | 32'(1 << 21), 4'b1111, "queued behind a blocked head");
    starve(2, 0, 1);
    push(1, 2, 0, 1);
    push(1, 3, 0, 1);
    wait_cycles(30);
    release_starved(2);
    drain(300, "queued behind a blocked head");
    gap = last_given[3] - last_given[2];
    if (gap != 4) begin
      fail($sformatf("the flit queued behind a blocked head left loc3 %0d cycles after the head left loc2, 4 expected (specification 2.5)",
                     gap));
    end
    config_write(2, 2, config_reset(EVER_ON), 4'b1111, "queued behind a blocked head");
  endtask

  // ==========================================================================
  // test=config
  // ==========================================================================

  // A counter read while flits flow returns a count between those at the
  // address and the data. Events reach the counter up to eight cycles late,
  // and one more cycle covers the outbound retiming register. The count
  // starts at the last clear, which lies between two known port counts.
  int cleared_before [ROUTERS];
  int cleared_after [ROUTERS];

  function automatic logic counter_in_bounds(int router, int issued, logic [31:0] value);
    return int'(value) >= given_before(router, cycle - issued + 9) - cleared_after[router]
        && int'(value) <= out_given[router] - cleared_before[router];
  endfunction

  function automatic logic counter_since(int router, int issued, logic [31:0] value);
    return int'(value) <= out_given[router] - given_before(router, cycle - issued + 9);
  endfunction

  task automatic check_counter_bounds(int router, int issued, logic [31:0] value, string what);
    if (!counter_in_bounds(router, issued, value)) begin
      fail($sformatf("%s: FLITS_LOCAL of router %0d reads %0d, outside %0d to %0d (interface 7.3)", what, router,
                     value, given_before(router, cycle - issued + 9) - cleared_after[router],
                     out_given[router] - cleared_before[router]));
    end
  endtask

  task automatic check_no_sleep(int index, logic [31:0] value, string what);
    logic [31:0] count;
    config_set_all(index, value, what);
    wait_cycles(20);
    for (int r = 0; r < ROUTERS; r++) begin
      axi_write(register_address(r, BYPASS), '0, 4'b1111, OKAY, what);
      axi_write(register_address(r, WAKE), '0, 4'b1111, OKAY, what);
    end
    for (int k = 0; k < ROUTERS; k++) begin
      set_traffic(k, TRAFFIC_RANDOM, 24, 4'b1111, 8'hFF, 5);
    end
    wait_cycles(300);
    drain(500, what);
    wait_cycles(20);
    for (int r = 0; r < ROUTERS; r++) begin
      read_counter(r, BYPASS, count, what);
      if (count != 0) begin
        fail($sformatf("%s: router %0d counted %0d bypass catches (interface 7.1, specification 2.8)", what, r, count));
      end
      read_counter(r, WAKE, count, what);
      if (count != 0) begin
        fail($sformatf("%s: router %0d counted %0d wake-ups (interface 7.1, specification 2.8)", what, r, count));
      end
    end
    config_set_all(index, config_reset(config_offset(index)), what);
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [3:0]  strobe;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        abandoned;
    int          write_taken;
    int          read_taken;
    int          read_returned;
    int          router;
    int          index;
    int          issued;
    int          rates [3] = '{256, 160, 96};

    power_on();

    // Reset values and responses of every probe
    for (int i = 0; i < probe_count; i++) begin
      axi_expect(probe_address(i), probe_value(i), probe_response(i), "reset value");
    end

    // Byte strobes and unused bits
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < ROUTERS; r++) begin
        for (int i = 0; i < 3; i++) begin
          data   = {$urandom};
          strobe = 4'($urandom_range(0, 15));
          config_write(r, i, data, strobe, "strobes");
          axi_expect(register_address(r, config_offset(i)), config_shadow[r][i], OKAY, "strobes");
        end
      end
    end

    // Unmapped writes fail and change nothing, STATUS writes are ignored
    for (int i = 0; i < probe_count; i++) begin
      if (probe_kind(i) == UNMAPPED) begin
        axi_write(probe_address(i), {$urandom}, 4'b1111, SLVERR, "unmapped write");
        axi_expect(probe_address(i), 32'h0, SLVERR, "unmapped read");
      end
    end
    axi_write(STATUS, 32'hFFFF_FFFF, 4'b1111, OKAY, "STATUS write");
    axi_expect(STATUS, 32'h0, OKAY, "STATUS read");

    // An unaligned write reaches the word that holds it
    data = {$urandom};
    axi_write(register_address(3, IDLE_CYCLES) + 12'd2, data, 4'b0001, OKAY, "unaligned write");
    config_shadow[3][1] = written(config_shadow[3][1], data, 4'b0001, IDLE_CYCLES);
    check_config("after unmapped and unaligned writes");

    // Configuration changes while packets flow
    for (int r = 0; r < ROUTERS; r++) begin
      for (int i = 0; i < 3; i++) begin
        config_write(r, i, config_reset(config_offset(i)), 4'b1111, "restore");
      end
    end
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, $urandom_range(4, 8), 4'b1111, rates[$urandom_range(0, 2)]);
      set_traffic(k, TRAFFIC_LIST, rates[$urandom_range(0, 2)], 4'b1111, 8'hFF, 5);
    end
    @(posedge clk);
    while (agent_busy != '0) begin
      router = $urandom_range(0, ROUTERS - 1);
      index  = $urandom_range(0, 2);
      case (index)
        0:       data = 32'($urandom_range(0, 1));
        1:       data = 32'($urandom_range(0, 15));
        default: data = $urandom_range(0, 3) == 0 ? 32'h01FF_FFFF : {$urandom};
      endcase
      config_write(router, index, data, 4'b1111, "gating changes in traffic");
    end
    drain(2000, "gating changes in traffic");
    check_config("after gating changes");
    check_flit_counters("config");

    // With gating off, and then with every domain ever-on, nothing sleeps, wakes or takes a bypass
    check_no_sleep(0, 32'h0, "GATE_EN 0");
    check_no_sleep(2, 32'h01FF_FFFF, "EVER_ON all ones");

    // Counter clear: no strobe keeps the count, any strobe clears it
    for (int r = 0; r < ROUTERS; r++) begin
      axi_write(register_address(r, FLITS_LOCAL), {$urandom}, 4'b0000, OKAY, "write without strobes");
      axi_expect(register_address(r, FLITS_LOCAL), 32'(out_given[r]), OKAY, "write without strobes");
      axi_write(register_address(r, FLITS_LOCAL), {$urandom}, 4'($urandom_range(1, 15)), OKAY, "counter clear");
      axi_expect(register_address(r, FLITS_LOCAL), 32'h0, OKAY, "counter clear");
      cleared_before[r] = out_given[r];
      cleared_after[r]  = out_given[r];
    end

    // Reads while counting
    for (int k = 0; k < ROUTERS; k++) begin
      set_traffic(k, TRAFFIC_RANDOM, 200, 4'b1111, 8'hFF, 5);
    end
    for (int n = 0; n < 24; n++) begin
      router = $urandom_range(0, ROUTERS - 1);
      issued = cycle;
      axi_read(register_address(router, FLITS_LOCAL), value, OKAY, "read while counting");
      @(posedge clk);
      check_counter_bounds(router, issued, value, "read while counting");
    end

    // A write and a read of one configuration register at once
    for (int n = 0; n < 12; n++) begin
      router = $urandom_range(0, ROUTERS - 1);
      index  = $urandom_range(0, 2);
      data   = {$urandom};
      expected = written(config_shadow[router][index], data, 4'b1111, config_offset(index));
      u_axi.access(1'b1, register_address(router, config_offset(index)), data, 4'b1111,
                   1'b1, register_address(router, config_offset(index)),
                   $urandom_range(0, 2), $urandom_range(0, 2), 0,
                   write_response, read_response, value, write_taken, read_taken, read_returned, abandoned);
      if (write_response != OKAY || read_response != OKAY) begin
        fail("write and read of one register: response not OKAY");
      end
      if (write_taken <= read_taken && value != expected) begin
        fail($sformatf("read taken with or after the write returns %h, the written %h expected (interface 7.3)",
                       value, expected));
      end
      if (write_taken > read_taken && value != config_shadow[router][index]
          && !(value == expected && write_taken < read_returned)) begin
        fail($sformatf("read taken before the write returns %h, the old %h or, with the write taken before the data, the new %h expected",
                       value, config_shadow[router][index], expected));
      end
      config_shadow[router][index] = expected;
    end

    // A clearing write and a read of one counter at once, while counting
    for (int n = 0; n < 12; n++) begin
      router = $urandom_range(0, ROUTERS - 1);
      issued = cycle;
      u_axi.access(1'b1, register_address(router, FLITS_LOCAL), {$urandom}, 4'b1111,
                   1'b1, register_address(router, FLITS_LOCAL), 0, 0, 0,
                   write_response, read_response, value, write_taken, read_taken, read_returned, abandoned);
      @(posedge clk);
      if (write_response != OKAY || read_response != OKAY) begin
        fail("clear and read of one counter: response not OKAY");
      end
      if (write_taken <= read_taken && !counter_since(router, issued, value)) begin
        fail($sformatf("read with a clearing write returns %0d, more than the %0d flits since (interface 7.3)",
                       value, out_given[router] - given_before(router, cycle - issued + 9)));
      end
      if (write_taken > read_taken && write_taken < read_returned
          && !counter_in_bounds(router, issued, value) && !counter_since(router, issued, value)) begin
        fail($sformatf("read taken before a clearing write returns %0d, neither the old count nor one since",
                       value));
      end
      if (write_taken >= read_returned) begin
        check_counter_bounds(router, issued, value, "read before a clearing write");
      end
      cleared_before[router] = given_before(router, cycle - issued + 9);
      cleared_after[router]  = out_given[router];
    end

    drain(1000, "read while counting");

    // Quiet again: clear and read together return zero
    for (int r = 0; r < ROUTERS; r++) begin
      u_axi.access(1'b1, register_address(r, FLITS_LOCAL), {$urandom}, 4'b0100,
                   1'b1, register_address(r, FLITS_LOCAL), 0, 0, 0,
                   write_response, read_response, value, write_taken, read_taken, read_returned, abandoned);
      if (write_taken <= read_taken && value != 0) begin
        fail($sformatf("read with a clearing write on a quiet fabric returns %0d, 0 expected (interface 7.3)", value));
      end
    end
  endtask

  // ==========================================================================
  // test=reset_core
  // ==========================================================================

  task automatic core_reset_in_phase(logic assert_phase, logic release_phase, int length);
    @(negedge clk);
    while (divider_phase != assert_phase) begin
      @(negedge clk);
    end
    assert_core_reset();
    wait_cycles(length);
    @(negedge clk);
    while (divider_phase != release_phase) begin
      @(negedge clk);
    end
    release_core_reset();
    wait_link_up(40, "a core reset");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int          waited;
    int          received;

    power_on();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, $urandom_range(4, 6), 4'b1111, 200);
      set_traffic(k, TRAFFIC_RANDOM, 160, 4'b1111, 8'hFF, 5);
    end
    set_receive(3, DEPTH, 4'b1011, 200);
    set_traffic(6, TRAFFIC_RANDOM, 160, 4'b1101, 8'hFF, 5);
    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b1;
    end

    // Agent 3's VC2 full, and agent 6 half way through a packet
    waited = 0;
    while (int'(agent_occupancy[3][2]) < DEPTH && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (int'(agent_occupancy[3][2]) < DEPTH) begin
      fail("agent 3 VC2 did not fill before the core reset");
    end
    push(6, 1, 1, 5, 2, 400);
    wait_cycles(30);

    // Core reset alone, with accesses during it
    assert_core_reset();
    wait_cycles(8);
    axi_expect(STATUS, 32'h1, OKAY, "STATUS during a core reset");
    axi_expect(register_address(0, FLITS_LOCAL), 32'h0, SLVERR, "counter read during a core reset");
    axi_write(register_address(5, WAKE), 32'h0, 4'b1111, SLVERR, "counter write during a core reset");
    axi_expect(register_address(2, GATE_CTRL), config_shadow[2][0], OKAY, "configuration during a core reset");
    config_write(2, 1, 32'd6, 4'b1111, "configuration during a core reset");
    axi_expect(register_address(2, IDLE_CYCLES), config_shadow[2][1], OKAY, "configuration during a core reset");
    wait_cycles(4);
    release_core_reset();
    wait_link_up(40, "a core reset alone");

    // First accesses after it
    read_counter(0, FLITS_LOCAL, value, "counter read in the first AXI cycle after link up");
    if (int'(value) > out_given[0]) begin
      fail($sformatf("FLITS_LOCAL of router 0 reads %0d just after a core reset", value));
    end
    axi_expect(STATUS, 32'h0, OKAY, "STATUS after a core reset");

    // Agent 3 drains its full VC2, and its own checks catch any flit sent without a credit
    received = agent_received[3];
    wait_cycles(100);
    agent_drain_mask[3] <= 4'b1111;
    wait_cycles(300);
    if (agent_received[3] == received) begin
      fail("agent 3 received nothing after its VC2 drained");
    end

    // Core resets in each divider phase during back-to-back accesses
    background_run = 1'b1;
    core_reset_in_phase(1'b0, 1'b0, 10);
    wait_cycles(120);
    core_reset_in_phase(1'b0, 1'b1, 11);
    wait_cycles(120);
    core_reset_in_phase(1'b1, 1'b0, 12);
    wait_cycles(120);
    core_reset_in_phase(1'b1, 1'b1, 13);
    wait_cycles(200);
    stop_background();
    if (background_accesses < 40) begin
      fail($sformatf("only %0d background accesses during the core resets", background_accesses));
    end

    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b0;
    end
    drain(1000, "core resets");
    check_config("after core resets");
    $display("core resets: %0d flits in flight discarded", scoreboard_flushed);

    check_link_down_ignored();
  endtask

  // A core reset of fixed timing. With noise_cycles above zero every agent
  // drives junk flits and credits from the assertion up to noise_cycles
  // cycles after the release.
  task automatic core_reset_timed(int noise_cycles, output int release_cycle, output int rise_cycle,
                                 output logic last_junk);
    @(posedge clk);
    assert_core_reset();
    for (int k = 0; k < ROUTERS; k++) begin
      agent_noise[k] = noise_cycles > 0;
    end
    wait_cycles(8);
    release_core_reset();
    release_cycle = cycle;
    @(negedge clk);
    while (!loc_link_up[0]) begin
      last_junk = loc_in_valid == '1 && loc_out_credit == '1;
      if (noise_cycles > 0 && cycle == release_cycle + noise_cycles - 1) begin
        @(posedge clk);
        #(drive_delay());
        for (int k = 0; k < ROUTERS; k++) begin
          agent_noise[k] = 1'b0;
        end
      end
      @(negedge clk);
    end
    rise_cycle = cycle;
  endtask

  // While link up is low the fabric ignores inbound flits and outbound
  // credits. The junk runs up to the last cycle before link up, as measured
  // in an identical reset just before. Every agent then holds one slot per
  // VC, so a junk credit counted would let the fabric send a flit with no
  // slot, and a junk flit taken would be delivered or overflow a buffer.
  task automatic check_link_down_ignored();
    int   release_cycle;
    int   rise_cycle;
    int   measured;
    logic last_junk;

    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, 1, 4'b0000, 0);
    end
    core_reset_timed(0, release_cycle, rise_cycle, last_junk);
    measured = rise_cycle - release_cycle;
    wait_cycles(20);
    core_reset_timed(measured - 1, release_cycle, rise_cycle, last_junk);
    if (rise_cycle - release_cycle != measured || !last_junk) begin
      fail($sformatf("junk must fill the last cycle before link up, which rose %0d cycles after the release, %0d before",
                     rise_cycle - release_cycle, measured));
    end
    wait_cycles(40);
    for (int k = 0; k < ROUTERS; k++) begin
      if (last_given[k] > release_cycle) begin
        fail($sformatf("loc%0d gave a flit after junk was driven while link up was low (interface 4.3)", k));
      end
    end

    // One slot per VC, kept full and then drained slowly
    for (int k = 0; k < ROUTERS; k++) begin
      set_traffic(k, TRAFFIC_RANDOM, 96, 4'b1111, 8'hFF, 5);
    end
    wait_cycles(150);
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, 1, 4'b1111, 64);
    end
    wait_cycles(300);
    drain(1000, "junk while link up was low");
  endtask

  // ==========================================================================
  // test=reset_axi
  // ==========================================================================

  task automatic run_reset_axi();
    power_on();
    for (int r = 0; r < ROUTERS; r++) begin
      config_write(r, 0, 32'(r % 2), 4'b1111, "non-default configuration");
      config_write(r, 1, 32'd9, 4'b1111, "non-default configuration");
      config_write(r, 2, {$urandom}, 4'b1111, "non-default configuration");
    end
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, $urandom_range(4, 8), 4'b1111, 200);
      set_traffic(k, TRAFFIC_RANDOM, 128, 4'b1111, 8'hFF, 5);
    end
    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b1;
    end
    background_run = 1'b1;
    wait_cycles(300);

    // AXI reset alone: traffic goes on, configuration back to reset values
    wait_cycles($urandom_range(0, 3));
    pin_delay();
    axi_rst_n = 1'b0;
    reset_shadow();
    wait_cycles(14);
    pin_delay();
    axi_rst_n = 1'b1;
    wait_cycles(300);
    stop_background();
    check_config("after an AXI reset");
    if (scoreboard_flushed != 0) begin
      fail("flits were lost during an AXI reset alone (interface 6.2)");
    end

    // Both resets, asserted and released apart and together
    background_run = 1'b1;
    wait_cycles(100);
    assert_core_reset();
    wait_cycles(2);
    pin_delay();
    axi_rst_n = 1'b0;
    reset_shadow();
    wait_cycles(20);
    pin_delay();
    axi_rst_n = 1'b1;
    wait_cycles(3);
    release_core_reset();
    wait_link_up(40, "both resets");
    wait_cycles(200);

    // Together, in a cycle that does not end on an AXI edge, with read data waiting to be accepted
    held_read = 1'b1;
    @(negedge clk);
    while (held_read || !axi_rvalid || divider_phase) begin
      @(negedge clk);
    end
    pin_delay();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    reset_shadow();
    wait_cycles(16);
    pin_delay();
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    wait_link_up(40, "both resets together");
    wait_cycles(200);
    stop_background();

    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b0;
    end
    drain(1000, "AXI resets");
    check_config("after both resets");
  endtask

  // ==========================================================================
  // test=pulse
  // ==========================================================================

  task automatic run_pulse();
    // No power-on reset, so the fabric starts from whatever its flip-flops
    // hold. The AXI domain is reset first, then the core alone by one cycle
    // of core_rst_n.
    wait_cycles(2);
    pin_delay();
    axi_rst_n = 1'b0;
    wait_cycles(6);
    pin_delay();
    axi_rst_n = 1'b1;
    reset_shadow();
    wait_cycles(6);
    divider_checking = 1'b1;
    pin_delay();
    core_rst_n = 1'b0;
    @(posedge clk);
    pin_delay();
    core_rst_n = 1'b1;
    @(negedge clk);
    while (loc_link_up[0]) begin
      @(negedge clk);
    end
    checking = 1'b1;
    wait_link_up(40, "a one-cycle core reset");

    // Nothing but the first four credits in the following 24 cycles
    for (int n = 0; n < DEPTH + 20; n++) begin
      for (int k = 0; k < ROUTERS; k++) begin
        if (loc_out_valid[k]) begin
          fail($sformatf("loc%0d_out_valid high %0d cycles after link up rose (DR-6)", k, n));
        end
        if (n >= DEPTH && loc_in_credit[k] != '0) begin
          fail($sformatf("loc%0d_in_credit %b %0d cycles after link up rose (DR-6)", k, loc_in_credit[k], n));
        end
      end
      if (disp_out_valid != '0) begin
        fail($sformatf("disp_out_valid %b %0d cycles after link up rose (DR-6)", disp_out_valid, n));
      end
      if (axi_bvalid || axi_rvalid) begin
        fail("AXI response with no access open after the reset (DR-6)");
      end
      @(negedge clk);
    end

    // Normal operation afterwards
    check_config("configuration after the pulse");
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, $urandom_range(4, 8), 4'b1111, 200);
      set_traffic(k, TRAFFIC_RANDOM, 128, 4'b1111, 8'hFF, 5);
    end
    for (int r = 0; r < ROWS; r++) begin
      display_rate[r] <= 9'd128;
    end
    wait_cycles(800);
    for (int r = 0; r < ROWS; r++) begin
      display_rate[r] <= '0;
    end
    drain(1000, "traffic after the pulse");
    if (scoreboard_delivered == 0 || display_received[0] == 0 || display_received[1] == 0) begin
      fail("no traffic delivered after the pulse");
    end
  endtask

  // Operating configuration, written by software after reset. Every domain
  // but the local VC0 and VC2 may sleep after one idle cycle.
  task automatic operating_configuration();
    config_set_all(1, 32'h0, "IDLE_CYCLES 0 in operation");
    config_set_all(2, 32'h0005_0000, "EVER_ON local VC0 and VC2 in operation");
  endtask

  // ==========================================================================
  // test=idle
  // ==========================================================================

  task automatic read_activity(output int values [ROUTERS][3]);
    logic [31:0] value;
    for (int r = 0; r < ROUTERS; r++) begin
      read_counter(r, FLITS_LOCAL, value, "idle counters");
      values[r][0] = int'(value);
      read_counter(r, BYPASS, value, "idle counters");
      values[r][1] = int'(value);
      read_counter(r, WAKE, value, "idle counters");
      values[r][2] = int'(value);
    end
  endtask

  task automatic run_idle();
    int at_start [ROUTERS][3];
    int at_end [ROUTERS][3];
    int activity;

    power_on();
    operating_configuration();
    wait_cycles(100);
    read_activity(at_start);
    wait_cycles(20);

    $display("FIGURE idle_start_ns %0.1f", $realtime);
    activity = 0;
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      for (int k = 0; k < ROUTERS; k++) begin
        activity += int'(loc_out_valid[k]) + int'(loc_in_credit[k] != '0);
      end
      activity += int'(disp_out_valid != '0);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (activity != 0) begin
      fail($sformatf("%0d events on the outputs of an idle fabric", activity));
    end

    read_activity(at_end);
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < 3; c++) begin
        if (at_end[r][c] != at_start[r][c]) begin
          fail($sformatf("router %0d counter %0d moved from %0d to %0d while idle (specification 3.5)",
                         r, c, at_start[r][c], at_end[r][c]));
        end
      end
    end

    // Delivery still works
    for (int n = 0; n < 16; n++) begin
      push($urandom_range(0, ROUTERS - 1), $urandom_range(0, ROUTERS - 1), $urandom_range(0, VCS - 1),
           $urandom_range(1, 5));
    end
    drain(500, "packets after idle");

    // Every sleepable domain asleep, then woken by GATE_EN
    wait_cycles(100);
    check_sleep_census("in the operating configuration");
    config_set_all(2, 32'h0, "census");
    config_set_all(1, 32'd15, "census");
    config_set_all(0, 32'h1, "census");
    wait_cycles(60);
    check_sleep_census("with IDLE_CYCLES 15 and EVER_ON 0");

    // With GATE_EN low the idle counts run on and stop at 15, so every
    // domain falls asleep at once when GATE_EN rises
    wait_cycles(40);
    clear_wake_counters("saturated idle counts");
    for (int r = 0; r < ROUTERS; r++) begin
      config_write(r, 0, 32'h1, 4'b1111, "saturated idle counts");
      config_write(r, 0, 32'h0, 4'b1111, "saturated idle counts");
    end
    wait_cycles(20);
    check_wake_counts(25, "GATE_EN raised and lowered after a long idle time");

    check_reset_idle_count();
    check_kept_idle_count();
  endtask

  task automatic clear_wake_counters(string what);
    for (int r = 0; r < ROUTERS; r++) begin
      axi_write(register_address(r, WAKE), '0, 4'b1111, OKAY, what);
    end
  endtask

  task automatic check_wake_counts(int expected, string what);
    logic [31:0] value;
    for (int r = 0; r < ROUTERS; r++) begin
      read_counter(r, WAKE, value, what);
      if (int'(value) != expected) begin
        fail($sformatf("%s: router %0d counted %0d wake-ups, %0d domains were asleep (specification 2.8)",
                       what, r, value, expected));
      end
    end
  endtask

  // A domain that wakes because GATE_EN falls counts as a wake-up, so
  // clearing GATE_EN on an idle router counts each domain that may sleep
  task automatic check_sleep_census(string what);
    logic [31:0] value;
    int          sleepable;
    for (int r = 0; r < ROUTERS; r++) begin
      sleepable = $countones(~config_shadow[r][2] & 32'h01FF_FFFF);
      axi_write(register_address(r, WAKE), '0, 4'b1111, OKAY, what);
      config_write(r, 0, 32'h0, 4'b1111, what);
      wait_cycles(20);
      read_counter(r, WAKE, value, what);
      if (int'(value) != sleepable) begin
        fail($sformatf("GATE_EN cleared on idle router %0d %s: %0d wake-ups, %0d domains may sleep (specification 2.8)",
                       r, what, value, sleepable));
      end
    end
  endtask

  // After a core reset no domain sleeps before IDLE_CYCLES idle cycles have
  // passed. The write that clears GATE_EN starts four cycles after link up
  // and lands before the sixteen idle cycles of IDLE_CYCLES 15, so nothing
  // has slept yet.
  localparam int RESET_PROBE_WAIT = 4;

  task automatic check_reset_idle_count();
    logic [31:0] value;
    config_set_all(0, 32'h1, "idle count after reset");
    for (int r = 0; r < ROUTERS; r++) begin
      assert_core_reset();
      wait_cycles(8);
      release_core_reset();
      wait_link_up(40, "a core reset");
      wait_cycles(RESET_PROBE_WAIT);
      config_write(r, 0, 32'h0, 4'b1111, "idle count after reset");
      wait_cycles(20);
      read_counter(r, WAKE, value, "idle count after reset");
      if (value != 0) begin
        fail($sformatf("GATE_EN cleared %0d cycles after link up with IDLE_CYCLES 15: router %0d counted %0d wake-ups, none expected (specification 2.8)",
                       RESET_PROBE_WAIT, r, value));
      end
      config_write(r, 0, 32'h1, 4'b1111, "idle count after reset");
    end
  endtask

  // An ever-on domain's idle count is kept while its port's control gate is
  // closed (specification 2.8). VC0 of router 1's north, east and west
  // inputs and of router 6's local input are made ever-on, and one flit
  // through each port restarts the counts. At IDLE_CYCLES 4 each port's
  // other domains sleep, and its gate closes, about five idle cycles later.
  // IDLE_CYCLES then rises to 15 and EVER_ON clears, so each of these
  // domains has about ten idle cycles to go, and a flit sent three cycles
  // after the write finds it awake. Router 1 then counts ten wake-ups (VC1
  // to VC3 of the three inputs and the local output), and router 6 four
  // wake-ups and no bypass catch. A count that ran on behind the closed gate
  // would let the domain sleep as soon as the write lands.
  localparam int                 KEPT_COUNT_WAIT     = 3;
  localparam logic [ROUTERS-1:0] ROUTER_1_NEIGHBOURS = 8'b0010_0101;

  // One single-flit packet on VC0 from each source, all in one cycle
  task automatic push_together(logic [ROUTERS-1:0] sources, int destination);
    packet_t packet;
    packet             = '0;
    packet.destination = 3'(destination);
    packet.length      = 3'd1;
    for (int k = 0; k < ROUTERS; k++) begin
      if (sources[k]) begin
        agent_push_valid[k]  <= 1'b1;
        agent_push_vc[k]     <= 2'd0;
        agent_push_packet[k] <= packet;
      end
    end
    @(posedge clk);
    for (int k = 0; k < ROUTERS; k++) begin
      agent_push_valid[k] <= 1'b0;
    end
  endtask

  task automatic check_kept_idle_count();
    logic [31:0] value;
    string       what;

    what = "idle count kept behind a closed control gate";

    // Ever-on domains and a flit through each port
    config_write(1, 1, 32'd4, 4'b1111, what);
    config_write(6, 1, 32'd4, 4'b1111, what);
    config_write(1, 2, 32'h0000_1011, 4'b1111, what);
    config_write(6, 2, 32'h0001_0000, 4'b1111, what);
    wait_cycles(20);
    push_together(ROUTER_1_NEIGHBOURS, 1);
    push(6, 6, 0, 1);
    drain(100, what);
    wait_cycles(40);

    // Longer threshold, then sleepable again
    config_write(1, 1, 32'd15, 4'b1111, what);
    config_write(6, 1, 32'd15, 4'b1111, what);
    axi_write(register_address(1, WAKE), '0, 4'b1111, OKAY, what);
    axi_write(register_address(6, WAKE), '0, 4'b1111, OKAY, what);
    axi_write(register_address(6, BYPASS), '0, 4'b1111, OKAY, what);
    config_write(1, 2, 32'h0, 4'b1111, what);
    wait_cycles(KEPT_COUNT_WAIT);
    push_together(ROUTER_1_NEIGHBOURS, 1);
    config_write(6, 2, 32'h0, 4'b1111, what);
    wait_cycles(KEPT_COUNT_WAIT);
    push(6, 6, 0, 1);
    drain(100, what);
    wait_cycles(20);

    // Wake-ups and bypass catches
    read_counter(1, WAKE, value, what);
    if (value != 32'd10) begin
      fail($sformatf("%s: router 1 counted %0d wake-ups for flits from three sides, 10 expected with VC0 of each input still awake (specification 2.8)",
                     what, value));
    end
    read_counter(6, WAKE, value, what);
    if (value != 32'd4) begin
      fail($sformatf("%s: router 6 counted %0d wake-ups for a flit to itself, 4 expected with its local VC0 still awake (specification 2.8)",
                     what, value));
    end
    read_counter(6, BYPASS, value, what);
    if (value != 32'd0) begin
      fail($sformatf("%s: router 6 counted %0d bypass catches, none expected with its local VC0 still awake (specification 2.8)",
                     what, value));
    end
  endtask

  // ==========================================================================
  // test=half
  // ==========================================================================

  task automatic run_half();
    int  taken_start [ROUTERS];
    int  start_cycle;
    real rate;

    power_on();
    operating_configuration();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, 8, 4'b1111, 256);
    end
    set_traffic(2, TRAFFIC_LIST, 128, 4'b1111, 8'hFF, 5);
    set_traffic(5, TRAFFIC_LIST, 128, 4'b1111, 8'hFF, 5);
    wait_cycles(200);

    $display("FIGURE half_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    for (int k = 0; k < ROUTERS; k++) begin
      taken_start[k] = in_taken[k];
    end
    while (agent_busy[2] && agent_busy[5]) begin
      @(posedge clk);
    end
    $display("FIGURE half_end_ns %0.1f", $realtime);
    rate = real'(in_taken[2] - taken_start[2] + in_taken[5] - taken_start[5]) * 500.0 / real'(cycle - start_cycle);
    $display("half injection: %0.1f flits per 1000 cycles on each of loc2 and loc5", rate);

    wait_idle_list(4000, "half injection");
    drain(1000, "half injection");
    check_flit_counters("half");
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  task automatic run_workload();
    int  taken_start [ROUTERS];
    int  start_cycle;
    int  taken;
    real rate;

    power_on();
    operating_configuration();
    for (int k = 0; k < ROUTERS; k++) begin
      set_receive(k, 8, 4'b1111, 256);
      set_traffic(k, TRAFFIC_LIST, 256, 4'b1111, 8'hFF, 5);
    end
    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b1;
    end
    wait_cycles(300);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    for (int k = 0; k < ROUTERS; k++) begin
      taken_start[k] = in_taken[k];
    end
    while (agent_busy == '1) begin
      @(posedge clk);
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    taken = 0;
    for (int k = 0; k < ROUTERS; k++) begin
      taken += in_taken[k] - taken_start[k];
    end
    rate = real'(taken) * 1000.0 / real'(ROUTERS * (cycle - start_cycle));
    $display("full load: %0.1f flits per 1000 cycles taken on each local port", rate);

    wait_idle_list(6000, "full load");
    for (int r = 0; r < ROWS; r++) begin
      display_stream[r] <= 1'b0;
    end
    drain(2000, "full load");
    check_flit_counters("workload");
  endtask

  // ==========================================================================
  // test=counter_events
  // ==========================================================================

  localparam int PORT_NORTH   = 0;
  localparam int PORT_EAST    = 1;
  localparam int PORT_SOUTH   = 2;
  localparam int PORT_WEST    = 3;
  localparam int PORT_LOCAL   = 4;
  localparam int COUNTERS     = 7;
  localparam int COUNT_BYPASS = 5;
  localparam int COUNT_WAKE   = 6;
  localparam int SWEEP_STEPS  = 24;
  localparam int SWEEP_ACCESS = 20;

  string counter_names [COUNTERS] = '{"FLITS_NORTH", "FLITS_EAST", "FLITS_SOUTH", "FLITS_WEST", "FLITS_LOCAL",
                                      "BYPASS", "WAKE"};

  // Core cycles of the read handshakes, counted as the port monitors count flits
  int read_address_cycle;
  int read_data_cycle;

  always @(negedge clk) begin
    if (divider_phase && axi_arvalid && axi_arready) begin
      read_address_cycle <= cycle;
    end
    if (divider_phase && axi_rvalid && axi_rready) begin
      read_data_cycle <= cycle;
    end
  end

  // Output port in the tile frame, by X then Y. Both rows reach each other
  // through their own north ports.
  function automatic int route_port(int router, int destination);
    if (destination % 4 > router % 4) begin
      return PORT_EAST;
    end else if (destination % 4 < router % 4) begin
      return PORT_WEST;
    end else if (destination / 4 != router / 4) begin
      return PORT_NORTH;
    end
    return PORT_LOCAL;
  endfunction

  // Sleepable domains that a flit wakes at one router of an idle fabric
  function automatic int woken(int router, int in_port, int out_port);
    logic [31:0] ever_on;
    if (!config_shadow[router][0][0]) begin
      return 0;
    end
    ever_on = config_shadow[router][2];
    return $countones(~ever_on[4 * in_port +: 4]) + int'(!ever_on[20 + out_port]);
  endfunction

  // Counter steps of one flit along its path. After a long idle time every
  // sleepable domain sleeps, so the flit also wakes the input and output it
  // uses at each router, and is caught by the bypass register at its source
  // when its local VC may sleep.
  task automatic add_path(int source, int destination, int vc, logic idle, inout int steps [ROUTERS][COUNTERS]);
    int router;
    int in_port;
    int out_port;
    router  = source;
    in_port = PORT_LOCAL;
    if (idle && config_shadow[source][0][0] && !config_shadow[source][2][4 * PORT_LOCAL + vc]) begin
      steps[source][COUNT_BYPASS]++;
    end
    forever begin
      out_port = route_port(router, destination);
      steps[router][out_port]++;
      if (idle) begin
        steps[router][COUNT_WAKE] += woken(router, in_port, out_port);
      end
      if (out_port == PORT_LOCAL) begin
        break;
      end
      case (out_port)
        PORT_EAST: begin
          router  = router + 1;
          in_port = PORT_WEST;
        end
        PORT_WEST: begin
          router  = router - 1;
          in_port = PORT_EAST;
        end
        default: begin
          router  = (router + 4) % ROUTERS;
          in_port = PORT_NORTH;
        end
      endcase
    end
  endtask

  task automatic read_all_counters(output int values [ROUTERS][COUNTERS], input string what);
    logic [31:0] value;
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        read_counter(r, FLITS_NORTH + 12'(4 * c), value, what);
        values[r][c] = int'(value);
      end
    end
  endtask

  // Every counter's step since a snapshot, after sixteen quiet cycles. The
  // local outputs are also held against the flits seen leaving each port.
  // A step expected below zero is not checked.
  task automatic check_counter_steps(int at_start [ROUTERS][COUNTERS], int given [ROUTERS],
                                     int expected [ROUTERS][COUNTERS], string what);
    int at_end [ROUTERS][COUNTERS];
    wait_cycles(20);
    read_all_counters(at_end, what);
    for (int r = 0; r < ROUTERS; r++) begin
      if (out_given[r] - given[r] != expected[r][PORT_LOCAL]) begin
        fail($sformatf("%s: loc%0d delivered %0d flits, %0d sent to it", what, r, out_given[r] - given[r],
                       expected[r][PORT_LOCAL]));
      end
      for (int c = 0; c < COUNTERS; c++) begin
        if (expected[r][c] >= 0 && at_end[r][c] - at_start[r][c] != expected[r][c]) begin
          fail($sformatf("%s: router %0d %s counted %0d, %0d expected (interface 7.1, specification 3.5)",
                         what, r, counter_names[c], at_end[r][c] - at_start[r][c], expected[r][c]));
        end
      end
    end
  endtask

  // One flit after a long idle time, with every step gate closed
  task automatic check_isolated_flit(int source, int destination, int vc, string what);
    int at_start [ROUTERS][COUNTERS];
    int given [ROUTERS];
    int expected [ROUTERS][COUNTERS];
    read_all_counters(at_start, what);
    given    = out_given;
    expected = '{default: '{default: 0}};
    add_path(source, destination, vc, 1'b1, expected);
    wait_cycles(300);
    push(source, destination, vc, 1);
    drain(100, what);
    wait_cycles(300);
    check_counter_steps(at_start, given, expected, what);
  endtask

  // One flit from every router in the first cycle the interface allows after
  // a core reset: link up rises with the first credits, and a flit may follow
  // in the next cycle. Wake-ups depend on how far the idle counts ran after
  // the reset, so they are not checked.
  task automatic check_flits_after_reset();
    int cleared [ROUTERS][COUNTERS];
    int given [ROUTERS];
    int expected [ROUTERS][COUNTERS];
    int rise;
    cleared  = '{default: '{default: 0}};
    expected = '{default: '{default: 0}};
    assert_core_reset();
    wait_cycles(8);
    for (int k = 0; k < ROUTERS; k++) begin
      push(k, stream_destination[k], 0, 1);
      add_path(k, stream_destination[k], 0, 1'b0, expected);
    end
    for (int r = 0; r < ROUTERS; r++) begin
      expected[r][COUNT_WAKE] = -1;
    end
    given = out_given;
    release_core_reset();
    wait_link_up(40, "a core reset");
    rise = cycle;
    drain(100, "first flits after reset");
    for (int k = 0; k < ROUTERS; k++) begin
      if (last_taken[k] != rise + 1) begin
        fail($sformatf("first flits after reset: loc%0d sent %0d cycles after link up rose, 1 expected", k,
                       last_taken[k] - rise));
      end
    end
    check_counter_steps(cleared, given, expected, "first flits after reset");
  endtask

  // A sweep step starts at an AXI edge. The access goes out SWEEP_ACCESS
  // cycles later and the flit in cycle n, so over the sweep the flit's event
  // moves from well before the access to after it.
  task automatic sweep_start();
    @(negedge clk);
    while (!divider_phase) begin
      @(negedge clk);
    end
  endtask

  // One flit per step, its event reaching the counter before, in and after
  // the cycle the read samples. The read returns the count with or without
  // the flit, and since a read samples its counter at one edge after its
  // address, once a read misses the flit it misses every later one too. The
  // next read must count the flit exactly once.
  task automatic sweep_read(int source, int destination);
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] settled;
    logic        counted;
    logic        missed;
    int          lead;
    int          threshold;
    string       what;

    read_counter(destination, FLITS_LOCAL, count, "read sweep");
    counted   = 1'b0;
    missed    = 1'b0;
    threshold = 0;
    for (int n = 0; n < SWEEP_STEPS; n++) begin
      what = $sformatf("read sweep, flit sent %0d cycles into the read", n);
      sweep_start();
      fork
        begin
          wait_cycles(n);
          push(source, destination, 0, 1);
        end
        begin
          wait_cycles(SWEEP_ACCESS);
          read_counter(destination, FLITS_LOCAL, value, what);
        end
      join
      drain(100, what);
      lead = read_address_cycle - last_given[destination];
      if (value != count && value != count + 1) begin
        fail($sformatf("%s: FLITS_LOCAL of router %0d reads %0d, %0d or %0d expected (interface 7.3)", what,
                       destination, value, count, count + 1));
      end else if (value == count + 1) begin
        if (missed) begin
          fail($sformatf("%s: the read counts a flit sent later than one it missed", what));
        end
        counted   = 1'b1;
        threshold = lead;

        // The flit leaves the router one cycle before it leaves the retiming
        if (last_given[destination] - 1 > read_data_cycle) begin
          fail($sformatf("%s: the read counts a flit that left the router after the read data", what));
        end
      end else begin
        missed = 1'b1;

        // Events reach the counter within eight cycles, and one more covers the retiming
        if (lead >= 9) begin
          fail($sformatf("%s: the read misses a flit that left loc%0d %0d cycles before the address (interface 7.3)",
                         what, destination, lead));
        end
      end
      wait_cycles(20);
      read_counter(destination, FLITS_LOCAL, settled, what);
      if (settled != count + 1) begin
        fail($sformatf("%s: FLITS_LOCAL of router %0d reads %0d after one flit, %0d expected", what, destination,
                       settled, count + 1));
      end
      count = settled;
    end
    if (!counted || !missed) begin
      fail("read sweep: the flits did not reach the counter both before and after the read sampled it");
    end
    $display("counter_events: the latest flit a read counts leaves loc%0d in the read address cycle + %0d",
             destination, -threshold);
  endtask

  // The same around a clear, with a read taken one AXI cycle before the
  // clearing write. The read samples the counter at the edge before the
  // clear acts, and the clear keeps the step of its own edge, so the read
  // and the count left after the clear hold each flit exactly once.
  task automatic sweep_clear(int source, int destination);
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] settled;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        abandoned;
    int          write_taken;
    int          read_taken;
    int          read_returned;
    int          in_read;
    int          kept;
    string       what;

    read_counter(destination, FLITS_LOCAL, count, "clear sweep");
    in_read = 0;
    kept    = 0;
    for (int n = 0; n < SWEEP_STEPS; n++) begin
      what = $sformatf("clear sweep, flit sent %0d cycles into the read and clear", n);
      sweep_start();
      fork
        begin
          wait_cycles(n);
          push(source, destination, 0, 1);
        end
        begin
          wait_cycles(SWEEP_ACCESS);
          u_axi.access(1'b1, register_address(destination, FLITS_LOCAL), {$urandom}, 4'b1111,
                       1'b1, register_address(destination, FLITS_LOCAL), 1, 1, 0,
                       write_response, read_response, value, write_taken, read_taken, read_returned, abandoned);
        end
      join
      drain(100, what);
      if (write_response != OKAY || read_response != OKAY || write_taken != read_taken + 1) begin
        fail($sformatf("%s: clear not taken one AXI cycle after the read, or not OKAY", what));
      end
      wait_cycles(20);
      read_counter(destination, FLITS_LOCAL, settled, what);
      if (value != count && value != count + 1) begin
        fail($sformatf("%s: FLITS_LOCAL of router %0d reads %0d before the clear, %0d or %0d expected", what,
                       destination, value, count, count + 1));
      end else if (int'(value - count) + int'(settled) != 1) begin
        fail($sformatf("%s: the read before the clear holds %0d flits and the count after it %0d, one flit sent (interface 7.3)",
                       what, value - count, settled));
      end else if (value == count + 1) begin
        in_read++;
        if (kept != 0) begin
          fail($sformatf("%s: the read counts a flit sent later than one the clear kept", what));
        end
      end else begin
        kept++;
      end
      count = settled;
    end
    if (in_read == 0 || kept == 0) begin
      fail("clear sweep: the flits did not reach the counter both before and after the clear");
    end
    $display("counter_events: %0d flits counted before the clear, %0d kept after it", in_read, kept);
  endtask

  task automatic run_counter_events();
    power_on();

    // Isolated flits with the step gates closed, woken domains around them and none
    check_isolated_flit(0, 7, 1, "isolated flit, gating on");
    config_set_all(0, 32'h0, "gating off");
    check_isolated_flit(7, 0, 0, "isolated flit, gating off");
    config_set_all(0, 32'h1, "gating on");

    check_flits_after_reset();

    // Events just before and after a counter is sampled or cleared
    sweep_read(1, 6);
    sweep_clear(1, 6);
  endtask

  // ==========================================================================
  // test=counter_events, second part: clear of each counter
  // ==========================================================================

  // The south outputs, the west outputs of column 0 and the east outputs of
  // column 3 face the die edge and carry no flit
  function automatic logic has_link(int router, int port);
    return !(port == PORT_SOUTH || (port == PORT_WEST && router % 4 == 0) || (port == PORT_EAST && router % 4 == 3));
  endfunction

  function automatic logic can_count(int router, int counter);
    return counter >= COUNT_BYPASS || has_link(router, counter);
  endfunction

  // Packets between every pair of routers, on every VC, one to five flits long
  task automatic send_all_pairs(inout int expected [ROUTERS][COUNTERS]);
    int vc;
    int length;
    for (int source = 0; source < ROUTERS; source++) begin
      for (int destination = 0; destination < ROUTERS; destination++) begin
        vc     = (source + destination) % VCS;
        length = 1 + (source + 2 * destination) % 5;
        push(source, destination, vc, length);
        repeat (length) begin
          add_path(source, destination, vc, 1'b0, expected);
        end
      end
    end
    drain(2000, "packets between every pair");
  endtask

  task automatic compare_counters(int expected [ROUTERS][COUNTERS], string what);
    int values [ROUTERS][COUNTERS];
    read_all_counters(values, what);
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (values[r][c] != expected[r][c]) begin
          fail($sformatf("%s: router %0d %s reads %0d, %0d expected (interface 7.1)", what, r, counter_names[c],
                         values[r][c], expected[r][c]));
        end
      end
    end
  endtask

  task automatic run_counter_clear();
    int    zero [ROUTERS][COUNTERS];
    int    expected [ROUTERS][COUNTERS];
    int    given [ROUTERS];
    int    counting;
    string what;

    power_on();
    zero     = '{default: '{default: 0}};
    expected = '{default: '{default: 0}};
    given    = out_given;
    wait_cycles(100);
    check_counter_steps(zero, given, expected, "counters after reset");

    // One flit from each router to itself on VC1, which sleeps at the
    // EVER_ON reset value, so the bypass register catches it
    for (int k = 0; k < ROUTERS; k++) begin
      push(k, k, 1, 1);
      add_path(k, k, 1, 1'b1, expected);
    end
    drain(100, "flits to the own router");
    wait_cycles(100);

    // Gating off on the idle fabric wakes every domain that may sleep
    for (int r = 0; r < ROUTERS; r++) begin
      expected[r][COUNT_WAKE] += $countones(~config_shadow[r][2] & 32'h01FF_FFFF);
    end
    config_set_all(0, 32'h0, "gating off");

    // With every domain awake the traffic adds flits only
    send_all_pairs(expected);

    counting = 0;
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (can_count(r, c)) begin
          counting++;
          if (expected[r][c] == 0) begin
            fail($sformatf("the traffic leaves router %0d %s without an event", r, counter_names[c]));
          end
        end
      end
    end
    check_counter_steps(zero, given, expected, "counts before the clears");

    // Each clear in turn, with one strobe, followed by a read of all 56
    for (int r = 0; r < ROUTERS; r++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        what = $sformatf("after the clear of router %0d %s", r, counter_names[c]);
        axi_write(register_address(r, FLITS_NORTH + 12'(4 * c)), {$urandom}, 4'b0001 << (c % 4), OKAY, what);
        expected[r][c] = 0;
        compare_counters(expected, what);
      end
    end

    $display("counter_clear: %0d counters counted and %0d at the die edge stayed at zero; %0d clears, each followed by a read of all %0d",
             counting, ROUTERS * COUNTERS - counting, ROUTERS * COUNTERS, ROUTERS * COUNTERS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "uniform";
    end
    case (test_name)
      "stream":         watchdog_cycles = 30000;
      "uniform":        watchdog_cycles = 25000;
      "workload":       watchdog_cycles = 20000;
      "latency":        watchdog_cycles = 25000;
      "counter_events": watchdog_cycles = 55000;
      default:          watchdog_cycles = 15000;
    endcase
    repeat (watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL %s: watchdog, still running after %0d cycles", test_name, watchdog_cycles);
    $finish;
  end

  initial begin
    #(1.0);
    case (test_name)
      "uniform":        run_uniform();
      "latency":        run_latency();
      "stream":         run_stream();
      "wake":           run_wake();
      "config":         run_config();
      "reset_core":     run_reset_core();
      "reset_axi":      run_reset_axi();
      "pulse":          run_pulse();
      "idle":           run_idle();
      "half":           run_half();
      "workload":       run_workload();
      "counter_events": begin
        run_counter_events();
        run_counter_clear();
      end
      default:          fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(10);
    if (scoreboard_pending != 0) begin
      fail($sformatf("%0d flits still in the fabric at the end", scoreboard_pending));
    end
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  end

endmodule
