// Latency from a packet's first word at the pins to the first frame buffer write
`timescale 1ns/1ps

package latency_probe_pkg;
  realtime write_times [$];
endpackage

// Bound to every frame buffer wrapper, wherever the design places it
module latency_probe (
  input logic clk,
  input logic enable,
  input logic write
);

  always @(posedge clk) begin
    if (enable && write) latency_probe_pkg::write_times.push_back($realtime);
  end

endmodule

// A derivative names its own frame buffer wrapper.
`ifndef FRAME_BUFFER_WRAPPER
`define FRAME_BUFFER_WRAPPER hb_sram_1p_256x64
`endif

bind `FRAME_BUFFER_WRAPPER latency_probe u_latency_probe (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);

module latency_tb;
  import holbaek_pkg::*;

  real period_ns = 7.44;
  int  limit = 11;
  int  worst = 0;
  bit  failed = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic [31:0]            s_axis_tdata = '0;
  logic [3:0]             s_axis_tkeep = '0;
  logic [5:0]             s_axis_tuser = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic [7:0]             m_status_tdata;
  logic                   m_status_tlast;
  logic                   m_status_tvalid;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [15:0]            frame_tdata [NUM_CARRIERS];
  logic [1:0]             frame_tkeep [NUM_CARRIERS];
  logic [4:0]             frame_tuser [NUM_CARRIERS];
  logic                   frame_tlast [NUM_CARRIERS];
  logic                   frame_tvalid [NUM_CARRIERS];

  holbaek_sch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_status_tdata  (m_status_tdata),
    .m_status_tlast  (m_status_tlast),
    .m_status_tvalid (m_status_tvalid),
    .m_status_tready (1'b1),
    .m_frame0_tdata  (frame_tdata[0]),
    .m_frame0_tkeep  (frame_tkeep[0]),
    .m_frame0_tuser  (frame_tuser[0]),
    .m_frame0_tlast  (frame_tlast[0]),
    .m_frame0_tvalid (frame_tvalid[0]),
    .m_frame0_tready (1'b1),
    .m_frame1_tdata  (frame_tdata[1]),
    .m_frame1_tkeep  (frame_tkeep[1]),
    .m_frame1_tuser  (frame_tuser[1]),
    .m_frame1_tlast  (frame_tlast[1]),
    .m_frame1_tvalid (frame_tvalid[1]),
    .m_frame1_tready (1'b1),
    .m_frame2_tdata  (frame_tdata[2]),
    .m_frame2_tkeep  (frame_tkeep[2]),
    .m_frame2_tuser  (frame_tuser[2]),
    .m_frame2_tlast  (frame_tlast[2]),
    .m_frame2_tvalid (frame_tvalid[2]),
    .m_frame2_tready (1'b1),
    .m_frame3_tdata  (frame_tdata[3]),
    .m_frame3_tkeep  (frame_tkeep[3]),
    .m_frame3_tuser  (frame_tuser[3]),
    .m_frame3_tlast  (frame_tlast[3]),
    .m_frame3_tvalid (frame_tvalid[3]),
    .m_frame3_tready (1'b1)
  );

  // Beats change on the falling edge, and the monitor tells which rising edge took them.
  // A process woken by the rising edge would race the design's own flops for the same edge.
  bit      beat_taken = 1'b0;
  realtime taken_time;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_taken = 1'b1;
      taken_time = $realtime;
    end
  end

  task automatic send_beat(logic [31:0] data, logic [3:0] keep, logic [5:0] user, logic last, output realtime taken);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    beat_taken = 1'b0;
    do @(negedge clk); while (!beat_taken);
    taken = taken_time;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 50) begin
      @(posedge clk);
      quiet++;
      for (int c = 0; c < NUM_CARRIERS; c++) if (frame_tvalid[c]) quiet = 0;
    end
  endtask

  // One packet of stream 0 on an idle block, its stream mapped to one carrier
  task automatic measure(int carrier, int length);
    realtime first;
    realtime taken;
    realtime ignored;
    int beats = (length + 3) / 4;
    int lanes;
    int cycles;
    send_beat({2'b01, 14'h0100, 12'h000, 4'(1 << carrier)}, 4'hF, 6'b100000, 1'b1, ignored);
    repeat (40) @(posedge clk);
    latency_probe_pkg::write_times.delete();
    for (int b = 0; b < beats; b++) begin
      lanes = (b == beats - 1) ? length - 4 * b : 4;
      send_beat($urandom, (lanes == 4) ? 4'hF : 4'((1 << lanes) - 1), 6'b000000, b == beats - 1, taken);
      if (b == 0) first = taken;
    end
    repeat (200) begin
      if (latency_probe_pkg::write_times.size() > 0) break;
      @(posedge clk);
    end
    if (latency_probe_pkg::write_times.size() == 0) begin
      $display("carrier %0d, %0d-byte packet: no frame buffer write seen", carrier, length);
      failed = 1'b1;
    end else begin
      // the edge that takes the first word counts as the first
      cycles = int'((latency_probe_pkg::write_times[0] - first) / period_ns) + 1;
      $display("carrier %0d, %0d-byte packet: first frame buffer write on edge %0d", carrier, length, cycles);
      if (cycles > worst) worst = cycles;
    end
    wait_quiet();
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));

    // The synchronizer must have let reset go before the reset below, so that its output falls then
    // and resets registers whose gated clocks do not run in reset
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      measure(c, 1);
      measure(c, 64);
    end
    $display("latency %0d cycles, limit %0d", worst, limit);
    if (failed || worst > limit) begin
      $display("LATENCY FAIL");
      $error("latency above its limit");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    $display("LATENCY FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
