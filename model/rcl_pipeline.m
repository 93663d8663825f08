const
  PORTS: 2;
  STAGE_DEPTH: 2;
  LOOPED: 2;
  LINE_CHUNKS: 2;
  PLACES: 2;
  MAX_INPUTS: 3;
  CREDIT_LIMIT: 6;

type
  port_t: 0..PORTS-1;
  frame_t: 0..LOOPED-1;
  chunk_t: 0..MAX_INPUTS-1;
  window_t: 0..STAGE_DEPTH;
  kind_t: enum { LINE, LOOP };
  merge_t: enum { IDLE, MERGE_LINE, MERGE_LOOP };

  read_t: record
    valid: boolean;
    port: port_t;
    frame: frame_t;
    index: chunk_t;
  end;

  slot_t: record
    frame: frame_t;
    index: chunk_t;
  end;

  broadcast_t: record
    valid: boolean;
    frame: frame_t;
    index: chunk_t;
  end;

  carry_t: record
    valid: boolean;
    frame: frame_t;
    index: chunk_t;
  end;

  staged_t: record
    kind: kind_t;
    frame: frame_t;
    index: chunk_t;
    first: boolean;
    last: boolean;
  end;

  output_t: record
    valid: boolean;
    chunk: staged_t;
  end;

  parser_reg_t: record
    valid: boolean;
    port: port_t;
    chunk: staged_t;
  end;

  slot_queue_t: record
    count: window_t;
    entry: array[0..STAGE_DEPTH-1] of slot_t;
  end;

  staged_queue_t: record
    count: window_t;
    entry: array[0..STAGE_DEPTH-1] of staged_t;
  end;

  partition_t: record
    bc_in: broadcast_t;
    slots: slot_queue_t;
    carry: carry_t;
    win_free: boolean;
    line_steps: 0..2*LINE_CHUNKS;
    line_merged: 0..LINE_CHUNKS;
    merge: merge_t;
    merge_index: chunk_t;
    loop_next: 0..LOOPED;
    staging: staged_queue_t;
    stg_push: boolean;
    grant_in: boolean;
    out: output_t;
  end;

  state_t: record
    -- top: reentry and loop buffer
    read_frame: array[port_t] of 0..LOOPED;
    read_index: array[port_t] of chunk_t;
    window: array[port_t] of window_t;
    read_next: port_t;
    read_request: read_t;
    bank_out: read_t;
    capture: read_t;

    -- partitions
    part: array[port_t] of partition_t;

    -- top: arbiter and parser register
    stg_push_in: array[port_t] of boolean;
    mirror: array[port_t] of window_t;
    credits: 0..PLACES;
    credit_in: boolean;
    grant: array[port_t] of boolean;
    grant_next: port_t;
    parser_reg: parser_reg_t;

    -- parser and checks
    parser_used: 0..PLACES;
    parser_owed: 0..PLACES;
    rx_open: array[port_t] of boolean;
    rx_kind: array[port_t] of kind_t;
    rx_frame: array[port_t] of frame_t;
    rx_next: array[port_t] of chunk_t;
    rx_looped: array[port_t] of 0..LOOPED;
    rx_line: array[port_t] of 0..1;
    line_wait_mark: array[port_t] of 0..LOOPED;
    credit_check: array[1..CREDIT_LIMIT] of boolean;
  end;

var
  st: state_t;

-- frame shapes: port 0 has a frame whose last read chunk folds into the
-- previous output, then a skewed frame longer than the window; port 1 has
-- a frame longer than the window without skew, then a one-chunk frame
function inputs(p: port_t; f: frame_t): 1..MAX_INPUTS;
begin
  if p = 0 then
    if f = 0 then return 2; else return 3; end;
  else
    if f = 0 then return 3; else return 1; end;
  end;
end;

function skewed(p: port_t; f: frame_t): boolean;
begin
  return p = 0;
end;

function outputs(p: port_t; f: frame_t): 1..MAX_INPUTS;
begin
  if p = 0 & f = 0 then
    return 1;
  end;
  return inputs(p, f);
end;

function line_chunks(p: port_t): 1..LINE_CHUNKS;
begin
  if p = 0 then
    return LINE_CHUNKS;
  end;
  return 1;
end;

function line_waiting(q: partition_t): boolean;
begin
  return q.line_steps > 2 * q.line_merged;
end;

-- the decap can send output chunk k of frame f
function can_emit(q: partition_t; p: port_t; f: frame_t; k: chunk_t): boolean;
begin
  if !q.carry.valid | q.carry.frame != f | q.carry.index != k then
    return false;
  end;
  if !skewed(p, f) | k = inputs(p, f) - 1 then
    return true;
  end;
  return q.slots.count > 0
       & q.slots.entry[0].frame = f
       & q.slots.entry[0].index = k + 1;
end;

procedure pop_slot(var q: partition_t);
begin
  for i: 0..STAGE_DEPTH-2 do
    q.slots.entry[i] := q.slots.entry[i+1];
  end;
  undefine q.slots.entry[STAGE_DEPTH-1];
  q.slots.count := q.slots.count - 1;
end;

procedure clear_carry(var q: partition_t);
begin
  q.carry.valid := false;
  undefine q.carry.frame;
  undefine q.carry.index;
end;

function all_done(): boolean;
begin
  for p: port_t do
    if st.rx_looped[p] < LOOPED | st.rx_line[p] < 1 then
      return false;
    end;
  end;
  return true;
end;

-- one partition for one cycle: n is the next state, st the present one
procedure partition_step(p: port_t; line_step: boolean; var n: partition_t);
var q: partition_t;
    push: boolean;
    c: staged_t;
    k: chunk_t;
    f: frame_t;
    freed: boolean;
    take_line: boolean;
    take_loop: boolean;
    alone: boolean;
begin
  q := st.part[p];
  n := q;
  freed := false;
  alone := false;
  push := false;
  undefine c;

  -- merge: the source is chosen in a cycle of its own, line first
  take_line := false;
  take_loop := false;
  if q.merge = IDLE then
    if q.line_merged < line_chunks(p) & q.line_steps >= 2 * (q.line_merged + 1) then
      n.merge := MERGE_LINE;
    elsif !line_waiting(q) & q.loop_next < LOOPED then
      if can_emit(q, p, q.loop_next, 0) then
        n.merge := MERGE_LOOP;
        n.merge_index := 0;
      end;
    end;
  elsif q.staging.count < STAGE_DEPTH then
    if q.merge = MERGE_LINE then
      take_line := q.line_merged < line_chunks(p)
                 & q.line_steps >= 2 * (q.line_merged + 1);
    else
      take_loop := can_emit(q, p, q.loop_next, q.merge_index);
    end;
  end;

  if take_line then
    c.kind := LINE;
    c.frame := 0;
    c.index := q.line_merged;
    c.first := q.line_merged = 0;
    c.last := q.line_merged = line_chunks(p) - 1;
    push := true;
    n.line_merged := q.line_merged + 1;
    if c.last then
      n.merge := IDLE;
    end;
  end;

  -- decap output, taking the next read chunk into the carry where needed
  if take_loop then
    f := q.loop_next;
    k := q.merge_index;
    assert q.carry.frame = f & q.carry.index = k "decap output built from the wrong chunk";
    if !skewed(p, f) | k = inputs(p, f) - 1 then
      clear_carry(n);
      alone := true;
    elsif outputs(p, f) < inputs(p, f) & k = outputs(p, f) - 1 then
      pop_slot(n);
      clear_carry(n);
      freed := true;
    else
      n.carry.frame := q.slots.entry[0].frame;
      n.carry.index := q.slots.entry[0].index;
      pop_slot(n);
      freed := true;
    end;
    c.kind := LOOP;
    c.frame := f;
    c.index := k;
    c.first := k = 0;
    c.last := k = outputs(p, f) - 1;
    push := true;
    if c.last then
      n.merge := IDLE;
      undefine n.merge_index;
      n.loop_next := q.loop_next + 1;
    else
      n.merge_index := k + 1;
    end;
  end;

  -- carry load from the oldest read chunk, also in the cycle in which the
  -- carry leaves alone
  if (!q.carry.valid | alone) & q.slots.count > 0 then
    n.carry.valid := true;
    n.carry.frame := q.slots.entry[0].frame;
    n.carry.index := q.slots.entry[0].index;
    pop_slot(n);
    freed := true;
  end;
  n.win_free := freed;

  -- broadcast input register into the read slots
  if q.bc_in.valid then
    assert q.slots.count < STAGE_DEPTH "broadcast chunk finds the decap full";
    n.slots.entry[n.slots.count].frame := q.bc_in.frame;
    n.slots.entry[n.slots.count].index := q.bc_in.index;
    n.slots.count := n.slots.count + 1;
  end;
  if st.capture.valid & st.capture.port = p then
    n.bc_in.valid := true;
    n.bc_in.frame := st.capture.frame;
    n.bc_in.index := st.capture.index;
  else
    n.bc_in.valid := false;
    undefine n.bc_in.frame;
    undefine n.bc_in.index;
  end;

  -- staging buffer, granted chunk to the output register
  if q.grant_in then
    assert q.staging.count > 0 "grant finds the staging buffer empty";
    n.out.valid := true;
    n.out.chunk := q.staging.entry[0];
    for i: 0..STAGE_DEPTH-2 do
      n.staging.entry[i] := n.staging.entry[i+1];
    end;
    undefine n.staging.entry[STAGE_DEPTH-1];
    n.staging.count := n.staging.count - 1;
  else
    n.out.valid := false;
    undefine n.out.chunk;
  end;
  if push then
    assert n.staging.count < STAGE_DEPTH "staging place already owned";
    n.staging.entry[n.staging.count] := c;
    n.staging.count := n.staging.count + 1;
  end;
  n.stg_push := push;
  n.grant_in := st.grant[p];

  -- line frame arrival
  if line_step & q.line_steps < 2 * line_chunks(p) then
    n.line_steps := q.line_steps + 1;
  end;
end;

procedure parser_check(m: parser_reg_t; var n: state_t);
var p: port_t;
    size: 1..MAX_INPUTS;
begin
  p := m.port;
  if m.chunk.kind = LINE then
    size := line_chunks(p);
  else
    size := outputs(p, m.chunk.frame);
  end;
  assert m.chunk.first = (m.chunk.index = 0) "start flag on the wrong chunk";
  assert m.chunk.last = (m.chunk.index = size - 1) "end flag on the wrong chunk";

  if !st.rx_open[p] then
    assert m.chunk.first "frame of a port interleaved with another";
    if m.chunk.kind = LINE then
      assert st.rx_line[p] = 0 "line frame repeated";
      assert st.rx_looped[p] = st.line_wait_mark[p] "looped frame sent ahead of a waiting line frame";
    else
      assert m.chunk.frame = st.rx_looped[p] "looped frames out of stored order";
    end;
    n.rx_open[p] := true;
    n.rx_kind[p] := m.chunk.kind;
    n.rx_frame[p] := m.chunk.frame;
  else
    assert m.chunk.kind = st.rx_kind[p] & m.chunk.frame = st.rx_frame[p] "frame of a port interleaved with another";
    assert m.chunk.index = st.rx_next[p] "chunk lost, repeated or out of order";
  end;

  if m.chunk.last then
    n.rx_open[p] := false;
    undefine n.rx_kind[p];
    undefine n.rx_frame[p];
    undefine n.rx_next[p];
    if m.chunk.kind = LINE then
      n.rx_line[p] := 1;
    else
      n.rx_looped[p] := st.rx_looped[p] + 1;
    end;
  else
    n.rx_next[p] := m.chunk.index + 1;
  end;
end;

startstate "reset"
begin
  undefine st;
  for p: port_t do
    st.read_frame[p] := 0;
    st.read_index[p] := 0;
    st.window[p] := 0;
    st.part[p].bc_in.valid := false;
    st.part[p].slots.count := 0;
    st.part[p].carry.valid := false;
    st.part[p].win_free := false;
    st.part[p].line_steps := 0;
    st.part[p].line_merged := 0;
    st.part[p].merge := IDLE;
    st.part[p].loop_next := 0;
    st.part[p].staging.count := 0;
    st.part[p].stg_push := false;
    st.part[p].grant_in := false;
    st.part[p].out.valid := false;
    st.stg_push_in[p] := false;
    st.mirror[p] := 0;
    st.grant[p] := false;
    st.rx_open[p] := false;
    st.rx_looped[p] := 0;
    st.rx_line[p] := 0;
  end;
  st.read_next := 0;
  st.read_request.valid := false;
  st.bank_out.valid := false;
  st.capture.valid := false;
  st.credits := 0;
  st.credit_in := false;
  st.grant_next := 0;
  st.parser_reg.valid := false;
  st.parser_used := 0;
  st.parser_owed := PLACES;
  for i: 1..CREDIT_LIMIT do
    st.credit_check[i] := false;
  end;
end;

-- every field of st is a register, and each cycle computes n from st alone
ruleset line0: boolean; line1: boolean; credit_choice: boolean do
  rule "core_clk"
    true
  ==>
  var n: state_t;
      q: partition_t;
      line_step: boolean;
      credit_pin: boolean;
      read_sent: boolean;
      r: port_t;
      available: 0..PLACES+1;
      granted: boolean;
      staged: boolean;
      gathered: parser_reg_t;
  begin
    n := st;

    -- parser returns a credit for a free place
    credit_pin := credit_choice & (st.parser_owed > 0 | st.parser_used > 0);
    if credit_pin then
      if st.parser_owed > 0 then
        n.parser_owed := st.parser_owed - 1;
      else
        n.parser_used := st.parser_used - 1;
      end;
    end;

    -- credit loop check: a credit returned while the block holds none and
    -- has an ungranted chunk staged brings a chunk to the pins in time
    staged := false;
    for p: port_t do
      if st.part[p].staging.count > (st.grant[p] ? 1 : 0) + (st.part[p].grant_in ? 1 : 0) then
        staged := true;
      end;
    end;
    n.credit_check[1] := credit_pin & st.credits = 0 & !st.credit_in & staged;
    for i: 2..CREDIT_LIMIT do
      n.credit_check[i] := st.credit_check[i-1] & !(i = CREDIT_LIMIT & st.parser_reg.valid);
    end;
    if st.credit_check[CREDIT_LIMIT] then
      assert st.parser_reg.valid "credit loop longer than six cycles";
    end;

    -- reentry read, round robin; win_free goes straight into the window count
    for p: port_t do
      if st.part[p].win_free then
        assert st.window[p] > 0 "win_free for an empty window";
        n.window[p] := st.window[p] - 1;
      end;
    end;
    read_sent := false;
    undefine n.read_request;
    n.read_request.valid := false;
    for i: 0..PORTS-1 do
      r := (st.read_next + i) % PORTS;
      if !read_sent & st.read_frame[r] < LOOPED & st.window[r] < STAGE_DEPTH then
        read_sent := true;
        n.read_request.valid := true;
        n.read_request.port := r;
        n.read_request.frame := st.read_frame[r];
        n.read_request.index := st.read_index[r];
        n.window[r] := n.window[r] + 1;
        n.read_next := (r + 1) % PORTS;
        if st.read_index[r] = inputs(r, st.read_frame[r]) - 1 then
          n.read_frame[r] := st.read_frame[r] + 1;
          if n.read_frame[r] = LOOPED then
            undefine n.read_index[r];
          else
            n.read_index[r] := 0;
          end;
        else
          n.read_index[r] := st.read_index[r] + 1;
        end;
      end;
    end;

    -- bank read and capture
    n.bank_out := st.read_request;
    n.capture := st.bank_out;

    -- partitions
    for p: port_t do
      if p = 0 then line_step := line0; else line_step := line1; end;
      partition_step(p, line_step, q);
      n.part[p] := q;
      if st.part[p].line_steps = 0 & q.line_steps = 1 then
        if q.merge = MERGE_LOOP then
          n.line_wait_mark[p] := q.loop_next + 1;
        else
          n.line_wait_mark[p] := q.loop_next;
        end;
      end;
    end;

    -- arbiter: the credit input register counts in the same cycle, the
    -- stg_push input register one cycle later through the mirror
    available := st.credits + (st.credit_in ? 1 : 0);
    granted := false;
    for p: port_t do
      n.grant[p] := false;
    end;
    for i: 0..PORTS-1 do
      r := (st.grant_next + i) % PORTS;
      if !granted & available > 0 & st.mirror[r] > 0 then
        granted := true;
        n.grant[r] := true;
        n.grant_next := (r + 1) % PORTS;
      end;
    end;
    for p: port_t do
      n.mirror[p] := st.mirror[p] + (st.stg_push_in[p] ? 1 : 0) - (n.grant[p] ? 1 : 0);
      n.stg_push_in[p] := st.part[p].stg_push;
    end;
    assert available - (granted ? 1 : 0) <= PLACES "credit count beyond the parser places";
    n.credits := available - (granted ? 1 : 0);
    n.credit_in := credit_pin;

    -- gather and parser register
    undefine gathered;
    gathered.valid := false;
    for p: port_t do
      if st.part[p].out.valid then
        assert !gathered.valid "two partitions drive the gather";
        gathered.valid := true;
        gathered.port := p;
        gathered.chunk := st.part[p].out.chunk;
      end;
    end;
    n.parser_reg := gathered;

    -- parser takes the chunk at its pins
    if st.parser_reg.valid then
      assert st.parser_used + st.parser_owed < PLACES "chunk without a free parser place";
      n.parser_used := n.parser_used + 1;
      parser_check(st.parser_reg, n);
    end;

    st := n;
  end;
end;

invariant "window accounting"
  forall p: port_t do
    st.window[p] = (st.read_request.valid & st.read_request.port = p ? 1 : 0)
                 + (st.bank_out.valid & st.bank_out.port = p ? 1 : 0)
                 + (st.capture.valid & st.capture.port = p ? 1 : 0)
                 + (st.part[p].bc_in.valid ? 1 : 0)
                 + st.part[p].slots.count
                 + (st.part[p].win_free ? 1 : 0)
  end;

invariant "staging mirror never ahead of the staging buffer"
  forall p: port_t do
    st.mirror[p] + (st.stg_push_in[p] ? 1 : 0) + (st.part[p].stg_push ? 1 : 0)
      + (st.grant[p] ? 1 : 0) + (st.part[p].grant_in ? 1 : 0)
      = st.part[p].staging.count
  end;

liveness "every frame reaches the parser"
  all_done();
