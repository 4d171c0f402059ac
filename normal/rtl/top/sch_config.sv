// Configuration commands, register map, error counters and status replies
//
// Every configuration beat is one command and takes effect at the select stage, in ingress order. A
// read of a top register takes its value in that cycle. A read of a carrier register is sent to the
// partition, one request at a time per partition, and its reply entry waits for the answer. Replies
// leave in command order, six bytes each, on the 8-bit status stream.
module sch_config
  import holbaek_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // Command at the select stage
  input  logic                                          command_valid,
  input  logic [31:0]                                   command,
  input  logic                                          command_keep_full,
  output logic                                          command_ready,

  // Stream tables
  output logic                                          mask_write,
  output logic [STREAM_BITS-1:0]                        mask_index,
  output logic [NUM_CARRIERS-1:0]                       mask_data,
  input  logic [NUM_CARRIERS-1:0]                       mask_read,
  input  logic [SEQ_BITS-1:0]                           sequence_read,
  input  logic [31:0]                                   packets_read,

  // Counted events
  input  logic                                          packet_dropped,
  input  logic                                          keep_error,

  // Finish-time state
  input  logic [NUM_CARRIERS-1:0][FINISH_BITS-1:0]      finish,
  input  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] outstanding,
  input  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]        active_cost,
  output logic [NUM_CARRIERS-1:0][COST_BITS-1:0]        pending_cost,
  output logic [NUM_CARRIERS-1:0][SKEW_BITS-1:0]        skew,
  output logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] pending_data,
  output logic [NUM_CARRIERS-1:0]                       setting_pending,

  // Partitions
  input  logic [NUM_CARRIERS-1:0]                       setting_switch,
  output logic [NUM_CARRIERS-1:0]                       modcod_valid,
  output logic [FORMAT_BITS-1:0]                        modcod_value,
  output logic [NUM_CARRIERS-1:0]                       cfg_rd_valid,
  output logic [9:0]                                    cfg_rd_addr,
  input  logic [NUM_CARRIERS-1:0]                       cfg_rd_ack,
  input  logic [NUM_CARRIERS-1:0][31:0]                 cfg_rd_data,

  // Status stream
  output logic [7:0]                                    m_status_tdata,
  output logic                                          m_status_tlast,
  output logic                                          m_status_tvalid,
  input  logic                                          m_status_tready
);

  localparam int CARRIER_BITS = $clog2(NUM_CARRIERS);
  localparam int REPLY_DEPTH = 4;
  localparam int REPLY_BITS = $clog2(REPLY_DEPTH);
  // ID: 'H', frame-type variant ('N' for normal frames), clock grade (0x00 for 134.4 MHz), revision
  localparam logic [7:0] ID_VARIANT = 8'h4E;
  localparam logic [7:0] ID_GRADE = 8'h00;
  localparam logic [23:0] ID_PREFIX = {8'h48, ID_VARIANT, ID_GRADE};
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [FORMAT_BITS-1:0] RESET_MODCOD = 6'd7;
  localparam logic [COST_BITS-1:0] RESET_COST = 14'h0080;

  // A ModCod is legal when it has a frame of the written type ([5], 1 for normal frames)
  function automatic logic legal_modcod(input logic [FORMAT_BITS-1:0] value);
    case (value)
      6'd0, 6'd11, 6'd17, 6'd23, 6'd28, 6'd29, 6'd30, 6'd31: return 1'b0;
      6'd32, 6'd61, 6'd62, 6'd63: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // Data field in bytes by ModCod, car_frame_size's frame less its 10-byte header
  function automatic logic [OUTSTANDING_BITS-1:0] data_field(input logic [FORMAT_BITS-1:0] value);
    case (value)
      // Short frames
      6'd1: return 16'd374;
      6'd2: return 16'd644;
      6'd3: return 16'd779;
      6'd4: return 16'd869;
      6'd5, 6'd12: return 16'd1184;
      6'd6, 6'd13, 6'd18: return 16'd1319;
      6'd7, 6'd14, 6'd19, 6'd24: return 16'd1454;
      6'd8, 6'd20, 6'd25: return 16'd1544;
      6'd9, 6'd15, 6'd21, 6'd26: return 16'd1634;
      6'd10, 6'd16, 6'd22, 6'd27: return 16'd1769;
      // Normal frames
      6'd33: return 16'd1991;
      6'd34: return 16'd2666;
      6'd35: return 16'd3206;
      6'd36: return 16'd4016;
      6'd37, 6'd44: return 16'd4826;
      6'd38, 6'd45, 6'd50: return 16'd5370;
      6'd39, 6'd46, 6'd51, 6'd56: return 16'd6041;
      6'd40, 6'd52, 6'd57: return 16'd6446;
      6'd41, 6'd47, 6'd53, 6'd58: return 16'd6720;
      6'd42, 6'd48, 6'd54, 6'd59: return 16'd7174;
      6'd43, 6'd49, 6'd55, 6'd60: return 16'd7264;
      default: return '0;
    endcase
  endfunction

  // Command fields and address decode

  logic [1:0]  operation;
  logic [13:0] address;
  logic [15:0] write_value;
  logic [5:0]  page;
  logic [7:0]  offset;
  logic [CARRIER_BITS-1:0] carrier_field;
  logic [1:0]  register_field;

  assign operation = command[31:30];
  assign address = command[29:16];
  assign write_value = command[15:0];
  assign page = address[13:8];
  assign offset = address[7:0];
  assign carrier_field = offset[3:2];
  assign register_field = offset[1:0];

  logic general_space;
  logic carrier_space;
  logic outstanding_space;
  logic stream_in_range;
  logic mask_space;
  logic sequence_space;
  logic packets_space;
  logic remote_space;

  assign general_space = page == 6'd0 && offset <= 8'h04;
  assign carrier_space = page == 6'd0 && offset[7:4] == 4'h1;
  assign outstanding_space = page == 6'd0 && offset[7:2] == 6'b001100;
  assign stream_in_range = 32'(offset) < NUM_STREAMS;
  assign mask_space = page == 6'd1 && stream_in_range;
  assign sequence_space = page == 6'd2 && stream_in_range;
  assign packets_space = page == 6'd3 && stream_in_range;
  assign remote_space = address[13:12] == 2'b01;

  // Command execution

  logic command_usable;
  logic write_command;
  logic read_command;
  logic writable;
  logic modcod_target;
  logic write_effective;
  logic command_error;
  logic reply_full;

  assign command_usable = command_valid & command_keep_full;
  assign write_command = command_usable & (operation == 2'b01);
  assign read_command = command_usable & (operation == 2'b10);
  assign writable = (carrier_space & (register_field != 2'd3)) | mask_space;
  assign modcod_target = carrier_space & (register_field == 2'd0);
  assign write_effective = write_command & writable & (~modcod_target | legal_modcod(write_value[FORMAT_BITS-1:0]));
  assign command_error = (command_valid & ~command_keep_full)
                       | (command_usable & (operation == 2'b11))
                       | (write_command & ~write_effective);
  assign command_ready = ~(read_command & reply_full);

  assign mask_write = write_effective & mask_space;
  assign mask_index = offset[STREAM_BITS-1:0];
  assign mask_data = write_value[NUM_CARRIERS-1:0];

  // Carrier settings
  //
  // The pending setting is updated in the cycle that modcod_valid is seen by the partition. The
  // partition's switch reflects only writes made three or more cycles before its setting_switch, so
  // at a switch we apply the pending setting as it stood two cycles earlier, and a write made since
  // stays pending.

  logic [NUM_CARRIERS-1:0][FORMAT_BITS-1:0] active_modcod;
  logic [NUM_CARRIERS-1:0][FORMAT_BITS-1:0] pending_modcod;
  logic [NUM_CARRIERS-1:0]                  pending;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]   staged_cost;
  logic [COST_BITS-1:0]                     modcod_cost;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]   latest_cost;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]   latest_cost_delayed;
  logic [NUM_CARRIERS-1:0][FORMAT_BITS-1:0] pending_modcod_delayed;
  logic [NUM_CARRIERS-1:0][FORMAT_BITS-1:0] pending_modcod_switch;
  logic [NUM_CARRIERS-1:0]                  modcod_recent;
  logic [NUM_CARRIERS-1:0]                  modcod_recent_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modcod_valid <= '0;
      modcod_value <= RESET_MODCOD;
      modcod_cost <= RESET_COST;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        active_modcod[c] <= RESET_MODCOD;
        pending_modcod[c] <= RESET_MODCOD;
        pending[c] <= 1'b0;
        latest_cost[c] <= RESET_COST;
        modcod_recent[c] <= 1'b0;
        modcod_recent_delayed[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        modcod_valid[c] <= write_effective && carrier_space && carrier_field == CARRIER_BITS'(c)
                           && register_field == 2'd0;
        modcod_recent[c] <= modcod_valid[c];
        modcod_recent_delayed[c] <= modcod_recent[c];
        if (setting_switch[c]) begin
          active_modcod[c] <= pending_modcod_switch[c];
        end
        if (modcod_valid[c]) begin
          pending_modcod[c] <= modcod_value;
          latest_cost[c] <= modcod_cost;
          pending[c] <= 1'b1;
        end else if (setting_switch[c] && !modcod_recent[c] && !modcod_recent_delayed[c]) begin
          pending[c] <= 1'b0;
        end
      end
      if (write_effective && modcod_target) begin
        modcod_value <= write_value[FORMAT_BITS-1:0];
        modcod_cost <= staged_cost[carrier_field];
      end
    end
  end

  assign setting_pending = pending;

  // Registers of one carrier that load rarely, each group behind its own gate
  // The delayed copies of the latest setting change only in the cycle after the setting did, so
  // their gates open on modcod_recent and modcod_recent_delayed.
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_setting
    logic carrier_write;
    logic cost_clock;
    logic skew_clock;
    logic delayed_clock;
    logic switch_clock;

    assign carrier_write = write_effective && carrier_space && carrier_field == CARRIER_BITS'(c);

    hb_clock_gate u_cost_gate (
      .clk(clk),
      .enable(carrier_write && register_field == 2'd1),
      .scan_en(scan_en),
      .gated_clk(cost_clock)
    );

    hb_clock_gate u_skew_gate (
      .clk(clk),
      .enable(carrier_write && register_field == 2'd2),
      .scan_en(scan_en),
      .gated_clk(skew_clock)
    );

    hb_clock_gate u_delayed_gate (
      .clk(clk),
      .enable(modcod_recent[c]),
      .scan_en(scan_en),
      .gated_clk(delayed_clock)
    );

    hb_clock_gate u_switch_gate (
      .clk(clk),
      .enable(modcod_recent_delayed[c]),
      .scan_en(scan_en),
      .gated_clk(switch_clock)
    );

    always_ff @(posedge cost_clock or negedge rst_n) begin
      if (!rst_n) begin
        staged_cost[c] <= RESET_COST;
      end else begin
        staged_cost[c] <= write_value[COST_BITS-1:0];
      end
    end

    always_ff @(posedge skew_clock or negedge rst_n) begin
      if (!rst_n) begin
        skew[c] <= '1;
      end else begin
        skew[c] <= write_value[SKEW_BITS-1:0];
      end
    end

    always_ff @(posedge delayed_clock or negedge rst_n) begin
      if (!rst_n) begin
        latest_cost_delayed[c] <= RESET_COST;
        pending_modcod_delayed[c] <= RESET_MODCOD;
      end else begin
        latest_cost_delayed[c] <= latest_cost[c];
        pending_modcod_delayed[c] <= pending_modcod[c];
      end
    end

    always_ff @(posedge switch_clock or negedge rst_n) begin
      if (!rst_n) begin
        pending_cost[c] <= RESET_COST;
        pending_modcod_switch[c] <= RESET_MODCOD;
      end else begin
        pending_cost[c] <= latest_cost_delayed[c];
        pending_modcod_switch[c] <= pending_modcod_delayed[c];
      end
    end
  end

  // The data field of the setting that a switch applies, beside its cost
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      pending_data[c] = data_field(pending_modcod_switch[c]);
    end
  end

  // Error counters

  logic [31:0] dropped_count;
  logic [31:0] keep_error_count;
  logic [31:0] config_error_count;

  // Each counter takes its clock only when it counts.
  logic dropped_clock;
  logic keep_error_clock;
  logic config_error_clock;

  hb_clock_gate u_dropped_gate (
    .clk(clk),
    .enable(packet_dropped),
    .scan_en(scan_en),
    .gated_clk(dropped_clock)
  );

  hb_clock_gate u_keep_error_gate (
    .clk(clk),
    .enable(keep_error),
    .scan_en(scan_en),
    .gated_clk(keep_error_clock)
  );

  hb_clock_gate u_config_error_gate (
    .clk(clk),
    .enable(command_error),
    .scan_en(scan_en),
    .gated_clk(config_error_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge keep_error_clock or negedge rst_n) begin
    if (!rst_n) begin
      keep_error_count <= '0;
    end else begin
      keep_error_count <= keep_error_count + 32'd1;
    end
  end

  always_ff @(posedge config_error_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_error_count <= '0;
    end else begin
      config_error_count <= config_error_count + 32'd1;
    end
  end

  // Revision field

  logic [7:0] revision;

  hb_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Top register read
  //
  // A MODCOD read right after a MODCOD write already shows the new pending setting.

  logic [31:0]            read_value;
  logic                   read_mapped;
  logic                   view_pending;
  logic [FORMAT_BITS-1:0] view_modcod;

  assign view_pending = pending[carrier_field] | modcod_valid[carrier_field];
  assign view_modcod = modcod_valid[carrier_field] ? modcod_value : pending_modcod[carrier_field];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (general_space) begin
      case (offset[2:0])
        3'd0: read_value = {ID_PREFIX, revision};
        3'd1: read_value = 32'(NUM_STREAMS);
        3'd2: read_value = dropped_count;
        3'd3: read_value = keep_error_count;
        default: read_value = config_error_count;
      endcase
    end else if (carrier_space) begin
      case (register_field)
        2'd0: read_value = {16'd0, view_pending, 1'd0, view_modcod, 2'd0, active_modcod[carrier_field]};
        2'd1: read_value = {2'd0, active_cost[carrier_field], 2'd0, staged_cost[carrier_field]};
        2'd2: read_value = {16'd0, skew[carrier_field]};
        default: read_value = 32'(finish[carrier_field]);
      endcase
    end else if (outstanding_space) begin
      read_value = 32'(outstanding[offset[CARRIER_BITS-1:0]]);
    end else if (mask_space) begin
      read_value = 32'(mask_read);
    end else if (sequence_space) begin
      read_value = 32'(sequence_read);
    end else if (packets_space) begin
      read_value = packets_read;
    end else if (!remote_space) begin
      read_mapped = 1'b0;
    end
  end

  // Reply FIFO

  logic [REPLY_BITS:0]    reply_write;
  logic [REPLY_BITS:0]    reply_read;
  logic [REPLY_BITS:0]    reply_issue;
  logic                   reply_push;
  logic                   reply_pop;
  logic [REPLY_DEPTH-1:0] reply_done;
  logic [REPLY_DEPTH-1:0] reply_remote;
  logic [REPLY_DEPTH-1:0] reply_unmapped;
  logic [13:0]            reply_address [REPLY_DEPTH];
  logic [31:0]            reply_value [REPLY_DEPTH];
  logic [REPLY_DEPTH-1:0] reply_answered;

  assign reply_full = (reply_write[REPLY_BITS] != reply_read[REPLY_BITS])
                    && (reply_write[REPLY_BITS-1:0] == reply_read[REPLY_BITS-1:0]);
  assign reply_push = read_command & ~reply_full;

  // Carrier read requests, issued in reply order

  logic                         issue_pending;
  logic [REPLY_BITS-1:0]        issue_entry;
  logic [CARRIER_BITS-1:0]      issue_carrier;
  logic                         issue_go;
  logic [NUM_CARRIERS-1:0]      request_open;
  logic [NUM_CARRIERS-1:0][REPLY_BITS-1:0] request_entry;

  assign issue_pending = reply_issue != reply_write;
  assign issue_entry = reply_issue[REPLY_BITS-1:0];
  assign issue_carrier = reply_address[issue_entry][11:10];
  assign issue_go = issue_pending & (~reply_remote[issue_entry] | ~request_open[issue_carrier]);

  always_comb begin
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      reply_answered[i] = 1'b0;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (cfg_rd_ack[c] && request_open[c] && request_entry[c] == REPLY_BITS'(i)) begin
          reply_answered[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write <= '0;
      reply_read <= '0;
      reply_issue <= '0;
      reply_done <= '0;
      request_open <= '0;
      request_entry <= '0;
      cfg_rd_valid <= '0;
    end else begin
      reply_write <= reply_write + (REPLY_BITS + 1)'(reply_push);
      reply_read <= reply_read + (REPLY_BITS + 1)'(reply_pop);
      reply_issue <= reply_issue + (REPLY_BITS + 1)'(issue_go);
      for (int i = 0; i < REPLY_DEPTH; i++) begin
        if (reply_push && reply_write[REPLY_BITS-1:0] == REPLY_BITS'(i)) begin
          reply_done[i] <= ~remote_space;
        end else if (reply_answered[i]) begin
          reply_done[i] <= 1'b1;
        end
      end
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        cfg_rd_valid[c] <= issue_go && reply_remote[issue_entry] && issue_carrier == CARRIER_BITS'(c);
        if (issue_go && reply_remote[issue_entry] && issue_carrier == CARRIER_BITS'(c)) begin
          request_open[c] <= 1'b1;
          request_entry[c] <= issue_entry;
        end else if (cfg_rd_ack[c]) begin
          request_open[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_rd_addr <= reply_address[issue_entry][9:0];
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      if (reply_push && reply_write[REPLY_BITS-1:0] == REPLY_BITS'(i)) begin
        reply_address[i] <= address;
        reply_remote[i] <= remote_space;
        reply_unmapped[i] <= ~read_mapped;
        reply_value[i] <= read_value;
      end else if (reply_answered[i]) begin
        reply_value[i] <= cfg_rd_data[reply_address[i][11:10]];
      end
    end
  end

  // Status stream
  //
  // m_status_tready only selects between holding and loading the output register.

  logic [REPLY_BITS-1:0] head;
  logic                  head_ready;
  logic [2:0]            byte_index;
  logic [7:0]            head_byte;
  logic                  status_advance;

  assign head = reply_read[REPLY_BITS-1:0];
  assign head_ready = (reply_read != reply_write) & reply_done[head];
  assign status_advance = ~m_status_tvalid | m_status_tready;
  assign reply_pop = status_advance & head_ready & (byte_index == 3'd5);

  always_comb begin
    case (byte_index)
      3'd0: head_byte = {1'b1, reply_unmapped[head], reply_address[head][13:8]};
      3'd1: head_byte = reply_address[head][7:0];
      3'd2: head_byte = reply_value[head][31:24];
      3'd3: head_byte = reply_value[head][23:16];
      3'd4: head_byte = reply_value[head][15:8];
      default: head_byte = reply_value[head][7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_status_tvalid <= 1'b0;
      m_status_tlast <= 1'b0;
      byte_index <= '0;
    end else if (status_advance) begin
      m_status_tvalid <= head_ready;
      m_status_tlast <= byte_index == 3'd5;
      if (head_ready) begin
        byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_advance) begin
      m_status_tdata <= head_byte;
    end
  end

  // Assertions

  a_answer_expected: assert property (@(posedge clk) disable iff (!rst_n)
    |cfg_rd_ack |-> |(cfg_rd_ack & request_open));

  a_issue_behind_write: assert property (@(posedge clk) disable iff (!rst_n)
    (reply_issue - reply_read) <= (reply_write - reply_read));

  a_switch_has_pending: assert property (@(posedge clk) disable iff (!rst_n)
    (setting_switch & ~pending) == '0);

endmodule
