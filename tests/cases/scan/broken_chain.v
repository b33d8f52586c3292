// ============================================================================
// broken_chain.v  Scan netlist with two broken chains
// ============================================================================

// Chain 0 is intact. Chain 1 leaves out its second flop, and the SI of
// chain 2's third flop is tied low. Each chain report length is 5.
module broken_chain (clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_0_3;
 wire q_0_4;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_1_3;
 wire q_1_4;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_2_3;
 wire q_2_4;

 TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L u_flop_0_0 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q_0_0));
 SDFHx1_ASAP7_75t_L u_flop_0_1 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_0_0),
    .QN(q_0_1));
 SDFHx1_ASAP7_75t_L u_flop_0_2 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_0_1),
    .QN(q_0_2));
 SDFHx1_ASAP7_75t_L u_flop_0_3 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_0_2),
    .QN(q_0_3));
 SDFHx1_ASAP7_75t_L u_flop_0_4 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_0_3),
    .QN(q_0_4));
 SDFHx1_ASAP7_75t_L u_flop_1_0 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q_1_0));
 SDFHx1_ASAP7_75t_L u_flop_1_1 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(tie_low),
    .QN(q_1_1));
 SDFHx1_ASAP7_75t_L u_flop_1_2 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_1_0),
    .QN(q_1_2));
 SDFHx1_ASAP7_75t_L u_flop_1_3 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_1_2),
    .QN(q_1_3));
 SDFHx1_ASAP7_75t_L u_flop_1_4 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_1_3),
    .QN(q_1_4));
 SDFHx1_ASAP7_75t_L u_flop_2_0 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(q_2_0));
 SDFHx1_ASAP7_75t_L u_flop_2_1 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_2_0),
    .QN(q_2_1));
 SDFHx1_ASAP7_75t_L u_flop_2_2 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(tie_low),
    .QN(q_2_2));
 SDFHx1_ASAP7_75t_L u_flop_2_3 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_2_2),
    .QN(q_2_3));
 SDFHx1_ASAP7_75t_L u_flop_2_4 (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(q_2_3),
    .QN(q_2_4));
 BUFx2_ASAP7_75t_L u_out_0 (.A(q_0_4),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L u_out_1 (.A(q_1_4),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L u_out_2 (.A(q_2_4),
    .Y(scan_out[2]));
endmodule
