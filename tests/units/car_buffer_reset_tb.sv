// Reset after a frame buffer read, on car_buffer and on the carrier partition, against the read_issued mutant
`timescale 1ns/1ps

module car_buffer_reset_tb;
  import holbaek_pkg::*;

  localparam real PERIOD_NS = 7.44;
  localparam int FRAME_BYTES = 1464;
  localparam int EVENTS = 16;
  localparam int EVENT_TIMEOUT = 40000;
  localparam int WINDOW_AFTER_RELEASE = 4;
  localparam real SAMPLE_AHEAD_NS = 0.1;

  logic clk = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (failures < 20) begin
      $display("READ_ISSUED error at cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  // Unit: car_buffer and its mutant

  logic        unit_rst_n = 1'b1;
  logic        access = 1'b0;
  logic        write = 1'b0;
  logic        filling = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] write_data = 64'd0;
  logic [7:0]  byte_enable = 8'hFF;
  logic [63:0] good_word;
  logic [63:0] mutant_word;

  car_buffer u_good_buffer (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(1'b0),
    .access(access),
    .write(write),
    .filling(filling),
    .address(address),
    .write_data(write_data),
    .byte_enable(byte_enable),
    .read_word(good_word)
  );

  car_buffer_mutant u_mutant_buffer (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(1'b0),
    .access(access),
    .write(write),
    .filling(filling),
    .address(address),
    .write_data(write_data),
    .byte_enable(byte_enable),
    .read_word(mutant_word)
  );

  // Reference of the capture
  // A read at the port reaches the macro one cycle later, and its word is captured at the end of the
  // cycle after that. A reset anywhere in between cancels the capture, so the word held stays.
  logic        model_read_held;
  logic        model_write_held;
  logic        model_read_issued;
  logic [7:0]  model_address_held;
  logic [63:0] model_data_held;
  logic [7:0]  model_enable_held;
  logic [63:0] model_memory [256];
  logic [63:0] model_output;
  logic [63:0] model_word;

  always @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      model_read_held <= 1'b0;
      model_write_held <= 1'b0;
      model_read_issued <= 1'b0;
    end else begin
      model_read_held <= access & ~write;
      model_write_held <= access & write;
      model_read_issued <= model_read_held;
    end
  end

  always @(posedge clk) begin
    model_address_held <= address;
    if (filling) begin
      model_data_held <= write_data;
      model_enable_held <= byte_enable;
    end
    if (model_read_held) begin
      model_output <= model_memory[model_address_held];
    end
    if (model_write_held) begin
      for (int i = 0; i < 8; i++) begin
        if (model_enable_held[i]) begin
          model_memory[model_address_held][8*i +: 8] <= model_data_held[8*i +: 8];
        end
      end
    end
    if (model_read_issued) begin
      model_word <= model_output;
    end
  end

  // Unit stimulus
  function automatic logic [63:0] unit_pattern(input int index);
    return {8'(index), 8'hA5, 16'(index * 4099), 32'hC0DE_0000 | 32'(index)};
  endfunction

  task automatic unit_drive(input bit is_access, input bit is_write, input int where);
    access <= is_access;
    write <= is_write;
    filling <= is_write;
    address <= 8'(where);
    write_data <= unit_pattern(where);
    byte_enable <= 8'hFF;
    @(posedge clk);
  endtask

  // The read's port cycle, its macro cycle, then the reset in the following cycle (or in the macro
  // cycle itself), in its high or low phase. The release is taken on a clock edge, as from the top's
  // synchronizer.
  task automatic unit_reset_after_read(input int where, input int cycles, input bit low_phase, input bit in_macro_cycle);
    unit_drive(1'b1, 1'b0, where);
    if (!in_macro_cycle) begin
      unit_drive(1'b0, 1'b0, 0);
    end else begin
      access <= 1'b0;
    end
    #(low_phase ? PERIOD_NS / 2 + 0.5 : 0.5);
    unit_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    unit_rst_n <= 1'b1;
  endtask

  bit unit_active = 1'b0;
  bit unit_done = 1'b0;
  int unit_differ_cycles = 0;
  int unit_events = 0;

  // Per-cycle comparison
  // Each cycle is sampled just before its closing edge. A reset that ends at the edge leaves rst_n
  // high by then, so a flag records any reset that began in the cycle.
  bit unit_reset_in_cycle = 1'b0;

  always @(negedge unit_rst_n) begin
    unit_reset_in_cycle = 1'b1;
  end

  always @(posedge clk) begin
    #(PERIOD_NS - SAMPLE_AHEAD_NS);
    if (unit_active) begin
      if (good_word !== model_word) begin
        fail($sformatf("car_buffer read_word %h, expected %h", good_word, model_word));
      end
      if (good_word !== mutant_word) begin
        unit_differ_cycles++;
      end
      $display("UNIT cycle %4d reset %s read_issued %b/%b read_word %h/%h %s", cycle,
               (unit_reset_in_cycle || !unit_rst_n) ? "yes" : "no ",
               u_good_buffer.read_issued, u_mutant_buffer.read_issued, good_word, mutant_word,
               (good_word !== mutant_word) ? "DIFFERS" : "same");
    end
    unit_reset_in_cycle = 1'b0;
  end

  initial begin
    #1 unit_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    unit_rst_n <= 1'b1;
    for (int where = 0; where < 12; where++) begin
      unit_drive(1'b1, 1'b1, where);
    end
    unit_drive(1'b1, 1'b0, 11);
    unit_drive(1'b0, 1'b0, 0);
    unit_drive(1'b0, 1'b0, 0);
    unit_active = 1'b1;
    $display("UNIT columns: cycle, reset in the cycle, read_issued at its end good/mutant, read_word good/mutant");

    // Reset in the macro cycle of a read: the read never happens in either design
    $display("UNIT event 0: reset in the macro cycle of the read of word 1");
    unit_reset_after_read(1, 2, 1'b0, 1'b1);
    repeat (3) unit_drive(1'b0, 1'b0, 0);
    unit_events++;

    // Reset in the cycle after the read, high phase, three cycles, idle after
    $display("UNIT event 1: read word 2, then word 3 with a reset in the cycle after its macro read");
    unit_drive(1'b1, 1'b0, 2);
    repeat (3) unit_drive(1'b0, 1'b0, 0);
    unit_reset_after_read(3, 3, 1'b0, 1'b0);
    repeat (4) unit_drive(1'b0, 1'b0, 0);
    unit_drive(1'b1, 1'b0, 4);
    repeat (4) unit_drive(1'b0, 1'b0, 0);
    unit_events++;

    // Back-to-back reads, reset in the low phase for less than a cycle, a read at once after it
    $display("UNIT event 2: reads of words 5 and 6 back to back, short reset in the low phase");
    unit_drive(1'b1, 1'b0, 5);
    unit_reset_after_read(6, 1, 1'b1, 1'b0);
    unit_drive(1'b1, 1'b0, 7);
    repeat (4) unit_drive(1'b0, 1'b0, 0);
    unit_events++;

    // Reset after a read, then writes before the next read
    $display("UNIT event 3: read word 8, reset, writes to words 8 and 9, read word 9");
    unit_reset_after_read(8, 2, 1'b0, 1'b0);
    repeat (3) unit_drive(1'b0, 1'b0, 0);
    unit_drive(1'b1, 1'b1, 8);
    unit_drive(1'b1, 1'b1, 9);
    repeat (3) unit_drive(1'b0, 1'b0, 0);
    unit_drive(1'b1, 1'b0, 9);
    repeat (4) unit_drive(1'b0, 1'b0, 0);
    unit_events++;

    unit_active = 1'b0;
    unit_done = 1'b1;
  end

  // Partition: holbaek_carrier and its mutant

  logic                      carrier_rst_n = 1'b1;
  logic                      q_valid = 1'b0;
  logic [31:0]               q_data = 32'd0;
  logic [2:0]                q_nbytes = 3'd0;
  logic                      q_sop = 1'b0;
  logic                      q_eop = 1'b0;
  logic [TAG_BITS-1:0]       q_tag = '0;
  logic                      cfg_rd_valid = 1'b0;
  logic [9:0]                cfg_rd_addr = 10'd0;
  logic                      m_frame_tready = 1'b1;

  // Outputs of both designs
  typedef struct packed {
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
  } carrier_outputs_t;

  carrier_outputs_t good;
  carrier_outputs_t mutant;

  holbaek_carrier u_good (
    .clk(clk),
    .rst_n(carrier_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CARRIER_CHAINS{1'b0}}),
    .scan_out(good.scan_out),
    .q_valid(q_valid),
    .q_data(q_data),
    .q_nbytes(q_nbytes),
    .q_sop(q_sop),
    .q_eop(q_eop),
    .q_tag(q_tag),
    .q_stall(good.q_stall),
    .credit(good.credit),
    .credit_setting(good.credit_setting),
    .overhead_valid(good.overhead_valid),
    .overhead_bytes(good.overhead_bytes),
    .overhead_setting(good.overhead_setting),
    .modcod_valid(1'b0),
    .modcod_value({MODCOD_BITS{1'b0}}),
    .setting_switch(good.setting_switch),
    .switch_old_bytes(good.switch_old_bytes),
    .close_request(good.close_request),
    .close_ready(1'b1),
    .cfg_rd_valid(cfg_rd_valid),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(good.cfg_rd_ack),
    .cfg_rd_data(good.cfg_rd_data),
    .m_frame_tdata(good.m_frame_tdata),
    .m_frame_tkeep(good.m_frame_tkeep),
    .m_frame_tuser(good.m_frame_tuser),
    .m_frame_tlast(good.m_frame_tlast),
    .m_frame_tvalid(good.m_frame_tvalid),
    .m_frame_tready(m_frame_tready)
  );

  holbaek_carrier_mutant u_mutant (
    .clk(clk),
    .rst_n(carrier_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CARRIER_CHAINS{1'b0}}),
    .scan_out(mutant.scan_out),
    .q_valid(q_valid),
    .q_data(q_data),
    .q_nbytes(q_nbytes),
    .q_sop(q_sop),
    .q_eop(q_eop),
    .q_tag(q_tag),
    .q_stall(mutant.q_stall),
    .credit(mutant.credit),
    .credit_setting(mutant.credit_setting),
    .overhead_valid(mutant.overhead_valid),
    .overhead_bytes(mutant.overhead_bytes),
    .overhead_setting(mutant.overhead_setting),
    .modcod_valid(1'b0),
    .modcod_value({MODCOD_BITS{1'b0}}),
    .setting_switch(mutant.setting_switch),
    .switch_old_bytes(mutant.switch_old_bytes),
    .close_request(mutant.close_request),
    .close_ready(1'b1),
    .cfg_rd_valid(cfg_rd_valid),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_ack(mutant.cfg_rd_ack),
    .cfg_rd_data(mutant.cfg_rd_data),
    .m_frame_tdata(mutant.m_frame_tdata),
    .m_frame_tkeep(mutant.m_frame_tkeep),
    .m_frame_tuser(mutant.m_frame_tuser),
    .m_frame_tlast(mutant.m_frame_tlast),
    .m_frame_tvalid(mutant.m_frame_tvalid),
    .m_frame_tready(m_frame_tready)
  );

  // Capture flops and macro outputs of both frame buffers
  logic [1:0]       good_issued;
  logic [1:0]       mutant_issued;
  logic [1:0][63:0] good_capture;
  logic [1:0][63:0] mutant_capture;
  logic [1:0][63:0] good_macro;

  assign good_issued = {u_good.u_store.u_buffer1.read_issued, u_good.u_store.u_buffer0.read_issued};
  assign mutant_issued = {u_mutant.u_store.u_buffer1.read_issued, u_mutant.u_store.u_buffer0.read_issued};
  assign good_capture = u_good.read_word;
  assign mutant_capture = u_mutant.read_word;
  assign good_macro = {u_good.u_store.u_buffer1.sram_read_data, u_good.u_store.u_buffer0.sram_read_data};

  // Packet source
  // Packet n has tag n and payload byte k equal to packet_byte(n, k). A packet cut by a reset is
  // dropped, and the receiver expects the next packet started after it.
  int packet_length [int];
  int packet_count = 0;
  int current_packet = -1;
  int packet_offset = 0;
  int packet_gap = 0;
  int expected_after_reset = 0;

  // A hash, so that no word of one packet repeats a word of another
  function automatic logic [7:0] packet_byte(input int packet, input int offset);
    logic [31:0] mix;
    mix = 32'(packet) * 32'd65599 + 32'(offset);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h9E37_79B1;
    return mix[23:16];
  endfunction

  function automatic int next_length();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0) begin
      return $urandom_range(1000, 2000);
    end else if (pick < 4) begin
      return $urandom_range(200, 600);
    end
    return $urandom_range(1, 120);
  endfunction

  always @(posedge clk) begin
    if (!carrier_rst_n) begin
      q_valid <= 1'b0;
      current_packet = -1;
      packet_gap = 0;
      expected_after_reset = packet_count;
    end else if (good.q_stall !== 1'b0 || packet_gap > 0) begin
      q_valid <= 1'b0;
      if (packet_gap > 0) begin
        packet_gap--;
      end
    end else begin
      logic [31:0] data;
      int count;

      if (current_packet < 0) begin
        current_packet = packet_count;
        packet_count++;
        packet_length[current_packet] = next_length();
        packet_offset = 0;
      end
      count = packet_length[current_packet] - packet_offset;
      if (count > 4) begin
        count = 4;
      end
      data = 32'd0;
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = packet_byte(current_packet, packet_offset + i);
      end
      q_valid <= 1'b1;
      q_data <= data;
      q_nbytes <= 3'(count);
      q_sop <= (packet_offset == 0);
      q_eop <= (packet_offset + count == packet_length[current_packet]);
      q_tag <= TAG_BITS'(current_packet);
      packet_offset += count;
      if (packet_offset == packet_length[current_packet]) begin
        current_packet = -1;
        packet_gap = ($urandom_range(0, 7) == 0) ? $urandom_range(100, 900) : $urandom_range(0, 3);
      end
    end
  end

  // Sink readiness and read-back requests
  always @(posedge clk) begin
    m_frame_tready <= ($urandom_range(0, 7) != 0);
    cfg_rd_valid <= carrier_rst_n && (cycle % 97 == 0);
    cfg_rd_addr <= (cycle % 194 == 0) ? 10'h080 : 10'h000;
  end

  // Frame receiver
  // Frames are checked against the interface specification's data field: the rest of a packet
  // cut at the previous frame, then packet headers and payloads, then zero padding.
  logic [7:0] frame [$];
  int         frames_checked = 0;
  int         frames_since_reset = 0;
  int         packets_checked = 0;
  int         expected_packet = 0;
  int         expected_offset = 0;
  bit         continuing = 1'b0;

  function automatic logic [7:0] crc8(input logic [7:0] crc_in, input logic [7:0] data);
    logic [7:0] crc;
    crc = crc_in ^ data;
    for (int i = 0; i < 8; i++) begin
      crc = crc[7] ? ((crc << 1) ^ 8'hD5) : (crc << 1);
    end
    return crc;
  endfunction

  task automatic payload_check(input int position, input int count);
    if (!packet_length.exists(expected_packet)) begin
      fail($sformatf("payload of packet %0d, which was never sent", expected_packet));
      return;
    end
    if (expected_offset + count > packet_length[expected_packet]) begin
      fail($sformatf("packet %0d longer than its %0d bytes", expected_packet, packet_length[expected_packet]));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (frame[position + i] !== packet_byte(expected_packet, expected_offset + i)) begin
        fail($sformatf("packet %0d byte %0d is %h, expected %h", expected_packet, expected_offset + i,
                       frame[position + i], packet_byte(expected_packet, expected_offset + i)));
        return;
      end
    end
    expected_offset += count;
  endtask

  task automatic packet_end();
    if (expected_offset != packet_length[expected_packet]) begin
      fail($sformatf("packet %0d ends after %0d of %0d bytes", expected_packet, expected_offset,
                     packet_length[expected_packet]));
    end
    packets_checked++;
    expected_packet++;
    expected_offset = 0;
  endtask

  task automatic frame_check();
    logic [7:0] crc;
    int data_bytes;
    int syncd;
    int position;
    int continuation_end;

    frames_checked++;
    frames_since_reset++;
    if (frame.size() != FRAME_BYTES) begin
      fail($sformatf("frame of %0d bytes, expected %0d", frame.size(), FRAME_BYTES));
      return;
    end
    crc = 8'd0;
    for (int i = 0; i < 9; i++) begin
      crc = crc8(crc, frame[i]);
    end
    if (frame[0] !== 8'h60 || frame[1] !== 8'h00 || frame[2] !== 8'h00 || frame[3] !== 8'h00
        || frame[6] !== 8'h00 || frame[9] !== crc) begin
      fail($sformatf("bad baseband header %p", frame[0:9]));
      return;
    end
    data_bytes = {frame[4], frame[5]} >> 3;
    syncd = {frame[7], frame[8]};
    for (int i = 10 + data_bytes; i < FRAME_BYTES; i++) begin
      if (frame[i] !== 8'h00) begin
        fail($sformatf("padding byte %0d is %h", i, frame[i]));
        return;
      end
    end

    // Rest of the packet cut at the previous frame
    position = 10;
    if (continuing) begin
      continuation_end = (syncd == 16'hFFFF) ? 10 + data_bytes : 10 + syncd / 8;
      payload_check(position, continuation_end - position);
      position = continuation_end;
      if (syncd != 16'hFFFF) begin
        continuing = 1'b0;
        packet_end();
      end
    end else if (syncd != 0) begin
      fail($sformatf("SYNCD %h in a frame that continues no packet", syncd));
      return;
    end

    // Packets
    while (position < 10 + data_bytes) begin
      int tag;
      bit more;
      int length;

      tag = {frame[position], frame[position + 1], frame[position + 2]};
      more = frame[position + 3][7];
      length = {frame[position + 3][6:0], frame[position + 4]};
      if (tag != expected_packet) begin
        fail($sformatf("packet header with tag %0d, expected %0d", tag, expected_packet));
        return;
      end
      payload_check(position + 5, length);
      position += 5 + length;
      if (more) begin
        continuing = 1'b1;
        if (position != 10 + data_bytes) begin
          fail("a packet with more set ends inside the data field");
        end
      end else begin
        packet_end();
      end
    end
  endtask

  always @(posedge clk) begin
    if (!carrier_rst_n) begin
      frame.delete();
      continuing = 1'b0;
      expected_packet = expected_after_reset;
      expected_offset = 0;
      frames_since_reset = 0;
    end else if (good.m_frame_tvalid === 1'b1 && m_frame_tready) begin
      frame.push_back(good.m_frame_tdata[7:0]);
      if (good.m_frame_tkeep[1]) begin
        frame.push_back(good.m_frame_tdata[15:8]);
      end
      if (good.m_frame_tlast) begin
        frame_check();
        frame.delete();
      end
    end
  end

  // Per-cycle comparison of the two partitions, sampled as the unit's
  bit  carrier_started = 1'b0;
  bit  carrier_done = 1'b0;
  int  output_differ_cycles = 0;
  int  capture_differ_cycles = 0;
  int  used_while_differing = 0;
  int  event_index = -1;
  int  event_buffer = 0;
  bit  window_active = 1'b0;
  int  window_end_cycle = 0;
  int  event_capture_cycles [EVENTS];
  int  event_output_cycles [EVENTS];
  int  event_recapture [EVENTS];
  int  event_release [EVENTS];

  bit carrier_reset_in_cycle = 1'b0;

  always @(negedge carrier_rst_n) begin
    carrier_reset_in_cycle = 1'b1;
  end

  always @(posedge clk) begin
    #(PERIOD_NS - SAMPLE_AHEAD_NS);
    if (carrier_started) begin
      logic [$bits(carrier_outputs_t)-1:0] good_bits;
      logic [$bits(carrier_outputs_t)-1:0] mutant_bits;
      bit outputs_differ;
      bit capture_differs;

      good_bits = good;
      mutant_bits = mutant;
      outputs_differ = (good_bits !== mutant_bits);
      capture_differs = (good_capture !== mutant_capture);

      // Good design: known control outputs after reset, and known beats
      if (carrier_rst_n) begin
        if ($isunknown({good.q_stall, good.credit, good.overhead_valid, good.setting_switch,
                        good.close_request, good.cfg_rd_ack, good.m_frame_tvalid})) begin
          fail("unknown control output of the good partition");
        end
        if (good.m_frame_tvalid === 1'b1
            && $isunknown({good.m_frame_tdata, good.m_frame_tkeep, good.m_frame_tuser, good.m_frame_tlast})) begin
          fail("unknown beat of the good partition");
        end
      end

      if (outputs_differ) begin
        if (output_differ_cycles < 10) begin
          $display("CARRIER outputs differ at cycle %0d: good %h, mutant %h", cycle, good_bits, mutant_bits);
        end
        output_differ_cycles++;
      end

      // Difference in the capture flops, and whether the drain takes a word from them
      if (event_index >= 0) begin
        if (capture_differs) begin
          capture_differ_cycles++;
          event_capture_cycles[event_index]++;
          event_recapture[event_index] = cycle + 1;
          for (int b = 0; b < 2; b++) begin
            if (u_good.u_drain.word_start && u_good.u_drain.gen_buffer == 1'(b)
                && good_capture[b] !== mutant_capture[b]) begin
              used_while_differing++;
            end
          end
        end
        if (outputs_differ) begin
          event_output_cycles[event_index]++;
        end
      end

      if (window_active) begin
        $display("CARRIER cycle %6d reset %s buffer %0d read_issued %b/%b read_word %h/%h %s, outputs %s",
                 cycle, (carrier_reset_in_cycle || !carrier_rst_n) ? "yes" : "no ", event_buffer,
                 good_issued[event_buffer], mutant_issued[event_buffer],
                 good_capture[event_buffer], mutant_capture[event_buffer],
                 capture_differs ? "DIFFER" : "same", outputs_differ ? "DIFFER" : "same");
        if (cycle >= window_end_cycle && carrier_rst_n) begin
          window_active = 1'b0;
        end
      end
    end
    carrier_reset_in_cycle = 1'b0;
  end

  // Reset events
  task automatic wait_frames(input int count);
    int waited;
    waited = 0;
    while (frames_since_reset < count && waited < EVENT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (frames_since_reset < count) begin
      fail($sformatf("only %0d frames after reset in %0d cycles", frames_since_reset, EVENT_TIMEOUT));
    end
  endtask

  initial begin
    #1 carrier_rst_n = 1'b0;
    carrier_started = 1'b1;
    repeat (4) @(posedge clk);
    carrier_rst_n <= 1'b1;

    for (int index = 0; index < EVENTS; index++) begin
      int skip;
      int found;
      int waited;
      int cycles;
      bit low_phase;

      wait_frames(2 + index % 3);
      skip = $urandom_range(0, 6);
      found = -1;
      waited = 0;
      while (found < 0 && waited < EVENT_TIMEOUT) begin
        @(posedge clk);
        #0.5;
        waited++;
        for (int b = 0; b < 2; b++) begin
          if (found < 0 && good_issued[b] === 1'b1 && good_macro[b] !== good_capture[b]) begin
            if (skip == 0) begin
              found = b;
            end else begin
              skip--;
            end
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("no read of a new word for reset event %0d", index));
        break;
      end

      // Reset in the cycle after the macro's read, in the high or the low phase
      cycles = 1 + index % 4;
      low_phase = index[0];
      event_buffer = found;
      event_index = index;
      event_capture_cycles[index] = 0;
      event_output_cycles[index] = 0;
      event_recapture[index] = cycle;
      $display("CARRIER event %0d: buffer %0d macro read in cycle %0d, capture holds %h, macro gives %h, reset of %0d cycles in the %s phase",
               index, found, cycle - 1, good_capture[found], good_macro[found], cycles, low_phase ? "low" : "high");
      if (low_phase) begin
        #(PERIOD_NS / 2);
      end
      carrier_rst_n = 1'b0;
      frames_since_reset = 0;
      window_active = 1'b1;
      window_end_cycle = cycle + cycles + WINDOW_AFTER_RELEASE;
      repeat (cycles) @(posedge clk);
      carrier_rst_n <= 1'b1;
      event_release[index] = cycle;
    end

    wait_frames(3);
    carrier_done = 1'b1;
  end

  // Verdict
  initial begin
    wait (unit_done && carrier_done);
    repeat (2) @(posedge clk);

    for (int index = 0; index < EVENTS; index++) begin
      $display("CARRIER event %2d: reset released at cycle %6d, captures differ %4d cycles, up to cycle %6d, outputs differ %0d cycles",
               index, event_release[index], event_capture_cycles[index], event_recapture[index], event_output_cycles[index]);
    end
    $display("READ_ISSUED unit car_buffer: %0d events, read_word differs in %0d cycles", unit_events, unit_differ_cycles);
    $display("READ_ISSUED partition holbaek_carrier: %0d resets after a read, %0d frames and %0d packets checked",
             event_index + 1, frames_checked, packets_checked);
    $display("READ_ISSUED partition holbaek_carrier: captures differ in %0d cycles, taken by the drain while differing %0d times, outputs differ in %0d cycles",
             capture_differ_cycles, used_while_differing, output_differ_cycles);

    if (event_index + 1 != EVENTS || capture_differ_cycles == 0 || unit_events != 4) begin
      fail("the reset events did not all take place");
    end
    if (failures != 0) begin
      $display("READ_ISSUED FAIL: %0d errors of the good design or the run", failures);
      $error("read capture check failed");
    end else begin
      $display("READ_ISSUED PASS: mutant %s car_buffer's output and %s the partition's outputs",
               (unit_differ_cycles != 0) ? "reaches" : "does not reach",
               (output_differ_cycles != 0) ? "reaches" : "does not reach");
    end
    $finish;
  end

endmodule
