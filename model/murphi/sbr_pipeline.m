-- partition storage pipeline, one rule firing per clock cycle

const
  WQ_DEPTH: 2;
  BANKS: 2;
  NUM_PRB: 2;
  PRB_QUADS: 2;
  SYM_QUADS: NUM_PRB * PRB_QUADS;
  BUF_ROWS: SYM_QUADS / BANKS;
  SYM_NUMBERS: 6;
  MAX_IN_FLIGHT: 3;
  OUT_DEPTH: 2;

  -- rules as decided; the other value gives the old rule
  HANDOVER_AT_HEAD: true;   -- false: a queued write waits for the readout
  BIT_AT_WRITE: false;      -- true: bit set by the bank write (old check only)
  FINISHED_HOLDS: true;     -- false: only a buffer being read holds its PRBs
  EOS_WAITS_READ: true;     -- false: eos leaves while the occupant is read
  OPEN_WAITS_DRAIN: true;   -- false: a symbol may open a buffer still draining
  READ_TWICE: true;         -- false: copies written into the next buffer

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

  beat_t: record
    valid: boolean;
    sym: sym_t;
    prb: prb_t;
    rep: boolean;
    eos: boolean;
    marker: boolean;
    copy_part: boolean;
  end;

  write_side_t: enum { W_FREE, W_FILL, W_CLOSE };
  read_side_t: enum { R_EMPTY, R_HELD, R_READ };

  buffer_t: record
    write_side: write_side_t;
    write_sym: sym_t;
    has_copy: boolean;
    read_side: read_side_t;
    read_sym: sym_t;
    passes: pass_t;
    pass: pass_t;
    copy_ready: boolean;
    written: array[prb_t] of boolean;
    repeat: array[prb_t] of boolean;
  end;

var
  -- source of beats (the layer's traffic after the top)
  source_active: boolean;
  source_sym: sym_t;
  source_sent: array[prb_t] of boolean;
  source_rep: boolean;
  copy_due: boolean;

  head: beat_t;

  -- partition state
  open: boolean;
  open_buffer: buf_t;
  open_rep: boolean;
  next_is_copy: boolean;
  copy_buffer: buf_t;
  write_pointer: buf_t;
  buffers: array[buf_t] of buffer_t;
  queues: array[bank_t] of queue_t;
  banks: array[bank_t] of array[row_t] of sym_t;
  read_buffer: buf_t;
  reading: boolean;
  read_quad: quad_t;
  out_count: 0..OUT_DEPTH;

  -- checker state
  expect: array[sym_t] of array[prb_t] of boolean;
  is_copy: array[sym_t] of boolean;
  port_sym: sym_t;
  in_flight: 0..MAX_IN_FLIGHT;

-- address mapping, scaled from bank (q + 4b) mod 8, row 128b + q/8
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

function last_pass(b: buf_t): boolean;
begin
  return buffers[b].pass = buffers[b].passes;
end;

-- the previous occupant no longer needs PRB p of buffer b
function read_past(b: buf_t; p: prb_t): boolean;
begin
  if buffers[b].read_side = R_EMPTY then
    return true;
  elsif buffers[b].read_side = R_HELD then
    return !FINISHED_HOLDS & last_pass(b);
  else
    return last_pass(b) & reading & read_buffer = b & read_quad >= (p + 1) * PRB_QUADS;
  end;
end;

function pending_writes(b: buf_t): boolean;
begin
  return exists k: bank_t do
    exists i: slot_t do i < queues[k].count & queues[k].entry[i].buffer = b end
  end;
end;

-- buffer that the beat at the head writes
function head_buffer(): buf_t;
begin
  if !READ_TWICE then
    if head.copy_part then
      return next_sym(head.sym) % 2;
    end;
    return head.sym % 2;
  end;
  if open then
    return open_buffer;
  end;
  return write_pointer;
end;

function head_is_copy_marker(): boolean;
begin
  return READ_TWICE & !open & next_is_copy;
end;

function owner_ok(b: buf_t; s: sym_t): boolean;
begin
  if buffers[b].write_side = W_FREE then
    return true;
  elsif buffers[b].write_side = W_FILL then
    return buffers[b].write_sym = s;
  else
    return !OPEN_WAITS_DRAIN;
  end;
end;

function queues_have_room(b: buf_t; p: prb_t): boolean;
begin
  return forall k: 0..PRB_QUADS-1 do
    queues[bank_of(b, p * PRB_QUADS + k)].count < WQ_DEPTH
  end;
end;

function head_can_leave(): boolean;
var b: buf_t; s: sym_t;
begin
  if !head.valid then
    return false;
  end;

  -- a copy marker waits for its source to finish, then enables pass 2
  if head_is_copy_marker() then
    return buffers[copy_buffer].read_side != R_EMPTY
         & buffers[copy_buffer].read_sym = prev_sym(head.sym);
  end;

  b := head_buffer();
  s := head.sym;
  if head.copy_part then
    s := next_sym(head.sym);
  end;
  if !owner_ok(b, s) then
    return false;
  end;
  if !head.marker then
    if HANDOVER_AT_HEAD & !read_past(b, head.prb) then
      return false;
    end;
    if !queues_have_room(b, head.prb) then
      return false;
    end;
  end;
  if head.eos & !head.copy_part then
    if EOS_WAITS_READ & buffers[b].read_side != R_EMPTY then
      return false;
    end;
  end;
  return true;
end;

-- readout bank use
function read_bit(): boolean;
var b: buf_t; p: prb_t;
begin
  b := read_buffer;
  p := prb_of(read_quad);
  if buffers[b].pass = 2 then
    return buffers[b].repeat[p];
  end;
  return buffers[b].written[p];
end;

function read_wants_bank(): boolean;
begin
  return reading & out_count < OUT_DEPTH & read_bit();
end;

function read_bank(): bank_t;
begin
  return bank_of(read_buffer, read_quad);
end;

function queue_head_ready(k: bank_t): boolean;
var e: write_t;
begin
  if queues[k].count = 0 then
    return false;
  end;
  e := queues[k].entry[0];
  return HANDOVER_AT_HEAD | read_past(e.buffer, prb_of(e.quad));
end;

function read_granted(): boolean;
begin
  return read_wants_bank() & queues[read_bank()].count < WQ_DEPTH;
end;

function read_can_issue(): boolean;
begin
  return reading & out_count < OUT_DEPTH & (!read_bit() | read_granted());
end;

function head_free_next(): boolean;
begin
  return !head.valid | (head_can_leave() & !head.copy_part);
end;

-- what the source may send next: 0 nothing, 1 marker, 2 + 4p + 2r + e a PRB
function choice_ok(c: 0..9): boolean;
var p: prb_t; r: boolean;
begin
  if c = 0 then
    return true;
  end;
  if !head_free_next() then
    return false;
  end;
  if !source_active & in_flight = MAX_IN_FLIGHT & !(copy_due & READ_TWICE) then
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

procedure enqueue(b: buf_t; p: prb_t; tag: sym_t);
var k: bank_t; q: quad_t;
begin
  for i: 0..PRB_QUADS-1 do
    q := p * PRB_QUADS + i;
    k := bank_of(b, q);
    assert queues[k].count < WQ_DEPTH "write queue overflow";
    queues[k].entry[queues[k].count].buffer := b;
    queues[k].entry[queues[k].count].quad := q;
    queues[k].entry[queues[k].count].tag := tag;
    queues[k].count := queues[k].count + 1;
  end;
end;

procedure set_bits(b: buf_t; p: prb_t; rep: boolean);
begin
  assert !buffers[b].written[p] "written bit set again before the previous occupant read it";
  buffers[b].written[p] := true;
  if rep & READ_TWICE then
    buffers[b].repeat[p] := true;
  end;
end;

procedure open_buffer_for(b: buf_t; s: sym_t);
begin
  if buffers[b].write_side = W_FILL & buffers[b].write_sym = s then
    return;
  end;
  assert buffers[b].write_side = W_FREE "symbol opened a buffer whose previous occupant has not finished";
  buffers[b].write_side := W_FILL;
  buffers[b].write_sym := s;
  buffers[b].has_copy := false;
end;

procedure head_leave();
var b: buf_t; s: sym_t;
begin
  if head_is_copy_marker() then
    assert head.marker "PRB data in a copy symbol";
    buffers[copy_buffer].copy_ready := true;
    next_is_copy := false;
    undefine copy_buffer;
    return;
  end;

  b := head_buffer();
  s := head.sym;
  if head.copy_part then
    s := next_sym(head.sym);
  end;
  open_buffer_for(b, s);

  if !head.copy_part & !open then
    open := true;
    open_buffer := b;
    open_rep := false;
    write_pointer := 1 - write_pointer;
  end;

  if !head.marker then
    if !BIT_AT_WRITE then
      set_bits(b, head.prb, head.rep & !head.copy_part);
    end;
    enqueue(b, head.prb, head.sym);
    if head.rep & !head.copy_part then
      open_rep := true;
      buffers[b].has_copy := true;
    end;
  end;

  if head.eos & !head.copy_part then
    buffers[b].write_side := W_CLOSE;
    next_is_copy := open_rep;
    if open_rep then
      copy_buffer := b;
    end;
    open := false;
    undefine open_buffer;
    undefine open_rep;
  end;
end;

procedure finish(b: buf_t);
begin
  assert buffers[b].read_side = R_EMPTY "symbol finished in a buffer that still holds an unread symbol";
  buffers[b].read_side := R_HELD;
  buffers[b].read_sym := buffers[b].write_sym;
  buffers[b].pass := 1;
  buffers[b].copy_ready := false;
  if READ_TWICE & buffers[b].has_copy then
    buffers[b].passes := 2;
  else
    buffers[b].passes := 1;
  end;
  buffers[b].write_side := W_FREE;
  undefine buffers[b].write_sym;
  undefine buffers[b].has_copy;
end;

procedure read_issue();
var b: buf_t; p: prb_t; k: bank_t; r: row_t; s: sym_t; v: value_t; want: value_t; bit: boolean;
begin
  b := read_buffer;
  p := prb_of(read_quad);
  k := bank_of(b, read_quad);
  r := row_of(b, read_quad);
  s := (buffers[b].read_sym + buffers[b].pass - 1) % SYM_NUMBERS;
  bit := read_bit();

  assert s = port_sym "symbol read out of order";

  if bit then
    assert !isundefined(banks[k][r]) "read of a quad that was never written or already released";
    v := banks[k][r];
  else
    v := ZERO;
  end;
  if expect[s][p] then
    if is_copy[s] then
      want := prev_sym(s);
    else
      want := s;
    end;
  else
    want := ZERO;
  end;
  assert v = want "quad read differs from the quad written for its symbol";

  -- the copy pass skips PRBs without a repeat bit, so release by the written bit
  if last_pass(b) then
    if buffers[b].written[p] then
      undefine banks[k][r];
    end;
    if read_quad % PRB_QUADS = PRB_QUADS - 1 then
      buffers[b].written[p] := false;
      buffers[b].repeat[p] := false;
    end;
  end;

  out_count := out_count + 1;

  if read_quad = SYM_QUADS - 1 then
    for i: prb_t do
      expect[s][i] := false;
    end;
    is_copy[s] := false;
    port_sym := next_sym(port_sym);
    reading := false;
    undefine read_quad;
    if last_pass(b) then
      in_flight := in_flight - 1;
      buffers[b].read_side := R_EMPTY;
      undefine buffers[b].read_sym;
      undefine buffers[b].passes;
      undefine buffers[b].pass;
      undefine buffers[b].copy_ready;
      read_buffer := 1 - read_buffer;
    else
      buffers[b].pass := 2;
      buffers[b].read_side := R_HELD;
    end;
  else
    read_quad := read_quad + 1;
  end;
end;

procedure queue_write(k: bank_t);
var e: write_t; r: row_t;
begin
  e := queues[k].entry[0];
  r := row_of(e.buffer, e.quad);
  assert isundefined(banks[k][r]) "write into a quad that its previous occupant has not read";
  banks[k][r] := e.tag;
  if BIT_AT_WRITE then
    buffers[e.buffer].written[prb_of(e.quad)] := true;
  end;
  for i: slot_t do
    if i < WQ_DEPTH - 1 then
      queues[k].entry[i] := queues[k].entry[i + 1];
    end;
  end;
  queues[k].count := queues[k].count - 1;
  undefine queues[k].entry[queues[k].count];
end;

procedure source_send(c: 0..9);
var p: prb_t; r: boolean; e: boolean; s: sym_t;
begin
  if !source_active then
    source_active := true;
    for i: prb_t do
      source_sent[i] := false;
    end;
    source_rep := false;
    is_copy[source_sym] := copy_due;
    if !(copy_due & READ_TWICE) then
      in_flight := in_flight + 1;
    end;
    copy_due := false;
  end;
  s := source_sym;
  head.valid := true;
  head.sym := s;
  if c = 1 then
    head.marker := true;
    head.eos := true;
    head.rep := false;
    head.copy_part := false;
    undefine head.prb;
    e := true;
  else
    p := ((c - 2) / 4) % NUM_PRB;
    r := (c - 2) % 4 >= 2;
    e := (c - 2) % 2 = 1;
    head.marker := false;
    head.prb := p;
    head.rep := r;
    head.eos := e;
    head.copy_part := r & !READ_TWICE;
    source_sent[p] := true;
    expect[s][p] := true;
    if r then
      source_rep := true;
      expect[next_sym(s)][p] := true;
    end;
  end;
  if e then
    copy_due := source_rep;
    source_active := false;
    undefine source_sent;
    undefine source_rep;
    source_sym := next_sym(s);
  end;
end;

ruleset ready: boolean; choice: 0..9 do
rule "cycle"
  choice_ok(choice)
==>
var
  issue: boolean;
  start: boolean;
  leave: boolean;
  write: array[bank_t] of boolean;
  done: array[buf_t] of boolean;
begin
  -- decisions on the registers at the start of the cycle
  issue := read_can_issue();
  start := !reading & buffers[read_buffer].read_side = R_HELD
         & (buffers[read_buffer].pass = 1 | buffers[read_buffer].copy_ready);
  leave := head_can_leave();
  for k: bank_t do
    write[k] := queue_head_ready(k) & !(read_granted() & read_bank() = k);
  end;
  for b: buf_t do
    done[b] := buffers[b].write_side = W_CLOSE & !pending_writes(b);
  end;

  -- bank reads and writes
  if issue then
    read_issue();
  end;
  for k: bank_t do
    if write[k] then
      queue_write(k);
    end;
  end;

  -- buffer hand-over to the readout
  for b: buf_t do
    if done[b] then
      finish(b);
    end;
  end;

  -- a repeated PRB under the old rule leaves in two cycles, copy first
  if leave then
    head_leave();
    if head.copy_part then
      head.copy_part := false;
    else
      undefine head;
      head.valid := false;
    end;
  end;

  if start then
    reading := true;
    read_quad := 0;
    buffers[read_buffer].read_side := R_READ;
  end;

  -- iFFT port
  if ready & out_count > 0 then
    out_count := out_count - 1;
  end;

  if choice != 0 then
    source_send(choice);
  end;
end;
end;

startstate
begin
  source_active := false;
  source_sym := 0;
  undefine source_sent;
  undefine source_rep;
  copy_due := false;
  undefine head;
  head.valid := false;
  open := false;
  undefine open_buffer;
  undefine open_rep;
  next_is_copy := false;
  undefine copy_buffer;
  write_pointer := 0;
  for b: buf_t do
    buffers[b].write_side := W_FREE;
    undefine buffers[b].write_sym;
    undefine buffers[b].has_copy;
    buffers[b].read_side := R_EMPTY;
    undefine buffers[b].read_sym;
    undefine buffers[b].passes;
    undefine buffers[b].pass;
    undefine buffers[b].copy_ready;
    for p: prb_t do
      buffers[b].written[p] := false;
      buffers[b].repeat[p] := false;
    end;
  end;
  for k: bank_t do
    queues[k].count := 0;
    undefine queues[k].entry;
  end;
  undefine banks;
  read_buffer := 0;
  reading := false;
  undefine read_quad;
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
    buffers[b].repeat[p] -> buffers[b].written[p]
  end end;

invariant "queued writes target released quads"
  HANDOVER_AT_HEAD ->
  forall k: bank_t do forall i: slot_t do
    i < queues[k].count
    -> isundefined(banks[k][row_of(queues[k].entry[i].buffer, queues[k].entry[i].quad)])
  end end;

cover "copy pass read from the source buffer"
  !READ_TWICE | exists b: buf_t do buffers[b].read_side = R_READ & buffers[b].pass = 2 end;

cover "copy pass skips a PRB without a repeat bit"
  !READ_TWICE | reading & buffers[read_buffer].pass = 2
  & buffers[read_buffer].written[prb_of(read_quad)]
  & !buffers[read_buffer].repeat[prb_of(read_quad)];

cover "one buffer read, the other finished, a third symbol at the head"
  exists b: buf_t do
    buffers[b].read_side = R_READ & buffers[1 - b].read_side = R_HELD & head.valid
  end;

cover "head waits for the readout to pass its PRB"
  head.valid & !head.marker & buffers[head_buffer()].read_side = R_READ
  & !read_past(head_buffer(), head.prb);

-- with one entry every queued write goes first, with two or more the room
-- check keeps a queue from being full when the readout comes to its bank
cover "read waits for a full write queue"
  WQ_DEPTH > 1 | reading & read_wants_bank() & queues[read_bank()].count = WQ_DEPTH;

invariant "read never waits for a full queue of two or more"
  WQ_DEPTH = 1 | !HANDOVER_AT_HEAD | !(reading & read_wants_bank() & queues[read_bank()].count = WQ_DEPTH);

cover "queued write waits for a read"
  WQ_DEPTH = 1 | reading & read_granted() & queues[read_bank()].count > 0;

cover "readout stalled by the iFFT"
  reading & out_count = OUT_DEPTH;

liveness "every symbol is read out"
  in_flight = 0 & out_count = 0;
