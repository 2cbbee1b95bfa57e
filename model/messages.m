-- Messages between one slice and the top, at the smallest size at which requests collide

const
  GROUPS: 2;
  LINES: 2;
  WAYS: 1;
  DEPTH: 2;
  SLOTS: 2;
  REQS: 2;
  WRITES: 2;
  UPQ: 3;
  RSPQ: 2;

  -- 0 is the design, and every other value removes one rule
  FAULT: 0;
  NO_STALL_FOR_MERGE: 1;
  MATCH_AFTER_GRANT: 2;
  RETIRE_ON_LAST_BEAT: 3;
  COMMIT_BEFORE_ANSWERS: 4;
  DIRTY_AT_OFFER: 5;
  NO_DRAIN: 6;
  NO_LINE_RETRY: 7;
  MISS_BEFORE_RESPONSES: 8;
  COMMIT_BEFORE_WRITE_ACKS: 9;

type
  group_t: 0..GROUPS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..DEPTH-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..REQS-1;
  age_t: 0..REQS-1;
  version_t: 0..WRITES;
  beat_t: 0..LINES;
  count_t: 0..RSPQ*2;
  upq_t: 0..UPQ;
  rspq_t: 0..RSPQ;

  line_data_t: array [line_t] of version_t;

  request_state_t: enum { R_LOOKUP, R_MISS, R_PARKED, R_TOP, R_ANSWERED };

  request_t: record
    valid: boolean;
    write: boolean;
    group: group_t;
    line: line_t;
    version: version_t;
    age: age_t;
    state: request_state_t;
  end;

  way_rec_t: record
    valid: boolean;
    group: group_t;
    dirty: boolean;
    data: line_data_t;
  end;

  up_kind_t: enum { MISS_READ, MISS_WRITE, GRANT, EVICT };

  up_msg_t: record
    kind: up_kind_t;
    group: group_t;
    line: line_t;
    id: id_t;
    version: version_t;
    entry: entry_t;
    data: line_data_t;
  end;

  install_state_t: enum { I_IDLE, I_TAKEN, I_GRANTED };

  install_t: record
    state: install_state_t;
    entry: entry_t;
    group: group_t;
    way: way_t;
    dirty: boolean;
    beats: beat_t;
  end;

  entry_state_t: enum { E_FREE, E_WAIT_WB, E_REQUEST, E_FILL, E_COMPLETE, E_GRANTED };

  slot_rec_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    group: group_t;
    slots: array [slot_t] of slot_rec_t;
    written: array [line_t] of boolean;
    staged: line_data_t;
    dirty: boolean;
    owed: count_t;
    beats: beat_t;
  end;

  answer_t: record
    id: id_t;
    data: version_t;
    from_entry: boolean;
    entry: entry_t;
  end;

  wbq_state_t: enum { W_FREE, W_QUEUED, W_SENT };

  wbq_rec_t: record
    state: wbq_state_t;
    group: group_t;
    data: line_data_t;
  end;

  late_write_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    version: version_t;
    id: id_t;
  end;

var
  -- arbiter side
  pending: array [id_t] of request_t;
  golden: array [group_t] of line_data_t;
  writes_left: 0..WRITES;

  -- slice
  ways: array [way_t] of way_rec_t;
  install: install_t;
  evict_busy: boolean;
  slice_rsp: array [0..RSPQ-1] of answer_t;
  slice_rsp_count: rspq_t;

  -- up channel, in order
  up: array [0..UPQ-1] of up_msg_t;
  up_count: upq_t;
  landing: boolean;

  -- down signals
  offer_valid: boolean;
  offer_entry: entry_t;

  -- top
  entries: array [entry_t] of entry_rec_t;
  streaming_valid: boolean;
  streaming: entry_t;
  top_rsp: array [0..RSPQ-1] of answer_t;
  top_rsp_count: rspq_t;
  wbq: wbq_rec_t;
  late: late_write_t;

  -- compressed memory and the compression engine
  memory: array [group_t] of line_data_t;
  engine_valid: boolean;
  engine_group: group_t;
  engine_data: line_data_t;


function pending_count(): 0..REQS;
  var n: 0..REQS;
begin
  n := 0;
  for i: id_t do
    if pending[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- the slice looks up its requests in order, so only the oldest unfinished one moves
function is_head(i: id_t): boolean;
begin
  if !pending[i].valid then return false; endif;
  if pending[i].state = R_TOP | pending[i].state = R_ANSWERED then return false; endif;
  for j: id_t do
    if j != i & pending[j].valid & pending[j].age < pending[i].age
       & (pending[j].state = R_LOOKUP | pending[j].state = R_MISS | pending[j].state = R_PARKED) then
      return false;
    endif;
  endfor;
  return true;
end;

function miss_outstanding(): boolean;
begin
  for i: id_t do
    if pending[i].valid & pending[i].state = R_MISS then return true; endif;
  endfor;
  return false;
end;

function wbq_holds(g: group_t): boolean;
begin
  return wbq.state != W_FREE & wbq.group = g;
end;

function entry_matches(e: entry_t; g: group_t): boolean;
begin
  if entries[e].state = E_FREE then return false; endif;
  if entries[e].group != g then return false; endif;
  if entries[e].state = E_GRANTED then return FAULT = MATCH_AFTER_GRANT; endif;
  return true;
end;

procedure up_push(m: up_msg_t);
begin
  assert up_count < UPQ "up channel overflow";
  up[up_count] := m;
  up_count := up_count + 1;
end;

procedure up_pop();
begin
  for i: 0..UPQ-2 do
    if i + 1 < up_count then up[i] := up[i + 1]; endif;
  endfor;
  up_count := up_count - 1;
  undefine up[up_count];
end;

function holds(g: group_t): boolean;
begin
  for w: way_t do
    if ways[w].valid & ways[w].group = g then return true; endif;
  endfor;
  return false;
end;

function way_of(g: group_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].group = g then return w; endif;
  endfor;
  error "way_of for a group not held";
end;

function readers_of_line(e: entry_t; l: line_t): 0..SLOTS;
  var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if entries[e].slots[k].valid & entries[e].slots[k].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

procedure send_miss(i: id_t);
  var m: up_msg_t;
begin
  undefine m;
  if pending[i].write then m.kind := MISS_WRITE; else m.kind := MISS_READ; endif;
  m.group := pending[i].group;
  m.line := pending[i].line;
  m.id := i;
  m.version := pending[i].version;
  up_push(m);
  pending[i].state := R_MISS;
end;

-- the slice takes the answer pulse in the next cycle, and holds the lookup until then,
-- so the answer is taken at once here
procedure send_ans(retry: boolean);
  var found: boolean;
begin
  found := false;
  for i: id_t do
    if pending[i].valid & pending[i].state = R_MISS then
      assert !found "two misses outstanding";
      found := true;
      if retry then
        pending[i].state := R_PARKED;
      else
        pending[i].state := R_TOP;
      endif;
    endif;
  endfor;
  assert found "answer with no miss outstanding";
end;

procedure top_answer(id: id_t; data: version_t; e: entry_t; counted: boolean);
begin
  assert top_rsp_count < RSPQ "top answer queue overflow";
  top_rsp[top_rsp_count].id := id;
  top_rsp[top_rsp_count].data := data;
  top_rsp[top_rsp_count].from_entry := counted;
  if counted then
    top_rsp[top_rsp_count].entry := e;
    entries[e].owed := entries[e].owed + 1;
  else
    undefine top_rsp[top_rsp_count].entry;
  endif;
  top_rsp_count := top_rsp_count + 1;
end;

procedure slice_answer(id: id_t; data: version_t);
begin
  assert slice_rsp_count < RSPQ "slice response overflow";
  slice_rsp[slice_rsp_count].id := id;
  slice_rsp[slice_rsp_count].data := data;
  slice_rsp[slice_rsp_count].from_entry := false;
  undefine slice_rsp[slice_rsp_count].entry;
  slice_rsp_count := slice_rsp_count + 1;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure land_write(e: entry_t; l: line_t; v: version_t; id: id_t);
begin
  entries[e].staged[l] := v;
  entries[e].written[l] := true;
  top_answer(id, 0, e, FAULT != COMMIT_BEFORE_WRITE_ACKS);
end;

-- the arbiter checks order per line and read data
procedure deliver(a: answer_t);
  var age: age_t;
begin
  assert pending[a.id].valid "response for no request";
  assert pending[a.id].state = R_ANSWERED | pending[a.id].state = R_TOP "response before the request was answered";
  for j: id_t do
    if j != a.id & pending[j].valid & pending[j].group = pending[a.id].group
       & pending[j].line = pending[a.id].line then
      assert pending[j].age > pending[a.id].age "same-line responses out of order";
    endif;
  endfor;
  if !pending[a.id].write then
    assert a.data = pending[a.id].version "read returned wrong data";
  endif;
  age := pending[a.id].age;
  for j: id_t do
    if pending[j].valid & pending[j].age > age then pending[j].age := pending[j].age - 1; endif;
  endfor;
  undefine pending[a.id];
  pending[a.id].valid := false;
  if a.from_entry then
    if entries[a.entry].state != E_FREE & entries[a.entry].owed > 0 then
      entries[a.entry].owed := entries[a.entry].owed - 1;
    endif;
  endif;
end;


startstate
  for i: id_t do
    undefine pending[i];
    pending[i].valid := false;
  endfor;
  for g: group_t do
    for l: line_t do
      golden[g][l] := 0;
      memory[g][l] := 0;
    endfor;
  endfor;
  writes_left := WRITES;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  undefine install;
  install.state := I_IDLE;
  evict_busy := false;
  undefine slice_rsp;
  slice_rsp_count := 0;
  undefine up;
  up_count := 0;
  landing := false;
  offer_valid := false;
  undefine offer_entry;
  for e: entry_t do
    free_entry(e);
  endfor;
  streaming_valid := false;
  undefine streaming;
  undefine top_rsp;
  top_rsp_count := 0;
  undefine wbq;
  wbq.state := W_FREE;
  undefine late;
  late.valid := false;
  engine_valid := false;
  undefine engine_group;
  undefine engine_data;
endstartstate;


-- arbiter issues a request
ruleset i: id_t; g: group_t; l: line_t; w: boolean do
  rule "request"
    !pending[i].valid & (!w | writes_left > 0)
  ==>
  begin
    pending[i].valid := true;
    pending[i].write := w;
    pending[i].group := g;
    pending[i].line := l;
    pending[i].age := pending_count() - 1;
    pending[i].state := R_LOOKUP;
    if w then
      golden[g][l] := golden[g][l] + 1;
      writes_left := writes_left - 1;
    endif;
    pending[i].version := golden[g][l];
  end;
endruleset;

-- arbiter takes a response beat from either source
rule "deliver slice response"
  slice_rsp_count > 0
==>
begin
  deliver(slice_rsp[0]);
  for k: 0..RSPQ-2 do
    if k + 1 < slice_rsp_count then slice_rsp[k] := slice_rsp[k + 1]; endif;
  endfor;
  slice_rsp_count := slice_rsp_count - 1;
  undefine slice_rsp[slice_rsp_count];
end;

rule "deliver top answer"
  top_rsp_count > 0
==>
begin
  deliver(top_rsp[0]);
  for k: 0..RSPQ-2 do
    if k + 1 < top_rsp_count then top_rsp[k] := top_rsp[k + 1]; endif;
  endfor;
  top_rsp_count := top_rsp_count - 1;
  undefine top_rsp[top_rsp_count];
end;


-- slice lookup of the head request
ruleset i: id_t do
  rule "lookup hits"
    is_head(i) & pending[i].state = R_LOOKUP & install.state = I_IDLE
    & holds(pending[i].group) & slice_rsp_count < RSPQ
  ==>
  var w: way_t;
  begin
    w := way_of(pending[i].group);
    if pending[i].write then
      ways[w].data[pending[i].line] := pending[i].version;
      ways[w].dirty := true;
      slice_answer(i, 0);
    else
      slice_answer(i, ways[w].data[pending[i].line]);
    endif;
    pending[i].state := R_ANSWERED;
  end;

  rule "lookup misses"
    is_head(i) & pending[i].state = R_LOOKUP
    & (install.state = I_IDLE | (FAULT = NO_DRAIN & install.state = I_TAKEN))
    & !holds(pending[i].group) & up_count < UPQ
    & (slice_rsp_count = 0 | FAULT = MISS_BEFORE_RESPONSES)
  ==>
  begin
    send_miss(i);
  end;
endruleset;

-- a parked request reruns after an install or after retry_wait, so at any time here
ruleset i: id_t do
  rule "rerun parked"
    pending[i].valid & pending[i].state = R_PARKED
  ==>
  begin
    pending[i].state := R_LOOKUP;
  end;
endruleset;

rule "slice takes offer"
  offer_valid & install.state = I_IDLE
==>
begin
  install.state := I_TAKEN;
  install.entry := offer_entry;
  install.group := entries[offer_entry].group;
  if FAULT = DIRTY_AT_OFFER then
    install.dirty := entries[offer_entry].dirty;
  endif;
end;

-- tag read after the drain, victim choice, read-out and GRANT
ruleset v: way_t do
  rule "slice grants"
    install.state = I_TAKEN & (FAULT = NO_DRAIN | !miss_outstanding())
    & !(exists w: way_t do !ways[w].valid endexists & ways[v].valid)
    & !(ways[v].valid & ways[v].dirty & evict_busy)
    & up_count + 2 <= UPQ
  ==>
  var m: up_msg_t;
  begin
    for w: way_t do
      if ways[w].valid then
        assert ways[w].group != install.group "offer for a group already held";
      endif;
    endfor;
    install.way := v;
    install.beats := 0;
    if FAULT != DIRTY_AT_OFFER then
      install.dirty := entries[install.entry].dirty;
    endif;
    undefine m;
    m.kind := GRANT;
    m.entry := install.entry;
    up_push(m);
    if ways[v].valid & ways[v].dirty then
      undefine m;
      m.kind := EVICT;
      m.group := ways[v].group;
      m.data := ways[v].data;
      up_push(m);
      evict_busy := true;
    endif;
    undefine ways[v];
    ways[v].valid := false;
    install.state := I_GRANTED;
  end;
endruleset;


-- top: matcher on the head of the up channel
rule "top takes miss"
  up_count > 0 & !landing & (up[0].kind = MISS_READ | up[0].kind = MISS_WRITE)
  & (up[0].kind = MISS_READ | !late.valid)
==>
var m: up_msg_t;
    found: boolean;
    e: entry_t;
    free_found: boolean;
    f: entry_t;
    slot_found: boolean;
    s: slot_t;
    line_busy: boolean;
begin
  m := up[0];
  found := false;
  free_found := false;
  for k: entry_t do
    if entry_matches(k, m.group) then
      assert !found "group matches two entries";
      found := true;
      e := k;
    endif;
    if entries[k].state = E_FREE & !free_found then
      free_found := true;
      f := k;
    endif;
  endfor;

  if found then
    if m.kind = MISS_READ then
      slot_found := false;
      for k: slot_t do
        if !entries[e].slots[k].valid & !slot_found then
          slot_found := true;
          s := k;
        endif;
      endfor;
      if slot_found then
        entries[e].slots[s].valid := true;
        entries[e].slots[s].id := m.id;
        entries[e].slots[s].line := m.line;
        send_ans(false);
        up_pop();
      else
        send_ans(true);
        up_pop();
      endif;
    else
      line_busy := false;
      for k: slot_t do
        if entries[e].slots[k].valid & entries[e].slots[k].line = m.line then line_busy := true; endif;
      endfor;
      if line_busy & FAULT != NO_LINE_RETRY then
        send_ans(true);
        up_pop();
      else
        entries[e].dirty := true;
        send_ans(false);
        if FAULT = NO_STALL_FOR_MERGE then
          late.valid := true;
          late.entry := e;
          late.line := m.line;
          late.version := m.version;
          late.id := m.id;
          up_pop();
        else
          landing := true;
        endif;
      endif;
    endif;
  elsif free_found then
    if wbq_holds(m.group) then
      entries[f].state := E_WAIT_WB;
    else
      entries[f].state := E_REQUEST;
    endif;
    entries[f].group := m.group;
    for k: slot_t do
      entries[f].slots[k].valid := false;
    endfor;
    for l: line_t do
      entries[f].written[l] := false;
      entries[f].staged[l] := 0;
    endfor;
    entries[f].owed := 0;
    entries[f].beats := 0;
    entries[f].dirty := m.kind = MISS_WRITE;
    if m.kind = MISS_READ then
      entries[f].slots[0].valid := true;
      entries[f].slots[0].id := m.id;
      entries[f].slots[0].line := m.line;
      send_ans(false);
      up_pop();
    else
      send_ans(false);
      if FAULT = NO_STALL_FOR_MERGE then
        late.valid := true;
        late.entry := f;
        late.line := m.line;
        late.version := m.version;
        late.id := m.id;
        up_pop();
      else
        landing := true;
      endif;
    endif;
  else
    send_ans(true);
    up_pop();
  endif;
end;

-- a merged write lands in a cycle that the fill channel leaves free; the up channel waits
rule "merged write lands"
  landing & top_rsp_count < RSPQ
==>
var e: entry_t;
    found: boolean;
begin
  found := false;
  for k: entry_t do
    if entry_matches(k, up[0].group) & !found then
      found := true;
      e := k;
    endif;
  endfor;
  assert found "merged write lost its entry";
  land_write(e, up[0].line, up[0].version, up[0].id);
  landing := false;
  up_pop();
end;

rule "late write lands"
  late.valid & top_rsp_count < RSPQ
==>
begin
  if entries[late.entry].state != E_FREE then
    land_write(late.entry, late.line, late.version, late.id);
  endif;
  undefine late;
  late.valid := false;
end;

rule "top takes grant"
  up_count > 0 & !landing & up[0].kind = GRANT
==>
var e: entry_t;
begin
  e := up[0].entry;
  assert entries[e].state = E_COMPLETE "grant for an entry not complete";
  assert offer_valid & offer_entry = e "grant for an entry not offered";
  assert !streaming_valid "second install streamed while one runs";
  entries[e].state := E_GRANTED;
  entries[e].beats := 0;
  offer_valid := false;
  undefine offer_entry;
  streaming_valid := true;
  streaming := e;
  up_pop();
end;

rule "top takes evict"
  up_count > 0 & !landing & up[0].kind = EVICT & wbq.state = W_FREE
==>
begin
  wbq.state := W_QUEUED;
  wbq.group := up[0].group;
  wbq.data := up[0].data;
  evict_busy := false;
  up_pop();
end;

-- write-back channel and the compression engine
rule "write-back sent"
  wbq.state = W_QUEUED & !engine_valid
==>
begin
  engine_valid := true;
  engine_group := wbq.group;
  engine_data := wbq.data;
  if FAULT = RETIRE_ON_LAST_BEAT then
    undefine wbq;
    wbq.state := W_FREE;
  else
    wbq.state := W_SENT;
  endif;
end;

rule "compression engine stores, wb_done"
  engine_valid
==>
begin
  memory[engine_group] := engine_data;
  engine_valid := false;
  undefine engine_group;
  undefine engine_data;
  if FAULT != RETIRE_ON_LAST_BEAT then
    assert wbq.state = W_SENT "wb_done with no group written back";
    undefine wbq;
    wbq.state := W_FREE;
  endif;
end;

-- decompression request and fill
ruleset e: entry_t do
  rule "write-back retired, request may go"
    entries[e].state = E_WAIT_WB & !wbq_holds(entries[e].group)
  ==>
  begin
    entries[e].state := E_REQUEST;
  end;

  rule "decompression request"
    entries[e].state = E_REQUEST
  ==>
  begin
    assert !wbq_holds(entries[e].group) "decompression of a group still being written back";
    entries[e].state := E_FILL;
  end;

  rule "fill"
    entries[e].state = E_FILL
  ==>
  begin
    for l: line_t do
      if !entries[e].written[l] then
        entries[e].staged[l] := memory[entries[e].group][l];
      endif;
    endfor;
    entries[e].state := E_COMPLETE;
  end;

  rule "offer"
    entries[e].state = E_COMPLETE & !offer_valid
  ==>
  begin
    offer_valid := true;
    offer_entry := e;
  end;
endruleset;

-- install stream, with answers for attached reads copied as their line passes
rule "install beat"
  streaming_valid & entries[streaming].beats < LINES
  & top_rsp_count + readers_of_line(streaming, entries[streaming].beats) <= RSPQ
==>
var e: entry_t;
    l: line_t;
begin
  e := streaming;
  l := entries[e].beats;
  assert install.state = I_GRANTED & install.entry = e "install beat the slice does not expect";
  ways[install.way].data[l] := entries[e].staged[l];
  for k: slot_t do
    if entries[e].slots[k].valid & entries[e].slots[k].line = l then
      top_answer(entries[e].slots[k].id, entries[e].staged[l], e, true);
    endif;
  endfor;
  entries[e].beats := entries[e].beats + 1;
  install.beats := install.beats + 1;
end;

rule "ins_commit and tag write"
  streaming_valid & entries[streaming].beats = LINES
  & (entries[streaming].owed = 0 | FAULT = COMMIT_BEFORE_ANSWERS)
==>
var e: entry_t;
begin
  e := streaming;
  assert install.state = I_GRANTED & install.entry = e "commit the slice does not expect";
  assert install.beats = LINES "commit before the last beat";
  ways[install.way].valid := true;
  ways[install.way].group := install.group;
  ways[install.way].dirty := install.dirty;
  undefine install;
  install.state := I_IDLE;
  free_entry(e);
  streaming_valid := false;
  undefine streaming;
end;


invariant "a group in at most one entry"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != E_FREE & entries[b].state != E_FREE)
      -> entries[a].group != entries[b].group
  end end;

invariant "a held group has no open entry"
  forall w: way_t do forall e: entry_t do
    (ways[w].valid & entries[e].state != E_FREE & entries[e].state != E_GRANTED)
      -> entries[e].group != ways[w].group
  end end;

invariant "clean line equals memory"
  forall w: way_t do
    (ways[w].valid & !ways[w].dirty)
      -> forall l: line_t do ways[w].data[l] = memory[ways[w].group][l] end
  end;

liveness "every request is answered"
  forall i: id_t do !pending[i].valid end;
