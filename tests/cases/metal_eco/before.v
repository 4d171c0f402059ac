module demo (clk, rst_n, taken, bad, last, sel, count_out, id_q);
  input clk;
  input rst_n;
  input taken;
  input bad;
  input last;
  input sel;
  output count_out;
  output [1:0] id_q;
  wire seen;
  wire count_d;
  wire rev0;
  wire rev1;
  wire id_d0;
  wire id_d1;

  sg13g2_and2_1 u_seen (.A(taken), .B(bad), .X(seen));
  sg13g2_xor2_1 u_count_d (.A(count_out), .B(seen), .X(count_d));
  sg13g2_dfrbpq_1 count_reg (.D(count_d), .CLK(clk), .RESET_B(rst_n), .Q(count_out));
  sg13g2_tiehi \u_rev.g_bit[0].g_cells.u_high  (.L_HI(rev0));
  sg13g2_tielo \u_rev.g_bit[0].g_cells.u_low  (.L_LO());
  sg13g2_tiehi \u_rev.g_bit[1].g_cells.u_high  (.L_HI());
  sg13g2_tielo \u_rev.g_bit[1].g_cells.u_low  (.L_LO(rev1));
  sg13g2_and2_1 u_id0 (.A(sel), .B(rev0), .X(id_d0));
  sg13g2_and2_1 u_id1 (.A(sel), .B(rev1), .X(id_d1));
  sg13g2_dfrbpq_1 \id_reg[0]  (.D(id_d0), .CLK(clk), .RESET_B(rst_n), .Q(id_q[0]));
  sg13g2_dfrbpq_1 \id_reg[1]  (.D(id_d1), .CLK(clk), .RESET_B(rst_n), .Q(id_q[1]));
endmodule
