const
  ENGINES: 2;
  ENGINE_SLOTS: 2;                 -- row slots per engine
  ROW_SLOTS: 4;                    -- arbiter slots, ENGINES * ENGINE_SLOTS
  CONTEXTS: 2;                     -- contexts per row slot
  ENGINE_CONTEXTS: 4;              -- ENGINE_SLOTS * CONTEXTS
  WIDTH: 3;
  HEIGHT_0: 6;
  HEIGHT_1: 3;
  PICTURES: 2;
  MAX_ROWS: 6;
  READ_DEPTH: 4;                   -- one request per context
  WRITE_DEPTH: 2;

  -- variants that must fail
  CORRECT: 0;
  NO_ROW_NUMBERS: 1;
  SHARED_PATH: 2;
  EARLY_DELIVERY: 3;
  NO_BARRIER: 4;
  WRITES_ANY_COLUMN: 5;
  WRITES_ANY_ROW: 6;
  VARIANT: 0;

type
  engine_t: 0..ENGINES-1;
  ctx_t: 0..ENGINE_CONTEXTS-1;
  ctx_or_none_t: 0..ENGINE_CONTEXTS;
  eslot_t: 0..ENGINE_SLOTS-1;
  aslot_t: 0..ROW_SLOTS-1;
  pic_t: 0..PICTURES-1;
  pic_count_t: 0..PICTURES;
  row_t: 0..MAX_ROWS-1;
  col_t: 0..WIDTH-1;
  col_count_t: 0..WIDTH;
  phase_t: enum { FREE, PRESENT, FILTERED, COMPLETE, WRITTEN };
  kind_t: enum { READ, WRITE };

  context_r: record
    phase: phase_t;
    above_in: boolean;             -- PRESENT only
    left_done: boolean;            -- PRESENT only
    pic: pic_t;
    row: row_t;
    col: col_t;
  end;

  entry_r: record
    kind: kind_t;
    tag: ctx_t;                    -- reads only
    pic: pic_t;                    -- not sent, checks only
    row: row_t;
    col: col_t;
  end;

  read_path_r: record
    count: 0..READ_DEPTH;
    item: array [0..READ_DEPTH-1] of entry_r;
  end;

  write_path_r: record
    count: 0..WRITE_DEPTH;
    item: array [0..WRITE_DEPTH-1] of entry_r;
  end;

  port_r: record
    valid: boolean;
    pic: pic_t;
    row: row_t;                    -- column is the row's next one
  end;

  slot_r: record
    valid: boolean;
    row: row_t;
    last: col_t;
  end;

  store_r: record                  -- writer of the column, in place of pixels
    valid: boolean;
    pic: pic_t;
    row: row_t;
  end;

var
  sent: array [pic_t] of array [row_t] of col_count_t;
  port: array [engine_t] of port_r;
  ctx: array [engine_t] of array [ctx_t] of context_r;
  read_path: array [engine_t] of read_path_r;
  write_path: array [engine_t] of write_path_r;
  slot: array [aslot_t] of slot_r;
  store: array [col_t] of store_r;
  cur_pic: pic_count_t;
  last_seen: boolean;
  filtered: array [pic_t] of array [row_t] of col_count_t;
  gone: array [pic_t] of array [row_t] of array [col_t] of boolean;

-- HELPERS

function height(p: pic_t): col_count_t;
begin
  return (p = 0) ? HEIGHT_0 : HEIGHT_1;
end;

function engine_of(r: row_t): engine_t;
begin
  return r % ENGINES;
end;

function eslot_of(r: row_t): eslot_t;
begin
  return (r / ENGINES) % ENGINE_SLOTS;
end;

function min_col(a: col_count_t; b: col_count_t): col_count_t;
begin
  return (a < b) ? a : b;
end;

function first_free(e: engine_t; s: eslot_t): ctx_or_none_t;
begin
  for i: 0..CONTEXTS-1 do
    if ctx[e][s * CONTEXTS + i].phase = FREE then
      return s * CONTEXTS + i;
    end;
  end;
  return ENGINE_CONTEXTS;
end;

function find(e: engine_t; p: pic_t; r: row_t; c: col_t): ctx_or_none_t;
begin
  for k: ctx_t do
    if ctx[e][k].phase != FREE & ctx[e][k].pic = p & ctx[e][k].row = r & ctx[e][k].col = c then
      return k;
    end;
  end;
  return ENGINE_CONTEXTS;
end;

function engine_idle(e: engine_t): boolean;
begin
  return forall k: ctx_t do ctx[e][k].phase = FREE end;
end;

-- DELIVERY ORDER

function may_present(e: engine_t; p: pic_t; r: row_t): boolean;
var c: col_count_t;
begin
  c := sent[p][r];
  if r % ENGINES != e | r >= height(p) | c >= WIDTH then
    return false;
  end;

  -- pictures in order on every port
  if p > 0 then
    for r2: row_t do
      if r2 % ENGINES = e & r2 < height(0) & sent[0][r2] < WIDTH then
        return false;
      end;
    end;
  end;

  -- MB (r-1, min(c+1, W-1)) first
  if r > 0 & VARIANT != EARLY_DELIVERY then
    if sent[p][r-1] <= min_col(c + 1, WIDTH - 1) then
      return false;
    end;
  end;

  -- MB (r-ROW_SLOTS, W-1) first
  if r >= ROW_SLOTS & c = 0 then
    if sent[p][r-ROW_SLOTS] < WIDTH then
      return false;
    end;
  end;
  return true;
end;

ruleset e: engine_t; p: pic_t; r: row_t do
  rule "present header"
    !port[e].valid & may_present(e, p, r)
  ==>
  begin
    port[e].valid := true;
    port[e].pic := p;
    port[e].row := r;
  end;
end;

-- ENGINE INPUT

ruleset e: engine_t do
  rule "accept MB"
    port[e].valid
    & first_free(e, eslot_of(port[e].row)) != ENGINE_CONTEXTS
    & (VARIANT = NO_BARRIER | port[e].pic = cur_pic)
    & (port[e].row = 0 | read_path[e].count < READ_DEPTH)
  ==>
  var k: ctx_t; p: pic_t; r: row_t; c: col_t; n: 0..READ_DEPTH;
  begin
    p := port[e].pic;
    r := port[e].row;
    c := sent[p][r];
    assert engine_of(r) = e "header on the wrong port";
    k := first_free(e, eslot_of(r));
    assert find(e, p, r, c) = ENGINE_CONTEXTS "MB held twice";
    ctx[e][k].pic := p;
    ctx[e][k].row := r;
    ctx[e][k].col := c;
    sent[p][r] := c + 1;
    port[e].valid := false;
    undefine port[e].pic;
    undefine port[e].row;

    ctx[e][k].phase := PRESENT;
    ctx[e][k].above_in := (r = 0);
    ctx[e][k].left_done := (c = 0);
    if r > 0 then
      n := read_path[e].count;
      read_path[e].item[n].kind := READ;
      read_path[e].item[n].tag := k;
      read_path[e].item[n].pic := p;
      read_path[e].item[n].row := r;
      read_path[e].item[n].col := c;
      read_path[e].count := n + 1;
    end;
  end;
end;

-- FILTERING

-- The left edge of an MB needs only its own blocks and the left MB's right
-- column, which is final once that MB's horizontal edges are done. Every
-- other edge of the MB waits for the left edge and the above blocks, so one
-- event stands for them.
function left_mb(e: engine_t; k: ctx_t): ctx_or_none_t;
begin
  if ctx[e][k].col = 0 then
    return ENGINE_CONTEXTS;
  end;
  return find(e, ctx[e][k].pic, ctx[e][k].row, ctx[e][k].col - 1);
end;

ruleset e: engine_t; k: ctx_t do
  rule "filter left edge"
    ctx[e][k].phase = PRESENT
    & !ctx[e][k].left_done
    & left_mb(e, k) != ENGINE_CONTEXTS
    & ctx[e][left_mb(e, k)].phase = FILTERED
  ==>
  begin
    ctx[e][left_mb(e, k)].phase := COMPLETE;
    ctx[e][k].left_done := true;
  end;

  rule "filter MB"
    ctx[e][k].phase = PRESENT
    & ctx[e][k].left_done
    & ctx[e][k].above_in
  ==>
  var p: pic_t; r: row_t; c: col_t;
  begin
    p := ctx[e][k].pic;
    r := ctx[e][k].row;
    c := ctx[e][k].col;
    assert filtered[p][r] = c "MBs of a row filtered out of column order";
    filtered[p][r] := c + 1;
    ctx[e][k].phase := (c = WIDTH - 1) ? COMPLETE : FILTERED;
    undefine ctx[e][k].above_in;
    undefine ctx[e][k].left_done;
  end;
end;

-- BOTTOM BLOCK WRITES

function older_unwritten(e: engine_t; k: ctx_t): boolean;
var p: pic_t; r: row_t; c: col_t;
begin
  p := ctx[e][k].pic;
  r := ctx[e][k].row;
  c := ctx[e][k].col;
  for j: ctx_t do
    if j != k & ctx[e][j].phase != FREE & ctx[e][j].phase != WRITTEN & ctx[e][j].pic = p then
      if VARIANT != WRITES_ANY_COLUMN & ctx[e][j].row = r & ctx[e][j].col < c then
        return true;
      end;
      if VARIANT != WRITES_ANY_ROW & ctx[e][j].row < r & eslot_of(ctx[e][j].row) = eslot_of(r) then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset e: engine_t; k: ctx_t do
  rule "send bottom write"
    ctx[e][k].phase = COMPLETE
    & ctx[e][k].row < height(ctx[e][k].pic) - 1
    & !older_unwritten(e, k)
    & (VARIANT = SHARED_PATH ? read_path[e].count < READ_DEPTH : write_path[e].count < WRITE_DEPTH)
  ==>
  var n: 0..READ_DEPTH;
  begin
    if VARIANT = SHARED_PATH then
      n := read_path[e].count;
      read_path[e].item[n].kind := WRITE;
      read_path[e].item[n].pic := ctx[e][k].pic;
      read_path[e].item[n].row := ctx[e][k].row;
      read_path[e].item[n].col := ctx[e][k].col;
      read_path[e].count := n + 1;
    else
      n := write_path[e].count;
      write_path[e].item[n].kind := WRITE;
      write_path[e].item[n].pic := ctx[e][k].pic;
      write_path[e].item[n].row := ctx[e][k].row;
      write_path[e].item[n].col := ctx[e][k].col;
      write_path[e].count := n + 1;
    end;
    ctx[e][k].phase := WRITTEN;
  end;
end;

-- ENGINE OUTPUT

ruleset e: engine_t; k: ctx_t do
  rule "free context"
    ctx[e][k].phase = WRITTEN
    | (ctx[e][k].phase = COMPLETE & ctx[e][k].row = height(ctx[e][k].pic) - 1)
  ==>
  var p: pic_t; r: row_t; c: col_t;
  begin
    p := ctx[e][k].pic;
    r := ctx[e][k].row;
    c := ctx[e][k].col;
    assert !gone[p][r][c] "MB left twice";
    gone[p][r][c] := true;
    if r = height(p) - 1 & c = WIDTH - 1 then
      assert !last_seen "two last MBs";
      last_seen := true;
    end;
    ctx[e][k].phase := FREE;
    undefine ctx[e][k].pic;
    undefine ctx[e][k].row;
    undefine ctx[e][k].col;
  end;
end;

-- ARBITER

function grant_ok(r: row_t; c: col_t): boolean;
var s: aslot_t;
begin
  s := (r + ROW_SLOTS - 1) % ROW_SLOTS;
  if !slot[s].valid then
    return false;
  end;
  if VARIANT = NO_ROW_NUMBERS then
    return slot[s].last >= c;
  end;
  return (slot[s].row = r - 1 & slot[s].last >= c) | slot[s].row > r - 1;
end;

procedure store_write(p: pic_t; r: row_t; c: col_t);
var s: aslot_t;
begin
  s := r % ROW_SLOTS;
  if slot[s].valid then
    if slot[s].row = r then
      assert c = slot[s].last + 1 "row writes out of column order";
    else
      assert slot[s].row < r "slot taken by an older row";
      assert slot[s].last = WIDTH - 1 "slot taken before its row wrote the last column";
      assert c = 0 "new row starts past column 0";
    end;
  else
    assert c = 0 "first write of a slot past column 0";
  end;
  store[c].valid := true;
  store[c].pic := p;
  store[c].row := r;
  slot[s].valid := true;
  slot[s].row := r;
  slot[s].last := c;
end;

procedure pop_read(e: engine_t);
begin
  for i: 0..READ_DEPTH-2 do
    read_path[e].item[i] := read_path[e].item[i+1];
  end;
  undefine read_path[e].item[READ_DEPTH-1];
  read_path[e].count := read_path[e].count - 1;
end;

procedure pop_write(e: engine_t);
begin
  for i: 0..WRITE_DEPTH-2 do
    write_path[e].item[i] := write_path[e].item[i+1];
  end;
  undefine write_path[e].item[WRITE_DEPTH-1];
  write_path[e].count := write_path[e].count - 1;
end;

ruleset e: engine_t do
  rule "serve read path"
    read_path[e].count > 0
    & (read_path[e].item[0].kind = WRITE | grant_ok(read_path[e].item[0].row, read_path[e].item[0].col))
  ==>
  var p: pic_t; r: row_t; c: col_t; k: ctx_t;
  begin
    p := read_path[e].item[0].pic;
    r := read_path[e].item[0].row;
    c := read_path[e].item[0].col;
    if read_path[e].item[0].kind = WRITE then
      store_write(p, r, c);
    else
      assert store[c].valid & store[c].pic = p & store[c].row = r - 1 "read returns another row's blocks";
      k := read_path[e].item[0].tag;
      assert ctx[e][k].phase = PRESENT & !ctx[e][k].above_in & ctx[e][k].pic = p & ctx[e][k].row = r & ctx[e][k].col = c
        "response for a context that does not wait for it";
      ctx[e][k].above_in := true;
    end;
    pop_read(e);
  end;

  rule "serve write path"
    write_path[e].count > 0
  ==>
  begin
    store_write(write_path[e].item[0].pic, write_path[e].item[0].row, write_path[e].item[0].col);
    pop_write(e);
  end;
end;

-- PICTURE BARRIER

rule "end picture"
  last_seen & (VARIANT = NO_BARRIER | forall e: engine_t do engine_idle(e) end)
==>
begin
  if VARIANT != NO_BARRIER then
    for e: engine_t do
      assert read_path[e].count = 0 & write_path[e].count = 0 "above-row path busy at picture end";
    end;
    for r: row_t do
      for c: col_t do
        assert r >= height(cur_pic) | gone[cur_pic][r][c] "picture ends with an MB in flight";
      end;
    end;
  end;
  for s: aslot_t do
    slot[s].valid := false;
    undefine slot[s].row;
    undefine slot[s].last;
  end;
  cur_pic := cur_pic + 1;
  last_seen := false;
end;

rule "finished"
  cur_pic = PICTURES
==>
begin
end;

-- START

startstate
begin
  for p: pic_t do
    for r: row_t do
      sent[p][r] := 0;
      filtered[p][r] := 0;
      for c: col_t do
        gone[p][r][c] := false;
      end;
    end;
  end;
  for e: engine_t do
    port[e].valid := false;
    undefine port[e].pic;
    undefine port[e].row;
    for k: ctx_t do
      ctx[e][k].phase := FREE;
      undefine ctx[e][k].above_in;
      undefine ctx[e][k].left_done;
      undefine ctx[e][k].pic;
      undefine ctx[e][k].row;
      undefine ctx[e][k].col;
    end;
    read_path[e].count := 0;
    undefine read_path[e].item;
    write_path[e].count := 0;
    undefine write_path[e].item;
  end;
  for s: aslot_t do
    slot[s].valid := false;
    undefine slot[s].row;
    undefine slot[s].last;
  end;
  for c: col_t do
    store[c].valid := false;
    undefine store[c].pic;
    undefine store[c].row;
  end;
  cur_pic := 0;
  last_seen := false;
end;

-- PROPERTIES

invariant "context holds its own row slot"
  forall e: engine_t do forall k: ctx_t do
    ctx[e][k].phase != FREE
    -> (engine_of(ctx[e][k].row) = e & eslot_of(ctx[e][k].row) = k / CONTEXTS)
  end end;

invariant "arbiter slot holds its own rows"
  forall s: aslot_t do
    slot[s].valid -> slot[s].row % ROW_SLOTS = s
  end;

invariant "MB in one context"
  forall e: engine_t do forall k: ctx_t do forall k2: ctx_t do
    (k != k2 & ctx[e][k].phase != FREE & ctx[e][k2].phase != FREE)
    -> !(ctx[e][k].pic = ctx[e][k2].pic & ctx[e][k].row = ctx[e][k2].row & ctx[e][k].col = ctx[e][k2].col)
  end end end;

liveness "both pictures finish"
  cur_pic = PICTURES;
