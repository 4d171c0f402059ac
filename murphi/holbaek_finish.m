-- Holbaek-SCH finish-time loop of the RTL, with the multiplier that overhead charges and rebuilds share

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
  SWITCH_HOLD : 8;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH : 4;
  SKEW : 24;

  MAX_BYTES : 127;
  MAX_FINISH : 255;
  MAX_DELTA : 127;

  -- Latest landing of an overhead charge, in cycles after its report
  LANDING_BOUND : 8;

  -- Latest end of a rebuild, in cycles after its setting_switch, or 0 to leave it unchecked
  REBUILD_BOUND : 0;

  -- Deficit rule: 2 lets F go below zero while a charge stays on its way or a live rebuild of
  -- the carrier runs, from the cycle of its snapshot (the 1.1 ECO), 1 only while a charge stays
  -- on its way, 0 keeps the 1.0 RTL, which sets F to zero in any cycle in which a job of its
  -- carrier lands
  FIX_DEFICIT : 2;

  -- Injected faults: 0 none, 1 old bytes rebuilt at the new cost, 2 a charge that meets the
  -- rebuild's second job is dropped, 3 a rebuild that does not wait for its carrier's charge,
  -- 4 no close hold, 5 the snapshot of F taken one cycle late, 6 the rebuild's busy flag stuck
  FAULT : 0;

type
  stream_t : 0..STREAMS-1;
  carrier_t : 0..CARRIERS-1;
  bit_t : 0..1;
  cost_t : 1..2;
  word_bytes_t : 1..4;
  bytes_t : 0..MAX_BYTES;
  finish_t : -MAX_DELTA..MAX_FINISH;
  value_t : -MAX_FINISH..MAX_FINISH;
  key_t : 0..2*MAX_FINISH+1;
  age_t : 0..LANDING_BOUND+REBUILD_BOUND+1;
  queue_count_t : 0..QUEUE_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;
  job_kind_t : enum { OVERHEAD_JOB, REBUILD_NEW, REBUILD_OLD };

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

  -- One stage of the multiplier, the product already formed
  job_t : record
    valid : boolean;
    kind : job_kind_t;
    carrier : carrier_t;
    value : value_t;
  end;

  top_t : record
    finish : finish_t;
    outstanding : bytes_t;
    cost : array [bit_t] of cost_t;
    bit : bit_t;
    eligible : boolean;
    close_hold : boolean;

    -- Requests to the multiplier
    overhead_pending : boolean;
    overhead_count : bytes_t;
    overhead_bit : bit_t;
    rebuild_request : boolean;
    old_bytes : bytes_t;

    -- Pending cost as the configuration block delays it
    latest_cost : cost_t;
    latest_delayed : cost_t;
    pending_cost : cost_t;

    -- Queue bank and the flops that drive q_*
    close_ready : boolean;
    queue_count : queue_count_t;
    queue : array [0..QUEUE_DEPTH-1] of word_t;
    read : slot_t;
    present : slot_t;

    -- Checker fields
    overhead_age : age_t;
    rebuild_age : age_t;
    request_hold : boolean;
    request_landing : boolean;
  end;

  part_t : record
    bit : bit_t;
    modcod_held : boolean;
    held_cost : cost_t;
    pending_valid : boolean;
    fifo_count : fifo_count_t;
    fifo : array [0..FIFO_DEPTH-1] of word_t;
    open : frame_t;
    closing : frame_t;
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
  end;

var
  emitted : 0..PACKETS;
  writes : 0..WRITES;
  source_open : boolean;
  select_valid : boolean;
  select_config : boolean;
  select_stream : stream_t;
  select_carrier : carrier_t;
  select_cost : cost_t;
  select_word : word_t;
  packet_open : boolean;
  packet_carrier : carrier_t;
  top : array [carrier_t] of top_t;
  part : array [carrier_t] of part_t;
  finished : boolean;

  -- Multiplier and rebuild state
  rebuild_active : boolean;
  rebuild_second : boolean;
  rebuild_live : boolean;
  rebuild_carrier : carrier_t;
  rebuild_old : bytes_t;
  rebuild_snapshot : 0..MAX_FINISH;
  operand : job_t;
  product : job_t;
  adjust : job_t;

-- Configuration

function mask(s : stream_t; c : carrier_t) : boolean;
begin
  return s = 0 | c = 0;
end;

function initial_cost(c : carrier_t) : cost_t;
begin
  if c = 0 then return 1; else return 2; endif;
end;

-- Finish time once every reported charge has landed, from the partition's frames and the top's costs
function weighted(c : carrier_t) : 0..1000;
var sum : 0..1000;
var placed : bytes_t;
var reported : bytes_t;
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
      if p.closing.valid then
        sum := sum + p.closing.bytes * t.cost[p.closing.bit];
        placed := placed + p.closing.bytes;
      endif;
      if p.open.valid then
        sum := sum + p.open.bytes * t.cost[p.open.bit];
        placed := placed + p.open.bytes;
      endif;
      if p.credit_valid then
        sum := sum + p.credit * t.cost[p.credit_bit];
        placed := placed + p.credit;
      endif;
      reported := 0;
      if p.overhead_valid then
        reported := p.overhead;
      endif;
      return sum + (t.outstanding + reported - placed) * t.cost[t.bit];
    endalias;
  endalias;
end;

function job_of(j : job_t; kind : job_kind_t; c : carrier_t) : boolean;
begin
  return j.valid & j.kind = kind & j.carrier = c;
end;

-- overhead_open of the RTL: a charge reported in an earlier cycle that has not landed
function overhead_open(c : carrier_t) : boolean;
begin
  return top[c].overhead_pending | job_of(operand, OVERHEAD_JOB, c) | job_of(product, OVERHEAD_JOB, c)
    | job_of(adjust, OVERHEAD_JOB, c);
end;

function rebuild_busy(c : carrier_t) : boolean;
begin
  return top[c].rebuild_request | rebuild_active & rebuild_carrier = c;
end;

function charge_pending(c : carrier_t) : boolean;
begin
  return part[c].overhead_valid | overhead_open(c);
end;

function rebuild_pending(c : carrier_t) : boolean;
begin
  return part[c].switch_valid | rebuild_busy(c);
end;

-- Cost-weighted bytes of the overhead charges of c not yet in F
function in_flight(c : carrier_t) : 0..1000;
var sum : 0..1000;
begin
  sum := 0;
  alias t : top[c] do
    alias p : part[c] do
      if p.overhead_valid then
        sum := sum + p.overhead * t.cost[p.overhead_bit];
      endif;
      if t.overhead_pending then
        sum := sum + t.overhead_count * t.cost[t.overhead_bit];
      endif;
    endalias;
  endalias;
  if job_of(operand, OVERHEAD_JOB, c) then sum := sum + operand.value; endif;
  if job_of(product, OVERHEAD_JOB, c) then sum := sum + product.value; endif;
  if job_of(adjust, OVERHEAD_JOB, c) then sum := sum + adjust.value; endif;
  return sum;
end;

-- F as read back, never below zero
function visible(f : finish_t) : 0..MAX_FINISH;
begin
  if f < 0 then return 0; else return f; endif;
end;

-- F as the comparators see it, unsigned, so a negative F orders above every other
function order_key(f : finish_t) : key_t;
begin
  if f < 0 then return 2*MAX_FINISH + 2 + f; else return f; endif;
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

-- Bytes of frames at a setting other than the partition's, credits on their way included
function old_setting_bytes(c : carrier_t) : bytes_t;
var sum : bytes_t;
begin
  sum := 0;
  alias p : part[c] do
    if p.drain.valid & p.drain.bit != p.bit then
      sum := sum + p.drain.bytes;
    endif;
    if p.waiting.valid & p.waiting.bit != p.bit then
      sum := sum + p.waiting.bytes;
    endif;
    if p.credit_valid & p.credit_bit != p.bit then
      sum := sum + p.credit;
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

procedure clear_job(var j : job_t);
begin
  j.valid := false;
  undefine j.kind;
  undefine j.carrier;
  undefine j.value;
end;

-- One clock edge of a partition
procedure partition_cycle(c : carrier_t; word : slot_t; ready : boolean; modcod_valid : boolean;
                          modcod_cost : cost_t);
var w : word_t;
var need : 0..9;
var room : 0..DATA_FIELD;
var closing : boolean;
var switching : boolean;
var reporting : boolean;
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

    -- A setting switch waits for the hold and a cycle without a beat
    switching := (p.carry > 0 | p.fifo_count > 0) & !p.open.valid & !p.closing.valid & !p.waiting.valid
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

    -- The frame that closed in the previous cycle is reported and queued for the drain
    reporting := p.closing.valid;
    if reporting then
      p.overhead_valid := true;
      p.overhead := FRAME_HEADER + DATA_FIELD - p.closing.bytes;
      p.overhead_bit := p.closing.bit;
      p.closing.bytes := p.closing.bytes + p.overhead;
      if p.drain.valid then
        p.waiting := p.closing;
      else
        p.drain := p.closing;
        p.phase := 0;
      endif;
      clear_frame(p.closing);
      p.quiet := 0;
    elsif p.quiet < SWITCH_HOLD then
      p.quiet := p.quiet + 1;
    endif;

    -- Early close, or one word a cycle into the open frame
    closing := false;
    if p.close_request & ready & p.fifo_count = 0 & p.carry = 0 & p.open.valid then
      assert p.chosen = 0 "early close before every chosen packet arrived";
      closing := true;
    elsif (p.carry > 0 | p.fifo_count > 0) & !reporting then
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

    -- close_request falls at once, and the report follows one cycle later
    if closing then
      p.closing := p.open;
      clear_frame(p.open);
    endif;
    if p.waiting.valid & !p.drain.valid then
      p.drain := p.waiting;
      p.phase := 0;
      clear_frame(p.waiting);
    endif;

    -- A ModCod is registered, and pending from two cycles after modcod_valid
    if p.modcod_held then
      p.pending_valid := true;
      p.pending_cost := p.held_cost;
    endif;
    p.modcod_held := modcod_valid;
    if modcod_valid then
      p.held_cost := modcod_cost;
    else
      undefine p.held_cost;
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
procedure cycle();
var finish : array [carrier_t] of finish_t;
var key : array [carrier_t] of key_t;
var eligible : array [carrier_t] of boolean;
var outstanding : array [carrier_t] of bytes_t;
var request_in : array [carrier_t] of boolean;
var ready_in : array [carrier_t] of boolean;
var stall_in : array [carrier_t] of boolean;
var present_in : array [carrier_t] of slot_t;
var modcod_in : array [carrier_t] of boolean;
var modcod_cost_in : array [carrier_t] of cost_t;
var open_in : array [carrier_t] of boolean;
var busy_in : array [carrier_t] of boolean;
var fresh : array [carrier_t] of boolean;
var next_eligible : array [carrier_t] of boolean;
var charged : array [carrier_t] of 0..9;
var land : array [carrier_t] of value_t;
var deficit : array [carrier_t] of boolean;
var overhead_start : boolean;
var overhead_pick : carrier_t;
var rebuild_start : boolean;
var rebuild_pick : carrier_t;
var new_bytes : bytes_t;
var next_old : bytes_t;
var next_operand : job_t;
var next_adjust : job_t;
var lowest : key_t;
var best : carrier_t;
var found : boolean;
var take : boolean;
var loss : 0..4;
var sum : -1000..1000;
var old_credit : 0..2;
var c : carrier_t;
var held : boolean;
begin
  -- Register values during this cycle
  for k : carrier_t do
    finish[k] := top[k].finish;
    key[k] := order_key(top[k].finish);
    eligible[k] := top[k].eligible;
    outstanding[k] := top[k].outstanding;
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
    open_in[k] := overhead_open(k);
    busy_in[k] := rebuild_busy(k);

    -- A report or a switch in this very cycle may be missed by a choice
    if part[k].switch_valid then
      fresh[k] := true;
    elsif part[k].overhead_valid then
      fresh[k] := finish[k] + part[k].overhead * top[k].cost[part[k].overhead_bit] = weighted(k);
    else
      fresh[k] := finish[k] = weighted(k);
    endif;
    charged[k] := 0;
    part[k].modcod_valid := false;
    undefine part[k].modcod_cost;
  endfor;

  -- Job choice: overhead charges ahead of rebuilds, the lower carrier first, nothing in the
  -- cycle of a rebuild's second job
  overhead_start := false;
  rebuild_start := false;
  undefine overhead_pick;
  undefine rebuild_pick;
  for k := CARRIERS-1 to 0 by -1 do
    if top[k].overhead_pending then
      overhead_start := !rebuild_second;
      overhead_pick := k;
    endif;
    if top[k].rebuild_request & (!open_in[k] | FAULT = 3) then
      rebuild_start := !rebuild_active;
      rebuild_pick := k;
    endif;
  endfor;
  if overhead_start then
    rebuild_start := false;
  endif;
  assert !(overhead_start & rebuild_second) & !(rebuild_start & rebuild_second)
    "two multiplier jobs in one cycle";

  -- Operand stage
  clear_job(next_operand);
  if rebuild_second then
    next_operand.valid := true;
    next_operand.kind := REBUILD_OLD;
    next_operand.carrier := rebuild_carrier;
    if FAULT = 1 then
      next_operand.value := rebuild_old * top[rebuild_carrier].cost[top[rebuild_carrier].bit];
    else
      next_operand.value := rebuild_old * top[rebuild_carrier].cost[1 - top[rebuild_carrier].bit];
    endif;
  elsif rebuild_start then
    alias t : top[rebuild_pick] do
      assert part[rebuild_pick].switch_valid | t.old_bytes = old_setting_bytes(rebuild_pick)
        "rebuild with old bytes that the partition does not hold";
      if t.outstanding > t.old_bytes then
        new_bytes := t.outstanding - t.old_bytes;
      else
        new_bytes := 0;
      endif;
      next_operand.valid := true;
      next_operand.kind := REBUILD_NEW;
      next_operand.carrier := rebuild_pick;
      next_operand.value := new_bytes * t.cost[t.bit];
      next_old := t.old_bytes;
    endalias;
  elsif overhead_start then
    alias t : top[overhead_pick] do
      assert t.overhead_age + 3 <= LANDING_BOUND "overhead charge lands later than the bound after its report";
      next_operand.valid := true;
      next_operand.kind := OVERHEAD_JOB;
      next_operand.carrier := overhead_pick;
      next_operand.value := t.overhead_count * t.cost[t.overhead_bit];
    endalias;
  endif;

  -- Adjustment stage
  next_adjust := product;
  if product.valid & product.kind = REBUILD_OLD then
    next_adjust.value := product.value - rebuild_snapshot;
  endif;

  -- Landing, and the deficit that F may carry while a charge is on its way
  for k : carrier_t do
    if adjust.valid & adjust.carrier = k
       & (adjust.kind = OVERHEAD_JOB | rebuild_live & outstanding[k] != 0) then
      land[k] := adjust.value;
    else
      land[k] := 0;
    endif;
    if FIX_DEFICIT = 2 then
      deficit[k] := top[k].overhead_pending | job_of(operand, OVERHEAD_JOB, k) | job_of(product, OVERHEAD_JOB, k)
                    | rebuild_start & rebuild_pick = k | rebuild_active & rebuild_live & rebuild_carrier = k;
    elsif FIX_DEFICIT = 1 then
      deficit[k] := top[k].overhead_pending | job_of(operand, OVERHEAD_JOB, k) | job_of(product, OVERHEAD_JOB, k);
    else
      deficit[k] := open_in[k] & !(adjust.valid & adjust.carrier = k);
    endif;
  endfor;

  -- Registered eligibility for the next cycle, from this cycle's finish times and holds
  lowest := key[0];
  for k : carrier_t do
    if key[k] < lowest then
      lowest := key[k];
    endif;
  endfor;
  for k : carrier_t do
    held := part[k].overhead_valid | open_in[k] | part[k].switch_valid | busy_in[k] | request_in[k]
            | top[k].close_hold;
    next_eligible[k] := !held & key[k] <= lowest + SKEW;
  endfor;

  -- Select stage
  take := false;
  if select_valid then
    if select_config then
      c := select_carrier;
      part[c].modcod_valid := true;
      part[c].modcod_cost := select_cost;
      take := true;
    elsif select_word.sop then
      found := false;
      for k : carrier_t do
        if mask(select_stream, k) & eligible[k] & top[k].queue_count < QUEUE_DEPTH then
          if !found | key[k] < key[best] then
            best := k;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        assert !open_in[best] "choice on a finish time that misses a reported overhead charge";
        assert !busy_in[best] "choice on a finish time that misses a reported setting switch";
        assert !top[best].request_hold "choice between close_request and the landing of its frame's charge";
        for k : carrier_t do
          if mask(select_stream, k) & eligible[k] & top[k].queue_count < QUEUE_DEPTH then
            assert fresh[k] "choice among finish times that miss an earlier charge or rebuild";
          endif;
        endfor;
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

        -- F and W: landing, credit, overhead bytes and the charge of the word
        sum := finish[k] + land[k];
        loss := 0;
        old_credit := 0;
        if p.credit_valid then
          assert p.credit <= t.outstanding "credit for bytes never charged";
          loss := p.credit * t.cost[p.credit_bit];
          if p.credit_bit != t.bit then
            old_credit := p.credit;
          endif;
          t.outstanding := t.outstanding - p.credit;
        endif;
        sum := sum - loss;
        if p.overhead_valid then
          t.outstanding := t.outstanding + p.overhead;
        endif;
        if charged[k] > 0 then
          t.outstanding := t.outstanding + charged[k];
          sum := sum + charged[k] * t.cost[t.bit];
        endif;
        if charged[k] = 0 & t.outstanding = 0 then
          t.finish := 0;
        elsif sum < 0 & !deficit[k] then
          t.finish := 0;
        else
          t.finish := sum;
        endif;

        -- Overhead report
        if p.overhead_valid then
          assert !t.overhead_pending "overhead report while another waits for the multiplier";
          t.overhead_pending := true;
          t.overhead_count := p.overhead;
          t.overhead_bit := p.overhead_bit;
          t.overhead_age := 1;
          if t.request_hold then
            t.request_landing := true;
          endif;
        elsif overhead_start & overhead_pick = k | FAULT = 2 & t.overhead_pending & rebuild_second then
          t.overhead_pending := false;
          undefine t.overhead_count;
          undefine t.overhead_bit;
          undefine t.overhead_age;
        elsif t.overhead_pending then
          t.overhead_age := t.overhead_age + 1;
          assert t.overhead_age + 3 <= LANDING_BOUND "overhead charge lands later than the bound after its report";
        endif;

        -- Landed overhead charge ends the close hold of its frame
        if adjust.valid & adjust.kind = OVERHEAD_JOB & adjust.carrier = k & t.request_landing then
          t.request_hold := false;
          t.request_landing := false;
        endif;
        if request_in[k] then
          t.request_hold := true;
        endif;

        -- Setting switch
        if p.switch_valid then
          assert p.switch_old <= t.outstanding "old-setting bytes above the outstanding bytes";
          assert t.pending_cost = p.switch_cost "top costs a setting that the partition did not apply";
          t.rebuild_request := true;
          t.old_bytes := p.switch_old;
          if REBUILD_BOUND > 0 then
            t.rebuild_age := 0;
          endif;
          t.bit := 1 - t.bit;
          t.cost[t.bit] := t.pending_cost;
        else
          if rebuild_start & rebuild_pick = k then
            t.rebuild_request := false;
            undefine t.old_bytes;
          elsif t.rebuild_request then
            if t.old_bytes > old_credit then
              t.old_bytes := t.old_bytes - old_credit;
            else
              t.old_bytes := 0;
            endif;
          endif;
        endif;

        -- Pending cost, two cycles behind the latest MODCOD write
        t.pending_cost := t.latest_delayed;
        t.latest_delayed := t.latest_cost;
        if modcod_in[k] then
          t.latest_cost := modcod_cost_in[k];
        endif;

        if FAULT != 4 then
          t.close_hold := (t.close_hold | request_in[k]) & !p.overhead_valid;
        endif;

        -- close_ready once every chosen word was presented in an earlier cycle
        t.close_ready := request_in[k] & t.queue_count = 0 & !t.read.valid & !t.present.valid
                         & !(packet_open & packet_carrier = k);
      endalias;
    endalias;
  endfor;

  for k : carrier_t do
    top[k].eligible := next_eligible[k];
  endfor;

  -- Rebuild state. A rebuild is dropped when its carrier empties or switches again.
  if rebuild_start then
    rebuild_active := true;
    rebuild_live := true;
    rebuild_carrier := rebuild_pick;
    rebuild_old := next_old;
    if FAULT = 5 then
      rebuild_snapshot := visible(top[rebuild_pick].finish);
    else
      rebuild_snapshot := visible(finish[rebuild_pick]);
    endif;
  else
    if rebuild_active & (outstanding[rebuild_carrier] = 0 | part[rebuild_carrier].switch_valid) then
      rebuild_live := false;
    endif;
    if adjust.valid & adjust.kind = REBUILD_OLD & FAULT != 6 then
      rebuild_active := false;
      rebuild_live := false;
      undefine rebuild_carrier;
      undefine rebuild_snapshot;
    endif;
  endif;
  if rebuild_second then
    undefine rebuild_old;
  endif;
  rebuild_second := rebuild_start;

  adjust := next_adjust;
  product := operand;
  operand := next_operand;

  -- Rebuild time from setting_switch, counted only when checked
  for k : carrier_t do
    if rebuild_busy(k) & REBUILD_BOUND > 0 then
      top[k].rebuild_age := top[k].rebuild_age + 1;
      assert top[k].rebuild_age <= REBUILD_BOUND "rebuild ends later than the bound after its switch";
    else
      undefine top[k].rebuild_age;
    endif;
  endfor;

  -- Partitions
  for k : carrier_t do
    partition_cycle(k, present_in[k], ready_in[k], modcod_in[k], modcod_cost_in[k]);
  endfor;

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
  return !select_valid & !source_open & !rebuild_active & !operand.valid & !product.valid & !adjust.valid
    & forall k : carrier_t do
      top[k].queue_count = 0 & !top[k].read.valid & !top[k].present.valid
      & part[k].fifo_count = 0 & !part[k].open.valid & !part[k].closing.valid & !part[k].waiting.valid
      & !part[k].drain.valid & !part[k].credit_valid & !part[k].overhead_valid & !part[k].switch_valid
      & !charge_pending(k) & !rebuild_pending(k) & top[k].outstanding = 0
    endforall;
end;

-- Source actions: 0 idle, 1 and 2 a packet of one or two words, 3 the second word, 4 a MODCOD write

ruleset action : 0..4; s : stream_t; m : carrier_t; v : cost_t do
  rule "cycle"
    (action = 0 -> s = 0 & m = 0 & v = 1)
    & (action = 1 | action = 2 -> !source_open & emitted < PACKETS & m = 0 & v = 1)
    & (action = 3 -> source_open & s = 0 & m = 0 & v = 1)
    & (action = 4 -> !source_open & writes < WRITES & s = 0)
  ==>
  begin
    cycle();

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
      endif;
    elsif action = 3 then
      select_valid := true;
      select_config := false;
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
  select_valid := false;
  select_config := false;
  undefine select_stream;
  undefine select_carrier;
  undefine select_cost;
  undefine select_word;
  packet_open := false;
  undefine packet_carrier;
  finished := false;
  rebuild_active := false;
  rebuild_second := false;
  rebuild_live := false;
  undefine rebuild_carrier;
  undefine rebuild_old;
  undefine rebuild_snapshot;
  clear_job(operand);
  clear_job(product);
  clear_job(adjust);
  for k : carrier_t do
    alias t : top[k] do
      t.finish := 0;
      t.outstanding := 0;
      undefine t.cost;
      t.cost[0] := initial_cost(k);
      t.bit := 0;
      t.eligible := true;
      t.close_hold := false;
      t.overhead_pending := false;
      undefine t.overhead_count;
      undefine t.overhead_bit;
      t.rebuild_request := false;
      undefine t.old_bytes;
      t.latest_cost := initial_cost(k);
      t.latest_delayed := initial_cost(k);
      t.pending_cost := initial_cost(k);
      t.close_ready := false;
      t.queue_count := 0;
      undefine t.queue;
      clear_slot(t.read);
      clear_slot(t.present);
      undefine t.overhead_age;
      undefine t.rebuild_age;
      t.request_hold := false;
      t.request_landing := false;
    endalias;
    alias p : part[k] do
      p.bit := 0;
      p.modcod_held := false;
      undefine p.held_cost;
      p.pending_valid := false;
      p.fifo_count := 0;
      undefine p.fifo;
      clear_frame(p.open);
      clear_frame(p.closing);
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
    endalias;
  endfor;
end;

-- Properties

invariant "finish equals the cost-weighted outstanding bytes"
  forall k : carrier_t do
    !(charge_pending(k) | rebuild_pending(k)) -> top[k].finish = weighted(k)
  endforall;

invariant "finish plus the charges in flight equals the cost-weighted outstanding bytes"
  forall k : carrier_t do
    !rebuild_pending(k) -> top[k].finish + in_flight(k) = weighted(k)
  endforall;

invariant "finish is zero whenever nothing is outstanding"
  forall k : carrier_t do
    top[k].outstanding = 0 -> top[k].finish = 0
  endforall;

invariant "finish is below zero only while a charge is on its way or a rebuild runs"
  forall k : carrier_t do
    top[k].finish < 0 -> overhead_open(k) | rebuild_busy(k)
  endforall;