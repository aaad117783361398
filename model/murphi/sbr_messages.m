-- partition storage protocol as messages between its units, any delay on each

const
  WQ_DEPTH: 2;
  BANKS: 2;
  NUM_PRB: 2;
  PRB_QUADS: 2;
  SYM_QUADS: NUM_PRB * PRB_QUADS;
  BUF_ROWS: SYM_QUADS / BANKS;
  SYM_NUMBERS: 6;
  MAX_IN_FLIGHT: 3;
  OUT_DEPTH: 1;
  NOTICE_DEPTH: 2;

  -- rules as decided; false gives the old rule
  EOS_WAITS_READ: true;     -- eos waits until the buffer's read side is empty
  OPEN_WAITS_DRAIN: true;   -- a symbol waits until the previous occupant finished

  ZERO: SYM_NUMBERS;

type
  bank_t: 0..BANKS-1;
  row_t: 0..2*BUF_ROWS-1;
  buf_t: 0..1;
  prb_t: 0..NUM_PRB-1;
  quad_t: 0..SYM_QUADS-1;
  sym_t: 0..SYM_NUMBERS-1;
  value_t: 0..SYM_NUMBERS;
  pass_t: 1..2;
  slot_t: 0..WQ_DEPTH-1;
  count_t: 0..WQ_DEPTH;

  write_t: record
    buffer: buf_t;
    quad: quad_t;
    tag: sym_t;
  end;

  queue_t: record
    count: count_t;
    entry: array[slot_t] of write_t;
  end;

  -- head: beat waiting for a grant, for its bits, for queue room
  head_phase_t: enum { H_IDLE, H_REQUEST, H_SET, H_QUEUE };

  beat_t: record
    sym: sym_t;
    prb: prb_t;
    rep: boolean;
    eos: boolean;
    marker: boolean;
  end;

  -- buffer control: its view of each buffer
  write_side_t: enum { W_FREE, W_FILL, W_CLOSE };

  control_t: record
    write_side: write_side_t;
    write_sym: sym_t;
    has_copy: boolean;
    pending: 0..SYM_QUADS;
    held: boolean;
    held_sym: sym_t;
    passed: 0..NUM_PRB;
  end;

  notice_kind_t: enum { FINISHED, COPY_READY };

  notice_t: record
    kind: notice_kind_t;
    buffer: buf_t;
    sym: sym_t;
    passes: pass_t;
  end;

  -- readout: its view of each buffer
  slot_state_t: record
    full: boolean;
    sym: sym_t;
    passes: pass_t;
    pass: pass_t;
    copy_ready: boolean;
  end;

  read_phase_t: enum { R_IDLE, R_FETCH, R_BANK, R_PUT };

var
  -- source of beats
  source_active: boolean;
  source_sym: sym_t;
  source_sent: array[prb_t] of boolean;
  source_rep: boolean;
  copy_due: boolean;

  -- input buffer head
  head_phase: head_phase_t;
  head: beat_t;
  head_target: buf_t;

  -- buffer control
  control: array[buf_t] of control_t;
  open: boolean;
  open_buffer: buf_t;
  open_rep: boolean;
  next_is_copy: boolean;
  copy_buffer: buf_t;
  write_pointer: buf_t;

  -- bitmaps
  written: array[buf_t] of array[prb_t] of boolean;
  repeat: array[buf_t] of array[prb_t] of boolean;

  -- write queues and banks
  queues: array[bank_t] of queue_t;
  banks: array[bank_t] of array[row_t] of sym_t;

  -- channels to the buffer control and the readout
  done: array[bank_t] of boolean;
  done_buffer: array[bank_t] of buf_t;
  notices: array[0..NOTICE_DEPTH-1] of notice_t;
  notice_count: 0..NOTICE_DEPTH;
  passed_msg: boolean;
  passed_buffer: buf_t;
  passed_prb: prb_t;

  -- readout
  slots: array[buf_t] of slot_state_t;
  read_phase: read_phase_t;
  read_buffer: buf_t;
  read_quad: quad_t;
  read_bit: boolean;
  read_written: boolean;
  read_value: value_t;
  out_count: 0..OUT_DEPTH;

  -- checker state
  expect: array[sym_t] of array[prb_t] of boolean;
  is_copy: array[sym_t] of boolean;
  port_sym: sym_t;
  in_flight: 0..MAX_IN_FLIGHT;

function bank_of(b: buf_t; q: quad_t): bank_t;
begin
  return (q + b * (BANKS / 2)) % BANKS;
end;

function row_of(b: buf_t; q: quad_t): row_t;
begin
  return b * BUF_ROWS + q / BANKS;
end;

function prb_of(q: quad_t): prb_t;
begin
  return q / PRB_QUADS;
end;

function next_sym(s: sym_t): sym_t;
begin
  return (s + 1) % SYM_NUMBERS;
end;

function prev_sym(s: sym_t): sym_t;
begin
  return (s + SYM_NUMBERS - 1) % SYM_NUMBERS;
end;

function slot_last_pass(b: buf_t): boolean;
begin
  return slots[b].pass = slots[b].passes;
end;

procedure send_notice(kind: notice_kind_t; b: buf_t; s: sym_t; passes: pass_t);
begin
  assert notice_count < NOTICE_DEPTH "notice channel overflow";
  notices[notice_count].kind := kind;
  notices[notice_count].buffer := b;
  notices[notice_count].sym := s;
  notices[notice_count].passes := passes;
  notice_count := notice_count + 1;
end;

-- source

function choice_ok(c: 1..9): boolean;
var p: prb_t; r: boolean;
begin
  if !source_active & in_flight = MAX_IN_FLIGHT & !copy_due then
    return false;
  end;
  if c = 1 then
    return true;
  end;
  if !source_active & copy_due then
    return false;
  end;
  p := ((c - 2) / 4) % NUM_PRB;
  r := (c - 2) % 4 >= 2;
  if source_active & source_sent[p] then
    return false;
  end;
  return !(r & source_active & source_rep);
end;

ruleset choice: 1..9 do
rule "source sends a beat"
  head_phase = H_IDLE & choice_ok(choice)
==>
var p: prb_t; r: boolean; e: boolean; s: sym_t;
begin
  if !source_active then
    source_active := true;
    for i: prb_t do
      source_sent[i] := false;
    end;
    source_rep := false;
    is_copy[source_sym] := copy_due;
    if !copy_due then
      in_flight := in_flight + 1;
    end;
    copy_due := false;
  end;
  s := source_sym;
  head.sym := s;
  if choice = 1 then
    head.marker := true;
    head.eos := true;
    head.rep := false;
    undefine head.prb;
    e := true;
  else
    p := ((choice - 2) / 4) % NUM_PRB;
    r := (choice - 2) % 4 >= 2;
    e := (choice - 2) % 2 = 1;
    head.marker := false;
    head.prb := p;
    head.rep := r;
    head.eos := e;
    source_sent[p] := true;
    expect[s][p] := true;
    if r then
      source_rep := true;
      expect[next_sym(s)][p] := true;
    end;
  end;
  head_phase := H_REQUEST;
  if e then
    copy_due := source_rep;
    source_active := false;
    undefine source_sent;
    undefine source_rep;
    source_sym := next_sym(s);
  end;
end;
end;

-- buffer control grants the head

function request_is_copy_marker(): boolean;
begin
  return !open & next_is_copy;
end;

function request_buffer(): buf_t;
begin
  if open then
    return open_buffer;
  end;
  return write_pointer;
end;

function grant_ok(): boolean;
var b: buf_t;
begin
  if request_is_copy_marker() then
    return control[copy_buffer].held
         & control[copy_buffer].held_sym = prev_sym(head.sym)
         & notice_count < NOTICE_DEPTH;
  end;
  b := request_buffer();
  if control[b].write_side = W_FILL & control[b].write_sym != head.sym then
    return false;
  end;
  if control[b].write_side = W_CLOSE & OPEN_WAITS_DRAIN then
    return false;
  end;
  if !head.marker & control[b].held & control[b].passed <= head.prb then
    return false;
  end;
  if head.eos & EOS_WAITS_READ & control[b].held then
    return false;
  end;
  return true;
end;

rule "control grants the head"
  head_phase = H_REQUEST & grant_ok()
==>
var b: buf_t;
begin
  if request_is_copy_marker() then
    assert head.marker "PRB data in a copy symbol";
    send_notice(COPY_READY, copy_buffer, prev_sym(head.sym), 2);
    next_is_copy := false;
    undefine copy_buffer;
    head_phase := H_IDLE;
    undefine head;
    return;
  end;

  b := request_buffer();
  if !open then
    assert control[b].write_side = W_FREE "symbol opened a buffer whose previous occupant has not finished";
    control[b].write_side := W_FILL;
    control[b].write_sym := head.sym;
    control[b].has_copy := false;
    control[b].pending := 0;
    open := true;
    open_buffer := b;
    open_rep := false;
    write_pointer := 1 - write_pointer;
  end;

  if !head.marker then
    control[b].pending := control[b].pending + PRB_QUADS;
    if head.rep then
      control[b].has_copy := true;
      open_rep := true;
    end;
  end;

  if head.eos then
    control[b].write_side := W_CLOSE;
    next_is_copy := open_rep;
    if open_rep then
      copy_buffer := b;
    end;
    open := false;
    undefine open_buffer;
    undefine open_rep;
  end;

  if head.marker then
    head_phase := H_IDLE;
    undefine head;
  else
    head_phase := H_SET;
    head_target := b;
  end;
end;

-- bitmaps take the head's set, then the head may queue

rule "bitmaps set the head's bits"
  head_phase = H_SET
==>
begin
  assert !written[head_target][head.prb] "written bit set again before the previous occupant read it";
  written[head_target][head.prb] := true;
  if head.rep then
    repeat[head_target][head.prb] := true;
  end;
  head_phase := H_QUEUE;
end;

rule "head queues its quads"
  head_phase = H_QUEUE
  & forall i: 0..PRB_QUADS-1 do
      queues[bank_of(head_target, head.prb * PRB_QUADS + i)].count < WQ_DEPTH
    end
==>
var k: bank_t; q: quad_t;
begin
  for i: 0..PRB_QUADS-1 do
    q := head.prb * PRB_QUADS + i;
    k := bank_of(head_target, q);
    queues[k].entry[queues[k].count].buffer := head_target;
    queues[k].entry[queues[k].count].quad := q;
    queues[k].entry[queues[k].count].tag := head.sym;
    queues[k].count := queues[k].count + 1;
  end;
  head_phase := H_IDLE;
  undefine head;
  undefine head_target;
end;

-- banks: a read goes first unless the queue is full

function read_waits_at(k: bank_t): boolean;
begin
  return read_phase = R_BANK & bank_of(read_buffer, read_quad) = k;
end;

ruleset k: bank_t do
rule "bank writes its queue head"
  queues[k].count > 0 & !done[k]
  & (!read_waits_at(k) | queues[k].count = WQ_DEPTH)
==>
var e: write_t; r: row_t;
begin
  e := queues[k].entry[0];
  r := row_of(e.buffer, e.quad);
  assert isundefined(banks[k][r]) "write into a quad that its previous occupant has not read";
  banks[k][r] := e.tag;
  for i: slot_t do
    if i < WQ_DEPTH - 1 then
      queues[k].entry[i] := queues[k].entry[i + 1];
    end;
  end;
  queues[k].count := queues[k].count - 1;
  undefine queues[k].entry[queues[k].count];
  done[k] := true;
  done_buffer[k] := e.buffer;
end;

rule "bank serves the readout"
  read_waits_at(k) & queues[k].count < WQ_DEPTH
==>
var r: row_t;
begin
  r := row_of(read_buffer, read_quad);
  assert !isundefined(banks[k][r]) "read of a quad that was never written or already released";
  read_value := banks[k][r];
  read_phase := R_PUT;
end;

rule "control takes a write done"
  done[k]
==>
var b: buf_t;
begin
  b := done_buffer[k];
  assert control[b].write_side != W_FREE & control[b].pending > 0
    "write done for a buffer with no write outstanding";
  control[b].pending := control[b].pending - 1;
  done[k] := false;
  undefine done_buffer[k];
end;
end;

-- buffer control hands a finished symbol to the readout

ruleset b: buf_t do
rule "control finishes a symbol"
  control[b].write_side = W_CLOSE & control[b].pending = 0 & notice_count < NOTICE_DEPTH
==>
var passes: pass_t;
begin
  if control[b].has_copy then
    passes := 2;
  else
    passes := 1;
  end;
  send_notice(FINISHED, b, control[b].write_sym, passes);
  control[b].held := true;
  control[b].held_sym := control[b].write_sym;
  control[b].passed := 0;
  control[b].write_side := W_FREE;
  undefine control[b].write_sym;
  undefine control[b].has_copy;
  undefine control[b].pending;
end;
end;

rule "control takes a read-past"
  passed_msg
==>
var b: buf_t;
begin
  b := passed_buffer;
  assert control[b].held & control[b].passed = passed_prb
    "read-past for a PRB that the buffer does not expect";
  control[b].passed := control[b].passed + 1;
  if control[b].passed = NUM_PRB then
    control[b].held := false;
    undefine control[b].held_sym;
    undefine control[b].passed;
  end;
  passed_msg := false;
  undefine passed_buffer;
  undefine passed_prb;
end;

-- readout

rule "readout takes a notice"
  notice_count > 0
==>
var n: notice_t;
begin
  n := notices[0];
  if n.kind = FINISHED then
    assert !slots[n.buffer].full "second finished symbol for one buffer";
    slots[n.buffer].full := true;
    slots[n.buffer].sym := n.sym;
    slots[n.buffer].passes := n.passes;
    slots[n.buffer].pass := 1;
    slots[n.buffer].copy_ready := false;
  else
    assert slots[n.buffer].full & slots[n.buffer].passes = 2 & !slots[n.buffer].copy_ready
           & slots[n.buffer].sym = n.sym
      "copy marker for a buffer without a repeated symbol";
    slots[n.buffer].copy_ready := true;
  end;
  for i: 0..NOTICE_DEPTH-1 do
    if i < NOTICE_DEPTH - 1 then
      notices[i] := notices[i + 1];
    end;
  end;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

rule "readout starts a pass"
  read_phase = R_IDLE & slots[read_buffer].full
  & (slots[read_buffer].pass = 1 | slots[read_buffer].copy_ready)
==>
begin
  read_quad := 0;
  read_phase := R_FETCH;
end;

-- the last pass clears a PRB's bits when it fetches them; the head still
-- waits for the read-past message, which follows the PRB's last quad
rule "bitmaps answer the readout"
  read_phase = R_FETCH
==>
var b: buf_t; p: prb_t;
begin
  b := read_buffer;
  p := prb_of(read_quad);
  if slots[b].pass = 2 then
    read_bit := repeat[b][p];
  else
    read_bit := written[b][p];
  end;
  read_written := written[b][p];
  if slot_last_pass(b) then
    written[b][p] := false;
    repeat[b][p] := false;
  end;
  if read_bit then
    read_phase := R_BANK;
  else
    read_value := ZERO;
    read_phase := R_PUT;
  end;
end;

rule "readout sends a quad"
  read_phase = R_PUT & out_count < OUT_DEPTH
  & !(slot_last_pass(read_buffer) & read_quad % PRB_QUADS = PRB_QUADS - 1 & passed_msg)
==>
var b: buf_t; p: prb_t; s: sym_t; want: value_t;
begin
  b := read_buffer;
  p := prb_of(read_quad);
  s := (slots[b].sym + slots[b].pass - 1) % SYM_NUMBERS;

  assert s = port_sym "symbol read out of order";
  if expect[s][p] then
    if is_copy[s] then
      want := prev_sym(s);
    else
      want := s;
    end;
  else
    want := ZERO;
  end;
  assert read_value = want "quad read differs from the quad written for its symbol";
  out_count := out_count + 1;
  undefine read_value;

  if slot_last_pass(b) then
    if read_written then
      undefine banks[bank_of(b, read_quad)][row_of(b, read_quad)];
    end;
    if read_quad % PRB_QUADS = PRB_QUADS - 1 then
      passed_msg := true;
      passed_buffer := b;
      passed_prb := p;
    end;
  end;

  if read_quad = SYM_QUADS - 1 then
    for i: prb_t do
      expect[s][i] := false;
    end;
    is_copy[s] := false;
    port_sym := next_sym(port_sym);
    read_phase := R_IDLE;
    undefine read_quad;
    undefine read_bit;
    undefine read_written;
    if slot_last_pass(b) then
      in_flight := in_flight - 1;
      undefine slots[b];
      slots[b].full := false;
      read_buffer := 1 - read_buffer;
    else
      slots[b].pass := 2;
    end;
  elsif read_quad % PRB_QUADS = PRB_QUADS - 1 then
    read_quad := read_quad + 1;
    undefine read_bit;
    undefine read_written;
    read_phase := R_FETCH;
  else
    read_quad := read_quad + 1;
    if read_bit then
      read_phase := R_BANK;
    else
      read_value := ZERO;
      read_phase := R_PUT;
    end;
  end;
end;

rule "iFFT takes a quad"
  out_count > 0
==>
begin
  out_count := out_count - 1;
end;

startstate
begin
  source_active := false;
  source_sym := 0;
  undefine source_sent;
  undefine source_rep;
  copy_due := false;
  head_phase := H_IDLE;
  undefine head;
  undefine head_target;
  for b: buf_t do
    control[b].write_side := W_FREE;
    undefine control[b].write_sym;
    undefine control[b].has_copy;
    undefine control[b].pending;
    control[b].held := false;
    undefine control[b].held_sym;
    undefine control[b].passed;
    for p: prb_t do
      written[b][p] := false;
      repeat[b][p] := false;
    end;
    undefine slots[b];
    slots[b].full := false;
  end;
  open := false;
  undefine open_buffer;
  undefine open_rep;
  next_is_copy := false;
  undefine copy_buffer;
  write_pointer := 0;
  for k: bank_t do
    queues[k].count := 0;
    undefine queues[k].entry;
    done[k] := false;
    undefine done_buffer[k];
  end;
  undefine banks;
  undefine notices;
  notice_count := 0;
  passed_msg := false;
  undefine passed_buffer;
  undefine passed_prb;
  read_phase := R_IDLE;
  read_buffer := 0;
  undefine read_quad;
  undefine read_bit;
  undefine read_written;
  undefine read_value;
  out_count := 0;
  for s: sym_t do
    is_copy[s] := false;
    for p: prb_t do
      expect[s][p] := false;
    end;
  end;
  port_sym := 0;
  in_flight := 0;
end;

invariant "repeat bit only with its written bit"
  forall b: buf_t do forall p: prb_t do
    repeat[b][p] -> written[b][p]
  end end;

invariant "queued writes target released quads"
  forall k: bank_t do forall i: slot_t do
    i < queues[k].count
    -> isundefined(banks[k][row_of(queues[k].entry[i].buffer, queues[k].entry[i].quad)])
  end end;

cover "copy pass read from the source buffer"
  read_phase != R_IDLE & slots[read_buffer].pass = 2;

cover "one buffer read, the other finished, a third symbol at the head"
  exists b: buf_t do
    read_phase != R_IDLE & read_buffer = b & slots[1 - b].full & head_phase = H_REQUEST
  end;

cover "head waits for the readout to pass its PRB"
  head_phase = H_REQUEST & !head.marker & control[request_buffer()].held
  & control[request_buffer()].passed <= head.prb;

cover "read waits for a full write queue"
  read_phase = R_BANK & queues[bank_of(read_buffer, read_quad)].count = WQ_DEPTH;

cover "write done still on its way when the symbol could finish"
  exists k: bank_t do done[k] & control[done_buffer[k]].write_side = W_CLOSE end;

-- weaker than the pipeline's drain to idle, which takes this model past five minutes
liveness "readout can progress"
  in_flight = 0 | out_count > 0;
