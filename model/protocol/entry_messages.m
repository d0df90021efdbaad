-- Brotula-VMA entry protocol, message level

const
  ENTRIES: 2;
  HOSTS: 2;
  CREDITS: 2;
  WB_LINES: 2;
  IQ_DEPTH: 2;
  MQ_DEPTH: 4;
  KEPT_MAX: 2;

type
  entry_t: 0..ENTRIES-1;
  host_t: 0..HOSTS-1;
  line_t: 0..WB_LINES-1;
  value_t: enum {D0, D1, DP};
  value_set_t: array[value_t] of boolean;

  entry_state_t: enum {FREE, RD_WAIT, RD_TAGREAD, RD_LATE, RD_EXPIRED, WR_HELD, WR_SENT};
  entry_r: record
    state: entry_state_t;
    host: host_t;
    gen: boolean;
  end;

  -- write buffer line: waiting for its command, command captured, data on media_wr,
  -- data accepted with the mark still on its way to the tracker
  line_state_t: enum {L_WAIT, L_CAPTURED, L_OFFERED, L_ACCEPTED};
  line_r: record
    state: line_state_t;
    entry: entry_t;
    data: value_t;
  end;

  issue_r: record
    id: entry_t;
    write: boolean;
  end;

  media_cmd_r: record
    id: entry_t;
    write: boolean;
    has_data: boolean;
    data: value_t;
    kept: boolean;
  end;

  answer_r: record
    valid: boolean;
    data: value_t;
  end;

  host_r: record
    reading: boolean;
    gen: boolean;
    exact: value_t;
    allowed: value_set_t;
    replayed: boolean;
  end;

  link_t: enum {LINK_UP, LINK_RESET, LINK_REPLAY};

var
  -- host
  host: array[host_t] of host_r;
  visible: value_t;

  -- tracker
  entry: array[entry_t] of entry_r;
  tag_queue: array[entry_t] of entry_t;
  tag_count: 0..ENTRIES;
  issue: array[0..IQ_DEPTH-1] of issue_r;
  issue_count: 0..IQ_DEPTH;
  credits: 0..CREDITS;
  link: link_t;
  walk: 0..ENTRIES;

  -- write buffer ring
  wb: array[line_t] of line_r;
  wb_head: line_t;
  wb_count: 0..WB_LINES;

  -- media controller and its answer channels
  media_queue: array[0..MQ_DEPTH-1] of media_cmd_r;
  media_count: 0..MQ_DEPTH;
  memory: value_t;
  read_answer: array[entry_t] of answer_r;
  write_cpl: array[entry_t] of boolean;

-- helpers

function wb_line(k: 0..WB_LINES-1): line_t;
begin
  return (wb_head + k) % WB_LINES;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function mark_pending(): boolean;
begin
  return exists k: 0..WB_LINES-1 do k < wb_count & wb[wb_line(k)].state = L_ACCEPTED endexists;
end;

function kept_count(): 0..MQ_DEPTH;
var n: 0..MQ_DEPTH;
begin
  n := 0;
  for i: 0..MQ_DEPTH-1 do
    if i < media_count then
      if media_queue[i].kept | (media_queue[i].write & media_queue[i].has_data) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function unkept_count(): 0..MQ_DEPTH;
var n: 0..MQ_DEPTH;
begin
  n := 0;
  for i: 0..MQ_DEPTH-1 do
    if i < media_count then
      if !media_queue[i].kept then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].host;
  undefine entry[e].gen;
end;

procedure push_issue(e: entry_t; w: boolean);
begin
  assert issue_count < IQ_DEPTH "issue queue overflow";
  issue[issue_count].id := e;
  issue[issue_count].write := w;
  issue_count := issue_count + 1;
end;

procedure push_tag(e: entry_t);
begin
  assert tag_count < ENTRIES "tag-read queue overflow";
  tag_queue[tag_count] := e;
  tag_count := tag_count + 1;
end;

-- DRS to the host, from the media or from the watchdog
procedure answer_read(e: entry_t; d: value_t; poison: boolean);
var h: host_t;
begin
  h := entry[e].host;
  assert host[h].reading & host[h].gen = entry[e].gen "DRS for a tag that is not waiting";
  if !poison then
    cover "poisoned write read back" d = DP;
    cover "replayed read returns a later write" host[h].replayed & d != host[h].exact;
    if host[h].replayed then
      assert host[h].allowed[d] "replayed read returned data older than its last NDR";
    else
      assert d = host[h].exact "read returned data other than its last NDR";
    endif;
  endif;
  host[h].reading := false;
  host[h].gen := !host[h].gen;
  undefine host[h].exact;
  undefine host[h].allowed;
  undefine host[h].replayed;
end;

procedure media_pop();
begin
  for i: 0..MQ_DEPTH-2 do
    if i + 1 < media_count then media_queue[i] := media_queue[i + 1]; endif;
  endfor;
  media_count := media_count - 1;
  undefine media_queue[media_count];
end;

startstate
begin
  for h: host_t do
    host[h].reading := false;
    host[h].gen := false;
    undefine host[h].exact;
    undefine host[h].allowed;
    undefine host[h].replayed;
  endfor;
  visible := D0;
  memory := D0;
  for e: entry_t do
    free_entry(e);
    read_answer[e].valid := false;
    undefine read_answer[e].data;
    write_cpl[e] := false;
  endfor;
  undefine tag_queue;
  tag_count := 0;
  undefine issue;
  issue_count := 0;
  credits := CREDITS;
  link := LINK_UP;
  walk := 0;
  undefine wb;
  wb_head := 0;
  wb_count := 0;
  undefine media_queue;
  media_count := 0;
end;

-- host requests

ruleset h: host_t; e: entry_t do
  rule "host read"
    link = LINK_UP & !host[h].reading & entry[e].state = FREE
  ==>
  begin
    entry[e].state := RD_WAIT;
    entry[e].host := h;
    entry[e].gen := host[h].gen;
    host[h].reading := true;
    host[h].exact := visible;
    for v: value_t do host[h].allowed[v] := (v = visible); endfor;
    host[h].replayed := false;
    push_issue(e, false);
  end;
endruleset;

ruleset e: entry_t; d: value_t do
  rule "host write line and NDR"
    link = LINK_UP & entry[e].state = FREE & wb_count < WB_LINES
  ==>
  var l: line_t;
  begin
    l := wb_line(wb_count);
    wb[l].state := L_WAIT;
    wb[l].entry := e;
    wb[l].data := d;
    wb_count := wb_count + 1;
    entry[e].state := WR_HELD;
    push_issue(e, true);
    visible := d;
    for h: host_t do
      if host[h].reading then host[h].allowed[d] := true; endif;
    endfor;
  end;
endruleset;

-- issue to the media

rule "issue command"
  link != LINK_RESET & issue_count > 0 & credits > 0
==>
var e: entry_t; w: boolean;
begin
  e := issue[0].id;
  w := issue[0].write;
  for i: 0..IQ_DEPTH-2 do
    if i + 1 < issue_count then issue[i] := issue[i + 1]; endif;
  endfor;
  issue_count := issue_count - 1;
  undefine issue[issue_count];
  credits := credits - 1;

  assert media_count < MQ_DEPTH "media queue overflow";
  media_queue[media_count].id := e;
  media_queue[media_count].write := w;
  media_queue[media_count].has_data := false;
  undefine media_queue[media_count].data;
  media_queue[media_count].kept := false;
  media_count := media_count + 1;

  if w then
    assert entry[e].state = WR_HELD "write command for an entry that holds no write";
    for k: 0..WB_LINES-1 do
      if k < wb_count & wb[wb_line(k)].entry = e & wb[wb_line(k)].state = L_WAIT then
        wb[wb_line(k)].state := L_CAPTURED;
      endif;
    endfor;
  endif;
end;

-- write data after the command, in ring order

rule "offer write data"
  link != LINK_RESET &
  exists k: 0..WB_LINES-1 do k < wb_count & wb[wb_line(k)].state = L_CAPTURED &
    forall j: 0..WB_LINES-1 do j < k -> wb[wb_line(j)].state = L_OFFERED | wb[wb_line(j)].state = L_ACCEPTED endforall
  endexists
==>
begin
  for k: 0..WB_LINES-1 do
    if k < wb_count & wb[wb_line(k)].state = L_CAPTURED &
       forall j: 0..WB_LINES-1 do j < k -> wb[wb_line(j)].state = L_OFFERED | wb[wb_line(j)].state = L_ACCEPTED endforall then
      wb[wb_line(k)].state := L_OFFERED;
    endif;
  endfor;
end;

rule "media accepts write data"
  exists k: 0..WB_LINES-1 do k < wb_count & wb[wb_line(k)].state = L_OFFERED endexists
==>
var k: 0..WB_LINES; found: boolean; l: line_t;
begin
  k := 0;
  while wb[wb_line(k)].state != L_OFFERED do k := k + 1; endwhile;
  l := wb_line(k);
  found := false;
  for i: 0..MQ_DEPTH-1 do
    if !found & i < media_count then
      if media_queue[i].write & !media_queue[i].kept & !media_queue[i].has_data & media_queue[i].id = wb[l].entry then
        media_queue[i].has_data := true;
        media_queue[i].data := wb[l].data;
        found := true;
      endif;
    endif;
  endfor;
  assert found "write data before its command";
  wb[l].state := L_ACCEPTED;
end;

rule "data-accepted mark"
  wb_count > 0 & wb[wb_head].state = L_ACCEPTED
==>
var e: entry_t;
begin
  e := wb[wb_head].entry;
  assert entry[e].state = WR_HELD "data-accepted mark for an entry that holds no write";
  entry[e].state := WR_SENT;
  undefine wb[wb_head];
  wb_head := (wb_head + 1) % WB_LINES;
  wb_count := wb_count - 1;
end;

-- media controller: one line, so commands execute in queue order

rule "media executes"
  media_count > 0 & (!media_queue[0].write | media_queue[0].has_data)
==>
var e: entry_t;
begin
  e := media_queue[0].id;
  if media_queue[0].write then
    cover "kept write executes after a link reset" media_queue[0].kept;
    memory := media_queue[0].data;
    if !media_queue[0].kept then
      assert !write_cpl[e] "second completion for one id";
      write_cpl[e] := true;
    endif;
  else
    assert !read_answer[e].valid "second read answer for one id";
    read_answer[e].valid := true;
    read_answer[e].data := memory;
  endif;
  if !media_queue[0].kept then credits := credits + 1; endif;
  media_pop();
end;

-- answers seen by the tracker

ruleset e: entry_t do
  rule "read answer"
    read_answer[e].valid
  ==>
  begin
    switch entry[e].state
    case RD_WAIT:
      answer_read(e, read_answer[e].data, false);
      free_entry(e);
    case RD_TAGREAD:
      cover "answer between expiry and poison tag read" true;
      entry[e].state := RD_LATE;
    case RD_EXPIRED:
      cover "late answer frees an expired read" true;
      free_entry(e);
    else
      error "read answer that the entry does not expect";
    endswitch;
    read_answer[e].valid := false;
    undefine read_answer[e].data;
  end;

  -- the mark reaches the tracker well before any completion of the same write can
  rule "write completion"
    write_cpl[e] & !mark_pending()
  ==>
  begin
    assert entry[e].state = WR_SENT "write completion that the entry does not expect";
    free_entry(e);
    write_cpl[e] := false;
  end;

  rule "watchdog expiry"
    entry[e].state = RD_WAIT
  ==>
  begin
    entry[e].state := RD_TAGREAD;
    push_tag(e);
  end;
endruleset;

rule "poison tag read"
  tag_count > 0
==>
var e: entry_t;
begin
  e := tag_queue[0];
  if tag_count > 1 then tag_queue[0] := tag_queue[1]; endif;
  tag_count := tag_count - 1;
  undefine tag_queue[tag_count];
  switch entry[e].state
  case RD_TAGREAD:
    answer_read(e, DP, true);
    entry[e].state := RD_EXPIRED;
  case RD_LATE:
    answer_read(e, DP, true);
    free_entry(e);
  else
    error "poison tag read for an entry that is not expired";
  endswitch;
end;

-- media-link reset

rule "media-link reset"
  link != LINK_RESET & kept_count() <= KEPT_MAX
==>
var n: 0..MQ_DEPTH;
begin
  cover "link reset during replay" link = LINK_REPLAY;
  cover "link reset with a data-accepted mark in flight" mark_pending();
  link := LINK_RESET;
  walk := 0;
  undefine issue;
  issue_count := 0;

  -- the media keeps accepted writes and answers none of them
  n := 0;
  for i: 0..MQ_DEPTH-1 do
    if i < media_count then
      if media_queue[i].kept | (media_queue[i].write & media_queue[i].has_data) then
        media_queue[n] := media_queue[i];
        media_queue[n].kept := true;
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..MQ_DEPTH-1 do
    if i >= n then undefine media_queue[i]; endif;
  endfor;
  media_count := n;

  for e: entry_t do
    read_answer[e].valid := false;
    undefine read_answer[e].data;
    write_cpl[e] := false;
  endfor;

  for k: 0..WB_LINES-1 do
    if k < wb_count & (wb[wb_line(k)].state = L_CAPTURED | wb[wb_line(k)].state = L_OFFERED) then
      wb[wb_line(k)].state := L_WAIT;
    endif;
  endfor;

  for h: host_t do
    if host[h].reading then host[h].replayed := true; endif;
  endfor;
end;

rule "media-link reset ends, replay writes"
  link = LINK_RESET & tag_count = 0 & !mark_pending()
==>
begin
  credits := CREDITS;
  for e: entry_t do
    if entry[e].state = WR_SENT then free_entry(e); endif;
  endfor;
  for k: 0..WB_LINES-1 do
    if k < wb_count then push_issue(wb[wb_line(k)].entry, true); endif;
  endfor;
  link := LINK_REPLAY;
  walk := 0;
end;

rule "replay walk"
  link = LINK_REPLAY & walk < ENTRIES &
  entry[walk].state != RD_TAGREAD & entry[walk].state != RD_LATE
==>
begin
  switch entry[walk].state
  case RD_WAIT:
    push_issue(walk, false);
  case RD_EXPIRED:
    cover "replay frees an expired read" true;
    free_entry(walk);
  endswitch;
  walk := walk + 1;
end;

rule "replay done"
  link = LINK_REPLAY & walk = ENTRIES
==>
begin
  link := LINK_UP;
  walk := 0;
end;

-- properties

invariant "credits are conserved"
  link = LINK_RESET | credits + unkept_count() = CREDITS;

invariant "write buffer lines belong to held writes"
  forall k: 0..WB_LINES-1 do
    k < wb_count -> entry[wb[wb_line(k)].entry].state = WR_HELD
  endforall;

invariant "every held write has its line"
  forall e: entry_t do
    entry[e].state = WR_HELD ->
      exists k: 0..WB_LINES-1 do k < wb_count & wb[wb_line(k)].entry = e endexists
  endforall;

invariant "each waiting read belongs to its host tag"
  forall e: entry_t do
    (entry[e].state = RD_WAIT | entry[e].state = RD_TAGREAD | entry[e].state = RD_LATE) ->
      (host[entry[e].host].reading & host[entry[e].host].gen = entry[e].gen)
  endforall;

invariant "a host tag is held by one entry"
  forall h: host_t do
    host[h].reading ->
      exists e: entry_t do
        (entry[e].state = RD_WAIT | entry[e].state = RD_TAGREAD | entry[e].state = RD_LATE) &
        entry[e].host = h & entry[e].gen = host[h].gen
      endexists
  endforall;

invariant "media memory holds the last NDR once idle"
  (media_count = 0 & wb_count = 0 & issue_count = 0 &
   forall e: entry_t do entry[e].state = FREE endforall)
  -> memory = visible;

liveness "every host read is answered"
  forall h: host_t do !host[h].reading endforall;

liveness "the tracker drains"
  link = LINK_UP & free_entries() = ENTRIES & media_count = 0;
