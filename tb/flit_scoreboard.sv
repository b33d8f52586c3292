// ============================================================================
// flit_scoreboard.sv  Delivery, order and integrity of every flit
// ============================================================================

module flit_scoreboard
  import noc_tb_pkg::*;
(
  input  logic                        clk,
  input  logic                        checking,
  input  int                          cycle,

  input  logic [ROUTERS-1:0]          link_up,
  input  logic [ROWS-1:0]             display_link_up,

  input  logic [ROUTERS-1:0]          in_valid,
  input  logic [ROUTERS-1:0][1:0]     in_vc,
  input  logic [ROUTERS-1:0]          in_head,
  input  logic [ROUTERS-1:0]          in_tail,
  input  logic [ROUTERS-1:0][63:0]    in_flit,

  input  logic [ROUTERS-1:0]          out_valid,
  input  logic [ROUTERS-1:0][1:0]     out_vc,
  input  logic [ROUTERS-1:0]          out_head,
  input  logic [ROUTERS-1:0]          out_tail,
  input  logic [ROUTERS-1:0][63:0]    out_flit,
  input  logic                        report,

  output int                          pending,
  output int                          delivered,
  output int                          flushed,
  output int                          last_latency,
  output int                          last_source,
  output int                          last_destination,
  output int                          errors
);

  // Flits sent and not yet delivered, by source, VC and destination
  flit_record_t expected [ROUTERS][VCS][ROUTERS][$];

  // Open packets, by the destination of each inbound one and the source of each outbound one
  int in_destination [ROUTERS][VCS];
  int out_source [ROUTERS][VCS];

  initial begin
    pending          = 0;
    delivered        = 0;
    flushed          = 0;
    last_latency     = 0;
    last_source      = 0;
    last_destination = 0;
    errors           = 0;
    for (int k = 0; k < ROUTERS; k++) begin
      for (int v = 0; v < VCS; v++) begin
        in_destination[k][v] = -1;
        out_source[k][v]     = -1;
      end
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL [%0.3f ns] scoreboard: %s", $realtime, message);
    errors++;
  endtask

  // Flits still due, for a hang report
  always @(negedge clk) begin
    if (report) begin
      report_pending();
    end
  end

  task automatic report_pending();
    for (int j = 0; j < ROUTERS; j++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int k = 0; k < ROUTERS; k++) begin
          if (expected[j][v][k].size() != 0) begin
            $display("  from %0d to %0d on VC%0d: %0d flits due, the first sent in cycle %0d: %s", j, k, v,
                     expected[j][v][k].size(), expected[j][v][k][0].cycle,
                     describe(expected[j][v][k][0].head, expected[j][v][k][0].tail, expected[j][v][k][0].flit));
          end
        end
      end
    end
  endtask

  function automatic string describe(logic head, logic tail, logic [63:0] flit);
    return $sformatf("%s%s flit %h", head ? "head" : "body", tail ? "/tail" : "", flit);
  endfunction

  always @(negedge clk) begin
    flit_record_t record;
    int           source;
    int           destination;
    int           vc;

    if (checking) begin

      // Link up rises and falls in one cycle on every port and row
      if (link_up != {ROUTERS{link_up[0]}} || display_link_up != {ROWS{link_up[0]}}) begin
        fail($sformatf("link up differs between ports: local %b, display %b", link_up, display_link_up));
      end

      // A low link ends every packet in both directions
      for (int k = 0; k < ROUTERS; k++) begin
        if (!link_up[k]) begin
          if (out_valid[k]) begin
            fail($sformatf("loc%0d_out_valid high while link up is low", k));
          end
          for (int v = 0; v < VCS; v++) begin
            for (int j = 0; j < ROUTERS; j++) begin
              flushed += expected[k][v][j].size() + expected[j][v][k].size();
              expected[k][v][j].delete();
              expected[j][v][k].delete();
            end
            in_destination[k][v] = -1;
            out_source[k][v]     = -1;
          end
        end
      end

      // Deliveries
      for (int k = 0; k < ROUTERS; k++) begin
        if (out_valid[k] && link_up[k]) begin
          vc = int'(out_vc[k]);
          if (out_head[k]) begin
            if (out_source[k][vc] != -1) begin
              fail($sformatf("loc%0d VC%0d: head inside a packet from %0d: %s", k, vc, out_source[k][vc],
                             describe(out_head[k], out_tail[k], out_flit[k])));
            end
            source = -1;
            for (int j = 0; j < ROUTERS; j++) begin
              if (expected[j][vc][k].size() != 0) begin
                if (expected[j][vc][k][0].head && expected[j][vc][k][0].flit == out_flit[k]) begin
                  source = j;
                end
              end
            end
            if (source == -1) begin
              source = int'(out_flit[k][5:3]);
              if (expected[source][vc][k].size() == 0) begin
                fail($sformatf("loc%0d VC%0d: unexpected %s, nothing from %0d is due", k, vc,
                               describe(out_head[k], out_tail[k], out_flit[k]), source));
              end else begin
                record = expected[source][vc][k][0];
                fail($sformatf("loc%0d VC%0d: %s, but %s from %0d is due", k, vc,
                               describe(out_head[k], out_tail[k], out_flit[k]),
                               describe(record.head, record.tail, record.flit), source));
              end
              out_source[k][vc] = out_tail[k] ? -1 : -2;
            end else begin
              record = expected[source][vc][k].pop_front();
              if (record.tail != out_tail[k]) begin
                fail($sformatf("loc%0d VC%0d: tail %b on %s", k, vc, out_tail[k], describe(1'b1, record.tail, record.flit)));
              end
              out_source[k][vc] = out_tail[k] ? -1 : source;
              last_latency      = cycle - int'(record.cycle);
              last_source       = source;
              last_destination  = k;
              delivered++;
            end
          end else begin
            source = out_source[k][vc];
            if (source == -1) begin
              fail($sformatf("loc%0d VC%0d: %s without a head", k, vc, describe(out_head[k], out_tail[k], out_flit[k])));
            end else if (source >= 0) begin
              if (expected[source][vc][k].size() == 0) begin
                fail($sformatf("loc%0d VC%0d: %s, nothing more from %0d is due", k, vc,
                               describe(out_head[k], out_tail[k], out_flit[k]), source));
              end else begin
                record = expected[source][vc][k].pop_front();
                if (record.head || record.flit != out_flit[k] || record.tail != out_tail[k]) begin
                  fail($sformatf("loc%0d VC%0d: %s, but %s from %0d is due", k, vc,
                                 describe(out_head[k], out_tail[k], out_flit[k]),
                                 describe(record.head, record.tail, record.flit), source));
                end
                last_latency     = cycle - int'(record.cycle);
                last_source      = source;
                last_destination = k;
                delivered++;
              end
            end
            if (out_tail[k]) begin
              out_source[k][vc] = -1;
            end
          end
        end
      end

      // Flits taken by the fabric
      for (int k = 0; k < ROUTERS; k++) begin
        if (in_valid[k] && link_up[k]) begin
          vc = int'(in_vc[k]);
          if (in_head[k]) begin
            if (in_destination[k][vc] != -1) begin
              fail($sformatf("loc%0d VC%0d: agent sent a head inside a packet", k, vc));
            end
            destination = int'(in_flit[k][2:0]);
          end else begin
            destination = in_destination[k][vc];
            if (destination == -1) begin
              fail($sformatf("loc%0d VC%0d: agent sent a body flit without a head", k, vc));
              destination = 0;
            end
          end
          record.cycle = 32'(cycle);
          record.head  = in_head[k];
          record.tail  = in_tail[k];
          record.flit  = in_flit[k];
          expected[k][vc][destination].push_back(record);
          in_destination[k][vc] = in_tail[k] ? -1 : destination;
        end
      end

      pending = 0;
      for (int j = 0; j < ROUTERS; j++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int k = 0; k < ROUTERS; k++) begin
            pending += expected[j][v][k].size();
          end
        end
      end
    end
  end

endmodule
