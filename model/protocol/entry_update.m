-- Brotula-VMA tracker entry-state update, one rule firing per clk_core cycle

const
  ENTRIES: 3;
  ROWS: (ENTRIES + 1) / 2;
  TAG_DEPTH: 1;

type
  entry_t: 0..ENTRIES-1;
  parity_t: 0..1;
  row_t: 0..ROWS-1;

  entry_state_t: enum {FREE, RD_WAIT, RD_TAGREAD, RD_LATE, RD_EXPIRED, WR_HELD, WR_SENT};

  -- one media event a cycle reaches the update: E2 read return check, write completion
  -- or data-accepted mark
  media_event_t: enum {EV_NONE, EV_RETURN, EV_CPL, EV_MARK};
  host_event_t: enum {HOST_NONE, HOST_READ, HOST_WRITE, HOST_BOTH};

  scan_r: record
    valid: boolean;
    entry: entry_t;
    overdue: boolean;
    stale: boolean;
    epoch: boolean;
  end;

  free_r: record
    valid: boolean;
    entry: entry_t;
  end;

  link_t: enum {LINK_UP, LINK_RESET, REPLAY_WRITES, REPLAY_READS};

  -- what the media controller holds for an id, as seen by the checker
  media_cmd_t: enum {MEDIA_NONE, MEDIA_READ, MEDIA_WRITE, MEDIA_WRITE_DATA};

var
  -- entry-state flops and pre-registered free indices
  state: array[entry_t] of entry_state_t;
  free_index: array[parity_t] of free_r;
  read_parity: parity_t;

  -- watchdog: a TS read, then the compare register, then the update
  scan_pointer: array[parity_t] of row_t;
  scan_read: array[parity_t] of scan_r;
  scan_compare: array[parity_t] of scan_r;

  -- poison path: tag-read queue and the TRK tag read in flight
  tag_queue: array[0..TAG_DEPTH-1] of entry_t;
  tag_count: 0..TAG_DEPTH;
  tag_read: free_r;

  -- media-link reset and replay
  link: link_t;
  reset_pin: boolean;
  walk: 0..ENTRIES;

  -- checker state: media commands outstanding, deadline passed, answers given, allocation epoch
  media: array[entry_t] of media_cmd_t;
  overdue: array[entry_t] of boolean;
  answered: array[entry_t] of boolean;
  epoch: array[entry_t] of boolean;

function parity(e: entry_t): parity_t;
begin
  return e % 2;
end;

-- with an odd entry count the odd macro has one row fewer
function rows(p: parity_t): 1..ROWS;
begin
  return (ENTRIES - p + 1) / 2;
end;

function entry_at(p: parity_t; r: row_t): entry_t;
begin
  return r * 2 + p;
end;

function is_read(s: entry_state_t): boolean;
begin
  return s = RD_WAIT | s = RD_TAGREAD | s = RD_LATE | s = RD_EXPIRED;
end;

procedure clear_scan(var s: scan_r);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.overdue;
  undefine s.stale;
  undefine s.epoch;
end;

startstate
begin
  for e: entry_t do
    state[e] := FREE;
    media[e] := MEDIA_NONE;
    overdue[e] := false;
    answered[e] := false;
    epoch[e] := false;
  endfor;
  for p: parity_t do
    free_index[p].valid := true;
    free_index[p].entry := entry_at(p, 0);
    scan_pointer[p] := 0;
    clear_scan(scan_read[p]);
    clear_scan(scan_compare[p]);
  endfor;
  read_parity := 0;
  undefine tag_queue;
  tag_count := 0;
  tag_read.valid := false;
  undefine tag_read.entry;
  link := LINK_UP;
  reset_pin := false;
  walk := 0;
end;

-- environment between clock edges

ruleset e: entry_t do
  rule "deadline passes"
    state[e] = RD_WAIT & !overdue[e]
  ==>
  begin
    overdue[e] := true;
  end;
endruleset;

rule "media-link reset asserted"
  !reset_pin
==>
begin
  reset_pin := true;
end;

rule "media-link reset released"
  reset_pin & link = LINK_RESET
==>
begin
  reset_pin := false;
end;

-- one clk_core cycle

ruleset media_event: media_event_t; media_entry: entry_t; host_event: host_event_t do
  rule "clock"
    (media_event = EV_NONE -> media_entry = 0) &
    (media_event = EV_RETURN -> link != LINK_RESET & media[media_entry] = MEDIA_READ) &
    (media_event = EV_MARK -> link != LINK_RESET & media[media_entry] = MEDIA_WRITE) &
    (media_event = EV_CPL -> link != LINK_RESET & media[media_entry] = MEDIA_WRITE_DATA) &
    (host_event != HOST_NONE -> link = LINK_UP & !reset_pin)
  ==>
  var
    next: array[entry_t] of entry_state_t;
    want_read, want_write: boolean;
    read_alloc, write_alloc: free_r;
    read_side, write_side: parity_t;
    ts_written: array[parity_t] of boolean;
    trk_busy: array[parity_t] of boolean;
    expiry: array[entry_t] of boolean;
    tag_mark: array[entry_t] of boolean;
    returned: array[entry_t] of boolean;
    pushes: array[parity_t] of free_r;
    room: 0..TAG_DEPTH;
    j: 0..TAG_DEPTH;
    e: entry_t;
    found: boolean;
  begin
    for i: entry_t do
      next[i] := state[i];
      expiry[i] := false;
      tag_mark[i] := false;
      returned[i] := false;
    endfor;
    for p: parity_t do
      ts_written[p] := false;
      trk_busy[p] := false;
    endfor;
    for p: parity_t do
      pushes[p].valid := false;
      undefine pushes[p].entry;
    endfor;

    -- allocation from the pre-registered free indices
    want_read := host_event = HOST_READ | host_event = HOST_BOTH;
    want_write := host_event = HOST_WRITE | host_event = HOST_BOTH;
    read_alloc.valid := false;
    undefine read_alloc.entry;
    write_alloc.valid := false;
    undefine write_alloc.entry;

    write_side := 1 - read_parity;
    if !free_index[write_side].valid then write_side := read_parity; endif;
    if want_write & free_index[write_side].valid then
      write_alloc := free_index[write_side];
    endif;

    -- a read that would share the write's register waits a cycle
    read_side := read_parity;
    if !free_index[read_side].valid then read_side := 1 - read_parity; endif;
    if want_read & free_index[read_side].valid & !(write_alloc.valid & write_side = read_side) then
      read_alloc := free_index[read_side];
    endif;

    if read_alloc.valid then
      e := read_alloc.entry;
      assert state[e] = FREE "read allocated to an entry in use";
      next[e] := RD_WAIT;
      ts_written[parity(e)] := true;
      read_parity := 1 - read_parity;
    endif;
    if write_alloc.valid then
      e := write_alloc.entry;
      assert state[e] = FREE "write allocated to an entry in use";
      next[e] := WR_HELD;
    endif;
    if read_alloc.valid & write_alloc.valid then
      assert read_alloc.entry != write_alloc.entry "one entry allocated twice in a cycle";
    endif;

    -- media event
    switch media_event
    case EV_RETURN:
      returned[media_entry] := true;
      media[media_entry] := MEDIA_NONE;
    case EV_MARK:
      assert state[media_entry] = WR_HELD "data-accepted mark for an entry that holds no write";
      next[media_entry] := WR_SENT;
      media[media_entry] := MEDIA_WRITE_DATA;
    case EV_CPL:
      assert state[media_entry] = WR_SENT "completion for an entry that is not waiting for one";
      next[media_entry] := FREE;
      media[media_entry] := MEDIA_NONE;
    endswitch;

    -- TRK tag read returns
    if tag_read.valid then
      tag_mark[tag_read.entry] := true;
    endif;

    -- the DRS tag read of an answered read takes its TRK macro this cycle
    if media_event = EV_RETURN & state[media_entry] = RD_WAIT then
      trk_busy[parity(media_entry)] := true;
    endif;

    -- tag-read queue: the head reads TRK unless a DRS tag read holds that macro
    tag_read.valid := false;
    undefine tag_read.entry;
    if tag_count > 0 then
      if !trk_busy[parity(tag_queue[0])] then
        tag_read.valid := true;
        tag_read.entry := tag_queue[0];
        j := 0;
        while j + 1 < tag_count do
          tag_queue[j] := tag_queue[j + 1];
          j := j + 1;
        endwhile;
        tag_count := tag_count - 1;
        undefine tag_queue[tag_count];
      endif;
    endif;

    -- watchdog compare results, one per TS macro. A result is dropped if its entry was
    -- allocated since the TS read, and left for the next sweep if the tag-read queue is full.
    room := TAG_DEPTH - tag_count;
    for p: parity_t do
      if scan_compare[p].valid then
        e := scan_compare[p].entry;
        if scan_compare[p].overdue & !scan_compare[p].stale & state[e] = RD_WAIT & room > 0 then
          assert scan_compare[p].epoch = epoch[e] "expiry from an earlier read's timestamp";
          if media_event = EV_RETURN & media_entry = e then
            -- the answer wins: no poison
            cover "answer and expiry in one cycle" true;
          else
            expiry[e] := true;
            pushes[p].valid := true;
            pushes[p].entry := e;
            room := room - 1;
          endif;
        endif;
      endif;
    endfor;

    -- entry-state update
    for i: entry_t do
      if returned[i] then
        cover "answer and tag-read mark in one cycle" tag_mark[i];
        switch state[i]
        case RD_WAIT:
          assert !answered[i] "second answer for one read";
          answered[i] := true;
          next[i] := FREE;
        case RD_TAGREAD:
          if tag_mark[i] then
            assert !answered[i] "second answer for one read";
            answered[i] := true;
            next[i] := FREE;
          else
            next[i] := RD_LATE;
          endif;
        case RD_EXPIRED:
          next[i] := FREE;
        else
          error "read return that the entry does not expect";
        endswitch;
      elsif expiry[i] then
        next[i] := RD_TAGREAD;
      elsif tag_mark[i] then
        assert !answered[i] "second answer for one read";
        answered[i] := true;
        switch state[i]
        case RD_TAGREAD:
          next[i] := RD_EXPIRED;
        case RD_LATE:
          next[i] := FREE;
        else
          error "tag-read mark for an entry that is not expired";
        endswitch;
      endif;
    endfor;

    -- replay: every accepted write is freed in one cycle before any write is reissued,
    -- then the reads are walked by index
    if link = REPLAY_WRITES then
      for i: entry_t do
        if state[i] = WR_SENT then next[i] := FREE; endif;
        if state[i] = WR_HELD then media[i] := MEDIA_WRITE; endif;
      endfor;
      link := REPLAY_READS;
      walk := 0;
    elsif link = REPLAY_READS & walk < ENTRIES then
      switch state[walk]
      case RD_WAIT:
        media[walk] := MEDIA_READ;
        walk := walk + 1;
      case RD_EXPIRED:
        cover "replay frees an expired read" true;
        next[walk] := FREE;
        walk := walk + 1;
      case RD_TAGREAD, RD_LATE:
      else
        walk := walk + 1;
      endswitch;
    elsif link = REPLAY_READS then
      link := LINK_UP;
      walk := 0;
    endif;

    -- reset entry and exit, in the cycle after the synchronized reset changes
    if reset_pin & link != LINK_RESET then
      cover "link reset during replay" link = REPLAY_WRITES | link = REPLAY_READS;
      link := LINK_RESET;
      walk := 0;
      for i: entry_t do media[i] := MEDIA_NONE; endfor;
    elsif !reset_pin & link = LINK_RESET & tag_count = 0 & !tag_read.valid &
          !pushes[0].valid & !pushes[1].valid then
      link := REPLAY_WRITES;
      walk := 0;
    endif;

    for p: parity_t do
      if pushes[p].valid then
        assert tag_count < TAG_DEPTH "tag-read queue overflow";
        tag_queue[tag_count] := pushes[p].entry;
        tag_count := tag_count + 1;
      endif;
    endfor;

    -- watchdog: compare the TS read, then scan a row wherever no timestamp is written
    for p: parity_t do
      scan_compare[p] := scan_read[p];
      clear_scan(scan_read[p]);
      if !ts_written[p] then
        e := entry_at(p, scan_pointer[p]);
        scan_read[p].valid := true;
        scan_read[p].entry := e;
        scan_read[p].overdue := overdue[e];
        scan_read[p].stale := false;
        scan_read[p].epoch := epoch[e];
        scan_pointer[p] := (scan_pointer[p] + 1) % rows(p);
      endif;
    endfor;

    -- new reads: fresh timestamp, and scans in flight for that entry are dropped
    if read_alloc.valid then
      e := read_alloc.entry;
      epoch[e] := !epoch[e];
      overdue[e] := false;
      answered[e] := false;
      media[e] := MEDIA_READ;
      for p: parity_t do
        if scan_compare[p].valid & scan_compare[p].entry = e then scan_compare[p].stale := true; endif;
      endfor;
    endif;
    if write_alloc.valid then
      media[write_alloc.entry] := MEDIA_WRITE;
    endif;

    -- entries leaving a read are checked for their one answer
    for i: entry_t do
      if is_read(state[i]) & next[i] = FREE then
        assert answered[i] "read freed without an answer";
      endif;
      if next[i] = FREE & state[i] != FREE then
        answered[i] := false;
      endif;
    endfor;

    -- pre-registered free index per parity, without the entries allocated in this cycle
    for p: parity_t do
      found := false;
      free_index[p].valid := false;
      undefine free_index[p].entry;
      for r: row_t do
        if r < rows(p) then
          e := entry_at(p, r);
          if !found & state[e] = FREE &
             !(read_alloc.valid & read_alloc.entry = e) & !(write_alloc.valid & write_alloc.entry = e) then
            found := true;
            free_index[p].valid := true;
            free_index[p].entry := e;
          endif;
        endif;
      endfor;
    endfor;

    state := next;
  end;
endruleset;

-- properties

invariant "free index points at a free entry"
  forall p: parity_t do
    free_index[p].valid -> state[free_index[p].entry] = FREE
  endforall;

invariant "a waiting read has not been answered"
  forall e: entry_t do
    (state[e] = RD_WAIT | state[e] = RD_TAGREAD | state[e] = RD_LATE) -> !answered[e]
  endforall;

invariant "an unanswered or expired read is still owed a media answer"
  forall e: entry_t do
    ((state[e] = RD_WAIT | state[e] = RD_TAGREAD | state[e] = RD_EXPIRED) & link = LINK_UP) -> media[e] = MEDIA_READ
  endforall;

invariant "a free entry has nothing at the media"
  forall e: entry_t do
    state[e] = FREE -> media[e] = MEDIA_NONE
  endforall;

liveness "replay finishes"
  link = LINK_UP;

liveness "every entry is freed"
  !reset_pin & link = LINK_UP & forall e: entry_t do state[e] = FREE endforall;
