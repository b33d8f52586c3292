// ============================================================================
// case_tile.v  Two-cell block for the flat timing cases
// ============================================================================

module case_tile (clk, din, dout);
  input  clk;
  input  din;
  output dout;

  wire   stored_n;

  DFFHQNx1_ASAP7_75t_R stage (.CLK(clk), .D(din), .QN(stored_n));
  BUFx2_ASAP7_75t_R    drive (.A(stored_n), .Y(dout));
endmodule
