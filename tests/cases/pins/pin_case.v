module pin_case (clk, a, y, z);
  input clk;
  input [1:0] a;
  output y;
  output z;

  sg13g2_buf_1 y_buffer (.A(a[0]), .X(y));
  sg13g2_buf_1 z_buffer (.A(a[1]), .X(z));
endmodule
