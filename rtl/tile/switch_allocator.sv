// ============================================================================
// switch_allocator.sv  Separable input-first switch and VC allocator
// ============================================================================

module switch_allocator
  import noc_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                             control_clk,
  input  logic                                             rst_n,

  // VC fronts
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                front_tail,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] front_route,

  // Output state
  input  logic [NUM_PORTS-1:0]                             output_open,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                credit_available,

  // Grants
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                input_grant,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                output_grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              grant_select
);

  // Output VC (o, v) held by input i, from head to tail
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] owner;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] eligible;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] choice;
  logic [NUM_PORTS-1:0]              input_granted;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        eligible[i][v] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          if (front_route[i][v][o] && output_open[o] && credit_available[o][v]
              && (front_head[i][v] ? !(|owner[o][v]) : owner[o][v][i])) begin
            eligible[i][v] = 1'b1;
          end
        end
        eligible[i][v] = eligible[i][v] && front_valid[i][v];
      end
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) u_input_arbiter (
      .clk     (control_clk[i]),
      .rst_n   (rst_n),
      .request (eligible[i]),
      .advance (input_granted[i]),
      .grant   (choice[i])
    );
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0]                winner_head;
  logic [NUM_PORTS-1:0]                winner_tail;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        output_request[o][i] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          output_request[o][i] = output_request[o][i] || (choice[i][v] && front_route[i][v][o]);
        end
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    round_robin_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_output_arbiter (
      .clk     (control_clk[o]),
      .rst_n   (rst_n),
      .request (output_request[o]),
      .advance (|output_request[o]),
      .grant   (winner[o])
    );
  end

  // ==========================================================================
  // Input and output grants
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        input_granted[i] = input_granted[i] || winner[o][i];
      end
      input_grant[i] = choice[i] & {NUM_VCS{input_granted[i]}};
    end

    for (int o = 0; o < NUM_PORTS; o++) begin
      output_grant[o] = '0;
      winner_head[o]  = 1'b0;
      winner_tail[o]  = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        output_grant[o] = output_grant[o] | (choice[i] & {NUM_VCS{winner[o][i]}});
        winner_head[o]  = winner_head[o] || (winner[o][i] && (|(choice[i] & front_head[i])));
        winner_tail[o]  = winner_tail[o] || (winner[o][i] && (|(choice[i] & front_tail[i])));
      end
    end
  end

  // Registered grant and VC ownership
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_owner
    logic [NUM_PORTS-1:0]              selected;
    logic [NUM_VCS-1:0][NUM_PORTS-1:0] held;

    always_ff @(posedge control_clk[o]) begin
      if (!rst_n) begin
        selected <= '0;
        held     <= '0;
      end else begin
        selected <= winner[o];
        for (int v = 0; v < NUM_VCS; v++) begin
          if (output_grant[o][v] && winner_tail[o]) begin
            held[v] <= '0;
          end else if (output_grant[o][v] && winner_head[o]) begin
            held[v] <= winner[o];
          end
        end
      end
    end

    assign grant_select[o] = selected;
    assign owner[o]        = held;
  end

endmodule
