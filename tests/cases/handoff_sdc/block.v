module block (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire clk_tree;
  wire held;

  sg13g2_buf_2 clock_buffer (.A(clk), .X(clk_tree));
  sg13g2_dfrbpq_1 first (.D(d), .CLK(clk_tree), .RESET_B(rst_n), .Q(held));
  sg13g2_dfrbpq_1 second (.D(held), .CLK(clk_tree), .RESET_B(rst_n), .Q(q));
endmodule
