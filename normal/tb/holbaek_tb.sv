// Self-checking top-level testbench of holbaek_sch, normal-frame derivative
`timescale 1ns/1ps

module holbaek_tb;
  import holbaek_pkg::*;

  localparam int CARRIERS = NUM_CARRIERS;
  localparam int WINDOW = 64;
  localparam int WINDOW_SKEW = 64;
  localparam int LOG_SLOTS = 128;
  localparam int STALL_LIMIT = 6000;

  // Frame port tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_RATE = 2;
  localparam int READY_STALL = 3;
  localparam int READY_BY_MODCOD = 4;
  localparam int READY_COST = 5;

  // Ingress packet kinds
  localparam int KIND_DROPPED = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_CONFIG = 2;

  // Packet options
  localparam int OPTION_HOLES = 1;
  localparam int OPTION_USER_NOISE = 2;
  localparam int OPTION_INNER_GAPS = 4;
  localparam int OPTION_MEASURED = 8;

  // Register addresses
  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_STREAMS = 'h0001;
  localparam int ADDRESS_DROPPED = 'h0002;
  localparam int ADDRESS_KEEP_ERRORS = 'h0003;
  localparam int ADDRESS_CONFIG_ERRORS = 'h0004;
  localparam int CARRIER_FRAMES = 'h080;
  localparam int CARRIER_LOG_LOST = 'h081;
  localparam int CARRIER_LOG = 'h100;
  localparam int CARRIER_FRAME_A = 'h200;
  localparam int CARRIER_FRAME_B = 'h201;

  function automatic int address_modcod(int c);
    return 'h10 + 4 * c;
  endfunction

  function automatic int address_cost(int c);
    return 'h11 + 4 * c;
  endfunction

  function automatic int address_skew(int c);
    return 'h12 + 4 * c;
  endfunction

  function automatic int address_finish(int c);
    return 'h13 + 4 * c;
  endfunction

  function automatic int address_outstanding(int c);
    return 'h30 + c;
  endfunction

  function automatic int address_mask(int s);
    return 'h100 + s;
  endfunction

  function automatic int address_sequence(int s);
    return 'h200 + s;
  endfunction

  function automatic int address_packets(int s);
    return 'h300 + s;
  endfunction

  function automatic int address_carrier(int c, int a);
    return 'h1000 + 'h400 * c + a;
  endfunction

  // Run selection
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 7.44;

  // Clock
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic [31:0]            s_axis_tdata = '0;
  logic [3:0]             s_axis_tkeep = '0;
  logic [5:0]             s_axis_tuser = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic [7:0]             m_status_tdata;
  logic                   m_status_tlast;
  logic                   m_status_tvalid;
  logic                   m_status_tready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [15:0]            frame_tdata [CARRIERS];
  logic [1:0]             frame_tkeep [CARRIERS];
  logic [5:0]             frame_tuser [CARRIERS];
  logic                   frame_tlast [CARRIERS];
  logic                   frame_tvalid [CARRIERS];
  logic                   frame_tready [CARRIERS] = '{default: 1'b0};

  holbaek_sch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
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
    .m_status_tready (m_status_tready),
    .m_frame0_tdata  (frame_tdata[0]),
    .m_frame0_tkeep  (frame_tkeep[0]),
    .m_frame0_tuser  (frame_tuser[0]),
    .m_frame0_tlast  (frame_tlast[0]),
    .m_frame0_tvalid (frame_tvalid[0]),
    .m_frame0_tready (frame_tready[0]),
    .m_frame1_tdata  (frame_tdata[1]),
    .m_frame1_tkeep  (frame_tkeep[1]),
    .m_frame1_tuser  (frame_tuser[1]),
    .m_frame1_tlast  (frame_tlast[1]),
    .m_frame1_tvalid (frame_tvalid[1]),
    .m_frame1_tready (frame_tready[1]),
    .m_frame2_tdata  (frame_tdata[2]),
    .m_frame2_tkeep  (frame_tkeep[2]),
    .m_frame2_tuser  (frame_tuser[2]),
    .m_frame2_tlast  (frame_tlast[2]),
    .m_frame2_tvalid (frame_tvalid[2]),
    .m_frame2_tready (frame_tready[2]),
    .m_frame3_tdata  (frame_tdata[3]),
    .m_frame3_tkeep  (frame_tkeep[3]),
    .m_frame3_tuser  (frame_tuser[3]),
    .m_frame3_tlast  (frame_tlast[3]),
    .m_frame3_tvalid (frame_tvalid[3]),
    .m_frame3_tready (frame_tready[3])
  );

  // Errors and time
  longint cycle = 0;
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stimulus and port tready draw from separate generators, so that the order in which
  // a simulator wakes the two processes changes neither
  int unsigned random_state = 32'h2545_f491;
  int unsigned port_random_state = 32'h6c07_8965;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit port_chance(int percent);
    if (percent >= 100) return 1'b1;
    port_random_state ^= port_random_state << 13;
    port_random_state ^= port_random_state >> 17;
    port_random_state ^= port_random_state << 5;
    return (port_random_state % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Settings are kept as written to MODCOD and sent on tuser: [4:0] ModCod, [5] frame type
  localparam int NORMAL = 'h20;
  localparam int LONGEST_FRAME = 7274;

  function automatic int short_frame_bytes(int modcod);
    case (modcod)
      1: return 384;
      2: return 654;
      3: return 789;
      4: return 879;
      5, 12: return 1194;
      6, 13, 18: return 1329;
      7, 14, 19, 24: return 1464;
      8, 20, 25: return 1554;
      9, 15, 21, 26: return 1644;
      10, 16, 22, 27: return 1779;
      default: return 0;
    endcase
  endfunction

  function automatic int normal_frame_bytes(int modcod);
    case (modcod)
      1: return 2001;
      2: return 2676;
      3: return 3216;
      4: return 4026;
      5, 12: return 4836;
      6, 13, 18: return 5380;
      7, 14, 19, 24: return 6051;
      8, 20, 25: return 6456;
      9, 15, 21, 26: return 6730;
      10, 16, 22, 27: return 7184;
      11, 17, 23, 28: return 7274;
      default: return 0;
    endcase
  endfunction

  function automatic int frame_bytes(int setting);
    if (setting < 0 || setting >= 2 * NORMAL) return 0;
    return (setting & NORMAL) ? normal_frame_bytes(setting % NORMAL) : short_frame_bytes(setting);
  endfunction

  function automatic int data_capacity(int setting);
    return frame_bytes(setting) - 10;
  endfunction

  function automatic string setting_name(int setting);
    return $sformatf("ModCod %0d %s", setting % NORMAL, (setting & NORMAL) ? "normal" : "short");
  endfunction

  // Bits per symbol times code rate, for modulator rates
  function automatic real spectral_efficiency(int setting);
    int modcod = setting % NORMAL;
    real rate;
    real bits;
    if (frame_bytes(setting) == 0) return 0.0;
    case (modcod)
      1: rate = 1.0 / 4.0;
      2: rate = 1.0 / 3.0;
      3: rate = 2.0 / 5.0;
      4: rate = 1.0 / 2.0;
      5, 12: rate = 3.0 / 5.0;
      6, 13, 18: rate = 2.0 / 3.0;
      7, 14, 19, 24: rate = 3.0 / 4.0;
      8, 20, 25: rate = 4.0 / 5.0;
      9, 15, 21, 26: rate = 5.0 / 6.0;
      10, 16, 22, 27: rate = 8.0 / 9.0;
      default: rate = 9.0 / 10.0;
    endcase
    if (modcod <= 11) bits = 2.0;
    else if (modcod <= 17) bits = 3.0;
    else if (modcod <= 23) bits = 4.0;
    else bits = 5.0;
    return bits * rate;
  endfunction

  // Cost in cycles per word (u8.6) for a drain rate in bytes per cycle
  function automatic int cost_for_rate(real bytes_per_cycle);
    return int'(256.0 / bytes_per_cycle);
  endfunction

  // Two frame times, the shortest skew bound that does not throttle a carrier
  function automatic int skew_for_rate(int modcod, real bytes_per_cycle);
    int skew;
    skew = int'($floor(2.0 * frame_bytes(modcod) / bytes_per_cycle));
    return (skew > 'hFFFF) ? 'hFFFF : skew;
  endfunction

  // Baseband header CRC-8
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    crc = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      crc = crc[7] ? ((crc << 1) ^ 8'hD5) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(logic [71:0] header);
    logic [7:0] crc = 8'h00;
    for (int i = 8; i >= 0; i--) begin
      crc = crc8_byte(crc, header[8*i +: 8]);
    end
    return crc;
  endfunction

  // Packets and replies
  class Packet;
    int stream;
    int sequence_number;
    bit [3:0] mask;
    bit window;
    bit complete;
    longint accepted_cycle;
    longint last_word_cycle;
    logic [7:0] payload[$];
  endclass

  class Reply;
    int address;
    bit hole;
    bit [31:0] value;
    bit [31:0] care;
    int probe;
  endclass

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic [5:0]  user;
    logic        last;
    logic        measured;
    logic [15:0] gap;
  } beat_t;

  // Register model, in ingress order
  bit [3:0]    model_mask [32];
  int          model_sequence [32];
  int unsigned model_packets [32];
  int unsigned model_dropped;
  int unsigned model_keep_errors;
  int unsigned model_config_errors;
  int          model_skew [CARRIERS];
  int          model_cost_staged [CARRIERS];
  int          model_cost_active [CARRIERS];
  int          model_modcod_active [CARRIERS];
  int          pending_modcod [CARRIERS][$];
  int          pending_cost [CARRIERS][$];
  int          frames_pending [CARRIERS];
  int          modcod_written [CARRIERS];
  int          switches [CARRIERS];

  // Scoreboard
  Packet  expected [int];
  longint arrival [int];
  bit     window_member [int];
  int     expected_carrier [int];
  Reply   replies [$];
  bit     window_on = 1'b0;
  bit     settled = 1'b0;
  int     delivered = 0;
  int     lost_at_reset = 0;

  // Ingress driver
  beat_t  send_queue [$];
  beat_t  send_beat;
  int     send_idle = 0;
  bit     send_gap_done = 1'b0;
  longint measured_valid = 0;
  longint measured_accepted = 0;
  int     stall_run = 0;
  longint stall_starts [$];
  int     stall_lengths [$];
  int     stall_keys [$];
  int     stall_last_keys [$];
  int     stall_carrier [int];
  int     recent_keys [$];

  // Ingress monitor
  bit     ingress_in_packet = 1'b0;
  bit     ingress_keep_error = 1'b0;
  int     ingress_kind = KIND_DROPPED;
  Packet  ingress_packet;
  bit     capture_replies = 1'b0;
  logic [7:0] captured [$];

  // Status sink
  int         status_ready_percent = 100;
  logic [7:0] status_bytes [$];
  bit         status_hold = 1'b0;
  logic [8:0] status_held;

  // Frame sinks
  int          ready_mode [CARRIERS];
  int          ready_percent [CARRIERS];
  int unsigned ready_rate [CARRIERS];
  int unsigned ready_cost [CARRIERS];
  int unsigned ready_accumulator [CARRIERS];
  int unsigned modcod_rate [2 * NORMAL];
  int          ready_modcod [CARRIERS];
  bit          frame_hold [CARRIERS];
  logic [24:0] frame_held [CARRIERS];
  longint      frame_beats [CARRIERS];
  longint      credited_bytes [CARRIERS];
  longint      last_frame_beat = 0;

  // Receivers
  logic [7:0]  frame_data [CARRIERS][$];
  longint      frame_when [CARRIERS][$];
  int          frame_modcod [CARRIERS];
  bit          fragment_open [CARRIERS];
  bit          fragment_done [CARRIERS];
  int          fragment_stream [CARRIERS];
  int          fragment_sequence [CARRIERS];
  logic [7:0]  fragment_data [CARRIERS][$];
  longint      fragment_when [CARRIERS];
  int          last_sequence [CARRIERS][32];
  int unsigned carrier_frames [CARRIERS];
  int unsigned carrier_packets [CARRIERS][32];
  int unsigned carrier_bytes [CARRIERS][32];
  int unsigned carrier_log_lost [CARRIERS];
  bit [31:0]   tag_log [CARRIERS][$];
  int          frame_first_tag [CARRIERS][$];
  int          frame_tag_count [CARRIERS][$];
  int          frame_tag_modcod [CARRIERS][$];
  longint      frame_end [CARRIERS][$];
  int          frame_fill [CARRIERS][$];
  longint      frame_start [CARRIERS];
  longint      frame_offered [CARRIERS];
  longint      previous_frame_start [CARRIERS];
  int unsigned frames_more [CARRIERS];
  int          last_frame_setting [CARRIERS];
  longint      idle_cycles [CARRIERS];
  longint      idle_at_start [CARRIERS][$];
  int unsigned setting_changes [CARRIERS];
  int unsigned type_continuations [2];

  // Register reads that a case judges itself
  bit          probing = 1'b0;
  bit [31:0]   probe_value [$];
  longint      probe_cycle [$];

  // The frame opened after a MODCOD write under load must carry it
  bit          watch_writes = 1'b0;
  bit          watch_on [CARRIERS];
  int          watch_modcod [CARRIERS];
  longint      watch_cycle [CARRIERS];
  int          watch_frames [CARRIERS];

  // Arrivals of one stream for the reorder wait
  int          wait_stream = -1;
  longint      wait_arrival [int];
  int          wait_carrier [int];
  int          wait_bytes [int];
  longint      wait_accept [int];
  longint      wait_last_word [int];
  longint      wait_offered [int];
  longint      last_data_accept = -1;

  // Arrivals of the burst sweep's streams
  bit          sweep_on = 1'b0;
  longint      sweep_offered [int];
  longint      sweep_last_word [int];
  longint      sweep_accepted [int];

  // Watchdog
  longint cycle_limit = 400000;
  longint last_progress = 0;
  bit     watchdog_hold = 1'b0;

  // Reset, as the block sees it behind its synchronizer
  logic reset_stage1 = 1'b0;
  logic reset_stage2 = 1'b0;
  bit   reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Model reset
  task automatic model_reset();
    for (int s = 0; s < 32; s++) begin
      model_mask[s] = 4'h0;
      model_sequence[s] = 0;
      model_packets[s] = 0;
    end
    model_dropped = 0;
    model_keep_errors = 0;
    model_config_errors = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      model_skew[c] = 'hFFFF;
      model_cost_staged[c] = 'h80;
      model_cost_active[c] = 'h80;
      model_modcod_active[c] = 7;
      pending_modcod[c].delete();
      pending_cost[c].delete();
      frames_pending[c] = 0;
      switches[c] = 0;
      modcod_written[c] = 7;
    end
  endtask

  task automatic receiver_reset();
    for (int c = 0; c < CARRIERS; c++) begin
      frame_data[c].delete();
      frame_when[c].delete();
      fragment_open[c] = 1'b0;
      fragment_done[c] = 1'b0;
      fragment_data[c].delete();
      carrier_frames[c] = 0;
      carrier_log_lost[c] = 0;
      tag_log[c].delete();
      frame_first_tag[c].delete();
      frame_tag_count[c].delete();
      frame_tag_modcod[c].delete();
      frame_end[c].delete();
      frame_fill[c].delete();
      frame_hold[c] = 1'b0;
      frame_start[c] = 0;
      frame_offered[c] = 0;
      previous_frame_start[c] = 0;
      frames_more[c] = 0;
      last_frame_setting[c] = -1;
      idle_at_start[c].delete();
      watch_on[c] = 1'b0;
      watch_frames[c] = 0;
      for (int s = 0; s < 32; s++) begin
        last_sequence[c][s] = -1;
        carrier_packets[c][s] = 0;
        carrier_bytes[c][s] = 0;
      end
    end
  endtask

  // Everything in flight is lost, and every stream restarts from sequence 0
  task automatic bench_reset();
    int cut = 0;
    for (int c = 0; c < CARRIERS; c++) if (frame_data[c].size() > 0) cut++;
    $display("reset at cycle %0d: %0d frames cut short, %0d packets and %0d replies in flight",
             cycle, cut, expected.num(), replies.size());
    check_window();
    lost_at_reset += expected.num();
    expected.delete();
    arrival.delete();
    window_member.delete();
    expected_carrier.delete();
    replies.delete();
    status_bytes.delete();
    status_hold = 1'b0;
    send_queue.delete();
    send_idle = 0;
    send_gap_done = 1'b0;
    s_axis_tvalid = 1'b0;
    ingress_in_packet = 1'b0;
    model_reset();
    receiver_reset();
  endtask

  // In test mode rst_n reaches the flops directly
  function automatic bit block_in_reset();
    return test_mode ? !rst_n : (!rst_n || !reset_stage2);
  endfunction

  // Port rules around reset
  task automatic check_reset_ports();
    if (!reset_seen) return;
    if (block_in_reset()) begin
      if (s_axis_tready !== 1'b0) report_error("s_axis_tready is not low while the block is in reset");
      if (m_status_tvalid !== 1'b0) report_error("m_status_tvalid is not low while the block is in reset");
      for (int c = 0; c < CARRIERS; c++) begin
        if (frame_tvalid[c] !== 1'b0) report_error($sformatf("m_frame%0d_tvalid is not low while the block is in reset", c));
      end
    end else begin
      if ($isunknown(s_axis_tready)) report_error("s_axis_tready is unknown after reset");
      if ($isunknown(m_status_tvalid)) report_error("m_status_tvalid is unknown after reset");
      for (int c = 0; c < CARRIERS; c++) begin
        if ($isunknown(frame_tvalid[c])) report_error($sformatf("m_frame%0d_tvalid is unknown after reset", c));
      end
    end
  endtask

  always @(negedge clk) begin
    if (reset_seen && !rst_n) begin
      if (s_axis_tready !== 1'b0) report_error("s_axis_tready is not low with rst_n low");
      if (m_status_tvalid !== 1'b0) report_error("m_status_tvalid is not low with rst_n low");
      for (int c = 0; c < CARRIERS; c++) begin
        if (frame_tvalid[c] !== 1'b0) report_error($sformatf("m_frame%0d_tvalid is not low with rst_n low", c));
      end
    end
  end

  // Configuration commands
  function automatic bit [31:0] command_write(int address, int data);
    return {2'b01, address[13:0], data[15:0]};
  endfunction

  function automatic bit [31:0] command_read(int address);
    return {2'b10, address[13:0], 16'h0000};
  endfunction

  function automatic bit top_register(int address);
    if (address <= ADDRESS_CONFIG_ERRORS) return 1'b1;
    if (address >= 'h10 && address < 'h10 + 4 * CARRIERS) return 1'b1;
    if (address >= 'h30 && address < 'h30 + CARRIERS) return 1'b1;
    if (address >= 'h100 && address < 'h100 + NUM_STREAMS) return 1'b1;
    if (address >= 'h200 && address < 'h200 + NUM_STREAMS) return 1'b1;
    if (address >= 'h300 && address < 'h300 + NUM_STREAMS) return 1'b1;
    return 1'b0;
  endfunction

  task automatic config_write(int address, int data);
    int c;
    if (address >= 'h10 && address < 'h10 + 4 * CARRIERS) begin
      c = (address - 'h10) / 4;
      case ((address - 'h10) % 4)
        0: begin
          if (frame_bytes(data & 'h3F) == 0) begin
            model_config_errors++;
          end else begin
            pending_modcod[c].push_back(data & 'h3F);
            pending_cost[c].push_back(model_cost_staged[c]);
            frames_pending[c] = 0;
            modcod_written[c] = data & 'h3F;
            if (watch_writes) begin
              watch_on[c] = 1'b1;
              watch_modcod[c] = data & 'h3F;
              watch_cycle[c] = cycle;
              watch_frames[c] = 0;
            end
          end
        end
        1: model_cost_staged[c] = data & 'h3FFF;
        2: model_skew[c] = data & 'hFFFF;
        default: model_config_errors++;
      endcase
    end else if (address >= 'h100 && address < 'h100 + NUM_STREAMS) begin
      model_mask[address - 'h100] = data[3:0];
    end else begin
      model_config_errors++;
    end
  endtask

  // Carrier register values from the receiver, valid once the carrier is empty. Returns
  // 0 for an address that holds no register, which reads 0 at any time.
  function automatic bit carrier_register(int c, int a, output bit [31:0] value, output bit [31:0] care);
    int total;
    int slot;
    int index;
    int frame;
    bit [31:0] tag;
    value = 0;
    care = 32'hFFFF_FFFF;
    total = tag_log[c].size();
    if (a < NUM_STREAMS) begin
      value = carrier_packets[c][a];
    end else if (a >= 'h40 && a < 'h40 + NUM_STREAMS) begin
      value = carrier_bytes[c][a - 'h40];
    end else if (a == CARRIER_FRAMES) begin
      value = carrier_frames[c];
    end else if (a == CARRIER_LOG_LOST) begin
      value = carrier_log_lost[c];
    end else if (a >= CARRIER_LOG && a < CARRIER_LOG + 2 * LOG_SLOTS) begin
      slot = (a - CARRIER_LOG) / 2;
      if (total <= slot) begin
        // never written since reset
        care = 0;
      end else begin
        index = slot + LOG_SLOTS * ((total - 1 - slot) / LOG_SLOTS);
        tag = tag_log[c][index];
        if ((a - CARRIER_LOG) % 2 == 0) value = {16'h0000, 3'b000, tag[28:24], tag[23:16]};
        else value = {16'h0000, tag[15:8], tag[7:0]};
        care = 32'h0000_FFFF;
      end
    end else if (a >= CARRIER_FRAME_A && a < CARRIER_FRAME_A + 8) begin
      frame = carrier_frames[c] - 1 - (a - CARRIER_FRAME_A) / 2;
      if (frame < 0) begin
        care = ((a - CARRIER_FRAME_A) % 2 == 0) ? 32'hC000_0000 : 32'h0000_0000;
      end else if ((a - CARRIER_FRAME_A) % 2 == 0) begin
        value[6:0] = frame_first_tag[c][frame] % LOG_SLOTS;
        value[30] = 1'b1;
        value[31] = frame_tag_count[c][frame] > 0 && total > frame_first_tag[c][frame] + LOG_SLOTS;
        care = 32'hC000_007F;
      end else begin
        value[15:0] = frame_tag_count[c][frame];
        value[21:16] = frame_tag_modcod[c][frame];
        care = 32'h003F_FFFF;
      end
    end else begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic config_read(int address);
    Reply reply = new();
    int c;
    reply.address = address;
    reply.hole = 1'b0;
    reply.value = 0;
    reply.care = 32'hFFFF_FFFF;
    reply.probe = -1;
    if (probing) begin
      reply.probe = probe_cycle.size();
      probe_cycle.push_back(cycle);
      probe_value.push_back(32'h0);
    end
    if (address >= 'h1000 && address < 'h1000 + 'h400 * CARRIERS) begin
      c = (address - 'h1000) / 'h400;
      if (carrier_register(c, (address - 'h1000) % 'h400, reply.value, reply.care) && !settled) reply.care = 0;
    end else if (!top_register(address)) begin
      reply.hole = 1'b1;
    end else if (address == ADDRESS_ID) begin
      reply.value = 32'h484E_0001;
    end else if (address == ADDRESS_STREAMS) begin
      reply.value = NUM_STREAMS;
    end else if (address == ADDRESS_DROPPED) begin
      reply.value = model_dropped;
    end else if (address == ADDRESS_KEEP_ERRORS) begin
      reply.value = model_keep_errors;
    end else if (address == ADDRESS_CONFIG_ERRORS) begin
      reply.value = model_config_errors;
    end else if (address >= 'h10 && address < 'h10 + 4 * CARRIERS) begin
      c = (address - 'h10) / 4;
      case ((address - 'h10) % 4)
        0: begin
          reply.value[5:0] = model_modcod_active[c];
          reply.value[13:8] = modcod_written[c];
          reply.value[15] = pending_modcod[c].size() > 0;
          reply.care = settled ? 32'h0000_BF3F : 32'h0000_3F00;
        end
        1: begin
          reply.value[13:0] = model_cost_staged[c];
          reply.value[29:16] = model_cost_active[c];
          reply.care = settled ? 32'h3FFF_3FFF : 32'h0000_3FFF;
        end
        2: begin
          reply.value = model_skew[c];
          reply.care = 32'h0000_FFFF;
        end
        default: reply.care = settled ? 32'h0FFF_FFFF : 32'h0000_0000;
      endcase
    end else if (address >= 'h30 && address < 'h30 + CARRIERS) begin
      reply.care = settled ? 32'h0000_FFFF : 32'h0000_0000;
    end else if (address >= 'h100 && address < 'h200) begin
      reply.value = model_mask[address - 'h100];
      reply.care = 32'h0000_000F;
    end else if (address >= 'h200 && address < 'h300) begin
      reply.value = model_sequence[address - 'h200];
      reply.care = 32'h0000_FFFF;
    end else begin
      reply.value = model_packets[address - 'h300];
    end
    replies.push_back(reply);
  endtask

  task automatic config_beat(logic [31:0] data, logic [3:0] keep);
    if (keep != 4'hF) begin
      model_config_errors++;
      return;
    end
    case (data[31:30])
      2'b00: ;
      2'b01: config_write(data[29:16], data[15:0]);
      2'b10: config_read(data[29:16]);
      default: model_config_errors++;
    endcase
  endtask

  function automatic int carried_bytes(logic [3:0] keep, logic last);
    if (!last || keep[3]) return 4;
    if (keep[2]) return 3;
    if (keep[1]) return 2;
    return 1;
  endfunction

  // Ingress monitor: every accepted beat, in order
  task automatic ingress_accept(beat_t beat);
    int stream;
    int key;
    if (!ingress_in_packet) begin
      ingress_in_packet = 1'b1;
      ingress_keep_error = 1'b0;
      stream = beat.user[4:0];
      if (beat.user[5]) begin
        ingress_kind = KIND_CONFIG;
      end else if (stream >= NUM_STREAMS || model_mask[stream] == 4'h0) begin
        ingress_kind = KIND_DROPPED;
        model_dropped++;
      end else begin
        ingress_kind = KIND_DATA;
        ingress_packet = new();
        ingress_packet.stream = stream;
        ingress_packet.sequence_number = model_sequence[stream];
        ingress_packet.mask = model_mask[stream];
        ingress_packet.window = window_on;
        ingress_packet.complete = 1'b0;
        ingress_packet.accepted_cycle = cycle;
        last_data_accept = cycle;
        key = stream * 65536 + model_sequence[stream];
        expected[key] = ingress_packet;
        if (window_on) window_member[key] = 1'b1;
        model_sequence[stream] = (model_sequence[stream] + 1) % 65536;
        model_packets[stream]++;
      end
    end
    // Release 1.4 counts a packet once, at its first beat with a keep error
    if ((!beat.last && beat.keep != 4'hF) || (beat.last && !(beat.keep inside {4'h1, 4'h3, 4'h7, 4'hF}))) begin
      if (!ingress_keep_error) model_keep_errors++;
      ingress_keep_error = 1'b1;
    end
    if (ingress_kind == KIND_CONFIG) begin
      config_beat(beat.data, beat.keep);
    end else begin
      if (ingress_kind == KIND_DATA) begin
        for (int i = 0; i < carried_bytes(beat.keep, beat.last); i++) begin
          ingress_packet.payload.push_back(beat.data[8*i +: 8]);
        end
        if (beat.last) begin
          ingress_packet.complete = 1'b1;
          ingress_packet.last_word_cycle = cycle;
        end
      end
    end
    if (beat.last) ingress_in_packet = 1'b0;
  endtask

  // Ingress driver
  task automatic ingress_step();
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && send_beat.measured) begin
      measured_valid++;
      if (accepted) measured_accepted++;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_run++;
    end else begin
      if (stall_run > 0 && send_beat.measured && stall_starts.size() < 20) begin
        stall_starts.push_back(cycle - stall_run);
        stall_lengths.push_back(stall_run);
        stall_keys.push_back(recent_keys.size() > 0 ? recent_keys[0] : -1);
        stall_last_keys.push_back(recent_keys.size() > 0 ? recent_keys[$] : -1);
        foreach (recent_keys[k]) if (recent_keys[k] >= 0) stall_carrier[recent_keys[k]] = -1;
      end
      stall_run = 0;
    end
    if (accepted) begin
      ingress_accept(send_beat);
      last_progress = cycle;
      recent_keys.push_back((ingress_kind == KIND_DATA) ? ingress_packet.stream * 65536 + ingress_packet.sequence_number : -1);
      if (recent_keys.size() > 3) void'(recent_keys.pop_front());
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (send_idle > 0) begin
        send_idle--;
        s_axis_tvalid <= 1'b0;
      end else if (send_queue.size() > 0 && reset_stage1) begin
        if (send_queue[0].gap > 0 && !send_gap_done) begin
          send_idle = send_queue[0].gap - 1;
          send_gap_done = 1'b1;
          s_axis_tvalid <= 1'b0;
        end else begin
          send_beat = send_queue.pop_front();
          send_gap_done = 1'b0;
          s_axis_tdata <= send_beat.data;
          s_axis_tkeep <= send_beat.keep;
          s_axis_tuser <= send_beat.user;
          s_axis_tlast <= send_beat.last;
          s_axis_tvalid <= 1'b1;
        end
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  endtask

  // Status sink
  task automatic check_reply();
    Reply reply;
    bit [31:0] value;
    logic [7:0] first;
    if (replies.size() == 0) begin
      report_error($sformatf("unexpected status reply %02x %02x", status_bytes[0], status_bytes[1]));
      return;
    end
    reply = replies.pop_front();
    first = {reply.hole ? 2'b11 : 2'b10, reply.address[13:8]};
    value = {status_bytes[2], status_bytes[3], status_bytes[4], status_bytes[5]};
    if (status_bytes[0] !== first || status_bytes[1] !== reply.address[7:0]) begin
      report_error($sformatf("reply header %02x %02x, expected %02x %02x for address 0x%04x",
                             status_bytes[0], status_bytes[1], first, reply.address[7:0], reply.address));
    end
    if (reply.probe >= 0) begin
      probe_value[reply.probe] = value;
      return;
    end
    if (reply.hole && value !== 32'h0) begin
      report_error($sformatf("reply to unmapped address 0x%04x holds 0x%08x", reply.address, value));
    end
    if (!reply.hole && ((value ^ reply.value) & reply.care) !== 32'h0) begin
      report_error($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x (compared bits 0x%08x)",
                             reply.address, value, reply.value, reply.care));
    end
  endtask

  task automatic status_step();
    if (status_hold) begin
      if (m_status_tvalid !== 1'b1 || {m_status_tlast, m_status_tdata} !== status_held) begin
        report_error("m_status beat changed or withdrawn before it was taken");
      end
    end
    if (m_status_tvalid && m_status_tready) begin
      last_progress = cycle;
      if ($isunknown({m_status_tlast, m_status_tdata})) report_error("m_status beat with unknown bits");
      status_bytes.push_back(m_status_tdata);
      if (capture_replies) captured.push_back(m_status_tdata);
      if (m_status_tlast !== (status_bytes.size() == 6)) begin
        report_error($sformatf("m_status_tlast is %0b on reply byte %0d", m_status_tlast, status_bytes.size()));
      end
      if (status_bytes.size() == 6) begin
        check_reply();
        status_bytes.delete();
      end else if (m_status_tlast) begin
        status_bytes.delete();
      end
    end
    status_hold = m_status_tvalid && !m_status_tready;
    status_held = {m_status_tlast, m_status_tdata};
    m_status_tready <= port_chance(status_ready_percent);
  endtask

  // Frame sinks
  task automatic frame_ready_step(int c);
    bit ready;
    int unsigned rate;
    if (frame_tvalid[c]) ready_modcod[c] = frame_tuser[c];
    case (ready_mode[c])
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = port_chance(ready_percent[c]);
      READY_STALL: ready = 1'b0;
      // Two-byte beats at 256/cost bytes a cycle, with no rounding of the rate
      READY_COST: begin
        ready_accumulator[c] += 128;
        ready = ready_accumulator[c] >= ready_cost[c];
        if (ready) ready_accumulator[c] -= ready_cost[c];
      end
      default: begin
        rate = (ready_mode[c] == READY_RATE) ? ready_rate[c] : modcod_rate[ready_modcod[c]];
        ready_accumulator[c] += rate;
        ready = ready_accumulator[c] >= 65536;
        if (ready) ready_accumulator[c] -= 65536;
      end
    endcase
    frame_tready[c] <= ready;
  endtask

  task automatic frame_step(int c);
    if (frame_tvalid[c] && !frame_hold[c] && frame_data[c].size() == 0) frame_offered[c] = cycle;
    if (frame_hold[c]) begin
      if (frame_tvalid[c] !== 1'b1 ||
          {frame_tdata[c], frame_tkeep[c], frame_tuser[c], frame_tlast[c]} !== frame_held[c]) begin
        report_error($sformatf("m_frame%0d beat changed or withdrawn before it was taken", c));
      end
    end
    if (frame_tvalid[c] && frame_tready[c]) begin
      last_progress = cycle;
      if ($isunknown({frame_tdata[c], frame_tkeep[c], frame_tuser[c], frame_tlast[c]})) begin
        report_error($sformatf("m_frame%0d beat with unknown bits", c));
      end
      last_frame_beat = cycle;
      frame_beats[c]++;
      credited_bytes[c] += frame_tkeep[c][1] ? 2 : 1;
      if (frame_data[c].size() == 0) begin
        frame_start[c] = cycle;
        frame_modcod[c] = frame_tuser[c];
        check_switch_gap(c);
      end else if (frame_tuser[c] != frame_modcod[c]) begin
        report_error($sformatf("m_frame%0d_tuser changed from %0d to %0d inside a frame", c, frame_modcod[c], frame_tuser[c]));
      end
      if (!frame_tlast[c] && frame_tkeep[c] != 2'b11) begin
        report_error($sformatf("m_frame%0d_tkeep is %02b on a beat before the last", c, frame_tkeep[c]));
      end
      if (frame_tlast[c] && !(frame_tkeep[c] inside {2'b11, 2'b01})) begin
        report_error($sformatf("m_frame%0d_tkeep is %02b on a last beat", c, frame_tkeep[c]));
      end
      frame_data[c].push_back(frame_tdata[c][7:0]);
      frame_when[c].push_back(cycle);
      if (frame_tkeep[c][1]) begin
        frame_data[c].push_back(frame_tdata[c][15:8]);
        frame_when[c].push_back(cycle);
      end
      if (frame_tlast[c]) begin
        process_frame(c);
        last_frame_setting[c] = frame_modcod[c];
        frame_data[c].delete();
        frame_when[c].delete();
      end else if (frame_data[c].size() > ((frame_bytes(frame_modcod[c]) > 0) ? frame_bytes(frame_modcod[c]) : LONGEST_FRAME)) begin
        report_error($sformatf("m_frame%0d frame at tuser 0x%02x runs past its length without tlast", c, frame_modcod[c]));
        frame_data[c].delete();
        frame_when[c].delete();
      end
    end
    if (!frame_tvalid[c]) idle_cycles[c]++;
    frame_hold[c] = frame_tvalid[c] && !frame_tready[c];
    frame_held[c] = {frame_tdata[c], frame_tkeep[c], frame_tuser[c], frame_tlast[c]};
    frame_ready_step(c);
  endtask

  // A frame at another setting than the one before it opened at a switch, and a switch
  // waits for a cycle in which the output register is empty. The frame opened once a buffer
  // was free, that is once the drain had the last word of the frame two ahead of it, so tvalid
  // was low in some cycle from that frame's first beat on.
  task automatic check_switch_gap(int c);
    idle_at_start[c].push_back(idle_cycles[c]);
    if (idle_at_start[c].size() > 3) void'(idle_at_start[c].pop_front());
    if (last_frame_setting[c] < 0 || frame_tuser[c] == last_frame_setting[c]) return;
    setting_changes[c]++;
    if (idle_at_start[c].size() == 3 && idle_cycles[c] == idle_at_start[c][0]) begin
      report_error($sformatf("carrier %0d: no cycle without tvalid from the first beat of the frame two ahead of the first frame at %s",
                             c, setting_name(frame_tuser[c])));
    end
  endtask

  // ModCod of a frame against the settings written for its carrier. Two frames can be open
  // when a setting is written and a third may be put off, so the fourth must carry it.
  task automatic check_frame_modcod(int c, int modcod);
    int found = -1;
    for (int i = pending_modcod[c].size() - 1; i >= 0; i--) begin
      if (pending_modcod[c][i] == modcod) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      if (modcod != model_modcod_active[c]) switches[c]++;
      model_modcod_active[c] = modcod;
      model_cost_active[c] = pending_cost[c][found];
      for (int i = 0; i <= found; i++) begin
        void'(pending_modcod[c].pop_front());
        void'(pending_cost[c].pop_front());
      end
    end else if (modcod != model_modcod_active[c]) begin
      report_error($sformatf("carrier %0d sent a frame at ModCod %0d, its setting is %0d", c, modcod, model_modcod_active[c]));
    end else if (pending_modcod[c].size() > 0) begin
      frames_pending[c]++;
      if (frames_pending[c] == 4) begin
        report_error($sformatf("carrier %0d sent 4 frames at ModCod %0d after ModCod %0d was written", c, modcod, pending_modcod[c][$]));
      end
    end
  endtask

  // In frames with little padding, a frame opens no earlier than 12 beats before the first beat
  // of the frame ahead of it, and a write reaches the partition well within 20 cycles of its
  // acceptance. So once the frame ahead started 32 cycles after the write, this frame opened
  // after the partition saw it.
  localparam int WATCH_MARGIN = 32;

  task automatic check_modcod_watch(int c, int modcod);
    if (watch_on[c]) begin
      if (modcod == watch_modcod[c]) begin
        $display("carrier %0d: ModCod %0d from frame %0d after its write at cycle %0d", c, modcod, watch_frames[c] + 1, watch_cycle[c]);
        watch_on[c] = 1'b0;
      end else if (previous_frame_start[c] >= watch_cycle[c] + WATCH_MARGIN) begin
        report_error($sformatf("carrier %0d frame %0d after the MODCOD write at cycle %0d carries ModCod %0d, expected %0d (the frame ahead started at cycle %0d)",
                               c, watch_frames[c] + 1, watch_cycle[c], modcod, watch_modcod[c], previous_frame_start[c]));
        watch_on[c] = 1'b0;
      end
      watch_frames[c]++;
    end
    previous_frame_start[c] = frame_when[c][0];
  endtask

  // Scoreboard
  task automatic deliver(int c, int stream, int sequence_number, longint when);
    int key = stream * 65536 + sequence_number;
    Packet packet;
    if (!expected.exists(key)) begin
      report_error($sformatf("carrier %0d delivered stream %0d sequence %0d, which was never accepted or came before",
                             c, stream, sequence_number));
      return;
    end
    packet = expected[key];
    if (!packet.complete) begin
      report_error($sformatf("stream %0d sequence %0d ended on carrier %0d before its last word was accepted", stream, sequence_number, c));
    end
    if (!packet.mask[c]) begin
      report_error($sformatf("stream %0d sequence %0d went to carrier %0d outside its mask %04b", stream, sequence_number, c, packet.mask));
    end
    if (packet.payload.size() != fragment_data[c].size()) begin
      report_error($sformatf("stream %0d sequence %0d has %0d payload bytes on carrier %0d, %0d were sent",
                             stream, sequence_number, fragment_data[c].size(), c, packet.payload.size()));
    end else begin
      for (int i = 0; i < packet.payload.size(); i++) begin
        if (packet.payload[i] !== fragment_data[c][i]) begin
          report_error($sformatf("stream %0d sequence %0d payload byte %0d is %02x, %02x was sent",
                                 stream, sequence_number, i, fragment_data[c][i], packet.payload[i]));
          break;
        end
      end
    end
    if (expected_carrier.exists(key) && expected_carrier[key] != c) begin
      report_error($sformatf("stream %0d sequence %0d went to carrier %0d, the earliest finish from idle is carrier %0d",
                             stream, sequence_number, c, expected_carrier[key]));
    end
    if (window_member.exists(key)) arrival[key] = when;
    if (stall_carrier.exists(key)) stall_carrier[key] = c;
    if (stream == wait_stream) begin
      wait_arrival[sequence_number] = when;
      wait_carrier[sequence_number] = c;
      wait_bytes[sequence_number] = packet.payload.size() + 5;
      wait_accept[sequence_number] = packet.accepted_cycle;
      wait_last_word[sequence_number] = packet.last_word_cycle;
      wait_offered[sequence_number] = frame_offered[c];
    end
    if (sweep_on) begin
      sweep_offered[key] = frame_offered[c];
      sweep_last_word[key] = packet.last_word_cycle;
      sweep_accepted[key] = packet.accepted_cycle;
    end
    expected.delete(key);
    delivered++;
  endtask

  // A continuation that fills its frame ends only when the packet is whole
  task automatic try_complete(int c);
    int key = fragment_stream[c] * 65536 + fragment_sequence[c];
    if (expected.exists(key) && expected[key].complete && expected[key].payload.size() == fragment_data[c].size()) begin
      deliver(c, fragment_stream[c], fragment_sequence[c], fragment_when[c]);
      fragment_done[c] = 1'b1;
    end
  endtask

  task automatic append_fragment(int c, int first, int count);
    for (int i = 0; i < count; i++) begin
      fragment_data[c].push_back(frame_data[c][first + i]);
    end
    if (count > 0) fragment_when[c] = frame_when[c][first + count - 1];
    if (fragment_stream[c] < 32) carrier_bytes[c][fragment_stream[c]] += count;
  endtask

  // One frame: length, baseband header, padding and data field
  task automatic process_frame(int c);
    int modcod = frame_modcod[c];
    int total = frame_data[c].size();
    int capacity;
    int data_length;
    int syncd;
    int position;
    int continuation;
    int stream;
    int sequence_number;
    int length;
    bit more;
    int first_tag;
    int tags;
    logic [71:0] header;

    if (frame_bytes(modcod) == 0) begin
      report_error($sformatf("carrier %0d sent a frame with tuser 0x%02x, which has no frame of its type", c, modcod));
      return;
    end
    if (total != frame_bytes(modcod)) begin
      report_error($sformatf("carrier %0d frame at ModCod %0d has %0d bytes, expected %0d", c, modcod, total, frame_bytes(modcod)));
      fragment_open[c] = 1'b0;
      return;
    end
    check_frame_modcod(c, modcod);
    check_modcod_watch(c, modcod);
    capacity = data_capacity(modcod);

    // Baseband header
    for (int i = 0; i < 9; i++) header[8*(8-i) +: 8] = frame_data[c][i];
    if (frame_data[c][0] !== 8'h60 || frame_data[c][1] !== 8'h00) begin
      report_error($sformatf("carrier %0d MATYPE %02x %02x, expected 60 00", c, frame_data[c][0], frame_data[c][1]));
    end
    if (frame_data[c][2] !== 8'h00 || frame_data[c][3] !== 8'h00) report_error($sformatf("carrier %0d UPL is not 0", c));
    if (frame_data[c][6] !== 8'h00) report_error($sformatf("carrier %0d SYNC is %02x", c, frame_data[c][6]));
    if (frame_data[c][9] !== crc8(header)) begin
      report_error($sformatf("carrier %0d header CRC %02x, expected %02x", c, frame_data[c][9], crc8(header)));
    end
    data_length = {frame_data[c][4], frame_data[c][5]};
    syncd = {frame_data[c][7], frame_data[c][8]};
    if (data_length % 8 != 0 || data_length == 0 || data_length / 8 > capacity) begin
      report_error($sformatf("carrier %0d DFL %0d bits in a frame of %0d data bytes", c, data_length, capacity));
      fragment_open[c] = 1'b0;
      return;
    end
    data_length = data_length / 8;

    // Padding
    for (int i = 10 + data_length; i < total; i++) begin
      if (frame_data[c][i] !== 8'h00) begin
        report_error($sformatf("carrier %0d padding byte %0d of the frame is %02x", c, i, frame_data[c][i]));
        break;
      end
    end

    // Continuation
    position = 0;
    if (fragment_open[c] && frame_tag_modcod[c].size() > 0 && (frame_tag_modcod[c][$] ^ modcod) & NORMAL) begin
      type_continuations[(modcod & NORMAL) ? 1 : 0]++;
    end
    if (fragment_open[c]) begin
      if (syncd == 'hFFFF) begin
        continuation = data_length;
      end else if (syncd % 8 != 0 || syncd / 8 >= data_length) begin
        report_error($sformatf("carrier %0d SYNCD %0d in a data field of %0d bytes", c, syncd, data_length));
        continuation = data_length;
      end else begin
        continuation = syncd / 8;
      end
      if (fragment_done[c] && continuation > 0) begin
        report_error($sformatf("carrier %0d continues stream %0d sequence %0d past its end by %0d bytes",
                               c, fragment_stream[c], fragment_sequence[c], continuation));
      end else begin
        append_fragment(c, 10, continuation);
      end
      position = continuation;
      if (syncd != 'hFFFF) begin
        if (!fragment_done[c]) deliver(c, fragment_stream[c], fragment_sequence[c], fragment_when[c]);
        fragment_open[c] = 1'b0;
      end else if (!fragment_done[c]) begin
        try_complete(c);
      end
    end else if (syncd != 0) begin
      report_error($sformatf("carrier %0d SYNCD 0x%04x with no packet continuing into the frame", c, syncd));
      position = data_length;
    end

    // Packets
    first_tag = tag_log[c].size();
    tags = 0;
    while (position < data_length) begin
      if (position + 6 > capacity) begin
        report_error($sformatf("carrier %0d packet header at data byte %0d, fewer than 6 bytes left", c, position));
      end
      if (position + 5 > data_length) begin
        report_error($sformatf("carrier %0d data field ends inside a packet header", c));
        break;
      end
      if (frame_data[c][10 + position][7:5] != 3'b000) begin
        report_error($sformatf("carrier %0d packet header flags %03b", c, frame_data[c][10 + position][7:5]));
      end
      stream = frame_data[c][10 + position][4:0];
      sequence_number = {frame_data[c][11 + position], frame_data[c][12 + position]};
      more = frame_data[c][13 + position][7];
      length = {frame_data[c][13 + position][6:0], frame_data[c][14 + position]};
      if (length == 0 || position + 5 + length > data_length) begin
        report_error($sformatf("carrier %0d segment of %0d bytes at data byte %0d of %0d", c, length, position, data_length));
        break;
      end
      if (last_sequence[c][stream] >= 0 && sequence_number <= last_sequence[c][stream]) begin
        report_error($sformatf("carrier %0d sent stream %0d sequence %0d after %0d", c, stream, sequence_number, last_sequence[c][stream]));
      end
      last_sequence[c][stream] = sequence_number;
      tag_log[c].push_back({3'b000, stream[4:0], sequence_number[15:0], carrier_frames[c][7:0]});
      tags++;
      carrier_packets[c][stream]++;
      fragment_stream[c] = stream;
      fragment_sequence[c] = sequence_number;
      fragment_data[c].delete();
      fragment_done[c] = 1'b0;
      append_fragment(c, 15 + position, length);
      position += 5 + length;
      if (more) begin
        frames_more[c]++;
        if (position != data_length || data_length != capacity) begin
          report_error($sformatf("carrier %0d more = 1 on a segment that does not fill its frame (stream %0d sequence %0d)",
                                 c, stream, sequence_number));
        end
        fragment_open[c] = 1'b1;
        try_complete(c);
        if (fragment_done[c]) begin
          report_error($sformatf("carrier %0d more = 1 on stream %0d sequence %0d, which ends in the frame", c, stream, sequence_number));
        end
      end else begin
        deliver(c, stream, sequence_number, fragment_when[c]);
      end
    end

    // Tag log
    frame_first_tag[c].push_back(first_tag);
    frame_tag_count[c].push_back(tags);
    frame_tag_modcod[c].push_back(modcod);
    frame_end[c].push_back(cycle);
    frame_fill[c].push_back(data_length);
    if (tags > LOG_SLOTS) carrier_log_lost[c] += tags - LOG_SLOTS;
    carrier_frames[c]++;
  endtask

  // Packet n of a stream arrives no later than its packet n + 64
  task automatic check_window();
    int first;
    int later;
    int misses = 0;
    int pairs = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int n = 0; n + WINDOW < model_sequence[s]; n++) begin
        first = s * 65536 + n;
        later = first + WINDOW;
        if (window_member.exists(first) && window_member.exists(later) && arrival.exists(first) && arrival.exists(later)) begin
          pairs++;
          if (arrival[first] > arrival[later]) begin
            misses++;
            if (misses <= 5) begin
              report_error($sformatf("stream %0d sequence %0d arrived at cycle %0d, after sequence %0d at cycle %0d",
                                     s, n, arrival[first], n + WINDOW, arrival[later]));
            end
          end
        end
      end
    end
    if (pairs > 0) $display("reorder window: %0d packet pairs 64 apart checked, %0d out of order", pairs, misses);
  endtask

  // Progress and cycle watchdog
  task automatic watchdog_step();
    bit busy;
    busy = send_queue.size() > 0 || s_axis_tvalid || expected.num() > 0 || replies.size() > 0;
    if (!busy || watchdog_hold) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      report_error($sformatf("no progress for %0d cycles: %0d beats queued, %0d packets and %0d replies outstanding",
                             STALL_LIMIT, send_queue.size(), expected.num(), replies.size()));
      $display("BENCH FAIL: run %s hung", test_name);
      $error("watchdog");
      $finish;
    end
  endtask

  // Every cycle
  always @(posedge clk) begin
    cycle++;
    check_reset_ports();
    if (rst_n && reset_seen) begin
      ingress_step();
      status_step();
      for (int c = 0; c < CARRIERS; c++) begin
        frame_step(c);
      end
      watchdog_step();
    end
  end

  // The select stage holds one of the last three beats taken before a hold
  function automatic string stall_packet(int key);
    if (key < 0) return "a configuration or dropped packet";
    return $sformatf("stream %0d sequence %0d (sent on carrier %0d)", key / 65536, key % 65536, stall_carrier[key]);
  endfunction

  // The next two frames of a carrier that holds one of those packets
  task automatic report_frames_after(int key, longint start);
    int c;
    int shown = 0;
    if (key < 0 || stall_carrier[key] < 0) return;
    c = stall_carrier[key];
    for (int f = 0; f < frame_end[c].size() && shown < 2; f++) begin
      if (frame_end[c][f] > start) begin
        $display("    carrier %0d frame ending at cycle %0d carried %0d of %0d data bytes",
                 c, frame_end[c][f], frame_fill[c][f], data_capacity(frame_tag_modcod[c][f]));
        shown++;
      end
    end
  endtask

  task automatic report_stalls();
    foreach (stall_starts[i]) begin
      $display("  ingress held for %0d cycles from cycle %0d, behind %s to %s", stall_lengths[i], stall_starts[i],
               stall_packet(stall_keys[i]), stall_packet(stall_last_keys[i]));
      report_frames_after(stall_keys[i], stall_starts[i]);
      if (stall_last_keys[i] >= 0 && stall_keys[i] >= 0 && stall_carrier[stall_last_keys[i]] != stall_carrier[stall_keys[i]]) begin
        report_frames_after(stall_last_keys[i], stall_starts[i]);
      end
    end
  endtask

  // Stimulus
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic queue_beat(logic [31:0] data, logic [3:0] keep, logic [5:0] user, logic last, bit measured, int gap);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.user = user;
    beat.last = last;
    beat.measured = measured;
    beat.gap = gap;
    send_queue.push_back(beat);
  endtask

  task automatic queue_config(bit [31:0] commands[$], int gap = 0, bit measured = 1'b0);
    for (int i = 0; i < commands.size(); i++) begin
      queue_beat(commands[i], 4'hF, 6'b100000, i == commands.size() - 1, measured, (i == 0) ? gap : 0);
    end
  endtask

  // Last-beat keep with the same highest lane but a hole below it
  function automatic logic [3:0] holey_keep(int lanes);
    case (lanes)
      1: return 4'b0000;
      2: return 4'b0010;
      3: return chance(50) ? 4'b0101 : 4'b0100;
      default: return chance(50) ? 4'b1011 : 4'b1000;
    endcase
  endfunction

  task automatic queue_packet(int stream, int length, int gap = 0, int options = 0);
    int beats = (length + 3) / 4;
    int lanes;
    logic [3:0] keep;
    logic [5:0] user;
    bit last;
    int beat_gap;
    for (int b = 0; b < beats; b++) begin
      last = (b == beats - 1);
      lanes = last ? length - 4 * b : 4;
      keep = (lanes == 4) ? 4'hF : ((4'h1 << lanes) - 4'h1);
      if ((options & OPTION_HOLES) && chance(30)) begin
        keep = last ? holey_keep(lanes) : 4'(random32() % 15);
      end
      user = {1'b0, stream[4:0]};
      if (b > 0 && (options & OPTION_USER_NOISE)) user = 6'(random32());
      beat_gap = (b == 0) ? gap : 0;
      if (b > 0 && (options & OPTION_INNER_GAPS) && chance(15)) beat_gap = random_range(1, 3);
      queue_beat(random32(), keep, user, last, (options & OPTION_MEASURED) != 0, beat_gap);
    end
  endtask

  task automatic wait_sent(int limit = 200000);
    longint start = cycle;
    while (send_queue.size() > 0 || s_axis_tvalid || send_idle > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error("ingress queue did not empty");
        return;
      end
    end
  endtask

  task automatic wait_replies(int limit = 20000);
    longint start = cycle;
    while (replies.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("%0d status replies never came", replies.size()));
        replies.delete();
        return;
      end
    end
  endtask

  // Every packet delivered, every reply back and the drain quiet
  task automatic wait_settled(int limit = 60000);
    longint start = cycle;
    Packet packet;
    int shown = 0;
    wait_sent(limit);
    while (expected.num() > 0 || replies.size() > 0 || cycle - last_frame_beat < 64) begin
      @(posedge clk);
      if (cycle - start > limit || (expected.num() > 0 && cycle - last_frame_beat > 3000)) begin
        report_error($sformatf("%0d packets were never delivered", expected.num()));
        foreach (expected[key]) begin
          packet = expected[key];
          $display("  missing: stream %0d sequence %0d, %0d bytes, accepted at cycle %0d",
                   packet.stream, packet.sequence_number, packet.payload.size(), packet.accepted_cycle);
          shown++;
          if (shown == 10) break;
        end
        expected.delete();
        replies.delete();
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Read-back of every counter and setting, once the block is empty
  task automatic audit();
    bit [31:0] commands[$];
    wait_settled();
    settled = 1'b1;
    commands.push_back(command_read(ADDRESS_ID));
    commands.push_back(command_read(ADDRESS_STREAMS));
    commands.push_back(command_read(ADDRESS_DROPPED));
    commands.push_back(command_read(ADDRESS_KEEP_ERRORS));
    commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_read(address_modcod(c)));
      commands.push_back(command_read(address_cost(c)));
      commands.push_back(command_read(address_skew(c)));
      commands.push_back(command_read(address_finish(c)));
      commands.push_back(command_read(address_outstanding(c)));
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      commands.push_back(command_read(address_mask(s)));
      commands.push_back(command_read(address_sequence(s)));
      commands.push_back(command_read(address_packets(s)));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        commands.push_back(command_read(address_carrier(c, s)));
        commands.push_back(command_read(address_carrier(c, 'h40 + s)));
      end
      commands.push_back(command_read(address_carrier(c, CARRIER_FRAMES)));
      commands.push_back(command_read(address_carrier(c, CARRIER_LOG_LOST)));
      for (int f = 0; f < 4; f++) begin
        commands.push_back(command_read(address_carrier(c, CARRIER_FRAME_A + 2 * f)));
        commands.push_back(command_read(address_carrier(c, CARRIER_FRAME_B + 2 * f)));
      end
    end
    queue_config(commands);
    wait_sent();
    settled = 1'b0;
    wait_replies();
  endtask

  // Carrier settings and stream masks in one configuration packet
  int          plan_modcod [CARRIERS];
  int          plan_cost [CARRIERS];
  int          plan_skew [CARRIERS];
  bit [3:0]    plan_mask [32];

  task automatic plan_defaults();
    for (int c = 0; c < CARRIERS; c++) begin
      plan_modcod[c] = 7;
      plan_cost[c] = 'h80;
      plan_skew[c] = 'hFFFF;
      ready_mode[c] = READY_ALWAYS;
    end
    for (int s = 0; s < 32; s++) plan_mask[s] = 4'hF;
  endtask

  task automatic send_plan();
    bit [31:0] commands[$];
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), plan_cost[c]));
      commands.push_back(command_write(address_modcod(c), plan_modcod[c]));
      commands.push_back(command_write(address_skew(c), plan_skew[c]));
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      commands.push_back(command_write(address_mask(s), plan_mask[s]));
    end
    queue_config(commands);
    wait_sent();
  endtask

  // Full-rate modulators, at 2 cycles a word and a skew bound of two frame times
  task automatic plan_full_rate(int m0, int m1, int m2, int m3);
    plan_modcod[0] = m0;
    plan_modcod[1] = m1;
    plan_modcod[2] = m2;
    plan_modcod[3] = m3;
    for (int c = 0; c < CARRIERS; c++) begin
      plan_cost[c] = cost_for_rate(2.0);
      plan_skew[c] = skew_for_rate(plan_modcod[c], 2.0);
      ready_mode[c] = READY_ALWAYS;
    end
  endtask

  // Skew bounds short enough for the receiver's window, at the cost of throttling
  task automatic plan_window_skews();
    for (int c = 0; c < CARRIERS; c++) plan_skew[c] = WINDOW_SKEW;
  endtask

  // Reset in mid-cycle, held for some cycles
  task automatic apply_reset(int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    bench_reset();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    model_reset();
    receiver_reset();
    for (int c = 0; c < CARRIERS; c++) begin
      ready_mode[c] = READY_ALWAYS;
      ready_percent[c] = 100;
      ready_accumulator[c] = 0;
      ready_modcod[c] = 7;
      frame_beats[c] = 0;
      credited_bytes[c] = 0;
    end
    for (int m = 0; m < 2 * NORMAL; m++) modcod_rate[m] = 65536;
    #1;
    // From a random start the synchronizer's output may already be low, and
    // registers modelled with an asynchronous reset then see no falling edge.
    // The first reset is therefore taken in test mode, where rst_n reaches
    // every register directly, and test mode ends while rst_n is still low.
    test_mode = 1'b1;
    fork
      begin
        @(negedge rst_n);
        #(period_ns * 0.1);
        test_mode = 1'b0;
      end
    join_none
    apply_reset(5);
    wait_cycles(4);
  endtask

  // CRC-8 against fixed headers and the model's vectors
  task automatic check_crc_vectors();
    logic [95:0] vectors [0:511];
    int count = 0;
    if (crc8(72'h60_00_00_00_2D_70_00_00_00) != 8'hDA) report_error("bench CRC-8 fails the header 60 00 00 00 2D 70 00 00 00");
    if (crc8(72'h60_00_00_00_2D_70_00_04_B8) != 8'hC6) report_error("bench CRC-8 fails the header 60 00 00 00 2D 70 00 04 B8");
    if (crc8(72'h60_00_00_00_0B_D0_00_00_00) != 8'h05) report_error("bench CRC-8 fails the header 60 00 00 00 0B D0 00 00 00");
    if (crc8(72'hFF_FF_FF_FF_FF_FF_FF_FF_FF) != 8'h2D) report_error("bench CRC-8 fails the all-ones header");
    for (int i = 0; i < 512; i++) vectors[i] = '1;
    $readmemh("tests/cases/crc8.hex", vectors);
    for (int i = 0; i < 512 && vectors[i] !== '1; i++) begin
      count++;
      if (crc8(vectors[i][79:8]) != vectors[i][7:0]) begin
        report_error($sformatf("bench CRC-8 gives %02x for %018x, the model %02x", crc8(vectors[i][79:8]), vectors[i][79:8], vectors[i][7:0]));
      end
    end
    if (count == 0) report_error("tests/cases/crc8.hex is missing or holds no vector");
    $display("CRC-8 vectors checked: %0d", count);
  endtask

  // The model's configuration packet, run right after reset
  task automatic run_model_commands();
    logic [63:0] commands_file [0:1023];
    logic [15:0] replies_file [0:8191];
    bit [31:0] commands[$];
    int count = 0;
    for (int i = 0; i < 1024; i++) commands_file[i] = '1;
    for (int i = 0; i < 8192; i++) replies_file[i] = '1;
    $readmemh("tests/cases/config_commands.hex", commands_file);
    $readmemh("tests/cases/config_replies.hex", replies_file);

    // The model's vectors hold the short-frame variant 0x42 in the reply to ID, and the
    // derivative reads 0x4E
    for (int i = 0; i + 6 <= 8192 && replies_file[i] !== '1; i += 6) begin
      if (replies_file[i][7:0] == 8'h80 && replies_file[i + 1][7:0] == 8'h00) replies_file[i + 3] = 16'h004E;
    end

    for (int i = 0; i < 1024 && commands_file[i] !== '1; i++) commands.push_back(commands_file[i][31:0]);
    if (commands.size() == 0) begin
      report_error("tests/cases/config_commands.hex is missing or holds no command");
      return;
    end
    settled = 1'b1;
    captured.delete();
    capture_replies = 1'b1;
    queue_config(commands);
    wait_sent();
    settled = 1'b0;
    wait_replies();
    capture_replies = 1'b0;
    for (int i = 0; i < 8192 && replies_file[i] !== '1; i++) count++;
    if (captured.size() != count) report_error($sformatf("%0d reply bytes came, the model has %0d", captured.size(), count));
    for (int i = 0; i + 6 <= count && i + 6 <= captured.size(); i += 6) begin
      for (int k = 0; k < 6; k++) begin
        if (captured[i + k] !== replies_file[i + k][7:0]) begin
          report_error($sformatf("reply %0d is %02x %02x %02x %02x %02x %02x, the model's %02x %02x %02x %02x %02x %02x", i / 6,
                                 captured[i], captured[i + 1], captured[i + 2], captured[i + 3], captured[i + 4], captured[i + 5],
                                 replies_file[i][7:0], replies_file[i + 1][7:0], replies_file[i + 2][7:0],
                                 replies_file[i + 3][7:0], replies_file[i + 4][7:0], replies_file[i + 5][7:0]));
          break;
        end
      end
    end
    $display("model commands: %0d, reply bytes: %0d", commands.size(), count);
  endtask

  function automatic int random_stream();
    return random_range(0, NUM_STREAMS - 1);
  endfunction

  // In the bad-input run the lower half of the streams is mapped and the upper half is not
  localparam int MAPPED_STREAMS = NUM_STREAMS / 2;

  function automatic int mapped_stream();
    return random_range(0, MAPPED_STREAMS - 1);
  endfunction

  // A stream that drops: unmapped, or beyond NUM_STREAMS where there is room for one
  function automatic int dropped_stream();
    if (NUM_STREAMS < 32 && chance(50)) return random_range(NUM_STREAMS, 31);
    return random_range(MAPPED_STREAMS, NUM_STREAMS - 1);
  endfunction

  // Packet sizes of a mixed gateway load
  function automatic int mixed_length();
    int pick = random_range(0, 99);
    if (pick < 5) return random_range(5, 39);
    if (pick < 35) return random_range(40, 100);
    if (pick < 60) return random_range(101, 400);
    if (pick < 85) return random_range(401, 1000);
    return random_range(1001, 1500);
  endfunction

  // 1. Sustained workload
  task automatic test_workload();
    int lengths[$];
    int streams[$];
    real weight [CARRIERS];
    real rate [CARRIERS];
    real offered;
    real needed;
    real supplied;
    longint words = 0;
    longint bytes = 0;
    int frames;
    int smallest;
    real ratio;
    int stream;
    int length;

    start_run();
    plan_defaults();
    plan_modcod[0] = 13;
    plan_modcod[1] = 7;
    plan_modcod[2] = 10;
    plan_modcod[3] = 4;
    weight[0] = 0.34;
    weight[1] = 0.28;
    weight[2] = 0.22;
    weight[3] = 0.16;

    // Packet mix
    while (words < 14000) begin
      lengths.push_back(mixed_length());
      streams.push_back(random_stream());
      words += (lengths[$] + 3) / 4;
      bytes += lengths[$];
    end

    // Drain rates from the mix, 12% above what it needs
    smallest = 1779;
    for (int c = 0; c < CARRIERS; c++) begin
      if (data_capacity(plan_modcod[c]) < smallest) smallest = data_capacity(plan_modcod[c]);
    end
    frames = int'((bytes + 5 * lengths.size()) / smallest) + 1;
    offered = real'(bytes) / real'(words);
    needed = real'(bytes + 5 * lengths.size() + 15 * frames) / real'(words);
    supplied = 0.0;
    for (int c = 0; c < CARRIERS; c++) begin
      rate[c] = 1.12 * needed * weight[c];
      ready_mode[c] = READY_RATE;
      ready_rate[c] = int'(rate[c] / 2.0 * 65536.0);
      rate[c] = real'(ready_rate[c]) * 2.0 / 65536.0;
      supplied += rate[c];
      plan_cost[c] = cost_for_rate(rate[c]);
      plan_skew[c] = skew_for_rate(plan_modcod[c], rate[c]);
      $display("carrier %0d: ModCod %0d, %0.3f bytes a cycle, cost %0d, skew %0d", c, plan_modcod[c], rate[c], plan_cost[c], plan_skew[c]);
    end
    $display("workload: %0d packets, %0d words, %0.3f payload and %0.3f total bytes a cycle offered, %0.3f drained (%0.1f%% above)",
             lengths.size(), words, offered, needed, supplied, 100.0 * (supplied / needed - 1.0));
    if (supplied < 1.1 * needed) report_error("workload drain rates cover the offered bytes by less than 10%");
    send_plan();

    // Warm-up, while every carrier takes its first setting
    for (int i = 0; i < 8; i++) begin
      // Each value is drawn in its own statement, since simulators evaluate arguments in different orders
      length = mixed_length();
      stream = random_stream();
      queue_packet(stream, length);
    end

    // Measured window
    measured_valid = 0;
    measured_accepted = 0;
    for (int i = 0; i < lengths.size(); i++) begin
      queue_packet(streams[i], lengths[i], 0, OPTION_MEASURED);
      if (i % 150 == 149) begin
        bit [31:0] commands[$];
        commands.push_back(command_read(address_sequence(streams[i])));
        commands.push_back(command_read(address_packets(streams[i])));
        queue_config(commands, 0, 1'b1);
      end
    end
    wait_sent();
    ratio = real'(measured_accepted) / real'(measured_valid);
    $display("FIGURE ingress_words_per_cycle_short %0.4f", ratio);
    $display("workload: %0d words accepted in %0d cycles with tvalid high", measured_accepted, measured_valid);
    if (measured_accepted < measured_valid) report_error("ingress took fewer than one word per cycle in the workload");
    audit();
    report_stalls();
  endtask

  // 2. Random tready on every output port
  task automatic test_random_ready();
    int percent [CARRIERS];
    real rate;
    bit [31:0] commands[$];
    int stream;
    int length;
    int gap;
    start_run();
    plan_defaults();
    plan_modcod[0] = 6;
    plan_modcod[1] = 15;
    plan_modcod[2] = 21;
    plan_modcod[3] = 25;
    percent[0] = 90;
    percent[1] = 60;
    percent[2] = 75;
    percent[3] = 45;
    for (int c = 0; c < CARRIERS; c++) begin
      rate = 2.0 * percent[c] / 100.0;
      ready_mode[c] = READY_RANDOM;
      ready_percent[c] = percent[c];
      plan_cost[c] = cost_for_rate(rate);
      plan_skew[c] = skew_for_rate(plan_modcod[c], rate);
    end
    status_ready_percent = 50;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      case (s % 4)
        0: plan_mask[s] = 4'hF;
        1: plan_mask[s] = 4'h3;
        2: plan_mask[s] = 4'hC;
        default: plan_mask[s] = 4'h1 << ((s / 4) % 4);
      endcase
    end
    send_plan();
    for (int i = 0; i < 360; i++) begin
      gap = chance(30) ? random_range(1, 5) : 0;
      length = chance(60) ? random_range(1, 64) : random_range(65, 400);
      stream = random_stream();
      queue_packet(stream, length, gap, OPTION_USER_NOISE | OPTION_INNER_GAPS);
      if (i % 25 == 24) begin
        commands.delete();
        commands.push_back(command_read(ADDRESS_DROPPED));
        commands.push_back(command_read(address_sequence(random_stream())));
        commands.push_back(command_read(address_packets(random_stream())));
        commands.push_back(command_read(address_finish(random_range(0, 3))));
        commands.push_back(command_read(address_carrier(random_range(0, 3), CARRIER_FRAMES)));
        queue_config(commands, random_range(0, 2));
      end
    end
    audit();
  endtask

  // 3. Back-to-back one-word packets, and masks written just ahead of a packet
  task automatic test_back_to_back();
    bit [31:0] commands[$];
    bit [3:0] masks[$] = '{4'h2, 4'h0, 4'h8, 4'h1, 4'h0, 4'hC, 4'h4, 4'h0, 4'hF, 4'h2};
    int stream;
    int length;
    start_run();
    plan_defaults();
    plan_full_rate(7, 7, 7, 7);
    plan_window_skews();
    plan_mask[5] = 4'h0;
    plan_mask[6] = 4'h1;
    send_plan();
    window_on = 1'b1;

    // One stream, one word a packet
    for (int i = 0; i < 300; i++) queue_packet(0, random_range(1, 4));

    // Mask write, then at once a packet of that stream
    foreach (masks[i]) begin
      commands.delete();
      commands.push_back(command_write(address_mask(5), masks[i]));
      queue_config(commands);
      queue_packet(5, random_range(1, 4));
      commands.delete();
      commands.push_back(command_read(address_sequence(5)));
      commands.push_back(command_read(address_packets(5)));
      commands.push_back(command_read(ADDRESS_DROPPED));
      queue_config(commands);
      commands.delete();
      commands.push_back(command_write(address_mask(6), masks[(i + 3) % masks.size()]));
      commands.push_back(command_read(address_mask(6)));
      queue_config(commands);
      queue_packet(6, random_range(1, 8));
      queue_packet(6, random_range(1, 4));
      for (int k = 0; k < 8; k++) begin
        length = random_range(1, 4);
        stream = random_range(0, 1);
        queue_packet(stream, length);
      end
    end

    // From idle every F is zero, so back-to-back packets take the carriers of their mask in order
    expect_carriers(1, 4'hF);
    expect_carriers(2, 4'hA);
    expect_carriers(3, 4'h6);
    expect_carriers(4, 4'h8);

    // Two streams alternating
    for (int i = 0; i < 300; i++) queue_packet(i % 2, random_range(1, 4));
    wait_settled();
    case_reorder_wait();
    audit();

    // Sign-off takes twelve runs at most, so the burst sweep's short form runs here, on the
    // settled block, and only its full form has a run of its own
    burst_sweep("short");
  endtask

  task automatic expect_carriers(int stream, bit [3:0] mask);
    bit [31:0] commands[$];
    int next = 0;
    commands.push_back(command_write(address_mask(stream), mask));
    queue_config(commands);
    wait_settled();
    for (int c = 0; c < CARRIERS; c++) begin
      if (mask[c]) begin
        expected_carrier[stream * 65536 + model_sequence[stream] + next] = c;
        queue_packet(stream, random_range(1, 4));
        next++;
      end
    end
    wait_settled();
  endtask

  // 4. Settings changed under full load
  task automatic test_config_change();
    bit [31:0] commands[$];
    real fraction;
    int words = 0;
    int step = 0;
    start_run();
    plan_defaults();
    plan_modcod[0] = 13;
    plan_modcod[1] = 7;
    plan_modcod[2] = 10;
    plan_modcod[3] = 14;

    // Modulators follow the ModCod of the frame they send
    for (int m = 1; m < 2 * NORMAL; m++) begin
      fraction = spectral_efficiency(m) / 2.5;
      if (fraction > 1.0) fraction = 1.0;
      modcod_rate[m] = int'(fraction * 65536.0);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      ready_mode[c] = READY_BY_MODCOD;
      plan_cost[c] = cost_for_rate(modcod_rate[plan_modcod[c]] * 2.0 / 65536.0);
    end
    plan_window_skews();
    plan_mask[1] = 4'h3;
    plan_mask[2] = 4'hC;
    send_plan();
    window_on = 1'b1;

    // Three streams, so that each has packets 64 apart
    while (words < 16000) begin
      int length = chance(75) ? random_range(8, 200) : random_range(201, 900);
      queue_packet(random_range(0, 2), length);
      words += (length + 3) / 4;
      commands.delete();
      if (step == 0 && words > 2000) begin
        // carrier 1 fades from 3/4 to 1/2
        commands.push_back(command_write(address_cost(1), cost_for_rate(modcod_rate[4] * 2.0 / 65536.0)));
        commands.push_back(command_write(address_modcod(1), 4));
        commands.push_back(command_read(address_modcod(1)));
        commands.push_back(command_read(address_cost(1)));
        step++;
      end else if (step == 1 && words > 5000) begin
        commands.push_back(command_write(address_mask(1), 4'h5));
        commands.push_back(command_write(address_mask(2), 4'hE));
        commands.push_back(command_read(address_mask(2)));
        step++;
      end else if (step == 2 && words > 7500) begin
        commands.push_back(command_write(address_skew(0), WINDOW_SKEW * 3 / 4));
        commands.push_back(command_write(address_skew(3), WINDOW_SKEW / 2));
        commands.push_back(command_read(address_skew(0)));
        step++;
      end else if (step == 3 && words > 9000) begin
        // two settings back to back, of which the later one must take effect
        commands.push_back(command_write(address_skew(2), WINDOW_SKEW - 8));
        commands.push_back(command_write(address_cost(2), cost_for_rate(modcod_rate[5] * 2.0 / 65536.0)));
        commands.push_back(command_write(address_modcod(2), 5));
        commands.push_back(command_write(address_cost(2), cost_for_rate(modcod_rate[8] * 2.0 / 65536.0)));
        commands.push_back(command_write(address_modcod(2), 8));
        step++;
      end else if (step == 4 && words > 12000) begin
        commands.push_back(command_write(address_cost(1), cost_for_rate(modcod_rate[9] * 2.0 / 65536.0)));
        commands.push_back(command_write(address_modcod(1), 9));
        commands.push_back(command_write(address_skew(3), WINDOW_SKEW));
        step++;
      end
      if (commands.size() > 0) queue_config(commands);
    end
    audit();
    for (int c = 0; c < CARRIERS; c++) begin
      $display("carrier %0d: %0d ModCod switches, now at ModCod %0d", c, switches[c], model_modcod_active[c]);
    end
    if (switches[1] < 2 || switches[2] < 2) report_error("carriers 1 and 2 did not take every ModCod written under load");
    case_two_writes();
    case_four_switches();
    case_double_switch();
    audit();
  endtask

  // 5. Two active carriers at full ingress rate
  task automatic test_two_carriers();
    int words = 0;
    int length;
    longint start;
    longint beats [2];
    real share;
    start_run();
    plan_defaults();
    plan_full_rate(7, 10, 4, 13);
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = 4'h1 + (s % 3);
    plan_mask[0] = 4'h3;
    send_plan();
    while (words < 10000) begin
      length = random_range(40, 1500);
      queue_packet(random_stream(), length);
      words += (length + 3) / 4;
    end

    // Drain busy while ingress is backed up
    wait_cycles(400);
    start = cycle;
    beats[0] = frame_beats[0];
    beats[1] = frame_beats[1];
    while (send_queue.size() > 200) @(posedge clk);
    for (int c = 0; c < 2; c++) begin
      share = real'(frame_beats[c] - beats[c]) / real'(cycle - start);
      $display("carrier %0d busy %0.3f of %0d cycles", c, share, cycle - start);
      if (share < 0.9) report_error($sformatf("carrier %0d drained only %0.3f of the cycles with ingress backed up", c, share));
    end
    audit();
    for (int c = 2; c < CARRIERS; c++) begin
      if (frame_beats[c] != 0) report_error($sformatf("carrier %0d sent %0d beats with no stream mapped to it", c, frame_beats[c]));
    end
    case_write_under_load();
    audit();
  endtask

  // 6. Sparse short packets closing padded frames
  task automatic test_sparse();
    int pick;
    int stream;
    int length;
    int gap;
    start_run();
    plan_defaults();
    plan_full_rate(1, 22, 2, 27);
    plan_window_skews();
    plan_mask[1] = 4'h3;
    plan_mask[2] = 4'h9;
    send_plan();
    window_on = 1'b1;

    // Three streams, so that each has packets 64 apart
    for (int i = 0; i < 260; i++) begin
      pick = random_range(0, 99);
      gap = (pick < 70) ? random_range(5, 40) : ((pick < 88) ? random_range(100, 400) : 0);
      length = random_range(1, 24);
      stream = random_range(0, 2);
      queue_packet(stream, length, gap);
    end
    audit();
    case_idle_charges();
    case_four_closes();
    case_late_charge();
    case_close_at_crossing();
    audit();
  endtask

  // Read back tag log entries and the frame table of one carrier
  task automatic read_tag_log(int c, int first_slot, int slots);
    bit [31:0] commands[$];
    settled = 1'b1;
    commands.push_back(command_read(address_carrier(c, CARRIER_FRAMES)));
    commands.push_back(command_read(address_carrier(c, CARRIER_LOG_LOST)));
    for (int f = 0; f < 4; f++) begin
      commands.push_back(command_read(address_carrier(c, CARRIER_FRAME_A + 2 * f)));
      commands.push_back(command_read(address_carrier(c, CARRIER_FRAME_B + 2 * f)));
    end
    for (int k = 0; k < slots; k++) begin
      commands.push_back(command_read(address_carrier(c, CARRIER_LOG + 2 * ((first_slot + k) % LOG_SLOTS))));
      commands.push_back(command_read(address_carrier(c, CARRIER_LOG + 2 * ((first_slot + k) % LOG_SLOTS) + 1)));
    end
    queue_config(commands);
    wait_sent();
    settled = 1'b0;
    wait_replies();
  endtask

  // 7. Tag log after frames of one-byte packets and of long packets
  task automatic test_taglog();
    int most;
    int tags;
    start_run();
    plan_defaults();
    plan_full_rate(27, 19, 7, 7);
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = (s < 4) ? 4'h1 : 4'h2;
    send_plan();

    // One-byte packets, about 294 tags a frame
    for (int i = 0; i < 720; i++) queue_packet(i % 4, 1);
    wait_settled();
    most = 0;
    for (int f = 0; f < frame_tag_count[0].size(); f++) begin
      if (frame_tag_count[0][f] > most) most = frame_tag_count[0][f];
    end
    $display("carrier 0: %0d frames, up to %0d tags a frame", carrier_frames[0], most);
    if (most <= LOG_SLOTS) report_error("no frame held more than 128 tags");
    read_tag_log(0, 0, LOG_SLOTS);

    // Long packets, a few tags a frame
    for (int i = 0; i < 10; i++) queue_packet(i % 4, random_range(300, 1400));
    for (int i = 0; i < 8; i++) queue_packet(4 + i % 2, random_range(200, 1400));
    wait_settled();
    tags = tag_log[0].size();
    read_tag_log(0, tags - 16, 16);
    tags = tag_log[1].size();
    read_tag_log(1, 0, tags);
    audit();
  endtask

  // Keep errors, once per packet
  task automatic queue_keep_packet(logic [5:0] user, logic [3:0] keeps[$], int gaps[$]);
    foreach (keeps[b]) queue_beat({4{8'(b + 1)}}, keeps[b], user, b == keeps.size() - 1, 1'b0, gaps[b]);
  endtask

  // Counts at the start of a case, in the model and as read
  int unsigned keep_case_model;
  int unsigned keep_case_read;

  task automatic start_keep_case();
    int addresses[$] = '{ADDRESS_KEEP_ERRORS};
    probe_reads(addresses);
    keep_case_model = model_keep_errors;
    keep_case_read = (probe_value.size() == 1) ? probe_value[0] : 0;
  endtask

  // Ingress must not be held while a case's beats go in, because a held beat would fill the idle
  // cycles that the case leaves at the select stage. Each case also judges the rise of its own
  // read, because the scoreboard carries an earlier miscount into every later read.
  task automatic finish_keep_case(string what, int packets);
    bit [31:0] commands[$];
    int addresses[$] = '{ADDRESS_KEEP_ERRORS};
    int held = 0;
    int unsigned rise;
    while (send_queue.size() > 0 || s_axis_tvalid || send_idle > 0) begin
      @(posedge clk);
      if (!s_axis_tready) held++;
    end
    if (held > 0) report_error($sformatf("keep errors, %s: ingress held for %0d cycles", what, held));
    if (model_keep_errors - keep_case_model != packets) begin
      report_error($sformatf("keep errors, %s: the model counted %0d packets, the case has %0d",
                             what, model_keep_errors - keep_case_model, packets));
    end

    commands.push_back(command_read(ADDRESS_KEEP_ERRORS));
    commands.push_back(command_read(ADDRESS_DROPPED));
    commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
    queue_config(commands);
    wait_sent();
    probe_reads(addresses);
    if (probe_value.size() != 1) return;
    rise = probe_value[0] - keep_case_read;
    $display("keep errors, %s: KEEP_ERRORS rose by %0d to %0d", what, rise, probe_value[0]);
    if (rise != packets) report_error($sformatf("keep errors, %s: KEEP_ERRORS rose by %0d, expected %0d", what, rise, packets));
    keep_case_model = model_keep_errors;
    keep_case_read = probe_value[0];
  endtask

  task automatic case_keep_errors();
    logic [5:0] data_user = 6'(3);
    logic [5:0] dropped_user = 6'(MAPPED_STREAMS + 1);
    logic [5:0] config_user = 6'b100000;
    logic [3:0] keeps[$];
    int gaps[$];

    start_keep_case();

    keeps = '{4'b0111, 4'b1110, 4'b1111, 4'b0011};
    gaps = '{0, 1, 0, 0};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("bad first beat, one idle cycle, bad beat", 1);

    keeps = '{4'b0111, 4'b0000, 4'b0101};
    gaps = '{0, 0, 0};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("bad beats back to back", 1);

    keeps = '{4'b1110, 4'b0111, 4'b1111, 4'b0011};
    gaps = '{0, 2, 0, 0};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("two idle cycles", 1);

    keeps = '{4'b0000, 4'b1110, 4'b0101};
    gaps = '{0, 5, 3};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("five and three idle cycles, three bad beats", 1);

    keeps = '{4'b1111, 4'b0111, 4'b1110, 4'b1111, 4'b0001};
    gaps = '{0, 0, 1, 0, 0};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b1111, 4'b0111, 4'b1011};
    gaps = '{0, 0, 1};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("first bad beat after the first beat", 2);

    keeps = '{4'b0101};
    gaps = '{0};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b0000};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b1011};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b0111, 4'b0111, 4'b0011};
    gaps = '{0, 1, 0};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("one-beat bad packets back to back", 4);

    keeps = '{4'b0101};
    gaps = '{0};
    queue_keep_packet(data_user, keeps, gaps);
    gaps = '{1};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b0111, 4'b0011};
    gaps = '{2, 0};
    queue_keep_packet(data_user, keeps, gaps);
    keeps = '{4'b1111, 4'b0111, 4'b0011};
    gaps = '{1, 0, 0};
    queue_keep_packet(data_user, keeps, gaps);
    finish_keep_case("bad packets with idle cycles between them", 4);

    // Reads inside the packet see the count of its first bad beat
    queue_beat(command_read(ADDRESS_ID), 4'b0111, config_user, 1'b0, 1'b0, 0);
    queue_beat(command_read(ADDRESS_KEEP_ERRORS), 4'b1111, config_user, 1'b0, 1'b0, 1);
    queue_beat(command_read(ADDRESS_ID), 4'b1110, config_user, 1'b0, 1'b0, 1);
    queue_beat(command_read(ADDRESS_KEEP_ERRORS), 4'b1111, config_user, 1'b1, 1'b0, 2);
    finish_keep_case("configuration packet", 1);

    keeps = '{4'b0111, 4'b1110, 4'b1111, 4'b0011};
    gaps = '{0, 1, 0, 0};
    queue_keep_packet(dropped_user, keeps, gaps);
    keeps = '{4'b1111, 4'b0000, 4'b0101};
    gaps = '{0, 0, 2};
    queue_keep_packet(dropped_user, keeps, gaps);
    finish_keep_case("dropped packets", 2);
  endtask

  // 8. Bad inputs
  task automatic test_bad_inputs();
    bit [31:0] commands[$];
    int pick;
    int stream;
    int length;
    int carrier;
    int modcod;
    int unsigned address;
    int unsigned data;
    start_run();
    run_model_commands();
    plan_defaults();
    plan_full_rate(12, 18, 20, 24);
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = (s < MAPPED_STREAMS) ? 4'h1 + (s % 15) : 4'h0;
    send_plan();
    case_keep_errors();

    for (int i = 0; i < 300; i++) begin
      pick = random_range(0, 99);
      if (pick < 45) begin
        length = random_range(1, 200);
        stream = mapped_stream();
        queue_packet(stream, length, 0, OPTION_HOLES | OPTION_USER_NOISE);
      end else if (pick < 70) begin
        length = random_range(1, 200);
        stream = dropped_stream();
        queue_packet(stream, length, 0, OPTION_HOLES);
      end else if (pick < 80) begin
        // dropped one-word packets back to back
        for (int k = 0; k < 12; k++) begin
          length = random_range(1, 4);
          stream = chance(50) ? dropped_stream() : mapped_stream();
          queue_packet(stream, length);
        end
      end else begin
        commands.delete();
        case (random_range(0, 8))
          0: begin
            address = random32();
            data = random32();
            commands.push_back({2'b11, 14'(address), 16'(data)});
          end
          1: begin
            address = random32();
            data = random32();
            commands.push_back({2'b00, 14'(address), 16'(data)});
          end
          2: commands.push_back(command_write(ADDRESS_ID, 'h1234));
          3: commands.push_back(command_write(address_finish(random_range(0, 3)), 5));
          4: commands.push_back(command_write(address_carrier(random_range(0, 3), CARRIER_FRAMES), 1));
          5: begin
            commands.push_back(command_write(address_modcod(random_range(0, 3)), 0));
            commands.push_back(command_write(address_modcod(random_range(0, 3)), 11));
            commands.push_back(command_write(address_modcod(random_range(0, 3)), 17));
            commands.push_back(command_write(address_modcod(random_range(0, 3)), 23));
            modcod = random_range(28, 31);
            carrier = random_range(0, 3);
            commands.push_back(command_write(address_modcod(carrier), modcod));
          end
          6: begin
            commands.push_back(command_write('h0005, 1));
            commands.push_back(command_write(address_mask(NUM_STREAMS + random_range(0, 32 - NUM_STREAMS)), 4'hF));
            commands.push_back(command_write('h2000 + random_range(0, 'h1FFF), 1));
            commands.push_back(command_write(address_sequence(random_range(0, NUM_STREAMS - 1)), 9));
            commands.push_back(command_write(address_outstanding(random_range(0, 3)), 9));
          end
          7: begin
            commands.push_back(command_read('h0005));
            commands.push_back(command_read('h000F));
            commands.push_back(command_read('h0020));
            commands.push_back(command_read('h0034));
            commands.push_back(command_read(address_mask(NUM_STREAMS)));
            commands.push_back(command_read(address_sequence(31)));
            commands.push_back(command_read(address_packets(NUM_STREAMS)));
            commands.push_back(command_read('h0400));
            commands.push_back(command_read('h2000 + random_range(0, 'h1FFF)));
            commands.push_back(command_read(address_carrier(random_range(0, 3), 'h03F)));
            commands.push_back(command_read(address_carrier(random_range(0, 3), 'h07F)));
            commands.push_back(command_read(address_carrier(random_range(0, 3), 'h082)));
            commands.push_back(command_read(address_carrier(random_range(0, 3), 'h208)));
            commands.push_back(command_read(address_carrier(random_range(0, 3), 'h3FF)));
          end
          default: begin
            commands.push_back(command_read(ADDRESS_DROPPED));
            commands.push_back(command_read(ADDRESS_KEEP_ERRORS));
            commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
          end
        endcase
        queue_config(commands);
      end
      if (i % 60 == 30) begin
        // a short last beat voids its command
        queue_beat(command_read(ADDRESS_DROPPED), 4'hF, 6'b100000, 1'b0, 1'b0, 0);
        queue_beat(command_write(address_mask(1), 4'h0), 4'h7, 6'b100000, 1'b1, 1'b0, 0);
        commands.delete();
        commands.push_back(command_read(address_mask(1)));
        commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
        queue_config(commands);
        queue_beat(command_read(ADDRESS_ID), 4'h3, 6'b100000, 1'b1, 1'b0, 0);

        // keep errors in configuration packets void their commands too
        queue_beat(command_read(ADDRESS_ID), 4'h7, 6'b100000, 1'b0, 1'b0, 0);
        queue_beat(command_write(address_mask(2), 4'h0), 4'h5, 6'b100000, 1'b1, 1'b0, 0);
        commands.delete();
        commands.push_back(command_read(address_mask(2)));
        commands.push_back(command_read(ADDRESS_KEEP_ERRORS));
        commands.push_back(command_read(ADDRESS_CONFIG_ERRORS));
        queue_config(commands);
      end
    end
    // Dropped packets take one word a cycle
    wait_settled();
    measured_valid = 0;
    measured_accepted = 0;
    for (int i = 0; i < 200; i++) begin
      length = random_range(1, 12);
      stream = dropped_stream();
      queue_packet(stream, length, 0, OPTION_MEASURED | OPTION_HOLES);
    end
    wait_sent();
    $display("dropped packets: %0d words in %0d cycles", measured_accepted, measured_valid);
    if (measured_accepted < measured_valid) report_error("ingress took dropped packets at less than one word a cycle");
    audit();
  endtask

  // Reset values of every register after a reset with nothing in flight
  task automatic read_reset_values(bit with_carriers);
    bit [31:0] commands[$];
    if (with_carriers) begin
      for (int c = 0; c < CARRIERS; c++) begin
        commands.push_back(command_read(address_carrier(c, CARRIER_FRAMES)));
        commands.push_back(command_read(address_carrier(c, CARRIER_LOG_LOST)));
        commands.push_back(command_read(address_carrier(c, 0)));
        commands.push_back(command_read(address_carrier(c, 'h40)));
        commands.push_back(command_read(address_carrier(c, CARRIER_FRAME_A)));
      end
    end
    for (int a = 0; a <= ADDRESS_CONFIG_ERRORS; a++) commands.push_back(command_read(a));
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_read(address_modcod(c)));
      commands.push_back(command_read(address_cost(c)));
      commands.push_back(command_read(address_skew(c)));
      commands.push_back(command_read(address_finish(c)));
      commands.push_back(command_read(address_outstanding(c)));
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      commands.push_back(command_read(address_mask(s)));
      commands.push_back(command_read(address_sequence(s)));
      commands.push_back(command_read(address_packets(s)));
    end
    queue_config(commands);
  endtask

  // A beat is offered in the first cycle after reset ends
  task automatic check_first_access();
    @(posedge reset_stage2);
    #(period_ns * 0.25);
    if (s_axis_tvalid !== 1'b1) report_error("no beat offered in the first cycle after reset");
  endtask

  task automatic reset_traffic(int packets);
    int stream;
    int length;
    int gap;
    for (int i = 0; i < packets; i++) begin
      gap = chance(20) ? random_range(1, 4) : 0;
      length = chance(30) ? random_range(1, 60) : random_range(200, 1500);
      stream = random_stream();
      queue_packet(stream, length, gap);
      if (i % 10 == 5) begin
        bit [31:0] commands[$];
        commands.push_back(command_read(address_sequence(random_stream())));
        commands.push_back(command_read(address_carrier(random_range(0, 3), CARRIER_FRAMES)));
        queue_config(commands);
      end
    end
  endtask

  // 9. Reset alone in mid-traffic
  task automatic test_reset();
    start_run();
    plan_defaults();
    plan_full_rate(8, 26, 5, 14);
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 70;
    ready_mode[3] = READY_RATE;
    ready_rate[3] = 32768;
    status_ready_percent = 60;
    send_plan();
    reset_traffic(40);
    wait_cycles(2500);
    if (send_queue.size() == 0) report_error("traffic ended before the first reset");

    // The first beat after the first reset reads the reset values, and data follow at once
    apply_reset(3);
    settled = 1'b1;
    read_reset_values(1'b0);
    check_first_access();
    send_plan();
    settled = 1'b0;
    reset_traffic(30);
    wait_cycles(1800);
    if (send_queue.size() == 0) report_error("traffic ended before the second reset");

    // Second reset, with carrier 2 stalled in mid-frame and every register read back
    ready_mode[2] = READY_STALL;
    wait_cycles(200);
    apply_reset(4);
    ready_mode[2] = READY_ALWAYS;
    settled = 1'b1;
    read_reset_values(1'b1);
    check_first_access();
    wait_sent();
    settled = 1'b0;
    wait_replies();
    send_plan();
    reset_traffic(20);
    audit();

    case_pulse_resets();
    audit();
  endtask

  // 10. Odd-length packets on one carrier
  task automatic test_odd_lengths();
    int lengths[$] = '{1, 3, 5, 7, 9, 11, 13, 15, 17, 21, 33, 63, 65, 127, 255, 257, 511, 999};
    bit [31:0] commands[$];
    real rate = 1.4;
    int stream;
    int length;
    int gap;
    start_run();
    plan_defaults();
    plan_modcod[2] = 3;
    plan_cost[2] = cost_for_rate(rate);
    plan_skew[2] = skew_for_rate(3, rate);
    ready_mode[2] = READY_RATE;
    ready_rate[2] = int'(rate / 2.0 * 65536.0);
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = 4'h4;
    send_plan();
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 70; i++) begin
        gap = chance(20) ? random_range(1, 30) : 0;
        length = lengths[random_range(0, lengths.size() - 1)];
        stream = random_stream();
        queue_packet(stream, length, gap);
        if (i % 20 == 10) begin
          commands.delete();
          commands.push_back(command_read(address_finish(2)));
          commands.push_back(command_read(address_outstanding(2)));
          queue_config(commands);
        end
      end
      wait_settled();
      settled = 1'b1;
      commands.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        commands.push_back(command_read(address_finish(c)));
        commands.push_back(command_read(address_outstanding(c)));
      end
      commands.push_back(command_read(address_carrier(2, CARRIER_FRAMES)));
      queue_config(commands);
      wait_sent();
      settled = 1'b0;
      wait_replies();
      $display("odd lengths: carrier 2 has sent %0d frames", carrier_frames[2]);

      // carrier 2 moves to 1/2, another odd frame length
      commands.delete();
      commands.push_back(command_write(address_cost(2), cost_for_rate(rate)));
      commands.push_back(command_write(address_modcod(2), 4));
      commands.push_back(command_write(address_skew(2), skew_for_rate(3, rate)));
      if (phase == 0) queue_config(commands);
    end
    if (carrier_frames[2] < 10) report_error($sformatf("odd lengths filled only %0d frames", carrier_frames[2]));
    case_long_counts();
    audit();
  endtask

  // Ingress stays held, with no beat taken, for 1000 cycles
  task automatic wait_stall(string what);
    longint start = cycle;
    while (stall_run < 200 && cycle - start < 20000 && (send_queue.size() > 0 || s_axis_tvalid)) @(posedge clk);
    watchdog_hold = 1'b1;
    wait_cycles(1000);
    watchdog_hold = 1'b0;
    if (stall_run < 1200) report_error($sformatf("%s held ingress for only %0d cycles", what, stall_run));
    else $display("%s held ingress from cycle %0d", what, cycle - stall_run);
  endtask

  // 11. Short packets into a stalled carrier
  task automatic test_stalled_carrier();
    bit [31:0] commands[$];
    int longest;
    int stream;
    int length;
    start_run();
    plan_defaults();
    plan_full_rate(16, 9, 12, 7);
    plan_skew[3] = 'hFFFF;
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = (s < 4) ? 4'h8 : 4'h7;
    send_plan();

    // Short packets fill the descriptor FIFO
    ready_mode[3] = READY_STALL;
    for (int i = 0; i < 700; i++) begin
      length = random_range(1, 5);
      stream = chance(80) ? random_range(0, 3) : random_range(4, NUM_STREAMS - 1);
      queue_packet(stream, length);
    end
    wait_stall("carrier 3 with short packets");
    ready_mode[3] = READY_ALWAYS;
    wait_settled();

    // 64-byte packets fill the queue bank
    ready_mode[3] = READY_STALL;
    for (int i = 0; i < 160; i++) queue_packet(chance(85) ? random_range(0, 3) : random_range(4, NUM_STREAMS - 1), 64);
    wait_stall("carrier 3 with 64-byte packets");
    ready_mode[3] = READY_ALWAYS;
    wait_settled();

    // At cost 0 the stalled carrier always has the lowest F, so its queue fills, and then
    // streams mapped to every carrier must pass over it. Packets of 64 bytes or less fill
    // the descriptor FIFO no later than the bank, so none is caught halfway into it.
    commands.delete();
    commands.push_back(command_write(address_cost(3), 0));
    commands.push_back(command_write(address_modcod(3), plan_modcod[3]));
    for (int s = 0; s < NUM_STREAMS; s++) commands.push_back(command_write(address_mask(s), 4'hF));
    queue_config(commands);
    wait_sent();
    ready_mode[3] = READY_STALL;
    for (int i = 0; i < 900; i++) begin
      length = random_range(5, 64);
      stream = random_stream();
      queue_packet(stream, length);
    end
    longest = 0;
    while ((send_queue.size() > 0 || s_axis_tvalid) && stall_run < 500) begin
      @(posedge clk);
      if (stall_run > longest) longest = stall_run;
    end
    wait_cycles(200);
    $display("carrier 3 stalled, streams on every carrier: ingress held at most %0d cycles, %0d packets wait for carrier 3",
             longest, expected.num());
    if (longest >= 500) report_error("a stalled carrier held streams mapped to other carriers");
    if (expected.num() < 16) report_error("the stalled carrier never filled its descriptor FIFO");
    ready_mode[3] = READY_ALWAYS;
    audit();
  endtask

  // 12. Two-word packets at full modulator rate
  task automatic test_full_rate_small();
    real ratio;
    start_run();
    plan_defaults();
    plan_full_rate(7, 10, 4, 13);
    send_plan();

    // Warm-up, while every carrier takes its first setting
    for (int i = 0; i < 100; i++) queue_packet(random_stream(), 5);

    measured_valid = 0;
    measured_accepted = 0;
    for (int i = 0; i < 4000; i++) queue_packet(random_stream(), 5, 0, OPTION_MEASURED);
    wait_sent();
    ratio = real'(measured_accepted) / real'(measured_valid);
    $display("full rate, 5-byte packets: %0.4f words a cycle (%0d words in %0d cycles)", ratio, measured_accepted, measured_valid);
    if (measured_accepted < measured_valid) report_error("ingress took fewer than one word per cycle with 5-byte packets");
    audit();
    report_stalls();
  endtask

  // Frame counts and the whole frame table of every carrier, once the carriers are empty. An
  // entry that no frame has filled since reset must read 0 in every bit.
  task automatic check_frame_table(string what);
    int addresses[$];
    int offsets[$];
    bit [31:0] value;
    bit [31:0] care;
    int frame_ago;
    offsets.push_back(CARRIER_FRAMES);
    offsets.push_back(CARRIER_LOG_LOST);
    for (int a = CARRIER_FRAME_A; a < CARRIER_FRAME_A + 8; a++) offsets.push_back(a);
    for (int c = 0; c < CARRIERS; c++) foreach (offsets[i]) addresses.push_back(address_carrier(c, offsets[i]));
    probe_reads(addresses);
    if (probe_value.size() != addresses.size()) return;

    foreach (addresses[i]) begin
      int c = i / offsets.size();
      int a = offsets[i % offsets.size()];
      void'(carrier_register(c, a, value, care));
      frame_ago = (a - CARRIER_FRAME_A) / 2;
      if (a >= CARRIER_FRAME_A && frame_ago >= carrier_frames[c]) begin
        value = 32'h0;
        care = 32'hFFFF_FFFF;
      end
      if (((probe_value[i] ^ value) & care) != 32'h0) begin
        report_error($sformatf("%s: carrier %0d register 0x%03x reads 0x%08x, expected 0x%08x (compared bits 0x%08x)",
                               what, c, a, probe_value[i], value, care));
      end
    end
  endtask

  // 13. Frame table across a reset in mid-traffic
  localparam int TABLE_RESET_PACKETS = 160;
  localparam int TABLE_RESET_LENGTH = 300;
  localparam int TABLE_RESET_DELAY = 40;

  task automatic test_taglog_reset();
    bit [31:0] commands[$];
    int frames_before [CARRIERS];
    int first;
    start_run();
    plan_defaults();
    plan_full_rate(1, 1, 1, 1);
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = 4'h1 << (s % CARRIERS);
    send_plan();

    // Frames of a few tags each, so that every table entry holds a first slot other than 0
    for (int i = 0; i < TABLE_RESET_PACKETS; i++) queue_packet(i % NUM_STREAMS, random_range(1, 120));
    wait_settled();
    for (int c = 0; c < CARRIERS; c++) begin
      frames_before[c] = carrier_frames[c];
      if (carrier_frames[c] < 5) begin
        report_error($sformatf("carrier %0d closed %0d frames, fewer than 5", c, carrier_frames[c]));
        continue;
      end
      for (int f = 0; f < 4; f++) begin
        first = frame_first_tag[c][carrier_frames[c] - 1 - f] % LOG_SLOTS;
        if (first == 0) report_error($sformatf("carrier %0d frame %0d ago starts at slot 0 before the reset", c, f));
      end
      $display("carrier %0d: %0d frames, newest first slots %0d %0d %0d %0d", c, carrier_frames[c],
               frame_first_tag[c][carrier_frames[c] - 1] % LOG_SLOTS, frame_first_tag[c][carrier_frames[c] - 2] % LOG_SLOTS,
               frame_first_tag[c][carrier_frames[c] - 3] % LOG_SLOTS, frame_first_tag[c][carrier_frames[c] - 4] % LOG_SLOTS);
    end
    check_frame_table("before the reset");

    // A packet shorter than the data field on each carrier and a read behind them, with the
    // reset while the first packet is taken in. Each frame waits for its packet's last word, so
    // no frame closes before the reset and the table still holds the entries read above.
    last_data_accept = -1;
    for (int c = 0; c < CARRIERS; c++) queue_packet(c, TABLE_RESET_LENGTH);
    commands.push_back(command_read(address_carrier(0, CARRIER_FRAME_A)));
    queue_config(commands);
    while (last_data_accept < 0) @(posedge clk);
    wait_cycles(TABLE_RESET_DELAY);
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_frames[c] != frames_before[c] || frame_data[c].size() > 0) begin
        report_error($sformatf("carrier %0d sent a frame before the reset", c));
      end
    end
    if (send_queue.size() == 0) report_error("traffic ended before the reset");
    apply_reset(3);

    // Masks are 0 after reset, so no frame closes before these reads
    check_frame_table("after the reset");

    // One frame a carrier, the newest entry from slot 0 and the other three still 0
    send_plan();
    for (int c = 0; c < CARRIERS; c++) queue_packet(c, 5);
    wait_settled();
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_frames[c] != 1) report_error($sformatf("carrier %0d closed %0d frames after the reset, expected 1", c, carrier_frames[c]));
    end
    check_frame_table("one frame after the reset");
    audit();
  endtask

  // Case helpers

  localparam longint FINISH_LIMIT = (64'd1 << 28) - 1;

  function automatic longint finish_of(longint bytes, longint cost);
    longint value = bytes * cost;
    return (value > FINISH_LIMIT) ? FINISH_LIMIT : value;
  endfunction

  // Cycles for a byte count at a cost in cycles per word (u8.6), rounded up
  function automatic longint byte_cycles(longint bytes, longint cost);
    return (bytes * cost + 255) / 256;
  endfunction

  // A stalled output that starts again counts as progress for wait_settled
  task automatic set_ready(bit [3:0] carriers, int mode);
    for (int c = 0; c < CARRIERS; c++) if (carriers[c]) ready_mode[c] = mode;
    if (mode != READY_STALL) last_frame_beat = cycle;
  endtask

  task automatic send_commands(bit [31:0] commands[$]);
    queue_config(commands);
    wait_sent();
  endtask

  // Reads whose values the case judges, with the cycle each command was taken
  task automatic probe_reads(int addresses[$]);
    bit [31:0] commands[$];
    probe_value.delete();
    probe_cycle.delete();
    foreach (addresses[i]) commands.push_back(command_read(addresses[i]));
    probing = 1'b1;
    queue_config(commands);
    wait_sent();
    probing = 1'b0;
    wait_replies();
    if (probe_value.size() != addresses.size()) begin
      report_error($sformatf("%0d of %0d reads were taken", probe_value.size(), addresses.size()));
    end
  endtask

  // F of a carrier with its output stalled, where every outstanding byte is at one cost
  task automatic check_finish_stalled(int c, int cost, int least, string what);
    int addresses[$] = '{address_outstanding(c), address_finish(c), address_outstanding(c)};
    longint outstanding;
    longint finish;
    probe_reads(addresses);
    if (probe_value.size() != 3) return;
    outstanding = probe_value[0][15:0];
    finish = probe_value[1][27:0];
    if (probe_value[2][15:0] != outstanding) begin
      report_error($sformatf("%s: carrier %0d OUTSTD moved from %0d to %0d with its output stalled",
                             what, c, outstanding, probe_value[2][15:0]));
    end else if (finish != finish_of(outstanding, cost)) begin
      report_error($sformatf("%s: carrier %0d FINISH 0x%07x, expected 0x%07x (OUTSTD %0d at cost 0x%04x)",
                             what, c, finish, finish_of(outstanding, cost), outstanding, cost));
    end
    if (outstanding < least) begin
      report_error($sformatf("%s: carrier %0d OUTSTD %0d, below the %0d bytes of its closed frame", what, c, outstanding, least));
    end
  endtask

  // Streams 20 to 23, each on one carrier
  localparam int CASE_STREAM = 20;

  task automatic map_case_streams(int first);
    bit [31:0] commands[$];
    for (int c = 0; c < CARRIERS; c++) commands.push_back(command_write(address_mask(first + c), 1 << c));
    send_commands(commands);
  endtask

  // Saturated F: one-byte packets on idle carriers, whose frames close early. First with the
  // outputs stalled, where F must equal W at the new cost, then while a frame drains, where its
  // header is credited before the overhead charge lands.
  task automatic case_idle_charges();
    bit [31:0] commands[$];
    int lengths[$] = '{1, 1, 3, 7, 2, 5};
    int costs[CARRIERS] = '{'h3FFF, 'h0155, 'h2AAA, 'h1555};
    int modcods[CARRIERS] = '{1, 2, 3, 4};
    window_on = 1'b0;
    map_case_streams(CASE_STREAM);

    // Settings of their own, with skew bounds that a stalled carrier does not reach
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), costs[c]));
      commands.push_back(command_write(address_modcod(c), modcods[c]));
      commands.push_back(command_write(address_skew(c), 'hFFFF));
    end
    send_commands(commands);

    // Every frame opens at a new setting and closes early at once
    set_ready(4'hF, READY_STALL);
    wait_cycles(2);
    foreach (lengths[i]) for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, lengths[i]);
    wait_sent();
    wait_cycles(100);
    for (int c = 0; c < CARRIERS; c++) check_finish_stalled(c, costs[c], frame_bytes(modcods[c]), "stalled after one-byte packets");
    set_ready(4'hF, READY_ALWAYS);
    wait_settled();

    for (int c = 0; c < CARRIERS; c++) read_while_draining(c, costs[c]);
  endtask

  // The overhead charge lands at most 8 cycles after its report, which comes before the
  // frame's first beat, and a command is taken at least a cycle before it is carried out
  localparam int LANDED_AFTER_FIRST_BEAT = 8;

  // A one-byte packet, then OUTSTD and FINISH in turn until its frame has drained
  task automatic read_while_draining(int c, int cost);
    bit [31:0] commands[$];
    int reads = 2 * (frame_bytes(model_modcod_active[c]) / 24 + 10) + 1;
    longint start;
    for (int i = 0; i < reads; i++) commands.push_back(command_read((i % 2) ? address_finish(c) : address_outstanding(c)));
    probe_value.delete();
    probe_cycle.delete();
    start = cycle;
    probing = 1'b1;
    queue_packet(CASE_STREAM + c, 1);
    queue_config(commands);
    wait_sent();
    probing = 1'b0;
    wait_replies();
    wait_settled();
    judge_drain_reads(c, cost, start, reads, $sformatf("carrier %0d drain", c));
  endtask

  // Between two reads of W, F lies within their values at the cost once the charge has landed,
  // and is never zero while W is not. Before the close, W and F hold the packet's charge alone.
  task automatic judge_drain_reads(int c, int cost, longint start, int reads, string what);
    longint w_before;
    longint w_after;
    longint finish;
    longint first_beat = frame_start[c];
    int charged = 0;
    int landed = 0;
    int pending = 0;
    if (first_beat <= start || probe_value.size() != reads) begin
      report_error($sformatf("%s: no frame or too few reads while draining", what));
      return;
    end
    for (int i = 1; i + 1 < reads; i += 2) begin
      w_before = probe_value[i - 1][15:0];
      finish = probe_value[i][27:0];
      w_after = probe_value[i + 1][15:0];
      if (w_before == 6 && w_after == 6) begin
        charged++;
        if (finish != finish_of(6, cost)) begin
          report_error($sformatf("%s: FINISH 0x%07x after a one-byte packet, expected 0x%07x", what, finish, finish_of(6, cost)));
        end
      end else if (w_before >= w_after && probe_cycle[i - 1] >= first_beat) begin
        if (finish > finish_of(w_before, cost)) begin
          report_error($sformatf("%s: FINISH 0x%07x at cycle %0d, above OUTSTD %0d at cost 0x%04x read before it",
                                 what, finish, probe_cycle[i], w_before, cost));
        end
        if (probe_cycle[i] >= first_beat + LANDED_AFTER_FIRST_BEAT) begin
          if (w_after > 0) landed++;
          if (w_after > 0 && finish == 0) begin
            report_error($sformatf("%s: FINISH 0 at cycle %0d with OUTSTD %0d after the overhead charge landed",
                                   what, probe_cycle[i], w_after));
          end else if (finish < finish_of(w_after, cost)) begin
            report_error($sformatf("%s: FINISH 0x%07x at cycle %0d, below OUTSTD %0d at cost 0x%04x read after it",
                                   what, finish, probe_cycle[i], w_after, cost));
          end
        end else if (finish < finish_of(w_after, cost)) begin
          pending++;
        end
      end
    end
    $display("%s: first beat at cycle %0d, %0d reads of the charge alone, %0d before the charge landed, %0d after",
             what, first_beat, charged, pending, landed);
    if (landed == 0) report_error($sformatf("%s: no read fell in the drain after the overhead charge landed", what));
    if (probe_value[reads - 1][15:0] != 0) report_error($sformatf("%s: the reads ended before the frame drained", what));
  endtask

  // The charge served last while the frame's header is already credited. Carriers 0 and 1 close
  // their second frames early in one cycle as below, and carrier 3, idle with its output
  // running, closes a one-byte frame around that cycle and is read while it drains. With the
  // packet taken 122 cycles after the outputs start, its report falls in that same cycle, and
  // the multiplier serves its charge after the other two.
  // Carrier 2 stays idle. The top grants no early close that would leave no carrier able to take
  // the next first word, and the reads behind the packet keep ingress busy, so without a free
  // carrier one of the three requests would wait until the reads had gone. Carrier 2, free and
  // with room for a long packet, lets every request be granted at once, which carrier 3 shows
  // by offering its frame 14 cycles after the choice of its word.
  localparam int LATE_CHARGE_FIRST = 118;
  localparam int LATE_CHARGE_TRIALS = 10;

  task automatic case_late_charge();
    bit [31:0] commands[$];
    int cost = 'h0300;
    int reads = 2 * (frame_bytes(1) / 24 + 10) + 1;
    int sequence_number;
    longint start;
    commands.push_back(command_write(address_cost(3), cost));
    commands.push_back(command_write(address_modcod(3), 1));
    send_commands(commands);
    queue_packet(CASE_STREAM + 3, 1);
    wait_settled();

    for (int trial = 0; trial < LATE_CHARGE_TRIALS; trial++) begin
      set_ready(4'h3, READY_STALL);
      wait_cycles(2);
      for (int c = 0; c < 2; c++) queue_packet(CASE_STREAM + c, 1);
      wait_sent();
      wait_cycles(60);
      for (int c = 0; c < 2; c++) queue_packet(CASE_STREAM + c, 1);
      wait_sent();
      wait_cycles(30);
      set_ready(4'h3, READY_ALWAYS);
      wait_cycles(LATE_CHARGE_FIRST + trial);

      commands.delete();
      for (int i = 0; i < reads; i++) commands.push_back(command_read((i % 2) ? address_finish(3) : address_outstanding(3)));
      probe_value.delete();
      probe_cycle.delete();
      start = cycle;
      probing = 1'b1;
      wait_stream = CASE_STREAM + 3;
      wait_offered.delete();
      sequence_number = model_sequence[wait_stream];
      queue_packet(CASE_STREAM + 3, 1);
      queue_config(commands);
      wait_sent();
      probing = 1'b0;
      wait_replies();
      wait_settled();
      check_close_delay(3, sequence_number, 1, $sformatf("late charge, trial %0d", trial));
      wait_stream = -1;
      judge_drain_reads(3, cost, start, reads, $sformatf("late charge, trial %0d", trial));
    end
  endtask

  // A frame that fills in the cycle in which the frame ahead drains to 64 beats closes as usual.
  // Carrier 0 sends a full frame A, and a second full frame B fills behind it one cycle later in
  // each trial, across the cycle in which A reaches 64 beats. One-word probes of a stream masked
  // to carriers 0 and 1 follow B's packet. Carrier 0 takes every probe while it is eligible, and
  // carrier 1 takes every probe that carrier 0 cannot.
  // Carrier 1's output is stalled behind two full frames of 1,779 bytes, so it never asks for an
  // early close. At cost 0x100 the top allows its older frame 3,558 cycles, while its bank would
  // fill in 256, so its room is the bank's 1,024 bytes at most and never that of a long packet
  // (1,585). Carrier 0 (cost 0) has at least 1,024 + 374 bytes less the probes it holds, since A
  // ends in time. It comes first by room, and by F too (0 against about 3,600 cycles, within a
  // skew bound of 0xFFFF). While both of its frames wait, carrier 1 takes only some 26 of the
  // probes that a trial with a hold can give it, so it is drained and filled again ahead of each
  // trial.
  // B fills when its last word is packed, 5 cycles after its choice (4 to q_*, 1 to pack), and a
  // frame that fills drops close_request. Where A reaches 64 beats first, B asks, and carriers 2
  // and 3, idle with room for a long packet, let the top grant the request at once. The grant
  // holds carrier 0 from the next cycle until B's overhead charge has landed. So the hold starts
  // by the cycle after B fills and a fixed time after the beat of A that leaves 64 to send on
  // m_frame0, and it ends a fixed time after B fills. The report comes no earlier than the fill,
  // the charge lands at the end of the fourth cycle after the report at the earliest, and
  // eligibility lags F, so the hold lasts at least until the fifth cycle after B fills. Where B
  // fills first, it never asks, and a frame that fills holds nothing, so carrier 0 takes every
  // probe through the cycles of its charge. The trials with a hold give the lag of the grant
  // behind A's beat, and every trial without one must have filled B before that lag had passed.
  localparam int CROSSING_PROBE_STREAM = 26;
  localparam int CROSSING_FIRST_GAP = 36;
  localparam int CROSSING_TRIALS = 12;
  localparam int CROSSING_PROBES = 18;
  localparam int CROSSING_AHEAD_BEATS = 64;
  localparam int PACK_AFTER_CHOICE = 5;
  localparam int CHARGE_LANDED = 5;

  task automatic case_close_at_crossing();
    bit [31:0] commands[$];
    int frame_packet = data_capacity(1) - 5;
    int first_probe [CROSSING_TRIALS];
    longint filled [CROSSING_TRIALS];
    longint ahead_low [CROSSING_TRIALS];
    int hold_start [CROSSING_TRIALS];
    int hold_end [CROSSING_TRIALS];
    bit held [CROSSING_TRIALS];
    bit judged [CROSSING_TRIALS];
    int frames;
    int key;
    int probe;
    int first_held;
    int last_held;
    int runs;
    bit missing;
    int lag;
    int grant_lag = -1;
    int held_until = -1;
    int requested = 0;
    int unrequested = 0;
    longint start;
    longint chosen;
    string pattern;

    commands.push_back(command_write(address_cost(0), 0));
    commands.push_back(command_write(address_modcod(0), 1));
    commands.push_back(command_write(address_cost(1), 'h0100));
    commands.push_back(command_write(address_modcod(1), 10));
    commands.push_back(command_write(address_skew(1), 'hFFFF));
    commands.push_back(command_write(address_mask(CROSSING_PROBE_STREAM), 4'h3));
    send_commands(commands);
    queue_packet(CASE_STREAM, 1);
    queue_packet(CASE_STREAM + 1, 1);
    wait_settled();

    wait_stream = CROSSING_PROBE_STREAM;
    wait_carrier.delete();
    wait_accept.delete();
    for (int trial = 0; trial < CROSSING_TRIALS; trial++) begin
      // Carrier 1 holds two closed frames with its output stalled
      set_ready(4'h2, READY_ALWAYS);
      wait_settled();
      set_ready(4'h2, READY_STALL);
      for (int f = 0; f < 2; f++) queue_packet(CASE_STREAM + 1, data_capacity(10) - 5);
      wait_sent();
      wait_cycles(40);

      frames = carrier_frames[0];
      key = CASE_STREAM * 65536 + (model_sequence[CASE_STREAM] + 1) % 65536;
      queue_packet(CASE_STREAM, frame_packet);
      queue_packet(CASE_STREAM, frame_packet, CROSSING_FIRST_GAP + trial);
      first_probe[trial] = model_sequence[CROSSING_PROBE_STREAM];
      for (int i = 0; i < CROSSING_PROBES; i++) queue_packet(CROSSING_PROBE_STREAM, 1);

      // The beat of A that leaves 64 to send and the fill of B, sampled once the cycle's monitors
      // have run
      ahead_low[trial] = -1;
      filled[trial] = -1;
      start = cycle;
      while (send_queue.size() > 0 || s_axis_tvalid || send_idle > 0 || ahead_low[trial] < 0 || filled[trial] < 0) begin
        @(negedge clk);
        if (ahead_low[trial] < 0 && carrier_frames[0] == frames
            && frame_data[0].size() >= frame_bytes(1) - 2 * CROSSING_AHEAD_BEATS) begin
          ahead_low[trial] = cycle;
        end
        if (filled[trial] < 0 && expected.exists(key) && expected[key].complete) begin
          filled[trial] = expected[key].last_word_cycle + SELECT_AFTER_ACCEPT + PACK_AFTER_CHOICE;
        end
        if (cycle - start > 4000) break;
      end
      if (ahead_low[trial] < 0 || filled[trial] < 0) begin
        report_error($sformatf("fill at the crossing, trial %0d: %s", trial,
                               (ahead_low[trial] < 0) ? $sformatf("A never drained to %0d beats", CROSSING_AHEAD_BEATS)
                                                      : "B's last word was never taken"));
      end

      // A, B and a frame of the probes that carrier 0 took
      start = cycle;
      while (carrier_frames[0] < frames + 3 && cycle - start < 4000) @(posedge clk);
      if (carrier_frames[0] < frames + 3) report_error($sformatf("fill at the crossing, trial %0d: carrier 0 sent %0d of 3 frames",
                                                                 trial, carrier_frames[0] - frames));
      wait_cycles(20);
    end
    set_ready(4'h2, READY_ALWAYS);
    wait_settled();
    wait_stream = -1;

    // Probes in order, with the hold as the cycles of choice of the probes on carrier 1
    for (int trial = 0; trial < CROSSING_TRIALS; trial++) begin
      pattern = "";
      first_held = -1;
      last_held = -1;
      runs = 0;
      missing = 1'b0;
      for (int i = 0; i < CROSSING_PROBES; i++) begin
        probe = first_probe[trial] + i;
        if (!wait_carrier.exists(probe)) begin
          pattern = {pattern, "-"};
          missing = 1'b1;
          continue;
        end
        pattern = {pattern, $sformatf("%0d", wait_carrier[probe])};
        if (wait_carrier[probe] == 1) begin
          if (last_held < 0 || last_held != i - 1) runs++;
          if (first_held < 0) first_held = i;
          last_held = i;
        end
      end
      $display("fill at the crossing, trial %0d (gap %0d): B filled %0d cycles after A drained to %0d beats, probes %s",
               trial, CROSSING_FIRST_GAP + trial, filled[trial] - ahead_low[trial], CROSSING_AHEAD_BEATS, pattern);
      held[trial] = runs > 0;
      judged[trial] = !missing && runs <= 1 && last_held != CROSSING_PROBES - 1;
      if (ahead_low[trial] < 0 || filled[trial] < 0) begin
        judged[trial] = 1'b0;
      end else if (!judged[trial]) begin
        report_error($sformatf("fill at the crossing, trial %0d: the probes %s show neither one whole hold of carrier 0 nor none",
                               trial, pattern));
      end else if (held[trial]) begin
        requested++;
        hold_start[trial] = wait_accept[first_probe[trial] + first_held] + SELECT_AFTER_ACCEPT - filled[trial];
        hold_end[trial] = wait_accept[first_probe[trial] + last_held] + SELECT_AFTER_ACCEPT - filled[trial];
        lag = filled[trial] + hold_start[trial] - 1 - ahead_low[trial];
        if (hold_start[trial] > 1) begin
          report_error($sformatf("fill at the crossing, trial %0d: carrier 0 held from %0d cycles after B filled, when no request for B was left to grant",
                                 trial, hold_start[trial]));
        end else if (hold_end[trial] < CHARGE_LANDED) begin
          report_error($sformatf("fill at the crossing, trial %0d: carrier 0 eligible again %0d cycles after B filled, before its charge could land",
                                 trial, hold_end[trial] + 1));
        end else if (grant_lag < 0) begin
          grant_lag = lag;
          held_until = hold_end[trial];
        end else if (lag != grant_lag || hold_end[trial] != held_until) begin
          report_error($sformatf("fill at the crossing, trial %0d: B granted %0d cycles after A drained to %0d beats and carrier 0 held until %0d cycles after B filled, where the first trial with a hold gives %0d and %0d",
                                 trial, lag, CROSSING_AHEAD_BEATS, hold_end[trial], grant_lag, held_until));
        end
      end else begin
        unrequested++;
      end
    end

    // Trials without a hold: B filled before a request was granted in the trials with one, and
    // carrier 0 took a probe in every cycle until the charge had landed there
    for (int trial = 0; trial < CROSSING_TRIALS && grant_lag >= 0; trial++) begin
      if (!judged[trial] || held[trial]) continue;
      if (filled[trial] - ahead_low[trial] >= grant_lag) begin
        report_error($sformatf("fill at the crossing, trial %0d: B filled %0d cycles after A drained to %0d beats, not before the grant %0d cycles after it in the trials with a hold, but carrier 0 was never held",
                               trial, filled[trial] - ahead_low[trial], CROSSING_AHEAD_BEATS, grant_lag));
      end
      chosen = wait_accept[first_probe[trial]] + SELECT_AFTER_ACCEPT;
      for (int i = 1; i < CROSSING_PROBES; i++) begin
        if (wait_accept[first_probe[trial] + i] + SELECT_AFTER_ACCEPT != chosen + i) begin
          report_error($sformatf("fill at the crossing, trial %0d: probe %0d chosen %0d cycles after the first, not back to back",
                                 trial, i, wait_accept[first_probe[trial] + i] + SELECT_AFTER_ACCEPT - chosen));
          break;
        end
      end
      if (chosen - filled[trial] > 1 || chosen + CROSSING_PROBES - 1 - filled[trial] < held_until) begin
        report_error($sformatf("fill at the crossing, trial %0d: the probes were chosen from %0d to %0d cycles after B filled, not across its charge",
                               trial, chosen - filled[trial], chosen + CROSSING_PROBES - 1 - filled[trial]));
      end
    end
    $display("fill at the crossing: %0d trials with a request for B, granted %0d cycles after A drained to %0d beats, %0d without",
             requested, grant_lag, CROSSING_AHEAD_BEATS, unrequested);
    if (requested == 0 || unrequested == 0) report_error("fill at the crossing: the trials do not reach across the crossing");
  endtask

  // Overhead reports of all four carriers in one cycle. Each carrier holds a frame closed early
  // behind its stalled output and a second one open, and all four outputs start in the same
  // cycle. Carriers 0 to 2 then close their second frames early, all in one cycle, while a
  // long packet fills carrier 3's second frame to close it in that cycle too. Its continuation
  // opens the next frame when the guard after the report ends, at a new setting, so the
  // rebuild follows the charge that the shared multiplier serves last.
  // With the packet taken 35 cycles after the outputs start, carrier 3 closes with the others
  localparam int FOUR_CLOSES_FIRST = 29;
  localparam int FOUR_CLOSES_TRIALS = 12;
  localparam int FOUR_CLOSES_LENGTH = 563;

  task automatic case_four_closes();
    bit [31:0] commands[$];
    int costs[CARRIERS] = '{'h0100, 'h0140, 'h0180, 'h01C0};
    int other_cost = 'h0260;
    int old_cost;
    int new_cost;
    int frames [CARRIERS];
    longint credit_base [CARRIERS];
    longint credited [CARRIERS];
    longint outstanding [CARRIERS];
    longint finish [CARRIERS];
    longint ends [CARRIERS];
    longint outputs_start;
    longint old_bytes;
    longint new_bytes;
    longint expected_outstanding;
    longint expected_finish;
    int addresses[$];
    int offset;
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), costs[c]));
      commands.push_back(command_write(address_modcod(c), 1));
    end
    send_commands(commands);
    old_cost = costs[3];

    for (int trial = 0; trial < FOUR_CLOSES_TRIALS; trial++) begin
      offset = FOUR_CLOSES_FIRST + trial;
      new_cost = (old_cost == costs[3]) ? other_cost : costs[3];
      for (int c = 0; c < CARRIERS; c++) begin
        frames[c] = carrier_frames[c];
        credit_base[c] = credited_bytes[c];
      end

      // A frame closed early on each stalled carrier, a second one open behind it, and a new
      // setting pending on carrier 3
      set_ready(4'hF, READY_STALL);
      wait_cycles(2);
      for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, 1);
      wait_sent();
      wait_cycles(60);
      for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, 1);
      wait_sent();
      wait_cycles(30);
      commands.delete();
      commands.push_back(command_write(address_cost(3), new_cost));
      commands.push_back(command_write(address_modcod(3), 1));
      send_commands(commands);
      wait_cycles(20);

      set_ready(4'hF, READY_ALWAYS);
      outputs_start = cycle;
      wait_cycles(offset);
      queue_packet(CASE_STREAM + 3, FOUR_CLOSES_LENGTH);
      wait_sent();
      while (cycle < outputs_start + 300) @(posedge clk);

      set_ready(4'hF, READY_STALL);
      wait_cycles(40);
      addresses.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        credited[c] = credited_bytes[c] - credit_base[c];
        addresses.push_back(address_outstanding(c));
        addresses.push_back(address_finish(c));
      end
      probe_reads(addresses);
      for (int c = 0; c < CARRIERS; c++) begin
        outstanding[c] = probe_value[2 * c][15:0];
        finish[c] = probe_value[2 * c + 1][27:0];
      end
      set_ready(4'hF, READY_ALWAYS);
      wait_settled();

      // The second frames drained in step; carrier 3 pauses for its switch, so it is left out
      for (int c = 0; c < 3; c++) begin
        ends[c] = (carrier_frames[c] >= frames[c] + 2) ? frame_end[c][frames[c] + 1] : -1;
        if (ends[c] != ends[0]) report_error($sformatf("four closes, trial %0d: carrier %0d second frame ended at cycle %0d, carrier 0 at %0d",
                                                       trial, c, ends[c], ends[0]));
      end

      for (int c = 0; c < 3; c++) begin
        expected_outstanding = 2 * frame_bytes(1) - credited[c];
        if (outstanding[c] != expected_outstanding || finish[c] != finish_of(expected_outstanding, costs[c])) begin
          report_error($sformatf("four closes, trial %0d: carrier %0d OUTSTD %0d FINISH 0x%07x, expected %0d and 0x%07x",
                                 trial, c, outstanding[c], finish[c], expected_outstanding, finish_of(expected_outstanding, costs[c])));
        end
      end

      // Carrier 3: the first two frames at the old setting, the rest of the long packet at the new one
      old_bytes = 2 * frame_bytes(1) - credited[3];
      new_bytes = outstanding[3] - old_bytes;
      expected_finish = finish_of(old_bytes, old_cost) + finish_of(new_bytes, new_cost);
      // The long packet leaves 368 bytes in the second frame, behind the one-byte packet
      if (new_bytes != FOUR_CLOSES_LENGTH + 5 - (data_capacity(1) - 6) && new_bytes != FOUR_CLOSES_LENGTH + 5
          && new_bytes != frame_bytes(1)) begin
        report_error($sformatf("four closes, trial %0d: carrier 3 OUTSTD %0d, with %0d bytes of its first two frames outstanding",
                               trial, outstanding[3], old_bytes));
      end else if (finish[3] != expected_finish) begin
        report_error($sformatf("four closes, trial %0d (long packet %0d cycles after the outputs started): carrier 3 FINISH 0x%07x, expected 0x%07x (%0d bytes at cost 0x%04x, %0d at 0x%04x)",
                               trial, offset, finish[3], expected_finish, old_bytes, old_cost, new_bytes, new_cost));
      end
      old_cost = new_cost;
    end
    $display("four closes: %0d trials", FOUR_CLOSES_TRIALS);
  endtask

  // Two MODCOD writes to one carrier around its next frame open. The frame takes the setting
  // before both writes, the first or the second, and the top must cost it the same way.
  localparam int TWO_WRITES_STREAM = 8;
  localparam int TWO_WRITES_MARGIN = 16;

  function automatic int trial_cost(int modcod, bit second);
    return 'h0C0 + 'h40 * modcod + (second ? 'h10 : 0);
  endfunction

  task automatic case_two_writes();
    bit [31:0] commands[$];
    int trial = 0;
    int offsets[$];
    window_on = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_mask(TWO_WRITES_STREAM + c), 1 << c));
      commands.push_back(command_write(address_skew(c), 'hFFFF));
    end
    send_commands(commands);
    for (int d = -6; d <= 10; d++) offsets.push_back(d);
    offsets.push_back(-24);
    offsets.push_back(24);
    for (int consecutive = 0; consecutive < 2; consecutive++) begin
      foreach (offsets[i]) begin
        two_writes_trial(trial % CARRIERS, consecutive, offsets[i], trial);
        trial++;
      end
    end
  endtask

  // A positive offset sends the packet first and the writes that many cycles later
  task automatic two_writes_trial(int c, bit consecutive, int offset, int trial);
    bit [31:0] commands[$];
    int choices[$];
    int addresses[$];
    int modcod_before = model_modcod_active[c];
    int cost_before = model_cost_active[c];
    int first;
    int second;
    int cost_first;
    int cost_second;
    int modcod;
    int cost;
    int frames = carrier_frames[c];
    int stream = TWO_WRITES_STREAM + c;
    bit [31:0] read_modcod;
    bit [31:0] read_cost;
    longint read_outstanding;
    longint read_finish;
    longint start;
    string what;

    for (int m = 1; m <= 4; m++) if (m != modcod_before) choices.push_back(m);
    first = choices[trial % 3];
    second = choices[(trial + 1) % 3];
    cost_first = trial_cost(first, 1'b0);
    cost_second = consecutive ? cost_first : trial_cost(second, 1'b1);
    what = $sformatf("two writes, trial %0d (carrier %0d, ModCod %0d then %0d and %0d, %s, offset %0d)",
                     trial, c, modcod_before, first, second, consecutive ? "consecutive" : "with a COST between", offset);

    commands.push_back(command_write(address_cost(c), cost_first));
    commands.push_back(command_write(address_modcod(c), first));
    if (!consecutive) commands.push_back(command_write(address_cost(c), cost_second));
    commands.push_back(command_write(address_modcod(c), second));

    set_ready(1 << c, READY_STALL);
    wait_cycles(2);
    if (offset >= 0) begin
      queue_packet(stream, 1);
      queue_config(commands, offset);
    end else begin
      queue_config(commands);
      queue_packet(stream, 1, -offset);
    end
    wait_sent();
    wait_cycles(80);
    addresses = '{address_modcod(c), address_cost(c), address_outstanding(c), address_finish(c)};
    probe_reads(addresses);
    read_modcod = probe_value[0];
    read_cost = probe_value[1];
    read_outstanding = probe_value[2][15:0];
    read_finish = probe_value[3][27:0];

    // A second frame queues behind the first, and the first one's last beat is held while
    // the second one's beats wait behind it
    queue_packet(stream, 1);
    wait_sent();
    ready_mode[c] = READY_RATE;
    ready_rate[c] = 32768;
    start = cycle;
    while (!(carrier_frames[c] > frames && frame_data[c].size() > 0) && cycle - start < 4000) @(posedge clk);
    set_ready(1 << c, READY_STALL);
    wait_cycles(30);
    check_finish_stalled(c, cost_second, 0, $sformatf("%s, in its second frame", what));
    set_ready(1 << c, READY_ALWAYS);
    wait_settled();

    if (carrier_frames[c] != frames + 2) begin
      report_error($sformatf("%s: %0d frames, expected 2", what, carrier_frames[c] - frames));
      return;
    end
    modcod = frame_tag_modcod[c][frames];
    if (modcod == modcod_before) cost = cost_before;
    else if (modcod == first) cost = cost_first;
    else cost = cost_second;
    if (modcod != modcod_before && modcod != first && modcod != second) begin
      report_error($sformatf("%s: first frame at ModCod %0d", what, modcod));
    end else if (offset <= -TWO_WRITES_MARGIN && modcod != second) begin
      report_error($sformatf("%s: first frame at ModCod %0d, both writes came well ahead of it", what, modcod));
    end else if (offset >= TWO_WRITES_MARGIN && modcod != modcod_before) begin
      report_error($sformatf("%s: first frame at ModCod %0d, it opened well ahead of the writes", what, modcod));
    end
    if (frame_tag_modcod[c][frames + 1] != second) begin
      report_error($sformatf("%s: second frame at ModCod %0d", what, frame_tag_modcod[c][frames + 1]));
    end
    if (read_modcod[4:0] != modcod || read_modcod[12:8] != second || read_modcod[15] != (modcod != second)) begin
      report_error($sformatf("%s: MODCOD read 0x%04x with the first frame at ModCod %0d", what, read_modcod[15:0], modcod));
    end
    if (read_cost[13:0] != cost_second || read_cost[29:16] != cost) begin
      report_error($sformatf("%s: COST read 0x%08x, expected staged 0x%04x and active 0x%04x", what, read_cost, cost_second, cost));
    end
    if (read_outstanding != frame_bytes(modcod) || read_finish != finish_of(frame_bytes(modcod), cost)) begin
      report_error($sformatf("%s: OUTSTD %0d FINISH 0x%07x with the first frame stalled, expected %0d and 0x%07x",
                             what, read_outstanding, read_finish, frame_bytes(modcod), finish_of(frame_bytes(modcod), cost)));
    end
    $display("%s: first frame at ModCod %0d", what, modcod);
  endtask

  // Setting switches on all four carriers within a few cycles. Each idle carrier takes a new
  // setting, written in consecutive configuration beats, and then a one-byte packet, in carrier
  // order on consecutive cycles. The four rebuilds queue for the shared multiplier behind each
  // other and behind the early-close charges, the last one for about 15 cycles, and carrier 3's
  // frame closes early while its rebuild still waits. Later trials add a second packet for
  // carrier 3, taken 1 to 8 cycles after its first one. Up to 6 cycles later it is still chosen
  // before the hold, at 6 in the switch cycle itself, and from 7 on it waits for the rebuild to
  // end and opens a frame of its own. At 4, carrier 3's rebuild starts in the cycle of its own
  // overhead report and its charge waits behind the rebuild's second job.
  // The outputs are stalled, so W holds each whole frame and F must equal W at the new cost.
  localparam int FOUR_SWITCH_TRIALS = 12;
  localparam int FOUR_SWITCH_PLAIN = 4;
  localparam int FOUR_SWITCH_SETTLE = 100;

  task automatic case_four_switches();
    bit [31:0] commands[$];
    int addresses[$];
    int choices[$];
    int modcods [CARRIERS];
    int costs [CARRIERS];
    int sequences [CARRIERS + 1];
    int frames [CARRIERS];
    longint accepted [CARRIERS + 1];
    int key;
    int later;
    bit [31:0] read_modcod;
    bit [31:0] read_cost;
    longint outstanding;
    longint finish;
    longint held;
    int own_frame = 0;
    string what;
    window_on = 1'b0;
    map_case_streams(CASE_STREAM);

    for (int trial = 0; trial < FOUR_SWITCH_TRIALS; trial++) begin
      later = (trial < FOUR_SWITCH_PLAIN) ? 0 : trial - FOUR_SWITCH_PLAIN + 1;
      what = (later == 0) ? $sformatf("four switches, trial %0d", trial)
                          : $sformatf("four switches, trial %0d (second packet of carrier 3 %0d cycles later)", trial, later);
      wait_settled();

      // New ModCod and cost on every carrier, the costs first
      commands.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        choices.delete();
        for (int m = 1; m <= 4; m++) if (m != model_modcod_active[c]) choices.push_back(m);
        modcods[c] = choices[(trial + c) % 3];
        costs[c] = 'h0A0 + 'h28 * ((3 * trial + 5 * c) % 13);
        if (costs[c] == model_cost_active[c]) costs[c] += 'h08;
        commands.push_back(command_write(address_cost(c), costs[c]));
        frames[c] = carrier_frames[c];
        sequences[c] = model_sequence[CASE_STREAM + c];
      end
      sequences[CARRIERS] = model_sequence[CASE_STREAM + 3] + 1;
      for (int c = 0; c < CARRIERS; c++) commands.push_back(command_write(address_modcod(c), modcods[c]));

      set_ready(4'hF, READY_STALL);
      wait_cycles(2);
      queue_config(commands);
      for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, 1);
      if (later > 0) queue_packet(CASE_STREAM + 3, 1, later - 1);
      wait_sent();

      // The packets must have gone in back to back, or the switches do not meet
      for (int p = 0; p < CARRIERS + (later > 0); p++) begin
        key = (CASE_STREAM + ((p < CARRIERS) ? p : 3)) * 65536 + sequences[p];
        accepted[p] = expected.exists(key) ? expected[key].accepted_cycle : -1;
      end
      for (int c = 1; c < CARRIERS; c++) begin
        if (accepted[c] != accepted[0] + c) begin
          report_error($sformatf("%s: carrier %0d's packet taken at cycle %0d, carrier 0's at %0d", what, c, accepted[c], accepted[0]));
        end
      end
      if (later > 0 && accepted[CARRIERS] != accepted[3] + later) begin
        report_error($sformatf("%s: carrier 3's second packet taken at cycle %0d, its first at %0d", what, accepted[CARRIERS], accepted[3]));
      end

      wait_cycles(FOUR_SWITCH_SETTLE);
      addresses.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        addresses.push_back(address_modcod(c));
        addresses.push_back(address_cost(c));
        addresses.push_back(address_outstanding(c));
        addresses.push_back(address_finish(c));
      end
      probe_reads(addresses);
      set_ready(4'hF, READY_ALWAYS);
      wait_settled();
      if (probe_value.size() != addresses.size()) continue;

      // Carrier 3's second packet is in its first frame when it was chosen before the hold, and
      // opens a frame of its own when it waited for the rebuild to end
      for (int c = 0; c < CARRIERS; c++) begin
        read_modcod = probe_value[4 * c];
        read_cost = probe_value[4 * c + 1];
        outstanding = probe_value[4 * c + 2][15:0];
        finish = probe_value[4 * c + 3][27:0];
        held = frame_bytes(modcods[c]);
        if (c == 3 && later > 0 && carrier_frames[c] == frames[c] + 2) begin
          held += 6;
          own_frame++;
        end else if (carrier_frames[c] != frames[c] + 1) begin
          report_error($sformatf("%s: carrier %0d sent %0d frames, expected 1", what, c, carrier_frames[c] - frames[c]));
        end
        if (read_modcod[4:0] != modcods[c] || read_modcod[15] || read_cost[29:16] != costs[c]) begin
          report_error($sformatf("%s: carrier %0d MODCOD 0x%04x COST 0x%08x, expected ModCod %0d at cost 0x%04x applied",
                                 what, c, read_modcod[15:0], read_cost, modcods[c], costs[c]));
        end
        if (outstanding != held || finish != finish_of(held, costs[c])) begin
          report_error($sformatf("%s: carrier %0d OUTSTD %0d FINISH 0x%07x with its output stalled, expected %0d and 0x%07x (ModCod %0d, cost 0x%04x)",
                                 what, c, outstanding, finish, held, finish_of(held, costs[c]), modcods[c], costs[c]));
        end
      end
    end
    $display("four switches: %0d trials, carrier 3's second packet in a frame of its own in %0d of %0d",
             FOUR_SWITCH_TRIALS, own_frame, FOUR_SWITCH_TRIALS - FOUR_SWITCH_PLAIN);
    if (own_frame == 0 || own_frame == FOUR_SWITCH_TRIALS - FOUR_SWITCH_PLAIN) begin
      report_error("four switches: carrier 3's second packets fell all before or all after its hold");
    end
  endtask

  // Two settings in quick succession on one loaded carrier. Packets longer than the frame follow
  // each other, with a MODCOD write after the second packet and another one or two packets later,
  // so the first setting holds for only two frames and the second rebuild starts with frames of
  // the first setting still outstanding. Once the second setting's first frame is on the output,
  // every byte held is at that setting, and with the output stalled F must equal W at its cost.
  localparam int DOUBLE_SWITCH_TRIALS = 6;
  localparam int DOUBLE_SWITCH_PACKETS = 9;
  localparam int DOUBLE_SWITCH_LENGTH = 700;

  task automatic case_double_switch();
    for (int trial = 0; trial < DOUBLE_SWITCH_TRIALS; trial++) begin
      double_switch_trial(trial % CARRIERS, 1 + trial % 2, trial);
    end
  endtask

  task automatic double_switch_trial(int c, int apart, int trial);
    bit [31:0] commands[$];
    int choices[$];
    int stream = CASE_STREAM + c;
    int frames = carrier_frames[c];
    int modcod_before = model_modcod_active[c];
    int first;
    int second;
    int cost_first;
    int cost_second;
    int modcod;
    int stage = 0;
    int at_first = 0;
    int at_second = 0;
    bit in_order = 1'b1;
    longint start;
    string what;
    string order = "";

    for (int m = 1; m <= 4; m++) if (m != modcod_before) choices.push_back(m);
    first = choices[trial % 3];
    second = choices[(trial + 1) % 3];
    cost_first = 'h0C0 + 'h40 * first;
    cost_second = 'h0D0 + 'h40 * second;
    what = $sformatf("double switch, trial %0d (carrier %0d, ModCod %0d then %0d and %0d, writes %0d packets apart)",
                     trial, c, modcod_before, first, second, apart);

    window_on = 1'b0;
    for (int i = 0; i < DOUBLE_SWITCH_PACKETS; i++) begin
      queue_packet(stream, DOUBLE_SWITCH_LENGTH);
      commands.delete();
      if (i == 1) begin
        commands.push_back(command_write(address_cost(c), cost_first));
        commands.push_back(command_write(address_modcod(c), first));
      end else if (i == 1 + apart) begin
        commands.push_back(command_write(address_cost(c), cost_second));
        commands.push_back(command_write(address_modcod(c), second));
      end
      if (commands.size() > 0) queue_config(commands);
    end
    wait_sent();

    // Stall in the second setting's first frame, or a later one
    start = cycle;
    while (!(frame_data[c].size() > 0 && frame_modcod[c] == second) && cycle - start < 20000) @(posedge clk);
    if (frame_data[c].size() == 0 || frame_modcod[c] != second) begin
      report_error($sformatf("%s: no frame at ModCod %0d came", what, second));
    end else begin
      set_ready(1 << c, READY_STALL);
      wait_cycles(300);
      check_finish_stalled(c, cost_second, 0, what);
      set_ready(1 << c, READY_ALWAYS);
    end
    wait_settled();

    // Frames at the old setting, then the first, then the second
    for (int f = frames; f < carrier_frames[c]; f++) begin
      modcod = frame_tag_modcod[c][f];
      order = {order, $sformatf(" %0d", modcod)};
      if (modcod == first && stage <= 1) begin
        stage = 1;
        at_first++;
      end else if (modcod == second) begin
        stage = 2;
        at_second++;
      end else if (modcod != modcod_before || stage > 0) begin
        in_order = 1'b0;
      end
    end
    $display("%s: frames at ModCod%s", what, order);
    if (!in_order) report_error($sformatf("%s: frames out of setting order:%s", what, order));
    if (at_first == 0) report_error($sformatf("%s: the first setting was never applied", what));
    if (at_second == 0) report_error($sformatf("%s: the second setting was never applied", what));
  endtask

  // A MODCOD write to each loaded carrier under packets longer than any frame, so that every
  // frame ends with more = 1 and the next one opens at once
  task automatic case_write_under_load();
    bit [31:0] commands[$];
    int frames [2];
    int more [2];
    window_on = 1'b0;
    for (int c = 0; c < 2; c++) begin
      frames[c] = carrier_frames[c];
      more[c] = frames_more[c];
    end
    watch_writes = 1'b1;
    for (int i = 0; i < 28; i++) begin
      queue_packet(2 + 3 * (i % 10), 2000);
      commands.delete();
      case (i)
        6: commands.push_back(command_write(address_modcod(0), 9));
        11: commands.push_back(command_write(address_modcod(1), 8));
        17: commands.push_back(command_write(address_modcod(0), 7));
        22: commands.push_back(command_write(address_modcod(1), 10));
        default: ;
      endcase
      if (commands.size() > 0) queue_config(commands);
    end
    wait_settled();
    watch_writes = 1'b0;
    for (int c = 0; c < 2; c++) begin
      $display("write under load: carrier %0d sent %0d frames, %0d ending with more = 1", c,
               carrier_frames[c] - frames[c], frames_more[c] - more[c]);
      if (watch_on[c]) report_error($sformatf("carrier %0d never applied the ModCod %0d written at cycle %0d", c, watch_modcod[c], watch_cycle[c]));
      if (2 * (frames_more[c] - more[c]) < carrier_frames[c] - frames[c]) begin
        report_error($sformatf("carrier %0d: fewer than half its frames under load ended with more = 1", c));
      end
    end
  endtask

  // Reorder wait in time: a long packet on a slow carrier, overtaken by one-word packets of its
  // stream on a fast one. A packet overtaken by later ones of its stream must arrive at most
  // skew + (B + 10) x cost / 4 + D cycles after the first of them, B being its charged bytes,
  // cost in cycles a word and D the early close delay of 15 cycles. The byte term counts one
  // frame header and leaves out the word of eligibility lag and the overhead of a frame ahead,
  // so it is tighter than the bound needs, and these trials still meet it.
  localparam int WAIT_STREAM = 12;
  localparam int WAIT_IDLE_STREAM = 15;
  localparam int WAIT_ONE_STREAM = 16;
  localparam int EARLY_CLOSE_DELAY = 15;

  // A lone one-word packet closes its frame in a fixed time, one cycle short of D
  localparam int ONE_WORD_CLOSE_DELAY = 14;

  // The select stage takes a word two cycles after the pins do (ingress register and parse), as
  // long as nothing holds ingress
  localparam int SELECT_AFTER_ACCEPT = 2;

  // D runs from the choice of a packet's last word to the cycle in which the first beat of its
  // frame is offered, which the modulator's tready does not move. A lone word takes 14 cycles
  // exactly, and a packet of two words 1 to 3 cycles less.
  task automatic check_close_delay(int c, int sequence_number, int words, string what);
    longint taken;
    longint delay;
    if (!wait_offered.exists(sequence_number)) begin
      report_error($sformatf("%s: stream %0d sequence %0d never arrived", what, wait_stream, sequence_number));
      return;
    end
    taken = wait_last_word[sequence_number] + SELECT_AFTER_ACCEPT;
    delay = wait_offered[sequence_number] - taken;
    $display("%s: carrier %0d, first beat offered %0d cycles after the choice of the last word at cycle %0d",
             what, c, delay, taken);
    if (words == 1 && delay != ONE_WORD_CLOSE_DELAY) begin
      report_error($sformatf("%s: carrier %0d offered the frame %0d cycles after the choice of the packet's word, expected %0d",
                             what, c, delay, ONE_WORD_CLOSE_DELAY));
    end else if (words > 1 && (delay < ONE_WORD_CLOSE_DELAY - 3 || delay > ONE_WORD_CLOSE_DELAY - 1)) begin
      report_error($sformatf("%s: carrier %0d offered the frame %0d cycles after the choice of the packet's last word, expected %0d to %0d",
                             what, c, delay, ONE_WORD_CLOSE_DELAY - 3, ONE_WORD_CLOSE_DELAY - 1));
    end
  endtask

  // Back-to-back packets into an idle carrier, taken before the early close holds it, so that
  // they share one frame. Its first beat comes within D of the choice of the last word.
  task automatic check_burst_delay(int c, int lengths[$]);
    int first;
    int last;
    longint delay;
    string what = "burst of";
    foreach (lengths[i]) what = {what, $sformatf(" %0d", lengths[i])};
    what = {what, $sformatf(" bytes on carrier %0d", c)};
    wait_stream = WAIT_ONE_STREAM + c;
    wait_offered.delete();
    first = model_sequence[wait_stream];
    foreach (lengths[i]) queue_packet(wait_stream, lengths[i]);
    wait_settled();
    last = model_sequence[wait_stream] - 1;
    wait_stream = -1;
    if (!wait_offered.exists(first) || !wait_offered.exists(last)) begin
      report_error($sformatf("%s: a packet never arrived", what));
    end else if (wait_offered[first] != wait_offered[last]) begin
      report_error($sformatf("%s: the packets took more than one frame", what));
    end else begin
      delay = wait_offered[last] - (wait_last_word[last] + SELECT_AFTER_ACCEPT);
      $display("%s: first beat offered %0d cycles after the choice of the last word", what, delay);
      if (delay > EARLY_CLOSE_DELAY) begin
        report_error($sformatf("%s: first beat offered %0d cycles after the choice of the last word, D is %0d",
                               what, delay, EARLY_CLOSE_DELAY));
      end
    end
  endtask

  task automatic case_reorder_wait();
    bit [31:0] commands[$];
    int modcods[3] = '{10, 1, 10};
    int two_words[3] = '{5, 7, 8};
    int costs [3];
    int first;
    real rate;
    window_on = 1'b0;

    // Carriers 0 and 2 fast at 8/9, carrier 1 slow at 1/4, with modulators at those rates
    for (int c = 0; c < 3; c++) begin
      rate = 2.0 * spectral_efficiency(modcods[c]) / 2.5;
      ready_mode[c] = READY_RATE;
      ready_rate[c] = int'(rate / 2.0 * 65536.0);
      costs[c] = cost_for_rate(real'(ready_rate[c]) * 2.0 / 65536.0);
      commands.push_back(command_write(address_cost(c), costs[c]));
      commands.push_back(command_write(address_modcod(c), modcods[c]));
      commands.push_back(command_write(address_skew(c), WINDOW_SKEW));
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (s >= WAIT_ONE_STREAM && s < WAIT_ONE_STREAM + 3) commands.push_back(command_write(address_mask(s), 1 << (s - WAIT_ONE_STREAM)));
      else commands.push_back(command_write(address_mask(s), 4'h0));
    end
    send_commands(commands);

    // D on each idle carrier, from the second round, once every setting applies
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 3; c++) begin
        wait_stream = WAIT_ONE_STREAM + c;
        wait_offered.delete();
        first = model_sequence[wait_stream];
        queue_packet(wait_stream, 1);
        wait_settled();
        if (round == 1) check_close_delay(c, first, 1, "early close, one word");
        first = model_sequence[wait_stream];
        queue_packet(wait_stream, two_words[c]);
        wait_settled();
        if (round == 1) check_close_delay(c, first, 2, "early close, two words");
      end
    end
    wait_stream = -1;

    // In each burst a header falls at lane 7, which splits its word, and the packer then runs a
    // word behind the queue up to the end of the burst
    check_burst_delay(0, '{2, 8, 8, 8});
    check_burst_delay(0, '{2, 6, 5, 8});
    check_burst_delay(0, '{2, 8, 6, 5});
    check_burst_delay(0, '{1, 1, 6, 8, 8});

    // A header at lane 7 splits the tag and costs the packer a cycle, and a segment field at
    // lane 7 takes two patch writes. The close waits for every queued patch and the last partial
    // word, so these two bursts take D, one cycle more than a lone word.
    check_burst_delay(0, '{2, 11, 4, 4});
    check_burst_delay(0, '{7, 6, 4, 4});

    // As the protocol models propose: the fast carrier 0 closes a frame early just ahead of
    // the long packet's choice, so the long packet goes to the slow carrier 1
    commands.delete();
    for (int c = 0; c < 3; c++) commands.push_back(command_write(address_mask(WAIT_ONE_STREAM + c), 4'h0));
    commands.push_back(command_write(address_mask(WAIT_STREAM), 4'h3));
    send_commands(commands);
    reorder_trial(WAIT_STREAM, 1'b1, costs);

    // With the fast carrier 2 idle, the long packet takes the slow carrier 1 on the tie, and
    // the first one-word packet after it leaves at once
    commands.delete();
    commands.push_back(command_write(address_mask(WAIT_STREAM), 4'h0));
    commands.push_back(command_write(address_mask(WAIT_IDLE_STREAM), 4'h6));
    send_commands(commands);
    reorder_trial(WAIT_IDLE_STREAM, 1'b0, costs);
    case_pause();
  endtask

  task automatic reorder_trial(int stream, bit lead, int costs[3]);
    int first;
    int last;
    int long_packet;
    int over;
    int count;
    int most = 0;
    int overtaken = 0;
    int carrier;
    int length;
    int gap;
    longint waited;
    longint bound;
    longint worst = -1000000;
    string worst_text = "none";

    wait_stream = stream;
    wait_arrival.delete();
    wait_carrier.delete();
    wait_bytes.delete();
    first = model_sequence[stream];
    long_packet = first + lead;
    if (lead) queue_packet(stream, 1);
    queue_packet(stream, 1500, lead ? 6 : 0);
    for (int i = 0; i < 300; i++) begin
      gap = random_range(0, 12);
      length = random_range(1, 4);
      queue_packet(stream, length, gap);
    end
    wait_settled();
    wait_stream = -1;
    last = model_sequence[stream];

    for (int n = first; n < last; n++) begin
      if (!wait_arrival.exists(n)) continue;
      over = -1;
      count = 0;
      for (int m = n + 1; m < last; m++) begin
        if (wait_arrival.exists(m) && wait_arrival[m] < wait_arrival[n]) begin
          count++;
          if (over < 0 || wait_arrival[m] < wait_arrival[over]) over = m;
        end
      end
      if (count == 0) continue;
      overtaken++;
      if (count > most) most = count;
      carrier = wait_carrier[n];
      waited = wait_arrival[n] - wait_arrival[over];
      bound = WINDOW_SKEW + byte_cycles(wait_bytes[n] + 10, costs[carrier]) + EARLY_CLOSE_DELAY;
      if (waited - bound > worst) begin
        worst = waited - bound;
        worst_text = $sformatf("sequence %0d on carrier %0d, %0d bytes, taken at cycle %0d, arrived at %0d, %0d cycles after sequence %0d (taken at %0d), bound %0d",
                               n, carrier, wait_bytes[n], wait_accept[n], wait_arrival[n], waited, over, wait_accept[over], bound);
      end
      if (waited > bound) begin
        report_error($sformatf("reorder wait: stream %0d sequence %0d (%0d bytes on carrier %0d) arrived at cycle %0d, %0d cycles after sequence %0d, bound %0d (skew %0d + %0d bytes at cost 0x%04x + D %0d)",
                               stream, n, wait_bytes[n], carrier, wait_arrival[n], waited, over, bound, WINDOW_SKEW,
                               wait_bytes[n] + 10, costs[carrier], EARLY_CLOSE_DELAY));
      end
    end
    $display("reorder wait, stream %0d: %0d of %0d packets overtaken, the most by %0d packets; closest to the bound: %s",
             stream, overtaken, last - first, most, worst_text);
    if (!wait_arrival.exists(long_packet) || wait_carrier[long_packet] != 1 || wait_bytes[long_packet] != 1505) begin
      report_error($sformatf("reorder wait, stream %0d: the long packet did not go to the slow carrier", stream));
    end else if (overtaken == 0) begin
      report_error($sformatf("reorder wait, stream %0d: no packet was overtaken", stream));
    end
  endtask

  // A pause inside a packet holds the early close: a one-byte packet in carrier 0's open frame,
  // the next packet on carrier 2, then a two-word packet chosen for carrier 0 that pauses for
  // 1,000 cycles after its first word. The frame must hold both packets of carrier 0 and be
  // offered within D of the choice of the paused packet's last word.
  localparam int PAUSE_STREAM = 19;
  localparam int PAUSE_CYCLES = 1000;

  task automatic case_pause();
    bit [31:0] commands[$];
    int first;
    commands.push_back(command_write(address_mask(WAIT_IDLE_STREAM), 4'h0));
    commands.push_back(command_write(address_mask(PAUSE_STREAM), 4'h5));
    send_commands(commands);

    wait_stream = PAUSE_STREAM;
    wait_arrival.delete();
    wait_carrier.delete();
    wait_offered.delete();
    first = model_sequence[PAUSE_STREAM];
    queue_packet(PAUSE_STREAM, 1);
    queue_packet(PAUSE_STREAM, 8);
    queue_beat(random32(), 4'hF, {1'b0, 5'(PAUSE_STREAM)}, 1'b0, 1'b0, 0);
    queue_beat(random32(), 4'h1, {1'b0, 5'(PAUSE_STREAM)}, 1'b1, 1'b0, PAUSE_CYCLES);
    wait_settled();

    if (!wait_arrival.exists(first) || !wait_arrival.exists(first + 1) || !wait_arrival.exists(first + 2)) begin
      report_error("pause: a packet of the case never arrived");
    end else if (wait_carrier[first] != 0 || wait_carrier[first + 1] != 2 || wait_carrier[first + 2] != 0) begin
      report_error($sformatf("pause: packets went to carriers %0d, %0d and %0d, expected 0, 2 and 0",
                             wait_carrier[first], wait_carrier[first + 1], wait_carrier[first + 2]));
    end else begin
      $display("pause: sequence %0d arrived %0d cycles after sequence %0d and %0d cycles after the paused packet's last word",
               first, wait_arrival[first] - wait_arrival[first + 1], first + 1, wait_arrival[first] - wait_last_word[first + 2]);
      if (wait_offered[first] != wait_offered[first + 2]) begin
        report_error($sformatf("pause: carrier 0 offered sequence %0d in a frame at cycle %0d, ahead of the paused packet's frame at cycle %0d",
                               first, wait_offered[first], wait_offered[first + 2]));
      end
      check_close_delay(0, first + 2, 2, "pause");
    end
    wait_stream = -1;
  endtask

  // Byte counters past 32 KB: each carrier packs 36,000 bytes of stream 0, steered to it by a
  // mask write ahead of each packet. The counter rows are read through an OR over the streams,
  // in which stream 0 passes every stage. Stream 20 first takes carrier 0's row past 128 KB, so
  // a high bit of one row that leaks into another's update shows in stream 0's count.
  localparam int LONG_COUNT_STREAM = 20;
  localparam int LONG_COUNT_PACKETS = 88;

  task automatic case_long_counts(int rounds = 24);
    bit [31:0] commands[$];
    commands.push_back(command_write(address_mask(LONG_COUNT_STREAM), 4'h1));
    queue_config(commands);
    for (int i = 0; i < LONG_COUNT_PACKETS; i++) queue_packet(LONG_COUNT_STREAM, 1500);
    wait_settled(100000);
    if (carrier_bytes[0][LONG_COUNT_STREAM] < 32'h2_0000) begin
      report_error($sformatf("long counts: stream %0d packed only %0d bytes on carrier 0", LONG_COUNT_STREAM,
                             carrier_bytes[0][LONG_COUNT_STREAM]));
    end
    for (int i = 0; i < rounds; i++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        commands.delete();
        commands.push_back(command_write(address_mask(0), 1 << c));
        queue_config(commands);
        queue_packet(0, 1500);
      end
    end
    wait_settled();
  endtask

  // Reset pulse in test mode, between two clock edges. The block leaves reset at once, so a
  // flop that rst_n does not clear shows its state from before.
  task automatic pulse_reset();
    test_mode = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    bench_reset();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(3);
    test_mode = 1'b0;
  endtask

  // Each trial has a setting switch and a queue word in flight on every carrier, and the pulse
  // falls a cycle later than in the trial before. After it, F must match W at fresh settings.
  localparam int PULSE_TRIALS = 12;
  localparam int PULSE_STREAM = 24;

  task automatic case_pulse_resets();
    int costs[CARRIERS] = '{'h0C0, 'h140, 'h1C0, 'h240};
    for (int trial = 0; trial < PULSE_TRIALS; trial++) begin
      apply_reset(3);
      wait_cycles(4);
      plan_defaults();
      for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = 4'h0;
      for (int c = 0; c < CARRIERS; c++) begin
        plan_modcod[c] = 1;
        plan_mask[PULSE_STREAM + c] = 1 << c;
      end
      send_plan();
      last_data_accept = -1;
      for (int c = 0; c < CARRIERS; c++) queue_packet(PULSE_STREAM + c, 1);
      while (last_data_accept < 0) @(posedge clk);
      wait_cycles(trial);
      pulse_reset();

      for (int c = 0; c < CARRIERS; c++) plan_cost[c] = costs[c];
      send_plan();
      set_ready(4'hF, READY_STALL);
      wait_cycles(2);
      for (int c = 0; c < CARRIERS; c++) queue_packet(PULSE_STREAM + c, 1);
      wait_sent();
      wait_cycles(80);
      for (int c = 0; c < CARRIERS; c++) check_finish_stalled(c, costs[c], frame_bytes(1), $sformatf("pulse %0d cycles after the packets", trial));
      set_ready(4'hF, READY_ALWAYS);
      wait_settled();
    end
  endtask

  // Burst sweep
  //
  // Bursts of back-to-back packets of one stream into an idle carrier, each measured as
  // check_burst_delay does. Streams 8 to 11 are masked to carriers 0 to 3 alone, and the bursts
  // take the carriers in turn, so that three frames drain while the next burst goes in. A burst
  // shares one frame only while its first words reach the select stage within 7 cycles of the
  // first one, since the carrier is held from close_request on. Every packet but the last
  // therefore fits in 6 words, and the last one may be as long as the frame allows.
  //
  // An idle carrier opens the frame at position 0, so the first packet's header is always at
  // lane 0 and the other lanes are reached through a lead-in of packets ahead of the measured
  // one. The packer sees a packet through its header lane, its byte count and the state that
  // the packets ahead of it left behind (its backlog and the segment patches waiting for the
  // write port). That state is fixed by the lead-in, so the sweep sends:
  //
  //   * every lead-in of up to 2 words (25), each followed by a packet of 1 to 32 bytes, which
  //     gives every header lane with every length and tkeep ending (both forms)
  //   * every lead-in of 3 words, each followed by every length (full form)
  //   * every lead-in of 1 to 6 words, which is every burst that can share a frame, followed
  //     by a last packet of 1 to 32 bytes in turn (full form)
  //   * random bursts from the same space, drawn with the run's seed
  //   * the bursts that take D in the full form (short form)
  //   * bursts that leave 0 to 17 bytes of the data field, at each of the 10 short frame sizes
  //     (full form)
  //
  // The run counts the (header lane, length) pairs it has sent and fails when a last packet's
  // pair, or in the full form a pair that a shared frame allows ahead of it, is missing.
  //
  // The packer sees the ModCod only through the frame's data size. Below 18 bytes of space it
  // stops writing two-word segments with the header, and below 9 it cuts chunks at the frame's
  // end. ModCods of one frame size are alike in the partition but for tuser, and the drain's
  // first beat does not depend on the frame size. The other bursts end at least 280 bytes short
  // of the smallest data field, so they run at ModCod 1, whose frames drain fastest.
  //
  // D holds for a frame whose early close is granted at once. Bursts of the carriers in turn
  // close their frames within a few cycles of each other, and with ingress empty a request waits
  // while another carrier is held or asks, at most 14 cycles for each such carrier (5 from its
  // grant to its close and 9 from its report to the cycle after its charge lands). So each burst
  // counts the other carriers closing a frame between the choice of its last word and its first
  // beat, as the ports show them. A carrier counts as closing from the choice of its burst's
  // first word until 6 cycles after its frame's first beat is offered, since that beat comes 3
  // cycles after the report at the earliest and the charge lands within 8, so it can be asking
  // or held only then. The burst then meets D plus 14 cycles for each of them, and the bursts
  // that no other carrier can have delayed must reach D itself.
  localparam int SWEEP_STREAM = 8;
  localparam int SWEEP_WAIT = 4000;
  localparam int SWEEP_FIRST_WORDS = 7;
  localparam int SWEEP_LONGEST = 32;
  localparam int SWEEP_RANDOM_SHORT = 300;
  localparam int SWEEP_RANDOM_FULL = 5000;
  localparam int SWEEP_FRAME_END = 18;
  localparam int GRANT_WAIT_EACH = 14;
  localparam int CHARGE_AFTER_OFFER = 6;

  int     sweep_lengths [CARRIERS][$];
  int     sweep_first [CARRIERS];
  bit     sweep_busy [CARRIERS];
  int     sweep_carrier_next = 0;
  int     sweep_bursts = 0;
  int     sweep_worst = -1;
  string  sweep_worst_text = "none";
  int     sweep_worst_count = 0;
  int     sweep_histogram [int];
  int     sweep_others_histogram [int];
  int     sweep_wait_worst = 0;
  string  sweep_wait_text = "none";
  longint sweep_span_start [CARRIERS][$];
  longint sweep_span_end [CARRIERS][$];
  int     sweep_sizes [int];
  bit     sweep_last_seen [8][SWEEP_LONGEST + 1];
  bit     sweep_inner_seen [8][4 * (SWEEP_FIRST_WORDS - 1) + 1];

  // Lead-ins, each length in five bits from the low end, shortest first
  longint lead_code [$];
  int     lead_count [$];
  int     lead_words [$];

  function automatic int packet_words(int length);
    return (length + 3) / 4;
  endfunction

  function automatic string burst_text(int lengths[$]);
    string text = "";
    string lanes = "";
    int lane = 0;
    foreach (lengths[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", lengths[i])};
      lanes = {lanes, (i == 0) ? "" : " ", $sformatf("%0d", lane)};
      lane = (lane + 5 + lengths[i]) % 8;
    end
    return {"'{", text, "} (header lanes ", lanes, ")"};
  endfunction

  task automatic list_lead_ins(int most_words);
    lead_code = '{0};
    lead_count = '{0};
    lead_words = '{0};
    for (int i = 0; i < lead_code.size(); i++) begin
      for (int n = 1; n <= 4 * (most_words - lead_words[i]); n++) begin
        lead_code.push_back(lead_code[i] | (longint'(n) << (5 * lead_count[i])));
        lead_count.push_back(lead_count[i] + 1);
        lead_words.push_back(lead_words[i] + packet_words(n));
      end
    end
  endtask

  function automatic void lead_in_burst(int index, int last, ref int lengths[$]);
    lengths.delete();
    for (int i = 0; i < lead_count[index]; i++) lengths.push_back(int'((lead_code[index] >> (5 * i)) & 31));
    lengths.push_back(last);
  endfunction

  // Other carriers closing a frame of their bursts between two cycles
  function automatic int sweep_others(int c, longint taken, longint offered);
    int count = 0;
    int key;
    bit closing;
    longint start;
    for (int d = 0; d < CARRIERS; d++) begin
      if (d == c) continue;
      closing = 1'b0;

      // Bursts already collected, newest first
      for (int i = sweep_span_start[d].size() - 1; i >= 0; i--) begin
        if (sweep_span_end[d][i] < taken) break;
        if (sweep_span_start[d][i] <= offered) begin
          closing = 1'b1;
          break;
        end
      end

      // The burst in flight, closing until further notice while its frame has not been offered
      if (!closing && sweep_busy[d]) begin
        key = (SWEEP_STREAM + d) * 65536 + sweep_first[d];
        start = -1;
        if (sweep_accepted.exists(key)) begin
          start = sweep_accepted[key] + SELECT_AFTER_ACCEPT;
        end else if (expected.exists(key)) begin
          start = expected[key].accepted_cycle + SELECT_AFTER_ACCEPT;
        end
        if (start >= 0 && start <= offered) begin
          if (sweep_offered.exists(key)) begin
            closing = sweep_offered[key] + CHARGE_AFTER_OFFER >= taken;
          end else if (frame_offered[d] >= start) begin
            closing = frame_offered[d] + CHARGE_AFTER_OFFER >= taken;
          end else begin
            closing = 1'b1;
          end
        end
      end
      if (closing) count++;
    end
    return count;
  endfunction

  task automatic sweep_collect(int c);
    int stream = SWEEP_STREAM + c;
    int count = sweep_lengths[c].size();
    int keys [$];
    int words = 0;
    int lane = 0;
    bit arrived;
    bit one_frame = 1'b1;
    longint start = cycle;
    longint delay;
    longint taken;
    int others;
    string what;
    foreach (sweep_lengths[c][i]) begin
      keys.push_back(stream * 65536 + (sweep_first[c] + i) % 65536);
      words += packet_words(sweep_lengths[c][i]);
    end
    what = $sformatf("burst %s on carrier %0d", burst_text(sweep_lengths[c]), c);
    do begin
      arrived = 1'b1;
      foreach (keys[i]) if (!sweep_offered.exists(keys[i])) arrived = 1'b0;
      if (!arrived) begin
        @(posedge clk);
        if (cycle - start > SWEEP_WAIT) begin
          report_error($sformatf("%s: a packet never arrived", what));
          break;
        end
      end
    end while (!arrived);
    sweep_busy[c] = 1'b0;

    if (arrived) begin
      foreach (keys[i]) if (sweep_offered[keys[i]] != sweep_offered[keys[0]]) one_frame = 1'b0;
      taken = sweep_last_word[keys[count - 1]] + SELECT_AFTER_ACCEPT;
      delay = sweep_offered[keys[count - 1]] - taken;
      others = sweep_others(c, taken, sweep_offered[keys[count - 1]]);
      sweep_span_start[c].push_back(sweep_accepted[keys[0]] + SELECT_AFTER_ACCEPT);
      sweep_span_end[c].push_back(sweep_offered[keys[0]] + CHARGE_AFTER_OFFER);
      if (!one_frame) begin
        report_error($sformatf("%s: the packets took more than one frame", what));
      end else if (sweep_last_word[keys[count - 1]] - sweep_accepted[keys[0]] != words - 1) begin
        report_error($sformatf("%s: its %0d words took %0d cycles at the pins", what, words,
                               sweep_last_word[keys[count - 1]] - sweep_accepted[keys[0]] + 1));
      end else begin
        sweep_bursts++;
        sweep_histogram[int'(delay)] = sweep_histogram.exists(int'(delay)) ? sweep_histogram[int'(delay)] + 1 : 1;
        sweep_others_histogram[others] = sweep_others_histogram.exists(others) ? sweep_others_histogram[others] + 1 : 1;
        sweep_sizes[count] = sweep_sizes.exists(count) ? sweep_sizes[count] + 1 : 1;
        foreach (sweep_lengths[c][i]) begin
          if (i == count - 1 && sweep_lengths[c][i] <= SWEEP_LONGEST) sweep_last_seen[lane][sweep_lengths[c][i]] = 1'b1;
          if (i < count - 1) sweep_inner_seen[lane][sweep_lengths[c][i]] = 1'b1;
          lane = (lane + 5 + sweep_lengths[c][i]) % 8;
        end
        if (others == 0) begin
          if (delay > sweep_worst) begin
            sweep_worst = delay;
            sweep_worst_count = 0;
            sweep_worst_text = what;
          end
          if (delay == sweep_worst) begin
            sweep_worst_count++;
            if (sweep_worst_count <= 8) $display("burst sweep: %0d cycles for %s", delay, what);
          end
        end else if (delay - EARLY_CLOSE_DELAY > sweep_wait_worst) begin
          sweep_wait_worst = delay - EARLY_CLOSE_DELAY;
          sweep_wait_text = $sformatf("%s with %0d other carriers closing", what, others);
        end
        if (delay > EARLY_CLOSE_DELAY + GRANT_WAIT_EACH * others) begin
          report_error($sformatf("%s: first beat offered %0d cycles after the choice of the last word, D is %0d and %0d other carriers closing allow %0d more",
                                 what, delay, EARLY_CLOSE_DELAY, others, GRANT_WAIT_EACH * others));
        end
      end
    end

    foreach (keys[i]) begin
      sweep_offered.delete(keys[i]);
      sweep_last_word.delete(keys[i]);
      sweep_accepted.delete(keys[i]);
    end
  endtask

  // A carrier takes its next burst once every packet of its last one has been delivered, that
  // is once its frame has left
  task automatic sweep_send(int lengths[$]);
    int c = sweep_carrier_next;
    sweep_carrier_next = (c + 1) % CARRIERS;
    if (sweep_busy[c]) sweep_collect(c);
    sweep_lengths[c] = lengths;
    sweep_first[c] = model_sequence[SWEEP_STREAM + c];
    sweep_busy[c] = 1'b1;
    foreach (lengths[i]) queue_packet(SWEEP_STREAM + c, lengths[i]);
  endtask

  task automatic sweep_finish();
    for (int c = 0; c < CARRIERS; c++) if (sweep_busy[c]) sweep_collect(c);
    sweep_carrier_next = 0;
  endtask

  // The first frame after a MODCOD write waits for the switch, so it is not measured
  task automatic sweep_modcods(int modcods[CARRIERS]);
    bit [31:0] commands[$];
    for (int c = 0; c < CARRIERS; c++) commands.push_back(command_write(address_modcod(c), modcods[c]));
    send_commands(commands);
    sweep_on = 1'b0;
    for (int c = 0; c < CARRIERS; c++) queue_packet(SWEEP_STREAM + c, 1);
    wait_settled();
    sweep_on = 1'b1;
  endtask

  // Random lead-in of up to 6 words and a last packet of 1 to 32 bytes
  task automatic sweep_random(int bursts);
    int lengths [$];
    int room;
    int words;
    for (int n = 0; n < bursts; n++) begin
      lengths.delete();
      room = random_range(0, SWEEP_FIRST_WORDS - 1);
      while (room > 0) begin
        words = chance(75) ? 1 : random_range(1, room);
        lengths.push_back(random_range(4 * words - 3, 4 * words));
        room -= words;
      end
      lengths.push_back(random_range(1, SWEEP_LONGEST));
      sweep_send(lengths);
    end
  endtask

  // Lead-ins that put the last packet's header at lane 0 and at lane 7, then a last packet that
  // leaves 0 to 17 bytes of the data field
  task automatic sweep_frame_ends(int modcods[CARRIERS]);
    int lead_ins[2][$] = '{'{}, '{2}};
    int lengths [$];
    int used;
    sweep_modcods(modcods);
    foreach (lead_ins[k]) begin
      used = 0;
      foreach (lead_ins[k][i]) used += 5 + lead_ins[k][i];
      for (int room = 0; room < SWEEP_FRAME_END; room++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          lengths = lead_ins[k];
          lengths.push_back(data_capacity(modcods[c]) - used - 5 - room);
          sweep_send(lengths);
        end
      end
    end
    sweep_finish();
  endtask

  task automatic test_burst_sweep();
    string mode = "short";
    void'($value$plusargs("sweep=%s", mode));
    if (mode != "short" && mode != "full") begin
      report_error($sformatf("unknown sweep '%s', expected short or full", mode));
      return;
    end
    start_run();
    burst_sweep(mode);
  endtask

  task automatic burst_sweep(string mode);
    int lengths [$];
    int reached [8][4 * (SWEEP_FIRST_WORDS - 1) + 1];
    int lane;
    int last_pairs = 0;
    int inner_pairs = 0;
    int inner_reachable = 0;
    int reaching_d[$][$] = '{'{7, 11, 8}, '{1, 1, 11, 8}, '{2, 11, 4, 4}, '{2, 11, 4, 12}, '{7, 6, 4, 4},
                             '{7, 6, 8, 9}, '{7, 7, 7, 16}, '{2, 4, 2, 4, 7, 24}};
    int patch_bursts[$][$] = '{'{7, 6, 8, 9}, '{7, 7, 7, 16}};
    int frame_sizes[3][CARRIERS] = '{'{1, 2, 3, 4}, '{5, 6, 7, 8}, '{9, 10, 1, 2}};
    cycle_limit = 64'd1 << 40;
    plan_defaults();
    for (int s = 0; s < 32; s++) plan_mask[s] = 4'h0;
    for (int c = 0; c < CARRIERS; c++) begin
      plan_modcod[c] = 1;
      plan_mask[SWEEP_STREAM + c] = 1 << c;
      sweep_span_start[c].delete();
      sweep_span_end[c].delete();
    end
    send_plan();
    for (int c = 0; c < CARRIERS; c++) queue_packet(SWEEP_STREAM + c, 1);
    wait_settled();
    sweep_on = 1'b1;

    // Every header lane with every length
    list_lead_ins(2);
    for (int i = 0; i < lead_code.size(); i++) begin
      for (int last = 1; last <= SWEEP_LONGEST; last++) begin
        lead_in_burst(i, last, lengths);
        sweep_send(lengths);
      end
    end

    // Bursts that take D, so that the short form meets it exactly
    if (mode == "short") begin
      foreach (reaching_d[k]) sweep_send(reaching_d[k]);

      // These two end a segment while both patch entries are taken, so the packer must hold the
      // word back. Each goes to every carrier, because a lost patch shows only on the carrier
      // whose packer dropped it.
      foreach (patch_bursts[k]) for (int c = 0; c < CARRIERS; c++) sweep_send(patch_bursts[k]);
      sweep_random(SWEEP_RANDOM_SHORT);
    end else begin
      list_lead_ins(3);
      for (int i = 0; i < lead_code.size(); i++) begin
        if (lead_words[i] <= 2) continue;
        for (int last = 1; last <= SWEEP_LONGEST; last++) begin
          lead_in_burst(i, last, lengths);
          sweep_send(lengths);
        end
      end
      list_lead_ins(SWEEP_FIRST_WORDS - 1);
      for (int i = 1; i < lead_code.size(); i++) begin
        lead_in_burst(i, 1 + i % SWEEP_LONGEST, lengths);
        sweep_send(lengths);
      end
      sweep_random(SWEEP_RANDOM_FULL);
    end
    sweep_finish();

    // Every packet but the last of every burst that can share a frame
    list_lead_ins(SWEEP_FIRST_WORDS - 1);
    for (int i = 0; i < lead_code.size(); i++) begin
      lane = 0;
      lead_in_burst(i, 1, lengths);
      for (int k = 0; k < lead_count[i]; k++) begin
        reached[lane][lengths[k]] = 1;
        lane = (lane + 5 + lengths[k]) % 8;
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int n = 1; n <= SWEEP_LONGEST; n++) last_pairs += sweep_last_seen[l][n];
      for (int n = 1; n <= 4 * (SWEEP_FIRST_WORDS - 1); n++) begin
        inner_reachable += reached[l][n];
        inner_pairs += sweep_inner_seen[l][n];
      end
    end
    $display("burst sweep: last packets cover %0d of %0d (header lane, length) pairs, packets ahead of them %0d of the %0d that a shared frame allows",
             last_pairs, 8 * SWEEP_LONGEST, inner_pairs, inner_reachable);
    if (last_pairs != 8 * SWEEP_LONGEST) report_error("burst sweep: a last packet's header lane and length was never sent");
    if (mode == "full" && inner_pairs != inner_reachable) report_error("burst sweep: a lead-in packet's header lane and length was never sent");

    if (mode == "full") begin
      foreach (frame_sizes[k]) sweep_frame_ends(frame_sizes[k]);
    end
    sweep_on = 1'b0;

    foreach (sweep_sizes[n]) $display("burst sweep: %0d bursts of %0d packets", sweep_sizes[n], n);
    foreach (sweep_histogram[d]) $display("burst sweep: %0d bursts at %0d cycles", sweep_histogram[d], d);
    foreach (sweep_others_histogram[n]) $display("burst sweep: %0d bursts with %0d other carriers closing", sweep_others_histogram[n], n);
    $display("burst sweep: largest delay beyond D %0d cycles, first %s", sweep_wait_worst, sweep_wait_text);
    $display("burst sweep (%s): %0d bursts, largest delay with no other carrier closing %0d cycles in %0d bursts, first %s", mode,
             sweep_bursts, sweep_worst, sweep_worst_count, sweep_worst_text);
    if (sweep_worst != EARLY_CLOSE_DELAY) begin
      report_error($sformatf("burst sweep: the largest delay with no other carrier closing is %0d cycles, D is %0d", sweep_worst, EARLY_CLOSE_DELAY));
    end
    audit();
  endtask

  // Normal frames

  // Settings written with the frame type bit
  function automatic int normal(int modcod);
    return NORMAL | modcod;
  endfunction

  task automatic write_setting(int c, int setting, int cost);
    bit [31:0] commands[$];
    commands.push_back(command_write(address_cost(c), cost));
    commands.push_back(command_write(address_modcod(c), setting));
    send_commands(commands);
  endtask

  // Streams 0 to 3 and every fourth one after them on carriers 0 to 3 in turn
  task automatic plan_carrier_streams();
    for (int s = 0; s < NUM_STREAMS; s++) plan_mask[s] = 4'h1 << (s % CARRIERS);
  endtask

  function automatic int frames_at(int c, int setting);
    int count = 0;
    foreach (frame_tag_modcod[c][f]) if (frame_tag_modcod[c][f] == setting) count++;
    return count;
  endfunction

  // W and F with every byte charged to the carrier still held behind its stalled output:
  // the packets' bytes and headers, and the header and padding of each closed frame
  task automatic check_held_bytes(int c, longint expected_bytes, int cost, string what);
    int addresses[$] = '{address_outstanding(c), address_finish(c)};
    probe_reads(addresses);
    if (probe_value.size() != 2) return;
    $display("%s: carrier %0d OUTSTD %0d FINISH 0x%07x", what, c, probe_value[0][15:0], probe_value[1][27:0]);
    if (probe_value[0][15:0] != expected_bytes || probe_value[1][27:0] != finish_of(expected_bytes, cost)) begin
      report_error($sformatf("%s: carrier %0d OUTSTD %0d FINISH 0x%07x, expected %0d and 0x%07x at cost 0x%04x",
                             what, c, probe_value[0][15:0], probe_value[1][27:0], expected_bytes,
                             finish_of(expected_bytes, cost), cost));
    end
  endtask

  // Bytes charged so far for the packets accepted on the streams of one carrier that have
  // not arrived yet, a packet still coming in included
  function automatic longint charged_bytes(int c);
    longint bytes = 0;
    foreach (expected[key]) if ((key / 65536) % CARRIERS == c) bytes += expected[key].payload.size() + 5;
    return bytes;
  endfunction

  // 14. Normal frames at every ModCod
  localparam int NORMAL_ROUNDS = 7;

  task automatic test_normal_frames();
    int setting;
    int short_packets;
    int missing = 0;
    start_run();
    plan_defaults();
    plan_full_rate(normal(1), normal(2), normal(3), normal(4));
    plan_carrier_streams();
    for (int c = 0; c < CARRIERS; c++) plan_skew[c] = 'hFFFF;
    send_plan();
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 80;
    ready_mode[3] = READY_RATE;
    ready_rate[3] = 52000;

    // Carrier c runs ModCod 4r + c + 1 in round r. Each round sends a packet that leaves 0 to
    // 5 bytes of a data field, one that is fragmented, and short packets of odd and even
    // lengths behind it, which close their frame early.
    for (int round = 0; round < NORMAL_ROUNDS; round++) begin
      if (round > 0) begin
        for (int c = 0; c < CARRIERS; c++) write_setting(c, normal(4 * round + c + 1), 'h80);
      end
      for (int c = 0; c < CARRIERS; c++) begin
        setting = normal(4 * round + c + 1);
        queue_packet(c, data_capacity(setting) - 5 - random_range(0, 5));
        queue_packet(c + 4, data_capacity(setting) + random_range(1, 900));
        short_packets = random_range(1, 5);
        for (int i = 0; i < short_packets; i++) queue_packet(c + 8, random_range(1, 41));
      end
      wait_settled(200000);
    end

    for (int m = 1; m <= 4 * NORMAL_ROUNDS; m++) begin
      if (frames_at((m - 1) % CARRIERS, normal(m)) < 3) begin
        report_error($sformatf("carrier %0d sent %0d frames at %s, expected 3", (m - 1) % CARRIERS,
                               frames_at((m - 1) % CARRIERS, normal(m)), setting_name(normal(m))));
        missing++;
      end
    end
    $display("normal frames: %0d ModCods with 3 frames or more, frames sent %0d %0d %0d %0d", 4 * NORMAL_ROUNDS - missing,
             carrier_frames[0], carrier_frames[1], carrier_frames[2], carrier_frames[3]);
    audit();
  endtask

  // 15. Full data fields at 9/10 behind stalled outputs
  task automatic test_normal_full_field();
    int costs[CARRIERS] = '{'h3FFF, 'h3FFF, 'h3FFF, 'h3FFF};
    longint held [CARRIERS];
    start_run();
    plan_defaults();
    plan_full_rate(normal(11), normal(17), normal(23), normal(28));
    plan_carrier_streams();
    for (int c = 0; c < CARRIERS; c++) begin
      plan_cost[c] = costs[c];
      plan_skew[c] = 'hFFFF;
    end
    send_plan();

    // Two frames of one packet each that fill their 908 words, on every carrier, then words
    // in the queue that wait for a frame buffer. The costs are equal and the packets go round
    // the carriers, so that no skew bound holds one back. Reads must still get in, so no
    // packet may hold ingress.
    set_ready(4'hF, READY_STALL);
    wait_cycles(2);
    for (int k = 0; k < 2; k++) for (int c = 0; c < CARRIERS; c++) queue_packet(c + 4 * k, data_capacity(normal(11)) - 5);
    for (int c = 0; c < CARRIERS; c++) queue_packet(c + 8, 600 + 100 * c);
    wait_sent();
    wait_cycles(50);
    for (int c = 0; c < CARRIERS; c++) begin
      held[c] = charged_bytes(c) + 20;
      check_held_bytes(c, held[c], costs[c], "two full normal frames");
    end
    set_ready(4'hF, READY_ALWAYS);
    wait_settled(200000);

    // Two fields filled by one fragmented packet, so that its continuation ends exactly at the
    // end of the second field, then a one-byte packet, whose frame has SYNCD 0, and a packet
    // that starts behind it and continues by 3 bytes into the next frame.
    for (int c = 0; c < CARRIERS; c++) begin
      queue_packet(c, 2 * data_capacity(plan_modcod[c]) - 5);
      queue_packet(c + 4, 1);
      queue_packet(c + 8, data_capacity(plan_modcod[c]) - 8);
    end
    wait_settled(200000);
    for (int c = 0; c < CARRIERS; c++) begin
      if (frames_at(c, plan_modcod[c]) != 7) report_error($sformatf("carrier %0d sent %0d frames at %s, expected 7", c,
                                                                   frames_at(c, plan_modcod[c]), setting_name(plan_modcod[c])));
    end
    audit();
  endtask

  // A packet that fills two frames of one setting behind the stalled output and leaves some
  // bytes in the queue, then a MODCOD write, so that the rest of the packet opens the next frame
  // at the new setting
  task automatic cross_type_trial(int c, int from, int to, int rest);
    int stream = CASE_STREAM + c;
    int frames;
    int continuations;
    string what = $sformatf("fragment across settings, carrier %0d, %s to %s", c, setting_name(from), setting_name(to));
    write_setting(c, from, 'h80);
    queue_packet(stream, 1);
    wait_settled(100000);
    frames = carrier_frames[c];
    continuations = type_continuations[(to & NORMAL) ? 1 : 0];

    set_ready(1 << c, READY_STALL);
    wait_cycles(2);
    queue_packet(stream, 2 * data_capacity(from) - 5 + rest);
    wait_sent();
    wait_cycles(40);
    write_setting(c, to, 'h80);
    wait_cycles(20);
    set_ready(1 << c, READY_ALWAYS);
    wait_settled(100000);

    if (carrier_frames[c] < frames + 3) begin
      report_error($sformatf("%s: %0d frames", what, carrier_frames[c] - frames));
    end else if (frame_tag_modcod[c][frames] != from || frame_tag_modcod[c][frames + 1] != from
                 || frame_tag_modcod[c][frames + 2] != to) begin
      report_error($sformatf("%s: frames at tuser 0x%02x 0x%02x 0x%02x", what, frame_tag_modcod[c][frames],
                             frame_tag_modcod[c][frames + 1], frame_tag_modcod[c][frames + 2]));
    end else if (type_continuations[(to & NORMAL) ? 1 : 0] == continuations) begin
      report_error($sformatf("%s: the first frame at the new setting holds no continuation", what));
    end else begin
      $display("%s: %0d bytes continue in %0d frames", what, rest, carrier_frames[c] - frames - 2);
    end
  endtask

  // 16. Packets fragmented across normal frames and across a change of frame type
  task automatic test_normal_fragments();
    int length;
    start_run();
    plan_defaults();
    plan_full_rate(normal(1), normal(4), normal(7), normal(10));
    plan_carrier_streams();
    for (int c = 0; c < CARRIERS; c++) plan_skew[c] = 'hFFFF;
    send_plan();

    // Long packets, some over three frames. Each one is longer than its carrier's data field,
    // so that it ends the frame it starts in with more = 1 wherever it starts. A carrier whose
    // drain runs dry between its packets closes each frame early, so a shorter packet would
    // take a frame of its own and end it with more = 0.
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        length = random_range(data_capacity(plan_modcod[c]) + 1, 16000);
        queue_packet(c + 4 * (i % 2), length);
      end
    end
    for (int c = 0; c < CARRIERS; c++) queue_packet(c, 3 * data_capacity(plan_modcod[c]) + 7);
    wait_settled(200000);
    $display("fragments: %0d %0d %0d %0d frames ended with more = 1", frames_more[0], frames_more[1], frames_more[2], frames_more[3]);
    for (int c = 0; c < CARRIERS; c++) if (frames_more[c] < 4) report_error($sformatf("carrier %0d: only %0d frames ended with more = 1", c, frames_more[c]));

    // Both directions, with the continuation inside one frame or over several
    map_case_streams(CASE_STREAM);
    cross_type_trial(0, 7, normal(9), 600);
    cross_type_trial(1, normal(9), 4, 600);
    cross_type_trial(2, 27, normal(1), 900);
    cross_type_trial(3, normal(28), 1, 700);
    cross_type_trial(0, normal(1), 1, 200);
    cross_type_trial(1, 1, normal(1), 5);
    $display("fragments: %0d continuations from short into normal frames, %0d from normal into short ones",
             type_continuations[1], type_continuations[0]);
    audit();
  endtask

  // A type switch in mid-traffic. Frame A fills with one packet behind the stalled output,
  // frame B opens with half a field, the MODCOD write comes while B is open, and a third
  // packet fills B and leaves rest bytes for frame C. B keeps its setting, and C takes the
  // new one once A has drained. With the output stalled again during B, W holds B's bytes at
  // the old cost and C's at the new one, and F must be their sum; once C is on the output,
  // every byte is at the new setting.
  task automatic type_switch_trial(int c, int from, int to, int cost_from, int cost_to, int rest);
    bit [31:0] commands[$];
    int addresses[$];
    int stream = CASE_STREAM + c;
    int capacity = data_capacity(from);
    int half = capacity / 2;
    int frames;
    longint credit_base;
    longint released;
    longint old_bytes;
    longint new_bytes;
    longint expected_finish;
    longint start;
    bit [31:0] read_modcod;
    string what = $sformatf("type switch, carrier %0d, %s to %s", c, setting_name(from), setting_name(to));

    write_setting(c, from, cost_from);
    queue_packet(stream, 1);
    wait_settled(100000);
    frames = carrier_frames[c];

    set_ready(1 << c, READY_STALL);
    wait_cycles(2);
    queue_packet(stream, capacity - 5);
    queue_packet(stream, half);
    wait_sent();
    wait_cycles(40);
    write_setting(c, to, cost_to);
    queue_packet(stream, capacity - half - 10 + rest);
    wait_sent();
    wait_cycles(40);

    // Write pending, every byte at the old setting
    addresses = '{address_modcod(c)};
    probe_reads(addresses);
    read_modcod = probe_value[0];
    if (read_modcod[15:0] != {2'b10, 6'(to), 2'b00, 6'(from)}) begin
      report_error($sformatf("%s: MODCOD 0x%04x with the write pending", what, read_modcod[15:0]));
    end
    check_held_bytes(c, 2 * frame_bytes(from) + rest, cost_from, $sformatf("%s, write pending", what));

    // B drains at the old setting while C fills at the new one
    credit_base = credited_bytes[c];
    set_ready(1 << c, READY_ALWAYS);
    released = cycle;
    while (cycle < released + (frame_bytes(from) + 1) / 2 + (frame_bytes(from) + 1) / 4 + 20) @(posedge clk);
    set_ready(1 << c, READY_STALL);
    wait_cycles(30);
    addresses = '{address_outstanding(c), address_finish(c), address_modcod(c)};
    probe_reads(addresses);
    old_bytes = 2 * frame_bytes(from) - (credited_bytes[c] - credit_base);
    new_bytes = probe_value[0][15:0] - old_bytes;
    expected_finish = finish_of(old_bytes, cost_from) + finish_of(new_bytes, cost_to);
    if (new_bytes != rest || probe_value[1][27:0] != expected_finish) begin
      report_error($sformatf("%s: OUTSTD %0d FINISH 0x%07x during B, expected %0d bytes at 0x%04x and %0d at 0x%04x, FINISH 0x%07x",
                             what, probe_value[0][15:0], probe_value[1][27:0], old_bytes, cost_from, rest, cost_to, expected_finish));
    end
    if (probe_value[2][15:0] != {2'b00, 6'(to), 2'b00, 6'(to)}) begin
      report_error($sformatf("%s: MODCOD 0x%04x after the switch", what, probe_value[2][15:0]));
    end

    // C on the output
    set_ready(1 << c, READY_ALWAYS);
    start = cycle;
    while (!(frame_data[c].size() > 0 && frame_modcod[c] == to) && cycle - start < 20000) @(posedge clk);
    set_ready(1 << c, READY_STALL);
    wait_cycles(30);
    check_finish_stalled(c, cost_to, 0, $sformatf("%s, first frame at the new setting", what));
    set_ready(1 << c, READY_ALWAYS);
    wait_settled(100000);

    if (carrier_frames[c] != frames + 3 || frame_tag_modcod[c][frames] != from || frame_tag_modcod[c][frames + 1] != from
        || frame_tag_modcod[c][frames + 2] != to) begin
      report_error($sformatf("%s: %0d frames, expected two at the old setting and one at the new", what, carrier_frames[c] - frames));
    end else begin
      $display("%s: frames A and B at the old setting, C at the new one, %0d setting changes on the carrier", what, setting_changes[c]);
    end
  endtask

  // 17. Type switches in mid-traffic, both ways
  task automatic test_normal_type_switch();
    int changes;
    start_run();
    plan_defaults();
    plan_full_rate(7, normal(11), 1, normal(1));

    // F runs up to two frames ahead of the idle carriers while an output is stalled
    for (int c = 0; c < CARRIERS; c++) plan_skew[c] = 'hFFFF;
    send_plan();
    map_case_streams(CASE_STREAM);
    for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, 1);
    wait_settled();
    type_switch_trial(0, 7, normal(11), 'h0100, 'h0240, 600);
    type_switch_trial(1, normal(11), 10, 'h0180, 'h0090, 400);
    type_switch_trial(2, 1, normal(1), 'h0300, 'h0120, 300);
    type_switch_trial(3, normal(1), 27, 'h00C0, 'h0200, 800);
    type_switch_trial(0, normal(11), normal(24), 'h0240, 'h0140, 100);

    // Under load, with packets on all carriers
    changes = setting_changes[0] + setting_changes[1];
    for (int i = 0; i < 40; i++) begin
      bit [31:0] commands[$];
      queue_packet(CASE_STREAM + i % 2, random_range(1, 3000));
      if (i % 10 == 5) begin
        commands.push_back(command_write(address_modcod((i / 10) % 2), ((i / 20) % 2) ? 7 : normal(7)));
        queue_config(commands);
      end
    end
    wait_settled(200000);
    if (setting_changes[0] + setting_changes[1] < changes + 3) report_error("type switch under load: fewer than 3 setting changes on the output");
    audit();
  endtask

  // 18. Early close of a one-byte packet in a normal frame, the largest overhead report
  task automatic test_normal_early_close();
    bit [31:0] commands[$];
    int settings[CARRIERS];
    int costs[CARRIERS];

    // One element at a time: sign-off's simulator takes the first function call of an
    // assignment pattern and leaves the others at 0
    settings[0] = normal(11);
    settings[1] = normal(5);
    settings[2] = normal(28);
    settings[3] = normal(12);
    costs = '{'h3FFF, 'h0155, 'h2AAA, 'h1555};
    start_run();
    plan_defaults();
    plan_carrier_streams();
    send_plan();
    map_case_streams(CASE_STREAM);
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), costs[c]));
      commands.push_back(command_write(address_modcod(c), settings[c]));
    end
    send_commands(commands);

    // The frame opens at the new setting and closes at once: W holds 6 bytes of the packet
    // and the frame's 7,268 or 4,830 bytes of header and padding
    for (int round = 0; round < 2; round++) begin
      set_ready(4'hF, READY_STALL);
      wait_cycles(2);
      for (int c = 0; c < CARRIERS; c++) queue_packet(CASE_STREAM + c, 1);
      wait_sent();
      wait_cycles(100);
      for (int c = 0; c < CARRIERS; c++) begin
        check_held_bytes(c, frame_bytes(settings[c]), costs[c], $sformatf("early close at %s, round %0d", setting_name(settings[c]), round));
      end
      set_ready(4'hF, READY_ALWAYS);
      wait_settled(100000);
      for (int c = 0; c < CARRIERS; c++) begin
        if (frame_fill[c][$] != 6) report_error($sformatf("carrier %0d: the early-closed frame holds %0d data bytes", c, frame_fill[c][$]));
      end
    end

    // Read while it drains, and once it has
    for (int c = 0; c < CARRIERS; c++) read_while_draining(c, costs[c]);

    // A frame that fills as the frame ahead drains to 64 beats raises no request
    case_close_at_crossing();
    audit();
  endtask

  // 19. Reset in mid-traffic at normal frames
  task automatic test_normal_reset();
    start_run();
    plan_defaults();
    plan_full_rate(normal(8), normal(26), normal(5), normal(14));
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 70;
    ready_mode[3] = READY_RATE;
    ready_rate[3] = 32768;
    status_ready_percent = 60;
    send_plan();
    reset_traffic(50);
    wait_cycles(5000);
    if (send_queue.size() == 0) report_error("traffic ended before the first reset");
    for (int c = 0; c < CARRIERS; c++) if (frame_data[c].size() == 0) $display("carrier %0d between frames at the first reset", c);

    // The first beat after the reset is a read of the reset values
    apply_reset(3);
    settled = 1'b1;
    read_reset_values(1'b0);
    check_first_access();
    send_plan();
    settled = 1'b0;
    reset_traffic(40);
    wait_cycles(4000);
    if (send_queue.size() == 0) report_error("traffic ended before the second reset");

    // Carrier 2 stalled inside a normal frame, then a data beat first after the reset, which
    // drops since every mask is 0, and the reads behind it
    ready_mode[2] = READY_STALL;
    wait_cycles(300);
    apply_reset(4);
    ready_mode[2] = READY_ALWAYS;
    queue_packet(3, 9);
    settled = 1'b1;
    read_reset_values(1'b1);
    check_first_access();
    wait_sent();
    settled = 1'b0;
    wait_replies();
    send_plan();
    reset_traffic(30);
    audit();
    if (model_dropped != 1) report_error($sformatf("the packet offered first after the reset counted %0d drops", model_dropped));
  endtask

  // 20. Carriers of both frame types at once
  task automatic test_normal_mixed();
    bit [31:0] commands[$];
    int stream;
    int length;
    int gap;
    int types[2] = '{0, 0};
    start_run();
    plan_defaults();
    plan_full_rate(normal(13), 13, normal(27), 27);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 85;
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 70;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      case (s % 4)
        0: plan_mask[s] = 4'hF;
        1: plan_mask[s] = 4'h3;
        2: plan_mask[s] = 4'hC;
        default: plan_mask[s] = 4'h5;
      endcase
    end
    send_plan();
    for (int i = 0; i < 300; i++) begin
      gap = chance(20) ? random_range(1, 8) : 0;
      length = chance(50) ? random_range(1, 64) : random_range(65, 2000);
      stream = random_stream();
      queue_packet(stream, length, gap, OPTION_USER_NOISE | OPTION_INNER_GAPS);
      if (i % 40 == 20) begin
        commands.delete();
        commands.push_back(command_read(address_modcod(random_range(0, 3))));
        commands.push_back(command_read(address_finish(random_range(0, 3))));
        commands.push_back(command_read(address_carrier(random_range(0, 3), CARRIER_FRAME_B)));
        queue_config(commands, random_range(0, 2));
      end
      if (i == 150) begin
        // carriers 1 and 2 change type under load
        commands.delete();
        commands.push_back(command_write(address_modcod(1), normal(13)));
        commands.push_back(command_write(address_modcod(2), 27));
        queue_config(commands);
      end
    end
    wait_settled(200000);
    audit();
    for (int c = 0; c < CARRIERS; c++) begin
      foreach (frame_tag_modcod[c][f]) types[(frame_tag_modcod[c][f] & NORMAL) ? 1 : 0]++;
    end
    $display("both types: %0d short and %0d normal frames", types[0], types[1]);
    if (frames_at(1, normal(13)) == 0 || frames_at(2, 27) == 0) report_error("carriers 1 and 2 did not change type under load");
    if (types[0] < 8 || types[1] < 8) report_error("fewer than 8 frames of a type");
  endtask

  // 21. Frame type in the registers: invalid writes, MODCOD and FRAMEB, LOGLOST and long SBYTES
  // counts
  task automatic test_normal_config();
    bit [31:0] commands[$];
    int addresses[$];
    int invalid[$] = '{11, 17, 23, 28, 29, 30, 31, 0};
    int errors;
    int most;
    int order[4];

    // One element at a time, as in normal_early_close
    invalid.push_back(normal(0));
    invalid.push_back(normal(29));
    invalid.push_back(normal(30));
    invalid.push_back(normal(31));
    order[0] = normal(17);
    order[1] = 9;
    order[2] = normal(2);
    order[3] = 2;
    start_run();
    plan_defaults();
    plan_carrier_streams();
    send_plan();
    for (int c = 0; c < CARRIERS; c++) queue_packet(c, 1);
    wait_settled();

    // Invalid settings, with a staged cost that none of them commits
    addresses = '{ADDRESS_CONFIG_ERRORS};
    probe_reads(addresses);
    errors = probe_value[0];
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), 'h0111 * (c + 1)));
      foreach (invalid[i]) commands.push_back(command_write(address_modcod(c), invalid[i] | ((i % 3) << 6)));
    end
    send_commands(commands);
    addresses = '{ADDRESS_CONFIG_ERRORS, address_modcod(0), address_cost(0), address_modcod(3), address_cost(3)};
    probe_reads(addresses);
    if (probe_value[0] != errors + CARRIERS * invalid.size()) begin
      report_error($sformatf("CONFIG_ERRORS rose by %0d for %0d invalid settings", probe_value[0] - errors, CARRIERS * invalid.size()));
    end
    if (probe_value[1][15:0] != 'h0707 || probe_value[2] != {16'h0080, 16'h0111} || probe_value[3][15:0] != 'h0707
        || probe_value[4] != {16'h0080, 16'h0444}) begin
      report_error($sformatf("after invalid settings MODCOD 0x%04x COST 0x%08x, MODCOD 0x%04x COST 0x%08x",
                             probe_value[1][15:0], probe_value[2], probe_value[3][15:0], probe_value[4]));
    end

    // The same 9/10 ModCods with type 1, bits above [5] ignored, pending until traffic
    commands.delete();
    for (int c = 0; c < CARRIERS; c++) commands.push_back(command_write(address_modcod(c), 'hFFC0 | normal(invalid[c])));
    send_commands(commands);
    addresses = '{address_modcod(0), address_modcod(1), address_modcod(2), address_modcod(3), ADDRESS_CONFIG_ERRORS};
    probe_reads(addresses);
    for (int c = 0; c < CARRIERS; c++) begin
      if (probe_value[c][15:0] != {2'b10, 6'(normal(invalid[c])), 8'h07}) begin
        report_error($sformatf("carrier %0d MODCOD 0x%04x with %s pending", c, probe_value[c][15:0], setting_name(normal(invalid[c]))));
      end
    end
    if (probe_value[4] != errors + CARRIERS * invalid.size()) report_error("a valid normal setting counted in CONFIG_ERRORS");
    for (int c = 0; c < CARRIERS; c++) queue_packet(c, 3);
    wait_settled();
    addresses = '{address_modcod(0), address_modcod(1), address_modcod(2), address_modcod(3)};
    probe_reads(addresses);
    for (int c = 0; c < CARRIERS; c++) begin
      if (probe_value[c][15:0] != {2'b00, 6'(normal(invalid[c])), 2'b00, 6'(normal(invalid[c]))}) begin
        report_error($sformatf("carrier %0d MODCOD 0x%04x once %s applies", c, probe_value[c][15:0], setting_name(normal(invalid[c]))));
      end
    end
    audit();

    // Frames of both types on carrier 0, each in FRAMEB
    foreach (order[i]) begin
      write_setting(0, order[i], 'h80 + i);
      queue_packet(0, 20 + i);
      wait_settled();
    end
    check_frame_table("frames of both types");

    // LOGLOST: a full frame drains on carrier 1 while the next fills with one-byte packets
    write_setting(1, normal(11), 'h80);
    queue_packet(1, 1);
    wait_settled();
    queue_packet(1, data_capacity(normal(11)) - 5);
    for (int i = 0; i < 1300; i++) queue_packet(1 + 4 * (i % 4), 1);
    wait_settled(100000);
    most = 0;
    foreach (frame_tag_count[1][f]) if (frame_tag_count[1][f] > most) most = frame_tag_count[1][f];
    $display("tag log: carrier 1 packed up to %0d tags a frame, %0d tag writes over the frame's own tags", most, carrier_log_lost[1]);
    if (most != 1210) report_error($sformatf("the one-byte packets filled a frame with %0d tags, expected 1210", most));
    read_tag_log(1, 0, LOG_SLOTS);

    // SBYTES of stream 20 past 2^17 on carrier 0, then rows of stream 0 read beside it. Two
    // rounds are enough here, because the audit checks every row.
    case_long_counts(2);
    audit();
  endtask

  // 22. Sustained workload at normal frames with unequal frame times, which misses one word a
  // cycle: F levels the carriers below the longer frame times, so those close every frame early,
  // and a carrier that never pads stalls its bank behind two full buffers
  task automatic test_normal_unequal_frames();
    int lengths[$];
    int streams[$];
    real weight [CARRIERS];
    real rate [CARRIERS];
    real needed;
    real supplied;
    longint words = 0;
    longint bytes = 0;
    int frames;
    real ratio;
    int stream;
    int length;

    start_run();
    plan_defaults();
    plan_modcod[0] = normal(13);
    plan_modcod[1] = normal(7);
    plan_modcod[2] = normal(28);
    plan_modcod[3] = normal(4);
    weight[0] = 0.30;
    weight[1] = 0.26;
    weight[2] = 0.26;
    weight[3] = 0.18;

    // Packet mix
    while (words < 14000) begin
      lengths.push_back(mixed_length());
      streams.push_back(random_stream());
      words += (lengths[$] + 3) / 4;
      bytes += lengths[$];
    end

    // Drain rates from the mix, 12% above what it needs. Each frame of the shortest normal
    // field among them is counted with its header and the 5 bytes that the 6-byte rule can
    // leave, but no early close and none of its padding is counted.
    frames = int'((bytes + 5 * lengths.size()) / data_capacity(normal(4))) + 1;
    needed = real'(bytes + 5 * lengths.size() + 15 * frames) / real'(words);
    supplied = 0.0;
    for (int c = 0; c < CARRIERS; c++) begin
      rate[c] = 1.12 * needed * weight[c];
      ready_mode[c] = READY_RATE;
      ready_rate[c] = int'(rate[c] / 2.0 * 65536.0);
      rate[c] = real'(ready_rate[c]) * 2.0 / 65536.0;
      supplied += rate[c];
      plan_cost[c] = cost_for_rate(rate[c]);
      plan_skew[c] = skew_for_rate(plan_modcod[c], rate[c]);
      $display("carrier %0d: %s, %0.3f bytes a cycle, cost %0d, skew %0d", c, setting_name(plan_modcod[c]), rate[c], plan_cost[c], plan_skew[c]);
    end
    $display("normal workload: %0d packets, %0d words, %0.3f bytes a cycle needed, %0.3f drained", lengths.size(), words, needed, supplied);
    if (supplied < 1.1 * needed) report_error("workload drain rates cover the offered bytes by less than 10%");
    send_plan();

    for (int i = 0; i < 8; i++) begin
      length = mixed_length();
      stream = random_stream();
      queue_packet(stream, length);
    end

    measured_valid = 0;
    measured_accepted = 0;
    for (int i = 0; i < lengths.size(); i++) begin
      queue_packet(streams[i], lengths[i], 0, OPTION_MEASURED);
      if (i % 150 == 149) begin
        bit [31:0] commands[$];
        commands.push_back(command_read(address_sequence(streams[i])));
        commands.push_back(command_read(address_modcod(i % CARRIERS)));
        queue_config(commands, 0, 1'b1);
      end
    end
    wait_sent();
    ratio = real'(measured_accepted) / real'(measured_valid);
    $display("FIGURE ingress_words_per_cycle_unequal_frames %0.4f", ratio);
    $display("normal workload: %0d words accepted in %0d cycles with tvalid high", measured_accepted, measured_valid);
    if (measured_accepted < measured_valid) report_error("ingress took fewer than one word per cycle in the normal-frame workload");
    audit();
    for (int c = 0; c < CARRIERS; c++) begin
      if (frames_at(c, plan_modcod[c]) == 0) report_error($sformatf("carrier %0d sent no frame at %s", c, setting_name(plan_modcod[c])));
    end
    report_stalls();
  endtask

  // 23. Sustained workload at normal frames, with every carrier at the same frame time
  task automatic test_normal_workload();
    int lengths[$];
    int streams[$];
    real rate [CARRIERS];
    real needed;
    real supplied;
    real frame_time;
    longint words = 0;
    longint bytes = 0;
    longint frame_sum = 0;
    int frames;
    real ratio;
    int stream;
    int length;

    start_run();
    plan_defaults();
    plan_modcod[0] = normal(13);
    plan_modcod[1] = normal(7);
    plan_modcod[2] = normal(28);
    plan_modcod[3] = normal(4);

    // Packet mix
    while (words < 14000) begin
      lengths.push_back(mixed_length());
      streams.push_back(random_stream());
      words += (lengths[$] + 3) / 4;
      bytes += lengths[$];
    end

    // Drain rates 12% above what the mix needs, counted as in normal_unequal_frames. Each carrier
    // takes a share in proportion to its frame size, so every carrier has the same frame time
    // and the finish times level the carriers at the same point of their frames.
    frames = int'((bytes + 5 * lengths.size()) / data_capacity(normal(4))) + 1;
    needed = real'(bytes + 5 * lengths.size() + 15 * frames) / real'(words);
    for (int c = 0; c < CARRIERS; c++) frame_sum += frame_bytes(plan_modcod[c]);
    frame_time = real'(frame_sum) / (1.12 * needed);
    supplied = 0.0;
    for (int c = 0; c < CARRIERS; c++) begin
      rate[c] = real'(frame_bytes(plan_modcod[c])) / frame_time;
      ready_mode[c] = READY_RATE;
      ready_rate[c] = int'(rate[c] / 2.0 * 65536.0);
      rate[c] = real'(ready_rate[c]) * 2.0 / 65536.0;
      supplied += rate[c];
      plan_cost[c] = cost_for_rate(rate[c]);
      plan_skew[c] = skew_for_rate(plan_modcod[c], rate[c]);
      $display("carrier %0d: %s, %0.3f bytes a cycle, frame time %0.1f cycles, cost %0d, skew %0d", c,
               setting_name(plan_modcod[c]), rate[c], frame_bytes(plan_modcod[c]) / rate[c], plan_cost[c], plan_skew[c]);
    end
    $display("normal workload, equal frame times: %0d packets, %0d words, %0.3f bytes a cycle needed, %0.3f drained",
             lengths.size(), words, needed, supplied);
    if (supplied < 1.1 * needed) report_error("workload drain rates cover the offered bytes by less than 10%");
    send_plan();

    // Warm-up. Its frames close early and pad for about a frame time, so the window
    // opens only once that padding has drained.
    for (int i = 0; i < 8; i++) begin
      length = mixed_length();
      stream = random_stream();
      queue_packet(stream, length);
    end
    wait_settled();

    // Measured window
    measured_valid = 0;
    measured_accepted = 0;
    for (int i = 0; i < lengths.size(); i++) begin
      queue_packet(streams[i], lengths[i], 0, OPTION_MEASURED);
      if (i % 150 == 149) begin
        bit [31:0] commands[$];
        commands.push_back(command_read(address_sequence(streams[i])));
        commands.push_back(command_read(address_modcod(i % CARRIERS)));
        queue_config(commands, 0, 1'b1);
      end
    end
    wait_sent();
    ratio = real'(measured_accepted) / real'(measured_valid);
    $display("FIGURE ingress_words_per_cycle %0.4f", ratio);
    $display("normal workload, equal frame times: %0d words accepted in %0d cycles with tvalid high", measured_accepted, measured_valid);
    if (measured_accepted < measured_valid) report_error("ingress took fewer than one word per cycle in the normal-frame workload at equal frame times");
    audit();
    for (int c = 0; c < CARRIERS; c++) begin
      if (frames_at(c, plan_modcod[c]) == 0) report_error($sformatf("carrier %0d sent no frame at %s", c, setting_name(plan_modcod[c])));
    end
    report_stalls();
  endtask

  // Ingress throughput with every carrier draining

  // Each case starts from reset, and the stall list holds only its own holds
  task automatic start_throughput_case();
    start_run();
    stall_starts.delete();
    stall_lengths.delete();
    stall_keys.delete();
    stall_last_keys.delete();
    stall_carrier.delete();
    recent_keys.delete();
    stall_run = 0;
  endtask

  // Cost and ModCod of every carrier and every stream's mask in one configuration packet. SKEW
  // is not written, so every bound stays at its reset value.
  task automatic send_settings(int settings[CARRIERS], int costs[CARRIERS]);
    bit [31:0] commands[$];
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), costs[c]));
      commands.push_back(command_write(address_modcod(c), settings[c]));
    end
    for (int s = 0; s < NUM_STREAMS; s++) commands.push_back(command_write(address_mask(s), 4'hF));
    queue_config(commands);
    wait_sent();
  endtask

  // Lengths of the long-packet mix
  function automatic int storage_length();
    int pick = random_range(0, 99);
    if (pick < 50) return random_range(5, 64);
    if (pick < 85) return random_range(65, 512);
    return random_range(513, 1500);
  endfunction

  // Lengths of the rare-long mix: one or two bytes, and with a chance of 1.8% 100 to 1,500 bytes
  localparam int LENGTH_STORAGE = 0;
  localparam int LENGTH_RARE_LONG = -1;

  function automatic int rare_long_length();
    if (random32() % 1000 < 18) return random_range(100, 1500);
    return random_range(1, 2);
  endfunction

  // Packets back to back on random streams, of one length, of the long-packet mix
  // (LENGTH_STORAGE) or of the rare-long mix (LENGTH_RARE_LONG).
  // The queue is kept a few beats ahead so that tvalid never falls, and the window counts
  // cycles, not packets. The first frames open at the new settings, so every carrier must have
  // sent a frame at its setting before the window opens.
  task automatic measure_ingress(string name, int settings[CARRIERS], int length, int warm_up, int window);
    longint valid = 0;
    longint accepted = 0;
    int stream;
    int packet_length;

    for (int cycles = 0; cycles < warm_up + window; cycles++) begin
      while (send_queue.size() < 4) begin
        packet_length = (length > 0) ? length : ((length == LENGTH_RARE_LONG) ? rare_long_length() : storage_length());
        stream = random_stream();
        queue_packet(stream, packet_length, 0, (cycles >= warm_up) ? OPTION_MEASURED : 0);
      end
      if (cycles == warm_up) begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (frames_at(c, settings[c]) == 0) begin
            report_error($sformatf("%s: carrier %0d sent no frame at its setting 0x%02x in the warm-up", name, c, settings[c]));
          end
        end
      end
      @(posedge clk);
      if (cycles >= warm_up && s_axis_tvalid) begin
        valid++;
        if (s_axis_tready) accepted++;
      end
    end
    wait_sent();
    judge_ingress(name, valid, accepted, warm_up, window);
  endtask

  // A case's figure and verdict, then the audit and the holds that it saw
  task automatic judge_ingress(string name, longint valid, longint accepted, int warm_up, longint window);
    real ratio;
    ratio = (valid > 0) ? real'(accepted) / real'(valid) : 0.0;
    $display("FIGURE ingress_words_per_cycle_%s %0.4f", name, ratio);
    $display("%s: %0d words accepted in %0d cycles with tvalid high, after %0d cycles of warm-up", name, accepted, valid, warm_up);
    if (valid != window) report_error($sformatf("%s: tvalid was high in %0d of the %0d cycles of the window", name, valid, window));
    if (accepted < valid) report_error($sformatf("%s: ingress took no word in %0d cycles with tvalid high", name, valid - accepted));
    audit();
    report_stalls();
  endtask

  // 24. Every carrier at one ModCod and full modulator rate, with packets too short to fill a
  // frame before the one ahead of it has left. All four frames then close early together,
  // once a frame time.
  task automatic test_close_in_step();
    close_in_step_case("one_byte_modcod_1", 1, 1, 4000, 20000);

    // The other cases count their warm-up and window in frame times. The first frames open at the
    // new setting and close early at once, so after two frame times the four carriers close in
    // step. Their holds came back every one or two frame times, so six frame times show several.
    close_in_step_case("seven_bytes_modcod_1", 1, 7, 2 * full_rate_frame_time(1), 6 * full_rate_frame_time(1));
    close_in_step_case("two_bytes_modcod_10", 10, 2, 2 * full_rate_frame_time(10), 6 * full_rate_frame_time(10));
    close_in_step_case("two_bytes_modcod_5", 5, 2, 2 * full_rate_frame_time(5), 6 * full_rate_frame_time(5));

    // A normal frame takes 2,013 cycles at ModCod 4 and 3,365 at ModCod 9
    close_in_step_case("five_bytes_normal_4", normal(4), 5, 2 * full_rate_frame_time(normal(4)), 6 * full_rate_frame_time(normal(4)));
    close_in_step_case("five_bytes_normal_9", normal(9), 5, 2 * full_rate_frame_time(normal(9)), 6 * full_rate_frame_time(normal(9)));
  endtask

  // Cycles to send one frame at full modulator rate
  function automatic int full_rate_frame_time(int setting);
    return frame_bytes(setting) / 2;
  endfunction

  task automatic close_in_step_case(string name, int setting, int length, int warm_up, int window);
    int settings[CARRIERS];
    int costs[CARRIERS];
    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) begin
      settings[c] = setting;
      costs[c] = 'h80;
    end
    $display("%s: %0d-byte packets, every carrier at 0x%02x and cost 0x0080, frame time %0d cycles", name, length, setting, full_rate_frame_time(setting));
    send_settings(settings, costs);
    measure_ingress(name, settings, length, warm_up, window);
  endtask

  // 25. Long packets with each modulator at exactly its carrier's cost. The carrier with the
  // least storage in time must not hold ingress while its bank fills.
  task automatic test_long_on_small_storage();
    int settings[CARRIERS];
    int costs[CARRIERS];

    settings = '{10, 10, 1, 10};
    costs = '{241, 178, 195, 235};
    long_on_small_storage_case("modcods_10_10_1_10", settings, costs);

    settings = '{4, 9, 2, 3};
    costs = '{221, 137, 320, 294};
    long_on_small_storage_case("modcods_4_9_2_3", settings, costs);
  endtask

  task automatic long_on_small_storage_case(string name, int settings[CARRIERS], int costs[CARRIERS]);
    real drained = 0.0;
    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) begin
      ready_mode[c] = READY_COST;
      ready_cost[c] = costs[c];
      drained += 256.0 / costs[c];
      $display("%s: carrier %0d at 0x%02x, cost %0d, %0.3f bytes a cycle", name, c, settings[c], costs[c], 256.0 / costs[c]);
    end
    $display("%s: %0.3f bytes a cycle drained", name, drained);
    send_settings(settings, costs);
    measure_ingress(name, settings, 0, 6000, 30000);
  endtask

  // 26. Two-byte packets in every cycle with every modulator at full rate and the carriers at
  // ModCods 1, 10, 27 and 1, whose frames run dry at different times. Early closes are then
  // granted while the other carriers are held or cannot take a word, and ingress must not wait.
  // The shorter sub-cases that follow put ModCods 1, 1, 10 and 27 on the carriers in every
  // order, and a few other mixes of short and long frames, with 2-byte and with 1-byte packets.
  //
  // Every sub-case stays within the drain as the plan's throughput table works it out. A 2-byte
  // packet takes one cycle and puts 7 bytes into a frame, and a 1-byte packet 6. The overhead of
  // a full frame is at most 15 bytes, so ModCod 1's frame of 384 bytes, the smallest here, gives
  // the largest factor, 384 / 369 = 1.041. That makes 7 x 384 / 369 = 7.28 and 6 x 384 / 369 =
  // 6.24 bytes a cycle against the 8 that four carriers at full rate drain (the table rounds the
  // factor first and shows 7.29). Without ModCod 1 the smallest frame is ModCod 2's, and
  // 7 x 654 / 639 = 7.16. close_beside_full_case works the figure out for each sub-case and
  // refuses one that reaches 8.
  localparam int CLOSE_BESIDE_FULL_MIXES[5][CARRIERS] = '{'{1, 2, 10, 27}, '{1, 5, 9, 27}, '{2, 2, 27, 27},
                                                         '{27, 1, 1, 1}, '{1, 27, 27, 27}};

  task automatic test_close_beside_full();
    int settings[CARRIERS];
    int costs[CARRIERS];
    start_throughput_case();
    settings = '{1, 10, 27, 1};
    costs = '{'h80, 'h80, 'h80, 'h80};
    $display("two_bytes_modcods_1_10_27_1: 2-byte packets, carriers at ModCods 1, 10, 27 and 1 and cost 0x0080");
    send_settings(settings, costs);
    measure_ingress("two_bytes_modcods_1_10_27_1", settings, 2, 4000, 20000);

    // Thirty-four cases of about 17,000 cycles each, which pass the usual limit
    cycle_limit = 1000000;
    for (int length = 2; length >= 1; length--) begin
      for (int ten = 0; ten < CARRIERS; ten++) begin
        for (int long_frame = 0; long_frame < CARRIERS; long_frame++) begin
          if (long_frame == ten) continue;

          // The first sub-case already runs 1, 10, 27, 1 with 2-byte packets over a longer window
          if (length == 2 && ten == 1 && long_frame == 2) continue;

          for (int c = 0; c < CARRIERS; c++) settings[c] = (c == ten) ? 10 : ((c == long_frame) ? 27 : 1);
          close_beside_full_case(settings, length);
        end
      end
      foreach (CLOSE_BESIDE_FULL_MIXES[m]) begin
        for (int c = 0; c < CARRIERS; c++) settings[c] = CLOSE_BESIDE_FULL_MIXES[m][c];
        close_beside_full_case(settings, length);
      end
    end
  endtask

  // Bytes a cycle that packets of one length need with their headers and the overhead of the
  // smallest frame among the settings, at one packet a cycle or one word a cycle
  function automatic real drain_needed(int length, int settings[CARRIERS]);
    real factor = 1.0;
    real frame;
    for (int c = 0; c < CARRIERS; c++) begin
      frame = frame_bytes(settings[c]);
      if (frame / (frame - 15.0) > factor) factor = frame / (frame - 15.0);
    end
    return real'(length + 5) / real'((length + 3) / 4) * factor;
  endfunction

  task automatic close_beside_full_case(int settings[CARRIERS], int length);
    int costs[CARRIERS];
    string name;
    real needed;

    start_throughput_case();
    costs = '{'h80, 'h80, 'h80, 'h80};
    name = $sformatf("modcods_%0d_%0d_%0d_%0d", settings[0], settings[1], settings[2], settings[3]);
    if (length == 1) name = {"one_byte_", name};
    else name = {"two_bytes_", name};
    needed = drain_needed(length, settings);
    $display("%s: %0d-byte packets, carriers at ModCods %0d, %0d, %0d and %0d and cost 0x0080, %0.2f bytes a cycle with overhead against 8",
             name, length, settings[0], settings[1], settings[2], settings[3], needed);
    if (needed >= 8.0) report_error($sformatf("%s: %0.2f bytes a cycle with overhead is more than four carriers drain", name, needed));
    send_settings(settings, costs);
    measure_ingress(name, settings, length, 3000, 10000);
  endtask

  // 27. Packets of one or two bytes back to back with every carrier at one ModCod and full
  // modulator rate, and now and then one of 100 to 1,500 bytes. A long packet that comes while the
  // other carriers are held goes to the only eligible carrier, which may have no room for it, and
  // its bank must not hold ingress. The random cases draw from fixed seeds of the stimulus
  // generator, so they send the same packets at every +seed. The directed cases send a long packet
  // to one carrier and a second one while the other three carriers' early closes are granted.
  localparam int LONG_AFTER_HELD_SEEDS[3] = '{2, 8, 13};

  // Larger frames at every carrier, and a mix of three carriers at ModCod 1 beside one at
  // ModCod 2, over shorter windows. The mix's seeds are ones at which the selector of release 2.1
  // as signed off held ingress.
  localparam int LONG_AFTER_HELD_LARGE_SEEDS[3] = '{2, 8, 13};
  localparam int LONG_AFTER_HELD_MIX[CARRIERS] = '{1, 1, 1, 2};
  localparam int LONG_AFTER_HELD_MIX_SEEDS[3] = '{2, 3, 5};
  localparam int LONG_AFTER_HELD_SHORT_WINDOW = 20000;

  task automatic test_long_after_held();
    int settings[CARRIERS];
    string carriers;

    // Seventeen cases of 4,000 to 44,000 cycles each, which pass the usual limit
    cycle_limit = 2000000;
    foreach (LONG_AFTER_HELD_SEEDS[k]) begin
      long_after_held_case($sformatf("modcod_1_seed_%0d", LONG_AFTER_HELD_SEEDS[k]), 1, LONG_AFTER_HELD_SEEDS[k]);
      long_after_held_case($sformatf("modcod_2_seed_%0d", LONG_AFTER_HELD_SEEDS[k]), 2, LONG_AFTER_HELD_SEEDS[k]);
    end
    long_after_held_directed("directed_modcod_1", 1, 1500, 1300);
    long_after_held_directed("directed_modcod_2", 2, 1500, 1500);

    foreach (LONG_AFTER_HELD_LARGE_SEEDS[k]) begin
      long_after_held_case($sformatf("modcod_5_seed_%0d", LONG_AFTER_HELD_LARGE_SEEDS[k]), 5, LONG_AFTER_HELD_LARGE_SEEDS[k],
                           LONG_AFTER_HELD_SHORT_WINDOW);
      long_after_held_case($sformatf("modcod_10_seed_%0d", LONG_AFTER_HELD_LARGE_SEEDS[k]), 10, LONG_AFTER_HELD_LARGE_SEEDS[k],
                           LONG_AFTER_HELD_SHORT_WINDOW);
    end

    for (int c = 0; c < CARRIERS; c++) settings[c] = LONG_AFTER_HELD_MIX[c];
    carriers = $sformatf("carriers at ModCods %0d, %0d, %0d and %0d", settings[0], settings[1], settings[2], settings[3]);
    foreach (LONG_AFTER_HELD_MIX_SEEDS[k]) begin
      long_after_held_mix($sformatf("modcods_%0d_%0d_%0d_%0d_seed_%0d", settings[0], settings[1], settings[2], settings[3],
                                    LONG_AFTER_HELD_MIX_SEEDS[k]),
                          settings, carriers, LONG_AFTER_HELD_MIX_SEEDS[k], LONG_AFTER_HELD_SHORT_WINDOW);
    end
  endtask

  // The bench's stimulus generator from a seed of its own, as the run's +seed sets it
  task automatic reseed(int unsigned case_seed);
    random_state = 32'h2545_f491 ^ (case_seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
  endtask

  task automatic long_after_held_case(string name, int setting, int unsigned case_seed, int window = 40000);
    int settings[CARRIERS];
    for (int c = 0; c < CARRIERS; c++) settings[c] = setting;
    long_after_held_mix(name, settings, $sformatf("every carrier at 0x%02x", setting), case_seed, window);
  endtask

  task automatic long_after_held_mix(string name, int settings[CARRIERS], string carriers, int unsigned case_seed, int window);
    int costs[CARRIERS];
    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) costs[c] = 'h80;
    $display("%s: packets of 1 or 2 bytes and 1.8%% of 100 to 1,500 bytes, %s and cost 0x0080, seed %0d",
             name, carriers, case_seed);
    send_settings(settings, costs);
    reseed(case_seed);
    measure_ingress(name, settings, LENGTH_RARE_LONG, 4000, window);
  endtask

  // The directed cases start from idle carriers: after the warm-up, and after every trial, the
  // source pauses until every packet has left. A trial's first long packet takes one carrier, the
  // other three run dry while it comes in, and the two-byte packets behind it make all three ask
  // to close at once. The second long packet must reach the select stage while those early
  // closes hold the three carriers, a window of only a few cycles.
  //
  // The bench sees only the ports, and the hold is over before the first beat of a closed frame
  // leaves on m_frameC_*, so we time the second packet from an earlier trial. A timing trial
  // sends no second packet and notes when the earliest of the three closed frames begins. The
  // earliest counts because the selector may keep one of the three waiting, and its frame then
  // closes later. The trials after it repeat the same traffic and queue the second packet at
  // offsets from 18 to 4 cycles ahead of that beat, so that some of them fall into the hold even
  // if the grant moves by a few cycles. On the selector of release 2.1 as signed off, a packet
  // queued 8 to 13 cycles ahead of the beat held ingress for 35 to 38 cycles at ModCod 1, and one
  // queued 3 to 13 cycles ahead held it for 69 to 76 cycles at ModCod 2. The window counts every
  // beat of every trial from its first long packet to DIRECTED_TAIL cycles after its second.
  localparam int DIRECTED_TRIALS = 8;
  localparam int DIRECTED_FIRST_OFFSET = -18;
  localparam int DIRECTED_STEP = 2;
  localparam int DIRECTED_TAIL = 600;
  localparam int DIRECTED_CLOSE_LIMIT = 2000;

  task automatic long_after_held_directed(string name, int setting, int first_length, int second_length);
    int settings[CARRIERS];
    int costs[CARRIERS];
    longint valid_before;
    longint accepted_before;
    int warm_up = 4000;
    int close_beat;
    int trial_beat;
    int send_at;
    string beats;
    longint missed;

    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) begin
      settings[c] = setting;
      costs[c] = 'h80;
    end
    $display("%s: two-byte packets, a %0d-byte packet, and a %0d-byte packet as three carriers close early, in %0d trials, every carrier at 0x%02x and cost 0x0080",
             name, first_length, second_length, DIRECTED_TRIALS, setting);
    send_settings(settings, costs);

    for (int cycles = 0; cycles < warm_up; cycles++) begin
      while (send_queue.size() < 2) queue_packet(random_stream(), 2);
      @(posedge clk);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (frames_at(c, settings[c]) == 0) begin
        report_error($sformatf("%s: carrier %0d sent no frame at its setting 0x%02x in the warm-up", name, c, settings[c]));
      end
    end
    wait_settled();

    // The ingress driver counts the measured beats
    valid_before = measured_valid;
    accepted_before = measured_accepted;

    // Timing trial
    directed_trial(first_length, 0, 0, close_beat, beats, missed);
    if (close_beat < 0) begin
      report_error($sformatf("%s: three other carriers did not close early within %0d cycles of the first long packet",
                             name, DIRECTED_CLOSE_LIMIT));
    end else begin
      $display("%s: timing trial, closed frames began%s cycles after the first long packet", name, beats);

      // Second packet at each offset
      for (int t = 0; t < DIRECTED_TRIALS; t++) begin
        send_at = close_beat + DIRECTED_FIRST_OFFSET + t * DIRECTED_STEP;
        directed_trial(first_length, second_length, send_at, trial_beat, beats, missed);
        $display("%s: trial %0d, second packet queued at %0d, %0d cycles ahead of the timing trial's first closed frame, closed frames began%s, %0d cycles without a word",
                 name, t + 1, send_at, close_beat - send_at, beats, missed);
      end
    end

    judge_ingress(name, measured_valid - valid_before, measured_accepted - accepted_before, warm_up,
                  measured_valid - valid_before);
  endtask

  // One trial from idle carriers, with cycles counted from the first long packet. close_beat is
  // the first beat of the earliest frame that another carrier begins once that packet has gone
  // in, or -1 when fewer than three carriers began one. A trial without a second packet ends as
  // soon as three have.
  task automatic directed_trial(int first_length, int second_length, int send_at, output int close_beat,
                                output string beats, output longint missed);
    longint first_cycle;
    longint began[CARRIERS];
    longint missed_before;
    int closed = 0;
    int after = 0;
    bit sent = 1'b0;
    bit done = 1'b0;

    missed_before = measured_valid - measured_accepted;
    for (int c = 0; c < CARRIERS; c++) began[c] = -1;
    queue_packet(random_stream(), first_length, 0, OPTION_MEASURED);
    first_cycle = cycle;

    while (!done) begin
      if (second_length > 0 && !sent && cycle - first_cycle >= send_at) begin
        queue_packet(random_stream(), second_length, 0, OPTION_MEASURED);
        sent = 1'b1;
      end
      while (send_queue.size() < 2) queue_packet(random_stream(), 2, 0, OPTION_MEASURED);
      @(posedge clk);
      if (sent) after++;

      // First frame of each carrier after the first long packet
      closed = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (began[c] < 0 && frame_data[c].size() > 0 && frame_start[c] > first_cycle) began[c] = frame_start[c];
        if (began[c] > first_cycle + first_length / 4) closed++;
      end

      if (second_length > 0) done = after >= DIRECTED_TAIL;
      else done = closed >= CARRIERS - 1 || cycle - first_cycle > DIRECTED_CLOSE_LIMIT;
    end

    close_beat = -1;
    beats = "";
    if (closed >= CARRIERS - 1) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (began[c] > first_cycle + first_length / 4) begin
          beats = {beats, $sformatf(" %0d", began[c] - first_cycle)};
          if (close_beat < 0 || began[c] - first_cycle < close_beat) close_beat = began[c] - first_cycle;
        end
      end
    end

    wait_sent();
    wait_settled();
    missed = measured_valid - measured_accepted - missed_before;
  endtask

  // Early close grants that the select stage cannot serve

  // A setting as the new runs print it
  function automatic string grant_setting_text(int setting);
    if ((setting & NORMAL) != 0) return $sformatf("modcod %0d normal", setting % NORMAL);
    return $sformatf("modcod %0d", setting);
  endfunction

  // 28. A lone packet of one stream group while another group loads its own carrier. Stream A
  // is masked to carrier 0 alone and stream B to carrier 1 alone, so these two carriers are the
  // active ones. B's 64-byte packets come back to back, faster than carrier 1 drains at 2 bytes
  // a cycle, so that B's words always wait in ingress. A's 33-byte packet opens a frame on the
  // idle carrier 0, which asks to close early once the packet is packed. Carrier 1 then asks too
  // or cannot take a first word with room for a long packet, so rule 2 or 4 of the early close
  // grant would keep carrier 0 waiting for words. The derivative's selector before the grant
  // change, as release 2.1's as delivered, kept it waiting while B was offered, and A's frame
  // never left. Every carrier is at short frames.
  //
  // The limit, from the interface: carrier 0 waits only while the select stage can choose it,
  // and the data words there are B's, whose mask leaves carrier 0 out (Early close), so its
  // early close is granted at once. Its frame's first beat then comes at most D = 15 cycles after
  // the choice of A's last word (Reorder window, D). That choice comes SELECT_AFTER_ACCEPT = 2
  // cycles after the word's transfer at the pins (ingress register and parse), since the words
  // ahead of it are A's own and go to carrier 0's empty bank. The rule reads eligibility, which
  // is registered and lags by one cycle (Carrier choice), so one cycle more is allowed:
  // 2 + 15 + 1 = 18 cycles from the transfer of A's last word to the first beat of its frame
  // on m_frame0_*. The modulators' tready stays high, so the beat is taken when offered.
  localparam int LONE_STREAM = 6;
  localparam int GROUP_STREAM = 11;
  localparam int LONE_LENGTH = 33;
  localparam int GROUP_LENGTH = 64;
  localparam int LONE_LOAD = 3000;
  localparam int LONE_TIMEOUT = 8000;
  localparam int ELIGIBLE_LAG = 1;
  localparam int LONE_DELAY_LIMIT = SELECT_AFTER_ACCEPT + EARLY_CLOSE_DELAY + ELIGIBLE_LAG;
  localparam int LONE_SETTINGS[3] = '{1, 2, 10};

  task automatic test_lone_beside_group();
    foreach (LONE_SETTINGS[k]) lone_beside_group_case(LONE_SETTINGS[k]);
  endtask

  // Every carrier at one setting and cost 0x0080, stream A on carrier 0, stream B on carrier 1
  // and every other stream unmapped. One packet on each of A and B opens the first frames at the
  // new setting.
  task automatic lone_beside_group_case(int setting);
    bit [31:0] commands[$];
    string name;
    int sequence_number;
    int key;
    longint queued;
    longint last_word = -1;
    longint delay = -1;
    longint low_valid = 0;
    longint held = 0;
    bit seen = 1'b0;

    name = $sformatf("lone_beside_group %s", grant_setting_text(setting));
    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), 'h80));
      commands.push_back(command_write(address_modcod(c), setting));
    end
    for (int s = 0; s < NUM_STREAMS; s++) commands.push_back(command_write(address_mask(s), 4'h0));
    commands.push_back(command_write(address_mask(LONE_STREAM), 4'h1));
    commands.push_back(command_write(address_mask(GROUP_STREAM), 4'h2));
    queue_config(commands);
    queue_packet(LONE_STREAM, 1);
    queue_packet(GROUP_STREAM, 1);
    wait_settled();
    for (int c = 0; c < 2; c++) begin
      if (frames_at(c, setting) == 0) report_error($sformatf("%s: carrier %0d sent no frame at its setting", name, c));
    end
    $display("%s: stream %0d on carrier 0, stream %0d on carrier 1, every carrier at cost 0x0080, %0d-byte packets of stream %0d back to back",
             name, LONE_STREAM, GROUP_STREAM, GROUP_LENGTH, GROUP_STREAM);

    // B alone, then A's packet behind B's, and B again
    for (int cycles = 0; cycles < LONE_LOAD; cycles++) begin
      while (send_queue.size() < 4) queue_packet(GROUP_STREAM, GROUP_LENGTH);
      @(posedge clk);
      if (cycles > 0 && !s_axis_tvalid) low_valid++;
      if (s_axis_tvalid && !s_axis_tready) held++;
    end
    sequence_number = model_sequence[LONE_STREAM];
    key = LONE_STREAM * 65536 + sequence_number;
    queue_packet(LONE_STREAM, LONE_LENGTH);
    queued = cycle;
    while (!seen) begin
      while (send_queue.size() < 4) queue_packet(GROUP_STREAM, GROUP_LENGTH);
      @(posedge clk);
      if (!s_axis_tvalid) low_valid++;
      if (s_axis_tvalid && !s_axis_tready) held++;
      if (last_word < 0 && expected.exists(key) && expected[key].complete) last_word = expected[key].last_word_cycle;
      if (last_word >= 0) begin
        // Carrier 0 carries stream A alone, so its next frame is A's
        if (frame_offered[0] > last_word) begin
          seen = 1'b1;
          delay = frame_offered[0] - last_word;
        end else if (cycle - last_word >= LONE_TIMEOUT) begin
          break;
        end
      end else if (cycle - queued >= LONE_TIMEOUT) begin
        break;
      end
    end
    $display("%s: stream %0d held ingress in %0d of %0d cycles", name, GROUP_STREAM, held, cycle - queued + LONE_LOAD);
    if (low_valid > 0) report_error($sformatf("%s: s_axis_tvalid was low in %0d cycles while stream %0d was offered", name, low_valid, GROUP_STREAM));

    // The source stops, and every packet must come out
    wait_settled();
    if (last_word < 0) begin
      report_error($sformatf("%s: the last word of stream %0d's packet was not taken within %0d cycles", name, LONE_STREAM, LONE_TIMEOUT));
    end else if (!seen) begin
      $display("%s: no first beat within %0d cycles after the last word", name, LONE_TIMEOUT);
      report_error($sformatf("%s: no frame began on m_frame0 within %0d cycles of the last word of stream %0d's %0d-byte packet (cycle %0d) while stream %0d was offered, limit %0d",
                             name, LONE_TIMEOUT, LONE_STREAM, LONE_LENGTH, last_word, GROUP_STREAM, LONE_DELAY_LIMIT));
    end else begin
      $display("%s: first beat %0d cycles after the last word", name, delay);
      if (delay > LONE_DELAY_LIMIT) begin
        report_error($sformatf("%s: the first beat of stream %0d's frame came %0d cycles after its last word, limit %0d (2 to the select stage + D %0d + 1 of eligibility lag)",
                               name, LONE_STREAM, delay, LONE_DELAY_LIMIT, EARLY_CLOSE_DELAY));
      end
    end
    if (carrier_packets[0][LONE_STREAM] != 2) begin
      report_error($sformatf("%s: carrier 0 carried %0d packets of stream %0d, expected 2", name, carrier_packets[0][LONE_STREAM], LONE_STREAM));
    end
    audit();
  endtask

  // 29. A slow carrier above its skew bound beside a full-rate one, with every stream masked to
  // both. Carrier 0 runs at cost 0x0400 (16 cycles a word) and its modulator takes one beat in
  // eight, exactly that rate; carrier 1 runs at ModCod 1, cost 0x0080 and full rate. Packets of
  // 1 to 64 bytes come back to back on streams 0 to 7. Carrier 0 is eligible only near the end
  // of each frame that it sends, so its open frame takes a packet or two and then sits above the
  // skew bound while it asks to close. Carrier 1 cannot take a first word with room for a long
  // packet meanwhile, so rule 2 or 4 keeps carrier 0 waiting. The derivative's selector before
  // the grant change, as release 2.1's as delivered, let it wait for as long as the source sent,
  // and carrier 0 idled with a frame of data behind the one it had sent. The last sub-case puts
  // carrier 0 at normal frames of ModCod 1 (2,001 bytes, 1,991 of data), whose frame time at
  // this rate is 8,004 cycles.
  //
  // The bound, from the interface, for each frame after the first that begins while the source
  // offers, from the previous frame's last beat to its own first beat (both taken on m_frame0):
  // - The open frame asks to close once it holds a data byte and the frame ahead has at most 64
  //   beats left (Early close). Here it holds one before the frame ahead ends: carrier 0 is
  //   eligible while its F, 4 cycles a byte, is at most carrier 1's F plus the skew bound
  //   (Carrier choice), and carrier 1 holds ingress with a bank of up to 1,024 bytes at half a
  //   cycle a byte, so carrier 0 turns eligible while the frame ahead still has bytes to send.
  //   It then takes the next first word, as the one carrier with room for a long packet (Room
  //   for a long packet). So the request is up by the frame ahead's last beat, and the bound
  //   counts from there. A frame that stayed empty past that beat would need its first packet's
  //   wait at the select stage added, which the interface does not bound; the check below would
  //   then fail, and the log shows the gap.
  // - G: the wait for the grant is at most L[0] cycles, the data field in bytes / 4 + 20 (237 at
  //   ModCod 4, 462 at ModCod 10, 517 at normal ModCod 1), and ends at once when carrier 0 is above its skew bound, since
  //   the select stage can no longer choose it (Early close, Reorder window). One cycle more for
  //   registered eligibility, as in run 28.
  // - D = 15 cycles from the grant, which comes no earlier than the choice of the frame's last
  //   word, to the cycle in which its first beat is offered (Reorder window, D).
  // - The drain's own latency: the modulator takes one beat in eight, so an offered beat is
  //   taken up to SKEW_DRAIN = 7 cycles later.
  // bound = L[0] + 1 + D + 7: 260 cycles at ModCod 4, 485 at ModCod 10 and 540 at normal
  // ModCod 1.
  localparam int SKEW_STREAMS = 8;
  localparam int SKEW_SLOW_COST = 'h400;
  localparam int SKEW_DRAIN = 7;
  localparam int SKEW_AFTER_STOP = 100000;

  // Setting of carrier 0, skew bound, stimulus seed and window of each sub-case. The first
  // window holds 12 frames of carrier 0, and the shorter ones that follow 4 or 5 each.
  localparam int SKEW_CASES[5][4] = '{'{4, 245, 1, 40000}, '{10, 245, 2, 28000}, '{4, 10, 3, 16000}, '{4, 32, 4, 16000},
                                      '{NORMAL | 1, 245, 5, 28000}};

  // The longest wait of an early close (Early close)
  function automatic int wait_limit_of(int setting);
    return data_capacity(setting) / 4 + 20;
  endfunction

  task automatic test_above_skew_bound();
    // Five cases of 20,000 to 45,000 cycles each, which pass the usual limit
    cycle_limit = 1000000;
    foreach (SKEW_CASES[k]) above_skew_bound_case(SKEW_CASES[k][0], SKEW_CASES[k][1], SKEW_CASES[k][2], SKEW_CASES[k][3]);
  endtask

  task automatic above_skew_bound_case(int setting, int skew, int unsigned case_seed, int window);
    bit [31:0] commands[$];
    string name;
    int bound;
    int began = 0;
    int late = 0;
    longint start;
    longint last_start;
    longint gap;
    longint largest = -1;
    longint low_valid = 0;
    bit open_gap_reported = 1'b0;
    bit open_gap;
    string open_text = "";

    name = $sformatf("above_skew_bound %s skew %0d", grant_setting_text(setting), skew);
    bound = wait_limit_of(setting) + ELIGIBLE_LAG + EARLY_CLOSE_DELAY + SKEW_DRAIN;
    start_throughput_case();
    ready_mode[0] = READY_COST;
    ready_cost[0] = SKEW_SLOW_COST;
    commands.push_back(command_write(address_cost(0), SKEW_SLOW_COST));
    commands.push_back(command_write(address_modcod(0), setting));
    commands.push_back(command_write(address_skew(0), skew));
    commands.push_back(command_write(address_cost(1), 'h80));
    commands.push_back(command_write(address_modcod(1), 1));
    commands.push_back(command_write(address_skew(1), 'hFFFF));
    for (int s = 0; s < NUM_STREAMS; s++) commands.push_back(command_write(address_mask(s), (s < SKEW_STREAMS) ? 4'h3 : 4'h0));
    send_commands(commands);
    wait_settled();
    $display("%s: carrier 0 at cost 0x%04x with its modulator at one beat in eight, carrier 1 at ModCod 1 and cost 0x0080, packets of 1 to 64 bytes on streams 0 to %0d, seed %0d, bound %0d cycles (L[0] %0d + 1 + D %0d + %0d)",
             name, SKEW_SLOW_COST, SKEW_STREAMS - 1, case_seed, bound, wait_limit_of(setting), EARLY_CLOSE_DELAY, SKEW_DRAIN);

    reseed(case_seed);
    start = cycle;
    last_start = frame_start[0];
    for (int cycles = 0; cycles < window; cycles++) begin
      while (send_queue.size() < 4) queue_packet(random_range(0, SKEW_STREAMS - 1), random_range(1, 64));
      @(posedge clk);
      if (cycles > 0 && !s_axis_tvalid) low_valid++;

      // A frame that began on carrier 0, and its gap behind the frame ahead
      if (frame_start[0] != last_start) begin
        last_start = frame_start[0];
        began++;
        if (frame_end[0].size() > 0 && frame_end[0][$] > start) begin
          gap = frame_start[0] - frame_end[0][$];
          if (gap > largest) largest = gap;
          if (gap > bound) begin
            late++;
            report_error($sformatf("%s: carrier 0's frame %0d began %0d cycles after the frame ahead ended at cycle %0d, bound %0d",
                                   name, began, gap, frame_end[0][$], bound));
          end
        end
        open_gap_reported = 1'b0;
      end

      // A frame ahead that ended with none begun behind it
      if (!open_gap_reported && frame_end[0].size() > 0 && frame_end[0][$] > start && frame_start[0] < frame_end[0][$] &&
          cycle - frame_end[0][$] > bound) begin
        open_gap_reported = 1'b1;
        late++;
        report_error($sformatf("%s: no frame began on carrier 0 within %0d cycles after the frame ahead ended at cycle %0d, while the source offered",
                               name, bound, frame_end[0][$]));
      end
    end
    if (low_valid > 0) report_error($sformatf("%s: s_axis_tvalid was low in %0d cycles of the window", name, low_valid));

    // A gap still open when the source stops counts up to that cycle
    open_gap = frame_end[0].size() > 0 && frame_end[0][$] > start && frame_start[0] < frame_end[0][$];
    if (open_gap && cycle - frame_end[0][$] > largest) largest = cycle - frame_end[0][$];
    if (open_gap) open_text = " (still open when the source stopped)";
    $display("%s: %0d frames began on carrier 0 in %0d cycles, largest gap %0d cycles%s, %0d over the bound of %0d",
             name, began, window, largest, open_text, late, bound);
    if (began < 2) report_error($sformatf("%s: carrier 0 began %0d frames in %0d cycles", name, began, window));

    // The source stops. A frame still missing behind the last one that ended shows how long
    // carrier 0 idled.
    if (open_gap) begin
      while (frame_start[0] < frame_end[0][$] && cycle - frame_end[0][$] < SKEW_AFTER_STOP) @(posedge clk);
      if (frame_start[0] > frame_end[0][$]) begin
        $display("%s: carrier 0's next frame began %0d cycles after the frame ahead ended at cycle %0d, %0d cycles after the source stopped",
                 name, frame_start[0] - frame_end[0][$], frame_end[0][$], frame_start[0] - (start + window));
      end
    end

    // Every packet must come out
    wait_settled();
    audit();
  endtask

  // 30. An early close that waits while the tail of a long packet on another carrier passes the
  // select stage. Carriers 0 and 1 run at ModCod 1 and cost 0x0300 (12 cycles a word) with their
  // modulators at one beat in six, carrier 2 at ModCod 1 and carrier 3 at ModCod 10, both at cost
  // 0x0080 and full rate. Stream 0 is masked to all four carriers and every other stream to none.
  // From idle carriers, packets of stream 0 come back to back:
  // - P_a and P_b, 1,500 bytes each, go to carriers 0 and 1 in turn. Each fills two frames, and
  //   the rest, about 757 bytes, waits in its bank behind two closed frames.
  // - Y, 400 bytes, goes to carrier 2. Its first frame fills, and the rest opens the next one.
  // - P, 948 to 1,040 bytes, goes to the idle carrier 3, whose early close is granted at once
  //   because carrier 2 can still take a first word with room for a long packet. Carrier 3 is
  //   then held until P's frame has closed, about 14 cycles after P's last word.
  // - Q, 1,500 bytes, right behind P.
  // Carrier 2 asks to close once the first frame of Y has 64 beats left, during P. Carriers 0 and
  // 1 cannot take a first word and carrier 3 is held, so carrier 2 waits (rule 2 of the early
  // close grant). P's later words go to carrier 3 and do not count towards L[2] = 113, so carrier
  // 2 still waits when Q's first word comes, and Q goes to it, the one carrier with room for a
  // long packet. The selector before the count was mended counted every cycle of the wait. From
  // P = 988 bytes on, its count ran out during P's tail a few cycles before Q came, while carrier
  // 3 was still held, so Q went to carrier 0, whose bank filled after 66 words and held ingress
  // for over 3,000 cycles. From P = 1,028 bytes on, carrier 2's own hold had ended by then and Q
  // went to it again.
  //
  // The limit: a packet of up to 1,500 bytes on a carrier with room for a long packet never
  // waits for its bank while the modulator takes data at its cost (Room for a long packet). The
  // source keeps tvalid high through Q, so ingress must take one word a cycle from Q's first word
  // to its last, 1.0000 words a cycle. Nothing ahead of Q holds ingress, so its first word must
  // also be taken in the cycle in which it is offered.
  //
  // Two more sub-cases put words that do not count between P and Q in place of as many words of
  // P's tail, so that Q comes when it does at P = 988 bytes. One holds four register reads, whose
  // replies m_status takes at once. The reply queue holds four replies, and each takes 6 cycles
  // on m_status, so a fifth read would hold ingress and Q's words behind it. More reads would
  // also outlast carrier 3's hold, and carrier 3 would then qualify under rule 1 and end the
  // wait at any count. The other holds a one-beat packet of a stream whose mask is 0, which is
  // dropped. Every carrier is at short frames.
  localparam int TAIL_STREAM = 0;
  localparam int TAIL_DROPPED_STREAM = 5;
  localparam int TAIL_LONG = 1500;
  localparam int TAIL_OPENING = 400;
  localparam int TAIL_SHORTEST = 948;
  localparam int TAIL_LONGEST = 1040;
  localparam int TAIL_STEP = 4;
  localparam int TAIL_READS = 4;
  localparam int TAIL_READS_LENGTH = 972;
  localparam int TAIL_DROPPED_LENGTH = 984;
  localparam int TAIL_SETTINGS[CARRIERS] = '{1, 1, 1, 10};
  localparam int TAIL_COSTS[CARRIERS] = '{'h300, 'h300, 'h80, 'h80};

  // Carriers that P_a, P_b, Y and P must take for the case to hold
  localparam int TAIL_PLACES[4] = '{0, 1, 2, 3};
  localparam int TAIL_WAITING = 2;

  task automatic test_wait_after_tail();
    // Twenty-six cases of about 10,000 cycles each, and 14,000 where Q fills a bank, which pass
    // the usual limit
    cycle_limit = 1000000;
    for (int length = TAIL_SHORTEST; length <= TAIL_LONGEST; length += TAIL_STEP) wait_after_tail_case(length, 0, 1'b0);
    wait_after_tail_case(TAIL_READS_LENGTH, TAIL_READS, 1'b0);
    wait_after_tail_case(TAIL_DROPPED_LENGTH, 0, 1'b1);
  endtask

  task automatic wait_after_tail_case(int tail_length, int reads, bit dropped);
    bit [31:0] commands[$];
    string name;
    string between = "";
    string places = "";
    int first;
    longint valid_before;

    name = $sformatf("tail_%0d", tail_length);
    if (reads > 0) begin
      name = $sformatf("%s_reads_%0d", name, reads);
      between = $sformatf(", %0d register reads before Q", reads);
    end
    if (dropped) begin
      name = {name, "_dropped"};
      between = ", a dropped one-beat packet before Q";
    end
    start_throughput_case();
    for (int c = 0; c < CARRIERS; c++) begin
      if (TAIL_COSTS[c] != 'h80) begin
        ready_mode[c] = READY_COST;
        ready_cost[c] = TAIL_COSTS[c];
      end
    end

    // Settings, with streams 1 to 4 each on one carrier for a first frame at its setting
    for (int c = 0; c < CARRIERS; c++) begin
      commands.push_back(command_write(address_cost(c), TAIL_COSTS[c]));
      commands.push_back(command_write(address_modcod(c), TAIL_SETTINGS[c]));
      commands.push_back(command_write(address_skew(c), 'hFFFF));
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (s == TAIL_STREAM) commands.push_back(command_write(address_mask(s), 4'hF));
      else if (s >= 1 && s <= CARRIERS) commands.push_back(command_write(address_mask(s), 4'h1 << (s - 1)));
      else commands.push_back(command_write(address_mask(s), 4'h0));
    end
    send_commands(commands);
    for (int c = 0; c < CARRIERS; c++) queue_packet(c + 1, 1);
    wait_settled();
    commands.delete();
    for (int c = 0; c < CARRIERS; c++) begin
      if (frames_at(c, TAIL_SETTINGS[c]) == 0) report_error($sformatf("wait_after_tail %s: carrier %0d sent no frame at its setting", name, c));
      commands.push_back(command_write(address_mask(c + 1), 4'h0));
    end
    send_commands(commands);
    $display("wait_after_tail %s: packets of %0d, %0d, %0d, %0d and %0d bytes%s", name, TAIL_LONG, TAIL_LONG, TAIL_OPENING, tail_length, TAIL_LONG, between);

    // P_a, P_b, Y, P, the words that do not count, and Q
    wait_stream = TAIL_STREAM;
    wait_carrier.delete();
    wait_accept.delete();
    wait_last_word.delete();
    first = model_sequence[TAIL_STREAM];
    queue_packet(TAIL_STREAM, TAIL_LONG);
    queue_packet(TAIL_STREAM, TAIL_LONG);
    queue_packet(TAIL_STREAM, TAIL_OPENING);
    queue_packet(TAIL_STREAM, tail_length);
    commands.delete();
    for (int i = 0; i < reads; i++) commands.push_back(command_read(address_mask(i % NUM_STREAMS)));
    if (reads > 0) queue_config(commands);
    if (dropped) queue_packet(TAIL_DROPPED_STREAM, 1);
    valid_before = measured_valid;
    queue_packet(TAIL_STREAM, TAIL_LONG, 0, OPTION_MEASURED);
    wait_sent();
    wait_settled();
    wait_stream = -1;

    // P_a, P_b, Y and P must have gone where the case needs them
    for (int k = 0; k < 5; k++) begin
      if (!wait_carrier.exists(first + k)) begin
        report_error($sformatf("wait_after_tail %s: packet %0d of the case never arrived", name, k + 1));
        places = {places, " -"};
      end else begin
        places = {places, $sformatf(" %0d", wait_carrier[first + k])};
        if (k < 4 && wait_carrier[first + k] != TAIL_PLACES[k]) begin
          report_error($sformatf("wait_after_tail %s: packet %0d went to carrier %0d, the case needs carrier %0d",
                                 name, k + 1, wait_carrier[first + k], TAIL_PLACES[k]));
        end
      end
    end
    $display("wait_after_tail %s: P_a, P_b, Y, P and Q went to carriers%s", name, places);
    if (wait_accept.exists(first + 4)) wait_after_tail_figure(name, first + 4, valid_before);
    audit();
    report_stalls();
  endtask

  // Q's figure and verdict, with the time between carrier 2's request and Q
  task automatic wait_after_tail_figure(string name, int sequence_number, longint valid_before);
    int words;
    longint span;
    longint first_wait;
    longint asked;
    longint reached;
    real ratio;

    // Carrier 2 asks once the frame ahead, sent at a beat a cycle, has 64 beats left. The port
    // sees that frame a few cycles after the partition does, so the figure is close, not exact.
    if (frame_end[TAIL_WAITING].size() > 2) begin
      asked = frame_end[TAIL_WAITING][1] - 63;
      reached = wait_accept[sequence_number] + SELECT_AFTER_ACCEPT;
      $display("wait_after_tail %s: Q's first word reached the select stage about %0d cycles after carrier 2 asked to close, L[2] %0d, and carrier 2's next frame carried %0d of %0d data bytes",
               name, reached - asked, wait_limit_of(TAIL_SETTINGS[TAIL_WAITING]), frame_fill[TAIL_WAITING][2],
               data_capacity(TAIL_SETTINGS[TAIL_WAITING]));
    end

    // Words a cycle from Q's first word to its last
    words = (TAIL_LONG + 3) / 4;
    span = wait_last_word[sequence_number] - wait_accept[sequence_number] + 1;
    first_wait = measured_valid - valid_before - span;
    ratio = real'(words) / real'(span);
    $display("FIGURE ingress_words_per_cycle_wait_after_tail_%s %0.4f", name, ratio);
    $display("wait_after_tail %s: %0d words of Q in %0d cycles from its first word to its last, which waited %0d cycles at the port",
             name, words, span, first_wait);
    if (span > words) report_error($sformatf("wait_after_tail %s: ingress took no word of Q in %0d cycles with tvalid high", name, span - words));
    if (first_wait > 0) report_error($sformatf("wait_after_tail %s: Q's first word waited %0d cycles at the port", name, first_wait));
  endtask

  // Run
  // Every run starts from an initial block of its own. The simulator inlines
  // a run's tasks into the block that calls them, and with all runs in one
  // block the C++ compiler took over 20 minutes on that one routine.
  bit run_ready;

  task automatic end_run();
    check_window();
    $display("delivered %0d packets, %0d lost to resets, %0d cycles", delivered, lost_at_reset, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    port_random_state = 32'h6c07_8965 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (port_random_state == 0) port_random_state = 1;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    check_crc_vectors();
    if (!(test_name inside {"workload", "random_ready", "back_to_back", "config_change", "two_carriers", "sparse", "taglog", "bad_inputs", "reset", "odd_lengths", "stalled_carrier", "full_rate_small", "burst_sweep", "taglog_reset",
                         "normal_frames", "normal_full_field", "normal_fragments", "normal_type_switch", "normal_early_close",
                         "normal_reset", "normal_mixed", "normal_config", "normal_unequal_frames",
                         "normal_workload", "close_in_step", "long_on_small_storage",
                         "close_beside_full", "long_after_held", "lone_beside_group", "above_skew_bound",
                         "wait_after_tail"})) begin
      report_error($sformatf("unknown run '%s'", test_name));
      end_run();
    end
    run_ready = 1'b1;
  end

  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "random_ready") begin
      test_random_ready();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "config_change") begin
      test_config_change();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "two_carriers") begin
      test_two_carriers();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "sparse") begin
      test_sparse();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "taglog") begin
      test_taglog();
      // The frame table after a reset follows in the same run, because
      // sign-off takes twelve runs at most.
      check_window();
      test_taglog_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bad_inputs") begin
      test_bad_inputs();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset") begin
      test_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "odd_lengths") begin
      test_odd_lengths();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stalled_carrier") begin
      test_stalled_carrier();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "full_rate_small") begin
      test_full_rate_small();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "burst_sweep") begin
      test_burst_sweep();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "taglog_reset") begin
      test_taglog_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_frames") begin
      test_normal_frames();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_full_field") begin
      test_normal_full_field();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_fragments") begin
      test_normal_fragments();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_type_switch") begin
      test_normal_type_switch();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_early_close") begin
      test_normal_early_close();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_reset") begin
      test_normal_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_mixed") begin
      test_normal_mixed();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_config") begin
      test_normal_config();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_unequal_frames") begin
      test_normal_unequal_frames();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "normal_workload") begin
      test_normal_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "close_in_step") begin
      test_close_in_step();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "long_on_small_storage") begin
      test_long_on_small_storage();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "close_beside_full") begin
      test_close_beside_full();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "long_after_held") begin
      test_long_after_held();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "lone_beside_group") begin
      test_lone_beside_group();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "above_skew_bound") begin
      test_above_skew_bound();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "wait_after_tail") begin
      test_wait_after_tail();
      end_run();
    end
  end

  // Cycle limit
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: run exceeded %0d cycles", cycle_limit);
      $error("watchdog");
      $finish;
    end
    if (error_count > 200) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $error("too many errors");
      $finish;
    end
  end

endmodule
