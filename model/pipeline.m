-- Ray update pipeline of one slice, cycle by cycle

const
  RAYS             : 2;
  PENDING          : 2;
  MAX_DIST         : 2;
  KEYS             : 1;
  CANDIDATES       : 3;
  OTHER_CANDIDATES : 0;
  LIVES            : 2;
  SIDE_DEPTH       : 1;
  READY_DEPTH      : 2;

type
  ray_t   : 0 .. RAYS-1;
  slot_t  : 0 .. PENDING-1;
  count_t : 0 .. PENDING;
  dist_t  : 0 .. MAX_DIST;
  key_t   : 0 .. KEYS-1;
  sent_t  : 0 .. CANDIDATES;
  lives_t : 0 .. LIVES;

  -- a distance entry holds the candidate distance, or all ones once culled
  entry_t : 0 .. MAX_DIST+1;

  slot_state_t : enum { FREE, OUTSTANDING, CULLED, DONE, DONE_TERMINATE };
  action_t     : enum { IGNORE, ACCEPT, TERMINATE };
  op_kind_t    : enum { OP_OPEN, OP_INSERT, OP_END, OP_RESULT, OP_DROP };
  trav_state_t : enum { T_CLOSED, T_OPEN, T_ENDED };
  lane_state_t : enum { L_NONE, L_QUEUED, L_LIVE, L_CULLED };

  -- The order list holds the outstanding and done slots, nearest first, in
  -- its first Live() places. The places after them are undefined. It stands
  -- for the rank of each slot that the record stores.
  record_t : record
    open       : boolean;
    ended      : boolean;
    terminated : boolean;
    found      : boolean;
    dist       : dist_t;
    key        : key_t;
    state      : array [slot_t] of slot_state_t;
    order      : array [slot_t] of slot_t;
  end;

  entries_t : array [slot_t] of entry_t;
  mask_t    : array [slot_t] of boolean;

  op_t : record
    kind   : op_kind_t;
    ray    : ray_t;
    slot   : slot_t;
    dist   : dist_t;
    key    : key_t;
    last   : boolean;
    action : action_t;
    seq    : 0 .. CANDIDATES-1; -- arrival number, read by the reference only
  end;

  -- what one operation writes and sends
  effect_t : record
    rec       : record_t;
    dist_mask : mask_t;
    dist_new  : entries_t;
    handle    : boolean;
    slot      : slot_t;
    hit       : boolean;
    freed     : mask_t;
  end;

  -- stage 2 and 3 carry the ray's record and distance entries as read or
  -- bypassed, and the slot's payload key for an accept or terminate
  stage_t : record
    valid : boolean;
    op    : op_t;
    rec   : record_t;
    dists : entries_t;
    key   : key_t;
  end;

  stage4_t : record
    valid  : boolean;
    op     : op_t;
    effect : effect_t;
  end;

  trav_t : record
    state : trav_state_t;
    lives : lives_t;
    sent  : sent_t;
  end;

var
  -- SRAMs
  record_ram  : array [ray_t] of record_t;
  dist_ram    : array [ray_t] of entries_t;
  payload_ram : array [ray_t] of array [slot_t] of key_t;

  -- pipeline
  stage1 : stage_t;
  stage2 : stage_t;
  stage3 : stage_t;
  stage4 : stage4_t;

  -- admission
  busy        : array [ray_t] of mask_t;
  side_count  : 0 .. SIDE_DEPTH;
  side        : array [0 .. SIDE_DEPTH-1] of op_t;
  ready_count : 0 .. READY_DEPTH;

  -- surroundings
  trav      : array [ray_t] of trav_t;
  lane      : array [ray_t] of array [slot_t] of lane_state_t;
  lane_dist : array [ray_t] of array [slot_t] of dist_t;
  hit_valid : array [ray_t] of boolean;

  -- sequential reference, updated as each operation leaves stage 3
  ref_record  : array [ray_t] of record_t;
  ref_dist    : array [ray_t] of entries_t;
  ref_payload : array [ray_t] of array [slot_t] of key_t;
  ref_seq     : array [ray_t] of array [slot_t] of 0 .. CANDIDATES-1;


-- record helpers

function Used(rec : record_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if rec.state[s] != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function LiveState(state : slot_state_t) : boolean;
begin
  return state = OUTSTANDING | state = DONE | state = DONE_TERMINATE;
end;

function Live(rec : record_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if LiveState(rec.state[s]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function Beats(dist : dist_t; key : key_t; rec : record_t) : boolean;
begin
  return dist < rec.dist | (dist = rec.dist & rec.found & key < rec.key);
end;

function NeedsDistances(op : op_t) : boolean;
begin
  return op.kind = OP_INSERT | (op.kind = OP_RESULT & op.action != IGNORE);
end;

function NeedsPayload(op : op_t) : boolean;
begin
  return op.kind = OP_RESULT & op.action != IGNORE;
end;

procedure ClearRecord(var rec : record_t);
begin
  rec.open := false;
  rec.ended := false;
  rec.terminated := false;
  undefine rec.found;
  undefine rec.dist;
  undefine rec.key;
  for s : slot_t do
    rec.state[s] := FREE;
  end;
  undefine rec.order;
end;

procedure ClearEffect(var effect : effect_t);
begin
  undefine effect;
  for s : slot_t do
    effect.dist_mask[s] := false;
  end;
  effect.handle := false;
  effect.hit := false;
  for s : slot_t do
    effect.freed[s] := false;
  end;
end;

-- Rebuild the order list without the slots that are now culled or free.
procedure Compact(var rec : record_t; old_order : array [slot_t] of slot_t; old_live : count_t);
var n : count_t;
begin
  n := 0;
  undefine rec.order;
  for i : slot_t do
    if i < old_live then
      if LiveState(rec.state[old_order[i]]) then
        rec.order[n] := old_order[i];
        n := n + 1;
      end;
    end;
  end;
end;

procedure Free(var rec : record_t; var effect : effect_t; s : slot_t);
begin
  assert rec.state[s] != FREE "slot freed twice";
  rec.state[s] := FREE;
  effect.freed[s] := true;
end;

procedure Cull(var rec : record_t; var effect : effect_t; s : slot_t);
begin
  rec.state[s] := CULLED;
  effect.dist_mask[s] := true;
  effect.dist_new[s] := MAX_DIST + 1;
end;

-- Walk the order list from the head. Done slots retire, an outstanding slot
-- stops the walk, and a terminate that retires ends the search. Slots that
-- this operation culled are passed over.
procedure Retire(var rec : record_t; var effect : effect_t);
var walking : boolean;
    live    : count_t;
    s       : slot_t;
begin
  walking := true;
  live := Live(rec);
  for i : slot_t do
    if walking & i < live then
      s := rec.order[i];
      switch rec.state[s]
      case OUTSTANDING:
        walking := false;
      case DONE:
        Free(rec, effect, s);
      case DONE_TERMINATE:
        Free(rec, effect, s);
        rec.terminated := true;
        walking := false;
        for t : slot_t do
          switch rec.state[t]
          case OUTSTANDING:
            Cull(rec, effect, t);
          case DONE, DONE_TERMINATE:
            Free(rec, effect, t);
          else
          end;
        end;
      case CULLED:
        -- culled by this operation's commit, leaves the list afterwards
      else
        assert false "free slot in the order list";
      end;
    end;
  end;
end;

procedure Finish(var rec : record_t; var effect : effect_t);
begin
  if rec.open & rec.ended & Used(rec) = 0 then
    effect.hit := true;
  end;
end;

-- One operation on one ray's record, as stage 3 computes it. The reference
-- calls the same procedure on its own tables, one operation at a time.
procedure Apply(op : op_t; rec_in : record_t; dists : entries_t; key : key_t; var effect : effect_t);
var rec        : record_t;
    live       : count_t;
    old_order  : array [slot_t] of slot_t;
    s          : slot_t;
    place      : count_t;
begin
  ClearEffect(effect);
  rec := rec_in;
  live := Live(rec);
  old_order := rec.order;

  switch op.kind
  case OP_OPEN:
    assert !rec.open "open of a ray that is not closed";
    assert Used(rec) = 0 "open of a ray with a slot in use";
    rec.open := true;
    rec.ended := false;
    rec.terminated := false;
    rec.found := false;
    rec.dist := MAX_DIST;
    undefine rec.key;

  case OP_INSERT:
    assert rec.open & !rec.ended "insert for a ray that is not open";
    s := op.slot;
    assert rec.state[s] = FREE "insert's slot is in use";
    if rec.terminated | op.dist > rec.dist then
      effect.freed[s] := true;
    else
      -- behind every slot at or below its distance
      place := 0;
      for i : slot_t do
        if i < live then
          if dists[rec.order[i]] <= op.dist then
            place := place + 1;
          end;
        end;
      end;
      for i : slot_t do
        if i > place & i <= live then
          rec.order[i] := old_order[i-1];
        end;
      end;
      rec.order[place] := s;
      rec.state[s] := OUTSTANDING;
      effect.dist_mask[s] := true;
      effect.dist_new[s] := op.dist;
      effect.handle := true;
      effect.slot := s;
    end;
    if op.last then
      rec.ended := true;
    end;

  case OP_END:
    assert rec.open & !rec.ended "end for a ray that is not open";
    rec.ended := true;

  case OP_RESULT:
    s := op.slot;
    assert rec.open "result for a closed ray";
    assert rec.state[s] = OUTSTANDING | rec.state[s] = CULLED "result for a slot that is not outstanding or culled";
    if rec.state[s] = CULLED then
      Free(rec, effect, s);
    elsif op.action != IGNORE & Beats(op.dist, key, rec) then
      rec.found := true;
      rec.dist := op.dist;
      rec.key := key;
      for t : slot_t do
        if rec.state[t] = OUTSTANDING & dists[t] > op.dist then
          Cull(rec, effect, t);
        elsif rec.state[t] = DONE_TERMINATE & dists[t] > op.dist then
          rec.state[t] := DONE;
        end;
      end;
      if op.action = TERMINATE then
        rec.state[s] := DONE_TERMINATE;
      else
        rec.state[s] := DONE;
      end;
    else
      rec.state[s] := DONE;
    end;
    Retire(rec, effect);

  case OP_DROP:
    s := op.slot;
    assert rec.open "drop for a closed ray";
    assert rec.state[s] = CULLED "drop for a slot that is not culled";
    Free(rec, effect, s);
    Retire(rec, effect);
  end;

  if op.kind = OP_RESULT | op.kind = OP_DROP then
    Compact(rec, old_order, live);
  end;
  Finish(rec, effect);
  if effect.hit then
    ClearRecord(rec);
  end;
  effect.rec := rec;
end;


-- bypass

procedure Merge(var dists : entries_t; effect : effect_t);
begin
  for s : slot_t do
    if effect.dist_mask[s] then
      dists[s] := effect.dist_new[s];
    end;
  end;
end;

-- Stage 4 holds the newest result of its ray. A follower takes it in stage 3
-- (one behind), into its stage 3 register (two behind), or into its stage 2
-- register on the edge where the SRAM returns the old word (three behind).
procedure Bypass(var stage : stage_t);
begin
  if stage.valid & stage4.valid then
    if stage.op.ray = stage4.op.ray then
      stage.rec := stage4.effect.rec;
      if NeedsDistances(stage.op) then
        Merge(stage.dists, stage4.effect);
      end;
    end;
  end;
end;

function InsertsInFlight() : 0 .. 4;
var n : 0 .. 4;
begin
  n := 0;
  if stage1.valid & stage1.op.kind = OP_INSERT then n := n + 1; end;
  if stage2.valid & stage2.op.kind = OP_INSERT then n := n + 1; end;
  if stage3.valid & stage3.op.kind = OP_INSERT then n := n + 1; end;
  if stage4.valid & stage4.op.kind = OP_INSERT & stage4.effect.handle then n := n + 1; end;
  return n;
end;

function SideHolds(r : ray_t) : boolean;
begin
  return exists i : 0 .. SIDE_DEPTH-1 do i < side_count & side[i].ray = r end;
end;

-- Ray 0 takes the full candidate budget, and the other rays a small one.
function Budget(r : ray_t) : sent_t;
begin
  if r = 0 then
    return CANDIDATES;
  end;
  return OTHER_CANDIDATES;
end;

-- admission: the ray has a free slot, counting inserts in flight, and the
-- ready FIFO has room, counting handles still to come
function InsertRoom(r : ray_t) : boolean;
begin
  return (exists s : slot_t do !busy[r][s] end) & ready_count + InsertsInFlight() < READY_DEPTH;
end;

-- An insert takes the first slot free in its ray's busy mask as it enters.
procedure Reserve(var op : op_t);
var seen : boolean;
begin
  seen := false;
  for s : slot_t do
    if !seen & !busy[op.ray][s] then
      op.slot := s;
      seen := true;
    end;
  end;
  assert seen "admission found no free slot";
end;

function CanEnter(op : op_t) : boolean;
begin
  if op.kind = OP_INSERT then
    return InsertRoom(op.ray);
  end;
  return true;
end;

function PipelineEmpty() : boolean;
begin
  return !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid;
end;


-- one clock edge, with op entering stage 1 when enter is set

procedure Clock(enter : boolean; op : op_t);
var next2  : stage_t;
    next3  : stage_t;
    next4  : stage4_t;
    input  : stage_t;
    effect : effect_t;
    r      : ray_t;
    key    : key_t;
begin
  -- stage 3: read-modify-write, checked against the reference
  undefine next4;
  next4.valid := false;
  if stage3.valid then
    input := stage3;
    Bypass(input);
    r := input.op.ray;
    Apply(input.op, input.rec, input.dists, input.key, next4.effect);
    if NeedsPayload(input.op) then
      key := ref_payload[r][input.op.slot];
    else
      undefine key;
    end;
    Apply(input.op, ref_record[r], ref_dist[r], key, effect);
    assert next4.effect = effect "pipeline differs from the sequential reference";
    ref_record[r] := effect.rec;
    Merge(ref_dist[r], effect);
    if effect.handle then
      ref_payload[r][effect.slot] := input.op.key;
      ref_seq[r][effect.slot] := input.op.seq;
    end;
    for s : slot_t do
      if ref_record[r].state[s] = FREE then
        undefine ref_dist[r][s];
        undefine ref_payload[r][s];
        undefine ref_seq[r][s];
      end;
    end;
    next4.valid := true;
    next4.op := input.op;
  end;

  -- stage 2 to 3: register the read data, newest stage 4 result first
  next3 := stage2;
  Bypass(next3);

  -- stage 1 to 2: the SRAM returns the word before this edge's write
  undefine next2;
  next2.valid := false;
  if stage1.valid then
    next2.valid := true;
    next2.op := stage1.op;
    r := stage1.op.ray;
    next2.rec := record_ram[r];
    if NeedsDistances(stage1.op) then
      next2.dists := dist_ram[r];
    end;
    if NeedsPayload(stage1.op) then
      next2.key := payload_ram[r][stage1.op.slot];
    end;
    Bypass(next2);
  end;

  -- an insert writes its payload in stage 1, the only access of the bank
  if stage1.valid & stage1.op.kind = OP_INSERT then
    payload_ram[stage1.op.ray][stage1.op.slot] := stage1.op.key;
  end;

  -- stage 4: write and send
  if stage4.valid then
    r := stage4.op.ray;
    record_ram[r] := stage4.effect.rec;
    Merge(dist_ram[r], stage4.effect);
    if stage4.effect.handle then
      assert ready_count < READY_DEPTH "ready FIFO overflow";
      ready_count := ready_count + 1;
      assert lane[r][stage4.effect.slot] = L_NONE "handle for a slot with a lane";
      lane[r][stage4.effect.slot] := L_QUEUED;
    end;
    if stage4.effect.hit then
      assert !hit_valid[r] "second hit for one ray";
      assert trav[r].state = T_ENDED "hit before the ray's end";
      hit_valid[r] := true;
    end;
    for s : slot_t do
      if stage4.effect.freed[s] then
        busy[r][s] := false;
      end;
      if record_ram[r].state[s] = FREE then
        undefine dist_ram[r][s];
        if !busy[r][s] then
          undefine payload_ram[r][s];
        end;
      end;
    end;
  end;

  -- shift
  stage4 := next4;
  stage3 := next3;
  stage2 := next2;
  undefine stage1;
  stage1.valid := false;
  if enter then
    stage1.valid := true;
    stage1.op := op;
    if op.kind = OP_INSERT then
      assert !busy[op.ray][op.slot] "slot reserved twice";
      busy[op.ray][op.slot] := true;
    end;
  end;
end;

procedure RemoveSide(k : 0 .. SIDE_DEPTH-1);
begin
  for i := 0 to SIDE_DEPTH-1 do
    if i >= k & i < SIDE_DEPTH-1 then
      side[i] := side[i+1];
    end;
  end;
  undefine side[SIDE_DEPTH-1];
  side_count := side_count - 1;
end;


startstate "after the row sweep"
begin
  for r : ray_t do
    ClearRecord(record_ram[r]);
    undefine dist_ram[r];
    undefine payload_ram[r];
    ClearRecord(ref_record[r]);
    undefine ref_dist[r];
    undefine ref_payload[r];
    undefine ref_seq[r];
    for s : slot_t do
      busy[r][s] := false;
    end;
    trav[r].state := T_CLOSED;
    trav[r].lives := LIVES;
    trav[r].sent := 0;
    for s : slot_t do
      lane[r][s] := L_NONE;
    end;
    undefine lane_dist[r];
    hit_valid[r] := false;
  end;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  side_count := 0;
  undefine side;
  ready_count := 0;
end;


-- clock edges

rule "cycle with no new operation"
  !PipelineEmpty()
==>
var op : op_t;
begin
  undefine op;
  Clock(false, op);
end;

ruleset k : 0 .. SIDE_DEPTH-1 do
  rule "cycle admitting from the side buffer"
    k < side_count
    & !(exists j : 0 .. SIDE_DEPTH-1 do j < k & side[j].ray = side[k].ray end)
    & CanEnter(side[k])
  ==>
  var op : op_t;
  begin
    op := side[k];
    RemoveSide(k);
    if op.kind = OP_INSERT then
      Reserve(op);
    end;
    Clock(true, op);
  end;
end;

ruleset r : ray_t do
  rule "cycle admitting an open"
    trav[r].state = T_CLOSED & trav[r].lives > 0 & !hit_valid[r]
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := OP_OPEN;
    op.ray := r;
    trav[r].state := T_OPEN;
    trav[r].lives := trav[r].lives - 1;
    trav[r].sent := 0;
    Clock(true, op);
  end;

  ruleset d : dist_t; key : key_t; last : boolean do
    rule "insert arrives"
      trav[r].state = T_OPEN & trav[r].sent < Budget(r)
      & ((!SideHolds(r) & InsertRoom(r)) | side_count < SIDE_DEPTH)
    ==>
    var op : op_t;
    begin
      undefine op;
      op.kind := OP_INSERT;
      op.ray := r;
      op.dist := d;
      op.key := key;
      op.last := last;
      op.seq := trav[r].sent;
      trav[r].sent := trav[r].sent + 1;
      if last then
        trav[r].state := T_ENDED;
      end;
      if !SideHolds(r) & CanEnter(op) then
        Reserve(op);
        Clock(true, op);
      else
        assert side_count < SIDE_DEPTH "side buffer overflow";
        side[side_count] := op;
        side_count := side_count + 1;
      end;
    end;
  end;

  rule "end arrives"
    trav[r].state = T_OPEN & (!SideHolds(r) | side_count < SIDE_DEPTH)
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := OP_END;
    op.ray := r;
    trav[r].state := T_ENDED;
    if !SideHolds(r) then
      Clock(true, op);
    else
      assert side_count < SIDE_DEPTH "side buffer overflow";
      side[side_count] := op;
      side_count := side_count + 1;
    end;
  end;

  ruleset s : slot_t do
    ruleset a : action_t; d : dist_t do
      rule "cycle admitting a result"
        lane[r][s] = L_LIVE & d >= lane_dist[r][s] & (a != IGNORE | d = lane_dist[r][s])
      ==>
      var op : op_t;
      begin
        undefine op;
        op.kind := OP_RESULT;
        op.ray := r;
        op.slot := s;
        op.action := a;
        op.dist := d;
        lane[r][s] := L_NONE;
        undefine lane_dist[r][s];
        Clock(true, op);
      end;
    end;

    rule "cycle admitting a drop"
      lane[r][s] = L_CULLED
    ==>
    var op : op_t;
    begin
      undefine op;
      op.kind := OP_DROP;
      op.ray := r;
      op.slot := s;
      lane[r][s] := L_NONE;
      Clock(true, op);
    end;

    -- The gather reads the distance entry from the SRAM, with no bypass.
    rule "gather"
      lane[r][s] = L_QUEUED
    ==>
    begin
      ready_count := ready_count - 1;
      if dist_ram[r][s] = MAX_DIST + 1 then
        lane[r][s] := L_CULLED;
      else
        lane[r][s] := L_LIVE;
        lane_dist[r][s] := dist_ram[r][s];
      end;
    end;
  end;

  rule "hit taken"
    hit_valid[r]
  ==>
  begin
    hit_valid[r] := false;
    trav[r].state := T_CLOSED;
    trav[r].sent := 0;
  end;
end;


-- properties

function InsertHolds(r : ray_t; s : slot_t) : boolean;
begin
  return (stage1.valid & stage1.op.kind = OP_INSERT & stage1.op.ray = r & stage1.op.slot = s)
       | (stage2.valid & stage2.op.kind = OP_INSERT & stage2.op.ray = r & stage2.op.slot = s)
       | (stage3.valid & stage3.op.kind = OP_INSERT & stage3.op.ray = r & stage3.op.slot = s)
       | (stage4.valid & stage4.op.kind = OP_INSERT & stage4.op.ray = r & stage4.op.slot = s);
end;

invariant "busy mask holds the slots in use and those of inserts in flight"
  forall r : ray_t do
    forall s : slot_t do
      busy[r][s] = (record_ram[r].state[s] != FREE | InsertHolds(r, s))
    end
  end;

invariant "an idle ray's SRAM row equals the reference"
  forall r : ray_t do
    (!(stage1.valid & stage1.op.ray = r) & !(stage2.valid & stage2.op.ray = r)
     & !(stage3.valid & stage3.op.ray = r) & !(stage4.valid & stage4.op.ray = r))
    -> (record_ram[r] = ref_record[r] & dist_ram[r] = ref_dist[r])
  end;

-- The order list is checked on the reference alone: it holds every
-- outstanding and done slot once, nearest first, equal distances in arrival
-- order.
invariant "order list holds each outstanding and done slot once"
  forall r : ray_t do
    forall s : slot_t do
      LiveState(ref_record[r].state[s])
      -> exists i : slot_t do i < Live(ref_record[r]) & ref_record[r].order[i] = s end
    end
  end;

invariant "order list runs nearest first, ties in arrival order"
  forall r : ray_t do
    forall i : slot_t do
      forall j : slot_t do
        (i < j & j < Live(ref_record[r]))
        -> (ref_dist[r][ref_record[r].order[i]] < ref_dist[r][ref_record[r].order[j]]
            | (ref_dist[r][ref_record[r].order[i]] = ref_dist[r][ref_record[r].order[j]]
               & ref_seq[r][ref_record[r].order[i]] < ref_seq[r][ref_record[r].order[j]]))
      end
    end
  end;

-- Work is bounded and every rule moves something on, so the state graph has
-- no cycle. The checker runs with stuck-state detection, and this rule marks
-- the one state that may have nothing left to do.
rule "all work done"
  PipelineEmpty() & side_count = 0 & ready_count = 0
  & forall r : ray_t do trav[r].state = T_CLOSED & trav[r].lives = 0 & !hit_valid[r] end
==>
begin
end;
