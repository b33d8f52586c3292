// ============================================================================
// router_tile_tb.sv  Self-checking testbench of one router tile
// ============================================================================

module router_tile_tb;

  localparam int PORTS   = 5;
  localparam int VCS     = 4;
  localparam int DEPTH   = 4;
  localparam int DOMAINS = 25;
  localparam int HISTORY = 64;

  localparam int NORTH = 0;
  localparam int EAST  = 1;
  localparam int SOUTH = 2;
  localparam int WEST  = 3;
  localparam int LOCAL = 4;

  localparam logic [24:0] EVER_ON_RESET = 25'h0050000;
  localparam int          ANY_ROUTE     = -2;
  localparam int          ONWARD_ROUTE  = -3;

  // Sender wake styles
  localparam int STYLE_MESH  = 0;
  localparam int STYLE_LOCAL = 1;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  string test_name;
  real   period_ns;
  real   drive_ns;
  logic  clk;
  int    cycle;

  // High and low phases in whole picoseconds, so that the period is exact
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "straps";
    end
    drive_ns = period_ns / 8.0;
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    clk      = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic                     rst_n;
  logic [1:0]               tile_x;
  logic                     tile_y;

  logic [PORTS-1:0]         in_valid;
  logic [PORTS-1:0][1:0]    in_vc;
  logic [PORTS-1:0]         in_head;
  logic [PORTS-1:0]         in_tail;
  logic [PORTS-1:0][2:0]    in_route;
  logic [PORTS-1:0][63:0]   in_flit;
  logic [PORTS-1:0][3:0]    in_wake;
  logic [PORTS-1:0][3:0]    in_credit;
  logic [PORTS-1:0]         out_valid;
  logic [PORTS-1:0][1:0]    out_vc;
  logic [PORTS-1:0]         out_head;
  logic [PORTS-1:0]         out_tail;
  logic [PORTS-1:0][2:0]    out_route;
  logic [PORTS-1:0][63:0]   out_flit;
  logic [PORTS-1:0][3:0]    out_wake;
  logic [PORTS-1:0][3:0]    out_credit;

  logic                     disp_in_valid;
  logic [127:0]             disp_in_data;
  logic                     disp_out_valid;
  logic [127:0]             disp_out_data;

  logic                     cfg_gate_enable;
  logic [3:0]               cfg_idle_cycles;
  logic [24:0]              cfg_ever_on;
  logic [4:0]               event_flit;
  logic [4:0]               event_bypass;
  logic [24:0]              event_wake;

  logic                     scan_en;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  router_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .north_in_valid   (in_valid[NORTH]),
    .north_in_vc      (in_vc[NORTH]),
    .north_in_head    (in_head[NORTH]),
    .north_in_tail    (in_tail[NORTH]),
    .north_in_route   (in_route[NORTH]),
    .north_in_flit    (in_flit[NORTH]),
    .north_in_wake    (in_wake[NORTH]),
    .north_in_credit  (in_credit[NORTH]),
    .north_out_valid  (out_valid[NORTH]),
    .north_out_vc     (out_vc[NORTH]),
    .north_out_head   (out_head[NORTH]),
    .north_out_tail   (out_tail[NORTH]),
    .north_out_route  (out_route[NORTH]),
    .north_out_flit   (out_flit[NORTH]),
    .north_out_wake   (out_wake[NORTH]),
    .north_out_credit (out_credit[NORTH]),
    .east_in_valid    (in_valid[EAST]),
    .east_in_vc       (in_vc[EAST]),
    .east_in_head     (in_head[EAST]),
    .east_in_tail     (in_tail[EAST]),
    .east_in_route    (in_route[EAST]),
    .east_in_flit     (in_flit[EAST]),
    .east_in_wake     (in_wake[EAST]),
    .east_in_credit   (in_credit[EAST]),
    .east_out_valid   (out_valid[EAST]),
    .east_out_vc      (out_vc[EAST]),
    .east_out_head    (out_head[EAST]),
    .east_out_tail    (out_tail[EAST]),
    .east_out_route   (out_route[EAST]),
    .east_out_flit    (out_flit[EAST]),
    .east_out_wake    (out_wake[EAST]),
    .east_out_credit  (out_credit[EAST]),
    .south_in_valid   (in_valid[SOUTH]),
    .south_in_vc      (in_vc[SOUTH]),
    .south_in_head    (in_head[SOUTH]),
    .south_in_tail    (in_tail[SOUTH]),
    .south_in_route   (in_route[SOUTH]),
    .south_in_flit    (in_flit[SOUTH]),
    .south_in_wake    (in_wake[SOUTH]),
    .south_in_credit  (in_credit[SOUTH]),
    .south_out_valid  (out_valid[SOUTH]),
    .south_out_vc     (out_vc[SOUTH]),
    .south_out_head   (out_head[SOUTH]),
    .south_out_tail   (out_tail[SOUTH]),
    .south_out_route  (out_route[SOUTH]),
    .south_out_flit   (out_flit[SOUTH]),
    .south_out_wake   (out_wake[SOUTH]),
    .south_out_credit (out_credit[SOUTH]),
    .west_in_valid    (in_valid[WEST]),
    .west_in_vc       (in_vc[WEST]),
    .west_in_head     (in_head[WEST]),
    .west_in_tail     (in_tail[WEST]),
    .west_in_route    (in_route[WEST]),
    .west_in_flit     (in_flit[WEST]),
    .west_in_wake     (in_wake[WEST]),
    .west_in_credit   (in_credit[WEST]),
    .west_out_valid   (out_valid[WEST]),
    .west_out_vc      (out_vc[WEST]),
    .west_out_head    (out_head[WEST]),
    .west_out_tail    (out_tail[WEST]),
    .west_out_route   (out_route[WEST]),
    .west_out_flit    (out_flit[WEST]),
    .west_out_wake    (out_wake[WEST]),
    .west_out_credit  (out_credit[WEST]),
    .local_in_valid   (in_valid[LOCAL]),
    .local_in_vc      (in_vc[LOCAL]),
    .local_in_head    (in_head[LOCAL]),
    .local_in_tail    (in_tail[LOCAL]),
    .local_in_route   (in_route[LOCAL]),
    .local_in_flit    (in_flit[LOCAL]),
    .local_in_wake    (in_wake[LOCAL]),
    .local_in_credit  (in_credit[LOCAL]),
    .local_out_valid  (out_valid[LOCAL]),
    .local_out_vc     (out_vc[LOCAL]),
    .local_out_head   (out_head[LOCAL]),
    .local_out_tail   (out_tail[LOCAL]),
    .local_out_route  (out_route[LOCAL]),
    .local_out_flit   (out_flit[LOCAL]),
    .local_out_wake   (out_wake[LOCAL]),
    .local_out_credit (out_credit[LOCAL]),
    .disp_in_valid    (disp_in_valid),
    .disp_in_data     (disp_in_data),
    .disp_out_valid   (disp_out_valid),
    .disp_out_data    (disp_out_data),
    .cfg_gate_enable  (cfg_gate_enable),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .cfg_ever_on      (cfg_ever_on),
    .event_flit       (event_flit),
    .event_bypass     (event_bypass),
    .event_wake       (event_wake),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors;

  function automatic void fail(string message);
    if (errors >= 5) begin
      return;
    end
    $display("BENCH FAIL [cycle %0d] %s: %s", cycle, test_name, message);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Own generator, so that a phase can be replayed from its seed
  logic [31:0] rng;

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // XY routing reference
  // ==========================================================================

  function automatic int xy_route(int x, int y, int dx, int dy);
    if (dx > x) begin
      return EAST;
    end
    if (dx < x) begin
      return WEST;
    end
    if (dy > y) begin
      return (y == 0) ? NORTH : SOUTH;
    end
    if (dy < y) begin
      return (y == 0) ? SOUTH : NORTH;
    end
    return LOCAL;
  endfunction

  // Route at the neighbour behind output o, -1 where the neighbour lies
  // outside the 2x4 array. X goes first, so a neighbour row outside the
  // array still has a defined route toward another column.
  function automatic int lookahead_route(int o, int x, int y, int dx, int dy);
    int nx;
    int ny;
    nx = x;
    ny = y;
    case (o)
      EAST:    nx = x + 1;
      WEST:    nx = x - 1;
      NORTH:   ny = (y == 0) ? y + 1 : y - 1;
      SOUTH:   ny = (y == 0) ? y - 1 : y + 1;
      default: return 0;
    endcase
    if (nx < 0 || nx > 3) begin
      return -1;
    end
    if (dx != nx) begin
      return (dx > nx) ? EAST : WEST;
    end
    if (ny < 0 || ny > 1) begin
      return -1;
    end
    return xy_route(nx, ny, dx, dy);
  endfunction

  // ==========================================================================
  // Flit table
  // ==========================================================================

  // Head flits carry the destination in bits 2:0. Bits 31:3 name the flit
  // (epoch, port, VC, sequence) and the rest is random payload. Sequences
  // start at a random value, so that every bit of the name toggles.
  typedef struct {
    int          port;
    int          vc;
    int          seq;
    bit          head;
    bit          tail;
    int          route;
    int          lookahead;
    logic [63:0] data;
    int          sent;
    int          arrived;
    bit          bypassed;
    bit          exact;
  } flit_t;

  localparam int RING = 256;

  flit_t flits[$];
  int    flit_index [logic [28:0]];
  int    active[$];

  // Rings with free-running indices instead of queues in unpacked arrays,
  // which lost entries under Verilator 5.046 in this bench
  int    pending [PORTS][VCS][RING];
  int    pending_head [PORTS][VCS];
  int    pending_tail [PORTS][VCS];
  int    next_seq [PORTS][VCS];
  int    make_seq [PORTS][VCS];
  int    epoch;

  function automatic int pending_size(int p, int v);
    return pending_tail[p][v] - pending_head[p][v];
  endfunction

  function automatic void make_packet(int p, int v, int dest, int length, int route_override,
                                      bit exact, bit drop_tail);
    int x;
    int y;
    int dx;
    int dy;
    int route;
    x     = int'(tile_x);
    y     = int'(tile_y);
    dx    = dest & 3;
    dy    = (dest >> 2) & 1;
    route = (route_override >= 0) ? route_override : xy_route(x, y, dx, dy);
    for (int i = 0; i < length; i++) begin
      flit_t f;
      logic [28:0] name;
      if (drop_tail && i == length - 1 && length > 1) begin
        break;
      end
      f.port      = p;
      f.vc        = v;
      f.seq       = make_seq[p][v];
      f.head      = (i == 0);
      f.tail      = (i == length - 1);
      f.route     = route;
      f.lookahead = lookahead_route(route, x, y, dx, dy);
      name        = {8'(epoch), 3'(p), 2'(v), 16'(f.seq)};
      f.data      = {random_word(), name, 3'(random_word())};
      if (f.head) begin
        f.data[2:0] = 3'(dest);
      end
      f.sent      = -1;
      f.arrived   = -1;
      f.bypassed  = 1'b0;
      f.exact     = exact;
      flit_index[name] = flits.size();
      flits.push_back(f);
      pending[p][v][pending_tail[p][v] % RING] = flits.size() - 1;
      pending_tail[p][v]++;
      make_seq[p][v]++;
    end
  endfunction

  // ==========================================================================
  // Test knobs
  // ==========================================================================

  int         traffic_rate [PORTS];    // percent of cycles that start a packet
  int         traffic_route [PORTS];   // forced route, -1 for XY, ANY_ROUTE or ONWARD_ROUTE
  int         traffic_force [PORTS];   // percent of packets with the forced route
  int         traffic_max_length;
  logic [3:0] traffic_vcs [PORTS];
  logic [7:0] traffic_destinations;
  int         send_rate [PORTS];
  int         sender_style [PORTS];
  bit         sender_hold [PORTS];
  int         wake_linger [PORTS];     // cycles of wake after the last flit
  int         release_min [PORTS];     // receiver's least slot release delay
  int         release_max [PORTS];     // receiver's slot release delay, added at random
  int         credit_delay [PORTS];    // cycles before a sender can spend a credit
  int         stall_rate [PORTS];      // percent of cycles without credit return
  int         display_rate;
  bit         quiet_links;
  bit         checks_on;

  task automatic default_knobs();
    for (int p = 0; p < PORTS; p++) begin
      traffic_rate[p]  = 0;
      traffic_route[p] = -1;
      traffic_force[p] = 0;
      traffic_vcs[p]   = 4'hF;
      send_rate[p]     = 100;
      sender_style[p]  = STYLE_MESH;
      sender_hold[p]   = 1'b0;
      wake_linger[p]   = 0;
      release_min[p]   = 0;
      release_max[p]   = 2;
      credit_delay[p]  = 0;
      stall_rate[p]    = 0;
    end
    traffic_max_length   = 4;
    traffic_destinations = 8'hFF;
    display_rate         = 50;
    quiet_links          = 1'b0;
  endtask

  // ==========================================================================
  // Histories
  // ==========================================================================

  logic                  h_rst [HISTORY];
  logic [PORTS-1:0]      h_in_valid [HISTORY];
  logic [PORTS-1:0][2:0] h_in_route [HISTORY];
  logic [PORTS-1:0][3:0] h_in_wake [HISTORY];
  logic [PORTS-1:0][3:0] h_in_credit [HISTORY];
  logic [PORTS-1:0][3:0] h_out_credit [HISTORY];
  logic [PORTS-1:0]      h_out_valid [HISTORY];
  logic                  h_gate_enable [HISTORY];
  logic [3:0]            h_idle_cycles [HISTORY];
  logic [24:0]           h_ever_on [HISTORY];
  logic [24:0]           h_event_wake [HISTORY];
  logic [4:0]            h_event_bypass [HISTORY];
  logic                  h_disp_valid [HISTORY];
  logic [127:0]          h_disp_data [HISTORY];
  logic [24:0]           expect_wake [HISTORY];
  logic [4:0]            expect_bypass [HISTORY];

  // Inputs whose flit reached an output in a cycle, with its VC
  logic [PORTS-1:0]      h_departed [HISTORY];
  logic [PORTS-1:0][1:0] h_departed_vc [HISTORY];

  function automatic int slot(int c);
    return ((c % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           reset_left;
  int           release_cycle;
  int           sender_credit [PORTS][VCS];
  int           wake_age [PORTS][VCS];
  int           linger_left [PORTS][VCS];
  int           receiver_used [PORTS][VCS];
  int           receiver_returns [PORTS][VCS];
  int           receiver_extra [PORTS][VCS];
  int           receiver_release [PORTS][VCS][RING];
  int           release_head [PORTS][VCS];
  int           release_tail [PORTS][VCS];
  int           counter_model [PORTS][VCS];
  int           owner [PORTS][VCS];
  logic [3:0]   credit_pipe [PORTS][4];
  int           taken [PORTS];
  int           given [PORTS];
  bit           display_known;
  logic [127:0] display_last;
  int           delivered;
  int           bypass_count;
  int           wake_count;

  // Output signature for the reset replay
  bit           record_on;
  bit           compare_on;
  int           signature_index;
  logic [31:0]  signature[$];

  // Sleep model
  bit           model_asleep [DOMAINS];
  bit           model_seen [DOMAINS];
  int           model_idle [DOMAINS];
  int           model_next;
  bit           model_on;

  function automatic void clear_bench();
    epoch = (epoch + 1) & 255;
    flits.delete();
    flit_index.delete();
    active.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        pending_head[p][v]     = 0;
        pending_tail[p][v]     = 0;
        release_head[p][v]     = 0;
        release_tail[p][v]     = 0;
        make_seq[p][v]         = random_below(65536);
        next_seq[p][v]         = make_seq[p][v];
        sender_credit[p][v]    = 0;
        wake_age[p][v]         = 0;
        linger_left[p][v]      = 0;
        receiver_used[p][v]    = 0;
        receiver_returns[p][v] = DEPTH;
        receiver_extra[p][v]   = 0;
        counter_model[p][v]    = 0;
        owner[p][v]            = -1;
      end
      for (int k = 0; k < 4; k++) begin
        credit_pipe[p][k] = '0;
      end
    end
    display_known = 1'b0;
    model_on      = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      expect_wake[i]   = '0;
      expect_bypass[i] = '0;
      h_departed[i]    = '0;
    end
  endfunction

  // ==========================================================================
  // Drive, one cycle
  // ==========================================================================

  task automatic drive_cycle();
    int c;
    c = cycle;

    // Reset
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      if (reset_left == 0) begin
        release_cycle = c + 1;
      end
    end else begin
      rst_n = 1'b1;
    end

    // Traffic generation
    if (rst_n && c >= release_cycle + 2) begin
      for (int p = 0; p < PORTS; p++) begin
        int queued;
        queued = 0;
        for (int v = 0; v < VCS; v++) begin
          queued += pending_size(p, v);
        end
        if (traffic_rate[p] > 0 && queued < 12 && chance(traffic_rate[p])) begin
          int v;
          int dest;
          int route;
          v = random_below(VCS);
          while (!traffic_vcs[p][v]) begin
            v = random_below(VCS);
          end
          dest = random_below(8);
          while (!traffic_destinations[dest]) begin
            dest = random_below(8);
          end
          route = -1;
          if (traffic_route[p] != -1 && chance(traffic_force[p])) begin
            case (traffic_route[p])
              ANY_ROUTE:    route = random_below(PORTS);
              ONWARD_ROUTE: route = (p + 1 + random_below(PORTS - 1)) % PORTS;
              default:      route = traffic_route[p];
            endcase
          end
          make_packet(p, v, dest, 1 + random_below(traffic_max_length), route, 1'b0, 1'b0);
        end
      end
    end

    // Senders
    for (int p = 0; p < PORTS; p++) begin
      int chosen;
      int choices;
      logic [3:0] wake;
      chosen  = -1;
      choices = 0;
      for (int v = 0; v < VCS; v++) begin
        bit ready;
        ready = (sender_style[p] == STYLE_MESH) ? (wake_age[p][v] >= 2) : (wake_age[p][v] >= 1);
        if (rst_n && !sender_hold[p] && c >= release_cycle + DEPTH + 2 && pending_size(p, v) > 0
            && sender_credit[p][v] > 0 && ready) begin
          choices++;
          if (random_below(choices) == 0) begin
            chosen = v;
          end
        end
      end
      if (chosen >= 0 && !chance(100 - send_rate[p])) begin
        int idx;
        idx = pending[p][chosen][pending_head[p][chosen] % RING];
        pending_head[p][chosen]++;
        flits[idx].sent = c;
        active.push_back(idx);
        sender_credit[p][chosen]--;
        taken[p]++;
        in_valid[p] = 1'b1;
        in_vc[p]    = 2'(chosen);
        in_head[p]  = flits[idx].head;
        in_tail[p]  = flits[idx].tail;
        in_route[p] = 3'(flits[idx].route);
        in_flit[p]  = flits[idx].data;
      end else if (quiet_links) begin
        in_valid[p] = 1'b0;
        in_vc[p]    = '0;
        in_head[p]  = 1'b0;
        in_tail[p]  = 1'b0;
        in_route[p] = '0;
        in_flit[p]  = '0;
      end else begin
        in_valid[p] = 1'b0;
        in_vc[p]    = 2'(random_word());
        in_head[p]  = 1'(random_word());
        in_tail[p]  = 1'(random_word());
        in_route[p] = 3'(random_word());
        in_flit[p]  = {random_word(), random_word()};
      end

      // Wake lines stay high while flits of the VC wait, and linger a while
      for (int v = 0; v < VCS; v++) begin
        bit want;
        want = rst_n && !sender_hold[p] && pending_size(p, v) > 0;
        if (want) begin
          linger_left[p][v] = wake_linger[p];
        end else if (linger_left[p][v] > 0 && rst_n) begin
          linger_left[p][v]--;
          want = 1'b1;
        end
        wake[v] = want;
        wake_age[p][v] = want ? wake_age[p][v] + 1 : 0;
      end
      in_wake[p] = wake;
    end

    // Receivers return credits
    for (int o = 0; o < PORTS; o++) begin
      logic [3:0] credit;
      credit = '0;
      for (int v = 0; v < VCS; v++) begin
        while (release_tail[o][v] > release_head[o][v]
               && receiver_release[o][v][release_head[o][v] % RING] <= c) begin
          release_head[o][v]++;
          receiver_used[o][v]--;
          receiver_returns[o][v]++;
        end
        if (rst_n && c >= release_cycle + 1 && !chance(stall_rate[o])) begin
          if (receiver_returns[o][v] > 0) begin
            receiver_returns[o][v]--;
            credit[v] = 1'b1;
          end else if (receiver_extra[o][v] > 0) begin
            receiver_extra[o][v]--;
            credit[v] = 1'b1;
          end
        end
      end
      out_credit[o] = credit;
    end

    // Display beats
    disp_in_valid = rst_n && chance(display_rate);

    // Quiet links idle at zero and hold display data between beats, as a
    // neighbouring tile's registers do, so that the power workloads see no
    // pin activity that a mesh would not make
    if (!quiet_links) begin
      disp_in_data = {random_word(), random_word(), random_word(), random_word()};
      scan_in      = 4'(random_word());
    end else begin
      scan_in = '0;
      if (disp_in_valid) begin
        disp_in_data = {random_word(), random_word(), random_word(), random_word()};
      end
    end

    // History of the inputs
    h_rst[slot(c)]          = rst_n;
    h_in_valid[slot(c)]     = in_valid;
    h_in_route[slot(c)]     = in_route;
    h_in_wake[slot(c)]      = in_wake;
    h_out_credit[slot(c)]   = out_credit;
    h_gate_enable[slot(c)]  = cfg_gate_enable;
    h_idle_cycles[slot(c)]  = cfg_idle_cycles;
    h_ever_on[slot(c)]      = cfg_ever_on;
    h_disp_valid[slot(c)]   = disp_in_valid;
    h_disp_data[slot(c)]    = disp_in_data;
    h_departed[slot(c + 1)] = '0;
  endtask

  // ==========================================================================
  // Sample and check, one cycle
  // ==========================================================================

  task automatic sample_cycle();
    int c;
    bit in_reset;
    c = cycle;
    in_reset = !h_rst[slot(c - 1)];

    h_in_credit[slot(c)]    = in_credit;
    h_out_valid[slot(c)]    = out_valid;
    h_event_wake[slot(c)]   = event_wake;
    h_event_bypass[slot(c)] = event_bypass;

    // scan_out is not judged. The RTL ties it low, but the layout stitches
    // the chains onto it, so the final netlist drives it from flops.
    if (event_flit !== out_valid) begin
      fail($sformatf("event_flit %b differs from the output valid bits %b", event_flit, out_valid));
    end

    if (!checks_on) begin
      return;
    end

    // Reset values
    if (in_reset) begin
      if (out_valid !== '0 || out_wake !== '0 || in_credit !== '0 || event_bypass !== '0
          || event_wake !== '0 || disp_out_valid !== 1'b0) begin
        fail("outputs not at their reset values during reset");
      end
      check_display(c, 1'b1);
      return;
    end

    check_outputs(c);
    check_credits(c);
    check_out_wake(c);
    check_counters(c);
    check_display(c, 1'b0);
    run_sleep_model(c);
    record_signature(c);
  endtask

  // Flits on the outputs
  task automatic check_outputs(int c);
    logic [PORTS-1:0] lanes;
    lanes = '0;
    for (int o = 0; o < PORTS; o++) begin
      if (out_valid[o]) begin
        logic [28:0] name;
        int idx;
        int p;
        int v;
        name = out_flit[o][31:3];
        if (!flit_index.exists(name)) begin
          fail($sformatf("output %0d carries an unknown flit %h", o, out_flit[o]));
          continue;
        end
        idx = flit_index[name];
        p   = flits[idx].port;
        v   = flits[idx].vc;
        if (flits[idx].sent < 0 || flits[idx].arrived >= 0) begin
          fail($sformatf("output %0d repeats or invents flit %0d.%0d.%0d", o, p, v, flits[idx].seq));
          continue;
        end
        flits[idx].arrived = c;
        delivered++;
        given[o]++;
        if (o != flits[idx].route) begin
          fail($sformatf("flit %0d.%0d.%0d left on output %0d, routed to %0d", p, v, flits[idx].seq,
                         o, flits[idx].route));
        end
        if (out_vc[o] !== 2'(v) || out_head[o] !== flits[idx].head || out_tail[o] !== flits[idx].tail
            || out_flit[o] !== flits[idx].data) begin
          fail($sformatf("flit %0d.%0d.%0d changed on output %0d: vc %0d head %b tail %b data %h, sent %h",
                         p, v, flits[idx].seq, o, out_vc[o], out_head[o], out_tail[o], out_flit[o],
                         flits[idx].data));
        end
        if (flits[idx].lookahead >= 0 && out_route[o] !== 3'(flits[idx].lookahead)) begin
          fail($sformatf("flit %0d.%0d.%0d on output %0d has lookahead route %0d, expected %0d (tile %0d,%0d)",
                         p, v, flits[idx].seq, o, out_route[o], flits[idx].lookahead, tile_x, tile_y));
        end
        if (flits[idx].seq != next_seq[p][v]) begin
          fail($sformatf("flit %0d.%0d.%0d out of order, expected sequence %0d", p, v, flits[idx].seq,
                         next_seq[p][v]));
        end
        next_seq[p][v] = flits[idx].seq + 1;
        if (c - flits[idx].sent < 3 || (flits[idx].exact && c - flits[idx].sent != 3)) begin
          fail($sformatf("flit %0d.%0d.%0d took %0d cycles", p, v, flits[idx].seq, c - flits[idx].sent));
        end
        if (lanes[p]) begin
          fail($sformatf("input %0d delivered two flits in one cycle", p));
        end
        lanes[p] = 1'b1;
        h_departed[slot(c)][p]    = 1'b1;
        h_departed_vc[slot(c)][p] = 2'(v);

        // Output VC held from head to tail
        if (flits[idx].head) begin
          if (owner[o][v] >= 0) begin
            fail($sformatf("head from input %0d on output VC %0d.%0d held by input %0d", p, o, v,
                           owner[o][v]));
          end
          owner[o][v] = flits[idx].tail ? -1 : p;
        end else begin
          if (owner[o][v] != p) begin
            fail($sformatf("body flit from input %0d on output VC %0d.%0d held by input %0d", p, o, v,
                           owner[o][v]));
          end
          if (flits[idx].tail) begin
            owner[o][v] = -1;
          end
        end

        // Receiver slot
        receiver_used[o][v]++;
        if (receiver_used[o][v] > DEPTH) begin
          fail($sformatf("output %0d VC %0d overran the receiver's %0d slots", o, v, DEPTH));
        end
        receiver_release[o][v][release_tail[o][v] % RING] = c + 1 + release_min[o]
                                                            + random_below(release_max[o] + 1);
        release_tail[o][v]++;
      end
    end
  endtask

  // Credit returned in the cycle after a flit leaves its input, and the initial handout
  task automatic check_credits(int c);
    int k;
    k = c - 1;
    if (!h_rst[slot(k)]) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] expected;
      if (k >= release_cycle + 1 && k <= release_cycle + DEPTH) begin
        expected = 4'hF;
      end else begin
        expected = '0;
        if (h_departed[slot(c)][p]) begin
          expected[h_departed_vc[slot(c)][p]] = 1'b1;
        end
      end
      if (h_in_credit[slot(k)][p] !== expected) begin
        fail($sformatf("input %0d returned credits %b, expected %b", p, h_in_credit[slot(k)][p], expected));
      end
    end
    // Senders count the credits, some of them a few cycles late
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 3; n > 0; n--) begin
        credit_pipe[p][n] = credit_pipe[p][n - 1];
      end
      credit_pipe[p][0] = in_credit[p];
      for (int v = 0; v < VCS; v++) begin
        if (credit_pipe[p][credit_delay[p]][v]) begin
          sender_credit[p][v]++;
          if (sender_credit[p][v] > DEPTH) begin
            fail($sformatf("input %0d VC %0d returned more than %0d credits", p, v, DEPTH));
          end
        end
      end
    end
  endtask

  // Wake toward the downstream router
  task automatic check_out_wake(int c);
    logic [PORTS-1:0][3:0] expected;
    expected = '0;
    foreach (active[i]) begin
      int idx;
      idx = active[i];
      if (flits[idx].sent <= c - 1 && (flits[idx].arrived < 0 || flits[idx].arrived >= c - 1)) begin
        expected[flits[idx].route][flits[idx].vc] = 1'b1;
      end
    end
    if (out_wake !== expected) begin
      fail($sformatf("out_wake %h, expected %h", out_wake, expected));
    end
    // Retire flits that can no longer matter
    for (int i = active.size() - 1; i >= 0; i--) begin
      if (flits[active[i]].arrived >= 0 && flits[active[i]].arrived < c - 8) begin
        active.delete(i);
      end
    end
  endtask

  // Output credit counters: a grant needs a credit counted before it
  task automatic check_counters(int c);
    int k;
    k = c - 2;
    if (k < release_cycle) begin
      return;
    end
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        bit grant;
        grant = out_valid[o] && out_vc[o] == 2'(v);
        if (grant && counter_model[o][v] == 0) begin
          fail($sformatf("output %0d VC %0d sent a flit without a credit", o, v));
        end
        counter_model[o][v] += int'(h_out_credit[slot(k)][o][v]) - int'(grant);

        // Credits beyond D are dropped
        if (counter_model[o][v] > DEPTH) begin
          counter_model[o][v] = DEPTH;
        end
      end
    end
  endtask

  task automatic check_display(int c, bit in_reset);
    if (in_reset) begin
      display_known = 1'b0;
      return;
    end
    if (disp_out_valid !== h_disp_valid[slot(c - 1)]) begin
      fail($sformatf("disp_out_valid %b, expected %b", disp_out_valid, h_disp_valid[slot(c - 1)]));
    end
    if (h_disp_valid[slot(c - 1)]) begin
      display_known = 1'b1;
      display_last  = h_disp_data[slot(c - 1)];
    end
    if (display_known && disp_out_data !== display_last) begin
      fail($sformatf("disp_out_data %h, expected %h", disp_out_data, display_last));
    end
  endtask

  // ==========================================================================
  // Sleep and wake model
  // ==========================================================================

  // Evaluated three cycles late, when every flit that left a buffer in the
  // evaluated cycle has reached its output register
  localparam int MODEL_LAG    = 3;
  localparam int WAKE_DELAY   = 1;
  localparam int BYPASS_DELAY = 1;

  function automatic bit holds(int idx, int k);
    return flits[idx].sent >= 0 && flits[idx].sent < k
           && (flits[idx].arrived < 0 || k <= flits[idx].arrived - 2);
  endfunction

  task automatic run_sleep_model(int c);
    int k;
    k = c - MODEL_LAG;
    if (!model_on) begin
      if (c >= release_cycle + MODEL_LAG) begin
        model_on   = 1'b1;
        model_next = release_cycle;
        for (int d = 0; d < DOMAINS; d++) begin
          model_asleep[d] = 1'b0;
          model_seen[d]   = 1'b0;
          model_idle[d]   = 0;
        end
      end else begin
        return;
      end
    end
    while (model_next <= k) begin
      model_step(model_next);
      compare_events(model_next + 1);
      model_next++;
    end
  endtask

  task automatic compare_events(int j);
    if (h_event_wake[slot(j)] !== expect_wake[slot(j)]) begin
      fail($sformatf("event_wake %h in cycle %0d, expected %h", h_event_wake[slot(j)], j,
                     expect_wake[slot(j)]));
    end
    if (h_event_bypass[slot(j)] !== expect_bypass[slot(j)]) begin
      fail($sformatf("event_bypass %b in cycle %0d, expected %b", h_event_bypass[slot(j)], j,
                     expect_bypass[slot(j)]));
    end
    expect_wake[slot(j)]   = '0;
    expect_bypass[slot(j)] = '0;
  endtask

  task automatic model_step(int k);
    bit               demand [DOMAINS];
    bit               may [DOMAINS];
    bit               may_gated [DOMAINS];
    bit               port_busy [PORTS];
    logic [PORTS-1:0] pin_route;
    logic [PORTS-1:0] front_route;
    logic [PORTS-1:0] granted;
    logic [PORTS-1:0] grant_from;
    bit               buffer_holds [PORTS][VCS];
    bit               bypass_holds [PORTS];
    int               front_seq [PORTS][VCS];
    int               front_idx [PORTS][VCS];
    logic             gate_enable;
    logic [24:0]      ever_on;
    int               idle_limit;

    gate_enable = h_gate_enable[slot(k)];
    ever_on     = h_ever_on[slot(k)];
    idle_limit  = int'(h_idle_cycles[slot(k)]);

    pin_route   = '0;
    front_route = '0;
    granted     = '0;
    grant_from  = '0;
    for (int p = 0; p < PORTS; p++) begin
      bypass_holds[p] = 1'b0;
      for (int v = 0; v < VCS; v++) begin
        buffer_holds[p][v] = 1'b0;
        front_seq[p][v]    = -1;
        front_idx[p][v]    = -1;
      end
      if (h_in_valid[slot(k)][p]) begin
        pin_route[h_in_route[slot(k)][p]] = 1'b1;
      end
    end
    foreach (active[i]) begin
      int idx;
      int p;
      int v;
      idx = active[i];
      p   = flits[idx].port;
      v   = flits[idx].vc;
      if (holds(idx, k)) begin
        if (flits[idx].bypassed) begin
          bypass_holds[p] = 1'b1;
        end else begin
          buffer_holds[p][v] = 1'b1;
        end
        if (front_seq[p][v] < 0 || flits[idx].seq < front_seq[p][v]) begin
          front_seq[p][v] = flits[idx].seq;
          front_idx[p][v] = idx;
        end
      end
      if (flits[idx].arrived == k + 1) begin
        granted[flits[idx].route] = 1'b1;
        grant_from[p]             = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (front_idx[p][v] >= 0) begin
          front_route[flits[front_idx[p][v]].route] = 1'b1;
        end
      end
    end

    // Demand
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        demand[4 * p + v] = h_in_valid[slot(k)][p] || (|h_in_wake[slot(k)][p])
                            || buffer_holds[p][v] || bypass_holds[p];
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      demand[20 + o] = pin_route[o] || front_route[o] || granted[o] || h_out_valid[slot(k)][o];
    end
    // Sleep bits follow GATE_EN and EVER_ON at the pins
    for (int d = 0; d < DOMAINS; d++) begin
      may[d] = gate_enable && !ever_on[d];

      // A port's control gate opens for its awake output domain whether or
      // not it may sleep, and for its awake input domains that may sleep.
      // With GATE_EN low every domain is awake, so GATE_EN needs no term.
      may_gated[d] = (d >= 20) || !ever_on[d];
    end

    // Flits that meet a sleeping buffer
    foreach (active[i]) begin
      int idx;
      idx = active[i];
      if (flits[idx].sent == k) begin
        int p;
        p = flits[idx].port;
        if (h_rst[slot(k)] && model_asleep[4 * p + flits[idx].vc]) begin
          if (bypass_holds[p]) begin
            fail($sformatf("flit %0d.%0d.%0d met a sleeping buffer while the bypass register was full",
                           p, flits[idx].vc, flits[idx].seq));
          end
          flits[idx].bypassed = 1'b1;
          expect_bypass[slot(k + BYPASS_DELAY)][p] = 1'b1;
          bypass_count++;
        end
      end
    end

    // Control gate of each port
    for (int p = 0; p < PORTS; p++) begin
      bit busy;
      busy = bypass_holds[p] || h_out_valid[slot(k)][p] || granted[p] || grant_from[p];
      for (int v = 0; v < VCS; v++) begin
        busy = busy || buffer_holds[p][v];
      end
      for (int v = 0; v <= VCS; v++) begin
        int d;
        d = (v == VCS) ? 20 + p : 4 * p + v;
        busy = busy || (may_gated[d] && !model_asleep[d]) || demand[d] || model_seen[d];
      end
      port_busy[p] = busy;
    end

    // Next state
    begin
      bit next_asleep [DOMAINS];
      bit next_seen [DOMAINS];
      for (int d = 0; d < DOMAINS; d++) begin
        bit idle_done;
        int p;
        p = (d >= 20) ? d - 20 : d / 4;
        idle_done = model_idle[d] >= idle_limit;
        if (model_asleep[d]) begin
          next_asleep[d] = !(model_seen[d] || !may[d]);
        end else begin
          next_asleep[d] = may[d] && idle_done && !demand[d] && !model_seen[d];
        end
        if (d >= 20) begin
          next_seen[d] = demand[d];
        end else begin
          next_seen[d] = demand[4 * p] || demand[4 * p + 1] || demand[4 * p + 2] || demand[4 * p + 3];
        end
        if (demand[d] || model_seen[d]) begin
          model_idle[d] = 0;
        end else if (port_busy[p] && model_idle[d] < 15) begin
          model_idle[d]++;
        end
        if (model_asleep[d] && !next_asleep[d]) begin
          expect_wake[slot(k + WAKE_DELAY)][d] = 1'b1;
          wake_count++;
        end
      end
      for (int d = 0; d < DOMAINS; d++) begin
        model_asleep[d] = h_rst[slot(k)] ? next_asleep[d] : 1'b0;
        model_seen[d]   = h_rst[slot(k)] ? next_seen[d] : 1'b0;
        if (!h_rst[slot(k)]) begin
          model_idle[d] = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Output signature for the reset replay
  // ==========================================================================

  task automatic record_signature(int c);
    logic [31:0] hash;
    if (!record_on && !compare_on) begin
      return;
    end
    hash = 32'h811c9dc5;
    for (int o = 0; o < PORTS; o++) begin
      hash = (hash ^ {out_wake[o], in_credit[o], 23'd0, out_valid[o]}) * 32'h01000193;
      if (out_valid[o]) begin
        hash = (hash ^ {24'd0, out_vc[o], out_head[o], out_tail[o], 1'b0, out_route[o]}) * 32'h01000193;
      end
    end
    hash = (hash ^ {event_wake, event_bypass, 2'b0}) * 32'h01000193;
    if (record_on) begin
      signature.push_back(hash);
    end else begin
      if (signature_index < signature.size() && signature[signature_index] !== hash) begin
        fail($sformatf("replay after reset differs in its cycle %0d", signature_index));
        compare_on = 1'b0;
      end
      signature_index++;
    end
  endtask

  // ==========================================================================
  // Engine
  // ==========================================================================

  initial begin : engine
    cycle           = 0;
    errors          = 0;
    epoch           = 0;
    rng             = 32'h1234_5678;
    rst_n           = 1'b1;
    tile_x          = 2'd0;
    tile_y          = 1'b0;
    in_valid        = '0;
    in_vc           = '0;
    in_head         = '0;
    in_tail         = '0;
    in_route        = '0;
    in_flit         = '0;
    in_wake         = '0;
    out_credit      = '0;
    disp_in_valid   = 1'b0;
    disp_in_data    = '0;
    cfg_gate_enable = 1'b1;
    cfg_idle_cycles = 4'd4;
    cfg_ever_on     = EVER_ON_RESET;
    scan_en         = 1'b0;
    scan_in         = '0;
    reset_left      = 0;
    release_cycle   = 0;
    checks_on       = 1'b0;
    record_on       = 1'b0;
    compare_on      = 1'b0;
    delivered       = 0;
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = 0;
      given[p] = 0;
    end
    bypass_count     = 0;
    wake_count = 0;
    for (int i = 0; i < HISTORY; i++) begin
      h_rst[i] = 1'b1;
    end
    default_knobs();
    clear_bench();
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_ns);
      drive_cycle();
      @(negedge clk);
      sample_cycle();
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic step(int n);
    repeat (n) @(negedge clk);
    #(drive_ns);
  endtask

  // Straps change only while the tile is in reset
  task automatic apply_reset(int length, int x, int y);
    reset_left = length;
    step(1);
    clear_bench();
    tile_x    = 2'(x);
    tile_y    = 1'(y);
    checks_on = 1'b1;
    step(length);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      traffic_rate[p] = 0;
    end
  endtask

  // Every flit delivered and every credit back on both sides
  task automatic drain(int limit);
    int waited;
    bit busy;
    stop_traffic();
    waited = 0;
    do begin
      step(1);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if ((!sender_hold[p] && pending_size(p, v) > 0) || receiver_used[p][v] > 0
              || receiver_returns[p][v] > 0) begin
            busy = 1'b1;
          end
        end
      end
      foreach (active[i]) begin
        if (flits[active[i]].arrived < 0) begin
          busy = 1'b1;
        end
      end
    end while (busy && waited < limit);
    step(12);
    if (busy) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          $display("port %0d VC %0d: %0d waiting, %0d credits, receiver %0d used %0d to return, counter %0d",
                   p, v, pending_size(p, v), sender_credit[p][v], receiver_used[p][v], receiver_returns[p][v],
                   counter_model[p][v]);
        end
      end
      fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (!sender_hold[p] && sender_credit[p][v] != DEPTH) begin
          fail($sformatf("input %0d VC %0d holds %0d credits after draining, not %0d", p, v,
                         sender_credit[p][v], DEPTH));
        end
        if (counter_model[p][v] != DEPTH) begin
          fail($sformatf("output %0d VC %0d counts %0d credits after draining", p, v, counter_model[p][v]));
        end
      end
    end
  endtask

  task automatic all_ports_random(int rate, int max_release, int stall);
    for (int p = 0; p < PORTS; p++) begin
      traffic_rate[p] = rate;
      release_max[p]  = max_release;
      stall_rate[p]   = stall;
      sender_style[p] = chance(50) ? STYLE_LOCAL : STYLE_MESH;
      send_rate[p]    = 60 + random_below(41);
      wake_linger[p]  = random_below(4);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every strap position with XY traffic from all five inputs
  task automatic test_straps();
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 4; x++) begin
        cfg_gate_enable = 1'b1;
        cfg_idle_cycles = 4'(random_below(6));
        cfg_ever_on     = EVER_ON_RESET;
        apply_reset(4 + random_below(3), x, y);
        all_ports_random(25, 3, 10);
        for (int p = 0; p < PORTS; p++) begin
          traffic_route[p] = ANY_ROUTE;
          traffic_force[p] = 15;
        end
        step(700);
        all_ports_random(8, 1, 0);
        step(300);
        drain(400);
        for (int p = 0; p < PORTS; p++) begin
          traffic_route[p] = -1;
          traffic_force[p] = 0;
        end
      end
    end
  endtask

  // South input and output under load, with routes forced south
  task automatic test_south();
    for (int n = 0; n < 4; n++) begin
      cfg_gate_enable = 1'b1;
      cfg_idle_cycles = 4'(random_below(4));
      cfg_ever_on     = EVER_ON_RESET;
      apply_reset(4, random_below(4), n & 1);
      all_ports_random(20, 2, 5);
      for (int p = 0; p < PORTS; p++) begin
        traffic_route[p] = SOUTH;
        traffic_force[p] = 50;
      end
      traffic_rate[SOUTH]  = 60;
      sender_style[SOUTH]  = (n < 2) ? STYLE_LOCAL : STYLE_MESH;
      release_max[SOUTH]   = 6;
      stall_rate[SOUTH]    = 30;
      step(900);
      stall_rate[SOUTH]    = 95;
      step(200);
      stall_rate[SOUTH]    = 0;
      release_max[SOUTH]   = 0;
      step(200);
      drain(600);
      for (int p = 0; p < PORTS; p++) begin
        traffic_force[p] = 0;
        traffic_route[p] = -1;
      end
    end
  endtask

  // Flits that meet sleeping buffers at every input, some held there by
  // receivers that return no credits
  task automatic test_bypass();
    for (int n = 0; n < 16; n++) begin
      logic [24:0] ever_on;
      cfg_gate_enable = 1'b1;
      cfg_idle_cycles = 4'(random_below(3));
      ever_on = '0;
      if (n >= 4) begin
        // One sleepable VC per input, each VC in turn
        ever_on = 25'h1FFFFFF;
        for (int p = 0; p < PORTS; p++) begin
          ever_on[4 * p + (n + p) % VCS] = 1'b0;
        end
        ever_on[24:20] = 5'(random_word());
      end
      cfg_ever_on = ever_on;
      apply_reset(4, random_below(4), random_below(2));
      for (int p = 0; p < PORTS; p++) begin
        traffic_rate[p]  = 3 + random_below(6);
        sender_style[p]  = STYLE_LOCAL;
        send_rate[p]     = 100;
        wake_linger[p]   = 0;
        release_max[p]   = random_below(7);
        stall_rate[p]    = (n % 2 == 1) ? 80 : 0;
        traffic_route[p] = ANY_ROUTE;
        traffic_force[p] = 20;
      end
      step(500);
      for (int p = 0; p < PORTS; p++) begin
        stall_rate[p] = 0;
      end
      drain(300);
    end
  endtask

  // Gating configuration changes under sparse traffic
  task automatic test_sleep();
    cfg_gate_enable = 1'b1;
    cfg_idle_cycles = 4'd4;
    cfg_ever_on     = EVER_ON_RESET;
    apply_reset(5, 2, 0);
    for (int n = 0; n < 120; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        traffic_rate[p]  = random_below(5);
        sender_style[p]  = chance(50) ? STYLE_LOCAL : STYLE_MESH;
        send_rate[p]     = 100;
        wake_linger[p]   = random_below(3);
        release_max[p]   = random_below(4);
        stall_rate[p]    = 0;
        traffic_route[p] = SOUTH;
        traffic_force[p] = 10;
      end
      step(20 + random_below(80));
      case (random_below(4))
        0: cfg_gate_enable = !cfg_gate_enable;
        1: cfg_idle_cycles = 4'(random_word());
        2: cfg_ever_on     = 25'(random_word()) & 25'(random_word());
        default: begin
          cfg_ever_on[random_below(DOMAINS)] = !cfg_ever_on[random_below(DOMAINS)];
        end
      endcase
    end
    drain(400);
  endtask

  // Random traffic, then the same traffic after a reset from a scrambled state
  task automatic test_reset();
    logic [31:0] seed;
    seed = random_word();
    for (int n = 0; n < 4; n++) begin
      cfg_gate_enable = (n == 0 || n == 3) ? 1'b0 : 1'b1;
      cfg_idle_cycles = 4'd2;
      cfg_ever_on     = (n < 2) ? 25'h1FFFFFF : EVER_ON_RESET;

      // Reference run
      apply_reset(4, 1, n & 1);
      rng = seed;
      epoch = 100;
      signature.delete();
      record_on = 1'b1;
      all_ports_random(20, 3, 10);
      step(400);
      drain(400);
      record_on = 1'b0;

      // Scramble: packets left open at every input, then idle
      all_ports_random(30, 2, 0);
      step(150 + random_below(100));
      stop_traffic();
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (pending_size(p, v) == 0 && sender_credit[p][v] > 0) begin
            make_packet(p, v, random_below(8), 3, -1, 1'b0, 1'b1);
          end
        end
      end
      step(60);
      for (int p = 0; p < PORTS; p++) begin
        sender_hold[p] = 1'b1;
      end
      step(60);
      for (int p = 0; p < PORTS; p++) begin
        sender_hold[p] = 1'b0;
      end

      // Replay
      apply_reset(4, 1, n & 1);
      rng = seed;
      epoch = 100;
      signature_index = 0;
      compare_on = 1'b1;
      all_ports_random(20, 3, 10);
      step(400);
      drain(400);
      compare_on = 1'b0;
    end
  endtask

  // Credits beyond four on the local output are dropped
  task automatic test_credits();
    cfg_gate_enable = 1'b1;
    cfg_idle_cycles = 4'd3;
    cfg_ever_on     = EVER_ON_RESET;
    apply_reset(4, 3, 1);
    for (int n = 0; n < 6; n++) begin
      for (int v = 0; v < VCS; v++) begin
        receiver_extra[LOCAL][v] = 1 + random_below(3);
      end
      step(10);
      traffic_destinations = 8'h80;
      for (int p = 0; p < PORTS; p++) begin
        traffic_rate[p] = 30;
        release_max[p]  = 12;
        send_rate[p]    = 100;
      end
      step(200);
      drain(400);
      traffic_destinations = 8'hFF;
    end
    check_consecutive_grants();
  endtask

  // A VC is granted in consecutive cycles. Its second flit waits in the
  // buffer behind a head that has no credit, and goes to an ever-on output
  // that saw no demand in the cycle before, so only the output's awake
  // state lets it move in the cycle after the head.
  task automatic check_consecutive_grants();
    cfg_ever_on = EVER_ON_RESET | 25'h1F00000;
    for (int p = 0; p < PORTS; p++) begin
      release_max[p] = 1;
    end
    step(10);
    for (int o = 0; o < PORTS; o++) begin
      int p;
      int v;
      int blocked;
      int first;
      int second;
      p       = (o + 1) % PORTS;
      blocked = (o + 2) % PORTS;
      v       = random_below(VCS);

      // Credits of the blocked output used up
      stall_rate[blocked] = 100;
      for (int n = 0; n < DEPTH; n++) begin
        make_packet(p, v, random_below(8), 1, blocked, 1'b0, 1'b0);
      end
      step(20);

      first  = flits.size();
      make_packet(p, v, random_below(8), 1, blocked, 1'b0, 1'b0);
      second = flits.size();
      make_packet(p, v, random_below(8), 1, o, 1'b0, 1'b0);
      step(20);
      stall_rate[blocked] = 0;
      drain(100);
      if (flits[second].arrived != flits[first].arrived + 1) begin
        fail($sformatf("input %0d VC %0d: flit to output %0d left %0d cycles after the flit it queued behind, 1 expected (specification 2.5)",
                       p, v, o, flits[second].arrived - flits[first].arrived));
      end
    end
  endtask

  // Idle counts kept while a port's sleepable domains sleep, probed after a
  // domain wakes for EVER_ON and becomes sleepable again
  task automatic test_gate();
    cfg_gate_enable = 1'b1;
    cfg_idle_cycles = 4'd1;
    cfg_ever_on     = EVER_ON_RESET;
    apply_reset(4, 1, 0);
    for (int p = 0; p < PORTS; p++) begin
      sender_style[p] = STYLE_LOCAL;
      release_max[p]  = 0;
    end
    for (int n = 0; n < 30; n++) begin
      int p;
      int v;
      int d;
      p = n % PORTS;
      v = random_below(VCS + 1);
      d = (v == VCS) ? 20 + p : 4 * p + v;
      cfg_idle_cycles = 4'd1;
      cfg_ever_on     = 25'(random_word()) & ~(25'hF << (4 * p)) & ~(25'h1 << (20 + p));
      make_packet(p, random_below(VCS), random_below(8), 1, (p + 1 + random_below(PORTS - 1)) % PORTS,
                  1'b1, 1'b0);
      step(40);
      cfg_idle_cycles = 4'd15;
      cfg_ever_on[d]  = 1'b1;
      step(3 + random_below(12));
      cfg_ever_on[d]  = 1'b0;
      step(2 + random_below(14));
      if (v == VCS) begin
        make_packet((p + 1 + random_below(PORTS - 1)) % PORTS, random_below(VCS), random_below(8), 1, p,
                    1'b1, 1'b0);
      end else begin
        make_packet(p, v, random_below(8), 1, (p + 1 + random_below(PORTS - 1)) % PORTS, 1'b1, 1'b0);
      end
      step(30);
    end
    drain(100);
  endtask

  // ==========================================================================
  // Power workloads
  // ==========================================================================

  // Each input streams straight through the tile
  int through [PORTS] = '{SOUTH, WEST, NORTH, EAST, LOCAL};

  function automatic string number_text(real value);
    if (value == real'($rtoi(value))) begin
      return $sformatf("%0d", $rtoi(value));
    end
    return $sformatf("%0.2f", value);
  endfunction

  task automatic power_on(int x, int y);
    cfg_gate_enable = 1'b1;
    cfg_idle_cycles = 4'd4;
    cfg_ever_on     = EVER_ON_RESET;
    apply_reset(4, x, y);
    quiet_links  = 1'b1;
    display_rate = 0;
  endtask

  // Operating configuration, written by software after reset. Every domain
  // but the local VC0 and VC2 may sleep after one idle cycle.
  task automatic operating_configuration();
    step(6);
    cfg_idle_cycles = 4'd0;
    step(6);
    cfg_ever_on = EVER_ON_RESET;
    step(6);
  endtask

  // Mesh neighbours on every side: a credit waits two cycles for the
  // sender's allocation and crossbar, and a receiver frees its slot one
  // cycle after its own grant, so that each credit loop takes five cycles
  task automatic mesh_neighbours();
    for (int p = 0; p < PORTS; p++) begin
      sender_style[p] = (p == LOCAL) ? STYLE_LOCAL : STYLE_MESH;
      credit_delay[p] = 2;
      send_rate[p]    = 100;
      wake_linger[p]  = 0;
      release_min[p]  = 1;
      release_max[p]  = 0;
      stall_rate[p]   = 0;
    end
  endtask

  // A domain that wakes because GATE_EN falls counts as a wake-up, so
  // clearing GATE_EN on an idle tile wakes each sleeping domain once
  task automatic sleep_census(int expected, string what);
    logic [DOMAINS-1:0] woke;
    int                 wakes;
    woke  = '0;
    wakes = 0;
    cfg_gate_enable = 1'b0;
    for (int n = 0; n < 8; n++) begin
      step(1);
      woke  |= event_wake;
      wakes += $countones(event_wake);
    end
    cfg_gate_enable = 1'b1;
    if (wakes != expected || $countones(woke) != expected) begin
      fail($sformatf("GATE_EN cleared %s: %0d wake-ups over domains %h, %0d domains asleep expected (specification 2.8)",
                     what, wakes, woke, expected));
    end
  endtask

  // Least rate over the inputs and outputs while every input streams the
  // given classes through the tile, each class kept six flits deep
  task automatic measure_streams(logic [3:0] classes, int window, output real least);
    int taken_start [PORTS];
    int given_start [PORTS];
    int start_cycle;
    for (int n = 0; n < 50 + window; n++) begin
      if (n == 50) begin
        start_cycle = cycle;
        taken_start = taken;
        given_start = given;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          while (classes[v] && pending_size(p, v) < 6) begin
            make_packet(p, v, random_below(8), 1 + random_below(traffic_max_length), through[p], 1'b0, 1'b0);
          end
        end
      end
      step(1);
    end
    least = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate  = real'(taken[p] - taken_start[p]) * 1000.0 / real'(cycle - start_cycle);
      least = (rate < least) ? rate : least;
      rate  = real'(given[p] - given_start[p]) * 1000.0 / real'(cycle - start_cycle);
      least = (rate < least) ? rate : least;
    end
    drain(200);
  endtask

  // Full load: every input saturated with uniform random traffic, each flit
  // to one of the four other ports, and the display bus streaming
  task automatic test_workload();
    int  given_start [PORTS];
    int  start_cycle;
    int  total;
    real rate;
    real two_class;
    real one_class;

    power_on(2, 0);
    operating_configuration();
    mesh_neighbours();
    for (int p = 0; p < PORTS; p++) begin
      traffic_rate[p]  = 100;
      traffic_route[p] = ONWARD_ROUTE;
      traffic_force[p] = 100;
    end
    display_rate = 100;
    step(200);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    given_start = given;
    step(800);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    total = 0;
    for (int o = 0; o < PORTS; o++) begin
      total += given[o] - given_start[o];
    end
    rate = real'(total) * 1000.0 / real'(cycle - start_cycle);
    $display("FIGURE workload_flits_per_kcycle %s", number_text(rate));

    display_rate = 0;
    drain(400);
    for (int p = 0; p < PORTS; p++) begin
      traffic_force[p] = 0;
      traffic_route[p] = -1;
    end

    // Link throughput with one and with two message classes
    measure_streams(4'b0101, 1000, two_class);
    if (two_class < 1000.0) begin
      fail($sformatf("two classes carry %0.1f flits per 1000 cycles on the least link, 1000 expected (specification 2.7)",
                     two_class));
    end
    measure_streams(4'b0001, 1000, one_class);
    if (one_class < 799.0 || one_class > 801.0) begin
      fail($sformatf("one class carries %0.1f flits per 1000 cycles on the least link, 800 expected (specification 2.7)",
                     one_class));
    end
    $display("FIGURE link_flits_per_kcycle %s", number_text(two_class));
    $display("FIGURE single_class_flits_per_kcycle %s", number_text(one_class));
  endtask

  // Idle tile in the operating configuration, with the sleep census before
  // and after, then one flit from every input
  task automatic test_idle();
    int activity;
    int caught;
    int sleeping;

    // Local VC0 and VC2 stay awake at reset and in operation
    power_on(2, 0);
    step(60);
    sleep_census(23, "at the reset configuration");
    operating_configuration();
    step(100);

    $display("FIGURE idle_start_ns %0.1f", $realtime);
    activity = 0;
    for (int n = 0; n < 1000; n++) begin
      step(1);
      activity += int'(out_valid != '0) + int'(out_wake != '0) + int'(in_credit != '0) + int'(disp_out_valid)
                  + int'(event_bypass != '0) + int'(event_wake != '0);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (activity != 0) begin
      fail($sformatf("%0d cycles with activity on the outputs of an idle tile", activity));
    end
    sleep_census(23, "after the idle window");

    // Each flit arrives one cycle after its wake. The bypass register
    // catches it unless its VC is ever-on (local VC0 and VC2).
    step(20);
    sleeping = 0;
    for (int p = 0; p < PORTS; p++) begin
      int v;
      v = random_below(VCS);
      sleeping += int'(!cfg_ever_on[4 * p + v]);
      sender_style[p] = STYLE_LOCAL;
      make_packet(p, v, random_below(8), 1, (p + 1) % PORTS, 1'b1, 1'b0);
    end
    caught = 0;
    for (int n = 0; n < 12; n++) begin
      step(1);
      caught += $countones(event_bypass);
    end
    if (caught != sleeping) begin
      fail($sformatf("%0d bypass captures for one flit into each input, %0d expected for the sleeping buffers",
                     caught, sleeping));
    end
    drain(100);

    // No domain sleeps before IDLE_CYCLES idle cycles after a reset
    cfg_idle_cycles = 4'd15;
    cfg_ever_on     = '0;
    apply_reset(4, 2, 0);
    step(6);
    sleep_census(0, "six cycles after reset with IDLE_CYCLES 15");
    step(40);
    sleep_census(25, "after 40 idle cycles with IDLE_CYCLES 15");
  endtask

  // Half injection at the local input, one flit every other cycle on
  // average, with the mesh inputs idle
  task automatic test_half();
    int  taken_start;
    int  start_cycle;
    real rate;

    power_on(1, 1);
    operating_configuration();
    mesh_neighbours();
    traffic_rate[LOCAL]  = 20;
    traffic_route[LOCAL] = ONWARD_ROUTE;
    traffic_force[LOCAL] = 100;
    step(200);

    $display("FIGURE half_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    taken_start = taken[LOCAL];
    step(1000);
    $display("FIGURE half_end_ns %0.1f", $realtime);
    rate = real'(taken[LOCAL] - taken_start) * 1000.0 / real'(cycle - start_cycle);
    $display("half injection: %0.1f flits per 1000 cycles on the local input", rate);
    if (rate < 400.0 || rate > 600.0) begin
      fail($sformatf("the local input took %0.1f flits per 1000 cycles at half injection", rate));
    end
    drain(400);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : sequence_main
    step(3);
    case (test_name)
      "straps":   test_straps();
      "south":    test_south();
      "bypass":   test_bypass();
      "sleep":    test_sleep();
      "reset":    test_reset();
      "credits":  test_credits();
      "gate":     test_gate();
      "workload": test_workload();
      "idle":     test_idle();
      "half":     test_half();
      default:    fail({"unknown test ", test_name});
    endcase
    step(5);
    $display("%s: %0d flits delivered, %0d bypass captures, %0d wake-ups", test_name, delivered,
             bypass_count, wake_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && delivered > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin : watchdog
    int limit;
    limit = 60000;
    repeat (limit) @(posedge clk);
    $display("BENCH FAIL %s: watchdog, still running after %0d cycles", test_name, limit);
    $finish;
  end

endmodule
