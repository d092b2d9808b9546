-- Lane cache of Cuenca-DMS at message level: hits, cache slots, fills,
-- replay queue with Q credits, triangle reloads and invalidate

const
  SLOTS: 2;
  TEXTILES: 3;
  TRISLOTS: 1;
  HITS: 3;
  Q: 2;
  BEATS: 2;

type
  hit_t: scalarset(HITS);
  slot_t: 0..SLOTS-1;
  tex_t: 0..TEXTILES-1;
  tri_t: 0..TRISLOTS-1;
  count_t: 0..HITS;
  qcount_t: 0..Q;

  hit_state_t: enum { H_IDLE, H_FRONT, H_FLIGHT, H_QUEUED };
  slot_state_t: enum { S_INVALID, S_FILLING, S_VALID };
  -- data of a slot: old memory, new memory, or a mix of both
  gen_t: enum { G_OLD, G_NEW, G_TORN };
  load_t: enum { L_NONE, L_WAIT, L_LOADING };
  phase_t: enum { P_OLD, P_REWRITTEN, P_BUSY, P_DONE };

  hit_r: record
    state: hit_state_t;
    tex: tex_t;
    tri: tri_t;
    tri_version: boolean;
    after: boolean;
    replay: boolean;
    fills: 0..3;
  end;

  slot_r: record
    state: slot_state_t;
    tag: tex_t;
    stale: boolean;
    replays: count_t;
    beats: 0..BEATS;
    fill_gen: gen_t;
    gen: gen_t;
  end;

  entry_r: record
    hit: hit_t;
    has_slot: boolean;
    slot: slot_t;
    dispatched: boolean;
  end;

var
  hit: array[hit_t] of hit_r;

  front: array[0..HITS-1] of hit_t;
  front_count: count_t;
  flight: array[0..HITS-1] of hit_t;
  flight_count: count_t;
  credits_used: count_t;

  slot: array[slot_t] of slot_r;
  round_robin: slot_t;
  queue: array[0..Q-1] of entry_r;
  queue_count: qcount_t;

  fill_order: array[0..SLOTS-1] of slot_t;
  fill_count: 0..SLOTS;
  fill_issued: 0..SLOTS;

  memory: gen_t;
  phase: phase_t;

  tri_version: array[tri_t] of boolean;
  tri_count: array[tri_t] of count_t;
  load_state: load_t;
  load_slot: tri_t;

-- helpers

function slot_match(t: tex_t): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].state != S_INVALID & slot[s].tag = t then
      return s;
    end;
  end;
  return SLOTS;
end;

function victim(): 0..SLOTS;
var s: slot_t;
begin
  for i: slot_t do
    if slot[i].state = S_INVALID & slot[i].replays = 0 then
      return i;
    end;
  end;
  for k: 0..SLOTS-1 do
    s := (round_robin + k) % SLOTS;
    if slot[s].state = S_VALID & slot[s].replays = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

-- first queue entry not yet dispatched
function queue_head(): 0..Q;
begin
  for i: 0..Q-1 do
    if i < queue_count then
      if !queue[i].dispatched then
        return i;
      end;
    end;
  end;
  return Q;
end;

procedure queue_remove(i: 0..Q-1);
begin
  for k: 0..Q-2 do
    if k >= i & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure queue_push(h: hit_t; has: boolean; s: slot_t);
begin
  if queue_count = Q then
    error "replay queue overflow";
  end;
  queue[queue_count].hit := h;
  queue[queue_count].has_slot := has;
  if has then
    queue[queue_count].slot := s;
    slot[s].replays := slot[s].replays + 1;
  else
    undefine queue[queue_count].slot;
  end;
  queue[queue_count].dispatched := false;
  queue_count := queue_count + 1;
end;

procedure flight_push(h: hit_t);
begin
  flight[flight_count] := h;
  flight_count := flight_count + 1;
end;

-- the table read of a dispatch must see the record the hit was accepted with
procedure table_read(h: hit_t);
begin
  if load_state = L_LOADING & load_slot = hit[h].tri then
    error "dispatch reads a triangle slot being loaded";
  end;
  if tri_version[hit[h].tri] != hit[h].tri_version then
    error "dispatch reads a reloaded triangle slot";
  end;
end;

procedure finish(h: hit_t);
begin
  hit[h].state := H_IDLE;
  undefine hit[h].tex;
  undefine hit[h].tri;
  undefine hit[h].tri_version;
  undefine hit[h].after;
  undefine hit[h].replay;
  undefine hit[h].fills;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := S_INVALID;
  undefine slot[s].tag;
  slot[s].stale := false;
  undefine slot[s].beats;
  undefine slot[s].fill_gen;
  undefine slot[s].gen;
end;

startstate
begin
  for h: hit_t do
    finish(h);
  end;
  undefine front;
  front_count := 0;
  undefine flight;
  flight_count := 0;
  credits_used := 0;
  for s: slot_t do
    clear_slot(s);
    slot[s].replays := 0;
  end;
  round_robin := 0;
  undefine queue;
  queue_count := 0;
  undefine fill_order;
  fill_count := 0;
  fill_issued := 0;
  memory := G_OLD;
  phase := P_OLD;
  for t: tri_t do
    tri_version[t] := false;
    tri_count[t] := 0;
  end;
  load_state := L_NONE;
  undefine load_slot;
end;

-- hit port: a new hit is accepted unless a load waits for or writes its slot
ruleset h: hit_t; x: tex_t; t: tri_t do
  rule "accept hit"
    hit[h].state = H_IDLE & !(load_state != L_NONE & load_slot = t)
  ==>
  begin
    hit[h].state := H_FRONT;
    hit[h].tex := x;
    hit[h].tri := t;
    hit[h].tri_version := tri_version[t];
    hit[h].after := phase = P_DONE;
    hit[h].replay := false;
    hit[h].fills := 0;
    tri_count[t] := tri_count[t] + 1;
    front[front_count] := h;
    front_count := front_count + 1;
  end;
end;

-- dispatch of a replay, which has priority over new hits
rule "dispatch replay"
  queue_head() < Q
  & (!queue[queue_head()].has_slot
     | slot[queue[queue_head()].slot].state != S_FILLING)
==>
var i: 0..Q-1;
var h: hit_t;
begin
  i := queue_head();
  h := queue[i].hit;
  table_read(h);
  hit[h].state := H_FLIGHT;
  hit[h].replay := true;
  flight_push(h);
  queue[i].dispatched := true;
end;

-- a new hit takes one of the Q credits
rule "dispatch new hit"
  front_count > 0 & credits_used < Q
  & !(queue_head() < Q
      & (!queue[queue_head()].has_slot
         | slot[queue[queue_head()].slot].state != S_FILLING))
==>
var h: hit_t;
begin
  h := front[0];
  table_read(h);
  for k: 0..HITS-2 do
    if k + 1 < front_count then
      front[k] := front[k + 1];
    end;
  end;
  front_count := front_count - 1;
  undefine front[front_count];
  credits_used := credits_used + 1;
  hit[h].state := H_FLIGHT;
  hit[h].replay := false;
  flight_push(h);
end;

-- tag stage: the oldest fetch in flight reaches the tags.  A displaced read
-- is one that loses its bank cycle to a fill beat.
ruleset displaced: boolean do
  rule "tag stage"
    flight_count > 0 & (!displaced | fill_issued > 0)
  ==>
  var h: hit_t;
  var m: 0..SLOTS;
  var v: 0..SLOTS;
  var i: 0..Q;
  begin
    h := flight[0];
    for k: 0..HITS-2 do
      if k + 1 < flight_count then
        flight[k] := flight[k + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];

    -- a replay gives back its hold on the slot that it waited for
    if hit[h].replay then
      i := Q;
      for k: 0..Q-1 do
        if i = Q & k < queue_count then
          if queue[k].dispatched then
            i := k;
          end;
        end;
      end;
      if i = Q then
        error "replay reaches the tags without a queue entry";
      end;
      if queue[i].hit != h then
        error "replays reach the tags out of order";
      end;
      if queue[i].has_slot then
        slot[queue[i].slot].replays := slot[queue[i].slot].replays - 1;
      end;
      queue_remove(i);
    end;

    m := slot_match(hit[h].tex);
    if m < SLOTS & slot[m].state = S_VALID & !displaced then
      -- fetch hit: data, credit return and slot done
      if hit[h].after & slot[m].gen != G_NEW then
        error "hit accepted after the invalidate returns old data";
      end;
      if credits_used = 0 then
        error "credit return without a credit";
      end;
      credits_used := credits_used - 1;
      tri_count[hit[h].tri] := tri_count[hit[h].tri] - 1;
      finish(h);
    else
      hit[h].state := H_QUEUED;
      if m < SLOTS then
        queue_push(h, true, m);
      else
        v := victim();
        if v < SLOTS then
          if slot[v].state = S_FILLING then
            error "victim is being filled";
          end;
          if slot[v].replays != 0 then
            error "victim has waiting replays";
          end;
          if slot[v].state = S_VALID then
            round_robin := (v + 1) % SLOTS;
          end;
          slot[v].state := S_FILLING;
          slot[v].tag := hit[h].tex;
          slot[v].stale := false;
          slot[v].beats := 0;
          undefine slot[v].fill_gen;
          undefine slot[v].gen;
          fill_order[fill_count] := v;
          fill_count := fill_count + 1;
          if hit[h].fills < 3 then
            hit[h].fills := hit[h].fills + 1;
          end;
          queue_push(h, true, v);
        else
          queue_push(h, false, 0);
        end;
      end;
    end;
  end;
end;

-- reader takes the oldest fill request
rule "fill request"
  fill_issued < fill_count
==>
begin
  fill_issued := fill_issued + 1;
end;

-- next beat of the oldest fill, in order
rule "fill beat"
  fill_issued > 0
==>
var s: slot_t;
begin
  s := fill_order[0];
  if slot[s].state != S_FILLING then
    error "fill beat for a slot that is not filling";
  end;
  if slot[s].beats = 0 then
    slot[s].fill_gen := memory;
  elsif slot[s].fill_gen != memory then
    slot[s].fill_gen := G_TORN;
  end;
  slot[s].beats := slot[s].beats + 1;
  if slot[s].beats = BEATS then
    for k: 0..SLOTS-2 do
      if k + 1 < fill_count then
        fill_order[k] := fill_order[k + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fill_order[fill_count];
    fill_issued := fill_issued - 1;
    if slot[s].stale then
      clear_slot(s);
    else
      slot[s].state := S_VALID;
      slot[s].gen := slot[s].fill_gen;
      undefine slot[s].fill_gen;
      undefine slot[s].beats;
    end;
  end;
end;

-- memory is rewritten once, then invalidated
rule "memory rewrite"
  phase = P_OLD
==>
begin
  memory := G_NEW;
  phase := P_REWRITTEN;
end;

rule "invalidate"
  phase = P_REWRITTEN
==>
begin
  for s: slot_t do
    if slot[s].state = S_VALID then
      clear_slot(s);
    elsif slot[s].state = S_FILLING then
      slot[s].stale := true;
    end;
  end;
  phase := P_BUSY;
end;

rule "invalidate done"
  phase = P_BUSY & forall s: slot_t do !slot[s].stale end
==>
begin
  phase := P_DONE;
end;

-- triangle loads: beat 0 waits for the slot's count to drain, the
-- record is complete when word B is written
ruleset t: tri_t do
  rule "load offered"
    load_state = L_NONE
  ==>
  begin
    load_state := L_WAIT;
    load_slot := t;
  end;
end;

rule "load beat 0"
  load_state = L_WAIT & tri_count[load_slot] = 0
==>
begin
  load_state := L_LOADING;
end;

rule "load word B"
  load_state = L_LOADING
==>
begin
  tri_version[load_slot] := !tri_version[load_slot];
  load_state := L_NONE;
  undefine load_slot;
end;

-- properties

invariant "slot tags unique"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].state != S_INVALID & slot[b].state != S_INVALID)
    -> slot[a].tag != slot[b].tag
  end end;

function entries_on(s: slot_t): 0..Q;
var n: 0..Q;
begin
  n := 0;
  for i: 0..Q-1 do
    if i < queue_count then
      if queue[i].has_slot then
        if queue[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function credits_held(): 0..HITS+Q;
var n: 0..HITS+Q;
begin
  n := queue_count;
  for i: 0..HITS-1 do
    if i < flight_count then
      if !hit[flight[i]].replay then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "replay count matches the queue"
  forall s: slot_t do slot[s].replays = entries_on(s) end;

invariant "credits cover queued replays and fetches in flight"
  credits_used = credits_held();

invariant "stale only while filling"
  forall s: slot_t do slot[s].stale -> slot[s].state = S_FILLING end;

invariant "no torn data after the invalidate"
  phase = P_DONE
  -> forall s: slot_t do slot[s].state = S_VALID -> slot[s].gen = G_NEW end;

invariant "a fill is fetched again at most once"
  forall h: hit_t do hit[h].state != H_IDLE -> hit[h].fills <= 2 end;

liveness "every hit completes"
  forall h: hit_t do hit[h].state = H_IDLE end;

liveness "every load completes"
  load_state = L_NONE;
