// ============================================================================
// case_top.v  Two blocks in a chain for the flat timing cases
// ============================================================================

module case_top (clk, data_in, spare_in, data_out);
  input  clk;
  input  data_in;
  input  spare_in;
  output data_out;

  wire   entry;
  wire   link;

  BUFx2_ASAP7_75t_R entry_buffer (.A(data_in), .Y(entry));
  case_tile         u_first      (.clk(clk), .din(entry), .dout(link));
  case_tile         u_second     (.clk(clk), .din(link), .dout(data_out));
endmodule
