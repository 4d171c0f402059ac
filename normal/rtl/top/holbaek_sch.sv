// Bonded ACM scheduler: ingress, tagging, carrier choice, queue and four carrier partitions
module holbaek_sch
  import holbaek_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingress
  input  logic [31:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tkeep,
  input  logic [5:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // Status replies
  output logic [7:0]             m_status_tdata,
  output logic                   m_status_tlast,
  output logic                   m_status_tvalid,
  input  logic                   m_status_tready,

  // Frame streams, carrier 0 northmost
  output logic [15:0]            m_frame0_tdata,
  output logic [1:0]             m_frame0_tkeep,
  output logic [FORMAT_BITS-1:0] m_frame0_tuser,
  output logic                   m_frame0_tlast,
  output logic                   m_frame0_tvalid,
  input  logic                   m_frame0_tready,
  output logic [15:0]            m_frame1_tdata,
  output logic [1:0]             m_frame1_tkeep,
  output logic [FORMAT_BITS-1:0] m_frame1_tuser,
  output logic                   m_frame1_tlast,
  output logic                   m_frame1_tvalid,
  input  logic                   m_frame1_tready,
  output logic [15:0]            m_frame2_tdata,
  output logic [1:0]             m_frame2_tkeep,
  output logic [FORMAT_BITS-1:0] m_frame2_tuser,
  output logic                   m_frame2_tlast,
  output logic                   m_frame2_tvalid,
  input  logic                   m_frame2_tready,
  output logic [15:0]            m_frame3_tdata,
  output logic [1:0]             m_frame3_tkeep,
  output logic [FORMAT_BITS-1:0] m_frame3_tuser,
  output logic                   m_frame3_tlast,
  output logic                   m_frame3_tvalid,
  input  logic                   m_frame3_tready
);

  // Reset

  logic reset_n;

  hb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reset_n)
  );

  // Ingress and parse

  logic                   beat_valid;
  logic [31:0]            beat_data;
  logic [1:0]             beat_lane;
  logic                   beat_first;
  logic                   beat_last;
  logic                   beat_config;
  logic [STREAM_BITS-1:0] beat_stream;
  logic [STREAM_BITS-1:0] beat_table_index;
  logic                   beat_keep_error;
  logic                   beat_keep_full;
  logic                   beat_taken;
  logic                   parse_load;
  logic [STREAM_BITS-1:0] parse_stream;
  logic                   ingress_busy;

  sch_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_lane(beat_lane),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_config(beat_config),
    .beat_stream(beat_stream),
    .beat_table_index(beat_table_index),
    .beat_keep_error(beat_keep_error),
    .beat_keep_full(beat_keep_full),
    .beat_taken(beat_taken),
    .parse_load(parse_load),
    .parse_stream(parse_stream),
    .ingress_busy(ingress_busy)
  );

  // Select stage

  logic                                           word_valid;
  logic [NUM_CARRIERS-1:0]                        word_mask;
  logic [NUM_CARRIERS-1:0]                        word_carrier;
  logic                                           word_accept;
  logic [NUM_CARRIERS-1:0]                        word_target;
  logic [NUM_CARRIERS-1:0]                        carrier_active;
  logic [NUM_CARRIERS-1:0]                        queue_write;
  logic [STREAM_BITS+SEQ_BITS-1:0]                queue_tag;
  logic [NUM_CARRIERS-1:0]                        open_carrier;
  logic [STREAM_BITS+SEQ_BITS-1:0]                open_tag;
  logic                                           command_valid;
  logic                                           command_ready;
  logic                                           mask_write;
  logic [STREAM_BITS-1:0]                         mask_index;
  logic [NUM_CARRIERS-1:0]                        mask_data;
  logic [NUM_CARRIERS-1:0]                        mask_read;
  logic [SEQ_BITS-1:0]                            sequence_read;
  logic [31:0]                                    packets_read;
  logic                                           packet_dropped;
  logic                                           keep_error_seen;

  sch_select u_select (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_config(beat_config),
    .beat_stream(beat_stream),
    .table_index(beat_table_index),
    .beat_keep_error(beat_keep_error),
    .beat_taken(beat_taken),
    .parse_load(parse_load),
    .parse_stream(parse_stream),
    .word_valid(word_valid),
    .word_mask(word_mask),
    .word_carrier(word_carrier),
    .word_accept(word_accept),
    .word_target(word_target),
    .carrier_active(carrier_active),
    .queue_write(queue_write),
    .queue_tag(queue_tag),
    .open_carrier(open_carrier),
    .open_tag(open_tag),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_data(mask_data),
    .mask_read(mask_read),
    .sequence_read(sequence_read),
    .packets_read(packets_read),
    .packet_dropped(packet_dropped),
    .keep_error_seen(keep_error_seen)
  );

  // Partition accounting

  logic [NUM_CARRIERS-1:0][1:0]                   credit;
  logic [NUM_CARRIERS-1:0]                        credit_setting;
  logic [NUM_CARRIERS-1:0]                        overhead_valid;
  logic [NUM_CARRIERS-1:0][OVERHEAD_BITS-1:0]     overhead_bytes;
  logic [NUM_CARRIERS-1:0]                        overhead_setting;
  logic [NUM_CARRIERS-1:0]                        setting_switch;
  logic [NUM_CARRIERS-1:0][OLD_BYTES_BITS-1:0]    switch_old_bytes;
  logic [NUM_CARRIERS-1:0]                        close_request;
  logic [NUM_CARRIERS-1:0]                        close_granted;
  logic [NUM_CARRIERS-1:0]                        close_ready;
  logic [NUM_CARRIERS-1:0]                        room_first;
  logic [NUM_CARRIERS-1:0]                        room_word;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]         pending_cost;
  logic [NUM_CARRIERS-1:0][SKEW_BITS-1:0]         skew;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0]  pending_data;
  logic [NUM_CARRIERS-1:0]                        setting_pending;
  logic [NUM_CARRIERS-1:0][FINISH_BITS-1:0]       finish;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0]  outstanding;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]         active_cost;

  sch_finish u_finish (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .ingress_busy(ingress_busy),
    .word_first(beat_first),
    .word_lane(beat_lane),
    .word_mask(word_mask),
    .word_carrier(word_carrier),
    .room_first(room_first),
    .room_word(room_word),
    .word_accept(word_accept),
    .word_target(word_target),
    .carrier_active(carrier_active),
    .credit(credit),
    .credit_setting(credit_setting),
    .overhead_valid(overhead_valid),
    .overhead_bytes(overhead_bytes),
    .overhead_setting(overhead_setting),
    .setting_switch(setting_switch),
    .switch_old_bytes(switch_old_bytes),
    .close_request(close_request),
    .close_granted(close_granted),
    .pending_cost(pending_cost),
    .skew(skew),
    .pending_data(pending_data),
    .setting_pending(setting_pending),
    .finish(finish),
    .outstanding(outstanding),
    .active_cost(active_cost)
  );

  // Packet queue

  logic [NUM_CARRIERS-1:0]                        q_valid;
  logic [NUM_CARRIERS-1:0][31:0]                  q_data;
  logic [NUM_CARRIERS-1:0][2:0]                   q_nbytes;
  logic [NUM_CARRIERS-1:0]                        q_sop;
  logic [NUM_CARRIERS-1:0]                        q_eop;
  logic [NUM_CARRIERS-1:0][TAG_BITS-1:0]          q_tag;
  logic [NUM_CARRIERS-1:0]                        q_stall;

  sch_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .queue_write(queue_write),
    .queue_first(beat_first),
    .queue_last(beat_last),
    .queue_lane(beat_lane),
    .queue_tag(queue_tag),
    .queue_data(beat_data),
    .open_carrier(open_carrier),
    .open_tag(open_tag),
    .room_first(room_first),
    .room_word(room_word),
    .q_valid(q_valid),
    .q_data(q_data),
    .q_nbytes(q_nbytes),
    .q_sop(q_sop),
    .q_eop(q_eop),
    .q_tag(q_tag),
    .q_stall(q_stall),
    .close_request(close_granted),
    .close_ready(close_ready)
  );

  // Configuration and status

  logic [NUM_CARRIERS-1:0]                        modcod_valid;
  logic [FORMAT_BITS-1:0]                         modcod_value;
  logic [NUM_CARRIERS-1:0]                        cfg_rd_valid;
  logic [9:0]                                     cfg_rd_addr;
  logic [NUM_CARRIERS-1:0]                        cfg_rd_ack;
  logic [NUM_CARRIERS-1:0][31:0]                  cfg_rd_data;

  sch_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command(beat_data),
    .command_keep_full(beat_keep_full),
    .command_ready(command_ready),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_data(mask_data),
    .mask_read(mask_read),
    .sequence_read(sequence_read),
    .packets_read(packets_read),
    .packet_dropped(packet_dropped),
    .keep_error(keep_error_seen),
    .finish(finish),
    .outstanding(outstanding),
    .active_cost(active_cost),
    .pending_cost(pending_cost),
    .skew(skew),
    .pending_data(pending_data),
    .setting_pending(setting_pending),
    .setting_switch(setting_switch),
    .modcod_valid(modcod_valid),
    .modcod_value(modcod_value),
    .cfg_rd_valid(cfg_rd_valid),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(cfg_rd_ack),
    .cfg_rd_data(cfg_rd_data),
    .m_status_tdata(m_status_tdata),
    .m_status_tlast(m_status_tlast),
    .m_status_tvalid(m_status_tvalid),
    .m_status_tready(m_status_tready)
  );

  // Scan chains of the top's own flops are stitched after placement
  logic [TOP_CHAINS-1:0] scan_in_unused;

  assign scan_in_unused = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Carrier 0

  holbaek_carrier u_carrier0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 0 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 0 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .q_valid(q_valid[0]),
    .q_data(q_data[0]),
    .q_nbytes(q_nbytes[0]),
    .q_sop(q_sop[0]),
    .q_eop(q_eop[0]),
    .q_tag(q_tag[0]),
    .q_stall(q_stall[0]),
    .credit(credit[0]),
    .credit_setting(credit_setting[0]),
    .overhead_valid(overhead_valid[0]),
    .overhead_bytes(overhead_bytes[0]),
    .overhead_setting(overhead_setting[0]),
    .modcod_valid(modcod_valid[0]),
    .modcod_value(modcod_value),
    .setting_switch(setting_switch[0]),
    .switch_old_bytes(switch_old_bytes[0]),
    .close_request(close_request[0]),
    .close_ready(close_ready[0]),
    .cfg_rd_valid(cfg_rd_valid[0]),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(cfg_rd_ack[0]),
    .cfg_rd_data(cfg_rd_data[0]),
    .m_frame_tdata(m_frame0_tdata),
    .m_frame_tkeep(m_frame0_tkeep),
    .m_frame_tuser(m_frame0_tuser),
    .m_frame_tlast(m_frame0_tlast),
    .m_frame_tvalid(m_frame0_tvalid),
    .m_frame_tready(m_frame0_tready)
  );

  // Carrier 1

  holbaek_carrier u_carrier1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 1 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 1 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .q_valid(q_valid[1]),
    .q_data(q_data[1]),
    .q_nbytes(q_nbytes[1]),
    .q_sop(q_sop[1]),
    .q_eop(q_eop[1]),
    .q_tag(q_tag[1]),
    .q_stall(q_stall[1]),
    .credit(credit[1]),
    .credit_setting(credit_setting[1]),
    .overhead_valid(overhead_valid[1]),
    .overhead_bytes(overhead_bytes[1]),
    .overhead_setting(overhead_setting[1]),
    .modcod_valid(modcod_valid[1]),
    .modcod_value(modcod_value),
    .setting_switch(setting_switch[1]),
    .switch_old_bytes(switch_old_bytes[1]),
    .close_request(close_request[1]),
    .close_ready(close_ready[1]),
    .cfg_rd_valid(cfg_rd_valid[1]),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(cfg_rd_ack[1]),
    .cfg_rd_data(cfg_rd_data[1]),
    .m_frame_tdata(m_frame1_tdata),
    .m_frame_tkeep(m_frame1_tkeep),
    .m_frame_tuser(m_frame1_tuser),
    .m_frame_tlast(m_frame1_tlast),
    .m_frame_tvalid(m_frame1_tvalid),
    .m_frame_tready(m_frame1_tready)
  );

  // Carrier 2

  holbaek_carrier u_carrier2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 2 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 2 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .q_valid(q_valid[2]),
    .q_data(q_data[2]),
    .q_nbytes(q_nbytes[2]),
    .q_sop(q_sop[2]),
    .q_eop(q_eop[2]),
    .q_tag(q_tag[2]),
    .q_stall(q_stall[2]),
    .credit(credit[2]),
    .credit_setting(credit_setting[2]),
    .overhead_valid(overhead_valid[2]),
    .overhead_bytes(overhead_bytes[2]),
    .overhead_setting(overhead_setting[2]),
    .modcod_valid(modcod_valid[2]),
    .modcod_value(modcod_value),
    .setting_switch(setting_switch[2]),
    .switch_old_bytes(switch_old_bytes[2]),
    .close_request(close_request[2]),
    .close_ready(close_ready[2]),
    .cfg_rd_valid(cfg_rd_valid[2]),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(cfg_rd_ack[2]),
    .cfg_rd_data(cfg_rd_data[2]),
    .m_frame_tdata(m_frame2_tdata),
    .m_frame_tkeep(m_frame2_tkeep),
    .m_frame_tuser(m_frame2_tuser),
    .m_frame_tlast(m_frame2_tlast),
    .m_frame_tvalid(m_frame2_tvalid),
    .m_frame_tready(m_frame2_tready)
  );

  // Carrier 3

  holbaek_carrier u_carrier3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 3 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 3 * CARRIER_CHAINS +: CARRIER_CHAINS]),
    .q_valid(q_valid[3]),
    .q_data(q_data[3]),
    .q_nbytes(q_nbytes[3]),
    .q_sop(q_sop[3]),
    .q_eop(q_eop[3]),
    .q_tag(q_tag[3]),
    .q_stall(q_stall[3]),
    .credit(credit[3]),
    .credit_setting(credit_setting[3]),
    .overhead_valid(overhead_valid[3]),
    .overhead_bytes(overhead_bytes[3]),
    .overhead_setting(overhead_setting[3]),
    .modcod_valid(modcod_valid[3]),
    .modcod_value(modcod_value),
    .setting_switch(setting_switch[3]),
    .switch_old_bytes(switch_old_bytes[3]),
    .close_request(close_request[3]),
    .close_ready(close_ready[3]),
    .cfg_rd_valid(cfg_rd_valid[3]),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(cfg_rd_ack[3]),
    .cfg_rd_data(cfg_rd_data[3]),
    .m_frame_tdata(m_frame3_tdata),
    .m_frame_tkeep(m_frame3_tkeep),
    .m_frame_tuser(m_frame3_tuser),
    .m_frame_tlast(m_frame3_tlast),
    .m_frame_tvalid(m_frame3_tvalid),
    .m_frame_tready(m_frame3_tready)
  );

endmodule
