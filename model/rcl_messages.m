const
  PORTS: 2;
  STAGE_DEPTH: 2;
  LOOPED: 2;
  LINE_CHUNKS: 2;
  PLACES: 2;
  MAX_INPUTS: 3;
  SHAPES: 3;

type
  port_t: 0..PORTS-1;
  frame_t: 0..LOOPED-1;
  chunk_t: 0..MAX_INPUTS-1;
  shape_t: 0..SHAPES-1;
  window_t: 0..STAGE_DEPTH;
  kind_t: enum { LINE, LOOP };
  merge_t: enum { IDLE, MERGE_LINE, MERGE_LOOP };

  slot_t: record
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

  parsed_t: record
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

  parser_queue_t: record
    count: 0..PLACES;
    entry: array[0..PLACES-1] of parsed_t;
  end;

  carry_t: record
    valid: boolean;
    frame: frame_t;
    index: chunk_t;
  end;

var
  -- frame shapes, fixed by the start state
  shape: array[port_t] of array[frame_t] of shape_t;

  -- reentry unit and read path
  read_frame: array[port_t] of 0..LOOPED;
  read_index: array[port_t] of chunk_t;
  window: array[port_t] of window_t;
  broadcast: array[port_t] of slot_queue_t;

  -- decap
  slots: array[port_t] of slot_queue_t;
  carry: array[port_t] of carry_t;
  win_free: array[port_t] of window_t;
  broadcast_next: array[port_t] of slot_t;
  broadcast_done: array[port_t] of boolean;

  -- line side and merge
  line_steps: array[port_t] of 0..2*LINE_CHUNKS;
  line_merged: array[port_t] of 0..LINE_CHUNKS;
  merge: array[port_t] of merge_t;
  merge_index: array[port_t] of chunk_t;
  loop_next: array[port_t] of 0..LOOPED;

  -- staging and arbiter
  staging: array[port_t] of staged_queue_t;
  stg_push: array[port_t] of window_t;
  mirror: array[port_t] of window_t;
  grant: array[port_t] of window_t;
  credits: 0..PLACES;
  credit_return: 0..PLACES;

  -- parser
  to_parser: parser_queue_t;
  parser_used: 0..PLACES;
  parser_owed: 0..PLACES;
  rx_open: array[port_t] of boolean;
  rx_kind: array[port_t] of kind_t;
  rx_frame: array[port_t] of frame_t;
  rx_next: array[port_t] of chunk_t;
  rx_looped: array[port_t] of 0..LOOPED;
  rx_line: array[port_t] of 0..1;
  line_wait_mark: array[port_t] of 0..LOOPED;

-- shapes: chunks read, skew not zero, chunks sent to the parser
function inputs(s: shape_t): 1..MAX_INPUTS;
begin
  switch s
    case 0: return 1;
    case 1: return 2;
    else return 3;
  end;
end;

function skewed(s: shape_t): boolean;
begin
  return s = 1 | s = 2;
end;

function outputs(s: shape_t): 1..MAX_INPUTS;
begin
  switch s
    case 0: return 1;
    case 1: return 1;
    else return 3;
  end;
end;

function line_chunks(p: port_t): 1..LINE_CHUNKS;
begin
  if p = 0 then
    return LINE_CHUNKS;
  end;
  return 1;
end;

function line_waiting(p: port_t): boolean;
begin
  return line_steps[p] > 2 * line_merged[p];
end;

-- the decap can send output chunk k of the frame in its carry
function can_emit(p: port_t; f: frame_t; k: chunk_t): boolean;
var s: shape_t;
begin
  s := shape[p][f];
  if !carry[p].valid | carry[p].frame != f | carry[p].index != k then
    return false;
  end;
  if !skewed(s) | k = inputs(s) - 1 then
    return true;
  end;
  return slots[p].count > 0
       & slots[p].entry[0].frame = f
       & slots[p].entry[0].index = k + 1;
end;

procedure pop_slot(p: port_t);
begin
  for i: 0..STAGE_DEPTH-2 do
    slots[p].entry[i] := slots[p].entry[i+1];
  end;
  undefine slots[p].entry[STAGE_DEPTH-1];
  slots[p].count := slots[p].count - 1;
end;

procedure free_slot(p: port_t);
begin
  assert win_free[p] < STAGE_DEPTH "more win_free in flight than window slots";
  win_free[p] := win_free[p] + 1;
end;

-- the carry takes the oldest read chunk as soon as it is empty
procedure load_carry(p: port_t);
begin
  if !carry[p].valid & slots[p].count > 0 then
    carry[p].valid := true;
    carry[p].frame := slots[p].entry[0].frame;
    carry[p].index := slots[p].entry[0].index;
    pop_slot(p);
    free_slot(p);
  end;
end;

-- send output chunk k, taking the next read chunk into the carry if needed
procedure emit(p: port_t; f: frame_t; k: chunk_t);
var s: shape_t;
begin
  s := shape[p][f];
  assert carry[p].frame = f & carry[p].index = k "decap output built from the wrong chunk";
  if !skewed(s) | k = inputs(s) - 1 then
    carry[p].valid := false;
    undefine carry[p].frame;
    undefine carry[p].index;
  elsif outputs(s) < inputs(s) & k = outputs(s) - 1 then
    pop_slot(p);
    free_slot(p);
    carry[p].valid := false;
    undefine carry[p].frame;
    undefine carry[p].index;
  else
    carry[p].frame := slots[p].entry[0].frame;
    carry[p].index := slots[p].entry[0].index;
    pop_slot(p);
    free_slot(p);
  end;
end;

procedure stage(p: port_t; c: staged_t);
begin
  assert staging[p].count < STAGE_DEPTH "staging place already owned";
  staging[p].entry[staging[p].count] := c;
  staging[p].count := staging[p].count + 1;
  assert stg_push[p] < STAGE_DEPTH "stg_push beyond the staging depth";
  stg_push[p] := stg_push[p] + 1;
end;

function grants_in_flight(): 0..PORTS*STAGE_DEPTH;
var n: 0..PORTS*STAGE_DEPTH;
begin
  n := 0;
  for p: port_t do
    n := n + grant[p];
  end;
  return n;
end;

function all_done(): boolean;
begin
  for p: port_t do
    if rx_looped[p] < LOOPED | rx_line[p] < 1 then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  undefine shape;
  shape[0][0] := 1;
  shape[0][1] := 2;
  shape[1][0] := 0;
  shape[1][1] := 0;

  undefine broadcast;
  undefine slots;
  undefine carry;
  undefine staging;
  undefine to_parser;
  to_parser.count := 0;
  undefine read_index;
  undefine merge_index;
  undefine rx_kind;
  undefine rx_frame;
  undefine rx_next;
  undefine line_wait_mark;

  for p: port_t do
    read_frame[p] := 0;
    read_index[p] := 0;
    window[p] := 0;
    broadcast[p].count := 0;
    slots[p].count := 0;
    carry[p].valid := false;
    win_free[p] := 0;
    broadcast_next[p].frame := 0;
    broadcast_next[p].index := 0;
    broadcast_done[p] := false;
    line_steps[p] := 0;
    line_merged[p] := 0;
    merge[p] := IDLE;
    loop_next[p] := 0;
    staging[p].count := 0;
    stg_push[p] := 0;
    mirror[p] := 0;
    grant[p] := 0;
    rx_open[p] := false;
    rx_looped[p] := 0;
    rx_line[p] := 0;
  end;

  credits := 0;
  credit_return := 0;
  parser_used := 0;
  parser_owed := PLACES;
end;

-- no signal here has back pressure, so every receiver takes a message as soon
-- as it arrives, and one that it cannot take is an error
ruleset p: port_t do

  -- reentry read into the window, carried to the port in read order
  rule "read"
    read_frame[p] < LOOPED & window[p] < STAGE_DEPTH
  ==>
  var f: frame_t;
  begin
    f := read_frame[p];
    assert broadcast[p].count < STAGE_DEPTH "broadcast would have to stall";
    broadcast[p].entry[broadcast[p].count].frame := f;
    broadcast[p].entry[broadcast[p].count].index := read_index[p];
    broadcast[p].count := broadcast[p].count + 1;
    window[p] := window[p] + 1;

    if read_index[p] = inputs(shape[p][f]) - 1 then
      read_frame[p] := read_frame[p] + 1;
      if read_frame[p] = LOOPED then
        undefine read_index[p];
      else
        read_index[p] := 0;
      end;
    else
      read_index[p] := read_index[p] + 1;
    end;
  end;

  -- decap takes a broadcast chunk
  rule "broadcast arrives"
    broadcast[p].count > 0
  ==>
  var c: slot_t;
  begin
    c := broadcast[p].entry[0];
    for i: 0..STAGE_DEPTH-2 do
      broadcast[p].entry[i] := broadcast[p].entry[i+1];
    end;
    undefine broadcast[p].entry[STAGE_DEPTH-1];
    broadcast[p].count := broadcast[p].count - 1;

    assert slots[p].count < STAGE_DEPTH "broadcast chunk finds the decap full";
    assert !broadcast_done[p] "broadcast chunk after the last frame";
    assert c.frame = broadcast_next[p].frame & c.index = broadcast_next[p].index "broadcast chunk out of order";
    slots[p].entry[slots[p].count] := c;
    slots[p].count := slots[p].count + 1;
    load_carry(p);

    if c.index = inputs(shape[p][c.frame]) - 1 then
      if c.frame = LOOPED - 1 then
        broadcast_done[p] := true;
        undefine broadcast_next[p];
      else
        broadcast_next[p].frame := c.frame + 1;
        broadcast_next[p].index := 0;
      end;
    else
      broadcast_next[p].index := c.index + 1;
    end;
  end;

  rule "win_free arrives"
    win_free[p] > 0
  ==>
  begin
    win_free[p] := win_free[p] - 1;
    assert window[p] > 0 "win_free for an empty window";
    window[p] := window[p] - 1;
  end;

  rule "line step"
    line_steps[p] < 2 * line_chunks(p)
  ==>
  begin
    if line_steps[p] = 0 then
      if merge[p] = MERGE_LOOP then
        line_wait_mark[p] := loop_next[p] + 1;
      else
        line_wait_mark[p] := loop_next[p];
      end;
    end;
    line_steps[p] := line_steps[p] + 1;
  end;

  -- merge: line first at a frame boundary
  rule "merge line chunk"
    (merge[p] = IDLE | merge[p] = MERGE_LINE)
    & line_merged[p] < line_chunks(p)
    & line_steps[p] >= 2 * (line_merged[p] + 1)
    & staging[p].count < STAGE_DEPTH
  ==>
  var c: staged_t;
  begin
    c.kind := LINE;
    c.frame := 0;
    c.index := line_merged[p];
    c.first := line_merged[p] = 0;
    c.last := line_merged[p] = line_chunks(p) - 1;
    stage(p, c);
    line_merged[p] := line_merged[p] + 1;
    if c.last then
      merge[p] := IDLE;
    else
      merge[p] := MERGE_LINE;
    end;
  end;

  rule "merge looped chunk"
    staging[p].count < STAGE_DEPTH
    & ((merge[p] = IDLE & loop_next[p] < LOOPED & !line_waiting(p) & can_emit(p, loop_next[p], 0))
     | (merge[p] = MERGE_LOOP & can_emit(p, loop_next[p], merge_index[p])))
  ==>
  var c: staged_t;
      k: chunk_t;
      f: frame_t;
  begin
    f := loop_next[p];
    if merge[p] = IDLE then
      k := 0;
    else
      k := merge_index[p];
    end;
    emit(p, f, k);
    load_carry(p);
    c.kind := LOOP;
    c.frame := f;
    c.index := k;
    c.first := k = 0;
    c.last := k = outputs(shape[p][f]) - 1;
    stage(p, c);
    if c.last then
      merge[p] := IDLE;
      undefine merge_index[p];
      loop_next[p] := loop_next[p] + 1;
    else
      merge[p] := MERGE_LOOP;
      merge_index[p] := k + 1;
    end;
  end;

  rule "stg_push arrives"
    stg_push[p] > 0
  ==>
  begin
    stg_push[p] := stg_push[p] - 1;
    assert mirror[p] < STAGE_DEPTH "mirror exceeds the staging depth";
    mirror[p] := mirror[p] + 1;
  end;

  rule "arbiter grants"
    mirror[p] > 0 & credits > 0
  ==>
  begin
    mirror[p] := mirror[p] - 1;
    credits := credits - 1;
    assert grant[p] < STAGE_DEPTH "grants beyond the staging depth";
    grant[p] := grant[p] + 1;
  end;

  rule "grant arrives"
    grant[p] > 0
  ==>
  begin
    grant[p] := grant[p] - 1;
    assert staging[p].count > 0 "grant finds the staging buffer empty";
    assert to_parser.count < PLACES "more chunks in flight than parser places";
    to_parser.entry[to_parser.count].port := p;
    to_parser.entry[to_parser.count].chunk := staging[p].entry[0];
    to_parser.count := to_parser.count + 1;
    for i: 0..STAGE_DEPTH-2 do
      staging[p].entry[i] := staging[p].entry[i+1];
    end;
    undefine staging[p].entry[STAGE_DEPTH-1];
    staging[p].count := staging[p].count - 1;
  end;

end;

-- parser takes a chunk and checks order and data
rule "parser receives"
  to_parser.count > 0
==>
var m: parsed_t;
    p: port_t;
    size: 1..MAX_INPUTS;
begin
  m := to_parser.entry[0];
  for i: 0..PLACES-2 do
    to_parser.entry[i] := to_parser.entry[i+1];
  end;
  undefine to_parser.entry[PLACES-1];
  to_parser.count := to_parser.count - 1;

  assert parser_used + parser_owed < PLACES "chunk without a free parser place";
  parser_used := parser_used + 1;

  p := m.port;
  if m.chunk.kind = LINE then
    size := line_chunks(p);
  else
    size := outputs(shape[p][m.chunk.frame]);
  end;
  assert m.chunk.first = (m.chunk.index = 0) "start flag on the wrong chunk";
  assert m.chunk.last = (m.chunk.index = size - 1) "end flag on the wrong chunk";

  if !rx_open[p] then
    assert m.chunk.first "frame of a port interleaved with another";
    if m.chunk.kind = LINE then
      assert rx_line[p] = 0 "line frame repeated";
      assert rx_looped[p] = line_wait_mark[p] "looped frame sent ahead of a waiting line frame";
    else
      assert m.chunk.frame = rx_looped[p] "looped frames out of stored order";
    end;
    rx_open[p] := true;
    rx_kind[p] := m.chunk.kind;
    rx_frame[p] := m.chunk.frame;
  else
    assert m.chunk.kind = rx_kind[p] & m.chunk.frame = rx_frame[p] "frame of a port interleaved with another";
    assert m.chunk.index = rx_next[p] "chunk lost, repeated or out of order";
  end;

  if m.chunk.last then
    rx_open[p] := false;
    undefine rx_kind[p];
    undefine rx_frame[p];
    undefine rx_next[p];
    if m.chunk.kind = LINE then
      rx_line[p] := 1;
    else
      rx_looped[p] := rx_looped[p] + 1;
    end;
  else
    rx_next[p] := m.chunk.index + 1;
  end;
end;

rule "parser returns a credit"
  parser_owed > 0 | parser_used > 0
==>
begin
  if parser_owed > 0 then
    parser_owed := parser_owed - 1;
  else
    parser_used := parser_used - 1;
  end;
  assert credit_return < PLACES "credit in flight beyond the parser places";
  credit_return := credit_return + 1;
end;

rule "credit arrives"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  assert credits < PLACES "credit count beyond the parser places";
  credits := credits + 1;
end;

-- the finished state is not a deadlock
rule "all delivered"
  all_done()
==>
begin
end;

invariant "window accounting"
  forall p: port_t do
    window[p] = broadcast[p].count + slots[p].count + win_free[p]
  end;

invariant "staging mirror never ahead of the staging buffer"
  forall p: port_t do
    mirror[p] + grant[p] <= staging[p].count
  end;

invariant "parser places"
  parser_used + parser_owed + credit_return + credits + to_parser.count
    + grants_in_flight() = PLACES;

liveness "every frame reaches the parser"
  all_done();
