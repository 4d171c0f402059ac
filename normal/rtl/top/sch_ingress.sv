// Ingress register, two-entry skid buffer and parse stage
//
// The pins are captured every cycle with no logic in front of the flops. Because s_axis_tready comes
// from a flop, a beat can still arrive in the cycle after the select stage stops, so the skid buffer
// holds up to two beats. The parse stage derives the byte count, the keep error and the packet's
// stream and configuration flag, which are taken from the first beat.
module sch_ingress
  import holbaek_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Ingress pins
  input  logic [31:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tkeep,
  input  logic [5:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // Parsed beat, held at the select stage until taken
  output logic                   beat_valid,
  output logic [31:0]            beat_data,
  output logic [1:0]             beat_lane,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_config,
  output logic [STREAM_BITS-1:0] beat_stream,
  output logic [STREAM_BITS-1:0] beat_table_index,
  output logic                   beat_keep_error,
  output logic                   beat_keep_full,
  input  logic                   beat_taken,

  // Beat that loads into the parse register
  output logic                   parse_load,
  output logic [STREAM_BITS-1:0] parse_stream,

  // A beat in the ingress register or the skid buffer
  output logic                   ingress_busy
);

  localparam int RAW_BITS = 32 + 4 + 6 + 1;

  // Pin capture

  logic [RAW_BITS-1:0] pin_beat;
  logic                pin_tvalid;
  logic                pin_tready;
  logic                pin_valid;

  always_ff @(posedge clk) begin
    pin_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_tvalid <= 1'b0;
      pin_tready <= 1'b0;
    end else begin
      pin_tvalid <= s_axis_tvalid;
      pin_tready <= s_axis_tready;
    end
  end

  assign pin_valid = pin_tvalid & pin_tready;

  // Skid buffer

  logic [RAW_BITS-1:0] skid_beat [2];
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                skid_head;
  logic                skid_tail;
  logic                skid_push;
  logic                skid_pop;

  logic                source_valid;
  logic [RAW_BITS-1:0] source_beat;

  assign source_valid = (skid_count != 2'd0) | pin_valid;
  assign ingress_busy = source_valid;
  assign source_beat = (skid_count != 2'd0) ? skid_beat[skid_head] : pin_beat;
  assign parse_load = source_valid & (~beat_valid | beat_taken);
  assign skid_pop = (skid_count != 2'd0) & parse_load;
  assign skid_push = pin_valid & ~((skid_count == 2'd0) & parse_load);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_beat[skid_tail] <= pin_beat;
    end
  end

  // tready may only depend on flops, so we count a beat as arriving whenever tready is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
      s_axis_tready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~s_axis_tready);
    end
  end

  // Parse

  logic [31:0]            source_data;
  logic [3:0]             source_keep;
  logic [5:0]             source_user;
  logic                   source_last;
  logic                   in_packet;
  logic [STREAM_BITS-1:0] packet_stream;
  logic                   packet_config;
  logic                   source_config;
  logic [1:0]             source_lane;
  logic                   source_keep_error;

  assign {source_last, source_user, source_keep, source_data} = source_beat;
  assign parse_stream = in_packet ? packet_stream : source_user[STREAM_BITS-1:0];
  assign source_config = in_packet ? packet_config : source_user[5];

  always_comb begin
    if (!source_last) begin
      source_lane = 2'd3;
      source_keep_error = source_keep != 4'b1111;
    end else begin
      casez (source_keep)
        4'b1???: source_lane = 2'd3;
        4'b01??: source_lane = 2'd2;
        4'b001?: source_lane = 2'd1;
        default: source_lane = 2'd0;
      endcase
      source_keep_error = !(source_keep == 4'b0001 || source_keep == 4'b0011
                            || source_keep == 4'b0111 || source_keep == 4'b1111);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_stream <= '0;
      packet_config <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_config <= 1'b0;
      beat_keep_error <= 1'b0;
    end else begin
      if (parse_load) begin
        in_packet <= ~source_last;
        packet_stream <= parse_stream;
        packet_config <= source_config;
        beat_first <= ~in_packet;
        beat_last <= source_last;
        beat_config <= source_config;
        beat_keep_error <= source_keep_error;
      end
      beat_valid <= parse_load | (beat_valid & ~beat_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (parse_load) begin
      beat_data <= source_data;
      beat_lane <= source_lane;
      beat_stream <= parse_stream;
      beat_table_index <= source_config ? source_data[16 +: STREAM_BITS] : parse_stream;
      beat_keep_full <= source_keep == 4'b1111;
    end
  end

  // Assertions

  a_skid_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    skid_count != 2'd3);

  a_no_beat_lost: assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_count == 2'd2 && skid_push && !skid_pop));

endmodule
