// Four-state reset check of the carrier partition, in RTL or as a netlist
`timescale 1ns/1ps

module reset_x_carrier_tb;
  import holbaek_pkg::*;

  localparam real PERIOD_NS = 7.44;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [CARRIER_CHAINS-1:0] scan_out;
  logic                      q_stall;
  logic [1:0]                credit;
  logic                      credit_setting;
  logic                      overhead_valid;
  logic [OVERHEAD_BITS-1:0]  overhead_bytes;
  logic                      overhead_setting;
  logic                      setting_switch;
  logic [OLD_BYTES_BITS-1:0] switch_old_bytes;
  logic                      close_request;
  logic                      cfg_rd_ack;
  logic [31:0]               cfg_rd_data;
  logic [15:0]               m_frame_tdata;
  logic [1:0]                m_frame_tkeep;
  logic [MODCOD_BITS-1:0]    m_frame_tuser;
  logic                      m_frame_tlast;
  logic                      m_frame_tvalid;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Every input is known: no queue words, no requests, a ready sink
  holbaek_carrier dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ({CARRIER_CHAINS{1'b0}}),
    .scan_out         (scan_out),
    .q_valid          (1'b0),
    .q_data           (32'd0),
    .q_nbytes         (3'd0),
    .q_sop            (1'b0),
    .q_eop            (1'b0),
    .q_tag            ({TAG_BITS{1'b0}}),
    .q_stall          (q_stall),
    .credit           (credit),
    .credit_setting   (credit_setting),
    .overhead_valid   (overhead_valid),
    .overhead_bytes   (overhead_bytes),
    .overhead_setting (overhead_setting),
    .modcod_valid     (1'b0),
    .modcod_value     ({MODCOD_BITS{1'b0}}),
    .setting_switch   (setting_switch),
    .switch_old_bytes (switch_old_bytes),
    .close_request    (close_request),
    .close_ready      (1'b0),
    .cfg_rd_valid     (1'b0),
    .cfg_rd_addr      (10'd0),
    .cfg_rd_ack       (cfg_rd_ack),
    .cfg_rd_data      (cfg_rd_data),
    .m_frame_tdata    (m_frame_tdata),
    .m_frame_tkeep    (m_frame_tkeep),
    .m_frame_tuser    (m_frame_tuser),
    .m_frame_tlast    (m_frame_tlast),
    .m_frame_tvalid   (m_frame_tvalid),
    .m_frame_tready   (1'b1)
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
      check("q_stall", $isunknown(q_stall), $sformatf("%b", q_stall), cycle);
      check("credit", $isunknown(credit), $sformatf("%b", credit), cycle);
      check("credit_setting", $isunknown(credit_setting), $sformatf("%b", credit_setting), cycle);
      check("overhead_valid", $isunknown(overhead_valid), $sformatf("%b", overhead_valid), cycle);
      check("overhead_setting", $isunknown(overhead_setting), $sformatf("%b", overhead_setting), cycle);
      check("setting_switch", $isunknown(setting_switch), $sformatf("%b", setting_switch), cycle);
      check("close_request", $isunknown(close_request), $sformatf("%b", close_request), cycle);
      check("cfg_rd_ack", $isunknown(cfg_rd_ack), $sformatf("%b", cfg_rd_ack), cycle);
      check("m_frame_tvalid", $isunknown(m_frame_tvalid), $sformatf("%b", m_frame_tvalid), cycle);
      check("m_frame_tlast", $isunknown(m_frame_tlast), $sformatf("%b", m_frame_tlast), cycle);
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
