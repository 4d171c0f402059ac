// Chain 0 broken: the second flop takes its scan input from a tie
module scan_case (clk, rst_n, scan_en, test_mode, enable, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input enable;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire reset_buffered;
 wire shift;
 wire gated_clk;
 wire chain_in0;
 wire q0a;
 wire q0b;
 wire q0b_n;
 wire q0b_p;
 wire d0c;
 wire q0c;
 wire q1a;
 wire tie_low;

 sg13g2_tielo tie (.L_LO(tie_low));

 sg13g2_buf_1 reset_buffer (.A(rst_n),
    .X(reset_buffered));
 sg13g2_buf_1 scan_en_buffer (.A(scan_en),
    .X(shift));
 sg13g2_slgcp_1 clock_gate (.GATE(enable),
    .SCE(shift),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_1 scan_in_buffer (.A(scan_in[0]),
    .X(chain_in0));
 sg13g2_sdfrbpq_1 flop0a (.Q(q0a),
    .CLK(clk),
    .RESET_B(reset_buffered),
    .SCD(chain_in0),
    .D(data_in),
    .SCE(shift));
 sg13g2_sdfrbpq_1 flop0b (.Q(q0b),
    .CLK(clk),
    .RESET_B(reset_buffered),
    .SCD(tie_low),
    .D(q0a),
    .SCE(shift));
 sg13g2_inv_1 chain_inverter0 (.A(q0b),
    .Y(q0b_n));
 sg13g2_inv_1 chain_inverter1 (.A(q0b_n),
    .Y(q0b_p));
 sg13g2_nand2_1 logic0 (.A(q0b),
    .B(enable),
    .Y(d0c));
 sg13g2_sdfrbpq_1 flop0c (.Q(q0c),
    .CLK(clk),
    .RESET_B(reset_buffered),
    .SCD(q0b_p),
    .D(d0c),
    .SCE(shift));
 sg13g2_buf_1 scan_out_buffer0 (.A(q0c),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 flop1a (.Q(q1a),
    .CLK(gated_clk),
    .RESET_B(reset_buffered),
    .SCD(scan_in[1]),
    .D(q0c),
    .SCE(shift));
 sg13g2_sdfrbpq_1 flop1b (.Q(data_out),
    .CLK(gated_clk),
    .RESET_B(reset_buffered),
    .SCD(q1a),
    .D(q1a),
    .SCE(shift));
 sg13g2_buf_1 scan_out_buffer1 (.A(data_out),
    .X(scan_out[1]));
endmodule
