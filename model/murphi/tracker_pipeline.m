-- Page tracker pipeline model, one rule firing per clock cycle

-- Sizes at which requests first collide
const
  PAGES: 2;
  LANES: 2;
  CHUNKS: 2;
  WRITES: 2;
  PAGE_WRITES: CHUNKS * WRITES;
  FRAMES: 3;
  CACHE: 2;
  QUEUE: 2;
  SLOTS: 2;
  -- remap_valid is sampled high by the fourth edge after the accepting edge
  REMAP_BOUND: 3;

type
  page_t: 0..PAGES-1;
  lane_t: 0..LANES-1;
  chunk_t: 0..CHUNKS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..PAGE_WRITES;
  kind_t: enum { ok, decode_error, read_error, command_error };
  input_t: enum { none, send_ok, send_decode_error, send_read_error, send_command_error };

  entry_t: record
    valid: boolean;
    kind: kind_t;
    done: 0..CHUNKS;
    decode_failed: boolean;
    read_failed: boolean;
    accepted: count_t;
    released: boolean;
    remap_loaded: boolean;
    passed: boolean;
  end;

  pulse_t: record
    valid: boolean;
    page: page_t;
  end;

  done_t: record
    valid: boolean;
    page: page_t;
    failed: boolean;
  end;

  buffer_t: record
    page: page_t;
    final: boolean;
  end;

  work_t: record
    page: page_t;
    chunk: chunk_t;
  end;

  lane_state_t: record
    count: 0..QUEUE;
    queue: array [0..QUEUE-1] of work_t;
    words: 0..WRITES;
  end;

var
  -- command port and intake
  cmd_ready: boolean;
  intake: record valid: boolean; kind: kind_t; end;

  -- page table
  entries: array [page_t] of entry_t;
  head: page_t;
  remap_pointer: page_t;
  tail: page_t;
  -- a page stays in flight until the cycle after its completion handshake
  in_flight: 0..PAGES;
  held: 0..PAGES;

  -- tracker input registers
  accepted_in: pulse_t;
  done_in: array [lane_t] of done_t;
  read_error_in: pulse_t;
  pending_in: array [page_t] of boolean;

  -- remap and completion ports
  remap_valid: boolean;
  remap_page: page_t;
  remap_valid_was: boolean;
  remap_ready_was: boolean;
  cpl_valid: boolean;
  completed: boolean;

  -- lanes and fetch
  lanes: array [lane_t] of lane_state_t;
  read_error_pulse: pulse_t;
  next_lane: lane_t;

  -- write unit: packing buffers in order per lane, output register, pulses
  buffer_count: array [lane_t] of 0..SLOTS;
  buffers: array [lane_t] of array [slot_t] of buffer_t;
  filled: array [page_t] of count_t;
  priority: lane_t;
  wr_valid: boolean;
  wr_page: page_t;
  accepted_pulse: pulse_t;
  done_pulse: array [lane_t] of done_t;

  -- free-frame cache
  free_ready: boolean;
  push_in: boolean;
  free_count: 0..CACHE;
  return_pulse: boolean;

  -- observers
  older: array [page_t] of array [page_t] of boolean;
  pin_accepted: array [page_t] of count_t;
  remap_timer: array [page_t] of 0..REMAP_BOUND;

function failed(x: entry_t): boolean;
begin
  return x.decode_failed | x.read_failed | x.kind = command_error;
end;

function clean(x: entry_t): boolean;
begin
  return x.done = CHUNKS & !failed(x);
end;

-- write_pending as the write unit drives it
function pending(p: page_t): boolean;
begin
  for l: lane_t do
    for s: slot_t do
      if s < buffer_count[l] then
        if buffers[l][s].page = p then return true; endif;
      endif;
    endfor;
  endfor;
  return (wr_valid & wr_page = p) | (accepted_pulse.valid & accepted_pulse.page = p);
end;

function eligible(l: lane_t; released: array [page_t] of boolean): boolean;
begin
  return buffer_count[l] > 0
         & (!buffers[l][0].final | released[buffers[l][0].page]);
end;

function pages_in_table(): 0..PAGES;
var total: 0..PAGES;
begin
  total := 0;
  for p: page_t do
    if entries[p].valid then total := total + 1; endif;
  endfor;
  return total;
end;

function frames_at_manager(): 0..FRAMES;
begin
  return FRAMES - free_count - held - (push_in ? 1 : 0) - (return_pulse ? 1 : 0);
end;

function command_ready_rises(): boolean;
begin
  return !cmd_ready & !intake.valid & in_flight < PAGES & free_count >= 1;
end;

-- Pushes and returned frames on their way in count as taken
function free_ready_rises(): boolean;
begin
  return !free_ready
         & free_count + (push_in ? 1 : 0) + (return_pulse ? 1 : 0) + held < CACHE;
end;

startstate "reset"
begin
  cmd_ready := false;
  undefine intake;
  intake.valid := false;
  for p: page_t do
    undefine entries[p];
    entries[p].valid := false;
    pending_in[p] := false;
    undefine filled[p];
    undefine pin_accepted[p];
    undefine remap_timer[p];
    for q: page_t do older[p][q] := false; endfor;
  endfor;
  head := 0;
  remap_pointer := 0;
  tail := 0;
  in_flight := 0;
  held := 0;
  undefine accepted_in;
  accepted_in.valid := false;
  undefine read_error_in;
  read_error_in.valid := false;
  undefine read_error_pulse;
  read_error_pulse.valid := false;
  undefine accepted_pulse;
  accepted_pulse.valid := false;
  for l: lane_t do
    undefine done_in[l];
    done_in[l].valid := false;
    undefine done_pulse[l];
    done_pulse[l].valid := false;
    undefine lanes[l];
    lanes[l].count := 0;
    lanes[l].words := 0;
    buffer_count[l] := 0;
    undefine buffers[l];
  endfor;
  remap_valid := false;
  undefine remap_page;
  remap_valid_was := false;
  remap_ready_was := false;
  cpl_valid := false;
  completed := false;
  priority := 0;
  next_lane := 0;
  wr_valid := false;
  undefine wr_page;
  free_ready := false;
  push_in := false;
  free_count := 0;
  return_pulse := false;
end;

-- Let either ready stay low in any cycle, because enable, the cache's head
-- refill and its staging, which are not modelled, can hold it low.
ruleset command: input_t;
        wr_ready: boolean; remap_ready: boolean; cpl_ready: boolean;
        free_valid: boolean; advance_0: boolean; advance_1: boolean;
        command_held: boolean; push_held: boolean do
-- Inputs that nothing samples in this cycle are left at zero
rule "clock"
  (command = none | cmd_ready)
  & (!command_held | command_ready_rises())
  & (!push_held | free_ready_rises())
  & (!wr_ready | wr_valid)
  & (!remap_ready | remap_valid)
  & (!cpl_ready | cpl_valid)
  & (!free_valid | free_ready & frames_at_manager() > 0)
  & (!advance_0 | lanes[0].count > 0)
  & (!advance_1 | lanes[1].count > 0)
==>
var
  e: array [page_t] of entry_t;
  released: array [page_t] of boolean;
  pending_now: array [page_t] of boolean;
  accepted_now: pulse_t;
  done_now: array [lane_t] of done_t;
  read_error_now: pulse_t;
  next_cmd_ready: boolean;
  next_push_in: boolean;
  next_free_ready: boolean;
  count: 0..CACHE + 2;
  r: page_t;
  h: page_t;
  p: page_t;
  chosen: lane_t;
  found: boolean;
  candidate: lane_t;
  c: chunk_t;
  pop: boolean;
  frame_return: boolean;
  remap_taken: boolean;
  remap_load: boolean;
  completed_now: boolean;
  advance: boolean;
begin
  -- Sample every register before the edge
  e := entries;
  for q: page_t do
    released[q] := e[q].valid & e[q].released;
    pending_now[q] := pending(q);
  endfor;
  accepted_now := accepted_pulse;
  done_now := done_pulse;
  read_error_now := read_error_pulse;
  completed_now := completed;

  -- Command port, ready for one cycle at a time
  next_cmd_ready := command_ready_rises() & !command_held;

  -- Free-frame port, counting pushes and returns in flight
  next_push_in := free_ready & free_valid;
  next_free_ready := free_ready_rises() & !push_held;
  count := free_count + (push_in ? 1 : 0) + (return_pulse ? 1 : 0);

  -- Tracker input registers update the page table
  if accepted_in.valid then
    p := accepted_in.page;
    assert e[p].valid & e[p].kind != command_error "accepted write for a page not in flight";
    assert e[p].accepted < PAGE_WRITES "more writes than a page holds";
    entries[p].accepted := e[p].accepted + 1;
  endif;
  for i: lane_t do
    if done_in[i].valid then
      p := done_in[i].page;
      assert e[p].valid & e[p].kind != command_error "chunk done for a page not in flight";
      entries[p].done := entries[p].done + 1;
      if done_in[i].failed then entries[p].decode_failed := true; endif;
    endif;
  endfor;
  if read_error_in.valid then
    p := read_error_in.page;
    assert e[p].valid & e[p].done < CHUNKS "read error after the page ended";
    entries[p].read_failed := true;
  endif;

  -- Remap stage at the oldest page without a remap
  remap_taken := remap_valid_was & remap_ready_was;
  remap_load := false;
  r := remap_pointer;
  if e[r].valid & !e[r].passed then
    if failed(e[r]) then
      entries[r].passed := true;
      remap_pointer := (r + 1) % PAGES;
    elsif e[r].remap_loaded then
      if remap_taken then
        entries[r].passed := true;
        remap_pointer := (r + 1) % PAGES;
      endif;
    elsif clean(e[r]) & !e[r].released then
      entries[r].released := true;
    elsif clean(e[r])
          & (e[r].accepted = PAGE_WRITES
             | e[r].accepted = PAGE_WRITES - 1 & accepted_in.valid & accepted_in.page = r) then
      assert !remap_valid "remap register busy";
      assert pin_accepted[r] = PAGE_WRITES "remap before every write of its page";
      for q: page_t do
        if q != r & older[q][r] & e[q].valid then
          assert failed(e[q]) | e[q].passed "remaps out of command order";
        endif;
      endfor;
      entries[r].remap_loaded := true;
      remap_load := true;
    endif;
  endif;

  -- Failed pages let their held write go at once
  for q: page_t do
    if e[q].valid & (e[q].decode_failed | e[q].read_failed) then
      entries[q].released := true;
    endif;
  endfor;

  -- Retirement at the head, while the completion register is empty
  h := head;
  frame_return := false;
  completed := cpl_valid & cpl_ready;
  if cpl_valid then
    cpl_valid := !cpl_ready;
  elsif e[h].valid & e[h].passed
        & (e[h].kind = command_error
           | failed(e[h]) & e[h].done = CHUNKS & !pending_in[h]
           | e[h].remap_loaded) then
    for q: page_t do
      if q != h & older[q][h] then
        assert !e[q].valid "completions out of command order";
      endif;
    endfor;
    switch e[h].kind
      case ok: assert e[h].remap_loaded "clean page completes without remap";
      case read_error: assert e[h].read_failed "read error not reported";
      case decode_error: assert e[h].decode_failed & !e[h].read_failed "wrong completion status";
    endswitch;
    cover "read-error page retires" e[h].kind = read_error;
    cover "decode-error page retires" e[h].kind = decode_error;
    cover "command-error page retires" e[h].kind = command_error;
    if e[h].kind != command_error then
      held := held - 1;
      frame_return := failed(e[h]);
    endif;
    cpl_valid := true;
    for q: page_t do older[h][q] := false; endfor;
    undefine entries[h];
    entries[h].valid := false;
    undefine filled[h];
    undefine pin_accepted[h];
    head := (h + 1) % PAGES;
  endif;
  if completed_now then
    assert in_flight > 0 "completion taken for no page in flight";
    in_flight := in_flight - 1;
  endif;

  -- Remap output register, loaded by remap_ready
  if remap_valid & remap_ready then
    assert e[remap_page].valid & e[remap_page].remap_loaded "remap presented twice";
  endif;
  remap_valid_was := remap_valid;
  remap_ready_was := remap_ready;
  if remap_valid then
    remap_valid := !remap_ready;
  elsif remap_load then
    remap_valid := true;
    remap_page := r;
  endif;
  if !remap_valid then undefine remap_page; endif;

  -- Remap within four cycles of the edge that accepts a clean page's last write
  for q: page_t do
    if !isundefined(remap_timer[q]) then
      if remap_load & r = q then
        cover "remap loaded at the second edge after the last write" remap_timer[q] = 1;
        undefine remap_timer[q];
      else
        assert remap_timer[q] + 1 < REMAP_BOUND "remap later than four cycles after the last write";
        remap_timer[q] := remap_timer[q] + 1;
      endif;
    endif;
  endfor;

  -- Write output register, loaded by wr_ready, with the accepted pulse a cycle later
  accepted_in := accepted_now;
  for q: page_t do pending_in[q] := pending_now[q]; endfor;
  undefine accepted_pulse;
  accepted_pulse.valid := false;
  if wr_valid & wr_ready then
    p := wr_page;
    assert e[p].valid & pin_accepted[p] < PAGE_WRITES & !e[p].remap_loaded
      "write lands after its page let go of the frame";
    pin_accepted[p] := pin_accepted[p] + 1;
    if pin_accepted[p] = PAGE_WRITES & e[p].kind = ok then
      remap_timer[p] := 0;
    endif;
    cover "writes accepted back to back" accepted_now.valid;
    accepted_pulse.valid := true;
    accepted_pulse.page := p;
  endif;
  if !wr_valid | wr_ready then
    found := false;
    for k: lane_t do
      candidate := (priority + k) % LANES;
      if !found & eligible(candidate, released) then
        chosen := candidate;
        found := true;
      endif;
    endfor;
    wr_valid := found;
    undefine wr_page;
    if found then
      wr_page := buffers[chosen][0].page;
      if buffer_count[chosen] > 1 then buffers[chosen][0] := buffers[chosen][1]; endif;
      undefine buffers[chosen][buffer_count[chosen] - 1];
      buffer_count[chosen] := buffer_count[chosen] - 1;
      priority := (chosen + 1) % LANES;
    endif;
  endif;

  -- Lanes pack words and end chunks; the write unit reports ended chunks
  read_error_in := read_error_now;
  undefine read_error_pulse;
  read_error_pulse.valid := false;
  for i: lane_t do
    done_in[i] := done_now[i];
    undefine done_pulse[i];
    done_pulse[i].valid := false;
    advance := i = 0 & advance_0 | i = 1 & advance_1;
    if advance then
      p := lanes[i].queue[0].page;
      c := lanes[i].queue[0].chunk;
      if lanes[i].words = WRITES
         | (c = CHUNKS - 1 & e[p].kind = decode_error & lanes[i].words = 1) then
        done_pulse[i].valid := true;
        done_pulse[i].page := p;
        done_pulse[i].failed := lanes[i].words < WRITES;
        if lanes[i].count > 1 then lanes[i].queue[0] := lanes[i].queue[1]; endif;
        undefine lanes[i].queue[lanes[i].count - 1];
        lanes[i].count := lanes[i].count - 1;
        lanes[i].words := 0;
      elsif buffer_count[i] < SLOTS
            -- the read channel brings one beat, so one read error, a cycle
            & !(lanes[i].words = 0 & c = 0 & e[p].kind = read_error & read_error_pulse.valid) then
        filled[p] := filled[p] + 1;
        buffers[i][buffer_count[i]].page := p;
        buffers[i][buffer_count[i]].final := filled[p] = PAGE_WRITES;
        buffer_count[i] := buffer_count[i] + 1;
        -- the read error of a chunk comes with its first data
        if lanes[i].words = 0 & c = 0 & e[p].kind = read_error then
          read_error_pulse.valid := true;
          read_error_pulse.page := p;
        endif;
        lanes[i].words := lanes[i].words + 1;
      endif;
    endif;
  endfor;

  -- Allocation from the intake register: entry, frame and chunks to the lanes
  pop := false;
  if intake.valid then
    p := tail;
    assert !e[p].valid "allocation over a page in flight";
    entries[p].valid := true;
    entries[p].kind := intake.kind;
    entries[p].done := 0;
    entries[p].decode_failed := false;
    entries[p].read_failed := false;
    entries[p].accepted := 0;
    entries[p].released := false;
    entries[p].remap_loaded := false;
    entries[p].passed := false;
    for q: page_t do
      older[q][p] := e[q].valid & q != p;
      older[p][q] := false;
    endfor;
    pin_accepted[p] := 0;
    filled[p] := 0;
    if intake.kind = command_error then
      entries[p].done := CHUNKS;
    else
      pop := true;
      held := held + 1;
      -- chunks go to the lanes in rotation
      for k: chunk_t do
        candidate := (next_lane + k) % LANES;
        assert lanes[candidate].count < QUEUE "lane queue overflow";
        lanes[candidate].queue[lanes[candidate].count].page := p;
        lanes[candidate].queue[lanes[candidate].count].chunk := k;
        lanes[candidate].count := lanes[candidate].count + 1;
      endfor;
      next_lane := (next_lane + CHUNKS) % LANES;
    endif;
    tail := (p + 1) % PAGES;
    in_flight := in_flight + 1;
  endif;

  -- Free-frame cache occupancy
  if pop then
    assert count >= 1 "pop of an empty free-frame cache";
    count := count - 1;
  endif;
  assert count <= CACHE "free-frame cache overflow";
  free_count := count;
  return_pulse := frame_return;
  push_in := next_push_in;
  free_ready := next_free_ready;

  -- Command intake register
  intake.valid := cmd_ready & command != none;
  switch command
    case send_ok: intake.kind := ok;
    case send_decode_error: intake.kind := decode_error;
    case send_read_error: intake.kind := read_error;
    case send_command_error: intake.kind := command_error;
  else
    undefine intake.kind;
  endswitch;
  cmd_ready := next_cmd_ready;
end;
end;

cover "final write held for release"
  exists l: lane_t do
    buffer_count[l] > 0 & buffers[l][0].final & !entries[buffers[l][0].page].released
  endexists;

-- Pages that use every lane finish in order
cover "younger page clean before the older one"
  CHUNKS = LANES
  | exists p: page_t do exists q: page_t do
    older[p][q] & entries[p].valid & entries[q].valid
    & clean(entries[q]) & entries[p].done < CHUNKS
  endexists endexists;

cover "push refused for frames held"
  !free_ready & !push_in & !return_pulse & free_count < CACHE
  & free_count + held = CACHE & frames_at_manager() > 0;

cover "two pages in flight, one frame in the cache"
  in_flight = PAGES & free_count = 1;

cover "page entry free while its completion waits"
  in_flight = PAGES & cpl_valid
  & exists p: page_t do !entries[p].valid endexists;

invariant "pages in flight until their completions are taken"
  in_flight = pages_in_table() + (cpl_valid ? 1 : 0) + (completed ? 1 : 0);

liveness "pages drain" in_flight = 0;

cover "final write held behind an older remap"
  remap_valid
  & exists l: lane_t do
      buffer_count[l] > 0 & buffers[l][0].final & buffers[l][0].page != remap_page
    endexists;
