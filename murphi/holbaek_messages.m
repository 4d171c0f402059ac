-- Holbaek-SCH bonded ordering: streams, selector, two carriers and the receiver

const
  STREAMS : 2;
  CARRIERS : 2;
  PACKETS : 3;
  WINDOW : 2;
  WRITES : 0;

  PACKET_HEADER : 5;
  MIN_START : 6;
  FRAME_HEADER : 2;
  CLOSE_THRESHOLD : 2;
  SWITCH_HOLD : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH : 2;
  SEGMENTS : 2;

  MAX_BYTES : 63;
  MAX_FINISH : 127;
  MAX_FIELD : 12;
  MAX_FRAME : 14;

  -- Stream 1 carrier mask: 2 is carrier 1 only, 3 is both
  MASK_STREAM1 : 3;

  -- Order check: 0 none, 1 packets within WINDOW (as written), 2 wait within REORDER_TICKS
  ORDER_CHECK : 2;
  -- 24 ticks of skew, 10 of packet and 2 of header at the slow cost, 4 to close
  REORDER_TICKS : 40;

  -- 1 lets the source pause inside a packet
  PAUSE_IN_PACKET : 0;

  -- Skew bounds in half ticks, two frame times of each carrier
  SKEW0 : 28;
  SKEW1 : 48;

  -- 1 waits for the hold after overhead_valid to open a frame with a pending setting,
  -- 0 opens it at the current setting (an earlier text of the interface)
  SWITCH_WAIT : 1;

  -- Proposed correction to the interface: 1 applies, 0 keeps the text as written
  FIX_SWITCH_COST : 1;

type
  stream_t : 0..STREAMS-1;
  carrier_t : 0..CARRIERS-1;
  seq_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  modcod_t : 0..1;
  bit_t : 0..1;
  cost_t : 1..2;
  kind_t : 0..1;
  word_bytes_t : 1..4;
  payload_t : 1..5;
  bytes_t : 0..MAX_BYTES;
  finish_t : -MAX_BYTES..MAX_FINISH;
  field_t : 0..MAX_FIELD;
  frame_bytes_t : 0..MAX_FRAME;
  segment_index_t : 0..SEGMENTS-1;
  segment_count_t : 0..SEGMENTS;
  queue_count_t : 0..QUEUE_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;

  word_t : record
    stream : stream_t;
    seq : seq_t;
    bytes : word_bytes_t;
    sop : boolean;
    eop : boolean;
  end;

  segment_t : record
    cont : boolean;
    stream : stream_t;
    seq : seq_t;
    length : field_t;
    more : boolean;
  end;

  buffer_state_t : enum { EMPTY, OPEN, CLOSED };

  frame_t : record
    state : buffer_state_t;
    modcod : modcod_t;
    bit : bit_t;
    used : field_t;
    count : segment_count_t;
    segment : array [segment_index_t] of segment_t;
    sent : frame_bytes_t;
    phase : 0..1;
    delivered : segment_count_t;
  end;

  top_t : record
    finish : finish_t;
    outstanding : bytes_t;
    cost : array [bit_t] of cost_t;
    bit : bit_t;
    eligible : boolean;
    charge_valid : boolean;
    charge : finish_t;
    rebuild : boolean;
    close_ready : boolean;
    pending_valid : boolean;
    pending_modcod : modcod_t;
    pending_cost : cost_t;
    stage_valid : boolean;
    stage_cost : cost_t;
    seen_valid : boolean;
    seen_cost : cost_t;
    written_now : boolean;
    written_last : boolean;
    old_left : bytes_t;
  end;

  queue_t : record
    count : queue_count_t;
    entry : array [0..QUEUE_DEPTH-1] of word_t;
  end;

  fifo_t : record
    count : fifo_count_t;
    entry : array [0..FIFO_DEPTH-1] of word_t;
  end;

  part_t : record
    modcod : modcod_t;
    bit : bit_t;
    pending_valid : boolean;
    pending_modcod : modcod_t;
    fifo : fifo_t;
    in_packet : boolean;
    packing : boolean;
    stream : stream_t;
    seq : seq_t;
    carry : 0..4;
    carry_eop : boolean;
    fill : frame_t;
    drain : frame_t;
    close_request : boolean;
    request_age : 0..2;
    q_stall : boolean;
    quiet : 0..SWITCH_HOLD;
  end;

  receiver_t : record
    more : boolean;
    stream : stream_t;
    seq : seq_t;
    bytes : 0..8;
  end;

  q_message_t : record
    valid : boolean;
    word : word_t;
  end;

  modcod_message_t : record
    valid : boolean;
    modcod : modcod_t;
  end;

  credit_message_t : record
    valid : boolean;
    bytes : 1..2;
    bit : bit_t;
  end;

  overhead_message_t : record
    valid : boolean;
    bytes : frame_bytes_t;
    bit : bit_t;
  end;

  switch_message_t : record
    valid : boolean;
    old : bytes_t;
    modcod : modcod_t;
  end;

var
  -- Source and ingress register
  emitted : array [stream_t] of count_t;
  size : array [stream_t] of array [seq_t] of payload_t;
  source_open : boolean;
  source_stream : stream_t;
  source_kind : kind_t;
  source_word : 0..1;
  writes : 0..WRITES;
  ingress_full : boolean;
  ingress_config : boolean;
  ingress_carrier : carrier_t;
  ingress_modcod : modcod_t;
  ingress_word : word_t;

  -- Top
  mask : array [stream_t] of array [carrier_t] of boolean;
  next_seq : array [stream_t] of count_t;
  select_open : boolean;
  select_carrier : carrier_t;
  select_seq : seq_t;
  top : array [carrier_t] of top_t;
  queue : array [carrier_t] of queue_t;

  -- Messages of the previous tick
  q_message : array [carrier_t] of q_message_t;
  modcod_message : array [carrier_t] of modcod_message_t;
  credit_message : array [carrier_t] of credit_message_t;
  overhead_message : array [carrier_t] of overhead_message_t;
  switch_message : array [carrier_t] of switch_message_t;

  -- Carrier partitions
  part : array [carrier_t] of part_t;

  -- Receiver
  receiver : array [carrier_t] of receiver_t;
  got : array [stream_t] of array [seq_t] of boolean;
  expect : array [stream_t] of count_t;
  held : array [stream_t] of 0..REORDER_TICKS;
  finished : boolean;

-- Settings

function data_field(m : modcod_t) : field_t;
begin
  if m = 0 then return 12; else return 10; endif;
end;

function beat_period(m : modcod_t) : 1..2;
begin
  if m = 0 then return 1; else return 2; endif;
end;

function cost_of(m : modcod_t) : cost_t;
begin
  if m = 0 then return 1; else return 2; endif;
end;

function skew(c : carrier_t) : finish_t;
begin
  if c = 0 then return SKEW0; else return SKEW1; endif;
end;

-- F as read back and compared, never below zero
function visible(f : finish_t) : finish_t;
begin
  if f < 0 then return 0; else return f; endif;
end;

function frame_length(f : frame_t) : frame_bytes_t;
begin
  return FRAME_HEADER + data_field(f.modcod);
end;

function active(c : carrier_t) : boolean;
begin
  return exists s : stream_t do mask[s][c] endexists;
end;

-- Clearing procedures

procedure clear_word(var w : word_t);
begin
  undefine w;
end;

procedure clear_frame(var f : frame_t);
begin
  undefine f;
  f.state := EMPTY;
end;

procedure clear_messages();
begin
  for c : carrier_t do
    q_message[c].valid := false;
    undefine q_message[c].word;
    modcod_message[c].valid := false;
    undefine modcod_message[c].modcod;
    credit_message[c].valid := false;
    undefine credit_message[c].bytes;
    undefine credit_message[c].bit;
    overhead_message[c].valid := false;
    undefine overhead_message[c].bytes;
    undefine overhead_message[c].bit;
    switch_message[c].valid := false;
    undefine switch_message[c].old;
    undefine switch_message[c].modcod;
  endfor;
end;

-- Receiver

procedure deliver(s : stream_t; n : seq_t; bytes : 0..8);
begin
  assert !got[s][n] "packet delivered twice";
  assert bytes = size[s][n] "packet delivered with a wrong length";
  if ORDER_CHECK = 1 then
    assert n < expect[s] + WINDOW "packet outside the reorder window";
  endif;
  got[s][n] := true;
  for k : seq_t do
    if expect[s] = k & got[s][k] then
      expect[s] := k + 1;
    endif;
  endfor;
  if ORDER_CHECK = 2 & exists k : seq_t do k > expect[s] & got[s][k] endexists then
    if isundefined(held[s]) then
      held[s] := 0;
    endif;
  else
    undefine held[s];
  endif;
end;

-- Age of the oldest packet held for reordering
procedure age_held();
begin
  for s : stream_t do
    if !isundefined(held[s]) then
      assert held[s] < REORDER_TICKS "packet held for reordering too long";
      if held[s] < REORDER_TICKS then
        held[s] := held[s] + 1;
      endif;
    endif;
  endfor;
end;

procedure receive_segment(c : carrier_t; g : segment_t; last : boolean);
begin
  alias r : receiver[c] do
    if g.cont then
      assert r.more "continuation without an open fragment";
      r.bytes := r.bytes + g.length;
    else
      assert !r.more "packet header where a continuation is due";
      r.more := true;
      r.stream := g.stream;
      r.seq := g.seq;
      r.bytes := g.length;
    endif;
    if g.more then
      assert last "more flag on a segment that is not the last of its frame";
    else
      deliver(r.stream, r.seq, r.bytes);
      r.more := false;
      undefine r.stream;
      undefine r.seq;
      undefine r.bytes;
    endif;
  endalias;
end;

-- Partition

function older_credited(c : carrier_t) : boolean;
begin
  return part[c].drain.state = EMPTY | part[c].drain.bit = part[c].bit;
end;

function old_bytes(c : carrier_t) : bytes_t;
begin
  alias d : part[c].drain do
    if d.state != EMPTY & d.bit = part[c].bit then
      return frame_length(d) - d.sent;
    endif;
  endalias;
  return 0;
end;

procedure close_frame(c : carrier_t; early : boolean);
var last : segment_index_t;
begin
  alias p : part[c] do
    last := p.fill.count - 1;
    if early then
      assert !p.fill.segment[last].more "early close inside a packet";
    endif;
    overhead_message[c].valid := true;
    overhead_message[c].bytes := FRAME_HEADER + data_field(p.fill.modcod) - p.fill.used;
    overhead_message[c].bit := p.fill.bit;
    p.quiet := 0;
    p.fill.state := CLOSED;
  endalias;
end;

-- Opens the fill buffer at the current or the pending setting, or returns false while the packer waits
function open_frame(c : carrier_t) : boolean;
var ready : boolean;
begin
  alias p : part[c] do
    ready := older_credited(c) & p.quiet = SWITCH_HOLD;
    if p.pending_valid & older_credited(c) & !ready & SWITCH_WAIT = 1 then
      return false;
    endif;
    assert !p.pending_valid | ready "frame opened at the old setting while a setting is pending";
    if p.pending_valid & ready then
      switch_message[c].valid := true;
      switch_message[c].old := old_bytes(c);
      switch_message[c].modcod := p.pending_modcod;
      p.modcod := p.pending_modcod;
      p.bit := 1 - p.bit;
      p.pending_valid := false;
      undefine p.pending_modcod;
    endif;
    p.fill.state := OPEN;
    p.fill.modcod := p.modcod;
    p.fill.bit := p.bit;
    p.fill.used := 0;
    p.fill.count := 0;
  endalias;
  return true;
end;

procedure add_segment(c : carrier_t; cont : boolean);
begin
  alias f : part[c].fill do
    alias g : f.segment[f.count] do
      g.cont := cont;
      g.stream := part[c].stream;
      g.seq := part[c].seq;
      g.length := 0;
      g.more := false;
    endalias;
    f.count := f.count + 1;
    if !cont then
      f.used := f.used + PACKET_HEADER;
    endif;
  endalias;
end;

procedure place(c : carrier_t; bytes : 1..4; eop : boolean);
var room : field_t;
var last : segment_index_t;
begin
  alias p : part[c] do
    room := data_field(p.fill.modcod) - p.fill.used;
    last := p.fill.count - 1;
    if bytes > room then
      p.fill.segment[last].length := p.fill.segment[last].length + room;
      p.fill.segment[last].more := true;
      p.fill.used := p.fill.used + room;
      p.carry := bytes - room;
      p.carry_eop := eop;
      close_frame(c, false);
    else
      p.fill.segment[last].length := p.fill.segment[last].length + bytes;
      p.fill.used := p.fill.used + bytes;
      p.carry := 0;
      undefine p.carry_eop;
      if eop then
        p.packing := false;
        undefine p.stream;
        undefine p.seq;
      elsif p.fill.used = data_field(p.fill.modcod) then
        p.fill.segment[last].more := true;
        close_frame(c, false);
      endif;
    endif;
  endalias;
end;

procedure pack(c : carrier_t; ready : boolean);
var w : word_t;
begin
  alias p : part[c] do
    if p.fill.state = CLOSED then
      return;
    endif;

    -- Rest of a word after a full close
    if p.carry > 0 then
      if open_frame(c) then
        add_segment(c, true);
        place(c, p.carry, p.carry_eop);
      endif;
      return;
    endif;

    -- A frame that cannot start another packet closes in the next tick
    if p.fill.state = OPEN & !p.packing & data_field(p.fill.modcod) - p.fill.used < MIN_START then
      close_frame(c, false);
      return;
    endif;

    -- Early close
    if p.fill.state = OPEN & p.close_request & ready & p.fifo.count = 0 & !p.packing then
      close_frame(c, true);
      return;
    endif;

    if p.fifo.count = 0 then
      return;
    endif;

    w := p.fifo.entry[0];
    if p.fill.state = EMPTY then
      if !open_frame(c) then
        return;
      endif;
      if !w.sop then
        assert p.packing "later word with no packet at the packer";
        add_segment(c, true);
      endif;
    endif;
    if w.sop then
      p.packing := true;
      p.stream := w.stream;
      p.seq := w.seq;
      add_segment(c, false);
    endif;

    for j : 0..FIFO_DEPTH-2 do
      p.fifo.entry[j] := p.fifo.entry[j+1];
    endfor;
    p.fifo.count := p.fifo.count - 1;
    clear_word(p.fifo.entry[p.fifo.count]);
    place(c, w.bytes, w.eop);
  endalias;
end;

procedure drain(c : carrier_t);
var position : frame_bytes_t;
var g : segment_t;
begin
  alias d : part[c].drain do
    if d.state = EMPTY then
      return;
    endif;
    if d.phase = 0 then
      d.sent := d.sent + 2;
      credit_message[c].valid := true;
      credit_message[c].bytes := 2;
      credit_message[c].bit := d.bit;

      -- Segments whose last byte has left
      position := FRAME_HEADER;
      for i : segment_index_t do
        if i < d.count then
          g := d.segment[i];
          if g.cont then
            position := position + g.length;
          else
            position := position + PACKET_HEADER + g.length;
          endif;
          if i >= d.delivered & position <= d.sent then
            receive_segment(c, g, i = d.count - 1);
            d.delivered := i + 1;
          endif;
        endif;
      endfor;
    endif;
    d.phase := (d.phase + 1) % beat_period(d.modcod);
    if d.sent = frame_length(d) then
      assert d.delivered = d.count "frame sent with a segment not received";
      clear_frame(d);
    endif;
  endalias;
end;

procedure partition_status(c : carrier_t);
var ahead : frame_bytes_t;
begin
  alias p : part[c] do
    if p.drain.state = EMPTY & p.fill.state = CLOSED then
      p.drain := p.fill;
      p.drain.state := CLOSED;
      p.drain.sent := 0;
      p.drain.phase := 0;
      p.drain.delivered := 0;
      clear_frame(p.fill);
    endif;

    ahead := 0;
    if p.drain.state != EMPTY then
      ahead := frame_length(p.drain) - p.drain.sent;
    endif;
    p.close_request := p.fill.state = OPEN & p.fill.used > 0 & ahead <= CLOSE_THRESHOLD;
    if p.close_request then
      p.request_age := 0;
    elsif p.request_age < 2 then
      p.request_age := p.request_age + 1;
    endif;

    p.q_stall := p.fifo.count >= FIFO_DEPTH - 1;
    if p.quiet < SWITCH_HOLD & !overhead_message[c].valid then
      p.quiet := p.quiet + 1;
    endif;
  endalias;
end;

-- Top

procedure charge(c : carrier_t; bytes : 1..9);
begin
  top[c].outstanding := top[c].outstanding + bytes;
  top[c].finish := top[c].finish + bytes * top[c].cost[top[c].bit];
end;

procedure enqueue(c : carrier_t; w : word_t);
begin
  queue[c].entry[queue[c].count] := w;
  queue[c].count := queue[c].count + 1;
end;

procedure top_receive(c : carrier_t; credit : credit_message_t; overhead : overhead_message_t);
var loss : finish_t;
begin
  alias t : top[c] do
    if t.charge_valid then
      t.finish := t.finish + t.charge;
      t.charge_valid := false;
      undefine t.charge;
    endif;

    if credit.valid then
      assert credit.bytes <= t.outstanding "credit for bytes never charged";
      if credit.bit != t.bit then
        assert credit.bytes <= t.old_left "credit at an old setting with none outstanding";
        t.old_left := t.old_left - credit.bytes;
      endif;
      t.outstanding := t.outstanding - credit.bytes;
      loss := credit.bytes * t.cost[credit.bit];
      t.finish := t.finish - loss;
    endif;

    if overhead.valid then
      assert !t.charge_valid "overhead report while a charge is in the multiplier";
      assert overhead.bit = t.bit "overhead report at a setting other than the current one";
      t.outstanding := t.outstanding + overhead.bytes;
      t.charge_valid := true;
      t.charge := overhead.bytes * t.cost[overhead.bit];
    endif;
  endalias;
end;

procedure top_switch(c : carrier_t; m : switch_message_t);
var new_cost : cost_t;
var new_bit : bit_t;
begin
  alias t : top[c] do
    assert !t.charge_valid "setting switch while an overhead charge is in the multiplier";
    if FIX_SWITCH_COST = 1 then
      assert t.seen_valid "setting switch without a pending setting";
      new_cost := t.seen_cost;
      if !t.written_now & !t.written_last then
        t.pending_valid := false;
        undefine t.pending_modcod;
        undefine t.pending_cost;
      endif;
    else
      assert t.pending_valid "setting switch without a pending setting";
      new_cost := t.pending_cost;
      t.pending_valid := false;
      undefine t.pending_modcod;
      undefine t.pending_cost;
    endif;
    assert new_cost = cost_of(m.modcod) "top costs a setting that the partition did not apply";
    assert m.old <= t.outstanding "old-setting bytes above the outstanding bytes";

    -- Rebuild from the bytes after this tick's charges and credits
    new_bit := 1 - t.bit;
    t.finish := m.old * t.cost[t.bit] + (t.outstanding - m.old) * new_cost;
    t.cost[new_bit] := new_cost;
    t.bit := new_bit;
    t.old_left := m.old;
    t.rebuild := true;
  endalias;
end;

-- One tick of every unit, with the messages of the previous tick as inputs
procedure tick();
var q_in : array [carrier_t] of q_message_t;
var modcod_in : array [carrier_t] of modcod_message_t;
var credit_in : array [carrier_t] of credit_message_t;
var overhead_in : array [carrier_t] of overhead_message_t;
var switch_in : array [carrier_t] of switch_message_t;
var request_in : array [carrier_t] of boolean;
var ready_in : array [carrier_t] of boolean;
var stall_in : array [carrier_t] of boolean;
var finish_start : array [carrier_t] of finish_t;
var lowest : finish_t;
var best : carrier_t;
var found : boolean;
var w : word_t;
var s : stream_t;
var c : carrier_t;
begin
  -- Latch inputs
  q_in := q_message;
  modcod_in := modcod_message;
  credit_in := credit_message;
  overhead_in := overhead_message;
  switch_in := switch_message;
  for k : carrier_t do
    request_in[k] := part[k].close_request;
    ready_in[k] := top[k].close_ready;
    stall_in[k] := part[k].q_stall;
    finish_start[k] := visible(top[k].finish);
  endfor;
  clear_messages();

  -- Top: reports from the partitions
  for k : carrier_t do
    top[k].rebuild := false;
    top_receive(k, credit_in[k], overhead_in[k]);
  endfor;

  -- Top: queue reads
  for k : carrier_t do
    if !stall_in[k] & queue[k].count > 0 then
      q_message[k].valid := true;
      q_message[k].word := queue[k].entry[0];
      for j : 0..QUEUE_DEPTH-2 do
        queue[k].entry[j] := queue[k].entry[j+1];
      endfor;
      queue[k].count := queue[k].count - 1;
      clear_word(queue[k].entry[queue[k].count]);
    endif;
  endfor;

  -- Top: the pending setting as the partition held it, two ticks back
  for k : carrier_t do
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

  -- Top: select stage
  if ingress_full then
    if ingress_config then
      c := ingress_carrier;
      top[c].pending_valid := true;
      top[c].pending_modcod := ingress_modcod;
      top[c].pending_cost := cost_of(ingress_modcod);
      top[c].written_now := true;
      modcod_message[c].valid := true;
      modcod_message[c].modcod := ingress_modcod;
      ingress_full := false;
    elsif ingress_word.sop then
      s := ingress_word.stream;
      found := false;
      for k : carrier_t do
        if mask[s][k] & top[k].eligible & queue[k].count < QUEUE_DEPTH then
          if !found | finish_start[k] < finish_start[best] then
            best := k;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        w := ingress_word;
        w.seq := next_seq[s];
        next_seq[s] := next_seq[s] + 1;
        charge(best, PACKET_HEADER + w.bytes);
        enqueue(best, w);
        if !w.eop then
          select_open := true;
          select_carrier := best;
          select_seq := w.seq;
        endif;
        ingress_full := false;
      endif;
    else
      c := select_carrier;
      if queue[c].count < QUEUE_DEPTH then
        w := ingress_word;
        w.seq := select_seq;
        charge(c, w.bytes);
        enqueue(c, w);
        if w.eop then
          select_open := false;
          undefine select_carrier;
          undefine select_seq;
        endif;
        ingress_full := false;
      endif;
    endif;
    if !ingress_full then
      ingress_config := false;
      undefine ingress_carrier;
      undefine ingress_modcod;
      clear_word(ingress_word);
    endif;
  endif;

  -- Top: rebuild after a switch, W after this tick's charges and credits
  for k : carrier_t do
    if switch_in[k].valid then
      top_switch(k, switch_in[k]);
    endif;
    if top[k].outstanding = 0 then
      top[k].finish := 0;
    endif;
  endfor;

  -- Top: early-close handshake and registered eligibility
  for k : carrier_t do
    top[k].close_ready := request_in[k] & queue[k].count = 0 & !(select_open & select_carrier = k);
  endfor;
  lowest := MAX_FINISH;
  for k : carrier_t do
    if active(k) & finish_start[k] < lowest then
      lowest := finish_start[k];
    endif;
  endfor;
  for k : carrier_t do
    top[k].eligible := active(k) & !top[k].charge_valid & !top[k].rebuild & !request_in[k]
                       & finish_start[k] <= lowest + skew(k);
  endfor;

  -- Partitions
  for k : carrier_t do
    alias p : part[k] do
      if q_in[k].valid then
        assert p.fifo.count < FIFO_DEPTH "queue word into a full input FIFO";
        if q_in[k].word.sop then
          assert !p.in_packet "first word inside a packet";
        else
          assert p.in_packet "later word outside a packet";
        endif;
        p.in_packet := !q_in[k].word.eop;
        p.fifo.entry[p.fifo.count] := q_in[k].word;
        p.fifo.count := p.fifo.count + 1;
      endif;
      if modcod_in[k].valid then
        p.pending_valid := true;
        p.pending_modcod := modcod_in[k].modcod;
      endif;
      if ready_in[k] then
        assert p.request_age < 2 "close_ready without a close_request";
      endif;
      drain(k);
      pack(k, ready_in[k] & p.close_request);
      partition_status(k);
    endalias;
  endfor;
  age_held();
end;

-- Nothing in flight and the source between packets
function quiet() : boolean;
begin
  return !ingress_full & !source_open & !select_open
    & forall k : carrier_t do
        queue[k].count = 0 & !q_message[k].valid & !credit_message[k].valid
        & !overhead_message[k].valid & !switch_message[k].valid & !modcod_message[k].valid
        & part[k].fifo.count = 0 & part[k].fill.state = EMPTY & part[k].drain.state = EMPTY
        & part[k].carry = 0 & !part[k].packing & !top[k].charge_valid
        & top[k].outstanding = 0 & top[k].finish = 0
      endforall;
end;

function complete() : boolean;
begin
  return quiet() & forall s : stream_t do emitted[s] = PACKETS & expect[s] = PACKETS endforall;
end;

-- Source actions

rule "idle"
  PAUSE_IN_PACKET = 1 | !source_open | ingress_full
==>
begin
  tick();
end;

ruleset s : stream_t; k : kind_t do
  rule "start a packet"
    !ingress_full & !source_open & emitted[s] < PACKETS
  ==>
  begin
    size[s][emitted[s]] := 1 + 4 * k;
    emitted[s] := emitted[s] + 1;
    ingress_full := true;
    ingress_config := false;
    ingress_word.stream := s;
    ingress_word.sop := true;
    if k = 0 then
      ingress_word.bytes := 1;
      ingress_word.eop := true;
    else
      ingress_word.bytes := 4;
      ingress_word.eop := false;
      source_open := true;
      source_stream := s;
      source_kind := k;
      source_word := 1;
    endif;
    tick();
  end;
endruleset;

rule "next word"
  !ingress_full & source_open
==>
begin
  ingress_full := true;
  ingress_config := false;
  ingress_word.stream := source_stream;
  ingress_word.sop := false;
  ingress_word.bytes := 1;
  ingress_word.eop := true;
  source_open := false;
  undefine source_stream;
  undefine source_kind;
  undefine source_word;
  tick();
end;

ruleset c : carrier_t; m : modcod_t do
  rule "MODCOD write"
    !ingress_full & !source_open & writes < WRITES
  ==>
  begin
    writes := writes + 1;
    ingress_full := true;
    ingress_config := true;
    ingress_carrier := c;
    ingress_modcod := m;
    tick();
  end;
endruleset;

startstate
begin
  for s : stream_t do
    emitted[s] := 0;
    next_seq[s] := 0;
    expect[s] := 0;
    undefine held[s];
    for n : seq_t do
      undefine size[s][n];
      got[s][n] := false;
    endfor;
    for k : carrier_t do
      mask[s][k] := true;
    endfor;
  endfor;
  mask[1][0] := MASK_STREAM1 = 3;

  source_open := false;
  undefine source_stream;
  undefine source_kind;
  undefine source_word;
  writes := 0;
  ingress_full := false;
  ingress_config := false;
  undefine ingress_carrier;
  undefine ingress_modcod;
  undefine ingress_word;
  finished := false;
  select_open := false;
  undefine select_carrier;
  undefine select_seq;
  clear_messages();

  for k : carrier_t do
    alias t : top[k] do
      t.finish := 0;
      t.outstanding := 0;
      undefine t.cost;
      t.cost[0] := cost_of(k);
      t.bit := 0;
      t.eligible := active(k);
      t.charge_valid := false;
      undefine t.charge;
      t.rebuild := false;
      t.close_ready := false;
      t.pending_valid := false;
      undefine t.pending_modcod;
      undefine t.pending_cost;
      t.stage_valid := false;
      undefine t.stage_cost;
      t.seen_valid := false;
      undefine t.seen_cost;
      t.written_now := false;
      t.written_last := false;
      t.old_left := 0;
    endalias;
    queue[k].count := 0;
    undefine queue[k].entry;

    alias p : part[k] do
      p.modcod := k;
      p.bit := 0;
      p.pending_valid := false;
      undefine p.pending_modcod;
      p.fifo.count := 0;
      undefine p.fifo.entry;
      p.in_packet := false;
      p.packing := false;
      undefine p.stream;
      undefine p.seq;
      p.carry := 0;
      undefine p.carry_eop;
      clear_frame(p.fill);
      clear_frame(p.drain);
      p.close_request := false;
      p.request_age := 2;
      p.q_stall := false;
      p.quiet := SWITCH_HOLD;
    endalias;

    receiver[k].more := false;
    undefine receiver[k].stream;
    undefine receiver[k].seq;
    undefine receiver[k].bytes;
  endfor;
end;

-- A finished run toggles a flag, so that only a stuck run is a fixed point
rule "finished"
  complete()
==>
begin
  finished := !finished;
end;

-- Properties

invariant "finish is zero exactly when nothing is outstanding"
  forall k : carrier_t do
    top[k].charge_valid | top[k].finish >= 0 & ((top[k].finish = 0) = (top[k].outstanding = 0))
  endforall;

invariant "an idle system has delivered every packet"
  quiet() -> forall s : stream_t do expect[s] = emitted[s] endforall;
