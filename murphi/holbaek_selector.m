-- Holbaek-SCH carrier selector, cycle by cycle, against two carrier partitions

const
  STREAMS : 2;
  CARRIERS : 2;
  PACKETS : 3;
  WRITES : 2;

  PACKET_HEADER : 5;
  FRAME_HEADER : 10;
  DATA_FIELD : 13;
  MIN_START : 6;
  CLOSE_THRESHOLD : 4;
  MULTIPLIER_STAGES : 4;
  REBUILD_STAGES : 3;
  SWITCH_HOLD : 8;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH : 4;
  SKEW : 12;

  MAX_BYTES : 127;
  MAX_FINISH : 255;
  MAX_DELTA : 127;

  -- 1 carries F below zero while a charge is in the multiplier, 0 saturates it at zero
  SIGNED_FINISH : 1;

  -- 1 releases the overhead hold one cycle before the charge lands
  EARLY_RELEASE : 0;

  -- Proposed correction to the interface: 1 applies, 0 keeps the text as written
  FIX_SWITCH_COST : 1;

  -- Early close: 0 holds a carrier from its close_request (1.x), 1 grants early closes as release
  -- 2.1 does, 2 grants them by the rules after 2.1 (a full frame holds nothing, a granted early close
  -- holds until its frame's charge lands, and the four rules of the interface's Early close)
  EARLY_GRANT : 0;

  -- Injected fault of the grants: 1 leaves the grant out of the hold, 2 leaves the charge of a
  -- granted early close out of it, 3 counts a carrier with two closed frames as one that can take
  -- a first word, 4 lets a carrier wait that the mask of the words that wait leaves out, 5 one
  -- that is not eligible, 6 drops the wait limit, 7 counts every cycle of a wait towards it (as
  -- a84dbc3 did), 8 counts every data word, the other carrier's later words included (2 to 8 with
  -- EARLY_GRANT = 2)
  GRANT_FAULT : 0;

  -- Wait limit L of an early close after 2.1, in counted cycles: since 6ea96f8 a cycle counts only
  -- when its word at the select stage is one the waiting carrier could take. The block's L is the
  -- data field in words plus 20, 23 at the model's 13 bytes. The model takes L = 2: with two
  -- packets few words count, and at L = 3 no wait ends by its limit. It leaves out waits of 3 to 23
  -- counted cycles that the block's L allows and the model's cuts short.
  WAIT_LIMIT : 2;

type
  stream_t : 0..STREAMS-1;
  carrier_t : 0..CARRIERS-1;
  bit_t : 0..1;
  cost_t : 1..2;
  word_bytes_t : 1..4;
  bytes_t : 0..MAX_BYTES;
  finish_t : -MAX_DELTA..MAX_FINISH;
  order_t : 0..2*MAX_FINISH+1;
  delta_t : -MAX_DELTA..MAX_DELTA;
  stage_t : 1..MULTIPLIER_STAGES;
  rebuild_count_t : 0..REBUILD_STAGES;
  queue_count_t : 0..QUEUE_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;

  word_t : record
    bytes : word_bytes_t;
    sop : boolean;
    eop : boolean;
  end;

  slot_t : record
    valid : boolean;
    word : word_t;
  end;

  frame_t : record
    valid : boolean;
    bytes : bytes_t;
    bit : bit_t;
  end;

  product_t : record
    valid : boolean;
    carrier : carrier_t;
    value : finish_t;
  end;

  top_t : record
    finish : finish_t;
    outstanding : bytes_t;
    cost : array [bit_t] of cost_t;
    bit : bit_t;
    eligible : boolean;
    report_valid : boolean;
    report : bytes_t;
    report_bit : bit_t;
    rebuild : rebuild_count_t;
    product : finish_t;
    delta : delta_t;
    pending_valid : boolean;
    pending_cost : cost_t;
    stage_valid : boolean;
    stage_cost : cost_t;
    seen_valid : boolean;
    seen_cost : cost_t;
    written_now : boolean;
    written_last : boolean;
    close_ready : boolean;
    granted : boolean;
    close_charge : boolean;
    setting_pending : boolean;
    closed : bytes_t;
    queue_count : queue_count_t;
    queue : array [0..QUEUE_DEPTH-1] of word_t;
    read : slot_t;
    present : slot_t;
  end;

  part_t : record
    bit : bit_t;
    pending_valid : boolean;
    fifo_count : fifo_count_t;
    fifo : array [0..FIFO_DEPTH-1] of word_t;
    open : frame_t;
    waiting : frame_t;
    drain : frame_t;
    close_request : boolean;
    q_stall : boolean;
    quiet : 0..SWITCH_HOLD;
    carry : 0..4;
    carry_eop : boolean;
    phase : 0..1;

    -- Outputs of the previous cycle
    credit_valid : boolean;
    credit : 1..2;
    credit_bit : bit_t;
    overhead_valid : boolean;
    overhead : bytes_t;
    overhead_bit : bit_t;
    switch_valid : boolean;
    switch_old : bytes_t;
    modcod_valid : boolean;

    -- Checker fields
    modcod_cost : cost_t;
    pending_cost : cost_t;
    switch_cost : cost_t;
    chosen : 0..PACKETS;
    request_seen : boolean;
  end;

var
  emitted : 0..PACKETS;
  writes : 0..WRITES;
  source_open : boolean;
  source_stream : stream_t;
  select_valid : boolean;
  select_config : boolean;
  select_stream : stream_t;
  select_carrier : carrier_t;
  select_cost : cost_t;
  select_word : word_t;
  packet_open : boolean;
  packet_carrier : carrier_t;
  top : array [carrier_t] of top_t;
  multiplier : array [stage_t] of product_t;
  part : array [carrier_t] of part_t;
  finished : boolean;

  -- After 2.1: the stream of the last data word at the select stage (none before the first), and
  -- for each carrier the counted cycles of its unbroken wait, in the grant rules (wait_run) and as
  -- the checker counts them from the requests, the grants and the select stage (waited)
  wait_valid : boolean;
  wait_stream : stream_t;
  wait_run : array [carrier_t] of 0..WAIT_LIMIT;
  waited : array [carrier_t] of 0..WAIT_LIMIT+1;

-- Configuration

function mask(s : stream_t; c : carrier_t) : boolean;
begin
  return s = 0 | c = 0;
end;

function initial_cost(c : carrier_t) : cost_t;
begin
  if c = 0 then return 1; else return 2; endif;
end;

-- After 2.1 (a84dbc3): the mask of the stream of the data word at the select stage, or of the last
-- one while a configuration word or none is there, holds the carrier
function wait_mask(c : carrier_t) : boolean;
begin
  if select_valid & !select_config then
    return mask(select_stream, c);
  elsif wait_valid then
    return mask(wait_stream, c);
  else
    return false;
  endif;
end;

-- After 6ea96f8 a cycle of a wait counts when the word at the select stage is one that the carrier
-- could take: a first word of a stream whose mask holds it, or the later word of a packet on it.
-- Configuration words and cycles without a word count for neither carrier.
function counts_for(c : carrier_t) : boolean;
begin
  if GRANT_FAULT = 7 then
    return true;
  elsif !select_valid | select_config then
    return false;
  elsif select_word.sop then
    return mask(select_stream, c);
  else
    return packet_carrier = c | GRANT_FAULT = 8;
  endif;
end;

-- The checker's own form of the same, from the select stage's registers
function could_take(c : carrier_t) : boolean;
begin
  if !select_valid | select_config then
    return false;
  elsif !select_word.sop then
    return packet_carrier = c;
  else
    return mask(select_stream, c);
  endif;
end;

-- Finish time expected from the partition's bytes and the top's cost table
function ideal_finish(c : carrier_t) : 0..1000;
var sum : 0..1000;
var placed : bytes_t;
begin
  alias t : top[c] do
    alias p : part[c] do
      sum := 0;
      placed := 0;
      if p.drain.valid then
        sum := sum + p.drain.bytes * t.cost[p.drain.bit];
        placed := placed + p.drain.bytes;
      endif;
      if p.waiting.valid then
        sum := sum + p.waiting.bytes * t.cost[p.waiting.bit];
        placed := placed + p.waiting.bytes;
      endif;
      if p.open.valid then
        sum := sum + p.open.bytes * t.cost[p.open.bit];
        placed := placed + p.open.bytes;
      endif;
      if p.credit_valid then
        sum := sum + p.credit * t.cost[p.credit_bit];
        placed := placed + p.credit;
      endif;
      return sum + (t.outstanding - placed) * t.cost[t.bit];
    endalias;
  endalias;
end;

-- An overhead charge reported in an earlier cycle that has not landed in F
function reported(c : carrier_t) : boolean;
begin
  return top[c].report_valid
    | exists i : stage_t do multiplier[i].valid & multiplier[i].carrier = c endexists;
end;

function charge_pending(c : carrier_t) : boolean;
begin
  return part[c].overhead_valid | reported(c);
end;

-- F as read back and compared, never below zero
function visible(f : finish_t) : finish_t;
begin
  if f < 0 then return 0; else return f; endif;
end;

function rebuild_pending(c : carrier_t) : boolean;
begin
  return part[c].switch_valid | top[c].rebuild > 0;
end;

-- Held for an early close grant: an overhead report or its charge, a switch or its rebuild, or an
-- early close granted in an earlier cycle
function grant_held(c : carrier_t) : boolean;
begin
  return charge_pending(c) | rebuild_pending(c) | top[c].granted;
end;

-- An overhead charge of the carrier in the multiplier's report register or stages, up to the stage
-- before the last one with EARLY_RELEASE
function charge_in_flight(c : carrier_t) : boolean;
begin
  return top[c].report_valid
    | exists i : stage_t do
        multiplier[i].valid & multiplier[i].carrier = c & i < MULTIPLIER_STAGES - EARLY_RELEASE
      endexists;
end;

-- After 2.1 only a granted early close's charge holds: from the report, while the grant still
-- stands, until that charge and any charge of the carrier reported while it was on its way land
function close_charge_held(c : carrier_t) : boolean;
begin
  return part[c].overhead_valid & top[c].granted | top[c].close_charge & charge_in_flight(c);
end;

-- Held after 2.1: a granted early close or its charge, a switch or its rebuild
function keep_held(c : carrier_t) : boolean;
begin
  return (close_charge_held(c) & GRANT_FAULT != 2) | rebuild_pending(c) | top[c].granted;
end;

-- F in the order of the RTL, where a negative F orders above every other one
function order(f : finish_t) : order_t;
begin
  if f < 0 then return 2 * (MAX_FINISH + 1) + f; else return f; endif;
end;

-- Q above the newest closed frame's length. Every frame of the model is a whole data field and
-- header long, so that length is a constant once a frame has closed, and Q is 0 before.
function two_closed(c : carrier_t) : boolean;
begin
  return top[c].closed > FRAME_HEADER + DATA_FIELD;
end;

-- Q as the partition's frames give it: the closed frames not yet credited, and the credit and the
-- report of the previous cycle, which the top takes in this one
function closed_in_partition(c : carrier_t) : 0..200;
var sum : 0..200;
begin
  alias p : part[c] do
    sum := 0;
    if p.drain.valid then
      sum := sum + p.drain.bytes;
    endif;
    if p.waiting.valid then
      sum := sum + p.waiting.bytes;
    endif;
    if p.credit_valid then
      sum := sum + p.credit;
    endif;
    if p.overhead_valid then
      sum := sum - (FRAME_HEADER + DATA_FIELD);
    endif;
    return sum;
  endalias;
end;

-- Bytes of frames at the partition's current setting
function current_bytes(c : carrier_t) : bytes_t;
var sum : bytes_t;
begin
  sum := 0;
  alias p : part[c] do
    if p.drain.valid & p.drain.bit = p.bit then
      sum := sum + p.drain.bytes;
    endif;
    if p.waiting.valid & p.waiting.bit = p.bit then
      sum := sum + p.waiting.bytes;
    endif;
  endalias;
  return sum;
end;

function older_credited(c : carrier_t) : boolean;
begin
  alias p : part[c] do
    return (!p.drain.valid | p.drain.bit = p.bit) & (!p.waiting.valid | p.waiting.bit = p.bit);
  endalias;
end;

procedure clear_frame(var f : frame_t);
begin
  f.valid := false;
  undefine f.bytes;
  undefine f.bit;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.word;
end;

-- One clock edge of a partition
procedure partition_cycle(c : carrier_t; word : slot_t; ready : boolean; modcod_valid : boolean;
                          modcod_cost : cost_t);
var w : word_t;
var need : 0..9;
var room : 0..DATA_FIELD;
var closing : boolean;
var switching : boolean;
var from_fifo : boolean;
var ahead : bytes_t;
begin
  alias p : part[c] do
    p.credit_valid := false;
    undefine p.credit;
    undefine p.credit_bit;
    p.overhead_valid := false;
    undefine p.overhead;
    undefine p.overhead_bit;
    p.switch_valid := false;
    undefine p.switch_old;
    undefine p.switch_cost;

    if modcod_valid then
      p.pending_valid := true;
      p.pending_cost := modcod_cost;
    endif;

    -- A setting switch waits for the hold and a cycle without a beat
    switching := (p.carry > 0 | p.fifo_count > 0) & !p.open.valid & !p.waiting.valid
                 & p.pending_valid & older_credited(c) & p.quiet = SWITCH_HOLD;

    -- Drain, carrier 1 at half rate
    if p.drain.valid & !switching then
      if p.phase = 0 then
        p.credit_valid := true;
        if p.drain.bytes = 1 then
          p.credit := 1;
        else
          p.credit := 2;
        endif;
        p.credit_bit := p.drain.bit;
        p.drain.bytes := p.drain.bytes - p.credit;
      endif;
      if c = 1 then
        p.phase := 1 - p.phase;
      endif;
      if p.drain.bytes = 0 then
        clear_frame(p.drain);
        p.phase := 0;
      endif;
    endif;

    -- Early close, or one word a cycle into the open frame
    closing := false;
    if p.close_request & ready & p.fifo_count = 0 & p.carry = 0 & p.open.valid then
      assert p.chosen = 0 "early close before every chosen packet arrived";
      closing := true;
    elsif p.carry > 0 | p.fifo_count > 0 then
      from_fifo := p.carry = 0;
      if from_fifo then
        w := p.fifo[0];
      else
        w.bytes := p.carry;
        w.sop := false;
        w.eop := p.carry_eop;
      endif;
      if !p.open.valid & !p.waiting.valid & (!p.pending_valid | switching | !older_credited(c)) then
        if switching then
          p.switch_valid := true;
          p.switch_old := current_bytes(c);
          p.switch_cost := p.pending_cost;
          p.bit := 1 - p.bit;
          p.pending_valid := false;
          undefine p.pending_cost;
        endif;
        assert !p.pending_valid "frame opened at the old setting while a setting is pending";
        p.open.valid := true;
        p.open.bytes := 0;
        p.open.bit := p.bit;
      endif;
      if p.open.valid then
        need := w.bytes;
        if w.sop then
          need := need + PACKET_HEADER;
        endif;
        room := DATA_FIELD - p.open.bytes;
        if need <= room then
          p.open.bytes := p.open.bytes + need;
          p.carry := 0;
          undefine p.carry_eop;
          if w.eop then
            p.chosen := p.chosen - 1;
          endif;

          -- A frame closes as soon as a packet ends with fewer than 6 bytes left
          closing := p.open.bytes = DATA_FIELD | w.eop & DATA_FIELD - p.open.bytes < MIN_START;
        else
          p.open.bytes := DATA_FIELD;
          p.carry := need - room;
          p.carry_eop := w.eop;
          closing := true;
        endif;
        if from_fifo then
          for i : 0..FIFO_DEPTH-2 do
            p.fifo[i] := p.fifo[i+1];
          endfor;
          p.fifo_count := p.fifo_count - 1;
          undefine p.fifo[p.fifo_count];
        endif;
      endif;
    endif;

    if closing then
      p.overhead_valid := true;
      p.overhead := FRAME_HEADER + DATA_FIELD - p.open.bytes;
      p.overhead_bit := p.open.bit;
      p.open.bytes := p.open.bytes + p.overhead;
      if p.drain.valid then
        p.waiting := p.open;
      else
        p.drain := p.open;
        p.phase := 0;
      endif;
      clear_frame(p.open);
      p.quiet := 0;
    elsif p.quiet < SWITCH_HOLD then
      p.quiet := p.quiet + 1;
    endif;
    if p.waiting.valid & !p.drain.valid then
      p.drain := p.waiting;
      p.phase := 0;
      clear_frame(p.waiting);
    endif;

    -- Input register
    if word.valid then
      assert p.fifo_count < FIFO_DEPTH "queue word into a full input FIFO";
      p.fifo[p.fifo_count] := word.word;
      p.fifo_count := p.fifo_count + 1;
    endif;

    ahead := 0;
    if p.drain.valid then
      ahead := ahead + p.drain.bytes;
    endif;
    if p.waiting.valid then
      ahead := ahead + p.waiting.bytes;
    endif;
    p.close_request := p.open.valid & p.open.bytes > 0 & p.carry = 0 & ahead <= CLOSE_THRESHOLD;
    p.q_stall := p.fifo_count >= 1;
  endalias;
end;

-- One clock edge of the whole block
procedure cycle(ingress_in : boolean; roomy_in : 0..3);
var finish : array [carrier_t] of finish_t;
var eligible : array [carrier_t] of boolean;
var request_in : array [carrier_t] of boolean;
var ready_in : array [carrier_t] of boolean;
var stall_in : array [carrier_t] of boolean;
var present_in : array [carrier_t] of slot_t;
var modcod_in : array [carrier_t] of boolean;
var modcod_cost_in : array [carrier_t] of cost_t;
var new_cost : cost_t;
var next_eligible : array [carrier_t] of boolean;
var charged : array [carrier_t] of 0..9;
var change : array [carrier_t] of delta_t;
var lowest : finish_t;
var best : carrier_t;
var found : boolean;
var take : boolean;
var loss : finish_t;
var value : -300..300;
var c : carrier_t;
var held : boolean;
var entered : boolean;
var grant_in : array [carrier_t] of boolean;
var inflow : boolean;
var blocked : boolean;
var waiter : carrier_t;
var asking : boolean;
var deferred : boolean;
var ingress_wait : boolean;
var one_of_two : boolean;
var ungranted_choice : boolean;
var roomy : array [carrier_t] of boolean;
var busy : array [carrier_t] of boolean;
var can_first : array [carrier_t] of boolean;
var good : array [carrier_t] of boolean;
var steady : array [carrier_t] of boolean;
var wait_from : array [carrier_t] of boolean;
var grant_rule : 1..4;
var others : boolean;
var keep_wait : boolean;
var key : array [carrier_t] of order_t;
var lowest_key : order_t;
var full_choice : boolean;
var pending_blocks : boolean;
var empty_wait : boolean;
var empty_grant : boolean;
var lower_waits : boolean;
var two_closed_blocks : boolean;
var selectable : array [carrier_t] of boolean;
var waitable : array [carrier_t] of boolean;
var mask_grant : boolean;
var eligible_grant : boolean;
var limit_grant : boolean;
var wait_tail : boolean;
begin
  -- Register values during this cycle
  for k : carrier_t do
    finish[k] := visible(top[k].finish);
    eligible[k] := top[k].eligible;
    request_in[k] := part[k].close_request;
    ready_in[k] := top[k].close_ready;
    stall_in[k] := part[k].q_stall;
    present_in[k] := top[k].present;
    modcod_in[k] := part[k].modcod_valid;
    if part[k].modcod_valid then
      modcod_cost_in[k] := part[k].modcod_cost;
    else
      undefine modcod_cost_in[k];
    endif;
    charged[k] := 0;
    change[k] := 0;
    part[k].modcod_valid := false;
    undefine part[k].modcod_cost;

    -- The pending setting as the partition held it, two cycles back
    alias t : top[k] do
      t.seen_valid := t.stage_valid;
      if t.stage_valid then
        t.seen_cost := t.stage_cost;
      else
        undefine t.seen_cost;
      endif;
      t.stage_valid := t.pending_valid;
      if t.pending_valid then
        t.stage_cost := t.pending_cost;
      else
        undefine t.stage_cost;
      endif;
      t.written_last := t.written_now;
      t.written_now := false;
    endalias;
  endfor;

  -- Early close grants. Release 2.1: while a data word is at the select stage or in ingress and no
  -- carrier is free (neither held nor asking), the higher carrier that asks waits and the other is
  -- granted. After 2.1 the four rules below pick the waiting carrier. Both carriers are active,
  -- since stream 0 maps to both.
  inflow := select_valid & !select_config | ingress_in;
  blocked := inflow & forall k : carrier_t do grant_held(k) | request_in[k] & !top[k].granted endforall;
  asking := false;
  deferred := false;
  ingress_wait := false;
  one_of_two := false;
  ungranted_choice := false;
  full_choice := false;
  for k : carrier_t do
    if request_in[k] & !top[k].granted then
      waiter := k;
      asking := true;
    endif;
  endfor;
  for k : carrier_t do
    grant_in[k] := request_in[k] & (EARLY_GRANT = 0 | top[k].granted | !(blocked & asking & k = waiter));
  endfor;
  if EARLY_GRANT = 1 & blocked & asking then
    deferred := true;
    ingress_wait := !(select_valid & !select_config);
    one_of_two := exists k : carrier_t do k != waiter & request_in[k] & !top[k].granted endexists;
  endif;

  -- After 2.1. A carrier can take a first word when no switch, rebuild, earlier grant or granted
  -- frame's charge holds it, its queue bank has room and Q, as the cycle starts, holds no more than
  -- its newest closed frame. Room for a long packet is an input of the cycle, free in every cycle,
  -- since the model has no frames long enough to work it out. In order:
  -- (1) a carrier that does not ask can take a first word, has that room and no pending setting:
  -- nothing waits; (2) else the highest asking carrier that can take a first word and has that
  -- room waits; (3) else a carrier that does not ask can take a first word and has no pending
  -- setting: nothing waits; (4) else the highest asking carrier that can take a first word waits.
  -- The wait applies while a word is in ingress, with ingress empty only while the other carrier
  -- is held or asks.
  pending_blocks := false;
  lower_waits := false;
  two_closed_blocks := false;
  empty_wait := false;
  empty_grant := false;
  for k : carrier_t do
    roomy[k] := (roomy_in / (k + 1)) % 2 = 1;
    busy[k] := keep_held(k);
    can_first[k] := !busy[k] & top[k].queue_count < QUEUE_DEPTH & (!two_closed(k) | GRANT_FAULT = 3);
    good[k] := can_first[k] & roomy[k];
    steady[k] := !top[k].setting_pending;

    -- After a84dbc3 a carrier waits by rules 2 and 4 only while the select stage can choose it:
    -- it is eligible (the registered eligibility) and the mask of the words that wait holds it,
    -- and only until its wait has counted WAIT_LIMIT cycles
    if EARLY_GRANT = 2 then
      selectable[k] := (eligible[k] | GRANT_FAULT = 5) & (wait_mask(k) | GRANT_FAULT = 4);
      waitable[k] := selectable[k] & (wait_run[k] < WAIT_LIMIT | GRANT_FAULT = 6);
    else
      selectable[k] := false;
      waitable[k] := false;
    endif;
  endfor;
  mask_grant := false;
  eligible_grant := false;
  limit_grant := false;
  wait_tail := false;
  if EARLY_GRANT = 2 then
    if exists k : carrier_t do good[k] & steady[k] & !(request_in[k] & !top[k].granted) endexists then
      grant_rule := 1;
      for k : carrier_t do wait_from[k] := false; endfor;
    elsif exists k : carrier_t do good[k] & request_in[k] & !top[k].granted & waitable[k] endexists then
      grant_rule := 2;
      for k : carrier_t do wait_from[k] := good[k] & request_in[k] & !top[k].granted & waitable[k]; endfor;
    elsif exists k : carrier_t do can_first[k] & steady[k] & !(request_in[k] & !top[k].granted) endexists then
      grant_rule := 3;
      for k : carrier_t do wait_from[k] := false; endfor;
    else
      grant_rule := 4;
      for k : carrier_t do wait_from[k] := can_first[k] & request_in[k] & !top[k].granted & waitable[k]; endfor;
    endif;

    -- A request that rule 2 or 4 would have kept but for one of the wait conditions
    for k : carrier_t do
      if !(exists j : carrier_t do wait_from[j] endexists) & grant_rule != 1 & grant_rule != 3
         & can_first[k] & request_in[k] & !top[k].granted & (inflow | exists j : carrier_t do j != k & (busy[j] | request_in[j] & !top[j].granted) endexists) then
        if !wait_mask(k) then
          mask_grant := true;
        elsif !eligible[k] then
          eligible_grant := true;
        elsif wait_run[k] >= WAIT_LIMIT then
          limit_grant := true;
        endif;
      endif;
    endfor;
    keep_wait := false;
    for k : carrier_t do
      if wait_from[k] then
        waiter := k;
        keep_wait := true;
      endif;
    endfor;
    if keep_wait then
      others := exists k : carrier_t do k != waiter & (busy[k] | request_in[k] & !top[k].granted) endexists;
      if !inflow & !others then
        keep_wait := false;
        empty_grant := true;
      endif;
    endif;
    for k : carrier_t do
      grant_in[k] := request_in[k] & (top[k].granted | !(keep_wait & k = waiter));
    endfor;

    -- A wait lasts only while the select stage can choose the waiting carrier: it is eligible and
    -- the mask of the stream of the data word at the select stage, or of the last data word while
    -- none is there, holds it. Checked from the registers, not from the rules' own terms.
    for k : carrier_t do
      if request_in[k] & !top[k].granted & !grant_in[k] then
        assert top[k].eligible "early close waits while its carrier is not eligible";
        if select_valid & !select_config then
          assert mask(select_stream, k) "early close waits while the stream at the select stage leaves its carrier out";
        else
          assert wait_valid & mask(wait_stream, k) "early close waits while the last data word's stream leaves its carrier out";
        endif;
      endif;
    endfor;

    -- A wait that the limit ends has counted L cycles whose word its carrier could take, by the
    -- checker's count
    for k : carrier_t do
      if request_in[k] & !top[k].granted & grant_in[k] & selectable[k] & !waitable[k] then
        assert waited[k] >= WAIT_LIMIT "early close wait ended by its limit before L counted cycles";
      endif;
    endfor;

    -- The rules' count of each carrier's unbroken wait, and the checker's own, from the requests
    if keep_wait & select_valid & !select_config then
      wait_tail := !select_word.sop & !could_take(waiter);
    endif;
    for k : carrier_t do
      if keep_wait & k = waiter then
        if counts_for(k) & wait_run[k] < WAIT_LIMIT then
          wait_run[k] := wait_run[k] + 1;
        endif;
      else
        wait_run[k] := 0;
      endif;
      if request_in[k] & !top[k].granted & !grant_in[k] then
        if could_take(k) & waited[k] <= WAIT_LIMIT then
          waited[k] := waited[k] + 1;
        endif;
      else
        waited[k] := 0;
      endif;
    endfor;
    if keep_wait then
      deferred := true;
      ingress_wait := inflow & !(select_valid & !select_config);
      empty_wait := !inflow;
      one_of_two := forall k : carrier_t do wait_from[k] endforall & waiter = CARRIERS - 1;
      lower_waits := waiter = 0 & request_in[1] & !top[1].granted;
    endif;
    -- A free carrier that two closed frames keep out of rule 1, or out of rule 3 where rule 4
    -- decides, so that a carrier waits that would otherwise be granted
    two_closed_blocks := keep_wait & exists k : carrier_t do
                           two_closed(k) & !busy[k] & top[k].queue_count < QUEUE_DEPTH & steady[k]
                           & !(request_in[k] & !top[k].granted) & (roomy[k] | grant_rule = 4)
                         endexists;
    pending_blocks := grant_rule != 1 & (exists k : carrier_t do
                        good[k] & !steady[k] & !(request_in[k] & !top[k].granted) endexists)
                      & (exists k : carrier_t do request_in[k] & !top[k].granted endexists);
  else
    grant_rule := 1;
  endif;

  -- Registered eligibility for the next cycle, from this cycle's finish times and holds. After 2.1
  -- F orders as in the RTL, a negative F above every other one, since a carrier with a full
  -- frame's charge on its way is not held and its F can be below zero.
  lowest := MAX_FINISH;
  lowest_key := 2 * MAX_FINISH + 1;
  for k : carrier_t do
    key[k] := order(top[k].finish);
    if finish[k] < lowest then
      lowest := finish[k];
    endif;
    if key[k] < lowest_key then
      lowest_key := key[k];
    endif;
  endfor;
  for k : carrier_t do
    if EARLY_GRANT = 2 then
      held := close_charge_held(k) & GRANT_FAULT != 2;
      next_eligible[k] := !held & !part[k].switch_valid & (!grant_in[k] | GRANT_FAULT = 1)
                          & top[k].rebuild <= 1 & key[k] <= lowest_key + SKEW;
    else
      held := part[k].overhead_valid | charge_in_flight(k);
      next_eligible[k] := !held & !part[k].switch_valid & (!grant_in[k] | GRANT_FAULT = 1)
                          & top[k].rebuild <= 1 & finish[k] <= lowest + SKEW;
    endif;
  endfor;

  -- Select stage
  take := false;
  if select_valid then
    if select_config then
      c := select_carrier;
      top[c].pending_valid := true;
      top[c].pending_cost := select_cost;
      top[c].written_now := true;
      part[c].modcod_valid := true;
      part[c].modcod_cost := select_cost;
      take := true;
    elsif select_word.sop then
      -- After 2.1 carriers with room for a long packet come first; the most-room order among the
      -- others is left out, so they go by F as well
      found := false;
      for k : carrier_t do
        if mask(select_stream, k) & eligible[k] & top[k].queue_count < QUEUE_DEPTH then
          if EARLY_GRANT = 2 then
            if !found | roomy[k] & !roomy[best] | roomy[k] = roomy[best] & key[k] < key[best] then
              best := k;
              found := true;
            endif;
          elsif !found | finish[k] < finish[best] then
            best := k;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        assert EARLY_GRANT = 2 | !reported(best) "choice on a finish time that misses a reported overhead charge";
        assert EARLY_GRANT < 2 | !(top[best].close_charge & reported(best))
          "choice while the charge of a granted early close is on its way";
        assert top[best].rebuild = 0 "choice on a finish time that misses a reported setting switch";
        assert EARLY_GRANT != 0 | !part[best].request_seen "choice after close_request was seen";
        assert EARLY_GRANT = 0 | !part[best].request_seen "choice after an early close was granted";
        ungranted_choice := request_in[best] & !grant_in[best];
        full_choice := EARLY_GRANT = 2 & reported(best) & !top[best].close_charge;
        c := best;
        take := true;
        charged[c] := PACKET_HEADER + select_word.bytes;
        part[c].chosen := part[c].chosen + 1;
        if !select_word.eop then
          packet_open := true;
          packet_carrier := c;
        endif;
      endif;
    else
      c := packet_carrier;
      if top[c].queue_count < QUEUE_DEPTH then
        take := true;
        charged[c] := select_word.bytes;
        if select_word.eop then
          packet_open := false;
          undefine packet_carrier;
        endif;
      endif;
    endif;
  endif;

  for k : carrier_t do
    alias t : top[k] do
      alias p : part[k] do
        -- Queue bank, read register and the flops that drive q_*
        t.present := t.read;
        clear_slot(t.read);
        if !stall_in[k] & t.queue_count > 0 then
          t.read.valid := true;
          t.read.word := t.queue[0];
          for i : 0..QUEUE_DEPTH-2 do
            t.queue[i] := t.queue[i+1];
          endfor;
          t.queue_count := t.queue_count - 1;
          undefine t.queue[t.queue_count];
        endif;
        if take & !select_config & c = k then
          t.queue[t.queue_count] := select_word;
          t.queue_count := t.queue_count + 1;
        endif;

        -- Charges
        if charged[k] > 0 then
          t.outstanding := t.outstanding + charged[k];
          t.finish := t.finish + charged[k] * t.cost[t.bit];
          change[k] := change[k] + charged[k] * t.cost[t.bit];
        endif;

        -- Credits
        if p.credit_valid then
          assert p.credit <= t.outstanding "credit for bytes never charged";
          assert p.credit <= t.closed "credit for bytes of no closed frame";
          t.outstanding := t.outstanding - p.credit;
          t.closed := t.closed - p.credit;
          loss := p.credit * t.cost[p.credit_bit];
          change[k] := change[k] - loss;
          if loss > t.finish & SIGNED_FINISH = 0 then
            t.finish := 0;
          else
            t.finish := t.finish - loss;
          endif;
        endif;

        -- A charge leaving the shared multiplier lands
        if multiplier[MULTIPLIER_STAGES].valid & multiplier[MULTIPLIER_STAGES].carrier = k then
          t.finish := t.finish + multiplier[MULTIPLIER_STAGES].value;
          change[k] := change[k] + multiplier[MULTIPLIER_STAGES].value;
        endif;

        -- Overhead report
        if p.overhead_valid then
          assert p.overhead_bit = t.bit "overhead report at a setting other than the current one";
          assert !t.report_valid "overhead report while another waits for the multiplier";
          t.outstanding := t.outstanding + p.overhead;
          t.closed := t.closed + FRAME_HEADER + DATA_FIELD;
          t.report_valid := true;
          t.report := p.overhead;
          t.report_bit := p.overhead_bit;
        endif;

        -- Rebuild after a setting switch
        if t.rebuild > 0 then
          value := t.delta + change[k];
          if t.rebuild = 1 then
            value := value + t.product;
            t.finish := value;
            undefine t.product;
            undefine t.delta;
          else
            t.delta := value;
          endif;
          t.rebuild := t.rebuild - 1;
        endif;
        if p.switch_valid then
          assert t.rebuild = 0 "setting switch during a rebuild";
          assert p.switch_old <= t.outstanding "old-setting bytes above the outstanding bytes";
          if FIX_SWITCH_COST = 1 then
            assert t.seen_valid "setting switch without a pending setting";
            new_cost := t.seen_cost;
            if !t.written_now & !t.written_last then
              t.pending_valid := false;
              undefine t.pending_cost;
            endif;
          else
            assert t.pending_valid "setting switch without a pending setting";
            new_cost := t.pending_cost;
            t.pending_valid := false;
            undefine t.pending_cost;
          endif;
          assert new_cost = p.switch_cost "top costs a setting that the partition did not apply";
          t.product := p.switch_old * t.cost[t.bit] + (t.outstanding - p.switch_old) * new_cost;
          t.delta := 0;
          t.rebuild := REBUILD_STAGES;
          t.bit := 1 - t.bit;
          t.cost[t.bit] := new_cost;
        endif;

        if t.outstanding = 0 then
          t.finish := 0;
        endif;

        -- close_ready once every chosen word was presented in an earlier cycle
        t.close_ready := grant_in[k] & t.queue_count = 0 & !t.read.valid & !t.present.valid
                         & !(packet_open & packet_carrier = k);
        p.request_seen := grant_in[k];

        -- After 2.1 the granted frame's report starts the hold of its charge, which lasts while a
        -- charge of the carrier is on its way, and the setting is pending from the cycle after
        -- modcod_valid until the switch that applies it
        t.close_charge := t.close_charge | EARLY_GRANT = 2 & p.overhead_valid & t.granted;
        t.setting_pending := EARLY_GRANT = 2 & (modcod_in[k] | t.setting_pending & t.pending_valid);
        t.granted := EARLY_GRANT >= 1 & grant_in[k] & !p.overhead_valid;
      endalias;
    endalias;
  endfor;

  for k : carrier_t do
    top[k].eligible := next_eligible[k];
  endfor;

  -- Shared multiplier: one report a cycle enters, the lower carrier first
  for i := MULTIPLIER_STAGES to 2 by -1 do
    multiplier[i] := multiplier[i-1];
  endfor;
  entered := false;
  for k : carrier_t do
    alias t : top[k] do
      if t.report_valid & !entered then
        multiplier[1].valid := true;
        multiplier[1].carrier := k;
        multiplier[1].value := t.report * t.cost[t.report_bit];
        t.report_valid := false;
        undefine t.report;
        undefine t.report_bit;
        entered := true;
      endif;
    endalias;
  endfor;
  if !entered then
    multiplier[1].valid := false;
    undefine multiplier[1].carrier;
    undefine multiplier[1].value;
  endif;

  -- The hold of a granted frame's charge ends once no charge of the carrier is on its way
  for k : carrier_t do
    top[k].close_charge := top[k].close_charge & reported(k);
  endfor;

  -- Partitions
  for k : carrier_t do
    partition_cycle(k, present_in[k], ready_in[k], modcod_in[k], modcod_cost_in[k]);
  endfor;

  -- Reached in every cycle without grants, so that a cover that is never hit fails the check
  cover "early close deferred while a word waits" EARLY_GRANT = 0 | deferred;
  cover "early close deferred with ingress busy and no word at the select stage" EARLY_GRANT = 0 | ingress_wait;
  cover "one of two requests in step granted, the higher one waits" EARLY_GRANT = 0 | one_of_two;
  cover "carrier chosen while its early close waits" EARLY_GRANT = 0 | ungranted_choice;
  cover "after 2.1: a request granted by rule 1" EARLY_GRANT < 2 | asking & !deferred & grant_rule = 1;
  cover "after 2.1: early close deferred by rule 2" EARLY_GRANT < 2 | deferred & grant_rule = 2;
  cover "after 2.1: a request granted by rule 3" EARLY_GRANT < 2 | asking & !deferred & grant_rule = 3;
  cover "after 2.1: early close deferred by rule 4" EARLY_GRANT < 2 | deferred & grant_rule = 4;
  cover "after 2.1: a pending setting keeps a free carrier from rule 1" EARLY_GRANT < 2 | pending_blocks;
  cover "after 2.1: the lower asking carrier waits, the higher one being outside the rule's set" EARLY_GRANT < 2 | lower_waits;
  cover "after 2.1: early close deferred with ingress empty" EARLY_GRANT < 2 | empty_wait;
  cover "after 2.1: request granted with ingress empty that a word would hold" EARLY_GRANT < 2 | empty_grant;
  cover "after 2.1: carrier chosen while its full frame's charge is on its way" EARLY_GRANT < 2 | full_choice;

  -- Two closed frames on one carrier and a request of the other take three packets
  cover "after 2.1: two closed frames keep a free carrier from rules 1 and 3" EARLY_GRANT < 2 | PACKETS < 3 | two_closed_blocks;

  -- The stream of the last data word at the select stage, registered whether or not it was taken
  if EARLY_GRANT = 2 & select_valid & !select_config then
    wait_valid := true;
    wait_stream := select_stream;
  endif;

  cover "after a84dbc3: a request granted that the words' mask keeps from waiting" EARLY_GRANT < 2 | mask_grant;
  cover "after a84dbc3: a request granted that eligibility keeps from waiting" EARLY_GRANT < 2 | eligible_grant;
  cover "after a84dbc3: a wait ended by its limit" EARLY_GRANT < 2 | limit_grant;
  cover "after 6ea96f8: a wait goes on through a later word of the other carrier's packet" EARLY_GRANT < 2 | wait_tail;

  if take then
    select_valid := false;
    select_config := false;
    undefine select_stream;
    undefine select_carrier;
    undefine select_cost;
    undefine select_word;
  endif;
end;

function quiet() : boolean;
begin
  return !select_valid & !source_open & forall k : carrier_t do
    top[k].queue_count = 0 & !top[k].read.valid & !top[k].present.valid
    & part[k].fifo_count = 0 & !part[k].open.valid & !part[k].waiting.valid & !part[k].drain.valid
    & !part[k].credit_valid & !part[k].overhead_valid & !part[k].switch_valid
    & !charge_pending(k) & !rebuild_pending(k) & top[k].outstanding = 0
  endforall;
end;

-- Source actions: 0 idle, 1 and 2 a packet of one or two words, 3 the second word, 4 a MODCOD write.
-- With grants, b is a beat in ingress behind the select stage, while the source has more to send.
-- After 2.1, bit k of r says that carrier k has room for a long packet in this cycle.

ruleset action : 0..4; s : stream_t; m : carrier_t; v : cost_t; b : boolean; r : 0..3 do
  rule "cycle"
    (b -> EARLY_GRANT >= 1 & (source_open | emitted < PACKETS | writes < WRITES))
    & (r != 0 -> EARLY_GRANT = 2)
    & (action = 0 -> s = 0 & m = 0 & v = 1)
    & (action = 1 | action = 2 -> !source_open & emitted < PACKETS & m = 0 & v = 1)
    & (action = 3 -> source_open & s = 0 & m = 0 & v = 1)
    & (action = 4 -> !source_open & writes < WRITES & s = 0)
  ==>
  begin
    cycle(b, r);

    -- The source fills the select stage for the next cycle once it is free
    if select_valid then
      return;
    endif;
    if action = 1 | action = 2 then
      emitted := emitted + 1;
      select_valid := true;
      select_config := false;
      select_stream := s;
      select_word.sop := true;
      if action = 1 then
        select_word.bytes := 1;
        select_word.eop := true;
      else
        select_word.bytes := 4;
        select_word.eop := false;
        source_open := true;
        if EARLY_GRANT = 2 then
          source_stream := s;
        endif;
      endif;
    elsif action = 3 then
      select_valid := true;
      select_config := false;
      if EARLY_GRANT = 2 then
        select_stream := source_stream;
        undefine source_stream;
      endif;
      select_word.sop := false;
      select_word.bytes := 1;
      select_word.eop := true;
      source_open := false;
    elsif action = 4 then
      writes := writes + 1;
      select_valid := true;
      select_config := true;
      select_carrier := m;
      select_cost := v;
    endif;
  end;
endruleset;

rule "finished"
  quiet() & emitted = PACKETS
==>
begin
  finished := !finished;
end;

startstate
begin
  emitted := 0;
  writes := 0;
  source_open := false;
  undefine source_stream;
  wait_valid := false;
  undefine wait_stream;
  for k : carrier_t do
    wait_run[k] := 0;
    waited[k] := 0;
  endfor;
  select_valid := false;
  select_config := false;
  undefine select_stream;
  undefine select_carrier;
  undefine select_cost;
  undefine select_word;
  packet_open := false;
  undefine packet_carrier;
  finished := false;
  for i : stage_t do
    multiplier[i].valid := false;
    undefine multiplier[i].carrier;
    undefine multiplier[i].value;
  endfor;
  for k : carrier_t do
    alias t : top[k] do
      t.finish := 0;
      t.outstanding := 0;
      undefine t.cost;
      t.cost[0] := initial_cost(k);
      t.bit := 0;
      t.eligible := true;
      t.report_valid := false;
      undefine t.report;
      undefine t.report_bit;
      t.rebuild := 0;
      undefine t.product;
      undefine t.delta;
      t.pending_valid := false;
      undefine t.pending_cost;
      t.stage_valid := false;
      undefine t.stage_cost;
      t.seen_valid := false;
      undefine t.seen_cost;
      t.written_now := false;
      t.written_last := false;
      t.close_ready := false;
      t.granted := false;
      t.close_charge := false;
      t.setting_pending := false;
      t.closed := 0;
      t.queue_count := 0;
      undefine t.queue;
      clear_slot(t.read);
      clear_slot(t.present);
    endalias;
    alias p : part[k] do
      p.bit := 0;
      p.pending_valid := false;
      p.fifo_count := 0;
      undefine p.fifo;
      clear_frame(p.open);
      clear_frame(p.waiting);
      clear_frame(p.drain);
      p.close_request := false;
      p.q_stall := false;
      p.quiet := SWITCH_HOLD;
      p.carry := 0;
      undefine p.carry_eop;
      p.phase := 0;
      p.credit_valid := false;
      undefine p.credit;
      undefine p.credit_bit;
      p.overhead_valid := false;
      undefine p.overhead;
      undefine p.overhead_bit;
      p.switch_valid := false;
      undefine p.switch_old;
      p.modcod_valid := false;
      undefine p.modcod_cost;
      undefine p.pending_cost;
      undefine p.switch_cost;
      p.chosen := 0;
      p.request_seen := false;
    endalias;
  endfor;
end;

-- Properties

invariant "finish equals the cost-weighted outstanding bytes"
  forall k : carrier_t do
    !(charge_pending(k) | rebuild_pending(k)) -> top[k].finish = ideal_finish(k)
  endforall;

invariant "Q counts the closed frames not yet credited"
  forall k : carrier_t do
    top[k].closed = closed_in_partition(k)
  endforall;

invariant "finish is zero exactly when nothing is outstanding"
  forall k : carrier_t do
    !charge_pending(k) -> ((top[k].finish = 0) = (top[k].outstanding = 0))
  endforall;

invariant "no early close waits longer than its limit"
  forall k : carrier_t do
    EARLY_GRANT < 2 | waited[k] <= WAIT_LIMIT
  endforall;
