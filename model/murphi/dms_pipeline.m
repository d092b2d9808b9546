-- Lane cache pipeline of Cuenca-DMS, one rule per clock cycle, with the
-- fill path from the AXI R port to the banks

const
  SLOTS: 2;
  TEXTILES: 3;
  Q: 2;
  BEATS: 2;
  -- cycles from the front's dispatch to the lane request register
  DELAY: 2;
  FILL_CREDITS: 2;
  OTHER_CREDITS: 1;

type
  slot_t: 0..SLOTS-1;
  tex_t: 0..TEXTILES-1;
  beat_t: 0..BEATS-1;
  slot_state_t: enum { S_INVALID, S_FILLING, S_VALID };
  version_t: enum { V_OLD, V_NEW };
  phase_t: enum { P_OLD, P_REWRITTEN, P_BUSY, P_DONE };
  kind_t: enum { K_NONE, K_NEW, K_REPLAY };

  fetch_r: record
    kind: kind_t;
    tex: tex_t;
    after: boolean;
  end;

  -- a bank word remembers which fill of its slot wrote it
  word_r: record
    fill: boolean;
    version: version_t;
  end;

  -- other: a beat for another lane, which shares the R port and skid buffer
  beat_r: record
    valid: boolean;
    other: boolean;
    index: beat_t;
    version: version_t;
  end;

  entry_r: record
    has_slot: boolean;
    slot: slot_t;
    tex: tex_t;
    after: boolean;
  end;

var
  -- front and tile, seen as a delay line into the request register
  pipe: array[0..DELAY-1] of fetch_r;
  credits_used: 0..Q+DELAY+1;

  -- edge 1 and edge 2 registers
  request: fetch_r;
  read_valid: boolean;
  read_slot: slot_t;
  read_fill: boolean;
  read_after: boolean;
  write_valid: boolean;
  write_slot: slot_t;
  write_index: beat_t;
  write_fill: boolean;
  write_version: version_t;

  -- tags and banks
  state: array[slot_t] of slot_state_t;
  tag: array[slot_t] of tex_t;
  stale: array[slot_t] of boolean;
  replays: array[slot_t] of 0..Q;
  fill_id: array[slot_t] of boolean;
  bank: array[slot_t] of array[beat_t] of word_r;
  round_robin: slot_t;

  -- fill order, request register and beat counter
  order: array[0..SLOTS-1] of slot_t;
  order_count: 0..SLOTS;
  issued: 0..SLOTS;
  fill_req_valid: boolean;
  beat_count: beat_t;

  -- replay queue, oldest first; the first dispatched_count entries are in flight
  queue: array[0..Q-1] of entry_r;
  queue_count: 0..Q;
  dispatched_count: 0..Q;
  replay_valid: boolean;

  -- reader side: memory, R port register, skid buffer, credits and wires
  beats_left: 0..SLOTS*BEATS;
  next_index: beat_t;
  rready: boolean;
  rport: beat_r;
  skid: array[0..1] of beat_r;
  skid_count: 0..2;
  credit: 0..FILL_CREDITS;
  other_credit: 0..OTHER_CREDITS;
  beat_wire: beat_r;
  credit_wire: boolean;

  memory: version_t;
  phase: phase_t;

-- helpers

procedure idle_fetch(var f: fetch_r);
begin
  f.kind := K_NONE;
  undefine f.tex;
  undefine f.after;
end;

procedure idle_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.other;
  undefine b.index;
  undefine b.version;
end;

function slot_match(t: tex_t): 0..SLOTS;
begin
  for s: slot_t do
    if state[s] != S_INVALID & tag[s] = t then
      return s;
    end;
  end;
  return SLOTS;
end;

function victim(): 0..SLOTS;
var s: slot_t;
begin
  for i: slot_t do
    if state[i] = S_INVALID & replays[i] = 0 then
      return i;
    end;
  end;
  for k: 0..SLOTS-1 do
    s := (round_robin + k) % SLOTS;
    if state[s] = S_VALID & replays[s] = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

function any_stale(): boolean;
begin
  return exists s: slot_t do stale[s] end;
end;

startstate
begin
  for k: 0..DELAY-1 do
    idle_fetch(pipe[k]);
  end;
  credits_used := 0;
  idle_fetch(request);
  read_valid := false;
  undefine read_slot;
  undefine read_fill;
  undefine read_after;
  write_valid := false;
  undefine write_slot;
  undefine write_index;
  undefine write_fill;
  undefine write_version;
  for s: slot_t do
    state[s] := S_INVALID;
    undefine tag[s];
    stale[s] := false;
    replays[s] := 0;
    fill_id[s] := false;
    undefine bank[s];
  end;
  round_robin := 0;
  undefine order;
  order_count := 0;
  issued := 0;
  fill_req_valid := false;
  beat_count := 0;
  undefine queue;
  queue_count := 0;
  dispatched_count := 0;
  replay_valid := false;
  beats_left := 0;
  next_index := 0;
  rready := false;
  idle_beat(rport);
  for k: 0..1 do
    idle_beat(skid[k]);
  end;
  skid_count := 0;
  credit := FILL_CREDITS;
  other_credit := OTHER_CREDITS;
  idle_beat(beat_wire);
  credit_wire := false;
  memory := V_OLD;
  phase := P_OLD;
end;

-- memory is rewritten once between two edges, then invalidated
rule "memory rewrite"
  phase = P_OLD
==>
begin
  memory := V_NEW;
  phase := P_REWRITTEN;
end;

-- one clock edge.  front: 0 idle, 1 takes the offered replay, 2 + t a new
-- hit on texture tile t.  rvalid: 0 idle, 1 a beat for this lane, 2 a beat
-- for another lane.  other_done: the other lane returns a credit.
ruleset front: 0..TEXTILES+1; rvalid: 0..2; fill_ready: boolean;
        invalidate: boolean; other_done: boolean do
  rule "clock"
    (front != 1 | replay_valid)
    & (front < 2 | (credits_used < Q & !replay_valid))
    & (!invalidate | phase = P_REWRITTEN)
    & (rvalid != 1 | beats_left > 0)
    & (rvalid != 2 | beats_left > 0)
    & (!other_done | other_credit < OTHER_CREDITS)
  ==>
  var beat_in: beat_r;
  var credit_pulse: boolean;
  var displaced: boolean;
  var m: 0..SLOTS;
  var v: 0..SLOTS;
  var e: entry_r;
  var allocated: 0..SLOTS;
  var allocated_valid: boolean;
  var enqueued: boolean;
  var entry: entry_r;
  var last: boolean;
  var finished: 0..SLOTS;
  var taken: boolean;
  var incoming: fetch_r;
  var head: 0..Q;
  var next_rport: beat_r;
  var departed: boolean;
  var shifted: array[0..DELAY-1] of fetch_r;
  begin
    beat_in := beat_wire;
    -- fill_beat_credit is high while a beat is on the bank pins
    credit_pulse := write_valid;
    displaced := beat_in.valid;
    allocated := SLOTS;
    finished := SLOTS;
    enqueued := false;
    taken := front = 1;

    -- bank cycle: the edge 2 registers reach the macros
    if read_valid & write_valid then
      error "read and write in one bank cycle";
    end;
    if write_valid then
      bank[write_slot][write_index].fill := write_fill;
      bank[write_slot][write_index].version := write_version;
    end;
    if read_valid then
      for b: beat_t do
        if isundefined(bank[read_slot][b].fill) then
          error "hit reads a word that no fill wrote";
        end;
        if bank[read_slot][b].fill != read_fill then
          error "hit reads data of another fill";
        end;
        if read_after & bank[read_slot][b].version != V_NEW then
          error "hit accepted after the invalidate reads old data";
        end;
      end;
    end;
    read_valid := false;
    undefine read_slot;
    undefine read_fill;
    undefine read_after;
    write_valid := false;
    undefine write_slot;
    undefine write_index;
    undefine write_fill;
    undefine write_version;

    -- fill beat at the lane port, written at the next edge
    if beat_in.valid then
      if order_count = 0 | issued = 0 then
        error "fill beat without a fill";
      end;
      if state[order[0]] != S_FILLING then
        error "fill beat for a slot that is not filling";
      end;
      if beat_in.index != beat_count then
        error "fill beats out of order";
      end;
      write_valid := true;
      write_slot := order[0];
      write_index := beat_count;
      write_fill := fill_id[order[0]];
      write_version := beat_in.version;
      last := beat_count = BEATS - 1;
      if last then
        beat_count := 0;
        finished := order[0];
      else
        beat_count := beat_count + 1;
      end;
    end;

    -- tag stage
    if request.kind != K_NONE then
      if request.kind = K_REPLAY then
        if dispatched_count = 0 then
          error "replay reaches the tags without a queue entry";
        end;
        e := queue[0];
        if e.has_slot then
          if !((state[e.slot] = S_VALID & tag[e.slot] = request.tex)
               | (state[e.slot] = S_INVALID & phase != P_OLD)) then
            error "replay finds its slot taken by another fill";
          end;
        end;
        for k: 0..Q-2 do
          if k + 1 < queue_count then
            queue[k] := queue[k + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        dispatched_count := dispatched_count - 1;
      end;

      m := slot_match(request.tex);
      v := victim();
      if m < SLOTS & state[m] = S_VALID & !displaced then
        read_valid := true;
        read_slot := m;
        read_fill := fill_id[m];
        read_after := request.after;
        credits_used := credits_used - 1;
      else
        entry.tex := request.tex;
        entry.after := request.after;
        if m < SLOTS then
          entry.has_slot := true;
          entry.slot := m;
        elsif v < SLOTS then
          if state[v] = S_FILLING | replays[v] != 0 then
            error "victim is filling or has waiting replays";
          end;
          allocated := v;
          allocated_valid := state[v] = S_VALID;
          entry.has_slot := true;
          entry.slot := v;
        else
          entry.has_slot := false;
          undefine entry.slot;
        end;
        if queue_count = Q then
          error "replay queue overflow";
        end;
        queue[queue_count] := entry;
        queue_count := queue_count + 1;
        enqueued := true;
      end;
    end;

    -- slot updates, applied at the edge
    if request.kind = K_REPLAY & e.has_slot then
      replays[e.slot] := replays[e.slot] - 1;
    end;
    if enqueued & entry.has_slot then
      replays[entry.slot] := replays[entry.slot] + 1;
    end;
    if finished < SLOTS then
      if stale[finished] | invalidate then
        state[finished] := S_INVALID;
        undefine tag[finished];
      else
        state[finished] := S_VALID;
      end;
      stale[finished] := false;
      for k: 0..SLOTS-2 do
        if k + 1 < order_count then
          order[k] := order[k + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
      issued := issued - 1;
    end;
    if invalidate then
      for s: slot_t do
        if state[s] = S_VALID & s != finished then
          state[s] := S_INVALID;
          undefine tag[s];
        elsif state[s] = S_FILLING then
          stale[s] := true;
        end;
      end;
      phase := P_BUSY;
    end;
    if allocated < SLOTS then
      if allocated_valid then
        round_robin := (allocated + 1) % SLOTS;
      end;
      state[allocated] := S_FILLING;
      tag[allocated] := request.tex;
      stale[allocated] := false;
      fill_id[allocated] := !fill_id[allocated];
      order[order_count] := allocated;
      order_count := order_count + 1;
    end;
    if phase = P_BUSY & !invalidate & !any_stale() then
      phase := P_DONE;
    end;

    -- replay offer: the oldest waiting entry whose slot is not filling
    if replay_valid & !taken then
      head := dispatched_count;
    elsif taken then
      dispatched_count := dispatched_count + 1;
      head := dispatched_count;
    else
      head := dispatched_count;
    end;
    if replay_valid & !taken then
      -- an offer is held until taken
      replay_valid := true;
    elsif head < queue_count & !(enqueued & head = queue_count - 1) then
      replay_valid := !queue[head].has_slot
                      | state[queue[head].slot] != S_FILLING;
    else
      replay_valid := false;
    end;

    -- front: dispatch, delay line, request register
    if front = 1 then
      incoming.kind := K_REPLAY;
      incoming.tex := queue[dispatched_count - 1].tex;
      incoming.after := queue[dispatched_count - 1].after;
    elsif front >= 2 then
      incoming.kind := K_NEW;
      incoming.tex := front - 2;
      incoming.after := phase = P_DONE;
      credits_used := credits_used + 1;
    else
      idle_fetch(incoming);
    end;
    request := pipe[DELAY-1];
    shifted := pipe;
    for k: 0..DELAY-1 do
      if k > 0 then
        pipe[k] := shifted[k - 1];
      end;
    end;
    pipe[0] := incoming;

    -- fill request register and the reader's AR side
    if fill_req_valid & fill_ready then
      issued := issued + 1;
      beats_left := beats_left + BEATS;
    end;
    fill_req_valid := issued < order_count
                      & !(allocated < SLOTS & issued = order_count - 1);

    -- R port register, skid buffer and the credit loop
    if credit_wire then
      credit := credit + 1;
    end;
    credit_wire := credit_pulse;
    if other_done then
      other_credit := other_credit + 1;
    end;
    idle_beat(beat_wire);
    departed := false;
    if skid_count > 0 then
      if skid[0].other then
        if other_credit > 0 then
          other_credit := other_credit - 1;
          departed := true;
        end;
      elsif credit > 0 then
        beat_wire := skid[0];
        credit := credit - 1;
        departed := true;
      end;
    end;
    if departed then
      skid[0] := skid[1];
      idle_beat(skid[1]);
      skid_count := skid_count - 1;
    end;
    if rport.valid then
      if skid_count = 2 then
        error "R beat lost at the skid buffer";
      end;
      skid[skid_count] := rport;
      skid_count := skid_count + 1;
    end;
    if rvalid = 1 & rready then
      next_rport.valid := true;
      next_rport.other := false;
      next_rport.index := next_index;
      next_rport.version := memory;
      next_index := (next_index + 1) % BEATS;
      beats_left := beats_left - 1;
    elsif rvalid = 2 & rready then
      next_rport.valid := true;
      next_rport.other := true;
      undefine next_rport.index;
      undefine next_rport.version;
    else
      idle_beat(next_rport);
    end;
    rport := next_rport;
    rready := skid_count + (rport.valid ? 1 : 0) <= 1;
  end;
end;

-- properties

invariant "slot tags unique"
  forall a: slot_t do forall b: slot_t do
    (a != b & state[a] != S_INVALID & state[b] != S_INVALID)
    -> tag[a] != tag[b]
  end end;

invariant "stale only while filling"
  forall s: slot_t do stale[s] -> state[s] = S_FILLING end;

invariant "fill credits conserved"
  credit + (beat_wire.valid ? 1 : 0) + (write_valid ? 1 : 0)
    + (credit_wire ? 1 : 0) = FILL_CREDITS;

invariant "offered replay is never blocked"
  replay_valid -> (dispatched_count < queue_count
                   & (!queue[dispatched_count].has_slot
                      | state[queue[dispatched_count].slot] != S_FILLING));

function queued_on(s: slot_t): 0..Q;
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

invariant "hold count matches the queue"
  forall s: slot_t do replays[s] = queued_on(s) end;

liveness "lane drains"
  queue_count = 0 & order_count = 0 & request.kind = K_NONE
  & forall k: 0..DELAY-1 do pipe[k].kind = K_NONE end;
