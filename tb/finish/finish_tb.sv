// Unit testbench of the finish-time loop sch_finish, driven as four carrier partitions
`timescale 1ns/1ps

module finish_tb;
  import holbaek_pkg::*;

  localparam int CARRIERS = NUM_CARRIERS;
  localparam int WATCHDOG_MARGIN = 16000;
  localparam int WORD_WAIT_LIMIT = 2000;
  localparam int RANDOM_CYCLES = 24000;
  // The rules after 2.1 have more cases to reach, each rarer, so their random runs are longer
  localparam int RANDOM_CYCLES_KEEP = 90000;
  localparam longint FINISH_MAX = (64'd1 << FINISH_BITS) - 1;
  localparam int CLOSE_WAIT_LIMIT = 60;
  // Share of narrow data fields in the random runs on the rules after 2.1, which need carriers with
  // room for a long packet more often to reach each grant rule
  localparam int RANDOM_NARROW_KEEP = 75;
  // Share of cycles with room in a carrier's bank and descriptor FIFO in the storms of early closes
  // on the rules after 2.1
  localparam int ROOM_FIRST_STORM_KEEP = 70;
  // Share of first words whose mask holds every carrier in the random runs on the rules after 2.1
  localparam int RANDOM_WIDE_MASK_KEEP = 80;

  // Room for a long packet, from the interface
  localparam int RESET_DATA = 1454;
  localparam int FRAME_HEADER_BYTES = 10;
  localparam int BANK_BYTES = 1024;
  localparam int LONG_PACKET_BYTES = 1585;
  localparam int EARLY_CLOSE_QUEUE = 128;

  // Early close wait limit, from the interface: L[c] is the active data field in 4-byte words plus
  // 20 counted cycles, counted in 11 bits
  localparam int WAIT_EXTRA = 20;
  localparam int WAIT_BITS = 11;

  // Selector rules of the unit: with FINISH_GRANT_RULES it grants early closes on close_granted and
  // prefers carriers with room for a long packet, as the releases after 1.x do. Release 2.1's rules
  // (FINISH_GRANT_2_1 as well) hold a carrier for every overhead charge and defer a grant only where
  // every other active carrier would be held. The rules after it (KEEP_RULES) hold a carrier only
  // for an early close granted to it, until that frame's charge lands, and keep a carrier that can
  // take the next first word by the four rules of the interface's Early close, where since a84dbc3
  // a carrier waits only while the select stage can choose it, and since 6ea96f8 for at most L[c]
  // cycles whose word at the select stage it could take.
`ifdef FINISH_GRANT_RULES
  localparam bit GRANT_RULES = 1'b1;
`ifdef FINISH_GRANT_2_1
  localparam bit KEEP_RULES = 1'b0;
`else
  localparam bit KEEP_RULES = 1'b1;
`endif
`else
  localparam bit GRANT_RULES = 1'b0;
  localparam bit KEEP_RULES = 1'b0;
`endif

  // Named checks
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_ZERO = 1;
  localparam int CHECK_MODEL = 2;
  localparam int CHECK_GRANTED = 3;
  localparam int CHECK_NOT_GRANTED = 4;
  localparam int CHECK_TAKEN = 5;

  typedef struct {
    int setting;
    int left;
    int report;
  } frame_t;

  // hold: whether the charge holds its carrier until it lands, 0 no, 1 yes, 2 either (on the rules
  // after 2.1 a charge holds when its frame's early close was granted, or when it follows such a
  // charge that may still be on its way); granted: its frame's early close was granted
  typedef struct {
    int     report;
    longint amount;
    int     start;
    int     land;
    int     hold;
    bit     granted;
  } charge_t;

  typedef struct {
    int cycle;
    int carrier;
    int kind;
  } named_t;

  logic clk = 1'b0;
  // Reset starts high and falls at once, so that registers whose gated clock does not run in reset
  // see its edge
  logic rst_n = 1'b1;
  always #3.72 clk = ~clk;

  // Unit ports

  logic                                          word_valid;
  logic                                          ingress_busy;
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
  logic [CARRIERS-1:0]                           close_granted;
  logic [CARRIERS-1:0][OUTSTANDING_BITS-1:0]     pending_data;
  logic [CARRIERS-1:0][COST_BITS-1:0]            pending_cost;
  logic [CARRIERS-1:0][SKEW_BITS-1:0]            skew;
  logic [CARRIERS-1:0]                           setting_pending;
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
`ifdef FINISH_GRANT_RULES
    .scan_en(1'b0),
    .ingress_busy(ingress_busy),
    .close_granted(close_granted),
    .pending_data(pending_data),
`ifndef FINISH_GRANT_2_1
    .setting_pending(setting_pending),
`endif
`endif
    .pending_cost(pending_cost),
    .skew(skew),
    .finish(finish),
    .outstanding(outstanding),
    .active_cost(active_cost)
  );

  // Run state

  string test;
  string plant;
  bit keep_rules;
  int narrow_share;
  int random_cycles;
  int case_offset;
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

  // Room for a long packet: data fields of the setting bits, bytes of closed frames not yet sent
  // (Q), the newest closed frame's length, and the last two rooms worked out with their cycles
  int       data_field [CARRIERS][2];
  int       queue_bytes [CARRIERS];
  int       newest_frame [CARRIERS];
  int       room_value [CARRIERS][2];
  int       room_cycle [CARRIERS][2];
  string    room_why [CARRIERS][2];
  bit       room_trace;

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
  named_t   named_now [$];

  // Early close grants and the eligibility that the next cycle's choice reads
  bit       granted [CARRIERS];
  int       close_wait [CARRIERS];
  int       charge_quiet [CARRIERS];
  bit       deficit_open [CARRIERS];
  bit       eligible_sure [CARRIERS];
  bit       eligible_maybe [CARRIERS];
  bit       long_room [CARRIERS];
  int       order_room [CARRIERS];
  string    eligible_why [CARRIERS];
  bit       long_known;
  logic [CARRIERS-1:0] last_active;
  int       active_change;

  // Wait conditions: the mask of the last data word at the select stage, which counts while no
  // data word is there, the cycles that each carrier has waited without a break up to the current
  // cycle, and how many of them count towards L[c]
  logic [CARRIERS-1:0] wait_mask_ref;
  int       wait_run [CARRIERS];
  int       wait_counted [CARRIERS];
  int       longest_wait [CARRIERS];
  int       longest_uncounted [CARRIERS];

  // Random partition behaviour
  bit       random_mode;
  bit       settling;
  int       drain_rate [CARRIERS];
  int       stage_rate [CARRIERS];
  int       switch_rate [CARRIERS];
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

  // Coverage of the selector rules
  int cover_choice_exact;
  int cover_choice_open;
  int cover_long_over_lower;
  int cover_fallback;
  int cover_tie_long;
  int cover_tie_fallback;
  int cover_refused;
  int cover_ungranted_chosen;
  int cover_grant_now;
  int cover_grant_word;
  int cover_grant_alone;
  int cover_deferred;
  int cover_grant_open;
  int cover_ingress_wait;
  int cover_all_but_one;
  int cover_room_over_lower;
  int cover_two_frames;
  int cover_rate_narrow;
  int cover_rate_wide;

  // Coverage of the rules after 2.1
  int cover_chain;
  int cover_full_chosen;
  int cover_rule [5];
  int cover_waiter_not_highest;
  int cover_pending_blocks;
  int cover_room_first_blocks;
  int cover_two_closed_free;
  int cover_two_closed_asking;
  int last_rule;
  int cover_empty_wait;
  int cover_empty_grant;
  int cover_rule_open;

  // Coverage of the wait conditions after a84dbc3: a decision that the mask, the eligibility or
  // the limit changed, and a wait while a configuration word or none is at the select stage
  int cover_wait_mask;
  int cover_wait_eligible;
  int cover_wait_limit;
  int cover_wait_kept_mask;
  int cover_wait_uncounted_tail;
  int cover_wait_uncounted_idle;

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

  // A charge lands by r+8, or later where the lower carriers' second charges go ahead of it. The
  // modelled order tells the later landing once the charge starts; until then, a charge that has
  // not started lands in a cycle after the current one's next three at the earliest.
  function automatic int landing_deadline(charge_t charge);
    if (charge.land > charge.report + 8) return charge.land;
    if (charge.start < 0 && cycle + 4 > charge.report + 8) return cycle + 4;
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

  // Room for a long packet
  // The bytes that a carrier sends at least while its bank fills at one word a cycle, from the two
  // leading bits of its cost: below 1.5 x 2^k LSBs a word where bit k-1 is clear, else below 2^(k+1)
  function automatic longint fill_sent(int base, int cost_value);
    int k = -1;
    for (int b = 0; b < 32; b++) if ((cost_value >> b) & 1) k = b;
    if (k < 0) return 64 * longint'(base);
    if (k >= 1 && ((cost_value >> (k - 1)) & 1) == 0) return (21 * longint'(base)) >> (k - 1);
    return (64 * longint'(base)) >> (k + 1);
  endfunction

  function automatic int room_of(int w, int q, int newest, int active_data, int next_data, int cost_value,
                                 output string why);
    int unsent = (w > q) ? w - q : 0;
    int d = (active_data < next_data) ? active_data : next_data;
    int base;
    int left;
    bit two = q > newest;
    longint sent;
    if (two) begin
      base = BANK_BYTES - unsent;
      left = q - newest;
    end else begin
      base = BANK_BYTES + d - unsent;
      left = q;
    end
    sent = (base > 0) ? fill_sent(base, cost_value) : 0;
    why = $sformatf("W %0d Q %0d newest %0d D %0d cost %h: %s, base %0d, left %0d, sent while filling %0d",
                    w, q, newest, d, cost_value, two ? "two frames" : "one frame or none", base, left, sent);
    if (base <= 0) return 0;
    if (q == 0 || left <= sent) return base + d;
    return base;
  endfunction

  // One carrier a cycle, from the figures that the cycle starts with
  function automatic void work_out_room(int t);
    int c = (t - 1) % CARRIERS;
    int value;
    string why;
    int cost_value = cost[c][setting[c]];
    value = room_of(outstanding_ref[c], queue_bytes[c], newest_frame[c], data_field[c][setting[c]],
                    int'(pending_data[c]), cost_value, why);
    if (queue_bytes[c] > newest_frame[c] && value > 0) cover_two_frames++;
    if (queue_bytes[c] > 0 && cost_value > 1) begin
      int k = 0;
      for (int b = 0; b < 32; b++) if ((cost_value >> b) & 1) k = b;
      if ((cost_value >> (k - 1)) & 1) cover_rate_wide++;
      else cover_rate_narrow++;
    end
    room_value[c][1] = room_value[c][0];
    room_cycle[c][1] = room_cycle[c][0];
    room_why[c][1] = room_why[c][0];
    room_value[c][0] = value;
    room_cycle[c][0] = t;
    room_why[c][0] = why;
    if (room_trace) $display("cycle %0d: carrier %0d room %0d (%s)", t, c, value, why);
  endfunction

  // The newest room of carrier c worked out by cycle t, -1 if none
  function automatic int room_by(int c, int t, output string why);
    for (int i = 0; i < 2; i++) begin
      if (room_cycle[c][i] >= 0 && room_cycle[c][i] <= t) begin
        why = room_why[c][i];
        return room_value[c][i];
      end
    end
    why = "none worked out";
    return -1;
  endfunction

  // Holds and eligibility
  // A carrier is held in cycle t by a setting switch or its rebuild, and by an early close granted
  // (a close_request on the 1.x rules) whose report has not come. Up to release 2.1 it is also held
  // by its overhead report in t and by a charge reported before t that has not landed. After 2.1 a
  // frame that closes as usual holds nothing: only the charge of a frame whose early close was
  // granted holds, from its report (the grant's own hold) until it lands, and so does a later
  // charge of the carrier reported while that one is still on its way. The interface leaves the
  // landing of a charge open from r+4 and the end of a rebuild open after S+4, so in those cycles
  // the hold may go either way: 0 not held, 1 held, 2 either.

  function automatic int held_state(int c, int t, bit granted_before);
    int state = 0;
    if (setting_switch[c] || granted_before) return 1;
    if (overhead_valid[c] && (!keep_rules || plant == "full_hold")) return 1;
    if (last_switch[c] >= 0 && t >= last_switch[c] && t <= last_switch[c] + 4) return 1;
    for (int k = 0; k < charges[c].size(); k++) begin
      int hold = keep_rules ? charges[c][k].hold : 1;
      if (plant == "full_hold") hold = 1;
      if (hold == 0 || charges[c][k].report > t) continue;
      if (charges[c][k].report == t) begin
        // The report of a granted frame is still held by its grant; a full frame's report by an
        // earlier charge that may be on its way, whose own state counts below
        if (keep_rules && (charges[c][k].granted || plant == "full_hold")) return 1;
        continue;
      end
      // The charge lands at the end of r+4 at the earliest, so on the rules after 2.1, which the
      // bench checks to the cycle, a charge that holds still holds in r+4
      if (t <= charges[c][k].report + (keep_rules ? 4 : 3) && hold == 1) return 1;
      state = 2;
    end
    if (t <= charge_quiet[c]) state = 2;
    if (rebuild_waiting[c] || window[c] || (rebuild_start[c] >= 0 && t <= rebuild_start[c] + 8)) state = 2;
    if (last_switch[c] >= 0 && t <= last_switch[c] + 8) state = 2;
    return state;
  endfunction

  // F[c] against the lowest F of the active carriers plus skew[c]: 0 above, 1 within, 2 either. A
  // negative F orders above every other and stays out of the lowest F, and a read-back of zero
  // may hide one while a charge may be on its way or a rebuild may run.
  function automatic int finish_state(int c);
    longint low_min;
    longint high_min;
    longint bound = longint'(skew[c]) << 8;
    if (deficit_open[c]) return 2;
    low_min = longint'(finish[c]);
    high_min = longint'(finish[c]);
    for (int other = 0; other < CARRIERS; other++) begin
      if (other == c || !carrier_active[other]) continue;
      if (deficit_open[other]) begin
        low_min = 0;
      end else if (longint'(finish[other]) < high_min) begin
        high_min = longint'(finish[other]);
        if (high_min < low_min) low_min = high_min;
      end
    end
    if (longint'(finish[c]) <= low_min + bound) return 1;
    if (longint'(finish[c]) > high_min + bound) return 0;
    return 2;
  endfunction

  // Eligibility and room for a long packet for the next cycle, registered from this one
  function automatic void predict_eligibility(int t);
    bit steady = t > active_change + 1;
    for (int c = 0; c < CARRIERS; c++) begin
      int held = held_state(c, t, granted[c]);
      int level = $isunknown(finish) ? 2 : finish_state(c);
      eligible_sure[c] = steady && carrier_active[c] && held == 0 && level == 1;
      eligible_maybe[c] = held != 1 && (!steady || (carrier_active[c] && level != 0));
      eligible_why[c] = $sformatf("in cycle %0d hold %0d, skew bound %0d (skew %0d, F %0d %0d %0d %0d, deficit open %b%b%b%b, active %b)",
                                  t, held, level, skew[c], finish[0], finish[1], finish[2], finish[3],
                                  deficit_open[0], deficit_open[1], deficit_open[2], deficit_open[3], carrier_active);
    end
    long_known = !$isunknown(outstanding);
  endfunction

  // Carrier x goes ahead of carrier c whatever deficits the read-back hides
  function automatic bit surely_ahead(int x, int c);
    if (deficit_open[x]) return 0;
    if (x < c) return finish[x] <= finish[c];
    return finish[x] < finish[c];
  endfunction

  function automatic bit exact_ahead(int x, int c);
    if (finish[x] != finish[c]) return finish[x] < finish[c];
    return x < c;
  endfunction

  // Carrier x has more room than carrier c in the most-room order, ties to the lower carrier
  function automatic bit room_ahead(int x, int c);
    if (order_room[x] != order_room[c]) return order_room[x] > order_room[c];
    return x < c;
  endfunction

  // The first word's choice among the eligible carriers in the mask with bank room: those with room
  // for a long packet first, by the lowest F, ties to the lower carrier. Without one, on the new
  // rules the one with the most room, and on the 1.x rules the lowest F.
  function automatic void check_rule_choice(int t);
    bit sure [CARRIERS];
    bit maybe [CARRIERS];
    bit any_sure = 0;
    bit exact = long_known && !$isunknown(finish);
    int c = -1;
    int expected = -1;
    bit expected_long;
    string long_why [CARRIERS];
    string order_why [CARRIERS];

    for (int x = 0; x < CARRIERS; x++) begin
      bit offered = word_mask[x] && room_first[x];
      sure[x] = offered && eligible_sure[x];
      maybe[x] = offered && eligible_maybe[x];
      if (sure[x]) any_sure = 1;
      if (maybe[x] != sure[x] || (sure[x] && deficit_open[x])) exact = 0;
      long_room[x] = 1;
      order_room[x] = 0;
      if (GRANT_RULES) begin
        int room = room_by(x, t - 2, long_why[x]);
        order_room[x] = room_by(x, t - 3, order_why[x]);
        long_room[x] = room >= LONG_PACKET_BYTES;
        if (maybe[x] && (room < 0 || order_room[x] < 0)) return;
      end
    end
    if (!long_known) return;

    // Expected carrier, where nothing is left open
    if (exact) begin
      for (int pass = 0; pass < 2 && expected < 0; pass++) begin
        for (int x = 0; x < CARRIERS; x++) begin
          if (!sure[x] || (pass == 0 && !long_room[x])) continue;
          if (expected < 0) expected = x;
          else if (GRANT_RULES && pass == 1 && room_ahead(x, expected)) expected = x;
          else if ((!GRANT_RULES || pass == 0) && exact_ahead(x, expected)) expected = x;
        end
        expected_long = pass == 0;
      end
    end

    if (word_accept !== 1'b1) begin
      if (any_sure) begin
        fail($sformatf("cycle %0d first word refused while carrier(s) %s of mask %b are eligible with room",
                       t, carrier_list(sure), word_mask));
      end
      if (exact) cover_refused++;
      return;
    end
    for (int x = 0; x < CARRIERS; x++) if (word_target[x]) c = x;
    if (c < 0 || !$onehot(word_target)) return;

    if (!maybe[c]) begin
      fail($sformatf("cycle %0d first word taken by carrier %0d, which is held or above its skew bound (%s)",
                     t, c, eligible_why[c]));
    end
    for (int x = 0; x < CARRIERS; x++) begin
      if (x == c || !sure[x]) continue;
      if (long_room[c] && long_room[x] && surely_ahead(x, c)) begin
        fail($sformatf("cycle %0d first word taken by carrier %0d (F %0d), carrier %0d (F %0d) is eligible with room for a long packet and goes first",
                       t, c, finish[c], x, finish[x]));
      end
      if (!long_room[c] && long_room[x]) begin
        fail($sformatf("cycle %0d first word taken by carrier %0d, which has no room for a long packet (%s), carrier %0d has (%s)",
                       t, c, long_why[c], x, long_why[x]));
      end
      if (!long_room[c] && !long_room[x] && !GRANT_RULES && surely_ahead(x, c)) begin
        fail($sformatf("cycle %0d first word taken by carrier %0d (F %0d), carrier %0d (F %0d) is eligible and goes first",
                       t, c, finish[c], x, finish[x]));
      end
      if (!long_room[c] && !long_room[x] && GRANT_RULES && room_ahead(x, c)) begin
        fail($sformatf("cycle %0d first word taken by carrier %0d with room %0d (%s), carrier %0d has more room, %0d (%s)",
                       t, c, order_room[c], order_why[c], x, order_room[x], order_why[x]));
      end
    end

    if (!exact) begin
      cover_choice_open++;
      return;
    end
    cover_choice_exact++;
    if (c != expected) begin
      fail($sformatf("cycle %0d first word taken by carrier %0d, the rules give %s", t, c,
                     (expected < 0) ? "none" : $sformatf("carrier %0d", expected)));
    end
    for (int x = 0; x < CARRIERS; x++) begin
      if (x == expected || !sure[x]) continue;
      if (expected_long && !long_room[x] && finish[x] < finish[expected]) cover_long_over_lower++;
      if (!expected_long && GRANT_RULES && finish[x] < finish[expected]) cover_room_over_lower++;
      if (expected_long && finish[x] == finish[expected] && long_room[x]) cover_tie_long++;
      if (!expected_long && !GRANT_RULES && finish[x] == finish[expected]) cover_tie_fallback++;
      if (!expected_long && GRANT_RULES && order_room[x] == order_room[expected]) cover_tie_fallback++;
    end
    if (!expected_long) cover_fallback++;
    if (GRANT_RULES && close_request[c] && !granted[c]) cover_ungranted_chosen++;
  endfunction

  function automatic string carrier_list(bit flags [CARRIERS]);
    string list = "";
    for (int x = 0; x < CARRIERS; x++) if (flags[x]) list = {list, (list == "") ? "" : ",", $sformatf("%0d", x)};
    return list;
  endfunction

  // Early close grants on release 2.1's rules. A carrier asks while its close_request is up and not yet granted. While a
  // word is at the select stage or in ingress, two or more carriers are active and none of them is
  // free (neither held nor asking), the highest active carrier that asks waits and the others are
  // granted. Otherwise every carrier that asks is granted. A grant stands until the frame's
  // overhead report. Holds that the interface leaves open make the wait open (2).
  function automatic void check_grants(int t);
    bit earlier [CARRIERS];
    bit inflow = word_valid === 1'b1 || ingress_busy === 1'b1;
    int active = 0;
    int blocked;
    int waiter = -1;
    int given = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      earlier[c] = granted[c];
      if (carrier_active[c]) active++;
      if (carrier_active[c] && close_request[c] && !earlier[c]) waiter = c;
    end
    if ($isunknown(ingress_busy)) fail($sformatf("cycle %0d ingress_busy unknown", t));

    blocked = (inflow && active >= 2) ? 1 : 0;
    for (int c = 0; c < CARRIERS && blocked != 0; c++) begin
      int held;
      if (!carrier_active[c] || (close_request[c] && !earlier[c])) continue;
      held = held_state(c, t, earlier[c]);
      if (held == 0) blocked = 0;
      else if (held == 2) blocked = 2;
    end

    for (int c = 0; c < CARRIERS; c++) begin
      int expected;
      string why;
      if ($isunknown(close_granted[c])) begin
        fail($sformatf("cycle %0d close_granted[%0d] unknown", t, c));
        continue;
      end
      if (!close_request[c]) begin
        expected = 0;
        why = "no request";
      end else if (earlier[c]) begin
        expected = 1;
        why = "granted earlier";
      end else if (c != waiter) begin
        expected = 1;
        why = "not the highest active carrier asking";
      end else if (!inflow) begin
        expected = 1;
        why = "no word at the select stage or in ingress";
      end else if (active < 2) begin
        expected = 1;
        why = "the only active carrier";
        cover_grant_alone++;
      end else if (blocked == 0) begin
        expected = 1;
        why = "another active carrier is free";
        cover_grant_word++;
      end else if (blocked == 1) begin
        expected = 0;
        why = "every other active carrier is held or asking";
        cover_deferred++;
        if (word_valid !== 1'b1) cover_ingress_wait++;
      end else begin
        expected = 2;
        cover_grant_open++;
      end
      if (expected != 2 && close_granted[c] !== 1'(expected)) begin
        fail($sformatf("cycle %0d close_granted[%0d] %b, expected %0d (%s; word %b, ingress %b, active %b, request %b)",
                       t, c, close_granted[c], expected, why, word_valid, ingress_busy, carrier_active, close_request));
      end
      if (close_granted[c] === 1'b1 && close_request[c] && !earlier[c]) begin
        granted[c] = 1;
        cover_grant_now++;
        given++;
      end
    end
    if (blocked == 1 && waiter >= 0 && given >= 2) cover_all_but_one++;
  endfunction

  // Early close grants after release 2.1 (interface, Early close). A carrier asks while its
  // close_request is up and not yet granted. It can take a first word when it is active, held by no
  // setting switch, rebuild or early close granted before (nor by the charge of that frame), its
  // bank and descriptor FIFO have room (room_first), and Q is at most the length of its newest
  // closed frame as the cycle starts, since a partition with two closed frames takes no word. Q
  // and that length come from the bench's own reports and credits. It has room for a long packet
  // by the room that the choice reads, worked out by cycle t-2, and its setting is pending on
  // setting_pending, which the bench drives from its own pending settings. Rules 1 to 4 give the
  // set whose highest carrier waits. The wait applies while a word is at the select stage or in
  // ingress, with ingress empty only while another active carrier is held or asking, and never with
  // fewer than two active carriers. Every other request is granted, and a grant stands until the
  // frame's report.

  function automatic logic [CARRIERS-1:0] two_closed_now();
    logic [CARRIERS-1:0] two;
    for (int c = 0; c < CARRIERS; c++) two[c] = queue_bytes[c] > newest_frame[c];
    return two;
  endfunction

  // In rules 2 and 4 only a carrier that the select stage can choose waits: it is eligible, as
  // registered (eligible, one resolution of the bench's prediction), and the mask of the data word
  // at the select stage holds it, or the mask of the last one while none is there. A carrier whose
  // wait has counted L[c] cycles, in a run of two or more, no longer waits (wait_over).
  function automatic logic [CARRIERS-1:0] selectable_now(logic [CARRIERS-1:0] eligible);
    logic [CARRIERS-1:0] mask = (word_valid === 1'b1) ? word_mask : wait_mask_ref;
    if (plant == "no_mask") return eligible;
    if (plant == "no_eligible") return mask;
    return eligible & mask;
  endfunction

  function automatic int wait_limit_of(int c);
    return ((data_field[c][setting[c]] % (1 << 13)) / 4 + WAIT_EXTRA) % (1 << WAIT_BITS);
  endfunction

  // A cycle counts towards the wait of the carriers that could take the word at the select stage:
  // a first word's stream mask, or a later word's carrier. Cycles without a data word count for
  // none, configuration words included.
  function automatic logic [CARRIERS-1:0] within_reach_now();
    if (plant == "count_every_cycle") return '1;
    if (word_valid !== 1'b1) return '0;
    return (word_first === 1'b1) ? word_mask : word_carrier;
  endfunction

  function automatic logic [CARRIERS-1:0] wait_over_now();
    logic [CARRIERS-1:0] over = '0;
    if (plant == "no_limit") return '0;
    for (int c = 0; c < CARRIERS; c++) over[c] = wait_run[c] >= 2 && wait_counted[c] >= wait_limit_of(c);
    return over;
  endfunction

  function automatic logic [CARRIERS-1:0] keep_wait(logic [CARRIERS-1:0] busy, logic [CARRIERS-1:0] roomy,
                                                    logic [CARRIERS-1:0] asking, logic [CARRIERS-1:0] two_closed,
                                                    bit inflow, output int rule,
                                                    input logic [CARRIERS-1:0] waitable = '1);
    logic [CARRIERS-1:0] can_first;
    logic [CARRIERS-1:0] good;
    logic [CARRIERS-1:0] steady;
    logic [CARRIERS-1:0] from;
    logic [CARRIERS-1:0] pick;
    int active;
    can_first = carrier_active & ~busy & ((plant == "no_room_first") ? '1 : room_first)
              & ~((plant == "no_two_closed") ? '0 : two_closed);
    good = can_first & ((plant == "no_roomy") ? '1 : roomy);
    steady = (plant == "no_pending") ? '1 : ~setting_pending;
    if ((good & steady & ~asking) != '0) begin
      rule = 1;
      from = '0;
    end else if (plant == "rule_order" && (can_first & steady & ~asking) != '0) begin
      rule = 3;
      from = '0;
    end else if ((good & asking & waitable) != '0) begin
      rule = 2;
      from = good & asking & waitable;
    end else if ((can_first & steady & ~asking) != '0) begin
      rule = 3;
      from = '0;
    end else begin
      rule = 4;
      from = can_first & asking & waitable;
    end
    pick = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (from[c] && (plant != "lowest_waiter" || pick == '0)) pick = CARRIERS'(1) << c;
    end
    active = 0;
    for (int c = 0; c < CARRIERS; c++) if (carrier_active[c]) active++;
    if (active < 2) return '0;
    if (!inflow && (plant == "empty_grants" || (carrier_active & (busy | asking) & ~pick) == '0)) return '0;
    return pick;
  endfunction

  function automatic void check_grants_keep(int t);
    bit earlier [CARRIERS];
    bit inflow = word_valid === 1'b1 || ingress_busy === 1'b1;
    logic [CARRIERS-1:0] asking;
    logic [CARRIERS-1:0] busy_known;
    logic [CARRIERS-1:0] roomy_known;
    logic [CARRIERS-1:0] grant_all;
    logic [CARRIERS-1:0] grant_any;
    logic [CARRIERS-1:0] first_wait;
    logic [CARRIERS-1:0] can_first;
    logic [CARRIERS-1:0] two_closed;
    logic [CARRIERS-1:0] eligible_known;
    logic [CARRIERS-1:0] wait_over;
    logic [CARRIERS-1:0] waitable_known;
    int open_bits [$];
    int first_rule;
    bit rule_same;
    logic [CARRIERS-1:0] reach;
    int active = 0;
    int given = 0;
    int highest = -1;
    string why;

    if ($isunknown(ingress_busy)) fail($sformatf("cycle %0d ingress_busy unknown", t));
    if ($isunknown(setting_pending)) fail($sformatf("cycle %0d setting_pending unknown", t));
    asking = '0;
    busy_known = '0;
    roomy_known = '0;
    eligible_known = '0;
    two_closed = two_closed_now();
    wait_over = wait_over_now();
    for (int c = 0; c < CARRIERS; c++) begin
      int held;
      int room;
      string room_why;
      earlier[c] = granted[c];
      asking[c] = close_request[c] && !earlier[c];
      if (carrier_active[c]) active++;
      if (carrier_active[c] && asking[c]) highest = c;
      held = held_state(c, t, earlier[c]);
      if (held == 1) busy_known[c] = 1'b1;
      else if (held == 2) open_bits.push_back(c);
      room = room_by(c, t - 2, room_why);
      if (room < 0) open_bits.push_back(CARRIERS + c);
      else roomy_known[c] = room >= LONG_PACKET_BYTES;
      // The registered eligibility, where the bench's prediction leaves it open and it matters:
      // for an asking carrier in the mask that counts
      if (eligible_sure[c]) eligible_known[c] = 1'b1;
      else if (eligible_maybe[c] && asking[c]) open_bits.push_back(2 * CARRIERS + c);
    end
    waitable_known = selectable_now(eligible_known) & ~wait_over;

    // Every resolution of the open holds and rooms
    grant_all = '1;
    grant_any = '0;
    first_rule = -1;
    first_wait = '0;
    rule_same = 1;
    for (int m = 0; m < (1 << open_bits.size()); m++) begin
      logic [CARRIERS-1:0] busy;
      logic [CARRIERS-1:0] roomy;
      logic [CARRIERS-1:0] eligible;
      logic [CARRIERS-1:0] wait_now;
      logic [CARRIERS-1:0] grants;
      int rule;
      busy = busy_known;
      roomy = roomy_known;
      eligible = eligible_known;
      for (int i = 0; i < open_bits.size(); i++) begin
        if (((m >> i) & 1) == 0) continue;
        if (open_bits[i] < CARRIERS) busy[open_bits[i]] = 1'b1;
        else if (open_bits[i] < 2 * CARRIERS) roomy[open_bits[i] - CARRIERS] = 1'b1;
        else eligible[open_bits[i] - 2 * CARRIERS] = 1'b1;
      end
      wait_now = keep_wait(busy, roomy, asking, two_closed, inflow, rule, selectable_now(eligible) & ~wait_over);
      grants = asking & ~wait_now;
      grant_all &= grants;
      grant_any |= grants;
      if (m == 0) begin
        first_rule = rule;
        first_wait = wait_now;
      end else if (rule != first_rule || wait_now != first_wait) begin
        rule_same = 0;
      end
    end
    why = $sformatf("rule %0d, wait %b; word %b, ingress %b, active %b, request %b, earlier grants %b, held %b (open %0d), room for a long packet %b, room_first %b, pending %b, two closed frames %b, mask %b (last %b), eligible %b, counted %0d %0d %0d %0d of %0d %0d %0d %0d",
                    first_rule, first_wait, word_valid, ingress_busy, carrier_active, close_request, asking ^ close_request,
                    busy_known, open_bits.size(), roomy_known, room_first, setting_pending, two_closed,
                    (word_valid === 1'b1) ? word_mask : wait_mask_ref, wait_mask_ref, eligible_known,
                    wait_counted[0], wait_counted[1], wait_counted[2], wait_counted[3],
                    wait_limit_of(0), wait_limit_of(1), wait_limit_of(2), wait_limit_of(3));

    for (int c = 0; c < CARRIERS; c++) begin
      int expected;
      if ($isunknown(close_granted[c])) begin
        fail($sformatf("cycle %0d close_granted[%0d] unknown", t, c));
        continue;
      end
      if (!close_request[c]) expected = 0;
      else if (earlier[c]) expected = 1;
      else if (grant_all[c] == grant_any[c]) expected = grant_any[c];
      else expected = 2;
      if (expected != 2 && close_granted[c] !== 1'(expected)) begin
        fail($sformatf("cycle %0d close_granted[%0d] %b, expected %0d (%s)", t, c, close_granted[c], expected, why));
      end
      if (close_granted[c] === 1'b1 && asking[c]) begin
        granted[c] = 1;
        cover_grant_now++;
        given++;
      end
    end

    // Waits: each one unbroken run of cycles in which a carrier asks and is not granted, with
    // never more than L[c] counted cycles. The count starts again with each run, as one carrier
    // waits at a time and the RTL restarts its one count when the waiting carrier changes. The last
    // data word's mask is registered at the end of the cycle.
    reach = within_reach_now();
    for (int c = 0; c < CARRIERS; c++) begin
      if (asking[c] && close_granted[c] === 1'b0) begin
        wait_run[c]++;
        if (reach[c]) begin
          wait_counted[c]++;
        end else if (word_valid === 1'b1) begin
          cover_wait_uncounted_tail++;
        end else begin
          cover_wait_uncounted_idle++;
        end
      end else begin
        wait_run[c] = 0;
        wait_counted[c] = 0;
      end
      if (wait_run[c] > longest_wait[c]) longest_wait[c] = wait_run[c];
      if (wait_run[c] - wait_counted[c] > longest_uncounted[c]) longest_uncounted[c] = wait_run[c] - wait_counted[c];
      if (wait_counted[c] > wait_limit_of(c) && wait_run[c] > 2) begin
        fail($sformatf("cycle %0d carrier %0d has waited %0d counted cycles for its early close grant, above L = %0d",
                       t, c, wait_counted[c], wait_limit_of(c)));
      end
    end
    if (word_valid === 1'b1) wait_mask_ref = word_mask;

    // Coverage, where every resolution gives the same rule and wait
    last_rule = rule_same ? first_rule : -1;
    if ((asking & carrier_active) == '0) return;
    if (!rule_same) begin
      cover_rule_open++;
      cover_grant_open++;
      return;
    end
    if (active < 2) begin
      if (inflow) cover_grant_alone++;
      return;
    end
    can_first = carrier_active & ~busy_known & room_first & ~two_closed;
    if (inflow) cover_rule[first_rule]++;
    if (first_rule != 1 && (can_first & roomy_known & ~asking & setting_pending) != '0) cover_pending_blocks++;
    if (first_rule != 1 && (carrier_active & ~busy_known & roomy_known & ~asking & ~setting_pending & ~room_first) != '0) begin
      cover_room_first_blocks++;
    end

    // Two closed frames that change the rule or the wait, on a free carrier or an asking one
    if (inflow && open_bits.size() == 0) begin
      int rule;
      logic [CARRIERS-1:0] wait_open;
      wait_open = keep_wait(busy_known, roomy_known, asking, '0, inflow, rule, waitable_known);
      if (rule != first_rule || wait_open != first_wait) begin
        if ((carrier_active & ~busy_known & room_first & two_closed & ~asking) != '0) cover_two_closed_free++;
        else cover_two_closed_asking++;
      end
    end
    // Decisions that the wait conditions changed: without the mask, the eligibility or the limit
    // another carrier would have waited
    if (open_bits.size() == 0) begin
      int rule;
      logic [CARRIERS-1:0] mask_now = (word_valid === 1'b1) ? word_mask : wait_mask_ref;
      if (keep_wait(busy_known, roomy_known, asking, two_closed, inflow, rule, eligible_known & ~wait_over) != first_wait) cover_wait_mask++;
      if (keep_wait(busy_known, roomy_known, asking, two_closed, inflow, rule, mask_now & ~wait_over) != first_wait) cover_wait_eligible++;
      if (keep_wait(busy_known, roomy_known, asking, two_closed, inflow, rule, selectable_now(eligible_known)) != first_wait) cover_wait_limit++;
    end
    if (first_wait != '0 && word_valid !== 1'b1) cover_wait_kept_mask++;
    if (first_wait != '0) begin
      cover_deferred++;
      if (!inflow) cover_empty_wait++;
      else if (word_valid !== 1'b1) cover_ingress_wait++;
      if (!first_wait[highest]) cover_waiter_not_highest++;
      if (given >= 2) cover_all_but_one++;
    end else if (inflow) begin
      cover_grant_word++;
    end else if (open_bits.size() == 0) begin
      int rule;
      if (keep_wait(busy_known, roomy_known, asking, two_closed, 1'b1, rule, waitable_known) != '0) cover_empty_grant++;
    end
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

  task automatic stage_data(int c, int bytes);
    pending_data[c] = OUTSTANDING_BITS'(bytes);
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

  // On the new rules a frame is exactly its data field and header long, so the overhead is what
  // the data leaves of it
  task automatic report(int c, int data, int overhead);
    if (GRANT_RULES) begin
      if (data > data_field[c][setting[c]]) data = data_field[c][setting[c]];
      overhead = data_field[c][setting[c]] + FRAME_HEADER_BYTES - data;
    end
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
    drain_from[c] = from + case_offset;
    drain_every[c] = every;
  endtask

  task automatic stop_drain(int c);
    drain_on[c] = 0;
  endtask

  task automatic expect_at(int t, int c, int kind);
    named.push_back('{t + case_offset, c, kind});
  endtask

  task automatic expect_grant(int t, int c, bit value);
    named_now.push_back('{t + case_offset, c, value ? CHECK_GRANTED : CHECK_NOT_GRANTED});
  endtask

  task automatic expect_taken(int t, int c);
    named_now.push_back('{t + case_offset, c, CHECK_TAKEN});
  endtask

  // Early close of carrier c from this cycle, kept up for hold cycles after its grant
  task automatic request_close(int c, int hold = 2);
    closing[c] = hold + 2;
    close_wait[c] = 0;
  endtask

  task automatic finish_closes();
    bit busy;
    do begin
      busy = 0;
      for (int c = 0; c < CARRIERS; c++) if (closing[c] != 0) busy = 1;
      if (busy) step();
    end while (busy && !finished);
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
    else for (int c = 0; c < CARRIERS; c++) if (closing[c] != 0) advance_close(c);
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
      // After 2.1 only a charge that holds for certain keeps its carrier out; a full frame's charge
      // does not, and a choice of its carrier on F without the charge is counted
      for (int k = 0; k < charges[c].size(); k++) begin
        if (cycle < charges[c][k].report + 1 || cycle > charges[c][k].report + 4) continue;
        if (keep_rules && charges[c][k].hold != 1) begin
          if (charges[c][k].hold == 0) cover_full_chosen++;
          continue;
        end
        fail($sformatf("cycle %0d carrier %0d chosen while its %scharge of cycle %0d is on its way",
                       cycle, c, keep_rules ? "held " : "", charges[c][k].report));
      end
      if (last_switch[c] >= 0 && cycle >= last_switch[c] + 1 && cycle <= last_switch[c] + 5) begin
        fail($sformatf("cycle %0d carrier %0d chosen during its rebuild (switch in cycle %0d)",
                       cycle, c, last_switch[c]));
      end
      if (close_from[c] >= 0 && cycle > close_from[c] && (close_report[c] < 0 || cycle <= close_report[c] + 4)) begin
        fail($sformatf("cycle %0d carrier %0d chosen after its %s of cycle %0d", cycle, c,
                       GRANT_RULES ? "close grant" : "close_request", close_from[c]));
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
    work_out_room(t);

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
      data_field[c][setting[c]] = int'(pending_data[c]);
      pending[c] = 0;
      last_switch[c] = t;
      window[c] = 1;
      window_end[c] = -1;
    end

    // Close requests, and their grants on the new rules
    if (carrier_active !== last_active) active_change = t;
    last_active = carrier_active;
    if (GRANT_RULES && keep_rules) check_grants_keep(t);
    else if (GRANT_RULES) check_grants(t);
    for (int c = 0; c < CARRIERS; c++) begin
      bit holds = GRANT_RULES ? close_request[c] && close_granted[c] === 1'b1 : close_request[c];
      if (close_report[c] >= 0 && t > close_report[c] + 4) begin
        close_from[c] = -1;
        close_report[c] = -1;
      end
      if (GRANT_RULES && holds && close_report[c] >= 0) begin
        close_from[c] = -1;
        close_report[c] = -1;
      end
      if (holds && close_from[c] < 0) close_from[c] = t;
      if (!GRANT_RULES && close_request[c]) granted[c] = 1;
      if (close_request[c] && overhead_valid[c]) stimulus_fault($sformatf("carrier %0d close_request in its report cycle", c));
    end

    // Overhead reports
    for (int c = 0; c < CARRIERS; c++) begin
      int hold;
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
      newest_frame[c] = data_field[c][overhead_setting[c]] + FRAME_HEADER_BYTES;
      queue_bytes[c] += newest_frame[c];
      open_bytes[c] -= report_data[c];
      outstanding_ref[c] += int'(overhead_bytes[c]);

      // After 2.1 the charge holds when the frame's early close was granted. A later charge holds
      // as long as the one ahead of it, since the hold lasts while a charge of the carrier is on its
      // way: for certain when that one holds for certain and cannot have landed (reported within 4
      // cycles of it), and otherwise perhaps.
      hold = 1;
      if (keep_rules) begin
        hold = granted[c] ? 1 : 0;
        if (!granted[c] && charges[c].size() > 0 && charges[c][$].hold != 0) begin
          hold = (charges[c][$].hold == 1 && t <= charges[c][$].report + 4) ? 1 : 2;
          cover_chain++;
          $display("cycle %0d: carrier %0d reports a full frame while the held charge of cycle %0d may be on its way (hold %0d)",
                   t, c, charges[c][$].report, hold);
        end
      end
      charges[c].push_back('{t, longint'(overhead_bytes[c]) * cost[c][setting[c]], -1, -1, hold, granted[c]});
      last_report[c] = t;
      if (close_from[c] >= 0 && close_report[c] < 0) close_report[c] = t;
      granted[c] = 0;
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
      queue_bytes[c] -= int'(credit[c]);
      held[c] -= longint'(credit[c]) * cost[c][frames[c][0].setting];
      if (rebuild_waiting[c] && frames[c][0].setting != setting[c]) tracked_old[c] -= int'(credit[c]);
      if (frames[c][0].left == 0) void'(frames[c].pop_front());
    end

    // The top's Q holds whole frames, so on the new rules it must match the frames the bench sent
    for (int c = 0; c < CARRIERS; c++) begin
      if (GRANT_RULES && queue_bytes[c] != old_bytes(c)) begin
        stimulus_fault($sformatf("carrier %0d frames of %0d bytes, Q %0d", c, old_bytes(c), queue_bytes[c]));
        queue_bytes[c] = old_bytes(c);
      end
    end

    // Word at the select stage
    taken_carrier = -1;
    if (word_accept === 1'b1 && word_valid !== 1'b1) fail($sformatf("cycle %0d word_accept without a word", t));
    if (word_valid === 1'b1 && word_accept === 1'b1) begin
      int c = -1;
      int bytes;
      if (word_first === 1'b1) check_rule_choice(t);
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
      if (word_first === 1'b1 && word_valid === 1'b1) check_rule_choice(t);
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
        if (!keep_rules || charges[c][0].hold != 0 || plant == "full_hold") charge_quiet[c] = t + 1;
        void'(charges[c].pop_front());
      end
    end

    // Named checks of grants and takes in this cycle
    for (int i = 0; i < named_now.size(); i++) begin
      int c = named_now[i].carrier;
      if (named_now[i].cycle != t) continue;
      case (named_now[i].kind)
        CHECK_GRANTED, CHECK_NOT_GRANTED: begin
          logic expected = named_now[i].kind == CHECK_GRANTED;
          if (close_granted[c] !== expected) begin
            fail($sformatf("cycle %0d carrier %0d named check: close_granted %b, the case needs %b", t, c,
                           close_granted[c], expected));
          end else begin
            $display("cycle %0d: carrier %0d close_granted %b", t, c, expected);
          end
        end
        default: begin
          if (taken_carrier != c) begin
            fail($sformatf("cycle %0d named check: word taken by carrier %0d, the case needs carrier %0d", t,
                           taken_carrier, c));
          end else begin
            $display("cycle %0d: word taken by carrier %0d", t, c);
          end
        end
      endcase
    end

    predict_eligibility(t);
  endfunction

  // Read-back after the cycle

  // Whether a read-back of zero may hide a negative F: the exact value less the charges that may
  // not have landed is below zero, or a rebuild may run
  function automatic bit deficit_possible(int c, longint read);
    longint unlanded = 0;
    if (read > 0 || became_zero[c]) return 0;
    if (window[c] || rebuild_waiting[c]) return 1;
    for (int k = 0; k < charges[c].size(); k++) begin
      if (charges[c][k].land < 0 || cycle < landing_deadline(charges[c][k])) begin
        unlanded += charges[c][k].amount;
      end
    end
    return exact_finish(c) - unlanded < 0;
  endfunction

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
      deficit_open[c] = deficit_possible(c, read);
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

  // The setting of a carrier is pending from the cycle after its MODCOD write, which stage_cost
  // stands for, until the switch that applies it, the switch's cycle included
  task automatic drive_setting_pending();
    for (int c = 0; c < CARRIERS; c++) setting_pending[c] = pending[c];
  endtask

  task automatic step();
    background();
    drive_setting_pending();
    #1;
    account();
    @(posedge clk);
    #1;
    check_outputs();
    cycle++;
    if (cycle > random_cycles + WATCHDOG_MARGIN) begin
      fail($sformatf("watchdog: the case has run %0d cycles", random_cycles + WATCHDOG_MARGIN));
      finished = 1;
    end
    @(negedge clk);
    clear_inputs();
    arbitrate(cycle);
  endtask

  // Case cycles count from case_offset, where a case runs after the frames were narrowed
  task automatic run_to(int t);
    while (cycle < t + case_offset && !finished) step();
  endtask

  function automatic int now();
    return cycle - case_offset;
  endfunction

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

  // Data fields: mostly narrow, so that frames drain within a few cycles as the finish-time mix
  // needs, and now and then those of short-frame ModCods, which give room for a long packet
  function automatic int random_data();
    if (chance(keep_rules ? narrow_share : 88)) return pick(13, 20);
    case (pick(0, 4))
      0: return 374;
      1: return 644;
      2: return 1184;
      3: return 1454;
      default: return 1769;
    endcase
  endfunction

  // On the new rules a frame of a short-frame ModCod closes early only while the frames ahead of it
  // have at most 64 beats to send, and otherwise only once it is full, so that Q stays within two
  // frames. Narrow frames close at any time, as on the 1.x rules.
  function automatic bit queue_allows(int c, bit early);
    if (!GRANT_RULES || settling || data_field[c][setting[c]] <= 60) return 1;
    if (!early && open_bytes[c] >= data_field[c][setting[c]]) return 1;
    return old_bytes(c) <= EARLY_CLOSE_QUEUE;
  endfunction

  // Early close: close_request for a few cycles, one cycle without it, then the report. On the new
  // rules the request stays up until it is granted, and a request that waits too long is dropped
  // as when the frame fills up and closes as usual.
  task automatic advance_close(int c);
    if (closing[c] > 2) begin
      close_request[c] = 1'b1;
      if (!GRANT_RULES || granted[c]) begin
        closing[c]--;
      end else if (++close_wait[c] > CLOSE_WAIT_LIMIT) begin
        close_request[c] = 1'b0;
        closing[c] = 1;
      end
    end else if (closing[c] == 2) begin
      closing[c]--;
    end else if (closing[c] == 1) begin
      if (report_allowed(c) && reach_allows(c, open_bytes[c])) begin
        report(c, open_bytes[c], pick((23 - open_bytes[c] > 10) ? 23 - open_bytes[c] : 10, 48));
        closing[c] = 0;
      end
    end
  endtask

  task automatic random_partitions();
    // Phases: busy traffic, a trickle in which carriers run nearly empty, storms of setting
    // switches on every carrier at once, which queue the rebuilds behind each other, and on the new
    // rules storms of early closes under busy traffic, which defer grants
    if (!settling) begin
      if (phase_left == 0) begin
        phase_kind = pick(0, GRANT_RULES ? 3 : 2);
        phase_left = pick(80, 300);
        for (int c = 0; c < CARRIERS; c++) begin
          drain_rate[c] = (phase_kind == 2) ? 100 : pick(30, 100);
          // On the rules after 2.1 a pending setting keeps a free carrier from counting in rules
          // 1 and 3, so each phase stages settings at its own rate and keeps some pending for long
          if (keep_rules) begin
            stage_rate[c] = pick(0, 2) == 0 ? 15 : 3;
            switch_rate[c] = (phase_kind == 2) ? 80 : pick(0, 3) == 0 ? 1 : 20;
          end else begin
            stage_rate[c] = 3;
            switch_rate[c] = 20;
          end
          same_cycle_credit[c] = report_cycle_credits && chance(50);
          if (phase_kind == 2 && !pending[c]) begin
            stage_cost(c, random_cost());
            if (GRANT_RULES) stage_data(c, pick(13, 20));
          end
        end
      end
      phase_left--;
    end

    // Words
    if (!word_held && !settling && chance((phase_kind == 0 || phase_kind == 3) ? 60 : phase_kind == 1 ? 5 : 25)) begin
      if (packet_words_left > 0) begin
        packet_words_left--;
        offer_later(packet_words_left == 0 ? pick(1, 4) : 4);
      end else begin
        logic [CARRIERS-1:0] mask = CARRIERS'(pick(1, (1 << CARRIERS) - 1));
        // After a84dbc3 a carrier waits only while the mask of the word at the select stage holds
        // it, so the rules after 2.1 take masks of every carrier more often, which rules 2 and 4
        // need to make a carrier wait
        if (keep_rules && chance(RANDOM_WIDE_MASK_KEEP)) mask = '1;
        packet_words_left = pick(0, 2);
        offer_first(mask, packet_words_left == 0 ? pick(1, 4) : 4);
      end
    end
    if (!settling) begin
      for (int c = 0; c < CARRIERS; c++) begin
        // In storms of early closes on the rules after 2.1 a full bank or FIFO is more common, so
        // that a free carrier without room_first keeps rules 1 and 3 from applying
        room_first[c] = chance((keep_rules && phase_kind == 3) ? ROOM_FIRST_STORM_KEEP : 92);
        room_word[c] = chance(95);
        if (chance(1)) skew[c] = chance(50) ? 16'hFFFF : SKEW_BITS'(pick(0, 40));
      end
      if (GRANT_RULES) ingress_busy = chance((phase_kind == 0 || phase_kind == 3) ? 40 : 10);

      // A short skew bound would hold a carrier with full-size frames for hundreds of cycles
      if (GRANT_RULES) begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (data_field[c][0] > 60 || data_field[c][1] > 60 || pending_data[c] > 60) skew[c] = '1;
        end
      end
    end

    for (int c = 0; c < CARRIERS; c++) begin
      bit storm = phase_kind == 2;

      if (!pending[c] && !settling && chance(storm ? 30 : stage_rate[c])) begin
        stage_cost(c, random_cost());
        if (GRANT_RULES) stage_data(c, storm ? pick(13, 20) : random_data());
      end

      if (!settling && closing[c] == 0 && switch_allowed(c) && chance(storm ? 80 : switch_rate[c])) begin
        if (rebuild_running(c, cycle) && cycle != rebuild_start[c]) quiet_until = cycle + 24;
        switch_setting(c);
      end

      // No early close starts in a storm of switches on the rules after 2.1. There a request can
      // wait for many cycles, and a carrier that asks does not switch, so early closes would thin
      // out the second switches during a waiting rebuild that the storms are for.
      if (closing[c] == 0 && !settling && open_bytes[c] > 0 && reach_allows(c, open_bytes[c]) && !setting_switch[c]
          && queue_allows(c, 1) && chance(phase_kind == 3 ? 25 : (storm && keep_rules) ? 0 : 4)) begin
        closing[c] = pick(3, 6);
        close_wait[c] = 0;
      end
      if (closing[c] != 0) begin
        advance_close(c);
      end else if (report_allowed(c) && reach_allows(c, open_bytes[c]) && queue_allows(c, 0)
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
    ingress_busy = 1'b0;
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
    base = now() + 10;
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

    // Carrier 3 empties while its rebuild runs. On the new rules the data fields of the settings
    // that the switches apply keep each frame as long as on the 1.x rules.
    base = 2;
    costs = '{'h40, 'hC0, 'h100, 'h180};
    stage_data(3, 15);
    setup_three_rebuilds(base, costs, 2, 9, 14, 8);
    run_to(base + 21); report(3, 9, 16); drain(3, base + 21);
    expect_at(base + 37, 3, CHECK_ZERO);
    expect_at(base + 38, 3, CHECK_ZERO);
    run_to(base + 40); offer_first(4'b1000, 2);
    run_to(base + 60);
    settle();

    // Carrier 3 switches again while its rebuild runs
    base = now() + 10;
    costs = '{'h80, 'h40, 'hC0, 'h200};
    stage_data(3, 13);
    setup_three_rebuilds(base, costs, 3, 9, 14, 4);
    run_to(base + 21); report(3, 9, 14); drain(3, base + 21);
    run_to(base + 28); stage_cost(3, 'h60);
    run_to(base + 36); switch_setting(3);
    expect_at(base + 44, 3, CHECK_MODEL);
    run_to(base + 60);
    settle();

    // Carrier 3 empties while its rebuild still waits; F stays at zero until the rebuild is over
    base = now() + 10;
    costs = '{'h100, 'h80, 'h40, 'hC0};
    stage_data(3, 9);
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
    stage_data(0, 8);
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

  // Cases of the new selector rules

  // A first word of 4 bytes for each carrier in turn, each of a stream masked to that carrier. After
  // a84dbc3 a carrier waits only while the mask of the last data word holds it, so with wide a
  // one-byte word of a stream masked to every carrier follows, to the carrier that the choice gives.
  task automatic open_frames(int base, bit wide = 0);
    for (int c = 0; c < CARRIERS; c++) begin
      run_to(base + c);
      offer_first(CARRIERS'(1) << c, 4, c);
    end
    if (wide) begin
      run_to(base + CARRIERS);
      offer_first('1, 1);
    end
  endtask

  // The cases of the finish-time loop and the random runs use frames of a few bytes that drain
  // within a few cycles. On the new rules a frame is as long as its setting's data field, so two
  // switches of every carrier first load a data field of 13 bytes into both setting bits, and the
  // case's cycles then count from the end of this.
  task automatic narrow_frames();
    for (int c = 0; c < CARRIERS; c++) begin
      stage_cost(c, 'h80);
      stage_data(c, 13);
    end
    open_frames(2);
    run_to(8);
    for (int c = 0; c < CARRIERS; c++) switch_setting(c);
    run_to(10);
    for (int c = 0; c < CARRIERS; c++) begin
      report(c, open_bytes[c], 0);
      drain(c, 11);
      stage_cost(c, 'h80);
    end
    open_frames(60);
    run_to(70);
    for (int c = 0; c < CARRIERS; c++) switch_setting(c);
    run_to(72);
    for (int c = 0; c < CARRIERS; c++) report(c, open_bytes[c], 0);
    settle();
    for (int c = 0; c < CARRIERS; c++) begin
      if (data_field[c][0] != 13 || data_field[c][1] != 13 || setting[c] != 0) begin
        fail($sformatf("carrier %0d data fields %0d and %0d after narrowing", c, data_field[c][0], data_field[c][1]));
      end
    end
    case_offset = cycle - 1;
    $display("cycle %0d: data fields narrowed to 13 bytes, case cycles count from here", cycle);
  endtask

  // Credits that bring Q of each carrier down to its target (-1 leaves it)
  task automatic credit_down(int target [CARRIERS]);
    bit busy;
    do begin
      busy = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        int amount;
        if (target[c] < 0 || queue_bytes[c] <= target[c]) continue;
        amount = queue_bytes[c] - target[c];
        if (amount > 2) amount = 2;
        if (amount > frames[c][0].left) amount = frames[c][0].left;
        credit[c] = 2'(amount);
        credit_setting[c] = 1'(frames[c][0].setting);
        busy = 1;
      end
      if (busy) step();
    end while (busy && !finished);
  endtask

  task automatic case_grant_in_step();
    int base;

    // All but one: four requests in step while a word for carrier 3 waits behind a full bank.
    // Carriers 0 to 2 are granted at once and carrier 3 waits, since every other active carrier
    // is then held. The word goes to carrier 3, whose request is granted once the word has gone.
    open_frames(2);
    run_to(8);  room_first[3] = 1'b0; offer_first(4'b1000, 2);
    run_to(10);
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < 3; c++) expect_grant(10, c, 1);
    for (int t = 10; t <= 12; t++) expect_grant(t, 3, 0);
    expect_taken(12, 3);
    expect_grant(13, 3, 1);
    run_to(12); room_first[3] = 1'b1;
    finish_closes();
    settle();

    // The same with ingress busy and no word at the select stage
    base = now() + 4;
    open_frames(base);
    run_to(base + 6); ingress_busy = 1'b1;
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < 3; c++) expect_grant(base + 6, c, 1);
    expect_grant(base + 6, 3, 0);
    expect_grant(base + 7, 3, 0);
    expect_grant(base + 8, 3, 1);
    run_to(base + 8); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // Requests of carriers 1 to 3 in one cycle, a word waiting for carrier 0, which stays free:
    // every request is granted at once
    base = now() + 4;
    open_frames(base);
    run_to(base + 6); room_first[0] = 1'b0; offer_first(4'b0001, 1);
    run_to(base + 8);
    for (int c = 1; c < CARRIERS; c++) begin
      request_close(c);
      expect_grant(base + 8, c, 1);
    end
    expect_taken(base + 10, 0);
    run_to(base + 10); room_first[0] = 1'b1;
    finish_closes();
    settle();

    // No word and ingress empty: four requests in step are all granted at once
    base = now() + 4;
    open_frames(base);
    run_to(base + 8);
    for (int c = 0; c < CARRIERS; c++) begin
      request_close(c);
      expect_grant(base + 8, c, 1);
    end
    finish_closes();
    settle();
  endtask

  task automatic case_grant_deferral();
    int base;

    // Every other carrier held for its own reason: carrier 0 by a grant, 1 by its overhead report
    // and then its charge, 2 by its setting switch and rebuild
    stage_cost(2, 'h100);
    open_frames(2);
    run_to(9);  request_close(0);
    expect_grant(9, 0, 1);
    run_to(11); switch_setting(2);
    run_to(12); report(1, 9, 14); room_first[3] = 1'b0; offer_first(4'b1000, 1); request_close(3);
    for (int t = 12; t <= 15; t++) expect_grant(t, 3, 0);
    expect_taken(15, 3);
    expect_grant(16, 3, 1);
    run_to(15); room_first[3] = 1'b1;
    finish_closes();
    settle();

    // Two active carriers: carrier 3 waits while carrier 0 reports and its charge is on its way,
    // and is granted at once while carrier 0 is free
    base = now() + 2;
    run_to(base); carrier_active = 4'b1001;
    run_to(base + 3); offer_first(4'b0001, 4, 0);
    run_to(base + 4); offer_first(4'b1000, 4, 3);
    run_to(base + 6); report(0, 9, 14); room_first[3] = 1'b0; offer_first(4'b1000, 1); request_close(3);
    for (int t = base + 6; t <= base + 9; t++) expect_grant(t, 3, 0);
    expect_taken(base + 9, 3);
    expect_grant(base + 10, 3, 1);
    run_to(base + 9); room_first[3] = 1'b1;
    finish_closes();
    base = now() + 12;
    run_to(base); offer_first(4'b1000, 4, 3);
    run_to(base + 2); room_first[3] = 1'b0; offer_first(4'b1000, 1); request_close(3);
    expect_grant(base + 2, 3, 1);
    run_to(base + 3); room_first[3] = 1'b1;
    finish_closes();
    run_to(now() + 16);
    if (word_held) fail($sformatf("cycle %0d the word for carrier 3 still waits after its frame closed", cycle));
    settle();

    // One active carrier: its request is granted at once with a word waiting for it
    base = now() + 2;
    run_to(base); carrier_active = 4'b0100;
    run_to(base + 3); offer_first(4'b0100, 4, 2);
    run_to(base + 5); room_first[2] = 1'b0; offer_first(4'b0100, 1); request_close(2);
    expect_grant(base + 5, 2, 1);
    run_to(base + 6); room_first[2] = 1'b1;
    finish_closes();
    run_to(now() + 16);
    if (word_held) fail($sformatf("cycle %0d the word for carrier 2 still waits after its frame closed", cycle));
    settle();
    carrier_active = '1;

    // No word waiting: carrier 3's request is granted while all others are held by grants
    base = now() + 4;
    open_frames(base);
    run_to(base + 6);
    for (int c = 0; c < 3; c++) begin
      request_close(c);
      expect_grant(base + 6, c, 1);
    end
    run_to(base + 7); request_close(3);
    expect_grant(base + 7, 3, 1);
    run_to(base + 8); offer_first(4'b1111, 1);
    finish_closes();
    settle();
  endtask

  // Cases of the grant rules after 2.1. Each runs at the reset data field of 1,454 bytes, so that
  // every carrier has room for a long packet unless the data field of its pending setting is set
  // to 100 bytes, and frames closed early are charged 1,445 bytes or more. The multiplier is free,
  // so a charge reported in r lands at the end of r+4, and a carrier that it holds can take the
  // next first word, or count as such for the rules, from r+5 (eligible from r+6).

  // The rule that decided in the cycle just run, as the grant model saw it
  function automatic void check_rule(int rule);
    if (last_rule != rule) fail($sformatf("cycle %0d grant decided by rule %0d, the case needs rule %0d", cycle - 1, last_rule, rule));
  endfunction

  task automatic expect_grants(int from, int to, int c, bit value);
    for (int t = from; t <= to; t++) expect_grant(t, c, value);
  endtask

  task automatic case_grant_in_step_keep();
    int base;

    // Four requests in step while ingress is busy, carrier 3 without room for a long packet.
    // Rule 2: the highest of the asking carriers that can take a first word and have that room,
    // carrier 2, waits, and carriers 0, 1 and 3 are granted at once. With ingress empty from
    // base+10 carrier 2 still waits, while the others are held by their grants and then by their
    // charges, reported in base+12. Carrier 0's lands at the end of base+16, which frees it for
    // rule 1, and carrier 2 is granted in base+17.
    base = now() + 4;
    stage_data(3, 100);
    open_frames(base, 1);
    run_to(base + 8); ingress_busy = 1'b1;
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < CARRIERS; c++) if (c != 2) expect_grant(base + 8, c, 1);
    expect_grants(base + 8, base + 16, 2, 0);
    expect_grant(base + 17, 2, 1);
    run_to(base + 10); ingress_busy = 1'b0;
    finish_closes();
    stage_data(3, RESET_DATA);
    settle();

    // The same with a word at the select stage for carrier 3, whose bank is full: carrier 3 can
    // take no first word, so it is granted. Before a84dbc3 carrier 2 waited; now the word's mask
    // leaves it out, so the select stage cannot choose it and it is granted as well. The word then
    // waits until carrier 3's charge, reported in base+12 and third in the multiplier, lands at the
    // end of base+18.
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 8); room_first[3] = 1'b0; offer_first(4'b1000, 2);
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < CARRIERS; c++) expect_grant(base + 8, c, 1);
    expect_taken(base + 20, -1);
    expect_taken(base + 21, 3);
    run_to(base + 9); room_first[3] = 1'b1;
    finish_closes();
    settle();

    // No word and ingress empty: four requests in step. The other carriers ask, so carrier 3
    // waits (rule 2), and then they are held, so it waits until carrier 0's charge has landed:
    // carriers that ask in step during a pause of the source are not all held when it resumes.
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 8);
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < 3; c++) expect_grant(base + 8, c, 1);
    expect_grants(base + 8, base + 16, 3, 0);
    expect_grant(base + 17, 3, 1);
    finish_closes();
    settle();

    // Requests of carriers 1 to 3 while a word waits for carrier 0, whose bank is full. Carrier 0
    // is free but can take no first word. Before a84dbc3 carrier 3 waited (rule 2); now the word's
    // mask leaves carriers 1 to 3 out, so none of them waits and all are granted at once. Once
    // carrier 0's bank has room it takes the word.
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 6); room_first[0] = 1'b0; offer_first(4'b0001, 1);
    run_to(base + 8);
    for (int c = 1; c < CARRIERS; c++) request_close(c);
    for (int c = 1; c < CARRIERS; c++) expect_grant(base + 8, c, 1);
    expect_taken(base + 10, 0);
    run_to(base + 10); room_first[0] = 1'b1;
    finish_closes();
    settle();
  endtask

  task automatic case_grant_deferral_keep();
    int base;

    // A full frame holds nothing. Carrier 0 is held by its grant and carrier 2 by its setting
    // switch, and carrier 1 reports a frame that closes as usual in the cycle in which carrier 3
    // asks with a word waiting for it behind a full bank. Carrier 1 can still take the next first
    // word, so carrier 3 is granted at once (rule 1), and its word waits for its charge.
    stage_cost(2, 'h100);
    open_frames(2);
    run_to(9);  request_close(0);
    expect_grant(9, 0, 1);
    run_to(11); switch_setting(2);
    run_to(12); report(1, 9, 14); room_first[3] = 1'b0; offer_first(4'b1000, 1); request_close(3);
    expect_grant(12, 3, 1);
    run_to(13); room_first[3] = 1'b1;
    finish_closes();
    run_to(30);
    if (word_held) fail($sformatf("cycle %0d the word for carrier 3 still waits 14 cycles after its report", cycle));
    settle();

    // Two active carriers: carrier 3 asks with a word waiting for it while carrier 0 reports a
    // full frame, and is granted at once
    base = now() + 2;
    run_to(base); carrier_active = 4'b1001;
    run_to(base + 3); offer_first(4'b0001, 4, 0);
    run_to(base + 4); offer_first(4'b1000, 4, 3);
    run_to(base + 6); report(0, 9, 14); room_first[3] = 1'b0; offer_first(4'b1000, 1); request_close(3);
    expect_grant(base + 6, 3, 1);
    run_to(base + 7); room_first[3] = 1'b1;
    finish_closes();
    run_to(now() + 16);
    if (word_held) fail($sformatf("cycle %0d the word for carrier 3 still waits after its frame closed", cycle));
    settle();

    // Two active carriers: carrier 0 is granted, and carrier 3 asks while ingress is busy. It waits
    // (rule 2) while carrier 0's grant and then its charge hold it, and is granted once the charge,
    // reported in base+5, has landed.
    base = now() + 2;
    run_to(base); offer_first(4'b0001, 4, 0);
    run_to(base + 1); offer_first(4'b1000, 4, 3);
    run_to(base + 3); request_close(0);
    expect_grant(base + 3, 0, 1);
    run_to(base + 5); ingress_busy = 1'b1; request_close(3);
    expect_grants(base + 5, base + 11, 3, 0);
    expect_grant(base + 12, 3, 1);
    run_to(base + 14); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // One active carrier: its request is granted at once with a word waiting for it
    base = now() + 2;
    run_to(base); carrier_active = 4'b0100;
    run_to(base + 3); offer_first(4'b0100, 4, 2);
    run_to(base + 5); room_first[2] = 1'b0; offer_first(4'b0100, 1); request_close(2);
    expect_grant(base + 5, 2, 1);
    run_to(base + 6); room_first[2] = 1'b1;
    finish_closes();
    run_to(now() + 16);
    if (word_held) fail($sformatf("cycle %0d the word for carrier 2 still waits after its frame closed", cycle));
    settle();

    // One active carrier with room in its bank while ingress is busy, which beside another active
    // carrier would make it wait (rule 2): granted at once
    base = now() + 2;
    run_to(base); offer_first(4'b0100, 4, 2);
    run_to(base + 2); ingress_busy = 1'b1; request_close(2);
    expect_grant(base + 2, 2, 1);
    run_to(base + 3); ingress_busy = 1'b0;
    finish_closes();
    settle();
    carrier_active = '1;

    // No word and ingress empty: carriers 0 to 2 ask in step while carrier 3 can take a first
    // word, and are granted (rule 1). Carrier 3 asks a cycle later and waits while they are held,
    // takes the word that comes meanwhile into its frame, and is granted once carrier 0's charge,
    // reported in base+10, has landed.
    base = now() + 4;
    open_frames(base);
    run_to(base + 6);
    for (int c = 0; c < 3; c++) begin
      request_close(c);
      expect_grant(base + 6, c, 1);
    end
    run_to(base + 7); request_close(3);
    expect_grants(base + 7, base + 14, 3, 0);
    expect_grant(base + 15, 3, 1);
    expect_taken(base + 8, 3);
    run_to(base + 8); offer_first(4'b1111, 1);
    finish_closes();
    settle();
  endtask

  // The four rules in turn, with pending settings, rooms and full banks
  task automatic case_grant_rules();
    int base;

    // A pending setting keeps a free carrier from rule 1: carrier 3 could take the next first word
    // but for its pending setting, so carrier 2 waits (rule 2), and is granted once carrier 0's
    // charge has landed (rule 1). Carrier 3's switch then applies the setting.
    base = now() + 4;
    stage_cost(3, 'h80);
    open_frames(base, 1);
    run_to(base + 8); ingress_busy = 1'b1;
    for (int c = 0; c < 3; c++) request_close(c);
    expect_grant(base + 8, 0, 1);
    expect_grant(base + 8, 1, 1);
    expect_grants(base + 8, base + 16, 2, 0);
    expect_grant(base + 17, 2, 1);
    run_to(base + 10); ingress_busy = 1'b0;
    run_to(base + 20); switch_setting(3);
    finish_closes();
    settle();

    // The same without the pending setting: every request is granted at once (rule 1)
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 8); ingress_busy = 1'b1;
    for (int c = 0; c < 3; c++) begin
      request_close(c);
      expect_grant(base + 8, c, 1);
    end
    run_to(base + 10); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // No carrier has room for a long packet. Carrier 3 does not ask and can take a first word, so
    // every request is granted (rule 3).
    base = now() + 4;
    for (int c = 0; c < CARRIERS; c++) stage_data(c, 100);
    open_frames(base, 1);
    run_to(base + 10); ingress_busy = 1'b1;
    for (int c = 0; c < 3; c++) begin
      request_close(c);
      expect_grant(base + 10, c, 1);
    end
    run_to(base + 12); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // Rule 4: all four ask and carrier 3's bank is full, so the highest of those that can take a
    // first word, carrier 2, waits, and carrier 3 is granted. Carrier 0 frees it once its charge
    // has landed (rule 3).
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 10); ingress_busy = 1'b1; room_first[3] = 1'b0;
    for (int c = 0; c < CARRIERS; c++) request_close(c);
    for (int c = 0; c < CARRIERS; c++) if (c != 2) expect_grant(base + 10, c, 1);
    expect_grants(base + 10, base + 18, 2, 0);
    expect_grant(base + 19, 2, 1);
    run_to(base + 12); ingress_busy = 1'b0; room_first[3] = 1'b1;
    finish_closes();
    settle();

    // Rule 4 with no carrier that can take a first word: every bank full, every request granted
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 10); ingress_busy = 1'b1; room_first = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      request_close(c);
      expect_grant(base + 10, c, 1);
    end
    run_to(base + 11); ingress_busy = 1'b0; room_first = '1;
    finish_closes();
    settle();

    // Rule 2 ahead of rule 3: only carrier 1 has room for a long packet. Carrier 3 does not ask
    // and can take a first word, but without that room, so carrier 1 waits, below the highest
    // asking carrier 2. With ingress empty it waits while carriers 0 and 2 are held, until the
    // later of their charges has landed at the end of base+19.
    base = now() + 4;
    stage_data(1, RESET_DATA);
    open_frames(base, 1);
    run_to(base + 10); ingress_busy = 1'b1;
    for (int c = 0; c < 3; c++) request_close(c);
    expect_grant(base + 10, 0, 1);
    expect_grant(base + 10, 2, 1);
    expect_grants(base + 10, base + 19, 1, 0);
    expect_grant(base + 20, 1, 1);
    run_to(base + 12); ingress_busy = 1'b0;
    finish_closes();
    for (int c = 0; c < CARRIERS; c++) stage_data(c, RESET_DATA);
    settle();

    // With ingress empty and no other carrier held or asking, a request that a word would hold is
    // granted: carrier 3 asks while carriers 0 to 2 have full banks, and waits while ingress is
    // busy (rule 2), but not once it is empty
    base = now() + 4;
    open_frames(base, 1);
    run_to(base + 10); ingress_busy = 1'b1; room_first = 4'b1000; request_close(3);
    expect_grant(base + 10, 3, 0);
    expect_grant(base + 11, 3, 1);
    run_to(base + 11); ingress_busy = 1'b0;
    run_to(base + 12); room_first = '1;
    finish_closes();
    settle();

    // Two closed frames keep a free carrier from rule 1. With carriers 2 and 3 active, carrier 3
    // holds two closed frames, 10 bytes of the older one left, and keeps room for a long packet
    // (2,478). Carrier 2 asks while ingress is busy and waits (rule 2) until credits in base+4 to
    // base+8 have brought Q down to the newest frame.
    two_closed_wait(2, 1);

    // The same without room for a long packet: rule 4 until Q is down, then rule 3
    for (int c = 2; c < CARRIERS; c++) stage_data(c, 100);
    two_closed_wait(4, 3);
    for (int c = 2; c < CARRIERS; c++) stage_data(c, RESET_DATA);
    settle();
  endtask

  // Carrier 3 closes a frame with 4 of its 9 bytes, which is credited down to its last 10 bytes,
  // and a second frame with the other 5, so that Q is 1,474 against a newest frame of 1,464.
  // Carrier 2 asks from base, with ingress busy, and is granted in the cycle after the last of the
  // older frame's credits. The grant model must decide by rule_during while it waits and by
  // rule_after once it is granted.
  task automatic two_closed_wait(int rule_during, int rule_after);
    int base;
    int target [CARRIERS];
    carrier_active = 4'b1100;
    base = now() + 2;
    // The second word is of a stream masked to both carriers, so that carrier 2 is in the last data
    // word's mask (a84dbc3); carrier 2, at the lower F and with more room, takes it
    run_to(base);     offer_first(4'b1000, 4, 3);
    run_to(base + 1); offer_first(4'b1100, 4, 2);
    run_to(base + 3); report(3, 4, 0);
    run_to(base + 4);
    target = '{-1, -1, -1, 10};
    credit_down(target);
    report(3, 5, 0);
    base = now() + 4;
    run_to(base); ingress_busy = 1'b1; request_close(2);
    drain(3, base + 4);
    expect_grants(base, base + 8, 2, 0);
    expect_grant(base + 9, 2, 1);
    run_to(base + 9); stop_drain(3);
    if (queue_bytes[3] != newest_frame[3]) begin
      fail($sformatf("cycle %0d carrier 3 Q %0d after the older frame's credits, newest frame %0d", cycle,
                     queue_bytes[3], newest_frame[3]));
    end
    check_rule(rule_during);
    run_to(base + 10); ingress_busy = 1'b0;
    check_rule(rule_after);
    finish_closes();
    settle();
    carrier_active = '1;
  endtask

  // Holds of the rules after 2.1: a frame that closes as usual holds nothing, a granted early
  // close holds until its charge lands, and a later charge reported while that one is on its way
  // holds until it has landed too.
  task automatic case_frame_hold();
    int base;

    // Carrier 0 reports a full frame in base+8 and takes first words from base+9 on
    base = now() + 4;
    open_frames(base);
    run_to(base + 8);  report(0, 9, 0);
    run_to(base + 9);  offer_first(4'b0001, 1, 0);
    run_to(base + 10); offer_first(4'b0001, 1, 0);
    run_to(base + 12); offer_first(4'b0001, 1, 0);

    // Carrier 1 is granted in base+16 and reports in base+20. Its charge lands at the end of
    // base+24, so a word waiting for it from base+17 goes in base+26.
    run_to(base + 16); request_close(1);
    expect_grant(base + 16, 1, 1);
    run_to(base + 17); offer_first(4'b0010, 1);
    expect_taken(base + 25, -1);
    expect_taken(base + 26, 1);
    finish_closes();
    run_to(base + 27);

    // Carrier 2 is granted in base+30, reports 6 of its 9 bytes in base+33 and the other 3 in a
    // full frame in base+35, while the first charge is on its way. The second charge lands at the
    // end of base+39, so a word waiting for carrier 2 from base+31 goes in base+41.
    run_to(base + 30); close_request[2] = 1'b1;
    expect_grant(base + 30, 2, 1);
    run_to(base + 31); offer_first(4'b0100, 1);
    run_to(base + 33); report(2, 6, 0);
    run_to(base + 35); report(2, 3, 0);
    expect_taken(base + 40, -1);
    expect_taken(base + 41, 2);
    run_to(base + 44);
    settle();
  endtask

  // Wait conditions after a84dbc3. In rules 2 and 4 a carrier waits only while the select stage
  // can choose it for the words that wait: it must be eligible, and the mask of the data word at
  // the select stage, or of the last one while a configuration word or none is there, must hold
  // it. Each case runs at the reset data field of 1,454 bytes, where L = 363 + 20 = 383 cycles.

  task automatic case_wait_selectable();
    int base;

    // Streams A (mask 0001) and B (mask 0010) on carriers 0 and 1, carrier 1 without room for a
    // long packet. One packet of A is in carrier 0's frame, B's words come back to back, and
    // carrier 0 asks: rule 2 would make it wait, but B's mask leaves it out, so it is granted at
    // once (before a84dbc3 it waited for as long as B sent).
    base = now() + 2;
    run_to(base); carrier_active = 4'b0011; stage_data(1, 100);
    run_to(base + 2); offer_first(4'b0001, 4, 0);
    run_to(base + 3); offer_first(4'b0010, 4, 1);
    expect_grant(base + 16, 0, 1);
    for (int t = base + 14; t <= base + 24; t++) begin
      run_to(t); offer_first(4'b0010, 1, 1);
      ingress_busy = 1'b1;
      if (t == base + 16) request_close(0);
    end
    run_to(base + 25); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // A word of A at the select stage: carrier 0 waits (rule 2), and keeps waiting while no word or
    // a configuration word is there (word_mask then shows the configuration word's stream, B), as
    // the last data word was A's. A word of B then ends the wait at once.
    base = now() + 2;
    run_to(base + 2); offer_first(4'b0001, 4, 0);
    run_to(base + 3); offer_first(4'b0010, 4, 1);
    run_to(base + 14); offer_first(4'b0001, 1, 0); ingress_busy = 1'b1; request_close(0);
    expect_grants(base + 14, base + 17, 0, 0);
    run_to(base + 15); word_mask = 4'b0010;
    run_to(base + 18); offer_first(4'b0010, 1, 1);
    expect_grant(base + 18, 0, 1);
    run_to(base + 19); ingress_busy = 1'b0;
    finish_closes();
    settle();

    // Every stream on carriers 0 and 1. Carrier 0 is above its skew bound (skew 0, F of 18 bytes
    // against carrier 1's 9): not eligible, so it takes no packet and does not wait; it is granted
    // at once (before a84dbc3 it waited while the source sent).
    base = now() + 2;
    run_to(base + 2); offer_first(4'b0001, 4, 0);
    run_to(base + 3); offer_first(4'b0001, 4, 0);
    run_to(base + 4); offer_first(4'b0010, 4, 1);
    run_to(base + 6); skew[0] = '0;
    run_to(base + 14); offer_first(4'b0011, 1, 1); ingress_busy = 1'b1;
    run_to(base + 15); request_close(0);
    expect_grant(base + 15, 0, 1);
    run_to(base + 16); ingress_busy = 1'b0;
    finish_closes();
    skew[0] = '1;
    settle();

    // Within its skew bound carrier 0 waits; once it leaves the bound (skew 0 from base+17) it is
    // granted in the cycle after, as eligibility is registered. Carrier 0 has room for a long
    // packet and carrier 1 not, so the word of both carriers' stream goes to carrier 0.
    base = now() + 2;
    run_to(base + 2); offer_first(4'b0001, 4, 0);
    run_to(base + 3); offer_first(4'b0001, 4, 0);
    run_to(base + 4); offer_first(4'b0010, 4, 1);
    run_to(base + 14); offer_first(4'b0011, 1, 0); ingress_busy = 1'b1;
    run_to(base + 15); request_close(0);
    expect_grants(base + 15, base + 17, 0, 0);
    expect_grant(base + 18, 0, 1);
    run_to(base + 17); skew[0] = '0;
    run_to(base + 19); ingress_busy = 1'b0;
    finish_closes();
    skew[0] = '1;
    settle();
    stage_data(1, RESET_DATA);
    carrier_active = '1;
    settle();
  endtask

  // One cycle of a wait in case wait_limit: the word at the select stage and the carriers that
  // could take a first word. A word of kind WORD_NONE leaves word_valid low, as a configuration
  // word or an idle source does, with mask on the port all the same.
  localparam int WORD_NONE = 0;
  localparam int WORD_FIRST = 1;
  localparam int WORD_LATER = 2;

  typedef struct {
    int kind;
    logic [CARRIERS-1:0] mask;
    int carrier;
    logic [CARRIERS-1:0] room;
  } wait_cycle_t;

  function automatic void add_cycles(ref wait_cycle_t plan [$], input int kind, logic [CARRIERS-1:0] mask,
                                     int carrier, logic [CARRIERS-1:0] room, int count);
    for (int i = 0; i < count; i++) plan.push_back('{kind, mask, carrier, room});
  endfunction

  // Carrier c asks from cycle start, and from cycle from the plan gives a cycle each. We count the
  // cycles whose word carrier c could take (a first word whose mask holds it, or a later word of a
  // packet on it) and expect the grant in the cycle after the L-th, and none before. The plan's
  // cycles run up to that grant, which the caller drives. Its request is held up past the random
  // partitions' own limit on a wait.
  task automatic run_wait(int c, int start, int from, wait_cycle_t plan [$], int limit, output int grant);
    int counted = 0;
    grant = -1;
    for (int i = 0; i < plan.size() && grant < 0; i++) begin
      if (plan[i].kind == WORD_FIRST ? plan[i].mask[c] : plan[i].kind == WORD_LATER && plan[i].carrier == c) counted++;
      if (counted == limit) grant = from + i + 1;
    end
    if (grant < 0) begin
      fail($sformatf("wait plan of carrier %0d counts %0d cycles, short of L = %0d", c, counted, limit));
      return;
    end
    expect_grants(start, grant - 1, c, 0);
    expect_grant(grant, c, 1);
    for (int t = from; t < grant; t++) begin
      wait_cycle_t step_plan = plan[t - from];
      run_to(t);
      close_request[c] = 1'b1;
      ingress_busy = 1'b1;
      room_first = step_plan.room;
      word_mask = step_plan.mask;
      case (step_plan.kind)
        WORD_FIRST: offer_first(step_plan.mask, 1, step_plan.carrier);
        WORD_LATER: offer_later(1, step_plan.carrier);
        default: ;
      endcase
    end
  endtask

  // The wait limit: a carrier that the select stage can choose waits until L[c] cycles whose word it
  // could take have passed, and is granted in the next, at the reset data field (383) and at
  // ModCod 1's 374 bytes (113). The tail of another carrier's packet and cycles without a data
  // word do not count, even where they outlast L. A second carrier that asks in the cycle of that
  // grant waits a full L of its own, as the count restarts.
  task automatic case_wait_limit();
    int base;
    int limit;
    int grant;
    int second_grant;
    wait_cycle_t plan [$];

    // Carrier 2 waits (rule 2), carriers 0, 1 and 3 with full banks. A packet of stream 0101 went
    // to carrier 0 just before, and 400 one-byte later words of it pass the select stage, then 30
    // cycles without a data word (the port's mask shows a configuration word's stream, 0010). None
    // of these count, though they outlast L. Then a first word of stream 0101 and later words of its
    // packet go to carrier 2, one cycle in two, with idle cycles between that do not count.
    base = now() + 2;
    open_frames(base, 1);
    run_to(base + 9); room_first = 4'b0001; offer_first(4'b0101, 1, 0);
    limit = RESET_DATA / 4 + WAIT_EXTRA;
    plan = {};
    add_cycles(plan, WORD_LATER, 4'b0101, 0, 4'b0100, 400);
    add_cycles(plan, WORD_NONE, 4'b0010, -1, 4'b0100, 30);
    add_cycles(plan, WORD_FIRST, 4'b0101, 2, 4'b0100, 1);
    for (int k = 1; k < limit; k++) begin
      add_cycles(plan, WORD_NONE, 4'b0010, -1, 4'b0100, 1);
      add_cycles(plan, WORD_LATER, 4'b0101, 2, 4'b0100, 1);
    end
    run_wait(2, base + 10, base + 10, plan, limit, grant);
    if (grant < 0) return;

    // In the cycle of that grant carrier 0 asks with room, and waits for 383 counted cycles of its
    // own. The word in that cycle and the next 8 are later words of carrier 2's packet, which do not
    // count for carrier 0; a count that went on from carrier 2's, or restarted at one, would end the
    // wait early. Carrier 2 has room in the grant cycle only, so that its limit alone grants it, and
    // no room afterwards, so that it does not become free when its charge lands.
    run_to(grant);
    close_request[2] = 1'b1;
    close_request[0] = 1'b1;
    ingress_busy = 1'b1;
    room_first = 4'b0101;
    word_mask = 4'b0101;
    offer_later(1, 2);
    request_close(2);
    plan = {};
    add_cycles(plan, WORD_LATER, 4'b0101, 2, 4'b0001, 8);
    add_cycles(plan, WORD_NONE, 4'b0101, -1, 4'b0001, 5);
    add_cycles(plan, WORD_FIRST, 4'b0101, 0, 4'b0001, 1);
    add_cycles(plan, WORD_LATER, 4'b0101, 0, 4'b0001, limit - 1);
    run_wait(0, grant, grant + 1, plan, limit, second_grant);
    if (second_grant < 0) return;
    run_to(second_grant);
    close_request[0] = 1'b1;
    ingress_busy = 1'b1;
    room_first = 4'b0001;
    request_close(0);
    run_to(second_grant + 1); ingress_busy = 1'b0; room_first = '1;
    finish_closes();
    settle();

    // Carrier 2 at ModCod 1's data field of 374 bytes: L = 93 + 20 = 113, with a word that counts in
    // every cycle, so that the grant comes 113 cycles after the request
    base = now() + 2;
    stage_cost(2, 'h80); stage_data(2, 374);
    run_to(base); offer_first(4'b0100, 4, 2);
    run_to(base + 8); switch_setting(2);
    run_to(base + 10); report(2, open_bytes[2], 0); drain(2, base + 11);
    settle();
    if (data_field[2][setting[2]] != 374) fail($sformatf("carrier 2 data field %0d, not 374", data_field[2][setting[2]]));
    base = now() + 2;
    open_frames(base, 1);
    limit = 374 / 4 + WAIT_EXTRA;
    plan = {};
    add_cycles(plan, WORD_FIRST, 4'b0100, 2, 4'b0100, 1);
    add_cycles(plan, WORD_LATER, 4'b0100, 2, 4'b0100, limit - 1);
    run_wait(2, base + 10, base + 10, plan, limit, grant);
    if (grant < 0) return;
    if (grant != base + 10 + limit) fail($sformatf("wait plan grants carrier 2 in cycle %0d, not %0d", grant, base + 10 + limit));
    run_to(grant);
    close_request[2] = 1'b1;
    ingress_busy = 1'b1;
    room_first = 4'b0100;
    request_close(2);
    run_to(grant + 1); ingress_busy = 1'b0; room_first = '1;
    finish_closes();
    settle();
  endtask

  // Room for a long packet, at the reset data field of 1,454 bytes and cost 0x80. The data field of
  // the pending setting sets D, and each word comes at least 10 cycles after the figures settle.
  task automatic case_room_choice();
    int target [CARRIERS];
    int base;
    room_trace = 1;

    // Open frames of 9, 9, 6 and 0 bytes, so F of carrier 2 is below those of 0 and 1
    run_to(2);  offer_first(4'b0001, 4, 0);
    run_to(3);  offer_first(4'b0010, 4, 1);
    run_to(4);  offer_first(4'b0100, 1, 2);

    // Only carrier 1 has room for a long packet (3,923), and goes ahead of carrier 2's lower F
    run_to(6);  stage_data(0, 100); stage_data(1, 1454); stage_data(2, 100); stage_data(3, 100);
    run_to(16); offer_first(4'b0111, 1, 1);

    // No room for a long packet: the most room, carrier 0's 1,255 over carrier 2's 1,218 and lower F
    run_to(18); stage_data(0, 120);
    run_to(28); offer_first(4'b0101, 1, 0);

    // Rooms of 1,209 and 1,212 in one 32-byte step: the most room at full precision, carrier 2
    run_to(30); stage_data(0, 100); stage_data(2, 97);
    run_to(40); offer_first(4'b0101, 1, 2);

    // Equal rooms of 1,224: the lower carrier, 2, over carrier 3's lower F
    run_to(42); stage_data(2, 106); stage_data(3, 100);
    run_to(52); offer_first(4'b1100, 1, 2);

    // Room for a long packet on 0 and 1 at equal F: the lower carrier
    run_to(54); stage_data(0, 1454);
    run_to(64); offer_first(4'b0011, 1, 0);

    // Carrier 0 closes a frame (1,464 bytes) at cost 0x80 and carrier 1 one at cost 0xC0, with D of
    // 374, and carrier 3 keeps a room of 1,524 without room for a long packet. Each frame is
    // credited down to the bytes that its carrier sends while the bank fills from a base of 1,398:
    // 21 x 1,398 / 64 = 458 at 0x80 (bit 6 clear) and 64 x 1,398 / 256 = 349 at 0xC0.
    run_to(66); report(0, open_bytes[0], 0); stage_cost(1, 'hC0); stage_data(0, 374); stage_data(3, 250);
    run_to(67); switch_setting(1);
    run_to(74); report(1, open_bytes[1], 0); stage_data(1, 374);
    run_to(75);
    target = '{458, 349, -1, -1};
    credit_down(target);
    base = now() + 10;

    // Bytes left equal to the bound: room 1,772 for a long packet. One word later the base is
    // 1,392, the bound 456 or 348, and the base alone is less room than carrier 3's.
    run_to(base);      offer_first(4'b1001, 1, 0);
    run_to(base + 10); offer_first(4'b1001, 1, 3);
    run_to(base + 20); offer_first(4'b1010, 1, 1);
    run_to(base + 30); offer_first(4'b1010, 1, 3);

    // Two closed frames on carrier 2: the base is 1,024 less U, and the bytes left in the frame
    // being sent are Q less the newest frame. At 336 left, 21 x 1,024 / 64, the room is 2,478;
    // one word later the bound is 334 and the room is the base, 1,018, below carrier 3's 1,512.
    run_to(base + 32); stage_data(2, 1454); report(2, open_bytes[2], 0);
    run_to(base + 40); offer_first(4'b0100, 4, 2);
    run_to(base + 42); report(2, open_bytes[2], 0);
    run_to(base + 43);
    target = '{-1, -1, 1800, -1};
    credit_down(target);
    base = now() + 10;
    run_to(base);      offer_first(4'b1100, 1, 2);
    run_to(base + 10); offer_first(4'b1100, 1, 3);
    run_to(base + 20);
    room_trace = 0;
    settle();
  endtask

  task automatic case_random();
    int length;
    string missing;
    random_mode = 1;
    length = random_cycles;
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
    missing = "";
    if (cover_deficit == 0) missing = {missing, " deficit"};
    if (cover_two_charges == 0) missing = {missing, " two-charges"};
    if (cover_replace == 0) missing = {missing, " switch-while-waiting"};
    if (cover_drop_switch == 0) missing = {missing, " switch-while-running"};
    if (cover_drop_empty == 0) missing = {missing, " drop-on-empty"};
    if (missing != "") fail({"random run did not reach every behaviour it is meant to mix:", missing});
    // On the new rules room for a long packet needs a short-frame data field, which the random
    // partitions give now and then, so a tie may fall in either branch
    if (cover_choice_exact == 0 || (GRANT_RULES ? cover_tie_long + cover_tie_fallback : cover_tie_long) == 0) begin
      fail("random run did not reach a choice with one carrier to take and a tie");
    end
    missing = "";
    if (GRANT_RULES) begin
      if (cover_long_over_lower == 0) missing = {missing, " long-over-lower-F"};
      if (cover_fallback == 0) missing = {missing, " fallback"};
      if (cover_room_over_lower == 0) missing = {missing, " room-over-lower-F"};
      if (cover_deferred == 0) missing = {missing, " deferred"};
      if (cover_ingress_wait == 0) missing = {missing, " ingress-wait"};
      if (cover_grant_word == 0) missing = {missing, " grant-with-word"};
    end
    if (missing != "") fail({"random run did not reach every case of the selector rules:", missing});
    missing = "";
    if (keep_rules) begin
      for (int r = 1; r <= 4; r++) if (cover_rule[r] == 0) missing = {missing, $sformatf(" rule-%0d", r)};
      if (cover_waiter_not_highest == 0) missing = {missing, " waiter-not-highest"};
      if (cover_empty_wait == 0) missing = {missing, " wait-with-ingress-empty"};
      if (cover_empty_grant == 0) missing = {missing, " grant-with-ingress-empty"};
      if (cover_pending_blocks == 0) missing = {missing, " pending-blocks-rule-1"};
      if (cover_room_first_blocks == 0) missing = {missing, " room-first-blocks-rule-1"};
      if (cover_two_closed_free == 0) missing = {missing, " two-closed-frames-keep-a-free-carrier"};
      if (cover_two_closed_asking == 0) missing = {missing, " two-closed-frames-keep-an-asking-carrier"};
      if (cover_full_chosen == 0) missing = {missing, " chosen-during-full-frame-charge"};
      if (cover_chain == 0) missing = {missing, " charge-behind-held-charge"};
      if (cover_wait_mask == 0) missing = {missing, " wait-changed-by-the-mask"};
      if (cover_wait_eligible == 0) missing = {missing, " wait-changed-by-eligibility"};
      if (cover_wait_kept_mask == 0) missing = {missing, " wait-on-the-last-data-words-mask"};
      if (cover_wait_uncounted_tail == 0) missing = {missing, " uncounted-wait-cycle-with-another-carriers-word"};
      if (cover_wait_uncounted_idle == 0) missing = {missing, " uncounted-wait-cycle-without-a-data-word"};
    end
    if (missing != "") fail({"random run did not reach every case of the grant rules after 2.1:", missing});
  endtask

  // Run

  // A case that stops stepping is caught by time as well
  initial begin
    int limit;
    if (!$value$plusargs("random_cycles=%d", limit)) limit = KEEP_RULES ? RANDOM_CYCLES_KEEP : RANDOM_CYCLES;
    limit = 2 * (limit + WATCHDOG_MARGIN);
    #(limit * 7.44);
    $error("watchdog: no end after %0d cycle times", limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    // +plant=NAME puts a known fault into the bench's own model of the rules after 2.1, so that a
    // run shows the checks catching it (make finish-bench-planted)
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    keep_rules = KEEP_RULES && plant != "old_rules";
    if (!$value$plusargs("narrow=%d", narrow_share)) narrow_share = RANDOM_NARROW_KEEP;
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = keep_rules ? RANDOM_CYCLES_KEEP : RANDOM_CYCLES;
    if (plant != "") $display("planted fault in the bench's model: %s", plant);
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
      stage_rate[c] = 3;
      switch_rate[c] = 20;
      closing[c] = 0;
      granted[c] = 0;
      close_wait[c] = 0;
      charge_quiet[c] = -100;
      deficit_open[c] = 0;
      eligible_sure[c] = 0;
      eligible_maybe[c] = 1;
      long_room[c] = 1;
      order_room[c] = 0;
      data_field[c][0] = RESET_DATA;
      data_field[c][1] = RESET_DATA;
      queue_bytes[c] = 0;
      newest_frame[c] = 0;
      wait_run[c] = 0;
      wait_counted[c] = 0;
      longest_wait[c] = 0;
      longest_uncounted[c] = 0;
      for (int i = 0; i < 2; i++) begin
        room_value[c][i] = -1;
        room_cycle[c][i] = -1;
        room_why[c][i] = "";
      end
    end
    case_offset = 0;
    room_trace = $test$plusargs("room_trace");
    long_known = 0;
    active_change = -100;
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
    wait_mask_ref = '0;
    room_first = '1;
    room_word = '1;
    carrier_active = '1;
    last_active = '1;
    ingress_busy = 1'b0;
    pending_data = '{default: OUTSTANDING_BITS'(RESET_DATA)};
    setting_pending = '0;
    skew = '{default: '1};
    pending_cost = '{default: COST_BITS'('h80)};
    clear_inputs();
    #1 rst_n = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 1;
    arbitrate(cycle);

    $display("case %s, seed %0d", test, seed);
    if (GRANT_RULES && test != "grant_in_step" && test != "grant_deferral" && test != "room_choice"
        && test != "grant_rules" && test != "frame_hold" && test != "wait_selectable" && test != "wait_limit") narrow_frames();
    case (test)
      "deficit_rebuild":    case_deficit_rebuild();
      "deficit_below_zero": case_deficit_below_zero();
      "two_charges":        case_two_charges();
      "second_switch":      case_second_switch();
      "rebuild_drop":       case_rebuild_drop();
      "deficit_during_rebuild": case_deficit_during_rebuild();
      "grant_in_step":      if (keep_rules) case_grant_in_step_keep(); else if (GRANT_RULES) case_grant_in_step();
                            else fail("grant_in_step needs the new selector rules");
      "grant_deferral":     if (keep_rules) case_grant_deferral_keep(); else if (GRANT_RULES) case_grant_deferral();
                            else fail("grant_deferral needs the new selector rules");
      "grant_rules":        if (keep_rules) case_grant_rules(); else fail("grant_rules needs the grant rules after 2.1");
      "frame_hold":         if (keep_rules) case_frame_hold(); else fail("frame_hold needs the grant rules after 2.1");
      "wait_selectable":    if (keep_rules) case_wait_selectable(); else fail("wait_selectable needs the grant rules after 2.1");
      "wait_limit":         if (keep_rules) case_wait_limit(); else fail("wait_limit needs the grant rules after 2.1");
      "room_choice":        if (GRANT_RULES) case_room_choice(); else fail("room_choice needs the new selector rules");
      "random":             case_random();
      "random_reach":       case_random();
      "random_unguarded":   case_random();
      default:              fail($sformatf("no case named %s", test));
    endcase

    $display("%0d cycles, F followed the modelled job order in %0d of %0d rebuild window cycles", cycle,
             window_followed, window_cycles);
    $display("choice: %0d first words with one carrier to take, %0d open, %0d refused, %0d long over a lower F,",
             cover_choice_exact, cover_choice_open, cover_refused, cover_long_over_lower);
    $display("choice: %0d without room for a long packet, %0d ties with room, %0d ties without, %0d to an ungranted request",
             cover_fallback, cover_tie_long, cover_tie_fallback, cover_ungranted_chosen);
    if (GRANT_RULES) begin
      $display("grants: %0d in all, %0d with a word waiting and a free carrier, %0d alone, %0d deferred, %0d all-but-one, %0d open",
               cover_grant_now, cover_grant_word, cover_grant_alone, cover_deferred, cover_all_but_one, cover_grant_open);
      $display("grants: %0d waits with ingress busy and no word; rooms: %0d two-frame, %0d rate bound at bit k-1 clear, %0d set, %0d most room over a lower F",
               cover_ingress_wait, cover_two_frames, cover_rate_narrow, cover_rate_wide, cover_room_over_lower);
    end
    if (keep_rules) begin
      $display("rules: decided by rule 1 %0d, 2 %0d, 3 %0d, 4 %0d times, %0d open; %0d waits of a carrier below the highest asking, %0d with ingress empty, %0d grants with ingress empty that a word would have held",
               cover_rule[1], cover_rule[2], cover_rule[3], cover_rule[4], cover_rule_open, cover_waiter_not_highest,
               cover_empty_wait, cover_empty_grant);
      $display("rules: %0d where a pending setting and %0d where room_first kept a free carrier from rule 1; %0d choices during a full frame's charge, %0d charges behind a held one",
               cover_pending_blocks, cover_room_first_blocks, cover_full_chosen, cover_chain);
      $display("rules: %0d decisions that two closed frames changed on a free carrier, %0d on asking carriers only",
               cover_two_closed_free, cover_two_closed_asking);
      $display("waits: %0d decisions changed by the mask, %0d by eligibility, %0d by the limit, %0d waits on the last data word's mask; longest waits %0d %0d %0d %0d",
               cover_wait_mask, cover_wait_eligible, cover_wait_limit, cover_wait_kept_mask,
               longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3]);
      $display("waits: %0d uncounted cycles with another carrier's later word, %0d without a data word; most uncounted in one wait %0d %0d %0d %0d",
               cover_wait_uncounted_tail, cover_wait_uncounted_idle,
               longest_uncounted[0], longest_uncounted[1], longest_uncounted[2], longest_uncounted[3]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
