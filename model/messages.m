-- Per-ray message protocol between traversal, slice, batch partition and shader

const
  RAYS             : 1;
  PENDING          : 3;
  MAX_DIST         : 3;
  CANDIDATES       : 4;
  OTHER_CANDIDATES : 1;
  LIVES            : 2;
  INSTANCES        : 2;
  PRIMITIVES       : 2;
  TYPES            : 2;
  OP_DEPTH         : 1;
  SIDE_DEPTH       : 1;
  PIPE_DEPTH       : 1;
  READY_DEPTH      : 2;
  QUEUE_DEPTH      : 2;
  GATHER_DEPTH     : 1;
  RESULT_DEPTH     : 1;
  RESET            : true;

type
  ray_t    : 0 .. RAYS-1;
  stype_t  : 0 .. TYPES-1;
  slot_t   : 0 .. PENDING-1;
  busy_t   : 0 .. PENDING;
  dist_t   : 0 .. MAX_DIST;
  inst_t   : 0 .. INSTANCES-1;
  prim_t   : 0 .. PRIMITIVES-1;
  cand_t   : 0 .. CANDIDATES-1;
  sent_t   : 0 .. CANDIDATES;
  lives_t  : 0 .. LIVES;

  slot_state_t : enum { FREE, OUTSTANDING, CULLED, DONE, DONE_TERMINATE };
  action_t     : enum { IGNORE, ACCEPT, TERMINATE };
  op_kind_t    : enum { OP_OPEN, OP_CAND, OP_END };
  trav_state_t : enum { T_CLOSED, T_OPEN, T_ENDED };

  hit_t : record
    found : boolean;
    dist  : dist_t;
    inst  : inst_t;
    prim  : prim_t;
  end;

  -- cand numbers the ray's candidates from its open, so it is both the
  -- owner tag that every message carries and the tie order of equal distances
  slot_rec_t : record
    state : slot_state_t;
    cand  : cand_t;
    dist  : dist_t;
    inst  : inst_t;
    prim  : prim_t;
  end;

  ray_rec_t : record
    open       : boolean;
    ended      : boolean;
    terminated : boolean;
    busy       : busy_t;
    ungathered : busy_t;
    committed  : hit_t;
    slot       : array [slot_t] of slot_rec_t;
  end;

  op_t : record
    kind  : op_kind_t;
    ray   : ray_t;
    cand  : cand_t;
    dist  : dist_t;
    inst  : inst_t;
    prim  : prim_t;
    stype : stype_t;
    last  : boolean;
  end;

  ready_entry_t : record
    handle : boolean;
    flush  : boolean;
    ray    : ray_t;
    slot   : slot_t;
    cand   : cand_t;
    stype  : stype_t;
  end;

  queue_entry_t : record
    ray      : ray_t;
    slot     : slot_t;
    cand     : cand_t;
    released : boolean;
  end;

  queue_t : record
    count : 0 .. QUEUE_DEPTH;
    entry : array [0 .. QUEUE_DEPTH-1] of queue_entry_t;
  end;

  gather_rsp_t : record
    ray    : ray_t;
    slot   : slot_t;
    cand   : cand_t;
    culled : boolean;
    dist   : dist_t;
    inst   : inst_t;
    prim   : prim_t;
  end;

  lane_t : record
    valid : boolean;
    cand  : cand_t;
    dist  : dist_t;
    inst  : inst_t;
    prim  : prim_t;
  end;

  result_t : record
    drop   : boolean;
    ray    : ray_t;
    slot   : slot_t;
    cand   : cand_t;
    action : action_t;
    dist   : dist_t;
    inst   : inst_t;
    prim   : prim_t;
  end;

  hit_msg_t : record
    valid      : boolean;
    hit        : hit_t;
    terminated : boolean;
  end;

  -- applied and best are reference state, never read by the design
  trav_t : record
    state   : trav_state_t;
    lives   : lives_t;
    sent    : sent_t;
    applied : sent_t;
    best    : hit_t;
  end;

var
  trav         : array [ray_t] of trav_t;
  ray          : array [ray_t] of ray_rec_t;
  op_count     : 0 .. OP_DEPTH;
  op_queue     : array [0 .. OP_DEPTH-1] of op_t;
  side_count   : 0 .. SIDE_DEPTH;
  side         : array [0 .. SIDE_DEPTH-1] of op_t;
  pipe_count   : 0 .. PIPE_DEPTH;
  pipe         : array [0 .. PIPE_DEPTH-1] of op_t;
  pipe_flush   : array [0 .. PIPE_DEPTH-1] of array [ray_t] of boolean;
  ready_count  : 0 .. READY_DEPTH;
  ready_link   : array [0 .. READY_DEPTH-1] of ready_entry_t;
  queue        : array [stype_t] of queue_t;
  gather_count : 0 .. GATHER_DEPTH;
  gather       : array [0 .. GATHER_DEPTH-1] of gather_rsp_t;
  lane         : array [ray_t] of array [slot_t] of lane_t;
  result_count : 0 .. RESULT_DEPTH;
  result       : array [0 .. RESULT_DEPTH-1] of result_t;
  hit          : array [ray_t] of hit_msg_t;
  sweeping     : array [ray_t] of boolean;
  reset_used   : boolean;


-- commit rule

function Beats(dist : dist_t; inst : inst_t; prim : prim_t; current : hit_t) : boolean;
begin
  if dist < current.dist then
    return true;
  end;
  if dist = current.dist & current.found then
    return inst < current.inst | (inst = current.inst & prim < current.prim);
  end;
  return false;
end;

-- Candidates 0 to 3 carry (instance, primitive) (1,0), (1,1), (0,0) and
-- (0,1), so at equal distance a later candidate can win on its instance and
-- lose on its primitive.
function InstanceOf(c : cand_t) : inst_t;
begin
  return (INSTANCES - 1) - (c / PRIMITIVES) % INSTANCES;
end;

function PrimitiveOf(c : cand_t) : prim_t;
begin
  return c % PRIMITIVES;
end;

-- Ray 0 takes the full candidate budget, and the other rays a small one.
function Budget(r : ray_t) : sent_t;
begin
  if r = 0 then
    return CANDIDATES;
  end;
  return OTHER_CANDIDATES;
end;

-- The reference keeps the nearest hit closer than the maximum distance,
-- ties going to the smaller instance, then primitive. It is written apart
-- from Beats so that an order-dependent commit rule would show.
function Nearer(dist : dist_t; inst : inst_t; prim : prim_t; best : hit_t) : boolean;
begin
  if dist >= MAX_DIST then
    return false;
  end;
  if !best.found then
    return true;
  end;
  return dist < best.dist
       | (dist = best.dist & inst < best.inst)
       | (dist = best.dist & inst = best.inst & prim < best.prim);
end;

function Live(state : slot_state_t) : boolean;
begin
  return state = OUTSTANDING | state = DONE | state = DONE_TERMINATE;
end;

function Ahead(r : ray_t; a : slot_t; b : slot_t) : boolean;
begin
  return ray[r].slot[a].dist < ray[r].slot[b].dist
       | (ray[r].slot[a].dist = ray[r].slot[b].dist & ray[r].slot[a].cand < ray[r].slot[b].cand);
end;

function Swept() : boolean;
begin
  return forall r : ray_t do !sweeping[r] end;
end;

function InsertsInPipe() : 0 .. PIPE_DEPTH;
var n : 0 .. PIPE_DEPTH;
begin
  n := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = OP_CAND then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function InsertsOfRayInPipe(r : ray_t) : 0 .. PIPE_DEPTH;
var n : 0 .. PIPE_DEPTH;
begin
  n := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = OP_CAND & pipe[i].ray = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ReadyRoom() : boolean;
begin
  return ready_count + InsertsInPipe() < READY_DEPTH;
end;

function SideHolds(r : ray_t) : boolean;
begin
  return exists i : 0 .. SIDE_DEPTH-1 do i < side_count & side[i].ray = r end;
end;

function Busy(r : ray_t) : busy_t;
var n : busy_t;
begin
  n := 0;
  for s : slot_t do
    if ray[r].slot[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;


-- queues

procedure PushOp(op : op_t);
begin
  assert op_count < OP_DEPTH "operation queue overflow";
  op_queue[op_count] := op;
  op_count := op_count + 1;
end;

procedure PopOp();
begin
  for i := 0 to OP_DEPTH-1 do
    if i < OP_DEPTH-1 then
      op_queue[i] := op_queue[i+1];
    end;
  end;
  undefine op_queue[OP_DEPTH-1];
  op_count := op_count - 1;
end;

procedure PushPipe(op : op_t);
begin
  assert pipe_count < PIPE_DEPTH "update pipeline overflow";
  pipe[pipe_count] := op;
  for r : ray_t do
    pipe_flush[pipe_count][r] := false;
  end;
  pipe_count := pipe_count + 1;
end;

procedure PopPipe();
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < PIPE_DEPTH-1 then
      pipe[i] := pipe[i+1];
      pipe_flush[i] := pipe_flush[i+1];
    end;
  end;
  undefine pipe[PIPE_DEPTH-1];
  undefine pipe_flush[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure PushSide(op : op_t);
begin
  assert side_count < SIDE_DEPTH "side buffer overflow";
  side[side_count] := op;
  side_count := side_count + 1;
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

-- A marker rides on the newest beat of the ready FIFO, behind its handle,
-- so it needs an entry of its own only when the FIFO is empty.
procedure PushFlush();
begin
  if ready_count > 0 then
    ready_link[ready_count-1].flush := true;
  else
    ready_link[0].handle := false;
    ready_link[0].flush := true;
    ready_count := 1;
  end;
end;

procedure PopReady();
begin
  for i := 0 to READY_DEPTH-1 do
    if i < READY_DEPTH-1 then
      ready_link[i] := ready_link[i+1];
    end;
  end;
  undefine ready_link[READY_DEPTH-1];
  ready_count := ready_count - 1;
end;

procedure PopQueue(t : stype_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[t].entry[i] := queue[t].entry[i+1];
    end;
  end;
  undefine queue[t].entry[QUEUE_DEPTH-1];
  queue[t].count := queue[t].count - 1;
end;

procedure PopGather();
begin
  for i := 0 to GATHER_DEPTH-1 do
    if i < GATHER_DEPTH-1 then
      gather[i] := gather[i+1];
    end;
  end;
  undefine gather[GATHER_DEPTH-1];
  gather_count := gather_count - 1;
end;

procedure PushResult(msg : result_t);
begin
  assert result_count < RESULT_DEPTH "result link overflow";
  result[result_count] := msg;
  result_count := result_count + 1;
end;

procedure PopResult();
begin
  for i := 0 to RESULT_DEPTH-1 do
    if i < RESULT_DEPTH-1 then
      result[i] := result[i+1];
    end;
  end;
  undefine result[RESULT_DEPTH-1];
  result_count := result_count - 1;
end;


-- slot and ray updates

procedure FreeSlot(r : ray_t; s : slot_t);
begin
  assert ray[r].slot[s].state != FREE "slot freed twice";
  ray[r].slot[s].state := FREE;
  undefine ray[r].slot[s].cand;
  undefine ray[r].slot[s].dist;
  undefine ray[r].slot[s].inst;
  undefine ray[r].slot[s].prim;
  ray[r].busy := ray[r].busy - 1;
end;

function InFlight(r : ray_t) : boolean;
begin
  return (exists i : 0 .. OP_DEPTH-1 do i < op_count & op_queue[i].ray = r end)
       | SideHolds(r)
       | (exists i : 0 .. PIPE_DEPTH-1 do i < pipe_count & pipe[i].ray = r end)
       | (exists i : 0 .. READY_DEPTH-1 do i < ready_count & ready_link[i].handle & ready_link[i].ray = r end)
       | (exists t : stype_t do exists i : 0 .. QUEUE_DEPTH-1 do i < queue[t].count & queue[t].entry[i].ray = r end end)
       | (exists i : 0 .. GATHER_DEPTH-1 do i < gather_count & gather[i].ray = r end)
       | (exists s : slot_t do lane[r][s].valid end)
       | (exists i : 0 .. RESULT_DEPTH-1 do i < result_count & result[i].ray = r end);
end;

-- The committed hit leaves once the ray has ended and every slot is free.
procedure TryFinish(r : ray_t);
begin
  if ray[r].open & ray[r].ended & ray[r].busy = 0 then
    assert forall s : slot_t do ray[r].slot[s].state = FREE end "ray finished with a slot in use";
    assert trav[r].applied = trav[r].sent "ray end overtook a candidate";
    assert !InFlight(r) "ray finished with a message in flight";
    assert !hit[r].valid "second hit for one ray";
    hit[r].valid := true;
    hit[r].hit := ray[r].committed;
    hit[r].terminated := ray[r].terminated;
    ray[r].open := false;
    ray[r].ended := false;
    ray[r].terminated := false;
    undefine ray[r].committed;
    ray[r].ungathered := 0;
  end;
end;

-- A retiring terminate ends the search: outstanding slots are culled and
-- done ones, held behind it, are freed.
procedure EndSearch(r : ray_t; s : slot_t);
begin
  assert ray[r].slot[s].dist <= ray[r].committed.dist "terminate ended the search beyond the committed hit";
  assert ray[r].committed.found "search ended without a hit";
  FreeSlot(r, s);
  ray[r].terminated := true;
  for t : slot_t do
    switch ray[r].slot[t].state
    case OUTSTANDING:
      ray[r].slot[t].state := CULLED;
    case DONE, DONE_TERMINATE:
      cover "held slot freed when the search ends" true;
      FreeSlot(r, t);
    else
    end;
  end;
end;

-- Retirement follows distance order and frees the whole run of done slots
-- at the head. A culled slot no longer holds up the slots behind it,
-- because its result can no longer count.
procedure Retire(r : ray_t);
var
  retiring : boolean;
  seen     : boolean;
  head     : slot_t;
begin
  retiring := true;
  while retiring do
    seen := false;
    for s : slot_t do
      if Live(ray[r].slot[s].state) then
        if !seen then
          head := s;
          seen := true;
        elsif Ahead(r, s, head) then
          head := s;
        end;
      end;
    end;
    if !seen then
      retiring := false;
    elsif ray[r].slot[head].state = OUTSTANDING then
      retiring := false;
    elsif ray[r].slot[head].state = DONE then
      FreeSlot(r, head);
    else
      EndSearch(r, head);
      retiring := false;
    end;
  end;
end;

-- A winning accept or terminate commits at once, at the head or not.
procedure Commit(r : ray_t; dist : dist_t; inst : inst_t; prim : prim_t);
begin
  ray[r].committed.found := true;
  ray[r].committed.dist := dist;
  ray[r].committed.inst := inst;
  ray[r].committed.prim := prim;
  for t : slot_t do
    if ray[r].slot[t].state = OUTSTANDING & ray[r].slot[t].dist > dist then
      assert !Beats(ray[r].slot[t].dist, ray[r].slot[t].inst, ray[r].slot[t].prim, ray[r].committed)
        "slot culled that could still win";
      ray[r].slot[t].state := CULLED;
    elsif ray[r].slot[t].state = DONE_TERMINATE & ray[r].slot[t].dist > dist then
      cover "terminate demoted by a closer commit" true;
      ray[r].slot[t].state := DONE;
    end;
  end;
end;

procedure ApplyOp(op : op_t);
var
  r    : ray_t;
  s    : slot_t;
  seen : boolean;
begin
  r := op.ray;
  switch op.kind
  case OP_OPEN:
    assert !ray[r].open "open of a ray that is not closed";
    ray[r].open := true;
    ray[r].ended := false;
    ray[r].terminated := false;
    ray[r].ungathered := 0;
    ray[r].committed.found := false;
    ray[r].committed.dist := MAX_DIST;
    undefine ray[r].committed.inst;
    undefine ray[r].committed.prim;

  case OP_CAND:
    assert ray[r].open & !ray[r].ended "candidate for a ray that is not open";
    assert op.cand = trav[r].applied "candidates applied out of order";
    trav[r].applied := trav[r].applied + 1;
    if ray[r].terminated | op.dist > ray[r].committed.dist then
      cover "candidate culled after the search ended" ray[r].terminated;
      assert ray[r].terminated | !Beats(op.dist, op.inst, op.prim, ray[r].committed)
        "candidate culled on arrival that could still win";
      ray[r].busy := ray[r].busy - 1;
    else
      seen := false;
      for t : slot_t do
        if !seen & ray[r].slot[t].state = FREE then
          s := t;
          seen := true;
        end;
      end;
      assert seen "insert found no free slot";
      ray[r].slot[s].state := OUTSTANDING;
      ray[r].slot[s].cand := op.cand;
      ray[r].slot[s].dist := op.dist;
      ray[r].slot[s].inst := op.inst;
      ray[r].slot[s].prim := op.prim;
      assert ready_count < READY_DEPTH "ready FIFO overflow";
      ready_link[ready_count].handle := true;
      ready_link[ready_count].flush := false;
      ready_link[ready_count].ray := r;
      ready_link[ready_count].slot := s;
      ready_link[ready_count].cand := op.cand;
      ready_link[ready_count].stype := op.stype;
      ready_count := ready_count + 1;
      ray[r].ungathered := ray[r].ungathered + 1;
    end;
    if op.last then
      ray[r].ended := true;
      TryFinish(r);
    end;

  case OP_END:
    assert ray[r].open & !ray[r].ended "end for a ray that is not open";
    ray[r].ended := true;
    TryFinish(r);
  end;
end;

-- A flush request rides behind the operations already in the pipeline and
-- is tested against the ungathered count at the write stage, so the marker
-- also covers the handles of inserts that were admitted before it.
procedure RequestFlush(r : ray_t);
begin
  if pipe_count > 0 then
    pipe_flush[pipe_count-1][r] := true;
  elsif ray[r].ungathered > 0 then
    PushFlush();
  end;
end;

procedure Admit(op : op_t; from_side : boolean; k : 0 .. SIDE_DEPTH-1);
begin
  if from_side then
    RemoveSide(k);
  else
    PopOp();
  end;
  if op.kind = OP_CAND then
    ray[op.ray].busy := ray[op.ray].busy + 1;
  end;
  PushPipe(op);

  -- An insert that leaves the side buffer and fills its ray again blocks it
  -- afresh when a later insert of the ray still waits.
  if op.kind = OP_CAND & ray[op.ray].busy = PENDING & SideHolds(op.ray) then
    RequestFlush(op.ray);
  end;
end;

-- An insert for a full ray waits in the side buffer and asks for a flush.
procedure Park(op : op_t);
begin
  PopOp();
  PushSide(op);
  if op.kind = OP_CAND & ray[op.ray].busy = PENDING then
    RequestFlush(op.ray);
  end;
end;

function CanEnter(op : op_t) : boolean;
begin
  if op.kind = OP_CAND then
    return ray[op.ray].busy < PENDING & ReadyRoom() & pipe_count < PIPE_DEPTH;
  end;
  return pipe_count < PIPE_DEPTH;
end;

function MustWait(op : op_t) : boolean;
begin
  return op.kind = OP_CAND & (ray[op.ray].busy = PENDING | !ReadyRoom());
end;

procedure ApplyResult(msg : result_t);
var r : ray_t;
    s : slot_t;
begin
  r := msg.ray;
  s := msg.slot;
  if msg.drop then
    assert ray[r].slot[s].state = CULLED "drop for a slot that is not culled";
    assert ray[r].slot[s].cand = msg.cand "drop for another owner of the slot";
    FreeSlot(r, s);
  else
    assert ray[r].slot[s].state = OUTSTANDING | ray[r].slot[s].state = CULLED
      "result for a slot that is not outstanding or culled";
    assert ray[r].slot[s].cand = msg.cand "result for another owner of the slot";
    if msg.action != IGNORE & !ray[r].terminated then
      if Nearer(msg.dist, msg.inst, msg.prim, trav[r].best) then
        trav[r].best.found := true;
        trav[r].best.dist := msg.dist;
        trav[r].best.inst := msg.inst;
        trav[r].best.prim := msg.prim;
      end;
    end;
    if ray[r].slot[s].state = CULLED then
      FreeSlot(r, s);
    elsif msg.action != IGNORE & Beats(msg.dist, ray[r].slot[s].inst, ray[r].slot[s].prim, ray[r].committed) then
      cover "commit with a nearer slot outstanding"
        exists t : slot_t do ray[r].slot[t].state = OUTSTANDING & Ahead(r, t, s) end;
      cover "reported distance beyond a later candidate"
        exists t : slot_t do Live(ray[r].slot[t].state) & Ahead(r, s, t) & ray[r].slot[t].dist < msg.dist end;
      Commit(r, msg.dist, ray[r].slot[s].inst, ray[r].slot[s].prim);
      if msg.action = TERMINATE then
        ray[r].slot[s].state := DONE_TERMINATE;
      else
        ray[r].slot[s].state := DONE;
      end;
    else
      ray[r].slot[s].state := DONE;
    end;
  end;
  Retire(r);
  TryFinish(r);
end;

procedure ClearAll();
begin
  for r : ray_t do
    trav[r].state := T_CLOSED;
    trav[r].lives := LIVES;
    trav[r].sent := 0;
    trav[r].applied := 0;
    undefine trav[r].best;
    ray[r].open := false;
    ray[r].ended := false;
    ray[r].terminated := false;
    ray[r].busy := 0;
    ray[r].ungathered := 0;
    undefine ray[r].committed;
    for s : slot_t do
      ray[r].slot[s].state := FREE;
      undefine ray[r].slot[s].cand;
      undefine ray[r].slot[s].dist;
      undefine ray[r].slot[s].inst;
      undefine ray[r].slot[s].prim;
      lane[r][s].valid := false;
      undefine lane[r][s].cand;
      undefine lane[r][s].dist;
      undefine lane[r][s].inst;
      undefine lane[r][s].prim;
    end;
    hit[r].valid := false;
    undefine hit[r].hit;
    undefine hit[r].terminated;
  end;
  op_count := 0;
  undefine op_queue;
  side_count := 0;
  undefine side;
  pipe_count := 0;
  undefine pipe;
  undefine pipe_flush;
  ready_count := 0;
  undefine ready_link;
  for t : stype_t do
    queue[t].count := 0;
    undefine queue[t].entry;
  end;
  gather_count := 0;
  undefine gather;
  result_count := 0;
  undefine result;
end;

startstate "power-up reset"
begin
  ClearAll();
  for r : ray_t do
    sweeping[r] := true;
  end;
  reset_used := false;
end;


-- core reset and row sweep

rule "core reset"
  RESET & !reset_used & exists r : ray_t do trav[r].state != T_CLOSED end
==>
var lives : array [ray_t] of lives_t;
begin
  for r : ray_t do
    lives[r] := trav[r].lives;
  end;
  ClearAll();
  for r : ray_t do
    trav[r].lives := lives[r];
  end;
  for r : ray_t do
    sweeping[r] := true;
  end;
  reset_used := true;
end;

ruleset r : ray_t do
  rule "sweep row"
    sweeping[r]
  ==>
  begin
    sweeping[r] := false;
  end;
end;


-- traversal

ruleset r : ray_t do
  rule "open"
    Swept() & trav[r].state = T_CLOSED & trav[r].lives > 0 & op_count < OP_DEPTH
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := OP_OPEN;
    op.ray := r;
    PushOp(op);
    trav[r].state := T_OPEN;
    trav[r].lives := trav[r].lives - 1;
    trav[r].sent := 0;
    trav[r].applied := 0;
    trav[r].best.found := false;
    trav[r].best.dist := MAX_DIST;
    undefine trav[r].best.inst;
    undefine trav[r].best.prim;
  end;

  ruleset d : dist_t; last : boolean do
    rule "candidate"
      Swept() & trav[r].state = T_OPEN & trav[r].sent < Budget(r) & op_count < OP_DEPTH
    ==>
    var op : op_t;
    begin
      op.kind := OP_CAND;
      op.ray := r;
      op.cand := trav[r].sent;
      op.dist := d;
      op.inst := InstanceOf(trav[r].sent);
      op.prim := PrimitiveOf(trav[r].sent);
      op.stype := trav[r].sent % TYPES;
      op.last := last;
      PushOp(op);
      trav[r].sent := trav[r].sent + 1;
      if last then
        trav[r].state := T_ENDED;
      end;
    end;
  end;

  rule "end"
    Swept() & trav[r].state = T_OPEN & op_count < OP_DEPTH
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := OP_END;
    op.ray := r;
    PushOp(op);
    trav[r].state := T_ENDED;
  end;

  rule "committed hit"
    hit[r].valid
  ==>
  begin
    assert trav[r].state = T_ENDED "hit for a ray that traversal has not ended";
    assert hit[r].hit.found = trav[r].best.found "hit found differs from the reference";
    assert hit[r].hit.dist = trav[r].best.dist "hit distance differs from the reference";
    if hit[r].hit.found then
      assert hit[r].hit.inst = trav[r].best.inst & hit[r].hit.prim = trav[r].best.prim
        "hit instance or primitive differs from the reference";
    end;
    cover "hit with terminated set" hit[r].terminated;
    cover "hit found" hit[r].hit.found;
    hit[r].valid := false;
    undefine hit[r].hit;
    undefine hit[r].terminated;
    trav[r].state := T_CLOSED;
    trav[r].sent := 0;
    trav[r].applied := 0;
    undefine trav[r].best;
  end;
end;


-- slice admission and update

rule "admit from the operation queue"
  op_count > 0 & !SideHolds(op_queue[0].ray) & CanEnter(op_queue[0])
==>
begin
  cover "operation goes ahead of a blocked ray"
    RAYS = 1 | exists r : ray_t do r != op_queue[0].ray & SideHolds(r) end;
  Admit(op_queue[0], false, 0);
end;

rule "park in the side buffer"
  op_count > 0 & side_count < SIDE_DEPTH & (SideHolds(op_queue[0].ray) | MustWait(op_queue[0]))
==>
begin
  cover "insert parked for a full ray" op_queue[0].kind = OP_CAND & ray[op_queue[0].ray].busy = PENDING;
  Park(op_queue[0]);
end;

ruleset k : 0 .. SIDE_DEPTH-1 do
  rule "admit from the side buffer"
    k < side_count
    & !(exists j : 0 .. SIDE_DEPTH-1 do j < k & side[j].ray = side[k].ray end)
    & CanEnter(side[k])
  ==>
  begin
    Admit(side[k], true, k);
  end;
end;

rule "update pipeline"
  pipe_count > 0
==>
var op    : op_t;
    flush : array [ray_t] of boolean;
begin
  op := pipe[0];
  flush := pipe_flush[0];
  PopPipe();
  ApplyOp(op);
  for r : ray_t do
    if flush[r] & ray[r].ungathered > 0 then
      PushFlush();
    end;
  end;
end;


-- handles and gathers

rule "handle queued"
  ready_count > 0
  & (!ready_link[0].handle | queue[ready_link[0].stype].count < QUEUE_DEPTH)
==>
var t : stype_t;
begin
  if ready_link[0].handle then
    t := ready_link[0].stype;
    queue[t].entry[queue[t].count].ray := ready_link[0].ray;
    queue[t].entry[queue[t].count].slot := ready_link[0].slot;
    queue[t].entry[queue[t].count].cand := ready_link[0].cand;
    queue[t].entry[queue[t].count].released := false;
    queue[t].count := queue[t].count + 1;
  end;
  if ready_link[0].flush then
    for u : stype_t do
      for i := 0 to QUEUE_DEPTH-1 do
        if i < queue[u].count then
          queue[u].entry[i].released := true;
        end;
      end;
    end;
  end;
  PopReady();
end;

-- A batch leaves when it is full, flushed or timed out, so any queue head
-- may go at any time.
ruleset t : stype_t do
  rule "gather"
    queue[t].count > 0 & gather_count < GATHER_DEPTH
  ==>
  var r : ray_t;
      s : slot_t;
  begin
    r := queue[t].entry[0].ray;
    s := queue[t].entry[0].slot;
    assert ray[r].slot[s].state = OUTSTANDING | ray[r].slot[s].state = CULLED
      "gather of a slot that has no handle";
    assert ray[r].slot[s].cand = queue[t].entry[0].cand "gather for another owner of the slot";
    ray[r].ungathered := ray[r].ungathered - 1;
    gather[gather_count].ray := r;
    gather[gather_count].slot := s;
    gather[gather_count].cand := ray[r].slot[s].cand;
    gather[gather_count].culled := ray[r].slot[s].state = CULLED;
    gather[gather_count].dist := ray[r].slot[s].dist;
    gather[gather_count].inst := ray[r].slot[s].inst;
    gather[gather_count].prim := ray[r].slot[s].prim;
    gather_count := gather_count + 1;
    PopQueue(t);
  end;
end;

rule "gather response"
  gather_count > 0 & (!gather[0].culled | result_count < RESULT_DEPTH)
==>
var msg : result_t;
    r   : ray_t;
    s   : slot_t;
begin
  r := gather[0].ray;
  s := gather[0].slot;
  if gather[0].culled then
    cover "drop" true;
    undefine msg;
    msg.drop := true;
    msg.ray := r;
    msg.slot := s;
    msg.cand := gather[0].cand;
    PushResult(msg);
  else
    assert !lane[r][s].valid "second lane for one slot";
    lane[r][s].valid := true;
    lane[r][s].cand := gather[0].cand;
    lane[r][s].dist := gather[0].dist;
    lane[r][s].inst := gather[0].inst;
    lane[r][s].prim := gather[0].prim;
  end;
  PopGather();
end;


-- shader results

ruleset r : ray_t; s : slot_t; a : action_t; d : dist_t do
  rule "result"
    Swept() & lane[r][s].valid & d >= lane[r][s].dist & result_count < RESULT_DEPTH
    & (a != IGNORE | d = lane[r][s].dist)
  ==>
  var msg : result_t;
  begin
    msg.drop := false;
    msg.ray := r;
    msg.slot := s;
    msg.cand := lane[r][s].cand;
    msg.action := a;
    msg.dist := d;
    msg.inst := lane[r][s].inst;
    msg.prim := lane[r][s].prim;
    PushResult(msg);
    lane[r][s].valid := false;
    undefine lane[r][s].cand;
    undefine lane[r][s].dist;
    undefine lane[r][s].inst;
    undefine lane[r][s].prim;
  end;
end;

rule "apply result"
  result_count > 0
==>
var msg : result_t;
begin
  msg := result[0];
  PopResult();
  cover "result for a culled slot" !msg.drop & ray[msg.ray].slot[msg.slot].state = CULLED;
  ApplyResult(msg);
end;


-- properties

invariant "busy count matches the slots and inserts in flight"
  forall r : ray_t do
    ray[r].busy = Busy(r) + InsertsOfRayInPipe(r)
  end;

invariant "no live slot beyond the committed distance"
  forall r : ray_t do
    forall s : slot_t do
      (ray[r].slot[s].state = OUTSTANDING | ray[r].slot[s].state = DONE_TERMINATE)
      -> ray[r].slot[s].dist <= ray[r].committed.dist
    end
  end;

invariant "committed hit equals the reference"
  forall r : ray_t do
    ray[r].open -> (ray[r].committed.found = trav[r].best.found
                    & ray[r].committed.dist = trav[r].best.dist
                    & (ray[r].committed.found -> (ray[r].committed.inst = trav[r].best.inst
                                                  & ray[r].committed.prim = trav[r].best.prim)))
  end;

invariant "a terminated ray holds no outstanding or done slot"
  forall r : ray_t do
    ray[r].terminated -> forall s : slot_t do
      ray[r].slot[s].state = FREE | ray[r].slot[s].state = CULLED
    end
  end;

-- A blocked ray waits on its own handles, so each one that is not yet
-- gathered must be released or have a flush marker or request behind it.
invariant "every handle of a blocked ray is released or flushed"
  forall r : ray_t do
    (SideHolds(r) & ray[r].busy = PENDING
     & !(exists i : 0 .. PIPE_DEPTH-1 do i < pipe_count & pipe_flush[i][r] end))
    -> ((forall t : stype_t do forall i : 0 .. QUEUE_DEPTH-1 do
           (i < queue[t].count & queue[t].entry[i].ray = r)
           -> (queue[t].entry[i].released
               | exists j : 0 .. READY_DEPTH-1 do j < ready_count & ready_link[j].flush end)
         end end)
        & (forall i : 0 .. READY_DEPTH-1 do
             (i < ready_count & ready_link[i].handle & ready_link[i].ray = r)
             -> exists j : 0 .. READY_DEPTH-1 do j >= i & j < ready_count & ready_link[j].flush end
           end))
  end;

cover "search ended by a terminate"
  exists r : ray_t do ray[r].terminated end;

-- Traversal opens each ray a bounded number of times and every other rule
-- moves a message one step on, so the state graph has no cycle. The checker
-- runs with stuck-state detection, and this rule marks the one state that
-- may have nothing left to do.
rule "all work done"
  forall r : ray_t do trav[r].state = T_CLOSED & trav[r].lives = 0 & !hit[r].valid end
  & op_count = 0 & side_count = 0 & pipe_count = 0 & ready_count = 0 & gather_count = 0
  & result_count = 0
==>
begin
end;
