// Finish-time loop: finish times, outstanding bytes, eligibility and the carrier choice
//
// Every cycle we charge the word accepted at the select stage, take off the partitions' credits and
// land overhead charges, so F[c] stays the cost-weighted sum of the bytes not yet sent. A first word
// takes the eligible carrier in its mask with the lowest F, ties to the lower number. To keep the
// loop inside one cycle, the outcomes of a carrier's update are built from registers in parallel
// with the comparators, so that the late inputs from the partitions and the bank pass few levels.
module sch_finish
  import holbaek_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // Word at the select stage
  input  logic                                          word_valid,
  input  logic                                          ingress_busy,
  input  logic                                          word_first,
  input  logic [1:0]                                    word_lane,
  input  logic [NUM_CARRIERS-1:0]                       word_mask,
  input  logic [NUM_CARRIERS-1:0]                       word_carrier,
  input  logic [NUM_CARRIERS-1:0]                       room_first,
  input  logic [NUM_CARRIERS-1:0]                       room_word,
  output logic                                          word_accept,
  output logic [NUM_CARRIERS-1:0]                       word_target,

  input  logic [NUM_CARRIERS-1:0]                       carrier_active,

  // Partition accounting
  input  logic [NUM_CARRIERS-1:0][1:0]                  credit,
  input  logic [NUM_CARRIERS-1:0]                       credit_setting,
  input  logic [NUM_CARRIERS-1:0]                       overhead_valid,
  input  logic [NUM_CARRIERS-1:0][OVERHEAD_BITS-1:0]    overhead_bytes,
  input  logic [NUM_CARRIERS-1:0]                       overhead_setting,
  input  logic [NUM_CARRIERS-1:0]                       setting_switch,
  input  logic [NUM_CARRIERS-1:0][OLD_BYTES_BITS-1:0]   switch_old_bytes,
  input  logic [NUM_CARRIERS-1:0]                       close_request,
  output logic [NUM_CARRIERS-1:0]                       close_granted,

  // Settings
  input  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]        pending_cost,
  input  logic [NUM_CARRIERS-1:0][SKEW_BITS-1:0]        skew,
  input  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] pending_data,
  input  logic [NUM_CARRIERS-1:0]                       setting_pending,

  // Read-back
  output logic [NUM_CARRIERS-1:0][FINISH_BITS-1:0]      finish,
  output logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] outstanding,
  output logic [NUM_CARRIERS-1:0][COST_BITS-1:0]        active_cost
);

  localparam int CARRIER_BITS = $clog2(NUM_CARRIERS);
  localparam int MULTIPLE_BITS = COST_BITS + 4;
  localparam int PRODUCT_BITS = OUTSTANDING_BITS + COST_BITS;
  localparam int ADJUST_BITS = PRODUCT_BITS + 2;
  localparam int SUM_BITS = FINISH_BITS + 6;
  localparam int STATE_BITS = FINISH_BITS + 1;
  localparam int LIMIT_BITS = FINISH_BITS + 2;

  localparam logic [COST_BITS-1:0] RESET_COST = 14'h0080;
  localparam logic [COST_BITS+1:0] RESET_COST_X3 = 16'h0180;
  localparam logic [COST_BITS+2:0] RESET_COST_X7 = 17'h00380;
  localparam logic [COST_BITS+3:0] RESET_COST_X9 = 18'h00480;
  localparam logic signed [SUM_BITS-1:0] FINISH_LIMIT = SUM_BITS'({FINISH_BITS{1'b1}});
  localparam logic signed [SUM_BITS-1:0] DEFICIT_LIMIT = -(SUM_BITS'(1) <<< FINISH_BITS);
  localparam int DATA_BITS = 13;
  localparam int ROOM_BITS = 15;

  // Data field of the reset setting, ModCod 7 in short frames
  localparam logic [DATA_BITS-1:0] RESET_DATA = 13'd1454;
  localparam logic [DATA_BITS-1:0] FRAME_HEADER_BYTES = 13'd10;

  // A queue bank holds 1,024 bytes. A 1,500-byte packet is charged 1,505, and 80 more cover the
  // end gap of up to 5 bytes in each of the 6 frames it can touch, its last word's spare bytes and
  // the words charged in the five cycles between the sample of W and the choice.
  localparam logic [ROOM_BITS-1:0] BANK_BYTES = 15'd1024;
  localparam logic [ROOM_BITS-1:0] LONG_PACKET_BYTES = 15'd1585;

  function automatic logic [STATE_BITS-1:0] clamp_finish(input logic signed [SUM_BITS-1:0] value,
                                                         input logic allow_deficit);
    if (value > FINISH_LIMIT) begin
      return STATE_BITS'(FINISH_LIMIT);
    end else if (value >= 0) begin
      return value[STATE_BITS-1:0];
    end else if (!allow_deficit) begin
      return '0;
    end else if (value < DEFICIT_LIMIT) begin
      return STATE_BITS'(DEFICIT_LIMIT);
    end else begin
      return value[STATE_BITS-1:0];
    end
  endfunction

  // Setting costs and multiples of the active cost

  logic [NUM_CARRIERS-1:0]                     active_setting;
  logic [NUM_CARRIERS-1:0][1:0][COST_BITS-1:0] setting_cost;
  wire [NUM_CARRIERS-1:0][1:0][DATA_BITS-1:0] setting_data;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]      cost_x1;
  logic [NUM_CARRIERS-1:0][COST_BITS+1:0]      cost_x3;
  logic [NUM_CARRIERS-1:0][COST_BITS+2:0]      cost_x7;
  logic [NUM_CARRIERS-1:0][COST_BITS+3:0]      cost_x9;
  logic [NUM_CARRIERS-1:0][COST_BITS+1:0]      pending_x3;
  logic [NUM_CARRIERS-1:0][COST_BITS+2:0]      pending_x7;
  logic [NUM_CARRIERS-1:0][COST_BITS+3:0]      pending_x9;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      pending_x3[c] = {2'b00, pending_cost[c]} + {1'b0, pending_cost[c], 1'b0};
      pending_x7[c] = {pending_cost[c], 3'b000} - {3'b000, pending_cost[c]};
      pending_x9[c] = {1'b0, pending_cost[c], 3'b000} + {4'b0000, pending_cost[c]};
    end
  end

  // The new cost goes into the register of the setting bit that the partition switches to. All
  // bytes of that bit's previous use are credited by then, so its old cost is no longer needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        active_setting[c] <= 1'b0;
        setting_cost[c][0] <= RESET_COST;
        setting_cost[c][1] <= RESET_COST;
        cost_x1[c] <= RESET_COST;
        cost_x3[c] <= RESET_COST_X3;
        cost_x7[c] <= RESET_COST_X7;
        cost_x9[c] <= RESET_COST_X9;
      end
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (setting_switch[c]) begin
          active_setting[c] <= ~active_setting[c];
          setting_cost[c][~active_setting[c]] <= pending_cost[c];
          cost_x1[c] <= pending_cost[c];
          cost_x3[c] <= pending_x3[c];
          cost_x7[c] <= pending_x7[c];
          cost_x9[c] <= pending_x9[c];
        end
      end
    end
  end

  assign active_cost = cost_x1;

  // Charge of the word at the select stage

  logic [3:0]                                  charge_bytes;
  logic [NUM_CARRIERS-1:0][MULTIPLE_BITS-1:0]  charge_amount;

  assign charge_bytes = 4'(word_lane) + 4'd1 + (word_first ? 4'(HEADER_BYTES) : 4'd0);

  // The multiples are selected from the word's lane and first flag directly, which is shorter than
  // decoding the byte count: 1 to 4 bytes, or 6 to 9 with the packet header.

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      case ({word_first, word_lane})
        3'b0_00: charge_amount[c] = MULTIPLE_BITS'(cost_x1[c]);
        3'b0_01: charge_amount[c] = MULTIPLE_BITS'({cost_x1[c], 1'b0});
        3'b0_10: charge_amount[c] = MULTIPLE_BITS'(cost_x3[c]);
        3'b0_11: charge_amount[c] = MULTIPLE_BITS'({cost_x1[c], 2'b00});
        3'b1_00: charge_amount[c] = MULTIPLE_BITS'({cost_x3[c], 1'b0});
        3'b1_01: charge_amount[c] = MULTIPLE_BITS'(cost_x7[c]);
        3'b1_10: charge_amount[c] = MULTIPLE_BITS'({cost_x1[c], 3'b000});
        default: charge_amount[c] = cost_x9[c];
      endcase
    end
  end

  // Multiply engine for overhead charges and rebuilds
  //
  // Overhead reports and setting switches are rare, so one multiplier serves all carriers. A job
  // goes through an operand stage, a product stage and an adjustment stage, and the adjustment
  // lands in F in the next cycle. The carrier stays ineligible until then.
  //
  // A rebuild takes two jobs. The first multiplies the bytes outside old-setting frames by the new
  // cost, the second the old bytes by the old cost and takes off the snapshot of F. Both refer to the
  // cycle of the snapshot, and whatever F took since (charges, credits, overhead) is kept. We start
  // no rebuild of a carrier whose overhead charge is still open, because W already holds those bytes
  // and F does not.

  typedef enum logic [1:0] {
    JOB_OVERHEAD,
    JOB_REBUILD_NEW,
    JOB_REBUILD_OLD
  } job_kind_t;

  logic [NUM_CARRIERS-1:0]                      overhead_pending;
  logic [NUM_CARRIERS-1:0][OVERHEAD_BITS-1:0]   overhead_count;
  logic [NUM_CARRIERS-1:0]                      overhead_cost_setting;
  logic [NUM_CARRIERS-1:0]                      rebuild_request;
  logic [NUM_CARRIERS-1:0][OLD_BYTES_BITS-1:0]  old_bytes;
  logic [NUM_CARRIERS-1:0][1:0]                 old_credit;

  // Job choice

  logic                         overhead_start;
  logic [CARRIER_BITS-1:0]      overhead_pick;
  logic                         rebuild_start;
  logic [CARRIER_BITS-1:0]      rebuild_pick;
  logic                         rebuild_active;
  logic                         rebuild_second;
  logic                         rebuild_live;
  logic [CARRIER_BITS-1:0]      rebuild_carrier;
  logic [OLD_BYTES_BITS-1:0]    rebuild_old;
  logic [FINISH_BITS-1:0]       rebuild_snapshot;
  logic [NUM_CARRIERS-1:0]      overhead_open;

  logic                         operand_valid;
  job_kind_t                    operand_kind;
  logic [CARRIER_BITS-1:0]      operand_carrier;
  logic [OUTSTANDING_BITS-1:0]  operand_bytes;
  logic [COST_BITS-1:0]         operand_cost;

  logic                         product_valid;
  job_kind_t                    product_kind;
  logic [CARRIER_BITS-1:0]      product_carrier;
  logic [PRODUCT_BITS-1:0]      product;

  logic                         adjust_valid;
  job_kind_t                    adjust_kind;
  logic [CARRIER_BITS-1:0]      adjust_carrier;
  logic signed [ADJUST_BITS-1:0] adjust;
  logic signed [ADJUST_BITS-1:0] adjust_next;

  logic [NUM_CARRIERS-1:0]                   rebuild_busy;
  logic [NUM_CARRIERS-1:0][ADJUST_BITS-1:0]  adjust_land;
  logic [OUTSTANDING_BITS-1:0]               pick_new_bytes;

  // Old bytes after each credit count, and each carrier's operands

  logic [NUM_CARRIERS-1:0][3:0][OLD_BYTES_BITS-1:0] old_left;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0]    new_bytes;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]           current_cost;
  logic [NUM_CARRIERS-1:0][COST_BITS-1:0]           overhead_cost;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      for (int k = 0; k < 4; k++) begin
        if (old_bytes[c] > OLD_BYTES_BITS'(k)) begin
          old_left[c][k] = old_bytes[c] - OLD_BYTES_BITS'(k);
        end else begin
          old_left[c][k] = '0;
        end
      end

      if (outstanding[c] > OUTSTANDING_BITS'(old_bytes[c])) begin
        new_bytes[c] = outstanding[c] - OUTSTANDING_BITS'(old_bytes[c]);
      end else begin
        new_bytes[c] = '0;
      end

      current_cost[c] = setting_cost[c][active_setting[c]];
      overhead_cost[c] = setting_cost[c][overhead_cost_setting[c]];
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      old_credit[c] = (credit_setting[c] != active_setting[c]) ? credit[c] : 2'd0;
      overhead_open[c] = overhead_pending[c]
                       | (operand_valid & (operand_kind == JOB_OVERHEAD) & (operand_carrier == CARRIER_BITS'(c)))
                       | (product_valid & (product_kind == JOB_OVERHEAD) & (product_carrier == CARRIER_BITS'(c)))
                       | (adjust_valid & (adjust_kind == JOB_OVERHEAD) & (adjust_carrier == CARRIER_BITS'(c)));
      rebuild_busy[c] = rebuild_request[c] | (rebuild_active & (rebuild_carrier == CARRIER_BITS'(c)));
    end

    overhead_start = 1'b0;
    overhead_pick = '0;
    rebuild_start = 1'b0;
    rebuild_pick = '0;
    for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
      if (overhead_pending[c]) begin
        overhead_start = !rebuild_second;
        overhead_pick = CARRIER_BITS'(c);
      end
      if (rebuild_request[c] && !overhead_open[c]) begin
        rebuild_start = !rebuild_active;
        rebuild_pick = CARRIER_BITS'(c);
      end
    end
    if (overhead_start) begin
      rebuild_start = 1'b0;
    end

    pick_new_bytes = new_bytes[rebuild_pick];
  end

  // Requests and rebuild state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead_pending <= '0;
      rebuild_request <= '0;
      old_bytes <= '0;
      rebuild_active <= 1'b0;
      rebuild_second <= 1'b0;
      rebuild_live <= 1'b0;
      rebuild_carrier <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (overhead_valid[c]) begin
          overhead_pending[c] <= 1'b1;
        end else if (overhead_start && overhead_pick == CARRIER_BITS'(c)) begin
          overhead_pending[c] <= 1'b0;
        end
        if (setting_switch[c]) begin
          rebuild_request[c] <= 1'b1;
          old_bytes[c] <= switch_old_bytes[c];
        end else begin
          if (rebuild_start && rebuild_pick == CARRIER_BITS'(c)) begin
            rebuild_request[c] <= 1'b0;
          end
          old_bytes[c] <= old_left[c][old_credit[c]];
        end
      end

      // The rebuild is dropped when its carrier empties or switches again, because F is then exact
      // again or rebuilt once more.
      if (rebuild_start) begin
        rebuild_active <= 1'b1;
        rebuild_live <= 1'b1;
        rebuild_carrier <= rebuild_pick;
      end else begin
        if (adjust_valid && adjust_kind == JOB_REBUILD_OLD) begin
          rebuild_active <= 1'b0;
        end
        if (outstanding[rebuild_carrier] == '0 || setting_switch[rebuild_carrier]) begin
          rebuild_live <= 1'b0;
        end
      end
      rebuild_second <= rebuild_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (overhead_valid[c]) begin
        overhead_count[c] <= overhead_bytes[c];
        overhead_cost_setting[c] <= overhead_setting[c];
      end
    end
    if (rebuild_start) begin
      rebuild_old <= old_bytes[rebuild_pick];
      rebuild_snapshot <= finish[rebuild_pick];
    end
  end

  // Operand, product and adjustment stages

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_kind <= JOB_OVERHEAD;
      operand_carrier <= '0;
      product_valid <= 1'b0;
      product_kind <= JOB_OVERHEAD;
      product_carrier <= '0;
      adjust_valid <= 1'b0;
      adjust_kind <= JOB_OVERHEAD;
      adjust_carrier <= '0;
    end else begin
      operand_valid <= overhead_start | rebuild_start | rebuild_second;
      if (rebuild_second) begin
        operand_kind <= JOB_REBUILD_OLD;
        operand_carrier <= rebuild_carrier;
      end else if (rebuild_start) begin
        operand_kind <= JOB_REBUILD_NEW;
        operand_carrier <= rebuild_pick;
      end else begin
        operand_kind <= JOB_OVERHEAD;
        operand_carrier <= overhead_pick;
      end
      product_valid <= operand_valid;
      product_kind <= operand_kind;
      product_carrier <= operand_carrier;
      adjust_valid <= product_valid;
      adjust_kind <= product_kind;
      adjust_carrier <= product_carrier;
    end
  end

  assign adjust_next = $signed(ADJUST_BITS'(product))
                     - $signed((product_kind == JOB_REBUILD_OLD) ? ADJUST_BITS'(rebuild_snapshot) : ADJUST_BITS'(0));

  always_ff @(posedge clk) begin
    if (rebuild_second) begin
      operand_bytes <= OUTSTANDING_BITS'(rebuild_old);
      operand_cost <= setting_cost[rebuild_carrier][~active_setting[rebuild_carrier]];
    end else if (rebuild_start) begin
      operand_bytes <= pick_new_bytes;
      operand_cost <= current_cost[rebuild_pick];
    end else begin
      operand_bytes <= OUTSTANDING_BITS'(overhead_count[overhead_pick]);
      operand_cost <= overhead_cost[overhead_pick];
    end
    product <= operand_bytes * operand_cost;
    adjust <= adjust_next;
  end

  logic [NUM_CARRIERS-1:0] filled;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (adjust_valid && adjust_carrier == CARRIER_BITS'(c)
          && (adjust_kind == JOB_OVERHEAD || (rebuild_live && filled[c]))) begin
        adjust_land[c] = adjust;
      end else begin
        adjust_land[c] = '0;
      end
    end
  end

  // Finish time register
  //
  // Header bytes can be credited before their overhead charge lands, so while a carrier's charge
  // is on its way its F may go below zero instead of saturating, and the credit is not lost. The
  // carrier is held meanwhile, and a negative F orders above every other one. Read-back shows 0.
  // The charge counts as on its way while it is pending or in the operand or product stage, also
  // in a cycle in which a rebuild job of the carrier lands ahead of it. F also keeps a deficit
  // while a live rebuild of the carrier runs, from the cycle of its snapshot, because the rebuild
  // adds back what F took since then, credits at the new cost included. Outside that window a
  // clamp loses nothing, since the next rebuild takes F anew from the bytes, and the snapshot
  // then never holds a negative F.

  logic [NUM_CARRIERS-1:0][STATE_BITS-1:0] finish_time;
  logic [NUM_CARRIERS-1:0]                 overhead_waiting;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      finish[c] = finish_time[c][FINISH_BITS] ? '0 : finish_time[c][FINISH_BITS-1:0];
      overhead_waiting[c] = overhead_pending[c]
                          | (operand_valid & (operand_kind == JOB_OVERHEAD) & (operand_carrier == CARRIER_BITS'(c)))
                          | (product_valid & (product_kind == JOB_OVERHEAD) & (product_carrier == CARRIER_BITS'(c)))
                          | (rebuild_start & (rebuild_pick == CARRIER_BITS'(c)))
                          | (rebuild_active & rebuild_live & (rebuild_carrier == CARRIER_BITS'(c)));
    end
  end

  // Pairwise order of the finish times, ties to the lower carrier

  logic [NUM_CARRIERS-1:0][NUM_CARRIERS-1:0] prefer;

  always_comb begin
    for (int i = 0; i < NUM_CARRIERS; i++) begin
      prefer[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_CARRIERS; j++) begin
        prefer[i][j] = finish_time[i] <= finish_time[j];
        prefer[j][i] = !prefer[i][j];
      end
    end
  end

  // Eligibility, one cycle behind F

  logic [NUM_CARRIERS-1:0]                   eligible;
  wire [NUM_CARRIERS-1:0]                    roomy;
  logic [NUM_CARRIERS-1:0][NUM_CARRIERS-1:0] within_pair;
  logic [NUM_CARRIERS-1:0]                   within_skew;
  logic [NUM_CARRIERS-1:0]                   held;
  logic [NUM_CARRIERS-1:0][ROOM_BITS-1:0]    closed_bytes;
  wire [NUM_CARRIERS-1:0][DATA_BITS-1:0]     newest_frame;

  // Early close grants
  //
  // A carrier whose early close is granted is held from the grant until its frame's charge has
  // landed, since close_request falls as soon as the partition starts closing and the padding can
  // be most of a frame. A full frame's charge holds nothing: its header and padding are at most
  // 15 bytes, which the reorder window counts. Carriers that the lowest-F choice fills alike run
  // dry alike and ask in step, so we keep one active carrier that can take the next first word.
  // Such a carrier is held by nothing, has room in its bank and descriptor FIFO, a partition that
  // is taking words and no setting that could switch, and preferably room for a long packet. A
  // partition with two closed frames takes no word, so its FIFO fills within a few packets even
  // where it has room at the grant. Where the grants would leave none, the highest asking carrier that could be
  // one waits. It stays eligible, its frame takes the packets chosen for it meanwhile, and it is
  // granted once another carrier qualifies, or once ingress is empty and no other carrier is held
  // or asking. Carriers that ask in step during a pause of the source are then not all held when
  // it resumes.
  //
  // A carrier waits only while the select stage can choose it for the words that wait: it must be
  // eligible, and the stream of the data word at the select stage, or of the last one while a
  // configuration word is there, must hold it in its mask. Otherwise nothing fills its frame and
  // the wait would last as long as the source sends. A wait also ends once the carrier has had as
  // many words that it could take as its data field holds, plus 20, which bounds it for every
  // mask and skew setting.
  localparam int REQUEST_PATTERNS = 1 << NUM_CARRIERS;

  logic [NUM_CARRIERS-1:0] close_hold;
  logic [NUM_CARRIERS-1:0] closing_charge;
  logic [NUM_CARRIERS-1:0] busy_before;
  logic [NUM_CARRIERS-1:0] busy;
  logic [NUM_CARRIERS-1:0] asking;
  logic [NUM_CARRIERS-1:0] request_pattern;
  logic [NUM_CARRIERS-1:0] two_closed;
  logic [NUM_CARRIERS-1:0] can_first;
  logic [NUM_CARRIERS-1:0] good;
  logic [NUM_CARRIERS-1:0] steady;
  logic [NUM_CARRIERS-1:0] wait_mask;
  logic [NUM_CARRIERS-1:0] selectable;
  logic [NUM_CARRIERS-1:0] wait_over;
  logic [NUM_CARRIERS-1:0] waitable;
  logic [NUM_CARRIERS-1:0] pattern_asking;
  logic [NUM_CARRIERS-1:0] wait_from;
  logic [NUM_CARRIERS-1:0] pattern_pick;
  logic [REQUEST_PATTERNS-1:0][NUM_CARRIERS-1:0] pick_table;
  logic [REQUEST_PATTERNS-1:0]                   others_table;
  logic [NUM_CARRIERS-1:0] wait_pick;
  logic                    others_held;
  logic [NUM_CARRIERS-1:0] close_wait;
  logic [NUM_CARRIERS-1:0] close_grant;

  // The requests and setting switches come late from the partitions, and close_granted goes back
  // to them in the same cycle. We therefore work out the wait for every pattern of requests from
  // registers alone, and the late inputs only pick one. A carrier that switches its setting has a
  // pending setting and cannot be kept, so for the rules it counts as not asking, and its hold
  // joins the others after the pick.
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      busy_before[c] = (closing_charge[c] & overhead_open[c]) | rebuild_busy[c] | close_hold[c];
      busy[c] = busy_before[c] | setting_switch[c];
    end
    asking = close_request & ~close_hold;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      two_closed[c] = closed_bytes[c] > ROOM_BITS'(newest_frame[c]);
    end
    can_first = carrier_active & ~busy_before & room_first & ~two_closed;
    good = can_first & roomy;
    steady = ~setting_pending;
    selectable = eligible & (word_valid ? word_mask : wait_mask);
    waitable = selectable & ~wait_over;

    // Carriers that could be kept, the ones with room for a long packet first
    for (int r = 0; r < REQUEST_PATTERNS; r++) begin
      pattern_asking = NUM_CARRIERS'(r) & ~close_hold;
      if ((good & steady & ~pattern_asking) != '0) begin
        wait_from = '0;
      end else if ((good & pattern_asking & waitable) != '0) begin
        wait_from = good & pattern_asking & waitable;
      end else if ((can_first & steady & ~pattern_asking) != '0) begin
        wait_from = '0;
      end else begin
        wait_from = can_first & pattern_asking & waitable;
      end

      pattern_pick = '0;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (wait_from[c]) begin
          pattern_pick = '0;
          pattern_pick[c] = 1'b1;
        end
      end
      pick_table[r] = pattern_pick;
      others_table[r] = (carrier_active & (busy_before | pattern_asking) & ~pattern_pick) != '0;
    end

    request_pattern = close_request & ~setting_switch;
    wait_pick = pick_table[request_pattern];
    others_held = others_table[request_pattern] | ((carrier_active & setting_switch) != '0);

    // With ingress empty a carrier waits only for holds that end by themselves, so that its
    // frame cannot stay open for good
    if ((word_valid || ingress_busy || others_held) && (carrier_active & (carrier_active - 1'b1)) != '0) begin
      close_wait = wait_pick;
    end else begin
      close_wait = '0;
    end
    close_grant = asking & ~close_wait;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_hold <= '0;
      closing_charge <= '0;
    end else begin
      close_hold <= (close_hold | close_grant) & ~overhead_valid;
      closing_charge <= (overhead_valid & close_hold) | (closing_charge & overhead_open);
    end
  end

  // Wait limit
  //
  // The count takes the cycles in which the word at the select stage is one that the waiting
  // carrier could take: a first word of a stream whose mask holds it, or a later word of its own
  // packet. Later words of another carrier's packet and configuration words do not count, since a
  // long packet's tail would otherwise use up the wait of a carrier that the next first word needs.
  // One count serves every carrier, since one carrier waits at a time. It restarts whenever the
  // waiting carrier changes, and every cycle in which an asking carrier does not wait grants it, so
  // a wait is one unbroken run of cycles.
  localparam int WAIT_BITS = 11;
  localparam logic [WAIT_BITS-1:0] WAIT_EXTRA = 11'd20;

  logic [NUM_CARRIERS-1:0]                wait_last;
  logic [WAIT_BITS-1:0]                   wait_cycles;
  logic [WAIT_BITS-1:0]                   wait_count;
  logic [NUM_CARRIERS-1:0][WAIT_BITS-1:0] wait_limit;
  logic [NUM_CARRIERS-1:0]                within_reach;
  logic                                   wait_counted;
  logic [NUM_CARRIERS-1:0]                limit_reached;

  // The count goes on from the carrier that waited in the last cycle, so the sum and the limit
  // come from registers, and close_wait only selects.
  always_comb begin
    within_reach = word_valid ? (word_first ? word_mask : word_carrier) : '0;
    wait_counted = (close_wait & within_reach) != '0;
    wait_count = wait_cycles + WAIT_BITS'((wait_last & within_reach) != '0);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      wait_limit[c] = WAIT_BITS'(setting_data[c][active_setting[c]] >> 2) + WAIT_EXTRA;
      limit_reached[c] = wait_count >= wait_limit[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_mask <= '0;
      wait_last <= '0;
      wait_cycles <= '0;
      wait_over <= '0;
    end else begin
      if (word_valid) begin
        wait_mask <= word_mask;
      end
      wait_last <= close_wait;
      if ((close_wait & wait_last) != '0) begin
        wait_cycles <= wait_count;
      end else begin
        wait_cycles <= WAIT_BITS'(wait_counted);
      end
      wait_over <= close_wait & wait_last & limit_reached;
    end
  end

  assign close_granted = close_request & (close_hold | close_grant);

  // F[c] is within the skew of the lowest active F when it is within it of every active F, so we
  // compare against each carrier in parallel and need no search for the lowest. Without an active
  // carrier within_skew is set where the search would compare against zero, but eligible is clear.
  //
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      for (int i = 0; i < NUM_CARRIERS; i++) begin
        if (i == c) begin
          within_pair[c][i] = 1'b1;
        end else begin
          within_pair[c][i] = LIMIT_BITS'(finish_time[c])
                              <= LIMIT_BITS'(finish_time[i]) + (LIMIT_BITS'(skew[c]) << FINISH_FRACTION_BITS);
        end
      end
      within_skew[c] = &(within_pair[c] | ~carrier_active);
      held[c] = busy[c] | close_grant[c];
    end
  end

  // Room for a long packet
  //
  // A first word prefers a carrier that can take a 1,500-byte packet without a later word waiting
  // for its queue bank, which would hold every stream. The partition stops taking words while both
  // of its frame buffers hold closed frames, until the older one is sent. We count the bytes of
  // closed frames not yet sent from the overhead reports, at each frame's full length, and the
  // credits. What W holds beyond them is in the open frame, the partition's input, the bank or on
  // its way there. With no closed frame the partition can fill two frames before it stops, with
  // one closed frame one, and with two none. Where the frame being sent ends before the bank would
  // fill at one word a cycle, one frame more opens in time. Its sending time is bounded from the
  // cost's two leading bits, so a carrier is never taken as faster than it is. The open frame's
  // data field is the smaller one of the active and the pending setting.
  //
  // The room changes slowly, so one two-stage pipeline works it out for each carrier in turn. A
  // choice reads W as it was up to five cycles before, which the margin in LONG_PACKET_BYTES
  // covers.
  logic [NUM_CARRIERS-1:0][DATA_BITS-1:0]  frame_length;
  logic [CARRIER_BITS-1:0]                 room_turn;

  // First stage, for the carrier whose turn it is
  logic [ROOM_BITS-1:0]                    turn_closed;
  logic [DATA_BITS-1:0]                    turn_open_data;
  logic [ROOM_BITS:0]                      unclosed;
  logic [ROOM_BITS:0]                      older_left;
  logic [ROOM_BITS:0]                      stop_capacity;
  logic [ROOM_BITS:0]                      fill_room;
  logic [ROOM_BITS-1:0]                    sending;
  logic [3:0]                              cost_order;
  logic                                    cost_low_half;

  // Second stage
  logic [CARRIER_BITS-1:0]                 room_carrier;
  logic [ROOM_BITS-1:0]                    fill_room_q;
  logic [ROOM_BITS-1:0]                    sending_q;
  logic                                    none_closed_q;
  logic [DATA_BITS-1:0]                    open_data_q;
  logic [3:0]                              cost_order_q;
  logic                                    cost_low_half_q;
  logic [ROOM_BITS+4:0]                    fill_times_21;
  logic [ROOM_BITS+5:0]                    fill_sent;
  logic [ROOM_BITS+6:0]                    sent_margin;
  logic [ROOM_BITS:0]                      room;

  wire [NUM_CARRIERS-1:0][ROOM_BITS-1:0]   room_q;
  logic [NUM_CARRIERS-1:0][NUM_CARRIERS-1:0] room_order;
  logic [NUM_CARRIERS-1:0][NUM_CARRIERS-1:0] more_room;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      frame_length[c] = setting_data[c][overhead_setting[c]] + FRAME_HEADER_BYTES;
    end

    turn_closed = closed_bytes[room_turn];
    if (pending_data[room_turn][DATA_BITS-1:0] < setting_data[room_turn][active_setting[room_turn]]) begin
      turn_open_data = pending_data[room_turn][DATA_BITS-1:0];
    end else begin
      turn_open_data = setting_data[room_turn][active_setting[room_turn]];
    end

    // What W holds beyond the closed frames, the bytes left in the frame being sent, and the room
    // until the partition stops. Each difference is taken once and its sign bit decides.
    unclosed = (ROOM_BITS + 1)'(outstanding[room_turn]) - (ROOM_BITS + 1)'(turn_closed);
    if (unclosed[ROOM_BITS]) begin
      unclosed = '0;
    end
    older_left = (ROOM_BITS + 1)'(turn_closed) - (ROOM_BITS + 1)'(newest_frame[room_turn]);
    if (older_left[ROOM_BITS] || older_left == '0) begin
      sending = turn_closed;
      stop_capacity = (ROOM_BITS + 1)'(BANK_BYTES) + (ROOM_BITS + 1)'(turn_open_data);
    end else begin
      sending = older_left[ROOM_BITS-1:0];
      stop_capacity = (ROOM_BITS + 1)'(BANK_BYTES);
    end
    fill_room = stop_capacity - unclosed;
    if (fill_room[ROOM_BITS]) begin
      fill_room = '0;
    end

    cost_order = '0;
    cost_low_half = 1'b0;
    for (int k = 0; k < COST_BITS; k++) begin
      if (cost_x1[room_turn][k]) begin
        cost_order = 4'(k + 1);
        cost_low_half = (k > 0) && !cost_x1[room_turn][(k > 0) ? k - 1 : 0];
      end
    end

    // With its leading one in bit k, a cost is below 3 x 2^(k-1) when the next bit is clear and
    // below 2^(k+1) otherwise, so the carrier sends at least 256 over that bound bytes a cycle. While
    // the bank fills, fill_room / 4 cycles, it sends at least 21 fill_room / 2^(k-1) bytes in the
    // first case (21 for 64 / 3) and 64 fill_room / 2^(k+1) in the second.
    fill_times_21 = (ROOM_BITS + 5)'(fill_room_q) * 5'd21;
    if (cost_low_half_q) begin
      fill_sent = (ROOM_BITS + 6)'(fill_times_21 >> (cost_order_q - 4'd2));
    end else begin
      fill_sent = ((ROOM_BITS + 6)'(fill_room_q) << 6) >> cost_order_q;
    end
    sent_margin = (ROOM_BITS + 7)'(fill_sent) - (ROOM_BITS + 7)'(sending_q);
    if (fill_room_q == '0) begin
      room = '0;
    end else if (none_closed_q || !sent_margin[ROOM_BITS+6]) begin
      room = (ROOM_BITS + 1)'(fill_room_q) + (ROOM_BITS + 1)'(open_data_q);
    end else begin
      room = (ROOM_BITS + 1)'(fill_room_q);
    end
  end

  // Registers of one carrier that load rarely, each group behind its own gate: the data fields at
  // a setting switch, the newest frame's length at an overhead report, and the room in the
  // carrier's turn.
  logic [NUM_CARRIERS-1:0] setting_clock;
  logic [NUM_CARRIERS-1:0] frame_clock;
  logic [NUM_CARRIERS-1:0] room_clock;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_rare
    hb_clock_gate u_setting_gate (
      .clk(clk),
      .enable(setting_switch[c]),
      .scan_en(scan_en),
      .gated_clk(setting_clock[c])
    );

    hb_clock_gate u_frame_gate (
      .clk(clk),
      .enable(overhead_valid[c]),
      .scan_en(scan_en),
      .gated_clk(frame_clock[c])
    );

    hb_clock_gate u_room_gate (
      .clk(clk),
      .enable(room_carrier == CARRIER_BITS'(c)),
      .scan_en(scan_en),
      .gated_clk(room_clock[c])
    );

    // Each gated group is a register of its own, so that no variable is written from more than one
    // process
    logic [1:0][DATA_BITS-1:0] data_held;
    logic [DATA_BITS-1:0]      newest_held;
    logic [ROOM_BITS-1:0]      room_held;
    logic                      roomy_held;

    always_ff @(posedge setting_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        data_held[0] <= RESET_DATA;
        data_held[1] <= RESET_DATA;
      end else begin
        data_held[~active_setting[c]] <= pending_data[c][DATA_BITS-1:0];
      end
    end

    always_ff @(posedge frame_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        newest_held <= '0;
      end else begin
        newest_held <= frame_length[c];
      end
    end

    always_ff @(posedge room_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        room_held <= '0;
        roomy_held <= 1'b0;
      end else begin
        room_held <= room[ROOM_BITS] ? '1 : room[ROOM_BITS-1:0];
        roomy_held <= room >= (ROOM_BITS + 1)'(LONG_PACKET_BYTES);
      end
    end

    assign setting_data[c] = data_held;
    assign newest_frame[c] = newest_held;
    assign room_q[c] = room_held;
    assign roomy[c] = roomy_held;
  end

  // Pairwise order of the room, most room first, ties to the lower carrier
  always_comb begin
    for (int i = 0; i < NUM_CARRIERS; i++) begin
      room_order[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_CARRIERS; j++) begin
        room_order[i][j] = room_q[i] >= room_q[j];
        room_order[j][i] = !room_order[i][j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_bytes <= '0;
      room_turn <= '0;
      room_carrier <= '0;
      fill_room_q <= '0;
      sending_q <= '0;
      none_closed_q <= 1'b1;
      open_data_q <= '0;
      cost_order_q <= '0;
      cost_low_half_q <= 1'b0;
      more_room <= '0;
    end else begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        closed_bytes[c] <= closed_bytes[c] + (overhead_valid[c] ? ROOM_BITS'(frame_length[c]) : '0) - ROOM_BITS'(credit[c]);
      end

      room_turn <= room_turn + 1'b1;
      room_carrier <= room_turn;
      fill_room_q <= fill_room[ROOM_BITS-1:0];
      sending_q <= sending;
      none_closed_q <= turn_closed == '0;
      open_data_q <= turn_open_data;
      cost_order_q <= cost_order;
      cost_low_half_q <= cost_low_half;

      more_room <= room_order;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= carrier_active & ~held & within_skew;
    end
  end

  // Choice and acceptance

  logic [NUM_CARRIERS-1:0]                   candidate;
  logic [NUM_CARRIERS-1:0][NUM_CARRIERS-1:0] rank;
  logic [NUM_CARRIERS-1:0]                   winner;
  logic [NUM_CARRIERS-1:0]                   charged;

  // A carrier whose bank or descriptor FIFO is full is passed over, so that one stalled partition
  // does not hold every stream while others have room. Among the rest, carriers with room for a
  // long packet come first, by F. Without one, the carrier with the most room comes first. The
  // room terms are registered, so the order adds one gate after F's comparators.
  always_comb begin
    candidate = word_mask & eligible & room_first;
    for (int i = 0; i < NUM_CARRIERS; i++) begin
      for (int j = 0; j < NUM_CARRIERS; j++) begin
        rank[i][j] = (roomy[i] & ~roomy[j]) | (roomy[i] & roomy[j] & prefer[i][j]) | (~roomy[i] & ~roomy[j] & more_room[i][j]);
      end
    end
    for (int i = 0; i < NUM_CARRIERS; i++) begin
      winner[i] = candidate[i] & (&(rank[i] | ~candidate));
      if (word_first) begin
        charged[i] = word_valid & winner[i] & room_first[i];
      end else begin
        charged[i] = word_valid & word_carrier[i] & room_word[i];
      end
    end
  end

  // A nonempty candidate set always has exactly one winner, since rank is a strict order, so we
  // accept a first word on any candidate and keep F's comparators off the accept output.
  assign word_accept = word_valid & (word_first ? |candidate : |(word_carrier & room_word));
  assign word_target = word_first ? winner : word_carrier;

  // Finish time and outstanding bytes
  //
  // F less one or two credits at either setting's cost is built from registers, and the partition's
  // credit and setting bit only pick one of the five. The charge is added to the pick, and the charge
  // decision selects last. W[c] cannot reach zero in a cycle that charges c, so the clear only
  // applies to the uncharged outcome.

  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] overhead_add;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS:0]   outstanding_base;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] outstanding_charged;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] credit_word;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] empty_carry;
  logic [NUM_CARRIERS-1:0]                       base_empty;
  logic [NUM_CARRIERS-1:0][SUM_BITS-1:0]         early_sum;
  logic [NUM_CARRIERS-1:0][1:0][SUM_BITS-1:0]    finish_less_one;
  logic [NUM_CARRIERS-1:0][1:0][SUM_BITS-1:0]    finish_less_two;
  logic [NUM_CARRIERS-1:0][SUM_BITS-1:0]         finish_base;
  logic [NUM_CARRIERS-1:0][SUM_BITS-1:0]         finish_charged;
  logic [NUM_CARRIERS-1:0][STATE_BITS-1:0]       finish_next;
  logic [NUM_CARRIERS-1:0][OUTSTANDING_BITS-1:0] outstanding_next;

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      overhead_add[c] = overhead_valid[c] ? OUTSTANDING_BITS'(overhead_bytes[c]) : '0;
      credit_word[c] = OUTSTANDING_BITS'(credit[c]);
      outstanding_base[c] = {1'b0, outstanding[c]}
                          + (OUTSTANDING_BITS + 1)'(overhead_add[c])
                          - (OUTSTANDING_BITS + 1)'(credit[c]);
      outstanding_charged[c] = outstanding[c] + overhead_add[c] + OUTSTANDING_BITS'(charge_bytes) - credit_word[c];

      // W plus overhead less the credit is zero when W plus overhead equals the credit. We test
      // that bit by bit against the carries such a sum would need, which takes no carry chain.
      empty_carry[c] = ((outstanding[c] & overhead_add[c]) | ((outstanding[c] | overhead_add[c]) & ~credit_word[c])) << 1;
      base_empty[c] = (outstanding[c] ^ overhead_add[c] ^ credit_word[c]) == empty_carry[c];

      early_sum[c] = SUM_BITS'($signed(finish_time[c])) + SUM_BITS'($signed(adjust_land[c]));
      for (int s = 0; s < 2; s++) begin
        finish_less_one[c][s] = early_sum[c] - SUM_BITS'(setting_cost[c][s]);
        finish_less_two[c][s] = early_sum[c] - SUM_BITS'({setting_cost[c][s], 1'b0});
      end

      if (credit[c][1]) begin
        finish_base[c] = finish_less_two[c][credit_setting[c]];
      end else if (credit[c][0]) begin
        finish_base[c] = finish_less_one[c][credit_setting[c]];
      end else begin
        finish_base[c] = early_sum[c];
      end
      finish_charged[c] = finish_base[c] + SUM_BITS'(charge_amount[c]);

      if (charged[c]) begin
        finish_next[c] = clamp_finish($signed(finish_charged[c]), overhead_waiting[c]);
        outstanding_next[c] = outstanding_charged[c];
      end else begin
        finish_next[c] = base_empty[c] ? '0 : clamp_finish($signed(finish_base[c]), overhead_waiting[c]);
        outstanding_next[c] = outstanding_base[c][OUTSTANDING_BITS-1:0];
      end
    end
  end

  // filled[c] is W[c] != 0, registered from the zero test of the uncharged outcome, so that a
  // landing rebuild job reads it without a compare of W in front of F's adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_time <= '0;
      outstanding <= '0;
      filled <= '0;
    end else begin
      finish_time <= finish_next;
      outstanding <= outstanding_next;
      filled <= charged | ~base_empty;
    end
  end

  // Assertions

  a_target_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    word_accept |-> $onehot(word_target));

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_check
    a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
      credit[c] != 2'b11);

    a_filled_exact: assert property (@(posedge clk) disable iff (!rst_n)
      filled[c] == (outstanding[c] != '0));

    a_outstanding_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
      !outstanding_base[c][OUTSTANDING_BITS]);

    a_empty_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
      outstanding[c] == '0 |-> finish_time[c] == '0);

    // F is exact outside a rebuild and an overhead landing, and a cost of zero charges nothing
    a_finish_zero_only_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
      (finish[c] == '0 && !rebuild_busy[c] && !overhead_open[c]
       && setting_cost[c][0] != '0 && setting_cost[c][1] != '0) |-> outstanding[c] == '0);

    a_deficit_only_while_charging: assert property (@(posedge clk) disable iff (!rst_n)
      finish_time[c][FINISH_BITS] |-> overhead_open[c] | rebuild_busy[c]);

    // A credit that takes F below zero while bytes remain is never dropped, but while a rebuild
    // waits for its snapshot
    a_deficit_kept: assert property (@(posedge clk) disable iff (!rst_n)
      (outstanding_next[c] != '0 && $signed(charged[c] ? finish_charged[c] : finish_base[c]) < 0
       && !(rebuild_request[c] && !(rebuild_start && rebuild_pick == CARRIER_BITS'(c))))
      |-> finish_next[c][FINISH_BITS]);

    // The snapshot reads F clamped at zero, so F must not be below zero when it is taken
    a_snapshot_not_negative: assert property (@(posedge clk) disable iff (!rst_n)
      (rebuild_start && rebuild_pick == CARRIER_BITS'(c)) |-> !finish_time[c][FINISH_BITS]);

    a_wait_bounded: assert property (@(posedge clk) disable iff (!rst_n)
      (close_wait[c] & wait_last[c]) |-> wait_cycles < wait_limit[c]);

    a_overhead_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
      overhead_valid[c] |-> !overhead_pending[c]);

    a_old_bytes_bounded: assert property (@(posedge clk) disable iff (!rst_n)
      setting_switch[c] |-> OUTSTANDING_BITS'(switch_old_bytes[c]) <= outstanding_next[c]);

    // Every byte of a closed frame was charged, as data before the close or as its overhead
    a_closed_within_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
      ROOM_BITS'(closed_bytes[c]) <= outstanding[c]);
  end

endmodule
