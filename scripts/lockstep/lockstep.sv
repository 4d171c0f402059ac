// Lockstep comparison of a candidate RTL with the reference, on the top-level testbench.
// A renamed copy of the candidate's holbaek_sch runs beside the testbench's dut, and a
// renamed holbaek_carrier beside each of the dut's four partitions, each on the inputs of
// the instance it shadows. Every output is compared in every cycle, sampled just before the
// rising edge, with X and Z taken as values.

package lockstep_pkg;

  longint differences;
  longint first_cycle = -1;
  string  first_report;
  longint top_first_cycle = -1;
  longint partition_first_cycle = -1;

  // The instance that a checker shadows, for the reports
  function automatic string shadowed(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic void compare(string scope, bit partition, longint cycle, string name,
                                  logic [63:0] reference, logic [63:0] candidate, int width);
    longint scope_first;
    if (candidate === reference) return;
    differences++;
    scope_first = partition ? partition_first_cycle : top_first_cycle;
    if (scope_first < 0) begin
      $display("LOCKSTEP first difference in %s at cycle %0d (%0.2f ns): %s reference %0d'h%0h candidate %0d'h%0h",
               scope, cycle, $realtime, name, width, reference, width, candidate);
      if (partition) partition_first_cycle = cycle;
      else top_first_cycle = cycle;
    end
    if (first_cycle < 0) begin
      first_cycle = cycle;
      first_report = $sformatf("first=%s.%s cycle=%0d", scope, name, cycle);
    end
  endfunction

endpackage

// Top level, bound into the reference holbaek_sch
module lockstep_sch
  import holbaek_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out,
  input logic [31:0]            s_axis_tdata,
  input logic [3:0]             s_axis_tkeep,
  input logic [5:0]             s_axis_tuser,
  input logic                   s_axis_tlast,
  input logic                   s_axis_tvalid,
  input logic                   s_axis_tready,
  input logic [7:0]             m_status_tdata,
  input logic                   m_status_tlast,
  input logic                   m_status_tvalid,
  input logic                   m_status_tready,
  input logic [15:0]            m_frame0_tdata,
  input logic [1:0]             m_frame0_tkeep,
  input logic [4:0]             m_frame0_tuser,
  input logic                   m_frame0_tlast,
  input logic                   m_frame0_tvalid,
  input logic                   m_frame0_tready,
  input logic [15:0]            m_frame1_tdata,
  input logic [1:0]             m_frame1_tkeep,
  input logic [4:0]             m_frame1_tuser,
  input logic                   m_frame1_tlast,
  input logic                   m_frame1_tvalid,
  input logic                   m_frame1_tready,
  input logic [15:0]            m_frame2_tdata,
  input logic [1:0]             m_frame2_tkeep,
  input logic [4:0]             m_frame2_tuser,
  input logic                   m_frame2_tlast,
  input logic                   m_frame2_tvalid,
  input logic                   m_frame2_tready,
  input logic [15:0]            m_frame3_tdata,
  input logic [1:0]             m_frame3_tkeep,
  input logic [4:0]             m_frame3_tuser,
  input logic                   m_frame3_tlast,
  input logic                   m_frame3_tvalid,
  input logic                   m_frame3_tready
);

  // Candidate outputs
  logic [SCAN_CHAINS-1:0] candidate_scan_out;
  logic                   candidate_s_axis_tready;
  logic [7:0]             candidate_m_status_tdata;
  logic                   candidate_m_status_tlast;
  logic                   candidate_m_status_tvalid;
  logic [15:0]            candidate_m_frame0_tdata;
  logic [1:0]             candidate_m_frame0_tkeep;
  logic [4:0]             candidate_m_frame0_tuser;
  logic                   candidate_m_frame0_tlast;
  logic                   candidate_m_frame0_tvalid;
  logic [15:0]            candidate_m_frame1_tdata;
  logic [1:0]             candidate_m_frame1_tkeep;
  logic [4:0]             candidate_m_frame1_tuser;
  logic                   candidate_m_frame1_tlast;
  logic                   candidate_m_frame1_tvalid;
  logic [15:0]            candidate_m_frame2_tdata;
  logic [1:0]             candidate_m_frame2_tkeep;
  logic [4:0]             candidate_m_frame2_tuser;
  logic                   candidate_m_frame2_tlast;
  logic                   candidate_m_frame2_tvalid;
  logic [15:0]            candidate_m_frame3_tdata;
  logic [1:0]             candidate_m_frame3_tkeep;
  logic [4:0]             candidate_m_frame3_tuser;
  logic                   candidate_m_frame3_tlast;
  logic                   candidate_m_frame3_tvalid;

  candidate_holbaek_sch u_candidate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (candidate_scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (candidate_s_axis_tready),
    .m_status_tdata  (candidate_m_status_tdata),
    .m_status_tlast  (candidate_m_status_tlast),
    .m_status_tvalid (candidate_m_status_tvalid),
    .m_status_tready (m_status_tready),
    .m_frame0_tdata  (candidate_m_frame0_tdata),
    .m_frame0_tkeep  (candidate_m_frame0_tkeep),
    .m_frame0_tuser  (candidate_m_frame0_tuser),
    .m_frame0_tlast  (candidate_m_frame0_tlast),
    .m_frame0_tvalid (candidate_m_frame0_tvalid),
    .m_frame0_tready (m_frame0_tready),
    .m_frame1_tdata  (candidate_m_frame1_tdata),
    .m_frame1_tkeep  (candidate_m_frame1_tkeep),
    .m_frame1_tuser  (candidate_m_frame1_tuser),
    .m_frame1_tlast  (candidate_m_frame1_tlast),
    .m_frame1_tvalid (candidate_m_frame1_tvalid),
    .m_frame1_tready (m_frame1_tready),
    .m_frame2_tdata  (candidate_m_frame2_tdata),
    .m_frame2_tkeep  (candidate_m_frame2_tkeep),
    .m_frame2_tuser  (candidate_m_frame2_tuser),
    .m_frame2_tlast  (candidate_m_frame2_tlast),
    .m_frame2_tvalid (candidate_m_frame2_tvalid),
    .m_frame2_tready (m_frame2_tready),
    .m_frame3_tdata  (candidate_m_frame3_tdata),
    .m_frame3_tkeep  (candidate_m_frame3_tkeep),
    .m_frame3_tuser  (candidate_m_frame3_tuser),
    .m_frame3_tlast  (candidate_m_frame3_tlast),
    .m_frame3_tvalid (candidate_m_frame3_tvalid),
    .m_frame3_tready (m_frame3_tready)
  );

  // Sampling
  // The clocking block takes its inputs in the step before the edge, so that the testbench's
  // drives at the edge and the design's own updates cannot race the comparison.
  clocking sample @(posedge clk);
    input scan_out, s_axis_tready, m_status_tdata, m_status_tlast, m_status_tvalid,
          m_frame0_tdata, m_frame0_tkeep, m_frame0_tuser, m_frame0_tlast, m_frame0_tvalid,
          m_frame1_tdata, m_frame1_tkeep, m_frame1_tuser, m_frame1_tlast, m_frame1_tvalid,
          m_frame2_tdata, m_frame2_tkeep, m_frame2_tuser, m_frame2_tlast, m_frame2_tvalid,
          m_frame3_tdata, m_frame3_tkeep, m_frame3_tuser, m_frame3_tlast, m_frame3_tvalid;
    input candidate_scan_out, candidate_s_axis_tready, candidate_m_status_tdata,
          candidate_m_status_tlast, candidate_m_status_tvalid,
          candidate_m_frame0_tdata, candidate_m_frame0_tkeep, candidate_m_frame0_tuser,
          candidate_m_frame0_tlast, candidate_m_frame0_tvalid,
          candidate_m_frame1_tdata, candidate_m_frame1_tkeep, candidate_m_frame1_tuser,
          candidate_m_frame1_tlast, candidate_m_frame1_tvalid,
          candidate_m_frame2_tdata, candidate_m_frame2_tkeep, candidate_m_frame2_tuser,
          candidate_m_frame2_tlast, candidate_m_frame2_tvalid,
          candidate_m_frame3_tdata, candidate_m_frame3_tkeep, candidate_m_frame3_tuser,
          candidate_m_frame3_tlast, candidate_m_frame3_tvalid;
  endclocking

  string  scope;
  longint cycle;

  initial scope = lockstep_pkg::shadowed($sformatf("%m"));

  // Cycles are counted as the testbench counts them, from the first rising edge
  always @(sample) begin
    cycle++;
    check("scan_out", sample.scan_out, sample.candidate_scan_out, $bits(scan_out));
    check("s_axis_tready", sample.s_axis_tready, sample.candidate_s_axis_tready, 1);
    check("m_status_tdata", sample.m_status_tdata, sample.candidate_m_status_tdata, 8);
    check("m_status_tlast", sample.m_status_tlast, sample.candidate_m_status_tlast, 1);
    check("m_status_tvalid", sample.m_status_tvalid, sample.candidate_m_status_tvalid, 1);
    check("m_frame0_tdata", sample.m_frame0_tdata, sample.candidate_m_frame0_tdata, 16);
    check("m_frame0_tkeep", sample.m_frame0_tkeep, sample.candidate_m_frame0_tkeep, 2);
    check("m_frame0_tuser", sample.m_frame0_tuser, sample.candidate_m_frame0_tuser, 5);
    check("m_frame0_tlast", sample.m_frame0_tlast, sample.candidate_m_frame0_tlast, 1);
    check("m_frame0_tvalid", sample.m_frame0_tvalid, sample.candidate_m_frame0_tvalid, 1);
    check("m_frame1_tdata", sample.m_frame1_tdata, sample.candidate_m_frame1_tdata, 16);
    check("m_frame1_tkeep", sample.m_frame1_tkeep, sample.candidate_m_frame1_tkeep, 2);
    check("m_frame1_tuser", sample.m_frame1_tuser, sample.candidate_m_frame1_tuser, 5);
    check("m_frame1_tlast", sample.m_frame1_tlast, sample.candidate_m_frame1_tlast, 1);
    check("m_frame1_tvalid", sample.m_frame1_tvalid, sample.candidate_m_frame1_tvalid, 1);
    check("m_frame2_tdata", sample.m_frame2_tdata, sample.candidate_m_frame2_tdata, 16);
    check("m_frame2_tkeep", sample.m_frame2_tkeep, sample.candidate_m_frame2_tkeep, 2);
    check("m_frame2_tuser", sample.m_frame2_tuser, sample.candidate_m_frame2_tuser, 5);
    check("m_frame2_tlast", sample.m_frame2_tlast, sample.candidate_m_frame2_tlast, 1);
    check("m_frame2_tvalid", sample.m_frame2_tvalid, sample.candidate_m_frame2_tvalid, 1);
    check("m_frame3_tdata", sample.m_frame3_tdata, sample.candidate_m_frame3_tdata, 16);
    check("m_frame3_tkeep", sample.m_frame3_tkeep, sample.candidate_m_frame3_tkeep, 2);
    check("m_frame3_tuser", sample.m_frame3_tuser, sample.candidate_m_frame3_tuser, 5);
    check("m_frame3_tlast", sample.m_frame3_tlast, sample.candidate_m_frame3_tlast, 1);
    check("m_frame3_tvalid", sample.m_frame3_tvalid, sample.candidate_m_frame3_tvalid, 1);
  end

  function automatic void check(string name, logic [63:0] reference, logic [63:0] candidate, int width);
    lockstep_pkg::compare(scope, 1'b0, cycle, name, reference, candidate, width);
  endfunction

  // Verdict
  // The testbench's own error count is read here, so that a run whose bench fails cannot
  // end with a lockstep pass.
  final begin
    if (cycle == 0) begin
      $display("LOCKSTEP FAIL cycles=0 no cycle compared");
      $fatal(1, "lockstep comparison did not run");
    end else if (lockstep_pkg::differences != 0) begin
      $display("LOCKSTEP FAIL cycles=%0d differences=%0d %s top_first=%s partition_first=%s bench_errors=%0d",
               cycle, lockstep_pkg::differences, lockstep_pkg::first_report,
               cycle_text(lockstep_pkg::top_first_cycle), cycle_text(lockstep_pkg::partition_first_cycle),
               holbaek_tb.error_count);
      $fatal(1, "lockstep outputs differ");
    end else if (holbaek_tb.error_count != 0) begin
      $display("LOCKSTEP FAIL cycles=%0d differences=0 bench_errors=%0d", cycle, holbaek_tb.error_count);
      $fatal(1, "bench failed");
    end else begin
      $display("LOCKSTEP PASS cycles=%0d", cycle);
    end
  end

  function automatic string cycle_text(longint value);
    return (value < 0) ? "none" : $sformatf("%0d", value);
  endfunction

endmodule

// Partition, bound into each reference holbaek_carrier
module lockstep_carrier
  import holbaek_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      scan_en,
  input logic                      test_mode,
  input logic [CARRIER_CHAINS-1:0] scan_in,
  input logic [CARRIER_CHAINS-1:0] scan_out,
  input logic                      q_valid,
  input logic [31:0]               q_data,
  input logic [2:0]                q_nbytes,
  input logic                      q_sop,
  input logic                      q_eop,
  input logic [TAG_BITS-1:0]       q_tag,
  input logic                      q_stall,
  input logic [1:0]                credit,
  input logic                      credit_setting,
  input logic                      overhead_valid,
  input logic [OVERHEAD_BITS-1:0]  overhead_bytes,
  input logic                      overhead_setting,
  input logic                      modcod_valid,
  input logic [MODCOD_BITS-1:0]    modcod_value,
  input logic                      setting_switch,
  input logic [OLD_BYTES_BITS-1:0] switch_old_bytes,
  input logic                      close_request,
  input logic                      close_ready,
  input logic                      cfg_rd_valid,
  input logic [9:0]                cfg_rd_addr,
  input logic                      cfg_rd_ack,
  input logic [31:0]               cfg_rd_data,
  input logic [15:0]               m_frame_tdata,
  input logic [1:0]                m_frame_tkeep,
  input logic [MODCOD_BITS-1:0]    m_frame_tuser,
  input logic                      m_frame_tlast,
  input logic                      m_frame_tvalid,
  input logic                      m_frame_tready
);

  // Candidate outputs
  logic [CARRIER_CHAINS-1:0] candidate_scan_out;
  logic                      candidate_q_stall;
  logic [1:0]                candidate_credit;
  logic                      candidate_credit_setting;
  logic                      candidate_overhead_valid;
  logic [OVERHEAD_BITS-1:0]  candidate_overhead_bytes;
  logic                      candidate_overhead_setting;
  logic                      candidate_setting_switch;
  logic [OLD_BYTES_BITS-1:0] candidate_switch_old_bytes;
  logic                      candidate_close_request;
  logic                      candidate_cfg_rd_ack;
  logic [31:0]               candidate_cfg_rd_data;
  logic [15:0]               candidate_m_frame_tdata;
  logic [1:0]                candidate_m_frame_tkeep;
  logic [MODCOD_BITS-1:0]    candidate_m_frame_tuser;
  logic                      candidate_m_frame_tlast;
  logic                      candidate_m_frame_tvalid;

  candidate_holbaek_carrier u_candidate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (candidate_scan_out),
    .q_valid          (q_valid),
    .q_data           (q_data),
    .q_nbytes         (q_nbytes),
    .q_sop            (q_sop),
    .q_eop            (q_eop),
    .q_tag            (q_tag),
    .q_stall          (candidate_q_stall),
    .credit           (candidate_credit),
    .credit_setting   (candidate_credit_setting),
    .overhead_valid   (candidate_overhead_valid),
    .overhead_bytes   (candidate_overhead_bytes),
    .overhead_setting (candidate_overhead_setting),
    .modcod_valid     (modcod_valid),
    .modcod_value     (modcod_value),
    .setting_switch   (candidate_setting_switch),
    .switch_old_bytes (candidate_switch_old_bytes),
    .close_request    (candidate_close_request),
    .close_ready      (close_ready),
    .cfg_rd_valid     (cfg_rd_valid),
    .cfg_rd_addr      (cfg_rd_addr),
    .cfg_rd_ack       (candidate_cfg_rd_ack),
    .cfg_rd_data      (candidate_cfg_rd_data),
    .m_frame_tdata    (candidate_m_frame_tdata),
    .m_frame_tkeep    (candidate_m_frame_tkeep),
    .m_frame_tuser    (candidate_m_frame_tuser),
    .m_frame_tlast    (candidate_m_frame_tlast),
    .m_frame_tvalid   (candidate_m_frame_tvalid),
    .m_frame_tready   (m_frame_tready)
  );

  // Sampling, as at the top level
  clocking sample @(posedge clk);
    input scan_out, q_stall, credit, credit_setting, overhead_valid, overhead_bytes,
          overhead_setting, setting_switch, switch_old_bytes, close_request, cfg_rd_ack,
          cfg_rd_data, m_frame_tdata, m_frame_tkeep, m_frame_tuser, m_frame_tlast, m_frame_tvalid;
    input candidate_scan_out, candidate_q_stall, candidate_credit, candidate_credit_setting,
          candidate_overhead_valid, candidate_overhead_bytes, candidate_overhead_setting,
          candidate_setting_switch, candidate_switch_old_bytes, candidate_close_request,
          candidate_cfg_rd_ack, candidate_cfg_rd_data, candidate_m_frame_tdata,
          candidate_m_frame_tkeep, candidate_m_frame_tuser, candidate_m_frame_tlast,
          candidate_m_frame_tvalid;
  endclocking

  string  scope;
  longint cycle;

  initial scope = lockstep_pkg::shadowed($sformatf("%m"));

  always @(sample) begin
    cycle++;
    check("scan_out", sample.scan_out, sample.candidate_scan_out, $bits(scan_out));
    check("q_stall", sample.q_stall, sample.candidate_q_stall, 1);
    check("credit", sample.credit, sample.candidate_credit, 2);
    check("credit_setting", sample.credit_setting, sample.candidate_credit_setting, 1);
    check("overhead_valid", sample.overhead_valid, sample.candidate_overhead_valid, 1);
    check("overhead_bytes", sample.overhead_bytes, sample.candidate_overhead_bytes, $bits(overhead_bytes));
    check("overhead_setting", sample.overhead_setting, sample.candidate_overhead_setting, 1);
    check("setting_switch", sample.setting_switch, sample.candidate_setting_switch, 1);
    check("switch_old_bytes", sample.switch_old_bytes, sample.candidate_switch_old_bytes, $bits(switch_old_bytes));
    check("close_request", sample.close_request, sample.candidate_close_request, 1);
    check("cfg_rd_ack", sample.cfg_rd_ack, sample.candidate_cfg_rd_ack, 1);
    check("cfg_rd_data", sample.cfg_rd_data, sample.candidate_cfg_rd_data, 32);
    check("m_frame_tdata", sample.m_frame_tdata, sample.candidate_m_frame_tdata, 16);
    check("m_frame_tkeep", sample.m_frame_tkeep, sample.candidate_m_frame_tkeep, 2);
    check("m_frame_tuser", sample.m_frame_tuser, sample.candidate_m_frame_tuser, $bits(m_frame_tuser));
    check("m_frame_tlast", sample.m_frame_tlast, sample.candidate_m_frame_tlast, 1);
    check("m_frame_tvalid", sample.m_frame_tvalid, sample.candidate_m_frame_tvalid, 1);
  end

  function automatic void check(string name, logic [63:0] reference, logic [63:0] candidate, int width);
    lockstep_pkg::compare(scope, 1'b1, cycle, name, reference, candidate, width);
  endfunction

endmodule

bind holbaek_sch lockstep_sch u_lockstep (.*);
bind holbaek_carrier lockstep_carrier u_lockstep (.*);
