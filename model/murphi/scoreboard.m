const
  FILTER_UNITS: 2;
  BANKS: 4;
  BLOCKS: 12;                      -- per MB: 4 own blocks, then 2 above blocks
  EDGES: 16;                       -- per MB: V0 s0 s1, V1 s0 s1, H0 x0 x1, H1 x0 x1
  NONE: 16;                        -- no edge
  PICTURE: 17;                     -- edge on the picture border
  OTHER: 18;                       -- edge filtered by the next row's engine
  TURNS: 4;                        -- row slots sharing the issue stage
  WR_STAGE: 6;

  -- variants that must fail
  CORRECT: 0;
  ONE_ORDER: 1;
  DISABLED_AT_WRITE: 2;
  VARIANT: 0;

type
  block_t: 0..BLOCKS-1;
  edge_t: 0..EDGES-1;
  edge_ref_t: 0..OTHER;
  count_t: 0..4;
  dir_t: enum { LEFT, RIGHT, TOP, BOTTOM, DONE };
  stage_t: 1..WR_STAGE;
  phase_t: 0..TURNS-1;
  unit_t: 0..FILTER_UNITS-1;

  block_r: record
    present: boolean;
    cnt: count_t;
    busy: boolean;
  end;

  group_r: record                  -- edges issued in one cycle
    valid: boolean;
    stage: stage_t;
    edge: array [unit_t] of edge_ref_t;
  end;

var
  blk: array [block_t] of block_r;
  grp: array [0..1] of group_r;
  selected: array [unit_t] of edge_ref_t;
  phase: phase_t;
  own_in: 0..4;                    -- MB 1 own blocks written
  above_in: 0..2;                  -- MB 1 above blocks written
  applied: array [edge_t] of boolean;

-- BLOCK AND EDGE TABLES

function mb_of(b: block_t): 0..1;
begin
  return b / 6;
end;

function is_above(b: block_t): boolean;
begin
  return b % 6 >= 4;
end;

function block_x(b: block_t): 0..1;
begin
  return is_above(b) ? b % 6 - 4 : b % 2;
end;

function block_y(b: block_t): 0..1;        -- own blocks only
begin
  return (b % 6) / 2;
end;

-- (x + 2y) mod 4 with the above row at y = -1
function bank(b: block_t): 0..BANKS-1;
begin
  return is_above(b) ? block_x(b) + 2 : block_x(b) + 2 * block_y(b);
end;

function order(b: block_t; n: count_t): dir_t;
begin
  if is_above(b) then
    return (n = 0) ? BOTTOM : DONE;
  end;
  if block_x(b) = 0 | VARIANT = ONE_ORDER then
    switch n case 0: return LEFT; case 1: return RIGHT; case 2: return TOP; case 3: return BOTTOM; else return DONE; end;
  end;
  if block_y(b) = 0 then
    switch n case 0: return LEFT; case 1: return TOP; case 2: return BOTTOM; case 3: return RIGHT; else return DONE; end;
  end;
  switch n case 0: return LEFT; case 1: return TOP; case 2: return RIGHT; case 3: return BOTTOM; else return DONE; end;
end;

function edge_at(b: block_t; d: dir_t): edge_ref_t;
var m: 0..1; x: 0..1;
begin
  m := mb_of(b);
  x := block_x(b);
  if is_above(b) then
    return m * 8 + 4 + x;
  end;
  switch d
  case LEFT:
    if x = 0 then
      return (m = 0) ? PICTURE : m * 8 + block_y(b);
    end;
    return m * 8 + 2 + block_y(b);
  case RIGHT:
    if x = 0 then
      return m * 8 + 2 + block_y(b);
    end;
    return (m = 1) ? PICTURE : 8 + block_y(b);
  case TOP:
    return (block_y(b) = 0) ? m * 8 + 4 + x : m * 8 + 6 + x;
  case BOTTOM:
    return (block_y(b) = 0) ? m * 8 + 6 + x : OTHER;
  else
    return NONE;
  end;
end;

function next_edge(b: block_t): edge_ref_t;
begin
  return edge_at(b, order(b, blk[b].cnt));
end;

-- last position that this engine applies
function final_count(b: block_t): count_t;
begin
  if is_above(b) then
    return 1;
  end;
  return (block_y(b) = 0) ? 4 : 3;
end;

function edge_p(e: edge_t): block_t;
var m: 0..1; k: 0..3; s: 0..1;
begin
  m := e / 8;
  k := (e % 8) / 2;
  s := e % 2;
  switch k
  case 0: return 1 + 2 * s;           -- left MB's (1, s); MB 0 has no V0
  case 1: return m * 6 + 2 * s;
  case 2: return m * 6 + 4 + s;
  else return m * 6 + s;
  end;
end;

function edge_q(e: edge_t): block_t;
var m: 0..1; k: 0..3; s: 0..1;
begin
  m := e / 8;
  k := (e % 8) / 2;
  s := e % 2;
  switch k
  case 0: return m * 6 + 2 * s;
  case 1: return m * 6 + 1 + 2 * s;
  case 2: return m * 6 + s;
  else return m * 6 + 2 + s;
  end;
end;

-- MB 1's left edge carries bS 0 (slice edge with filtering off)
function disabled(e: edge_t): boolean;
begin
  return VARIANT = DISABLED_AT_WRITE & e >= 8 & e <= 9;
end;

function applicable(e: edge_t): boolean;
begin
  return e >= 2 & !disabled(e);
end;

function touches(e: edge_t; b: block_t): boolean;
begin
  return applicable(e) & (edge_p(e) = b | edge_q(e) = b);
end;

function ready(e: edge_t): boolean;
var p: block_t; q: block_t;
begin
  if !applicable(e) then
    return false;
  end;
  p := edge_p(e);
  q := edge_q(e);
  return blk[p].present & blk[q].present & !blk[p].busy & !blk[q].busy
         & next_edge(p) = e & next_edge(q) = e;
end;

function in_flight(b: block_t; g: 0..1): boolean;
begin
  return grp[g].valid & exists u: unit_t do
    grp[g].edge[u] != NONE & (edge_p(grp[g].edge[u]) = b | edge_q(grp[g].edge[u]) = b)
  end;
end;

function wr_bank_busy(k: 0..BANKS-1): boolean;
begin
  return exists g: 0..1 do
    grp[g].valid & grp[g].stage = WR_STAGE & exists u: unit_t do
      grp[g].edge[u] != NONE & (bank(edge_p(grp[g].edge[u])) = k | bank(edge_q(grp[g].edge[u])) = k)
    end
  end;
end;

function final(b: block_t): boolean;
begin
  return blk[b].present & blk[b].cnt >= final_count(b);
end;

-- CHECKS

procedure check_read(e: edge_t; b: block_t; g: 0..1);
begin
  assert !in_flight(b, 1 - g) "edge reads a block that an edge in flight will write";
  for e2: edge_t do
    if e2 < e & touches(e2, b) then
      assert applied[e2] "stale read: an earlier edge of the block is not applied";
    end;
    if e2 > e & touches(e2, b) then
      assert !applied[e2] "read after a later edge of the block";
    end;
  end;
end;

procedure check_write(e: edge_t; b: block_t);
begin
  for e2: edge_t do
    if e2 > e & touches(e2, b) then
      assert !applied[e2] "write overwrites a later edge's result";
    end;
  end;
end;

-- CLOCK

ruleset input: 0..2; s0: 0..NONE; s1: 0..NONE do
  rule "cycle"
    -- input 0 idle, 1 next own block of MB 1, 2 next above block of MB 1
    (input = 0
     | (input = 1 & own_in < 4 & !wr_bank_busy(bank(6 + own_in)))
     | (input = 2 & above_in < 2 & !wr_bank_busy(bank(10 + above_in))))
    -- selection of up to two ready edges with four different banks
    & (phase = TURNS - 1
       ? ((s0 = NONE & s1 = NONE)
          | (s0 != NONE & s1 = NONE & ready(s0))
          | (s0 != NONE & s1 != NONE & s0 < s1 & ready(s0) & ready(s1)
             & bank(edge_p(s0)) != bank(edge_p(s1)) & bank(edge_p(s0)) != bank(edge_q(s1))
             & bank(edge_q(s0)) != bank(edge_p(s1)) & bank(edge_q(s0)) != bank(edge_q(s1))))
       : (s0 = NONE & s1 = NONE))
  ==>
  var skip: array [block_t] of boolean; e: edge_ref_t; b: block_t; free_group: 0..2;
  begin
    -- picture edges are skipped in their turn
    for k: block_t do
      skip[k] := blk[k].present & !blk[k].busy & blk[k].cnt < final_count(k) & next_edge(k) = PICTURE;
    end;

    -- WR: results written, scoreboard updated
    for g: 0..1 do
      if grp[g].valid & grp[g].stage = WR_STAGE then
        for u: unit_t do
          e := grp[g].edge[u];
          if e != NONE then
            check_write(e, edge_p(e));
            check_write(e, edge_q(e));
            assert !applied[e] "edge applied twice";
            applied[e] := true;
            for side: 0..1 do
              b := (side = 0) ? edge_p(e) : edge_q(e);
              blk[b].busy := false;
              blk[b].cnt := blk[b].cnt + 1;
            end;
          end;
        end;
        grp[g].valid := false;
        undefine grp[g].stage;
        undefine grp[g].edge;
      end;
    end;

    -- RA: bank reads
    for g: 0..1 do
      if grp[g].valid & grp[g].stage = 1 then
        for u: unit_t do
          e := grp[g].edge[u];
          if e != NONE then
            check_read(e, edge_p(e), g);
            check_read(e, edge_q(e), g);
          end;
        end;
      end;
    end;

    for k: block_t do
      if skip[k] then
        blk[k].cnt := blk[k].cnt + 1;
      end;
    end;

    -- input and above blocks take the free write ports
    if input = 1 then
      b := 6 + own_in;
      blk[b].present := true;
      blk[b].cnt := 0;
      blk[b].busy := false;
      if VARIANT = DISABLED_AT_WRITE & block_x(b) = 0 then
        -- the disabled left edge counted on both of its blocks
        blk[b].cnt := 1;
        blk[1 + 2 * block_y(b)].cnt := blk[1 + 2 * block_y(b)].cnt + 1;
      end;
      own_in := own_in + 1;
    elsif input = 2 then
      b := 10 + above_in;
      blk[b].present := true;
      blk[b].cnt := 0;
      blk[b].busy := false;
      above_in := above_in + 1;
    end;

    for g: 0..1 do
      if grp[g].valid then
        grp[g].stage := grp[g].stage + 1;
      end;
    end;

    -- IS in this slot's turn
    if phase = 0 then
      if selected[0] != NONE then
        free_group := grp[0].valid ? 1 : 0;
        assert !grp[free_group].valid "no free issue group";
        grp[free_group].valid := true;
        grp[free_group].stage := 1;
        for u: unit_t do
          e := selected[u];
          grp[free_group].edge[u] := e;
          if e != NONE then
            assert blk[edge_p(e)].present & blk[edge_q(e)].present & !blk[edge_p(e)].busy & !blk[edge_q(e)].busy
              "selected edge no longer ready";
            blk[edge_p(e)].busy := true;
            blk[edge_q(e)].busy := true;
          end;
        end;
      end;
      for u: unit_t do
        selected[u] := NONE;
      end;
    end;

    -- selection registered one cycle ahead of the turn
    if phase = TURNS - 1 then
      selected[0] := s0;
      selected[1] := s1;
    end;

    phase := (phase + 1) % TURNS;
  end;
end;

-- START

startstate
begin
  for k: block_t do
    blk[k].present := mb_of(k) = 0;
    blk[k].cnt := 0;
    blk[k].busy := false;
  end;
  for g: 0..1 do
    grp[g].valid := false;
    undefine grp[g].stage;
    undefine grp[g].edge;
  end;
  for u: unit_t do
    selected[u] := NONE;
  end;
  phase := 0;
  own_in := 0;
  above_in := 0;
  for e: edge_t do
    applied[e] := false;
  end;
end;

-- PROPERTIES

invariant "final block has every edge applied"
  forall b: block_t do
    final(b) -> forall e: edge_t do touches(e, b) -> applied[e] end
  end;

invariant "busy only while an edge is in flight"
  forall b: block_t do
    blk[b].busy -> (in_flight(b, 0) | in_flight(b, 1))
  end;

liveness "every block final"
  forall b: block_t do final(b) end
  & forall e: edge_t do applicable(e) -> applied[e] end;
