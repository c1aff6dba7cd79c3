-- Cut down to finish in under five minutes: three requests in all, the second
-- fault kind on page 0 alone, one core reset, and park and release pulses that
-- reach the wave scheduler at once. Lane words, entry numbers, the pipeline
-- timing and the uncorrectable-lane reports are left out.

-- SIZES

const
  WAVE_COUNT    : 2;
  PAGE_COUNT    : 2;
  KIND_COUNT    : 2;
  SLOT_COUNT    : 2;
  RING_SIZE     : 2;
  ENTRY_LIMIT   : 2;   -- per wave list
  REQUEST_LIMIT : 2;   -- per wave, over the whole run
  TOTAL_LIMIT   : 3;   -- all waves, over the whole run
  FIFO_SIZE     : 2;   -- coalescer requests in flight
  HELD_LIMIT    : 2;   -- reports kept by the handler
  RESET_LIMIT   : 1;

type
  wave_t        : 0..WAVE_COUNT-1;
  page_t        : 0..PAGE_COUNT-1;
  kind_t        : 1..KIND_COUNT;
  slot_t        : 0..SLOT_COUNT-1;
  position_t    : 0..ENTRY_LIMIT-1;
  length_t      : 0..ENTRY_LIMIT;
  issued_t      : 0..REQUEST_LIMIT;
  fifo_index_t  : 0..FIFO_SIZE-1;
  fifo_count_t  : 0..FIFO_SIZE;
  held_index_t  : 0..HELD_LIMIT-1;
  held_count_t  : 0..HELD_LIMIT;
  ring_index_t  : 0..RING_SIZE-1;
  ring_count_t  : 0..RING_SIZE;
  reset_count_t : 0..RESET_LIMIT;
  page_set_t    : 1..3;   -- bit p set: request touches page p
  slot_set_t    : 1..3;   -- bit s set: slot s resolved

  page_flags_t : array[page_t] of boolean;
  slot_flags_t : array[slot_t] of boolean;

  request_t : record
    wave    : wave_t;
    kind    : kind_t;
    faulted : page_flags_t;
  end;

  entry_t : record
    kind       : kind_t;
    faulted    : page_flags_t;
    unreported : page_flags_t;
    recorded   : array[page_t] of slot_t;   -- check only
  end;

  table_entry_t : record
    valid : boolean;
    page  : page_t;
    kind  : kind_t;
  end;

  report_t : record
    page : page_t;
    kind : kind_t;
    wave : wave_t;
    slot : slot_t;
  end;

  held_t : record
    report : report_t;
    stale  : boolean;   -- read before the last core reset, check only
  end;

  command_kind_t : enum { NO_COMMAND, RELEASE_SLOT, RELEASE_WAVE, RING_ADVANCE };

  command_t : record
    kind  : command_kind_t;
    slot  : slot_t;
    wave  : wave_t;
    mask  : slot_flags_t;
    held  : held_index_t;
    stale : boolean;   -- check only
  end;

  phase_t : enum { CORE_UP, CORE_IN_RESET, RESET_SEEN };

var
  -- BLOCK
  parked       : array[wave_t] of boolean;
  queued       : array[wave_t] of boolean;
  log          : array[wave_t] of array[position_t] of entry_t;
  log_length   : array[wave_t] of length_t;
  table        : array[slot_t] of table_entry_t;
  mask         : array[wave_t] of slot_flags_t;
  rereport_due : slot_flags_t;
  ring         : array[ring_index_t] of report_t;   -- entry 0 at the read pointer
  ring_count   : ring_count_t;

  -- COALESCER AND WAVE SCHEDULER
  fifo         : array[fifo_index_t] of request_t;
  fifo_count   : fifo_count_t;
  issued       : array[wave_t] of issued_t;
  held_wave    : array[wave_t] of boolean;

  -- FABRIC SIDE AND HANDLER
  phase        : phase_t;
  resets       : reset_count_t;
  reset_seen   : boolean;   -- CORE_RESET_SEEN
  pending      : command_t;
  held         : array[held_index_t] of held_t;
  held_count   : held_count_t;
  read_at_head : boolean;   -- report at the read pointer already read
  head_stale   : boolean;   -- that read was before the last core reset, check only
  resync       : boolean;

  -- PAGE TABLE
  mapped       : array[page_t] of array[kind_t] of boolean;

-- HELPERS

function mask_empty(w : wave_t) : boolean;
begin
  return forall s : slot_t do !mask[w][s] endforall;
end;

function holder_count(s : slot_t) : 0..WAVE_COUNT;
var n : 0..WAVE_COUNT;
begin
  n := 0;
  for w : wave_t do
    if mask[w][s] then n := n + 1; endif;
  endfor;
  return n;
end;

function in_set(set : slot_set_t; s : slot_t) : boolean;
begin
  return ((set >> s) & 1) = 1;
end;

procedure clear_pending();
begin
  undefine pending;
  pending.kind := NO_COMMAND;
end;

procedure push_report(p : page_t; k : kind_t; w : wave_t; s : slot_t);
begin
  assert ring_count < RING_SIZE "ring report written into a full ring";
  ring[ring_count].page := p;
  ring[ring_count].kind := k;
  ring[ring_count].wave := w;
  ring[ring_count].slot := s;
  ring_count := ring_count + 1;
end;

procedure drop_held(i : held_index_t);
begin
  for j : held_index_t do
    if j >= i & j < HELD_LIMIT - 1 then held[j] := held[j + 1]; endif;
  endfor;
  undefine held[HELD_LIMIT - 1];
  held_count := held_count - 1;
end;

procedure free_unheld_slot(s : slot_t);
begin
  if table[s].valid & holder_count(s) = 0 then
    undefine table[s];
    table[s].valid := false;
  endif;
end;

-- A released slot must not cover a fault that the handler has not mapped.
procedure check_cleared(w : wave_t; s : slot_t);
begin
  for i : position_t do
    if i < log_length[w] then
      for p : page_t do
        if log[w][i].faulted[p] & !log[w][i].unreported[p] then
          if log[w][i].recorded[p] = s then
            assert mapped[p][log[w][i].kind] "release frees an unresolved fault";
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure clear_core();
begin
  for w : wave_t do
    parked[w] := false;
    queued[w] := false;
    undefine log[w];
    log_length[w] := 0;
    for s : slot_t do mask[w][s] := false; endfor;
    held_wave[w] := false;
  endfor;
  for s : slot_t do
    undefine table[s];
    table[s].valid := false;
    rereport_due[s] := false;
  endfor;
  undefine ring;
  ring_count := 0;
  undefine fifo;
  fifo_count := 0;
end;

-- The handler learns of a core reset only from an ERROR answer.
procedure handler_error();
begin
  cover "access answered with ERROR" true;
  undefine held;
  held_count := 0;
  read_at_head := false;
  head_stale := false;
  resync := true;
  clear_pending();
end;

-- Pulses leave in decision order at a fixed latency, and the requests that a
-- wave issues within that latency are the ones already in the coalescer.
procedure south_pulse(release : boolean; w : wave_t);
begin
  if release then
    assert held_wave[w] "release pulse for a wave the scheduler does not hold";
  else
    assert !held_wave[w] "park pulse for a wave the scheduler already holds";
  endif;
  held_wave[w] := !release;
end;

-- START

startstate "reset"
begin
  clear_core();
  for w : wave_t do issued[w] := 0; endfor;
  phase := CORE_UP;
  resets := 0;
  reset_seen := false;
  clear_pending();
  undefine held;
  held_count := 0;
  read_at_head := false;
  head_stale := false;
  resync := false;
  for p : page_t do
    for k : kind_t do mapped[p][k] := false; endfor;
  endfor;
end;

-- WAVES ISSUE REQUESTS

-- The second kind is used on page 0 alone, which is enough to meet the first.
ruleset w : wave_t; k : kind_t; pages : page_set_t do
  rule "issue"
    (k = 1 | pages = 1) & phase = CORE_UP & !held_wave[w] & issued[w] < REQUEST_LIMIT & fifo_count < FIFO_SIZE &
    issued[0] + issued[1] < TOTAL_LIMIT
  ==>
  begin
    fifo[fifo_count].wave := w;
    fifo[fifo_count].kind := k;
    for p : page_t do
      fifo[fifo_count].faulted[p] := ((pages >> p) & 1) = 1 & !mapped[p][k];
    endfor;
    fifo_count := fifo_count + 1;
    issued[w] := issued[w] + 1;
  end;
endruleset;

-- CAPTURE DECISION

rule "capture"
  phase = CORE_UP & fifo_count > 0
==>
var r : request_t;
    faulted : boolean;
begin
  r := fifo[0];
  for i : fifo_index_t do
    if i < FIFO_SIZE - 1 then fifo[i] := fifo[i + 1]; endif;
  endfor;
  undefine fifo[FIFO_SIZE - 1];
  fifo_count := fifo_count - 1;

  faulted := exists p : page_t do r.faulted[p] endexists;
  if faulted | parked[r.wave] then
    assert log_length[r.wave] < ENTRY_LIMIT "wave list overflow";
    log[r.wave][log_length[r.wave]].kind := r.kind;
    log[r.wave][log_length[r.wave]].faulted := r.faulted;
    log[r.wave][log_length[r.wave]].unreported := r.faulted;
    log_length[r.wave] := log_length[r.wave] + 1;
    cover "follower logged" parked[r.wave] & !faulted;
    if faulted & !parked[r.wave] then
      parked[r.wave] := true;
      south_pulse(false, r.wave);
    endif;
  else
    assert log_length[r.wave] = 0 "request overtakes logged requests of its wave";
  endif;
end;

-- REPORT ENGINE

ruleset w : wave_t; i : position_t; p : page_t do
  rule "look up"
    phase = CORE_UP & i < log_length[w] & log[w][i].unreported[p] &
    ((exists s : slot_t do table[s].valid & table[s].page = p & table[s].kind = log[w][i].kind endexists) |
     ((exists s : slot_t do !table[s].valid endexists) & ring_count < RING_SIZE))
  ==>
  var found : boolean;
      hit : slot_t;
  begin
    found := false;
    for s : slot_t do
      if !found & table[s].valid & table[s].page = p & table[s].kind = log[w][i].kind then
        found := true;
        hit := s;
      endif;
    endfor;
    if !found then
      cover "same page with another kind" exists s : slot_t do table[s].valid & table[s].page = p endexists;
      for s : slot_t do
        if !found & !table[s].valid then
          found := true;
          hit := s;
        endif;
      endfor;
      table[hit].valid := true;
      table[hit].page := p;
      table[hit].kind := log[w][i].kind;
      push_report(p, log[w][i].kind, w, hit);
    endif;
    mask[w][hit] := true;
    log[w][i].unreported[p] := false;
    log[w][i].recorded[p] := hit;
  end;
endruleset;

ruleset s : slot_t do
  rule "re-report"
    phase = CORE_UP & rereport_due[s] & ring_count < RING_SIZE
  ==>
  var found : boolean;
  begin
    rereport_due[s] := false;
    found := false;
    for w : wave_t do
      if !found & mask[w][s] then
        found := true;
        cover "re-report written" true;
        push_report(table[s].page, table[s].kind, w, s);
      endif;
    endfor;
  end;
endruleset;

-- REPLAY SEQUENCER

ruleset w : wave_t do
  rule "replay head"
    phase = CORE_UP & queued[w] & log_length[w] > 0
  ==>
  begin
    if mask_empty(w) & !(exists p : page_t do log[w][0].unreported[p] endexists) then
      for p : page_t do
        if log[w][0].faulted[p] then
          assert mapped[p][log[w][0].kind] "replay of an unresolved fault";
        endif;
      endfor;
      for i : position_t do
        if i < ENTRY_LIMIT - 1 then log[w][i] := log[w][i + 1]; endif;
      endfor;
      undefine log[w][ENTRY_LIMIT - 1];
      log_length[w] := log_length[w] - 1;
    else
      cover "wave stops at its barrier" true;
      queued[w] := false;
    endif;
  end;

  rule "unpark"
    phase = CORE_UP & parked[w] & queued[w] & log_length[w] = 0
  ==>
  begin
    parked[w] := false;
    queued[w] := false;
    south_pulse(true, w);
  end;
endruleset;

-- HANDLER

-- Reading a report and mapping its page are one step of the handler.
rule "handler reads ring"
  phase = CORE_UP & ring_count > 0 & !read_at_head & !resync & held_count < HELD_LIMIT
==>
begin
  held[held_count].report := ring[0];
  held[held_count].stale := false;
  held_count := held_count + 1;
  mapped[ring[0].page][ring[0].kind] := true;
  read_at_head := true;
end;

ruleset i : held_index_t do
  rule "handler releases slot"
    i < held_count & pending.kind = NO_COMMAND & !resync
  ==>
  begin
    if reset_seen then
      handler_error();
    else
      pending.kind := RELEASE_SLOT;
      pending.slot := held[i].report.slot;
      pending.held := i;
      pending.stale := held[i].stale;
    endif;
  end;
endruleset;

-- The mask holds only slots of held reports that name the wave.
ruleset w : wave_t; m : slot_set_t do
  rule "handler releases wave"
    pending.kind = NO_COMMAND & !resync &
    (forall s : slot_t do
       in_set(m, s) ->
       exists i : held_index_t do
         i < held_count & held[i].report.wave = w & held[i].report.slot = s
       endexists
     endforall)
  ==>
  begin
    if reset_seen then
      handler_error();
    else
      pending.kind := RELEASE_WAVE;
      pending.wave := w;
      for s : slot_t do pending.mask[s] := in_set(m, s); endfor;
      pending.stale := exists i : held_index_t do
                         i < held_count & held[i].stale & held[i].report.wave = w &
                         in_set(m, held[i].report.slot)
                       endexists;
    endif;
  end;
endruleset;

-- RING_POINTERS is refused while CORE_RESET_SEEN is set, like the releases.
rule "handler advances read pointer"
  read_at_head & pending.kind = NO_COMMAND & !resync
==>
begin
  if reset_seen then
    handler_error();
  else
    pending.kind := RING_ADVANCE;
    pending.stale := head_stale;
  endif;
end;

-- Any access to core-side state that meets the fabric's copy of the reset.
rule "handler access meets reset"
  phase = RESET_SEEN & !resync
==>
begin
  handler_error();
end;

rule "handler clears reset seen"
  resync & phase = CORE_UP
==>
begin
  reset_seen := false;
  resync := false;
end;

-- CORE SIDE TAKES A COMMAND

rule "core takes command"
  phase = CORE_UP & pending.kind != NO_COMMAND
==>
var was_held : array[wave_t] of boolean;
begin
  assert !pending.stale "command from before the core reset accepted";
  for w : wave_t do was_held[w] := !mask_empty(w); endfor;

  switch pending.kind
  case RELEASE_SLOT:
    for w : wave_t do
      if mask[w][pending.slot] then check_cleared(w, pending.slot); endif;
      mask[w][pending.slot] := false;
    endfor;
    free_unheld_slot(pending.slot);
    drop_held(pending.held);

  case RELEASE_WAVE:
    for s : slot_t do
      if pending.mask[s] then
        if mask[pending.wave][s] then check_cleared(pending.wave, s); endif;
        mask[pending.wave][s] := false;
        if holder_count(s) > 0 then
          rereport_due[s] := true;
        endif;
        free_unheld_slot(s);
      endif;
    endfor;
    for i : held_index_t do
      if HELD_LIMIT - 1 - i < held_count then
        if held[HELD_LIMIT - 1 - i].report.wave = pending.wave &
           pending.mask[held[HELD_LIMIT - 1 - i].report.slot] then
          drop_held(HELD_LIMIT - 1 - i);
        endif;
      endif;
    endfor;

  case RING_ADVANCE:
    assert ring_count > 0 "read pointer passes the write pointer";
    for i : ring_index_t do
      if i < RING_SIZE - 1 then ring[i] := ring[i + 1]; endif;
    endfor;
    undefine ring[RING_SIZE - 1];
    ring_count := ring_count - 1;
    read_at_head := false;
    head_stale := false;
  endswitch;

  for w : wave_t do
    if was_held[w] & mask_empty(w) then queued[w] := true; endif;
  endfor;
  clear_pending();
end;

-- CORE RESET ALONE

rule "core reset asserts"
  phase = CORE_UP & resets < RESET_LIMIT
==>
begin
  clear_core();
  phase := CORE_IN_RESET;
  resets := resets + 1;
  for i : held_index_t do
    if i < held_count then held[i].stale := true; endif;
  endfor;
  if pending.kind != NO_COMMAND then pending.stale := true; endif;
  head_stale := read_at_head;
end;

rule "fabric sees core reset"
  phase = CORE_IN_RESET
==>
begin
  phase := RESET_SEEN;
  reset_seen := true;
  if pending.kind != NO_COMMAND then handler_error(); endif;
end;

rule "core reset ends"
  phase = RESET_SEEN
==>
begin
  phase := CORE_UP;
end;

-- END OF RUN

rule "idle"
  phase = CORE_UP & pending.kind = NO_COMMAND & fifo_count = 0 &
  issued[0] + issued[1] = TOTAL_LIMIT &
  (forall w : wave_t do !parked[w] endforall)
==>
begin
end;

-- PROPERTIES

invariant "unparked wave has an empty list"
  forall w : wave_t do !parked[w] -> log_length[w] = 0 endforall;

invariant "parked wave with an empty list is queued"
  forall w : wave_t do parked[w] & log_length[w] = 0 -> queued[w] endforall;

invariant "every held slot is valid"
  forall s : slot_t do holder_count(s) > 0 -> table[s].valid endforall;

-- A slot that some wave waits on is named by an unread report, by a report
-- that the handler holds, or by a re-report still to be written.
invariant "every waiting wave has a live report"
  forall w : wave_t do forall s : slot_t do
    mask[w][s] ->
      rereport_due[s] |
      (exists i : held_index_t do
         i < held_count & !held[i].stale & held[i].report.slot = s
       endexists) |
      (exists n : ring_index_t do
         n < ring_count & !(n = 0 & read_at_head & !head_stale) & ring[n].slot = s
       endexists)
  endforall endforall;

function live_reports(s : slot_t) : 0..RING_SIZE + HELD_LIMIT + 1;
var n : 0..RING_SIZE + HELD_LIMIT + 1;
begin
  n := 0;
  if rereport_due[s] then n := n + 1; endif;
  for i : held_index_t do
    if i < held_count & !held[i].stale & held[i].report.slot = s then n := n + 1; endif;
  endfor;
  for i : ring_index_t do
    if i < ring_count & !(i = 0 & read_at_head & !head_stale) & ring[i].slot = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- This bounds the ring space that slot reports can take.
invariant "at most one live report per slot"
  forall s : slot_t do live_reports(s) <= 1 endforall;

cover "re-report waits for ring room"
  exists s : slot_t do rereport_due[s] & ring_count = RING_SIZE endexists;

invariant "held report matches its slot"
  forall i : held_index_t do
    i < held_count & !held[i].stale ->
      table[held[i].report.slot].valid &
      table[held[i].report.slot].page = held[i].report.page &
      table[held[i].report.slot].kind = held[i].report.kind
  endforall;
