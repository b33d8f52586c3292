// ============================================================================
// local_agent.sv  Local port agent with credit counters and restart
// ============================================================================

module local_agent
  import noc_tb_pkg::*;
(
  input  logic                  clk,
  input  logic [2:0]            index,
  input  logic                  checking,

  // Inbound channel
  output logic                  in_valid,
  output logic [1:0]            in_vc,
  output logic                  in_head,
  output logic                  in_tail,
  output logic [63:0]           in_flit,
  input  logic [3:0]            in_credit,

  // Outbound channel
  input  logic                  out_valid,
  input  logic [1:0]            out_vc,
  input  logic                  out_head,
  input  logic                  out_tail,
  input  logic [63:0]           out_flit,
  output logic [3:0]            out_credit,
  input  logic                  link_up,

  // Traffic settings
  input  logic [1:0]            mode,
  input  logic [8:0]            send_rate,
  input  logic [3:0]            vc_mask,
  input  logic [7:0]            destination_mask,
  input  logic [2:0]            max_length,

  // Directed packets
  input  logic                  push_valid,
  input  logic [1:0]            push_vc,
  input  packet_t               push_packet,

  // Receive settings
  input  logic [4:0]            receive_slots,
  input  logic [3:0]            drain_mask,
  input  logic [8:0]            drain_rate,

  // Junk flits and credits, for cycles in which link up is low
  input  logic                  noise,

  // Status
  output logic                  busy,
  output logic [3:0][4:0]       occupancy,
  output int                    sent_flits,
  output int                    received_flits,
  output int                    errors
);

  packet_t     send_queue [VCS][$];
  logic [2:0]  flit_index [VCS];
  logic [15:0] hold_count [VCS];
  logic [15:0] sequence_number [VCS];
  int          credits [VCS];
  int          outstanding [VCS];
  int          partial [VCS];
  int          up_cycles;

  logic        next_valid;
  logic [1:0]  next_vc;
  logic        next_head;
  logic        next_tail;
  logic [63:0] next_flit;
  logic [3:0]  next_credit;
  logic        next_junk;
  logic        junk;

  logic [11:0] packet_list [ROUTERS * LIST_SLOTS];
  int          list_next = 0;
  logic        list_done;
  string       test_name;

  // ==========================================================================
  // Packet list of the run
  // ==========================================================================

  initial begin
    for (int i = 0; i < ROUTERS * LIST_SLOTS; i++) begin
      packet_list[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (test_name == "uniform" || test_name == "config" || test_name == "half" || test_name == "workload") begin
      $readmemh({"tests/cases/bench/", test_name, "_packets.hex"}, packet_list);
    end
  end

  assign list_done = list_next >= LIST_SLOTS || !packet_list[32'(index) * LIST_SLOTS + list_next][8];

  // ==========================================================================
  // Errors
  // ==========================================================================

  initial begin
    errors = 0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL [%0.3f ns] local agent %0d: %s", $realtime, index, message);
    errors++;
  endtask

  // ==========================================================================
  // Flit contents
  // ==========================================================================

  // Head with destination, source, VC and sequence number, then random payload
  function automatic logic [63:0] head_flit(logic [2:0] destination, logic [1:0] vc, logic [15:0] number);
    logic [63:0] flit;
    flit        = {$urandom, $urandom};
    flit[2:0]   = destination;
    flit[5:3]   = index;
    flit[7:6]   = vc;
    flit[23:8]  = number;
    return flit;
  endfunction

  function automatic logic [63:0] body_flit(logic [1:0] vc, logic [2:0] position);
    logic [63:0] flit;
    flit        = {$urandom, $urandom};
    flit[2:0]   = position;
    flit[5:3]   = index;
    flit[7:6]   = vc;
    return flit;
  endfunction

  function automatic logic [2:0] random_destination();
    logic [2:0] choice;
    choice = 3'($urandom_range(0, ROUTERS - 1));
    for (int i = 0; i < ROUTERS; i++) begin
      if (destination_mask[choice]) begin
        return choice;
      end
      choice = choice + 3'd1;
    end
    return index;
  endfunction

  // ==========================================================================
  // Send side
  // ==========================================================================

  initial begin
    in_valid   = 1'b0;
    in_vc      = '0;
    in_head    = 1'b0;
    in_tail    = 1'b0;
    in_flit    = '0;
    up_cycles  = 1000000;
    next_valid = 1'b0;
    next_vc    = '0;
    next_head  = 1'b0;
    next_tail  = 1'b0;
    next_flit  = '0;
    next_junk  = 1'b0;
    junk       = 1'b0;
    busy       = 1'b0;
    sent_flits = 0;
    for (int v = 0; v < VCS; v++) begin
      flit_index[v]      = '0;
      hold_count[v]      = '0;
      sequence_number[v] = '0;
      credits[v]         = 0;
    end
  end

  always @(negedge clk) begin
    int     candidate;
    int     start;
    logic   chosen;
    packet_t packet;
    logic [1:0] vc;

    // Credit counters
    for (int v = 0; v < VCS; v++) begin
      if (!link_up || !checking) begin
        credits[v] = 0;
      end else begin
        credits[v] = credits[v] + int'(in_credit[v]) - int'(in_valid && in_vc == 2'(v));
        if (credits[v] > DEPTH) begin
          fail($sformatf("VC%0d holds %0d credits, more than the fabric's %0d slots", v, credits[v], DEPTH));
        end
        if (credits[v] < 0) begin
          fail($sformatf("VC%0d sent without a credit", v));
        end
      end
    end
    if (checking && !link_up && in_credit != 4'b0000) begin
      fail($sformatf("credit %b returned while link up is low", in_credit));
    end
    if (junk && link_up) begin
      fail("junk flit driven while link up is high");
    end

    // The first four cycles of link up hand out all credits
    if (checking && link_up) begin
      if (up_cycles < DEPTH && in_credit != 4'b1111) begin
        fail($sformatf("credit %b in cycle %0d after link up rose, all four bits expected", in_credit, up_cycles));
      end
      if (up_cycles < 1000000) begin
        up_cycles++;
      end
    end else if (checking) begin
      up_cycles = 0;
    end

    // New packets
    if (push_valid) begin
      send_queue[push_vc].push_back(push_packet);
    end
    if (mode == TRAFFIC_RANDOM) begin
      for (int v = 0; v < VCS; v++) begin
        if (vc_mask[v] && send_queue[v].size() == 0) begin
          packet             = '0;
          packet.destination = random_destination();
          packet.length      = 3'($urandom_range(1, int'(max_length)));
          send_queue[v].push_back(packet);
        end
      end
    end
    if (mode == TRAFFIC_LIST && !list_done) begin
      logic [11:0] entry;
      entry = packet_list[32'(index) * LIST_SLOTS + list_next];
      if (send_queue[entry[4:3]].size() < 2) begin
        packet             = '0;
        packet.destination = entry[2:0];
        packet.length      = entry[7:5] + 3'd1;
        send_queue[entry[4:3]].push_back(packet);
        list_next++;
      end
    end

    // A low link ends every packet, so each restarts with its head
    if (!link_up || !checking) begin
      for (int v = 0; v < VCS; v++) begin
        flit_index[v] = '0;
        hold_count[v] = '0;
      end
    end

    // Packets held part way
    for (int v = 0; v < VCS; v++) begin
      if (send_queue[v].size() != 0) begin
        packet = send_queue[v][0];
        if (packet.hold_after != 0 && flit_index[v] == packet.hold_after && hold_count[v] < packet.hold_cycles) begin
          hold_count[v]++;
        end
      end
    end

    // Next flit, from a VC chosen at random among those that may send
    chosen = 1'b0;
    vc     = '0;
    if (link_up && checking && $urandom_range(0, 255) < int'(send_rate)) begin
      start = $urandom_range(0, VCS - 1);
      for (int i = 0; i < VCS; i++) begin
        candidate = (start + i) % VCS;
        if (!chosen && send_queue[candidate].size() != 0 && credits[candidate] > 0) begin
          packet = send_queue[candidate][0];
          if (packet.hold_after == 0 || flit_index[candidate] != packet.hold_after
              || hold_count[candidate] >= packet.hold_cycles) begin
            chosen = 1'b1;
            vc     = 2'(candidate);
          end
        end
      end
    end

    next_valid = chosen;
    if (chosen) begin
      packet    = send_queue[vc][0];
      next_vc   = vc;
      next_head = flit_index[vc] == 0;
      next_tail = flit_index[vc] == packet.length - 3'd1;
      if (flit_index[vc] == 0) begin
        next_flit = head_flit(packet.destination, vc, sequence_number[vc]);
      end else begin
        next_flit = body_flit(vc, flit_index[vc]);
      end
      if (flit_index[vc] == packet.length - 3'd1) begin
        void'(send_queue[vc].pop_front());
        flit_index[vc]      = '0;
        hold_count[vc]      = '0;
        sequence_number[vc] = sequence_number[vc] + 16'd1;
      end else begin
        flit_index[vc] = flit_index[vc] + 3'd1;
      end
      sent_flits++;
    end

    // Junk in place of a flit, every field random
    next_junk = noise;
    if (noise && !chosen) begin
      next_valid = 1'b1;
      next_vc    = 2'($urandom_range(0, VCS - 1));
      next_head  = 1'($urandom_range(0, 1));
      next_tail  = 1'($urandom_range(0, 1));
      next_flit  = {$urandom, $urandom};
    end

    // Packets still to send
    busy = mode == TRAFFIC_RANDOM || (mode == TRAFFIC_LIST && !list_done);
    for (int v = 0; v < VCS; v++) begin
      if (send_queue[v].size() != 0) begin
        busy = 1'b1;
      end
    end
  end


  // ==========================================================================
  // Receive side
  // ==========================================================================

  initial begin
    out_credit     = '0;
    next_credit    = '0;
    received_flits = 0;
    occupancy      = '0;
    for (int v = 0; v < VCS; v++) begin
      outstanding[v] = 0;
      partial[v]     = 0;
    end
  end

  always @(negedge clk) begin
    logic [3:0] credit;
    int         slots;

    slots  = int'(receive_slots);
    credit = '0;
    if (!link_up || !checking) begin
      for (int v = 0; v < VCS; v++) begin
        outstanding[v] = 0;
        if (partial[v] > int'(occupancy[v])) begin
          partial[v] = int'(occupancy[v]);
        end
        occupancy[v] = occupancy[v] - 5'(partial[v]);
        partial[v]   = 0;
      end
    end else begin

      // Arrival
      if (out_valid) begin
        if (outstanding[out_vc] == 0) begin
          fail($sformatf("flit on VC%0d without a credit", out_vc));
        end else begin
          outstanding[out_vc]--;
        end
        if (int'(occupancy[out_vc]) >= slots) begin
          fail($sformatf("flit on VC%0d overflows the agent's %0d slots", out_vc, slots));
        end else begin
          occupancy[out_vc] = occupancy[out_vc] + 5'd1;
        end
        partial[out_vc] = out_tail ? 0 : partial[out_vc] + 1;
        received_flits++;
      end

      // Drain, oldest flit first
      for (int v = 0; v < VCS; v++) begin
        if (drain_mask[v] && occupancy[v] != 0 && $urandom_range(0, 255) < int'(drain_rate)) begin
          occupancy[v] = occupancy[v] - 5'd1;
          if (partial[v] > int'(occupancy[v])) begin
            partial[v] = int'(occupancy[v]);
          end
        end
      end

      // One credit per VC per cycle for every free slot not yet handed out
      for (int v = 0; v < VCS; v++) begin
        if (int'(occupancy[v]) + outstanding[v] < slots) begin
          credit[v] = 1'b1;
          outstanding[v]++;
        end
      end
    end
    next_credit = credit | {VCS{noise}};
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(posedge clk) begin
    #(drive_delay());
    in_valid   = next_valid;
    in_vc      = next_vc;
    in_head    = next_head;
    in_tail    = next_tail;
    in_flit    = next_flit;
    junk       = next_junk;
    out_credit = next_credit;
  end

endmodule
