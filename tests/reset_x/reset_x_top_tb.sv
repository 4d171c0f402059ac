// Four-state reset check of the top level
`timescale 1ns/1ps

module reset_x_top_tb;
  import holbaek_pkg::*;

  localparam real PERIOD_NS = 7.44;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   s_axis_tready;
  logic [7:0]             m_status_tdata;
  logic                   m_status_tlast;
  logic                   m_status_tvalid;
  logic [15:0]            m_frame_tdata [NUM_CARRIERS];
  logic [1:0]             m_frame_tkeep [NUM_CARRIERS];
  logic [4:0]             m_frame_tuser [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0] m_frame_tlast;
  logic [NUM_CARRIERS-1:0] m_frame_tvalid;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Every input is known: idle ingress, ready sinks, functional mode
  holbaek_sch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .s_axis_tdata    (32'd0),
    .s_axis_tkeep    (4'd0),
    .s_axis_tuser    (6'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_status_tdata  (m_status_tdata),
    .m_status_tlast  (m_status_tlast),
    .m_status_tvalid (m_status_tvalid),
    .m_status_tready (1'b1),
    .m_frame0_tdata  (m_frame_tdata[0]),
    .m_frame0_tkeep  (m_frame_tkeep[0]),
    .m_frame0_tuser  (m_frame_tuser[0]),
    .m_frame0_tlast  (m_frame_tlast[0]),
    .m_frame0_tvalid (m_frame_tvalid[0]),
    .m_frame0_tready (1'b1),
    .m_frame1_tdata  (m_frame_tdata[1]),
    .m_frame1_tkeep  (m_frame_tkeep[1]),
    .m_frame1_tuser  (m_frame_tuser[1]),
    .m_frame1_tlast  (m_frame_tlast[1]),
    .m_frame1_tvalid (m_frame_tvalid[1]),
    .m_frame1_tready (1'b1),
    .m_frame2_tdata  (m_frame_tdata[2]),
    .m_frame2_tkeep  (m_frame_tkeep[2]),
    .m_frame2_tuser  (m_frame_tuser[2]),
    .m_frame2_tlast  (m_frame_tlast[2]),
    .m_frame2_tvalid (m_frame_tvalid[2]),
    .m_frame2_tready (1'b1),
    .m_frame3_tdata  (m_frame_tdata[3]),
    .m_frame3_tkeep  (m_frame_tkeep[3]),
    .m_frame3_tuser  (m_frame_tuser[3]),
    .m_frame3_tlast  (m_frame_tlast[3]),
    .m_frame3_tvalid (m_frame_tvalid[3]),
    .m_frame3_tready (1'b1)
  );

  // Control outputs
  int unknown = 0;

  task automatic check(input string name, input bit is_unknown, input string value, input int cycle);
    if (is_unknown) begin
      if (unknown < 20) begin
        $display("RESET_X unknown %s = %s at cycle %0d", name, value, cycle);
      end
      unknown++;
    end
  endtask

  // Reset, release, then idle cycles, all checked on the falling edge
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      check("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready), cycle);
      check("m_status_tvalid", $isunknown(m_status_tvalid), $sformatf("%b", m_status_tvalid), cycle);
      check("m_status_tlast", $isunknown(m_status_tlast), $sformatf("%b", m_status_tlast), cycle);
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        check($sformatf("m_frame%0d_tvalid", carrier), $isunknown(m_frame_tvalid[carrier]), $sformatf("%b", m_frame_tvalid[carrier]), cycle);
        check($sformatf("m_frame%0d_tlast", carrier), $isunknown(m_frame_tlast[carrier]), $sformatf("%b", m_frame_tlast[carrier]), cycle);
      end
      check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), cycle);
    end
    $display("RESET_X checked %0d cycles in reset and %0d after", RESET_CYCLES, CHECK_CYCLES);
    if (unknown != 0) begin
      $error("RESET_X FAIL: %0d unknown control output samples", unknown);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
