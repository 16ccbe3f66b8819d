-- Page tracker message model

-- Sizes at which requests first collide
const
  PAGES: 2;
  LANES: 2;
  WRITES: 2;
  PAGE_WRITES: 4;
  FRAMES: 3;
  CACHE: 2;
  SEQS: 3;
  QUEUE: 2;
  BUFFERS: 1;
  MESSAGES: 1;

type
  page_t: 0..PAGES-1;
  lane_t: 0..LANES-1;
  frame_t: scalarset(FRAMES);
  seq_t: 0..SEQS-1;
  count_t: 0..PAGE_WRITES;
  kind_t: enum { ok, decode_error, read_error, command_error };
  place_t: enum { at_manager, pushing, in_cache, in_page, mapped };
  remap_t: enum { remap_none, remap_sent, remap_taken };

  command_t: record
    valid: boolean;
    seq: seq_t;
    kind: kind_t;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    kind: kind_t;
    frame: frame_t;
    chunks_sent: 0..LANES;
    chunks_done: 0..LANES;
    decode_failed: boolean;
    read_failed: boolean;
    accepted: count_t;
    released: boolean;
    remap: remap_t;
    passed: boolean;
  end;

  chunk_t: record
    page: page_t;
    kind: kind_t;
  end;

  lane_state_t: record
    count: 0..QUEUE;
    queue: array [0..QUEUE-1] of chunk_t;
    words: 0..WRITES;
    error_sent: boolean;
  end;

  buffer_t: record
    valid: boolean;
    page: page_t;
    final: boolean;
  end;

  write_t: record
    valid: boolean;
    page: page_t;
    frame: frame_t;
  end;

  done_t: record
    page: page_t;
    failed: boolean;
  end;

  remap_message_t: record
    valid: boolean;
    seq: seq_t;
    frame: frame_t;
  end;

  completion_t: record
    valid: boolean;
    seq: seq_t;
    kind: kind_t;
  end;

var
  -- manager and translation block
  command: command_t;
  -- sequence numbers count from the oldest command not yet completed
  next_seq: 0..SEQS;
  expected_kind: array [seq_t] of kind_t;
  remapped: array [seq_t] of boolean;
  frame_place: array [frame_t] of place_t;
  frame_owner: array [frame_t] of page_t;

  -- tracker
  entries: array [page_t] of entry_t;
  head: page_t;
  remap_pointer: page_t;
  dispatch: record valid: boolean; page: page_t; chunk: lane_t; end;
  tail: page_t;
  -- a page stays in flight until the tracker sees its completion taken
  in_flight: 0..PAGES;
  to_remap: 0..PAGES;
  held: 0..PAGES;

  -- lanes and fetch
  lanes: array [lane_t] of lane_state_t;
  read_error_queue: array [page_t] of boolean;

  -- write unit
  buffers: array [lane_t] of array [0..BUFFERS-1] of buffer_t;
  filled: array [page_t] of count_t;
  write_out: write_t;
  accept_count: 0..MESSAGES;
  accept_queue: array [0..MESSAGES-1] of page_t;
  done_count: 0..MESSAGES;
  done_queue: array [0..MESSAGES-1] of done_t;

  -- north ports
  remap_port: remap_message_t;
  remap_acknowledge: boolean;
  completion_port: completion_t;
  completion_acknowledge: 0..PAGES;
  reclaim_valid: boolean;

-- Frame bookkeeping
function frames_at(where: place_t): 0..FRAMES;
var total: 0..FRAMES;
begin
  total := 0;
  for f: frame_t do
    if frame_place[f] = where then total := total + 1; endif;
  endfor;
  return total;
end;


function page_after(p: page_t): page_t;
begin
  return (p + 1) % PAGES;
end;

-- Pending writes of a page as the tracker sees them
function write_pending(p: page_t): boolean;
begin
  for l: lane_t do
    for b: 0..BUFFERS-1 do
      if buffers[l][b].valid & buffers[l][b].page = p then return true; endif;
    endfor;
  endfor;
  if write_out.valid & write_out.page = p then return true; endif;
  -- accepted but not yet counted by the tracker
  for i: 0..MESSAGES-1 do
    if i < accept_count & accept_queue[i] = p then return true; endif;
  endfor;
  return false;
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

function pages_holding_frames(): 0..PAGES;
var total: 0..PAGES;
begin
  total := 0;
  for p: page_t do
    if entries[p].valid & entries[p].kind != command_error then total := total + 1; endif;
  endfor;
  return total;
end;

function failed(p: page_t): boolean;
begin
  return entries[p].decode_failed | entries[p].read_failed;
end;

function clean(p: page_t): boolean;
begin
  return entries[p].chunks_done = LANES & !failed(p);
end;

-- Drop the oldest command from the numbering once it completes
procedure renumber();
begin
  for s: seq_t do
    if s < SEQS - 1 then
      if isundefined(expected_kind[s + 1]) then
        undefine expected_kind[s];
      else
        expected_kind[s] := expected_kind[s + 1];
      endif;
      remapped[s] := remapped[s + 1];
    endif;
  endfor;
  undefine expected_kind[SEQS - 1];
  remapped[SEQS - 1] := false;
  next_seq := next_seq - 1;
  if command.valid then command.seq := command.seq - 1; endif;
  for p: page_t do
    if entries[p].valid then entries[p].seq := entries[p].seq - 1; endif;
  endfor;
  if remap_port.valid then remap_port.seq := remap_port.seq - 1; endif;
end;

procedure retire(p: page_t);
begin
  undefine entries[p];
  entries[p].valid := false;
  undefine filled[p];
  head := page_after(head);
end;

startstate "reset"
begin
  undefine command;
  command.valid := false;
  next_seq := 0;
  undefine expected_kind;
  for s: seq_t do remapped[s] := false; endfor;
  for f: frame_t do
    frame_place[f] := at_manager;
    undefine frame_owner[f];
  endfor;
  for p: page_t do
    undefine entries[p];
    entries[p].valid := false;
    read_error_queue[p] := false;
    undefine filled[p];
  endfor;
  head := 0;
  remap_pointer := 0;
  undefine dispatch;
  dispatch.valid := false;
  tail := 0;
  in_flight := 0;
  to_remap := 0;
  held := 0;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].count := 0;
    lanes[l].words := 0;
    lanes[l].error_sent := false;
    for b: 0..BUFFERS-1 do
      undefine buffers[l][b];
      buffers[l][b].valid := false;
    endfor;
  endfor;
  undefine write_out;
  write_out.valid := false;
  accept_count := 0;
  undefine accept_queue;
  done_count := 0;
  undefine done_queue;
  undefine remap_port;
  remap_port.valid := false;
  remap_acknowledge := false;
  undefine completion_port;
  completion_port.valid := false;
  completion_acknowledge := 0;
  reclaim_valid := false;
end;

-- Manager issues a command; the outcome is chosen here and obeyed below
ruleset k: kind_t do
  rule "manager sends command"
    !command.valid & next_seq < SEQS
  ==>
  begin
    command.valid := true;
    command.seq := next_seq;
    command.kind := k;
    expected_kind[next_seq] := k;
    next_seq := next_seq + 1;
  end;
end;

-- Manager pushes a frame while free_ready allows
ruleset f: frame_t do
  rule "manager pushes frame"
    frame_place[f] = at_manager
    & frames_at(in_cache) + held + frames_at(pushing) < CACHE
  ==>
  begin
    frame_place[f] := pushing;
  end;

  rule "frame push arrives"
    frame_place[f] = pushing
  ==>
  begin
    assert frames_at(in_cache) < CACHE "free-frame cache overflow on push";
    frame_place[f] := in_cache;
  end;

  rule "host frees a mapped frame"
    frame_place[f] = mapped
  ==>
  begin
    frame_place[f] := at_manager;
  end;
end;

-- Tracker accepts a command into the tail entry and pops a frame
ruleset f: frame_t do
  rule "tracker accepts command"
    command.valid & in_flight < PAGES & frame_place[f] = in_cache
    & (command.kind = command_error | !dispatch.valid)
  ==>
  begin
    assert !entries[tail].valid "allocation over a page in flight";
    entries[tail].valid := true;
    entries[tail].seq := command.seq;
    entries[tail].kind := command.kind;
    entries[tail].chunks_sent := 0;
    entries[tail].chunks_done := 0;
    entries[tail].decode_failed := false;
    entries[tail].read_failed := false;
    entries[tail].accepted := 0;
    entries[tail].released := false;
    entries[tail].remap := remap_none;
    entries[tail].passed := false;
    if command.kind = command_error then
      entries[tail].chunks_sent := LANES;
      entries[tail].chunks_done := LANES;
    else
      entries[tail].frame := f;
      frame_place[f] := in_page;
      frame_owner[f] := tail;
      held := held + 1;
      dispatch.valid := true;
      dispatch.page := tail;
      dispatch.chunk := 0;
    endif;
    to_remap := to_remap + 1;
    -- page_start clears the write unit's count
    assert !write_pending(tail) "page start while writes of the old page are pending";
    filled[tail] := 0;
    tail := page_after(tail);
    in_flight := in_flight + 1;
    undefine command;
    command.valid := false;
  end;
end;

-- Dispatch register sends chunk i to lane i
rule "tracker dispatches chunk"
  dispatch.valid & lanes[dispatch.chunk].count < QUEUE
==>
var l: lane_t;
begin
  l := dispatch.chunk;
  lanes[l].queue[lanes[l].count].page := dispatch.page;
  lanes[l].queue[lanes[l].count].kind := entries[dispatch.page].kind;
  lanes[l].count := lanes[l].count + 1;
  entries[dispatch.page].chunks_sent := entries[dispatch.page].chunks_sent + 1;
  if dispatch.chunk = LANES - 1 then
    undefine dispatch;
    dispatch.valid := false;
  else
    dispatch.chunk := dispatch.chunk + 1;
  endif;
end;

-- Lanes: a read error goes to lane 0's chunk, a decode error to lane 1's
ruleset l: lane_t do
  rule "fetch reports read error"
    lanes[l].count > 0 & lanes[l].queue[0].kind = read_error & l = 0
    & !lanes[l].error_sent
  ==>
  begin
    read_error_queue[lanes[l].queue[0].page] := true;
    lanes[l].error_sent := true;
  end;

  rule "lane packs word"
    lanes[l].count > 0 & lanes[l].words < WRITES
    & !(lanes[l].queue[0].kind = decode_error & l = 1 & lanes[l].words = 1)
    & exists b: 0..BUFFERS-1 do !buffers[l][b].valid endexists
  ==>
  var p: page_t;
  begin
    p := lanes[l].queue[0].page;
    for b: 0..BUFFERS-1 do
      if !buffers[l][b].valid then
        buffers[l][b].valid := true;
        buffers[l][b].page := p;
        filled[p] := filled[p] + 1;
        -- the buffer that completes the page is held
        buffers[l][b].final := filled[p] = PAGE_WRITES;
        lanes[l].words := lanes[l].words + 1;
        return;
      endif;
    endfor;
  end;

  -- Send chunk_done once every word is packed, without waiting for writes.
  -- A read error of the chunk must reach the tracker first, because the page
  -- would otherwise look clean and be released.
  rule "lane ends chunk"
    lanes[l].count > 0 & done_count < MESSAGES
    & (lanes[l].words = WRITES
       | (lanes[l].queue[0].kind = decode_error & l = 1 & lanes[l].words = 1))
    & (lanes[l].queue[0].kind != read_error | l != 0
       | lanes[l].error_sent & !read_error_queue[lanes[l].queue[0].page])
  ==>
  begin
    done_queue[done_count].page := lanes[l].queue[0].page;
    done_queue[done_count].failed := lanes[l].words < WRITES;
    done_count := done_count + 1;
    if lanes[l].count > 1 then lanes[l].queue[0] := lanes[l].queue[1]; else undefine lanes[l].queue[0]; endif;
    undefine lanes[l].queue[1];
    lanes[l].count := lanes[l].count - 1;
    lanes[l].words := 0;
    lanes[l].error_sent := false;
  end;
end;

-- Arbiter moves a packed buffer to the write output register
ruleset l: lane_t; b: 0..BUFFERS-1 do
  rule "write arbiter issues buffer"
    !write_out.valid & buffers[l][b].valid
    & (!buffers[l][b].final | entries[buffers[l][b].page].released)
  ==>
  var p: page_t;
  begin
    p := buffers[l][b].page;
    assert entries[p].valid "write for a page not in flight";
    assert entries[p].kind != command_error "write for a command-error page";
    write_out.valid := true;
    write_out.page := p;
    write_out.frame := entries[p].frame;
    undefine buffers[l][b];
    buffers[l][b].valid := false;
  end;
end;

rule "controller accepts write"
  write_out.valid & accept_count < MESSAGES
==>
begin
  assert frame_place[write_out.frame] = in_page
         & frame_owner[write_out.frame] = write_out.page
    "write reaches a frame that its page no longer holds";
  accept_queue[accept_count] := write_out.page;
  accept_count := accept_count + 1;
  undefine write_out;
  write_out.valid := false;
end;

-- Tracker takes its messages
rule "tracker counts accepted write"
  accept_count > 0
==>
var p: page_t;
begin
  p := accept_queue[0];
  assert entries[p].valid & entries[p].kind != command_error
    "accepted write for a page not in flight";
  assert entries[p].accepted < PAGE_WRITES "more writes than a page holds";
  assert entries[p].remap = remap_none "write accepted after the remap";
  entries[p].accepted := entries[p].accepted + 1;
  for i: 0..MESSAGES-1 do
    if i + 1 < accept_count then accept_queue[i] := accept_queue[i + 1]; endif;
  endfor;
  undefine accept_queue[accept_count - 1];
  accept_count := accept_count - 1;
end;

rule "tracker takes chunk done"
  done_count > 0
==>
var p: page_t;
begin
  p := done_queue[0].page;
  assert entries[p].valid & entries[p].kind != command_error
    "chunk done for a page not in flight";
  assert entries[p].chunks_done < entries[p].chunks_sent "chunk done twice";
  entries[p].chunks_done := entries[p].chunks_done + 1;
  if done_queue[0].failed then entries[p].decode_failed := true; endif;
  for i: 0..MESSAGES-1 do
    if i + 1 < done_count then done_queue[i] := done_queue[i + 1]; endif;
  endfor;
  undefine done_queue[done_count - 1];
  done_count := done_count - 1;
end;

ruleset p: page_t do
  rule "tracker takes read error"
    read_error_queue[p]
  ==>
  begin
    assert entries[p].valid & entries[p].chunks_done < LANES
      "read error for a page not in flight";
    entries[p].read_failed := true;
    read_error_queue[p] := false;
  end;

  -- a failed page's held write is let go at once
  rule "tracker releases failed page"
    entries[p].valid & failed(p) & !entries[p].released
  ==>
  begin
    entries[p].released := true;
  end;
end;


-- Remap stage at the oldest page without a remap
rule "remap stage passes failed page"
  to_remap > 0
  & (entries[remap_pointer].kind = command_error | failed(remap_pointer))
==>
begin
  entries[remap_pointer].passed := true;
  remap_pointer := page_after(remap_pointer);
  to_remap := to_remap - 1;
end;

rule "remap stage releases clean page"
  to_remap > 0 & clean(remap_pointer)
  & !entries[remap_pointer].released
  & !remap_port.valid & !remap_acknowledge
==>
begin
  entries[remap_pointer].released := true;
end;

rule "remap stage publishes remap"
  to_remap > 0 & clean(remap_pointer)
  & entries[remap_pointer].released
  & entries[remap_pointer].accepted = PAGE_WRITES
  & entries[remap_pointer].remap = remap_none
==>
begin
  assert !remap_port.valid & !remap_acknowledge "remap port still busy";
  remap_port.valid := true;
  remap_port.seq := entries[remap_pointer].seq;
  remap_port.frame := entries[remap_pointer].frame;
  entries[remap_pointer].remap := remap_sent;
end;

rule "translation block takes remap"
  remap_port.valid
==>
begin
  assert expected_kind[remap_port.seq] = ok "remap of a failed page";
  assert !remapped[remap_port.seq] "remap sent twice";
  assert frame_place[remap_port.frame] = in_page "remap of a frame that no page holds";
  -- every earlier clean command has its remap already
  for s: seq_t do
    if s < remap_port.seq then
      assert expected_kind[s] != ok | remapped[s] "remaps out of command order";
    endif;
  endfor;
  remapped[remap_port.seq] := true;
  frame_place[remap_port.frame] := mapped;
  undefine frame_owner[remap_port.frame];
  undefine remap_port;
  remap_port.valid := false;
  remap_acknowledge := true;
end;

rule "tracker sees remap taken"
  remap_acknowledge
==>
begin
  assert to_remap > 0 & entries[remap_pointer].remap = remap_sent
    "remap acknowledge not expected";
  entries[remap_pointer].remap := remap_taken;
  entries[remap_pointer].passed := true;
  remap_pointer := page_after(remap_pointer);
  to_remap := to_remap - 1;
  remap_acknowledge := false;
end;

-- Retirement in command order
rule "tracker retires command-error page"
  entries[head].valid & entries[head].passed & entries[head].kind = command_error
  & !completion_port.valid
==>
begin
  completion_port.valid := true;
  completion_port.seq := entries[head].seq;
  completion_port.kind := command_error;
  retire(head);
end;

rule "tracker retires failed page"
  entries[head].valid & entries[head].passed & entries[head].kind != command_error
  & failed(head) & entries[head].chunks_done = LANES
  & !write_pending(head) & !completion_port.valid
==>
begin
  completion_port.valid := true;
  completion_port.seq := entries[head].seq;
  if entries[head].read_failed then
    completion_port.kind := read_error;
  else
    completion_port.kind := decode_error;
  endif;
  assert frames_at(in_cache) < CACHE "no room to return a frame";
  frame_place[entries[head].frame] := in_cache;
  undefine frame_owner[entries[head].frame];
  held := held - 1;
  retire(head);
end;

rule "tracker retires clean page"
  entries[head].valid & entries[head].passed & entries[head].remap = remap_taken
  & !completion_port.valid & !reclaim_valid
==>
begin
  completion_port.valid := true;
  completion_port.seq := entries[head].seq;
  completion_port.kind := ok;
  assert expected_kind[entries[head].seq] = ok "reclaim of a failed page";
  reclaim_valid := true;
  held := held - 1;
  retire(head);
end;

rule "manager takes completion"
  completion_port.valid
==>
begin
  assert completion_port.seq = 0 "completions out of command order";
  assert completion_port.kind = expected_kind[0] "wrong completion status";
  assert completion_port.kind != ok | remapped[0] "completion before its remap";
  cover "read-error completion" completion_port.kind = read_error;
  cover "decode-error completion" completion_port.kind = decode_error;
  cover "command-error completion" completion_port.kind = command_error;
  renumber();
  undefine completion_port;
  completion_port.valid := false;
  completion_acknowledge := completion_acknowledge + 1;
end;

rule "tracker sees completion taken"
  completion_acknowledge > 0
==>
begin
  assert in_flight > pages_in_table() "completion taken for no page in flight";
  in_flight := in_flight - 1;
  completion_acknowledge := completion_acknowledge - 1;
end;

rule "registers pop reclaim queue"
  reclaim_valid
==>
begin
  reclaim_valid := false;
end;

-- Properties over the whole state
invariant "every held frame belongs to a page in flight"
  forall f: frame_t do
    frame_place[f] = in_page ->
      (entries[frame_owner[f]].valid & entries[frame_owner[f]].frame = f)
  endforall;

-- A frame may be in two entries only once the older page's writes are done
invariant "no frame written by two pages"
  forall p: page_t do forall q: page_t do
    (p != q & entries[p].valid & entries[q].valid
     & entries[p].kind != command_error & entries[q].kind != command_error
     & entries[p].frame = entries[q].frame)
    -> (entries[p].remap != remap_none | entries[q].remap != remap_none)
  endforall endforall;

invariant "frames held match the pages in flight"
  held = pages_holding_frames();

invariant "pages in flight until their completions are taken"
  in_flight = pages_in_table() + (completion_port.valid ? 1 : 0) + completion_acknowledge;

invariant "free-frame cache within its size"
  frames_at(in_cache) + frames_at(pushing) + held <= CACHE;

-- Cases that the checks above must see
cover "command waits for a completion to be taken"
  command.valid & in_flight = PAGES & pages_in_table() < PAGES;

cover "final write held for release"
  exists l: lane_t do exists b: 0..BUFFERS-1 do
    buffers[l][b].valid & buffers[l][b].final & !entries[buffers[l][b].page].released
  endexists endexists;

cover "mapped frame back in the cache while its page is in flight"
  exists p: page_t do
    entries[p].valid & entries[p].remap = remap_taken & frame_place[entries[p].frame] = in_cache
  endexists;
