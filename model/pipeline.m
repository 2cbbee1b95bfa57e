-- The slice's lookup and install pipeline, one rule a clock cycle

const
  -- Three installs in flight need three sets and three entries. make model also runs two sets,
  -- two entries and five requests.
  SETS: 3;
  WAYS: 2;
  GROUPS: SETS + 2;
  REQUESTS: 4;
  WRITES: 2;
  ENTRIES: 3;
  SLOTS: 3;
  BEATS: 2;
  UPQ: 3;

  -- 0 is the design, and every other value removes one rule
  FAULT: 0;
  NO_FORWARDING: 1;
  NO_DRAIN: 2;
  READ_BEHIND_STALL: 3;
  NO_BUSY_SET: 4;
  HIT_DURING_INSTALL: 5;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  group_t: 0..GROUPS-1;
  version_t: 0..WRITES;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  order_t: 0..1;
  kind_t: 0..3;

  request_t: record
    valid: boolean;
    write: boolean;
    masked: boolean;
    group: group_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    group: group_t;
    dirty: boolean;
  end;

  row_t: array [way_t] of tag_t;

  compare_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    way: way_t;
    sent: boolean;
  end;

  access_t: record
    valid: boolean;
    request: request_t;
    set: set_t;
    way: way_t;
    left: 0..4;
  end;

  tag_write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    row: row_t;
    due: 0..1;
  end;

  forward_t: record
    valid: boolean;
    set: set_t;
    row: row_t;
  end;

  install_state_t: enum { I_IDLE, I_TAKEN, I_VICTIM, I_READOUT, I_GRANT, I_STREAM, I_COMMIT, I_TAG_WRITE };

  install_t: record
    state: install_state_t;
    entry: entry_t;
    group: group_t;
    set: set_t;
    way: way_t;
    dirty: boolean;
    row: row_t;
    beats: 0..BEATS;
    left: 0..2;
  end;

  up_kind_t: enum { MISS_READ, MISS_WRITE, GRANT, EVICT };

  up_msg_t: record
    kind: up_kind_t;
    group: group_t;
    version: version_t;
    entry: entry_t;
    data: version_t;
  end;

  entry_state_t: enum { E_FREE, E_WAIT, E_COMPLETE, E_GRANTED };

  entry_rec_t: record
    state: entry_state_t;
    group: group_t;
    dirty: boolean;
    written: boolean;
    staged: version_t;
    beats: 0..BEATS;
  end;

var
  lookup_cycle: boolean;
  tags: array [set_t] of row_t;
  lru: array [set_t] of way_t;
  data: array [set_t] of array [way_t] of version_t;

  incoming: request_t;
  input: request_t;
  parked: request_t;
  read_valid: boolean;
  read_parked: boolean;
  read_row: row_t;
  compare: compare_t;
  access: access_t;
  output_valid: boolean;
  dirty_write: tag_write_t;
  forward: forward_t;

  install: array [slot_t] of install_t;
  next_slot: slot_t;
  grant_order: array [order_t] of slot_t;
  granted_count: 0..2;
  evict_valid: boolean;
  evict_group: group_t;
  evict_data: version_t;

  up: array [0..UPQ-1] of up_msg_t;
  up_count: 0..UPQ;
  ans_pending: boolean;
  ans_retry: boolean;

  entries: array [entry_t] of entry_rec_t;
  offer_valid: boolean;
  offer_entry: entry_t;
  stream_order: array [order_t] of entry_t;
  stream_count: 0..2;

  memory: array [group_t] of version_t;
  golden: array [group_t] of version_t;
  writes_left: 0..WRITES;
  requests_left: 0..REQUESTS;


-- groups 0 to 2 share set 0, and every other set holds one group
function set_of(g: group_t): set_t;
begin
  if g < 3 then return 0; endif;
  return g - 2;
end;

function set_busy(s: set_t): boolean;
begin
  if FAULT = NO_BUSY_SET then return false; endif;
  for k: slot_t do
    if install[k].state != I_IDLE & install[k].set = s then return true; endif;
  endfor;
  return false;
end;

-- a way's data macros are taken by an install from its read-out or grant to its last beat
function way_reserved(s: set_t; w: way_t): boolean;
begin
  for k: slot_t do
    if (install[k].state = I_READOUT | install[k].state = I_GRANT | install[k].state = I_STREAM)
       & install[k].way = w then
      if FAULT = HIT_DURING_INSTALL then return install[k].set = s; endif;
      return true;
    endif;
  endfor;
  return false;
end;

-- every earlier lookup of the set has left the pipeline and written its tag
function set_drained(s: set_t): boolean;
begin
  if FAULT = NO_DRAIN then return true; endif;
  if read_valid then
    if read_parked then
      if set_of(parked.group) = s then return false; endif;
    else
      if set_of(input.group) = s then return false; endif;
    endif;
  endif;
  if compare.valid & set_of(compare.request.group) = s then return false; endif;
  if access.valid & access.set = s then return false; endif;
  if dirty_write.valid & dirty_write.set = s then return false; endif;
  return true;
end;

function uncommitted(k: slot_t): boolean;
begin
  return install[k].state != I_IDLE & install[k].state != I_TAG_WRITE;
end;

function before_grant(k: slot_t): boolean;
begin
  return install[k].state = I_TAKEN | install[k].state = I_VICTIM | install[k].state = I_READOUT
         | install[k].state = I_GRANT;
end;

-- an entry freed at its commit can be offered again while its old install waits for its tag write
function offer_taken(): boolean;
begin
  for k: slot_t do
    if uncommitted(k) & install[k].entry = offer_entry then return true; endif;
  endfor;
  return false;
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

procedure clear_install(k: slot_t);
begin
  undefine install[k];
  install[k].state := I_IDLE;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

-- the top's matcher, reduced: attach or merge, allocate, or retry
procedure top_miss(m: up_msg_t);
  var found: boolean;
      free_found: boolean;
      f: entry_t;
begin
  found := false;
  free_found := false;
  for e: entry_t do
    if entries[e].state != E_FREE & entries[e].state != E_GRANTED & entries[e].group = m.group then
      assert !found "group in two entries";
      found := true;
      if m.kind = MISS_WRITE then
        entries[e].staged := m.version;
        entries[e].written := true;
        entries[e].dirty := true;
      endif;
    endif;
    if entries[e].state = E_FREE & !free_found then
      free_found := true;
      f := e;
    endif;
  endfor;
  if found then
    ans_retry := false;
  elsif free_found then
    entries[f].state := E_WAIT;
    entries[f].group := m.group;
    entries[f].beats := 0;
    entries[f].written := m.kind = MISS_WRITE;
    entries[f].dirty := m.kind = MISS_WRITE;
    if m.kind = MISS_WRITE then
      entries[f].staged := m.version;
    else
      entries[f].staged := 0;
    endif;
    ans_retry := false;
  else
    ans_retry := true;
  endif;
  ans_pending := true;
end;


startstate
  lookup_cycle := true;
  for s: set_t do
    for w: way_t do
      undefine tags[s][w];
      tags[s][w].valid := false;
      undefine data[s][w];
    endfor;
    lru[s] := 0;
  endfor;
  undefine incoming;
  incoming.valid := false;
  undefine input;
  input.valid := false;
  undefine parked;
  parked.valid := false;
  read_valid := false;
  undefine read_parked;
  undefine read_row;
  undefine compare;
  compare.valid := false;
  undefine access;
  access.valid := false;
  output_valid := false;
  undefine dirty_write;
  dirty_write.valid := false;
  undefine forward;
  forward.valid := false;
  for k: slot_t do
    clear_install(k);
  endfor;
  next_slot := 0;
  undefine grant_order;
  granted_count := 0;
  evict_valid := false;
  undefine evict_group;
  undefine evict_data;
  undefine up;
  up_count := 0;
  ans_pending := false;
  undefine ans_retry;
  for e: entry_t do
    free_entry(e);
  endfor;
  offer_valid := false;
  undefine offer_entry;
  undefine stream_order;
  stream_count := 0;
  for g: group_t do
    memory[g] := 0;
    golden[g] := 0;
  endfor;
  writes_left := WRITES;
  requests_left := REQUESTS;
endstartstate;


-- one clock edge; the parameters are what the arbiter and the top do in this cycle. The
-- top answers a miss one cycle after it takes it and takes an up message every cycle.
ruleset kind: kind_t; group: group_t; fill_go: boolean; beat_go: boolean; commit_go: boolean;
        rsp_ready: boolean do
rule "clock"
  (kind = 0 -> group = 0)
  & (kind != 0 -> !incoming.valid & requests_left > 0 & (kind = 1 | writes_left > 0))
  & (fill_go -> exists e: entry_t do entries[e].state = E_WAIT endexists)
  & (beat_go -> stream_count > 0 & entries[stream_order[0]].beats < BEATS)
  & (commit_go -> stream_count > 0 & entries[stream_order[0]].beats = BEATS)
  & (rsp_ready -> output_valid)
==>
var
  compare_leaves: boolean;
  compare_done: boolean;
  start_read: boolean;
  read_from_parked: boolean;
  source: request_t;
  s: set_t;
  w: way_t;
  hit: boolean;
  row: row_t;
  maintenance_done: boolean;
  wrote: boolean;
  written_set: set_t;
  written_row: row_t;
  way_used: array [way_t] of boolean;
  m: up_msg_t;
  e: entry_t;
  k: slot_t;
  other_busy: boolean;
  new_request: request_t;
  ans_go: boolean;
  up_ready: boolean;
begin
  -- the top answers a miss in the cycle after it took it, and takes one message a cycle
  ans_go := ans_pending;
  up_ready := up_count > 0;

  for x: way_t do way_used[x] := false; endfor;

  -- answer pulse from the top, taken by the held miss
  compare_done := false;
  if ans_go then
    assert compare.valid & !compare.hit & compare.sent "answer the slice does not expect";
    if ans_retry then
      parked := compare.request;
    endif;
    compare_done := true;
    ans_pending := false;
    undefine ans_retry;
  endif;

  -- compare stage: a hit starts its data access, a miss sends its record
  compare_leaves := compare_done;
  if compare.valid & !compare_done then
    s := set_of(compare.request.group);
    if compare.hit then
      if !access.valid & !output_valid & !way_reserved(s, compare.way) then
        access.valid := true;
        access.request := compare.request;
        access.set := s;
        access.way := compare.way;
        if compare.request.write & compare.request.masked then
          access.left := 4;
        else
          access.left := 2;
        endif;
        if !compare.request.write then
          assert data[s][compare.way] = compare.request.version "read hit returned wrong data";
        endif;
        compare_leaves := true;
      endif;
    elsif !compare.sent & up_count < UPQ & !output_valid then
      undefine m;
      if compare.request.write then m.kind := MISS_WRITE; else m.kind := MISS_READ; endif;
      m.group := compare.request.group;
      m.version := compare.request.version;
      up_push(m);
      compare.sent := true;
    endif;
  endif;

  -- data access in progress
  if access.valid then
    assert !way_used[access.way] "data macro port used twice";
    way_used[access.way] := true;
    access.left := access.left - 1;
    if access.left = 0 then
      if access.request.write then
        data[access.set][access.way] := access.request.version;
      endif;
      output_valid := true;
      undefine access;
      access.valid := false;
    endif;
  endif;

  -- tag macro operation of a maintenance edge: dirty write, install tag write, install tag read
  maintenance_done := false;
  wrote := false;
  if !lookup_cycle then
    if dirty_write.valid then
      dirty_write.due := dirty_write.due - 1;
    endif;
    if dirty_write.valid & dirty_write.due = 0 then
      row := dirty_write.row;
      if forward.valid & forward.set = dirty_write.set & FAULT != NO_FORWARDING then
        row := forward.row;
      endif;
      row[dirty_write.way].dirty := true;
      tags[dirty_write.set] := row;
      wrote := true;
      written_set := dirty_write.set;
      written_row := row;
      undefine dirty_write;
      dirty_write.valid := false;
      maintenance_done := true;
    endif;
    for x: slot_t do
      if !maintenance_done & install[x].state = I_TAG_WRITE then
        row := install[x].row;
        row[install[x].way].valid := true;
        row[install[x].way].group := install[x].group;
        row[install[x].way].dirty := install[x].dirty;
        tags[install[x].set] := row;
        lru[install[x].set] := 1 - install[x].way;
        wrote := true;
        written_set := install[x].set;
        written_row := row;
        clear_install(x);
        maintenance_done := true;
      endif;
    endfor;
    for x: slot_t do
      if !maintenance_done & install[x].state = I_TAKEN & set_drained(install[x].set) then
        install[x].row := tags[install[x].set];
        install[x].way := lru[install[x].set];
        for y: way_t do
          if !install[x].row[WAYS - 1 - y].valid then install[x].way := WAYS - 1 - y; endif;
        endfor;
        install[x].state := I_VICTIM;
        maintenance_done := true;
      endif;
    endfor;
    if wrote then
      forward.valid := true;
      forward.set := written_set;
      forward.row := written_row;
    else
      undefine forward;
      forward.valid := false;
    endif;
  endif;

  -- the tag read of the last edge enters the compare stage, which the read rule keeps free for it
  if read_valid then
    if read_parked then source := parked; else source := input; endif;
    if !compare.valid | compare_leaves then
      s := set_of(source.group);
      hit := false;
      for x: way_t do
        if read_row[x].valid & read_row[x].group = source.group then
          assert !hit "group in two ways";
          hit := true;
          w := x;
        endif;
      endfor;
      undefine compare;
      compare.valid := true;
      compare.request := source;
      compare.hit := hit;
      compare.sent := false;
      if hit then
        compare.way := w;
        lru[s] := 1 - w;
        if source.write & !read_row[w].dirty then
          assert !dirty_write.valid "two dirty writes pending";
          dirty_write.valid := true;
          dirty_write.set := s;
          dirty_write.way := w;
          dirty_write.row := read_row;
          dirty_write.due := 1;
        endif;
      endif;
      if read_parked then
        undefine parked;
        parked.valid := false;
      else
        undefine input;
        input.valid := false;
      endif;
      read_valid := false;
      undefine read_parked;
      undefine read_row;
    else
      assert FAULT = READ_BEHIND_STALL "tag row held across a stall";
    endif;
  elsif compare_leaves then
    undefine compare;
    compare.valid := false;
  endif;

  -- a lookup reads its tags on a lookup edge, and only when the compare stage is free for it
  if lookup_cycle & !read_valid then
    read_from_parked := parked.valid;
    if read_from_parked then source := parked; else source := input; endif;
    start_read := source.valid & !set_busy(set_of(source.group));
    if FAULT = READ_BEHIND_STALL then
      start_read := start_read & !(compare.valid & !compare.hit);
    else
      start_read := start_read & !compare.valid;
    endif;
    if start_read then
      read_valid := true;
      read_parked := read_from_parked;
      read_row := tags[set_of(source.group)];
    endif;
  endif;

  -- commit pulse for the oldest granted install, ahead of the grant rule so that it counts in
  -- its own cycle
  if commit_go then
    e := stream_order[0];
    k := grant_order[0];
    assert install[k].state = I_COMMIT & install[k].entry = e "commit the slice does not expect";
    install[k].state := I_TAG_WRITE;
    if granted_count = 2 then
      grant_order[0] := grant_order[1];
    else
      undefine grant_order[0];
    endif;
    undefine grant_order[1];
    granted_count := granted_count - 1;
    if stream_count = 2 then
      stream_order[0] := stream_order[1];
    else
      undefine stream_order[0];
    endif;
    undefine stream_order[1];
    stream_count := stream_count - 1;
    free_entry(e);
  endif;

  -- installs: victim read-out and grant
  for x: slot_t do
    if install[x].state = I_READOUT then
      assert !way_used[install[x].way] "data macro port used twice";
      way_used[install[x].way] := true;
      install[x].left := install[x].left - 1;
      if install[x].left = 0 then
        install[x].state := I_GRANT;
      endif;
    elsif install[x].state = I_VICTIM then
      s := install[x].set;
      w := install[x].way;
      other_busy := false;
      for y: slot_t do
        if y != x & (install[y].state = I_READOUT | install[y].state = I_GRANT | install[y].state = I_STREAM)
           & install[y].way = w then other_busy := true; endif;
      endfor;
      if !other_busy & !(access.valid & access.way = w) & !way_used[w] then
        if install[x].row[w].valid & install[x].row[w].dirty then
          if !evict_valid then
            evict_valid := true;
            evict_group := install[x].row[w].group;
            evict_data := data[s][w];
            way_used[w] := true;
            install[x].left := 1;
            install[x].state := I_READOUT;
          endif;
        else
          install[x].state := I_GRANT;
        endif;
      endif;
    elsif install[x].state = I_GRANT & up_count + 2 <= UPQ & granted_count < 2 then
      install[x].dirty := entries[install[x].entry].dirty;
      undefine m;
      m.kind := GRANT;
      m.entry := install[x].entry;
      up_push(m);
      if install[x].row[install[x].way].valid & install[x].row[install[x].way].dirty then
        undefine m;
        m.kind := EVICT;
        m.group := evict_group;
        m.data := evict_data;
        up_push(m);
      endif;
      install[x].beats := 0;
      install[x].state := I_STREAM;
      grant_order[granted_count] := x;
      granted_count := granted_count + 1;
    endif;
  endfor;

  -- install beat from the top, for the oldest granted install
  if beat_go then
    e := stream_order[0];
    assert granted_count > 0 "install beat the slice does not expect";
    k := grant_order[0];
    assert install[k].state = I_STREAM & install[k].entry = e "install beat for another install";
    assert !way_used[install[k].way] "install beat met a hit on the data macros";
    way_used[install[k].way] := true;
    entries[e].beats := entries[e].beats + 1;
    install[k].beats := install[k].beats + 1;
    if install[k].beats = BEATS then
      data[install[k].set][install[k].way] := entries[e].staged;
      install[k].state := I_COMMIT;
    endif;
  endif;

  -- offer taken by the slice into its next slot in turn
  if offer_valid & !offer_taken() then
    other_busy := install[next_slot].state != I_IDLE;
    for x: slot_t do
      if install[x].state != I_IDLE & install[x].set = set_of(entries[offer_entry].group) then
        other_busy := true;
      endif;
      if before_grant(x) then
        other_busy := true;
      endif;
    endfor;
    if !other_busy then
      install[next_slot].state := I_TAKEN;
      install[next_slot].entry := offer_entry;
      install[next_slot].group := entries[offer_entry].group;
      install[next_slot].set := set_of(entries[offer_entry].group);
      next_slot := (next_slot + 1) % SLOTS;
    endif;
  endif;

  -- the top takes the head of the up channel
  if up_ready & !(ans_pending & (up[0].kind = MISS_READ | up[0].kind = MISS_WRITE)) then
    m := up[0];
    up_pop();
    if m.kind = MISS_READ | m.kind = MISS_WRITE then
      top_miss(m);
    elsif m.kind = GRANT then
      assert offer_valid & offer_entry = m.entry & entries[m.entry].state = E_COMPLETE "grant not offered";
      entries[m.entry].state := E_GRANTED;
      stream_order[stream_count] := m.entry;
      stream_count := stream_count + 1;
      offer_valid := false;
      undefine offer_entry;
    else
      memory[m.group] := m.data;
      evict_valid := false;
      undefine evict_group;
      undefine evict_data;
    endif;
  endif;

  -- fill and offer
  if fill_go then
    for x: entry_t do
      if fill_go & entries[x].state = E_WAIT then
        if !entries[x].written then entries[x].staged := memory[entries[x].group]; endif;
        entries[x].state := E_COMPLETE;
        fill_go := false;
      endif;
    endfor;
  endif;
  if !offer_valid then
    for x: entry_t do
      if !offer_valid & entries[x].state = E_COMPLETE then
        offer_valid := true;
        offer_entry := x;
      endif;
    endfor;
  endif;

  -- response channel; the request channel refills the slice input register in the
  -- edge at which its lookup reaches the compare stage
  if rsp_ready then output_valid := false; endif;
  if !input.valid & incoming.valid then
    input := incoming;
    undefine incoming;
    incoming.valid := false;
  endif;
  if kind != 0 then
    undefine new_request;
    new_request.valid := true;
    new_request.write := kind != 1;
    new_request.masked := kind = 3;
    new_request.group := group;
    if kind != 1 then
      golden[group] := golden[group] + 1;
      writes_left := writes_left - 1;
    endif;
    new_request.version := golden[group];
    requests_left := requests_left - 1;
    if input.valid then
      incoming := new_request;
    else
      input := new_request;
    endif;
  endif;

  lookup_cycle := !lookup_cycle;
end;
endruleset;


invariant "a group in at most one way"
  forall s: set_t do
    (tags[s][0].valid & tags[s][1].valid) -> tags[s][0].group != tags[s][1].group
  end;

invariant "an offered group is not held"
  offer_valid -> forall s: set_t do forall w: way_t do
    !(tags[s][w].valid & tags[s][w].group = entries[offer_entry].group
      & !exists k: slot_t do uncommitted(k) & install[k].entry = offer_entry endexists)
  end end;

invariant "clean line equals memory"
  forall s: set_t do forall w: way_t do
    (tags[s][w].valid & !tags[s][w].dirty
      & !exists k: slot_t do install[k].state != I_IDLE & install[k].state != I_TAKEN
                            & install[k].set = s & install[k].way = w endexists)
      -> data[s][w] = memory[tags[s][w].group]
  end end;

liveness "the pipeline drains"
  !incoming.valid & !input.valid & !parked.valid & !compare.valid & !access.valid & !read_valid
  & forall k: slot_t do install[k].state = I_IDLE end;
