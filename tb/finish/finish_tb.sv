// Unit testbench of the finish-time loop sch_finish, driven as four carrier partitions
`timescale 1ns/1ps

module finish_tb;
  import holbaek_pkg::*;

  localparam int CARRIERS = NUM_CARRIERS;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int WORD_WAIT_LIMIT = 2000;
  localparam int RANDOM_CYCLES = 24000;
  localparam longint FINISH_MAX = (64'd1 << FINISH_BITS) - 1;

  // Named checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ZERO = 1;
  localparam int CHECK_MODEL = 2;

  typedef struct {
    int setting;
    int left;
    int report;
  } frame_t;

  typedef struct {
    int     report;
    longint amount;
    int     start;
    int     land;
  } charge_t;

  typedef struct {
    int cycle;
    int carrier;
    int kind;
  } named_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.72 clk = ~clk;

  // Unit ports

  logic                                          word_valid;
  logic                                          word_first;
  logic [1:0]                                    word_lane;
  logic [CARRIERS-1:0]                           word_mask;
  logic [CARRIERS-1:0]                           word_carrier;
  logic [CARRIERS-1:0]                           room_first;
  logic [CARRIERS-1:0]                           room_word;
  logic                                          word_accept;
  logic [CARRIERS-1:0]                           word_target;
  logic [CARRIERS-1:0]                           carrier_active;
  logic [CARRIERS-1:0][1:0]                      credit;
  logic [CARRIERS-1:0]                           credit_setting;
  logic [CARRIERS-1:0]                           overhead_valid;
  logic [CARRIERS-1:0][OVERHEAD_BITS-1:0]        overhead_bytes;
  logic [CARRIERS-1:0]                           overhead_setting;
  logic [CARRIERS-1:0]                           setting_switch;
  logic [CARRIERS-1:0][OLD_BYTES_BITS-1:0]       switch_old_bytes;
  logic [CARRIERS-1:0]                           close_request;
  logic [CARRIERS-1:0][COST_BITS-1:0]            pending_cost;
  logic [CARRIERS-1:0][SKEW_BITS-1:0]            skew;
  logic [CARRIERS-1:0][FINISH_BITS-1:0]          finish;
  logic [CARRIERS-1:0][OUTSTANDING_BITS-1:0]     outstanding;
  logic [CARRIERS-1:0][COST_BITS-1:0]            active_cost;

  sch_finish dut (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_lane(word_lane),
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
    .pending_cost(pending_cost),
    .skew(skew),
    .finish(finish),
    .outstanding(outstanding),
    .active_cost(active_cost)
  );

  // Run state

  string test;
  int unsigned seed;
  int trace_carrier;
  int max_errors;
  int fill_cycles;
  bit within_reach;
  bit report_cycle_credits;
  bit unguarded;
  int unsigned random_state;
  int cycle;
  int errors;
  bit finished;

  // Partition side
  int       setting [CARRIERS];
  int       open_bytes [CARRIERS];
  frame_t   frames [CARRIERS][$];
  int       report_data [CARRIERS];
  int       last_report [CARRIERS];
  int       last_switch [CARRIERS];
  bit       pending [CARRIERS];
  int       close_from [CARRIERS];
  int       close_report [CARRIERS];

  // Top side as the interface gives it
  int       cost [CARRIERS][2];
  int       outstanding_ref [CARRIERS];
  charge_t  charges [CARRIERS][$];
  bit       became_zero [CARRIERS];

  // F as the top holds it, without the clamp at zero, to tell where a deficit falls outside the
  // cycles in which the top keeps it. Only a diagnostic: the checks use the reference above.
  longint   held [CARRIERS];
  longint   rebuild_snapshot [CARRIERS];
  longint   rebuild_new_part [CARRIERS];
  longint   rebuild_old_part [CARRIERS];
  int       tracked_old [CARRIERS];
  int       rebuild_dropped [CARRIERS];
  bit       deficit_noted [CARRIERS];

  // Shared multiplier
  bit       rebuild_waiting [CARRIERS];
  int       rebuild_request [CARRIERS];
  int       rebuild_start [CARRIERS];
  int       busy_until;
  int       second_job;
  bit       window [CARRIERS];
  int       window_end [CARRIERS];
  int       quiet_until;

  // Word at the select stage
  bit       word_held;
  int       word_wait;
  int       packet_carrier;
  int       packet_words_left;
  int       expect_carrier;
  int       taken_carrier;

  // Background credits
  bit       drain_on [CARRIERS];
  int       drain_from [CARRIERS];
  int       drain_every [CARRIERS];
  bit       same_cycle_credit [CARRIERS];

  named_t   named [$];

  // Random partition behaviour
  bit       random_mode;
  bit       settling;
  int       drain_rate [CARRIERS];
  int       closing [CARRIERS];
  int       phase_kind;
  int       phase_left;

  // Coverage of the behaviours named by the cases
  int cover_deficit;
  int cover_rebuild_in_deficit;
  int cover_two_charges;
  int cover_replace;
  int cover_start_switch;
  int cover_drop_switch;
  int cover_drop_empty;
  int cover_empty_waiting;
  int cover_late_landing;
  int cover_past_bound;
  int cover_unkept_deficit;
  int cover_word_at_switch;
  int window_cycles;
  int window_followed;

  // Random numbers, xorshift so that a seed gives the same run on every simulator

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Reporting

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= max_errors) finished = 1;
  endfunction

  function automatic void stimulus_fault(string message);
    fail($sformatf("cycle %0d stimulus breaks the interface (bench fault): %s", cycle, message));
  endfunction

  // Reference values
  // F is the cost-weighted sum of the bytes of every closed frame, each at its frame's setting, and
  // of the bytes charged but not yet closed into a frame, at the carrier's current setting.

  function automatic longint exact_finish(int c);
    longint sum;
    sum = longint'(open_bytes[c]) * cost[c][setting[c]];
    for (int i = 0; i < frames[c].size(); i++) begin
      sum += longint'(frames[c][i].left) * cost[c][frames[c][i].setting];
    end
    return sum;
  endfunction

  function automatic longint read_back(longint value);
    if (value < 0) return 0;
    if (value > FINISH_MAX) return FINISH_MAX;
    return value;
  endfunction

  // Charges that the model of the multiplier has not landed by the end of cycle t
  function automatic longint model_unlanded(int c, int t);
    longint sum = 0;
    for (int k = 0; k < charges[c].size(); k++) begin
      if (charges[c][k].land < 0 || charges[c][k].land > t) sum += charges[c][k].amount;
    end
    return sum;
  endfunction

  function automatic int landing_deadline(charge_t charge);
    if (charge.land > charge.report + 8) return charge.land;
    return charge.report + 8;
  endfunction

  function automatic bit charge_open(int c, int t);
    for (int k = 0; k < charges[c].size(); k++) begin
      if (charges[c][k].report < t && (charges[c][k].start < 0 || charges[c][k].land >= t)) return 1;
    end
    return 0;
  endfunction

  function automatic bit rebuild_running(int c, int t);
    return !rebuild_waiting[c] && rebuild_start[c] >= 0 && t >= rebuild_start[c] && t <= rebuild_start[c] + 4;
  endfunction

  function automatic bit others_waiting(int c);
    for (int other = 0; other < CARRIERS; other++) begin
      if (other != c && rebuild_waiting[other]) return 1;
    end
    return 0;
  endfunction

  function automatic int old_bytes(int c);
    int sum = 0;
    for (int i = 0; i < frames[c].size(); i++) sum += frames[c][i].left;
    return sum;
  endfunction

  // Shared multiplier
  // One job starts a cycle. A rebuild's second job takes its cycle, overhead charges go ahead of
  // rebuilds and the lower carrier first, and a rebuild waits while another one runs and while a
  // charge of its own carrier is on its way. A job started in cycle s lands at the end of s+3. The
  // rebuild has no bound with four carriers, so we use this order to tell when it has ended. A
  // dropped rebuild is taken to keep the multiplier until its jobs would have landed.

  function automatic void arbitrate(int t);
    if (second_job == t) return;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int k = 0; k < charges[c].size(); k++) begin
        if (charges[c][k].start < 0 && charges[c][k].report < t) begin
          charges[c][k].start = t;
          charges[c][k].land = t + 3;
          if (t + 3 == charges[c][k].report + 8) cover_late_landing++;
          if (t + 3 > charges[c][k].report + 8) begin
            cover_past_bound++;
            $display("cycle %0d: carrier %0d charge of cycle %0d starts, lands %0d cycles after its report",
                     t, c, charges[c][k].report, t + 3 - charges[c][k].report);
          end
          return;
        end
      end
    end
    if (t <= busy_until) return;
    for (int c = 0; c < CARRIERS; c++) begin
      if (rebuild_waiting[c] && rebuild_request[c] < t && !charge_open(c, t)) begin
        rebuild_waiting[c] = 0;
        rebuild_start[c] = t;
        rebuild_dropped[c] = -1;
        rebuild_snapshot[c] = held[c];
        rebuild_new_part[c] = longint'(outstanding_ref[c] - tracked_old[c]) * cost[c][setting[c]];
        rebuild_old_part[c] = longint'(tracked_old[c]) * cost[c][setting[c] ^ 1];
        second_job = t + 1;
        busy_until = t + 4;
        if (window[c]) window_end[c] = t + 4;
        return;
      end
    end
  endfunction

  // Stimulus helpers, each for the current cycle

  task automatic stage_cost(int c, int value);
    pending_cost[c] = COST_BITS'(value);
    pending[c] = 1;
  endtask

  task automatic offer_first(logic [CARRIERS-1:0] mask, int bytes, int expected = -1);
    if (word_held) stimulus_fault("a first word while another word waits");
    word_valid = 1'b1;
    word_first = 1'b1;
    word_lane = 2'(bytes - 1);
    word_mask = mask;
    word_carrier = '0;
    word_held = 1;
    word_wait = 0;
    expect_carrier = expected;
  endtask

  task automatic offer_later(int bytes, int expected = -1);
    if (word_held) stimulus_fault("a later word while another word waits");
    word_valid = 1'b1;
    word_first = 1'b0;
    word_lane = 2'(bytes - 1);
    word_carrier = CARRIERS'(1) << packet_carrier;
    word_held = 1;
    word_wait = 0;
    expect_carrier = expected;
  endtask

  task automatic report(int c, int data, int overhead);
    overhead_valid[c] = 1'b1;
    overhead_bytes[c] = OVERHEAD_BITS'(overhead);
    overhead_setting[c] = 1'(setting[c]);
    report_data[c] = data;
  endtask

  task automatic switch_setting(int c);
    setting_switch[c] = 1'b1;
    switch_old_bytes[c] = OLD_BYTES_BITS'(old_bytes(c));
  endtask

  // The next beat of the oldest frame, which may be the frame reported in this cycle
  task automatic give_credit(int c);
    int left;
    int bit_value;
    if (frames[c].size() > 0) begin
      left = frames[c][0].left;
      bit_value = frames[c][0].setting;
    end else if (overhead_valid[c]) begin
      left = report_data[c] + int'(overhead_bytes[c]);
      bit_value = setting[c];
    end else begin
      stimulus_fault($sformatf("carrier %0d credit with no frame", c));
      return;
    end
    credit[c] = (left >= 2) ? 2'd2 : 2'd1;
    credit_setting[c] = 1'(bit_value);
  endtask

  task automatic drain(int c, int from, int every = 1);
    drain_on[c] = 1;
    drain_from[c] = from;
    drain_every[c] = every;
  endtask

  task automatic stop_drain(int c);
    drain_on[c] = 0;
  endtask

  task automatic expect_at(int t, int c, int kind);
    named.push_back('{t, c, kind});
  endtask

  // Whether a credit can come for carrier c in this cycle
  function automatic bit credit_ready(int c);
    if (setting_switch[c] || credit[c] != 0) return 0;
    if (within_reach) return frames[c].size() > 0 && cycle >= frames[c][0].report + 4;
    if (frames[c].size() > 0) return frames[c][0].report < cycle || same_cycle_credit[c];
    return overhead_valid[c] && same_cycle_credit[c];
  endfunction

  // Bytes left to credit after this cycle's report, to see whether a credit empties the carrier
  function automatic bit credit_empties(int c);
    int total = outstanding_ref[c] + (overhead_valid[c] ? int'(overhead_bytes[c]) : 0);
    return total - 2 <= 0;
  endfunction

  // Cycle

  task automatic clear_inputs();
    credit = '0;
    credit_setting = '0;
    overhead_valid = '0;
    overhead_bytes = '0;
    overhead_setting = '0;
    setting_switch = '0;
    switch_old_bytes = '0;
    close_request = '0;
    for (int c = 0; c < CARRIERS; c++) report_data[c] = 0;
    if (!word_held) begin
      word_valid = 1'b0;
      word_first = 1'b0;
      word_lane = '0;
      word_carrier = '0;
      expect_carrier = -1;
    end
  endtask

  task automatic background();
    if (random_mode) random_partitions();
    for (int c = 0; c < CARRIERS; c++) begin
      if (drain_on[c] && cycle >= drain_from[c] && (cycle - drain_from[c]) % drain_every[c] == 0
          && credit_ready(c)) begin
        give_credit(c);
      end
    end
  endtask

  // The word choice: a first word goes to one carrier of its mask with room that no hold of the
  // interface keeps out, and a later word to its packet's carrier.
  function automatic void check_choice(int c);
    if (word_first) begin
      if (!$onehot(word_target)) begin
        fail($sformatf("cycle %0d first word taken with target %b", cycle, word_target));
        return;
      end
      if (!word_mask[c] || !room_first[c] || !carrier_active[c]) begin
        fail($sformatf("cycle %0d first word taken by carrier %0d outside mask %b, room %b or active %b",
                       cycle, c, word_mask, room_first, carrier_active));
      end
      for (int k = 0; k < charges[c].size(); k++) begin
        if (cycle >= charges[c][k].report + 1 && cycle <= charges[c][k].report + 4) begin
          fail($sformatf("cycle %0d carrier %0d chosen while its charge of cycle %0d is on its way",
                         cycle, c, charges[c][k].report));
        end
      end
      if (last_switch[c] >= 0 && cycle >= last_switch[c] + 1 && cycle <= last_switch[c] + 5) begin
        fail($sformatf("cycle %0d carrier %0d chosen during its rebuild (switch in cycle %0d)",
                       cycle, c, last_switch[c]));
      end
      if (close_from[c] >= 0 && cycle > close_from[c] && (close_report[c] < 0 || cycle <= close_report[c] + 4)) begin
        fail($sformatf("cycle %0d carrier %0d chosen after its close_request of cycle %0d", cycle, c, close_from[c]));
      end
    end else begin
      if (word_target !== word_carrier || !room_word[c]) begin
        fail($sformatf("cycle %0d later word taken with target %b, carrier %b, room %b",
                       cycle, word_target, word_carrier, room_word));
      end
    end
  endfunction

  function automatic void account();
    int t = cycle;
    int previous [CARRIERS];

    for (int c = 0; c < CARRIERS; c++) begin
      previous[c] = outstanding_ref[c];
      became_zero[c] = 0;
    end

    // Setting switches
    for (int c = 0; c < CARRIERS; c++) begin
      if (!setting_switch[c]) continue;
      if (!pending[c]) stimulus_fault($sformatf("carrier %0d switch with no pending setting", c));
      if (t < last_report[c] + 9) stimulus_fault($sformatf("carrier %0d switch within 8 cycles of its report", c));
      if (credit[c] != 0) stimulus_fault($sformatf("carrier %0d credit in its switch cycle", c));
      if (open_bytes[c] == 0) stimulus_fault($sformatf("carrier %0d switch with no byte for the new frame", c));
      if (last_switch[c] >= 0 && last_report[c] < last_switch[c]) begin
        stimulus_fault($sformatf("carrier %0d switch with no frame closed since its last switch", c));
      end
      for (int i = 0; i < frames[c].size(); i++) begin
        if (frames[c][i].setting != setting[c]) begin
          stimulus_fault($sformatf("carrier %0d switch before the frames of its older setting are credited", c));
        end
      end
      if (int'(switch_old_bytes[c]) != old_bytes(c)) stimulus_fault($sformatf("carrier %0d old bytes", c));
      if (rebuild_waiting[c]) begin
        cover_replace++;
        $display("cycle %0d: carrier %0d switches again while its rebuild waits", t, c);
      end else if (rebuild_start[c] == t) begin
        cover_start_switch++;
        $display("cycle %0d: carrier %0d switches again in the cycle in which its rebuild starts", t, c);
      end else if (rebuild_start[c] >= 0 && t < rebuild_start[c] + 4) begin
        rebuild_dropped[c] = t;
        cover_drop_switch++;
        $display("cycle %0d: carrier %0d switches again while its rebuild runs (started in cycle %0d)",
                 t, c, rebuild_start[c]);
      end
      rebuild_waiting[c] = 1;
      rebuild_request[c] = t;
      tracked_old[c] = old_bytes(c);
      if (word_accept === 1'b1 && word_valid === 1'b1 && word_first !== 1'b1 && packet_carrier == c) begin
        held[c] += longint'(int'(word_lane) + 1) * cost[c][setting[c]];
      end else if (word_accept === 1'b1 && word_valid === 1'b1 && word_first === 1'b1 && word_target[c]) begin
        held[c] += longint'(HEADER_BYTES + int'(word_lane) + 1) * cost[c][setting[c]];
      end
      setting[c] ^= 1;
      cost[c][setting[c]] = int'(pending_cost[c]);
      pending[c] = 0;
      last_switch[c] = t;
      window[c] = 1;
      window_end[c] = -1;
    end

    // Close requests
    for (int c = 0; c < CARRIERS; c++) begin
      if (close_report[c] >= 0 && t > close_report[c] + 4) begin
        close_from[c] = -1;
        close_report[c] = -1;
      end
      if (close_request[c] && close_from[c] < 0) close_from[c] = t;
      if (close_request[c] && overhead_valid[c]) stimulus_fault($sformatf("carrier %0d close_request in its report cycle", c));
    end

    // Overhead reports
    for (int c = 0; c < CARRIERS; c++) begin
      if (!overhead_valid[c]) continue;
      if (t <= last_switch[c]) stimulus_fault($sformatf("carrier %0d report in its switch cycle", c));
      if (report_data[c] < 1 || report_data[c] > open_bytes[c]) stimulus_fault($sformatf("carrier %0d frame data", c));
      if (overhead_bytes[c] < 10) stimulus_fault($sformatf("carrier %0d overhead below the header", c));
      if (int'(overhead_setting[c]) != setting[c]) stimulus_fault($sformatf("carrier %0d report setting bit", c));
      if (charges[c].size() > 0) begin
        if (charges[c][$].start < 0 || charges[c][$].start >= t) begin
          stimulus_fault($sformatf("carrier %0d report before its previous charge has started", c));
        end else if (charges[c][$].land >= t) begin
          cover_two_charges++;
          $display("cycle %0d: carrier %0d reports while its charge of cycle %0d is in the multiplier",
                   t, c, charges[c][$].report);
        end
      end
      frames[c].push_back('{setting[c], report_data[c] + int'(overhead_bytes[c]), t});
      open_bytes[c] -= report_data[c];
      outstanding_ref[c] += int'(overhead_bytes[c]);
      charges[c].push_back('{t, longint'(overhead_bytes[c]) * cost[c][setting[c]], -1, -1});
      last_report[c] = t;
      if (close_from[c] >= 0 && close_report[c] < 0) close_report[c] = t;
    end

    // Credits
    for (int c = 0; c < CARRIERS; c++) begin
      if (credit[c] == 0) continue;
      if (setting_switch[c]) stimulus_fault($sformatf("carrier %0d credit in its switch cycle", c));
      if (frames[c].size() == 0) begin
        stimulus_fault($sformatf("carrier %0d credit with no frame", c));
        continue;
      end
      if (int'(credit[c]) > frames[c][0].left || int'(credit_setting[c]) != frames[c][0].setting) begin
        stimulus_fault($sformatf("carrier %0d credit does not match its frame", c));
      end
      if (frames[c][0].report == t && !same_cycle_credit[c]) begin
        stimulus_fault($sformatf("carrier %0d credit in its report cycle", c));
      end
      frames[c][0].left -= int'(credit[c]);
      outstanding_ref[c] -= int'(credit[c]);
      held[c] -= longint'(credit[c]) * cost[c][frames[c][0].setting];
      if (rebuild_waiting[c] && frames[c][0].setting != setting[c]) tracked_old[c] -= int'(credit[c]);
      if (frames[c][0].left == 0) void'(frames[c].pop_front());
    end

    // Word at the select stage
    taken_carrier = -1;
    if (word_accept === 1'b1 && word_valid !== 1'b1) fail($sformatf("cycle %0d word_accept without a word", t));
    if (word_valid === 1'b1 && word_accept === 1'b1) begin
      int c = -1;
      int bytes;
      for (int k = 0; k < CARRIERS; k++) if (word_target[k]) c = k;
      if (!word_first) c = packet_carrier;
      if (c >= 0) begin
        check_choice(c);
        bytes = (word_first ? HEADER_BYTES : 0) + int'(word_lane) + 1;
        open_bytes[c] += bytes;
        outstanding_ref[c] += bytes;
        if (!setting_switch[c]) held[c] += longint'(bytes) * cost[c][setting[c]];
        if (word_first) packet_carrier = c;
        if (setting_switch[c]) cover_word_at_switch++;
        taken_carrier = c;
      end
      word_held = 0;
    end else if (word_held) begin
      word_wait++;
      if (word_wait > WORD_WAIT_LIMIT) begin
        fail($sformatf("cycle %0d a word has waited %0d cycles at the select stage", t, word_wait));
        word_wait = 0;
      end
    end
    if (expect_carrier >= 0 && taken_carrier != expect_carrier) begin
      fail($sformatf("cycle %0d word taken by carrier %0d, the trace needs carrier %0d", t, taken_carrier,
                     expect_carrier));
    end

    // Carriers that empty
    for (int c = 0; c < CARRIERS; c++) begin
      if (outstanding_ref[c] < 0) stimulus_fault($sformatf("carrier %0d W below zero", c));
      if (outstanding_ref[c] != 0 || previous[c] == 0) continue;
      became_zero[c] = 1;
      for (int k = 0; k < charges[c].size(); k++) begin
        if (t < landing_deadline(charges[c][k])) stimulus_fault($sformatf("carrier %0d empties with a charge on its way", c));
      end
      held[c] = 0;
      if (rebuild_running(c, t)) rebuild_dropped[c] = t;
      if (window[c] && rebuild_running(c, t)) begin
        cover_drop_empty++;
        $display("cycle %0d: carrier %0d empties while its rebuild runs (started in cycle %0d)", t, c,
                 rebuild_start[c]);
        window[c] = 0;
      end else if (window[c] && rebuild_waiting[c]) begin
        cover_empty_waiting++;
        $display("cycle %0d: carrier %0d empties while its rebuild waits", t, c);
      end
    end

    // Landings in the held value, and deficits outside the cycles in which the top keeps them
    for (int c = 0; c < CARRIERS; c++) begin
      bit on_its_way = 0;
      for (int k = 0; k < charges[c].size(); k++) begin
        if (charges[c][k].land == t) held[c] += charges[c][k].amount;
        if (charges[c][k].report < t && (charges[c][k].land < 0 || charges[c][k].land > t)) on_its_way = 1;
      end
      // A job still lands in the cycle of a switch that drops its rebuild
      if (rebuild_start[c] >= 0 && t == rebuild_start[c] + 3 && (rebuild_dropped[c] < 0 || rebuild_dropped[c] >= t)) begin
        held[c] += rebuild_new_part[c];
      end
      if (rebuild_start[c] >= 0 && t == rebuild_start[c] + 4 && (rebuild_dropped[c] < 0 || rebuild_dropped[c] >= t)) begin
        held[c] += rebuild_old_part[c] - rebuild_snapshot[c];
      end
      if (became_zero[c]) held[c] = 0;
      if (held[c] < 0 && on_its_way && rebuild_dropped[c] < 0 && rebuild_start[c] >= 0
          && (t == rebuild_start[c] + 3 || t == rebuild_start[c] + 4)) begin
        cover_rebuild_in_deficit++;
        $display("cycle %0d: carrier %0d rebuild job lands while its charge is on its way, F %0d below zero",
                 t, c, -held[c]);
      end
      if (held[c] < 0 && !on_its_way && !deficit_noted[c]) begin
        cover_unkept_deficit++;
        $display("cycle %0d: carrier %0d F would go %0d below zero with no charge on its way%s", t, c, -held[c],
                 rebuild_running(c, t) ? " while its rebuild runs" : rebuild_waiting[c] ? " while its rebuild waits" : "");
      end
      deficit_noted[c] = held[c] < 0 && !on_its_way;
    end

    // Charges landed for certain
    for (int c = 0; c < CARRIERS; c++) begin
      while (charges[c].size() > 0 && t >= landing_deadline(charges[c][0]) && charges[c][0].land >= 0
             && charges[c][0].land <= t) begin
        void'(charges[c].pop_front());
      end
    end
  endfunction

  // Read-back after the cycle

  function automatic void check_outputs();
    int t = cycle;
    if (trace_carrier >= 0) begin
      int c = trace_carrier;
      $display("trace %0d c%0d: word %b%b acc %b tgt %b | cr %0d/%0d ov %b %0d sw %b old %0d cq %b | W %0d/%0d F %0d exact %0d unlanded %0d win %0d/%0d wait %0d start %0d held %0d",
               t, c, word_valid, word_first, word_accept, word_target, credit[c], credit_setting[c], overhead_valid[c],
               overhead_bytes[c], setting_switch[c], switch_old_bytes[c], close_request[c], outstanding[c],
               outstanding_ref[c], finish[c], exact_finish(c), model_unlanded(c, t), window[c], window_end[c],
               rebuild_waiting[c], rebuild_start[c], held[c]);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      longint exact = exact_finish(c);
      longint values [$];
      longint read;
      bit match;
      string list;

      if ($isunknown(finish[c]) || $isunknown(outstanding[c])) begin
        fail($sformatf("cycle %0d carrier %0d unknown read-back, F %h W %h", t, c, finish[c], outstanding[c]));
        continue;
      end
      read = longint'(finish[c]);
      if (int'(outstanding[c]) != outstanding_ref[c]) begin
        fail($sformatf("cycle %0d carrier %0d W read %0d expected %0d", t, c, outstanding[c], outstanding_ref[c]));
      end
      if (window[c]) begin
        window_cycles++;
        if (read_back(held[c]) == read) window_followed++;
      end
      if (window[c] && window_end[c] >= 0 && t >= window_end[c]) window[c] = 0;

      if (became_zero[c] && read != 0) begin
        fail($sformatf("cycle %0d carrier %0d F read %0d expected 0 (W returns to zero)", t, c, read));
        continue;
      end
      if (window[c]) continue;

      if (exact - model_unlanded(c, t) < 0) cover_deficit++;
      if (int'(active_cost[c]) != cost[c][setting[c]]) begin
        fail($sformatf("cycle %0d carrier %0d active cost %h expected %h", t, c, active_cost[c], cost[c][setting[c]]));
      end

      // Landed charges form a prefix of the carrier's reports. A charge may land from the end of
      // cycle r+4 and must have landed by the end of cycle r+8, or later where a lower carrier's
      // second charge went ahead of it.
      for (int landed = 0; landed <= charges[c].size(); landed++) begin
        bit possible = 1;
        longint unlanded = 0;
        for (int k = 0; k < charges[c].size(); k++) begin
          if (k < landed && t < charges[c][k].report + 4) possible = 0;
          if (k >= landed) begin
            if (t >= landing_deadline(charges[c][k])) possible = 0;
            unlanded += charges[c][k].amount;
          end
        end
        if (possible) values.push_back(read_back(exact - unlanded));
      end
      match = 0;
      list = "";
      for (int i = 0; i < values.size(); i++) begin
        if (values[i] == read) match = 1;
        list = {list, (i == 0) ? "" : " or ", $sformatf("%0d", values[i])};
      end
      if (!match) begin
        fail($sformatf("cycle %0d carrier %0d F read %0d expected %s (W %0d)", t, c, read, list, outstanding_ref[c]));
      end
    end

    // Named checks of the cases
    for (int i = 0; i < named.size(); i++) begin
      int c = named[i].carrier;
      longint exact = exact_finish(c);
      longint expected;
      string what;
      if (named[i].cycle != t) continue;
      case (named[i].kind)
        CHECK_EXACT: begin
          expected = read_back(exact);
          what = "exact";
          if (model_unlanded(c, t) != 0) fail($sformatf("cycle %0d carrier %0d named check: charge still on its way", t, c));
        end
        CHECK_ZERO: begin
          expected = 0;
          what = "zero";
        end
        default: begin
          expected = read_back(exact - model_unlanded(c, t));
          what = (model_unlanded(c, t) != 0) ? $sformatf("exact less %0d on its way", model_unlanded(c, t)) : "exact";
        end
      endcase
      if (longint'(finish[c]) != expected) begin
        fail($sformatf("cycle %0d carrier %0d F read %0d expected %0d (%s)", t, c, finish[c], expected, what));
      end else begin
        $display("cycle %0d: carrier %0d F %0d, %s, W %0d", t, c, finish[c], what, outstanding_ref[c]);
      end
    end
  endfunction

  task automatic step();
    background();
    #1;
    account();
    @(posedge clk);
    #1;
    check_outputs();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the case has run %0d cycles", WATCHDOG_CYCLES));
      finished = 1;
    end
    @(negedge clk);
    clear_inputs();
    arbitrate(cycle);
  endtask

  task automatic run_to(int t);
    while (cycle < t && !finished) step();
  endtask

  // Random partitions
  // Each partition keeps the message rules of the interface but credits a frame from the cycle after
  // its report (from the report cycle itself with +report_cycle_credits) and closes frames with few
  // data bytes. Frames hold at least 23 bytes, so that no carrier empties while its charge is on its
  // way. A drop of a rebuild can move the next rebuild's start by a few cycles in ways the interface
  // leaves open, so we allow it only while no other rebuild waits, and hold back other switches
  // until those cycles have passed.

  function automatic int random_cost();
    case (pick(0, 7))
      0: return 0;
      1: return 'h40;
      2: return 'h80;
      3: return 'h100;
      4: return 'h3FF;
      5: return 'h1000;
      default: return pick(1, 'h3FFF);
    endcase
  endfunction

  function automatic bit switch_allowed(int c);
    if (!pending[c] || cycle < last_report[c] + 9 || open_bytes[c] == 0 || credit[c] != 0) return 0;
    if (last_switch[c] >= 0 && last_report[c] < last_switch[c]) return 0;
    if (cycle <= quiet_until) return 0;
    for (int i = 0; i < frames[c].size(); i++) if (frames[c][i].setting != setting[c]) return 0;
    if (rebuild_waiting[c] || (rebuild_running(c, cycle) && cycle == rebuild_start[c])) return 1;
    if (rebuild_running(c, cycle) && (cycle < rebuild_start[c] + 2 || others_waiting(c))) return 0;
    return 1;
  endfunction

  function automatic bit report_allowed(int c);
    if (cycle <= last_switch[c] || open_bytes[c] == 0 || setting_switch[c]) return 0;
    if (within_reach && (cycle < last_report[c] + fill_cycles || cycle < last_switch[c] + fill_cycles)) return 0;
    if (charges[c].size() == 0) return 1;
    if (charges[c][$].start < 0 || charges[c][$].start >= cycle) return 0;
    if (cycle >= charges[c][$].report + 6) return 1;
    // An earlier second report only while no rebuild can move the multiplier's order
    for (int other = 0; other < CARRIERS; other++) if (rebuild_waiting[other]) return 0;
    return cycle > busy_until + 1;
  endfunction

  function automatic bit empty_allowed(int c);
    if (!window[c]) return 1;
    if (rebuild_waiting[c]) return 0;
    if (rebuild_running(c, cycle)) begin
      if (cycle < rebuild_start[c] + 2 || others_waiting(c)) return 0;
      if (quiet_until < rebuild_start[c] + 4) quiet_until = rebuild_start[c] + 4;
    end
    return 1;
  endfunction

  // Within the partition's reach, a frame takes 40 cycles to fill (+fill_cycles=N), is credited
  // from 4 cycles after its report, and holds at least 6 data bytes when it closes while its
  // carrier's rebuild waits or runs, unless it carries the rest of a packet behind a frame that
  // still has bytes to send. Small frames elsewhere stay, so that a carrier never holds a byte for
  // good.
  function automatic bit reach_allows(int c, int data);
    return !within_reach || !window[c] || data >= 6 || old_bytes(c) >= 10;
  endfunction

  // While a carrier's rebuild waits or runs, F as held still costs the new frame's data at the old
  // cost, so a credit at a far higher new cost can take it below zero after the frame's charge has
  // landed, where the top does not keep the deficit. The case deficit_during_rebuild covers that
  // on its own; here we hold back such a credit unless +unguarded is given.
  function automatic bit deficit_kept(int c);
    longint after;
    int bit_value;
    if (unguarded || !window[c]) return 1;
    bit_value = (frames[c].size() > 0) ? frames[c][0].setting : setting[c];
    after = held[c] - 2 * longint'(cost[c][bit_value]);
    for (int k = 0; k < charges[c].size(); k++) begin
      if (charges[c][k].land < 0 || charges[c][k].land >= cycle) after += charges[c][k].amount;
    end
    return after >= 0;
  endfunction

  task automatic random_partitions();
    // Phases: busy traffic, a trickle in which carriers run nearly empty, and storms of setting
    // switches on every carrier at once, which queue the rebuilds behind each other
    if (!settling) begin
      if (phase_left == 0) begin
        phase_kind = pick(0, 2);
        phase_left = pick(80, 300);
        for (int c = 0; c < CARRIERS; c++) begin
          drain_rate[c] = (phase_kind == 2) ? 100 : pick(30, 100);
          same_cycle_credit[c] = report_cycle_credits && chance(50);
          if (phase_kind == 2 && !pending[c]) stage_cost(c, random_cost());
        end
      end
      phase_left--;
    end

    // Words
    if (!word_held && !settling && chance(phase_kind == 0 ? 60 : phase_kind == 1 ? 5 : 25)) begin
      if (packet_words_left > 0) begin
        packet_words_left--;
        offer_later(packet_words_left == 0 ? pick(1, 4) : 4);
      end else begin
        logic [CARRIERS-1:0] mask = CARRIERS'(pick(1, (1 << CARRIERS) - 1));
        packet_words_left = pick(0, 2);
        offer_first(mask, packet_words_left == 0 ? pick(1, 4) : 4);
      end
    end
    if (!settling) begin
      for (int c = 0; c < CARRIERS; c++) begin
        room_first[c] = chance(92);
        room_word[c] = chance(95);
        if (chance(1)) skew[c] = chance(50) ? 16'hFFFF : SKEW_BITS'(pick(0, 40));
      end
    end

    for (int c = 0; c < CARRIERS; c++) begin
      bit storm = phase_kind == 2;

      if (!pending[c] && !settling && chance(storm ? 30 : 3)) stage_cost(c, random_cost());

      if (!settling && closing[c] == 0 && switch_allowed(c) && chance(storm ? 80 : 20)) begin
        if (rebuild_running(c, cycle) && cycle != rebuild_start[c]) quiet_until = cycle + 24;
        switch_setting(c);
      end

      // Early close: close_request for a few cycles, one cycle without it, then the report
      if (closing[c] == 0 && !settling && open_bytes[c] > 0 && reach_allows(c, open_bytes[c]) && !setting_switch[c]
          && chance(4)) begin
        closing[c] = pick(3, 6);
      end
      if (closing[c] > 2) begin
        close_request[c] = 1'b1;
        closing[c]--;
      end else if (closing[c] == 2) begin
        closing[c]--;
      end else if (closing[c] == 1) begin
        if (report_allowed(c) && reach_allows(c, open_bytes[c])) begin
          report(c, open_bytes[c], pick((23 - open_bytes[c] > 10) ? 23 - open_bytes[c] : 10, 48));
          closing[c] = 0;
        end
      end else if (report_allowed(c) && reach_allows(c, open_bytes[c])
                   && chance(settling ? 50 : (storm && cycle == last_switch[c] + 1) ? 80 : 3)) begin
        // In a storm the frame opened at the switch closes at once, small, and often keeps bytes
        // for the next frame, so that the carrier can empty or switch again during its rebuild
        int data = open_bytes[c];
        if (chance(storm ? 60 : 50) && open_bytes[c] >= 2 && (!within_reach || open_bytes[c] >= 12)) begin
          data = within_reach ? pick(6, open_bytes[c] - 6) : pick(1, open_bytes[c] - 1);
        end
        report(c, data, storm ? ((23 - data > 10) ? 23 - data : 10) : pick((23 - data > 10) ? 23 - data : 10, 48));
      end

      if (credit_ready(c) && (settling || chance(drain_rate[c])) && deficit_kept(c)) begin
        if (!credit_empties(c) || empty_allowed(c)) give_credit(c);
      end
    end
  endtask

  // Settling: no new word or setting, every open byte reported and every frame credited
  task automatic settle();
    bit busy;
    for (int c = 0; c < CARRIERS; c++) begin
      stop_drain(c);
      same_cycle_credit[c] = 0;
      drain_rate[c] = 100;
      closing[c] = 0;
    end
    room_first = '1;
    room_word = '1;
    skew = '{default: '1};
    random_mode = 1;
    settling = 1;
    packet_words_left = 0;
    phase_kind = 0;
    do begin
      step();
      busy = word_held || cycle <= busy_until + 1;
      for (int c = 0; c < CARRIERS; c++) begin
        if (outstanding_ref[c] != 0 || charges[c].size() != 0 || window[c] || rebuild_waiting[c]) busy = 1;
      end
    end while (busy && !finished);
    repeat (4) if (!finished) step();
    random_mode = 0;
    settling = 0;
    if (finished) return;
    for (int c = 0; c < CARRIERS; c++) begin
      if (finish[c] != 0 || outstanding[c] != 0) begin
        fail($sformatf("cycle %0d carrier %0d not empty after settling, F %0d W %0d", cycle, c, finish[c], outstanding[c]));
      end
    end
  endtask

  // Cases

  // The finish-time model's counterexample, cycle by cycle as the top sees it. One cost unit of the
  // model is 0x80 on carrier 0 and 0x40 on carrier 1, whose first setting costs 2 units.
  task automatic case_deficit_rebuild();
    carrier_active = 4'b0011;
    stage_cost(0, 'h80);
    stage_cost(1, 'h40);
    run_to(3);  offer_first(4'b0011, 1, 0);
    run_to(4);  offer_first(4'b0001, 4, 0);
    run_to(6);  offer_later(1, 0);
    run_to(8);  close_request[0] = 1'b1;
    run_to(10); report(0, 13, 10); drain(0, 11);
    run_to(11); offer_first(4'b0011, 1, 1);
    run_to(16); close_request[1] = 1'b1; switch_setting(1);
    run_to(17); close_request[1] = 1'b1;
    run_to(19); report(1, 6, 17); switch_setting(0); drain(1, 20, 2);
    run_to(22); close_request[0] = 1'b1;
    run_to(23); close_request[0] = 1'b1;
    run_to(24); report(0, 3, 20);
    expect_at(26, 0, CHECK_ZERO);
    expect_at(28, 0, CHECK_EXACT);
    expect_at(32, 0, CHECK_EXACT);
    run_to(40);
    settle();
  endtask

  task automatic case_deficit_below_zero();
    // Free multiplier: a continuation of 3 bytes closes early after its full frame has drained,
    // its header is credited from the cycle after the report, and the charge lands at r+4
    run_to(2);  offer_first(4'b0001, 4, 0);
    run_to(3);  offer_later(4, 0);
    run_to(5);  report(0, 10, 13); drain(0, 6);
    run_to(19); report(0, 3, 20);
    expect_at(20, 0, CHECK_MODEL);
    expect_at(21, 0, CHECK_ZERO);
    expect_at(22, 0, CHECK_ZERO);
    expect_at(23, 0, CHECK_EXACT);

    // Latest landing: carrier 1's rebuild starts in the report cycle r, its second job and the
    // three lower carriers' charges go first, and carrier 3's charge lands at r+8. Carrier 1
    // credits only after its rebuild, so that no rebuild job of it lands on a deficit.
    stage_cost(1, 'h100);
    run_to(40); offer_first(4'b0001, 1, 0);
    run_to(41); offer_first(4'b0010, 1, 1);
    run_to(42); offer_first(4'b0100, 1, 2);
    run_to(43); offer_first(4'b1000, 1, 3);
    run_to(53); switch_setting(1);
    run_to(54);
    for (int c = 0; c < CARRIERS; c++) report(c, 6, 17);
    drain(0, 55); drain(1, 59); drain(2, 55); drain(3, 55);
    expect_at(58, 0, CHECK_ZERO);
    expect_at(59, 0, CHECK_EXACT);
    expect_at(60, 1, CHECK_EXACT);
    expect_at(60, 2, CHECK_ZERO);
    expect_at(61, 2, CHECK_EXACT);
    expect_at(61, 3, CHECK_ZERO);
    expect_at(62, 3, CHECK_EXACT);
    run_to(70);
    settle();
  endtask

  // Carriers 0 and 1 report again while their first charges are in the multiplier. Their second
  // charges go ahead of carrier 3's, which lands at r+9.
  task automatic case_two_charges();
    run_to(2);  offer_first(4'b0001, 4, 0);
    run_to(3);  offer_first(4'b0001, 4, 0);
    run_to(4);  offer_first(4'b0010, 4, 1);
    run_to(5);  offer_first(4'b0010, 4, 1);
    run_to(6);  offer_first(4'b0100, 4, 2);
    run_to(7);  offer_first(4'b1000, 4, 3);
    run_to(8);
    for (int c = 0; c < CARRIERS; c++) begin
      report(c, 9, 14);
      drain(c, 9, (c == 2) ? 2 : 1);
    end
    run_to(10); report(0, 9, 20);
    run_to(11); report(1, 9, 20);
    run_to(12); offer_first(4'b0001, 1);
    expect_at(11, 0, CHECK_MODEL);
    expect_at(12, 0, CHECK_MODEL);
    expect_at(13, 0, CHECK_MODEL);
    expect_at(14, 0, CHECK_EXACT);
    expect_at(13, 1, CHECK_MODEL);
    expect_at(15, 1, CHECK_EXACT);
    expect_at(16, 2, CHECK_EXACT);
    expect_at(16, 3, CHECK_ZERO);
    expect_at(17, 3, CHECK_EXACT);
    run_to(40);
    settle();
  endtask

  // Carriers 0 to 2 switch just before carrier 3 so that carrier 3's rebuild waits behind three
  // rebuilds of 5 cycles each. Carrier 3 holds an older frame whose bytes are the old bytes at its
  // switch in cycle S, reports a frame in S+1 and keeps some bytes for a later frame.
  task automatic setup_three_rebuilds(int base, int costs [CARRIERS], int c3_words, int c3_frame_data,
                                      int c3_frame_overhead, int c3_credits);
    for (int c = 0; c < CARRIERS; c++) stage_cost(c, costs[c]);
    for (int c = 0; c < 3; c++) begin
      run_to(base + 1 + c);
      offer_first(CARRIERS'(1) << c, 4, c);
    end
    for (int w = 0; w < c3_words; w++) begin
      run_to(base + 4 + w);
      offer_first(4'b1000, 4, 3);
    end
    run_to(base + 8);
    report(3, c3_frame_data, c3_frame_overhead);
    drain(3, base + 9);
    run_to(base + 9 + c3_credits);
    stop_drain(3);
    run_to(base + 18); switch_setting(0);
    run_to(base + 19); switch_setting(1);
    run_to(base + 20); switch_setting(2); switch_setting(3);
  endtask

  task automatic case_second_switch();
    int base;
    int costs [CARRIERS];

    // Second switch while the first rebuild waits behind the other carriers' rebuilds
    base = 2;
    costs = '{'h40, 'hC0, 'h100, 'h100};
    setup_three_rebuilds(base, costs, 3, 9, 14, 4);
    run_to(base + 21); report(3, 9, 14); drain(3, base + 21);
    run_to(base + 25); stage_cost(3, 'h40);
    run_to(base + 30); switch_setting(3);
    run_to(base + 33); report(3, 9, 14);
    expect_at(base + 42, 3, CHECK_EXACT);
    expect_at(base + 44, 3, CHECK_MODEL);
    run_to(base + 50);
    settle();

    // Second switch in the cycle in which the first rebuild starts, which lets it land
    base = cycle + 10;
    costs = '{'h80, 'h40, 'hC0, 'h200};
    setup_three_rebuilds(base, costs, 3, 9, 14, 4);
    run_to(base + 21); report(3, 9, 14); drain(3, base + 21);
    run_to(base + 25); stage_cost(3, 'h80);
    run_to(base + 34); switch_setting(3);
    expect_at(base + 43, 3, CHECK_MODEL);
    expect_at(base + 44, 3, CHECK_MODEL);
    run_to(base + 50);
    settle();
  endtask

  task automatic case_rebuild_drop();
    int base;
    int costs [CARRIERS];

    // Carrier 3 empties while its rebuild runs
    base = 2;
    costs = '{'h40, 'hC0, 'h100, 'h180};
    setup_three_rebuilds(base, costs, 2, 9, 14, 8);
    run_to(base + 21); report(3, 9, 16); drain(3, base + 21);
    expect_at(base + 37, 3, CHECK_ZERO);
    expect_at(base + 38, 3, CHECK_ZERO);
    run_to(base + 40); offer_first(4'b1000, 2);
    run_to(base + 60);
    settle();

    // Carrier 3 switches again while its rebuild runs
    base = cycle + 10;
    costs = '{'h80, 'h40, 'hC0, 'h200};
    setup_three_rebuilds(base, costs, 3, 9, 14, 4);
    run_to(base + 21); report(3, 9, 14); drain(3, base + 21);
    run_to(base + 28); stage_cost(3, 'h60);
    run_to(base + 36); switch_setting(3);
    expect_at(base + 44, 3, CHECK_MODEL);
    run_to(base + 60);
    settle();

    // Carrier 3 empties while its rebuild still waits; F stays at zero until the rebuild is over
    base = cycle + 10;
    costs = '{'h100, 'h80, 'h40, 'hC0};
    for (int c = 0; c < CARRIERS; c++) stage_cost(c, costs[c]);
    for (int c = 0; c < 3; c++) begin
      run_to(base + 1 + c);
      offer_first(CARRIERS'(1) << c, 4, c);
    end
    run_to(base + 4); offer_first(4'b1000, 1, 3);
    run_to(base + 5); offer_first(4'b1000, 1, 3);
    run_to(base + 8); report(3, 6, 18); drain(3, base + 9);
    run_to(base + 18); switch_setting(0);
    run_to(base + 19); switch_setting(1);
    run_to(base + 20); switch_setting(2); switch_setting(3);
    run_to(base + 21); report(3, 6, 13);
    for (int t = base + 31; t <= base + 40; t++) expect_at(t, 3, CHECK_ZERO);
    run_to(base + 42); offer_first(4'b1000, 1, 3);
    run_to(base + 60);
    settle();
  endtask

  // Carrier 0's rebuild waits for its own charge, and the header and data of the frame that opened
  // at the switch are credited at the new, far higher cost while the rebuild runs. F as held then
  // falls below zero in cycle 20, with no charge on its way, and the rebuild must keep that deficit.
  task automatic case_deficit_during_rebuild();
    stage_cost(0, 'h2000);
    run_to(2);  offer_first(4'b0001, 1, 0);
    run_to(3);  offer_first(4'b0001, 1, 0);
    run_to(4);  offer_first(4'b0010, 4, 1);
    run_to(12); switch_setting(0); report(1, 9, 14); drain(1, 13);
    run_to(13); report(0, 6, 12); drain(0, 14);
    expect_at(22, 0, CHECK_EXACT);
    expect_at(23, 0, CHECK_EXACT);
    run_to(30);
    settle();
  endtask

  task automatic case_random();
    int length;
    random_mode = 1;
    length = RANDOM_CYCLES;
    run_to(length);
    settle();
    $display("coverage: %0d deficit cycles, %0d rebuild jobs landing in a deficit, %0d second reports in flight,",
             cover_deficit, cover_rebuild_in_deficit, cover_two_charges);
    $display("coverage: %0d switches while waiting, %0d in the start cycle, %0d while running, %0d drops on empty,",
             cover_replace, cover_start_switch, cover_drop_switch, cover_drop_empty);
    $display("coverage: %0d empties while waiting, %0d landings at r+8, %0d past r+8, %0d words in a switch cycle,",
             cover_empty_waiting, cover_late_landing, cover_past_bound, cover_word_at_switch);
    $display("coverage: %0d deficits outside a charge's flight", cover_unkept_deficit);
    if (finished || within_reach) return;
    if (cover_deficit == 0 || cover_two_charges == 0 || cover_replace == 0 || cover_drop_switch == 0
        || cover_drop_empty == 0) begin
      fail("random run did not reach every behaviour it is meant to mix");
    end
  endtask

  // Run

  // A case that stops stepping is caught by time as well
  initial begin
    #(2.0 * WATCHDOG_CYCLES * 7.44);
    $error("watchdog: no end after %0d cycle times", 2 * WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_carrier)) trace_carrier = -1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 12;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles)) fill_cycles = 40;
    within_reach = test == "random_reach";
    report_cycle_credits = $test$plusargs("report_cycle_credits");
    unguarded = $test$plusargs("unguarded") || test == "random_unguarded";
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;

    for (int c = 0; c < CARRIERS; c++) begin
      setting[c] = 0;
      open_bytes[c] = 0;
      last_report[c] = -100;
      last_switch[c] = -100;
      pending[c] = 0;
      close_from[c] = -1;
      close_report[c] = -1;
      cost[c][0] = 'h80;
      cost[c][1] = 'h80;
      outstanding_ref[c] = 0;
      rebuild_waiting[c] = 0;
      rebuild_request[c] = -100;
      rebuild_start[c] = -100;
      window[c] = 0;
      window_end[c] = -1;
      held[c] = 0;
      tracked_old[c] = 0;
      rebuild_dropped[c] = -1;
      deficit_noted[c] = 0;
      drain_on[c] = 0;
      same_cycle_credit[c] = 0;
      drain_rate[c] = 100;
      closing[c] = 0;
    end
    busy_until = -100;
    second_job = -100;
    phase_kind = 0;
    phase_left = 0;
    quiet_until = -100;
    word_held = 0;
    packet_carrier = 0;
    packet_words_left = 0;
    expect_carrier = -1;

    word_mask = '0;
    room_first = '1;
    room_word = '1;
    carrier_active = '1;
    skew = '{default: '1};
    pending_cost = '{default: COST_BITS'('h80)};
    clear_inputs();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 1;
    arbitrate(cycle);

    $display("case %s, seed %0d", test, seed);
    case (test)
      "deficit_rebuild":    case_deficit_rebuild();
      "deficit_below_zero": case_deficit_below_zero();
      "two_charges":        case_two_charges();
      "second_switch":      case_second_switch();
      "rebuild_drop":       case_rebuild_drop();
      "deficit_during_rebuild": case_deficit_during_rebuild();
      "random":             case_random();
      "random_reach":       case_random();
      "random_unguarded":   case_random();
      default:              fail($sformatf("no case named %s", test));
    endcase

    $display("%0d cycles, F followed the modelled job order in %0d of %0d rebuild window cycles", cycle,
             window_followed, window_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
