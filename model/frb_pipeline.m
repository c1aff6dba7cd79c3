-- Cut down to finish in under five minutes: three requests in all, two lanes and
-- seven shapes per request, and a handler that releases the slot of the one
-- report it holds, by slot or by wave. Core reset, lane correction and its
-- reports, partial lane masks and the 16-lane schedule are left out.

-- SIZES

const
  WAVE_COUNT    : 2;
  PAGE_COUNT    : 2;
  KIND_COUNT    : 2;
  LANE_COUNT    : 2;
  ENTRY_COUNT   : 4;
  SLOT_COUNT    : 2;
  RING_SIZE     : 2;
  HOLD_COUNT    : 2;
  REQUEST_LIMIT : 3;   -- all waves, over the whole run
  SHAPE_COUNT   : 7;
  DRAIN_LIMIT   : 64;   -- cycles

type
  wave_t       : 0..WAVE_COUNT-1;
  page_t       : 0..PAGE_COUNT-1;
  kind_t       : 1..KIND_COUNT;
  lane_t       : 0..LANE_COUNT-1;
  entry_t      : 0..ENTRY_COUNT-1;
  entry_count_t: 0..ENTRY_COUNT;
  slot_t       : 0..SLOT_COUNT-1;
  ring_index_t : 0..RING_SIZE-1;
  ring_count_t : 0..RING_SIZE;
  hold_index_t : 0..HOLD_COUNT-1;
  sequence_t   : 0..REQUEST_LIMIT-1;
  issued_t     : 0..REQUEST_LIMIT;
  shape_t      : 0..SHAPE_COUNT-1;
  present_t    : 0..WAVE_COUNT*SHAPE_COUNT;   -- 0: empty west slot, else wave and shape

  lane_flags_t : array[lane_t] of boolean;

  request_t : record
    valid   : boolean;
    wave    : wave_t;
    sequence: sequence_t;
    faulted : lane_flags_t;
  end;

  tag_t : record
    wave     : wave_t;
    sequence : sequence_t;
  end;

  command_kind_t : enum { NO_ACCESS, LOG_WRITE, REPLAY_READ, REPORT_READ };

  command_t : record
    kind      : command_kind_t;
    entry     : entry_t;
    link_from : entry_t;   -- old tail, undefined when the list was empty
    request   : request_t;
    hold      : hold_index_t;
  end;

  pass_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  hold_state_t : enum { HOLD_EMPTY, HOLD_READING, HOLD_FULL };

  hold_t : record
    state    : hold_state_t;
    expected : tag_t;   -- check only
    tag      : tag_t;
    left     : lane_flags_t;
  end;

  engine_state_t : enum { ENGINE_IDLE, ENGINE_READING, ENGINE_LOOKUP, ENGINE_PARTIAL };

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

  handler_state_t : enum { HANDLER_IDLE, HANDLER_HOLDING, HANDLER_WAITING, HANDLER_RELEASED };

  handler_command_t : enum { NO_COMMAND, RELEASE_SLOT, RELEASE_WAVE, RING_ADVANCE };

  state_t : record
    -- WEST PIPELINE AND SLOT REQUEST
    stage2        : request_t;   -- at the capture decision next cycle
    stage1        : request_t;
    slot_request  : array[0..1] of boolean;   -- 0: last cycle, 1: the cycle before

    -- CAPTURE AND LISTS
    parked        : array[wave_t] of boolean;
    free          : array[entry_t] of boolean;
    list_valid    : array[wave_t] of boolean;
    head          : array[wave_t] of entry_t;
    tail          : array[wave_t] of entry_t;
    link          : array[entry_t] of entry_t;
    memory        : array[entry_t] of request_t;   -- header and lane SRAMs
    report_map    : array[entry_t] of boolean;
    stage4        : command_t;
    east4         : pass_t;
    east5         : pass_t;

    -- REPORT ENGINE AND DE-DUPLICATION
    engine_state  : engine_state_t;
    engine_entry  : entry_t;
    engine_fresh  : boolean;
    engine_tag    : tag_t;
    engine_left   : lane_flags_t;   -- unreported lanes
    engine_todo   : lane_flags_t;   -- lanes whose page is still to be looked up
    table         : array[slot_t] of table_entry_t;
    mask          : array[wave_t] of array[slot_t] of boolean;
    rereport_due  : array[slot_t] of boolean;
    queued        : array[wave_t] of boolean;
    ring          : array[ring_index_t] of report_t;
    ring_count    : ring_count_t;

    -- REPLAY SEQUENCER AND HOLD BUFFERS
    sequencer_busy: boolean;
    sequencer_wave: wave_t;
    next_known    : boolean;
    next_entry    : entry_t;
    hold          : array[hold_index_t] of hold_t;   -- oldest first

    -- HANDLER
    handler_state : handler_state_t;
    handler_report: report_t;
    pending       : handler_command_t;

    -- WAVES, PAGE TABLE AND CHECKS
    issued        : array[wave_t] of issued_t;
    program       : array[wave_t] of array[sequence_t] of shape_t;
    mapped        : array[page_t] of array[kind_t] of boolean;
    logged        : array[entry_t] of tag_t;
    east_done     : array[wave_t] of issued_t;
    east_sent     : array[wave_t] of lane_flags_t;
  end;

var
  st : state_t;

-- SHAPES
-- 0, 1: one line on page 0 or 1.  2, 3: two lines on page 0 or 1.
-- 4, 5: lane 0 on page 0 or 1, lane 1 on the other page.  6: one line on page 0, kind 2.

function shape_kind(shape : shape_t) : kind_t;
begin
  if shape = 6 then return 2; endif;
  return 1;
end;

function lane_page(shape : shape_t; lane : lane_t) : page_t;
begin
  switch shape
  case 0, 2, 6: return 0;
  case 1, 3:    return 1;
  case 4:       return lane;
  else          return 1 - lane;
  endswitch;
end;

function same_line(shape : shape_t; a : lane_t; b : lane_t) : boolean;
begin
  return a = b | shape = 0 | shape = 1 | shape = 6;
end;

function tag_shape(var st : state_t; tag : tag_t) : shape_t;
begin
  return st.program[tag.wave][tag.sequence];
end;

-- HELPERS

function mask_empty(var st : state_t; w : wave_t) : boolean;
begin
  return forall s : slot_t do !st.mask[w][s] endforall;
end;

function free_count(var st : state_t) : entry_count_t;
var n : entry_count_t;
begin
  n := 0;
  for e : entry_t do
    if st.free[e] then n := n + 1; endif;
  endfor;
  return n;
end;

function wave_in_hold(var st : state_t; w : wave_t) : boolean;
begin
  return exists h : hold_index_t do st.hold[h].state != HOLD_EMPTY & st.hold[h].expected.wave = w endexists;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pass(var p : pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure push_report(var st : state_t; p : page_t; k : kind_t; w : wave_t; s : slot_t);
begin
  assert st.ring_count < RING_SIZE "ring report written into a full ring";
  st.ring[st.ring_count].page := p;
  st.ring[st.ring_count].kind := k;
  st.ring[st.ring_count].wave := w;
  st.ring[st.ring_count].slot := s;
  st.ring_count := st.ring_count + 1;
end;

-- A request leaves east: every wave in program order, lines of a request by
-- lowest lane, and only pages that are mapped for its kind.
procedure east_transfer(var st : state_t; tag : tag_t; lanes : lane_flags_t; replay : boolean);
var shape : shape_t;
    leader : lane_t;
    found : boolean;
begin
  shape := tag_shape(st, tag);
  assert tag.sequence = st.east_done[tag.wave] "request leaves east out of program order";
  found := false;
  for l : lane_t do
    if !found & !st.east_sent[tag.wave][l] then
      found := true;
      leader := l;
    endif;
  endfor;
  assert found "request leaves east twice";
  for l : lane_t do
    if !st.east_sent[tag.wave][l] then
      assert !replay | lanes[l] = same_line(shape, leader, l) "transfer is not the leader's line";
    else
      assert !lanes[l] "lane leaves east twice";
    endif;
    if lanes[l] & replay then
      assert st.mapped[lane_page(shape, l)][shape_kind(shape)] "replay of an unresolved fault";
    endif;
    st.east_sent[tag.wave][l] := st.east_sent[tag.wave][l] | lanes[l];
  endfor;
  if forall l : lane_t do st.east_sent[tag.wave][l] endforall then
    for l : lane_t do st.east_sent[tag.wave][l] := false; endfor;
    undefine st.program[tag.wave][tag.sequence];
    st.east_done[tag.wave] := st.east_done[tag.wave] + 1;
  endif;
end;

-- START

startstate "reset"
begin
  clear_request(st.stage2);
  clear_request(st.stage1);
  st.slot_request[0] := false;
  st.slot_request[1] := false;
  for w : wave_t do
    st.parked[w] := false;
    st.list_valid[w] := false;
    undefine st.head[w];
    undefine st.tail[w];
    for s : slot_t do st.mask[w][s] := false; endfor;
    st.queued[w] := false;
    st.issued[w] := 0;
    undefine st.program[w];
    st.east_done[w] := 0;
    for l : lane_t do st.east_sent[w][l] := false; endfor;
  endfor;
  for e : entry_t do
    st.free[e] := true;
    undefine st.link[e];
    clear_request(st.memory[e]);
    st.report_map[e] := false;
    undefine st.logged[e];
  endfor;
  undefine st.stage4;
  st.stage4.kind := NO_ACCESS;
  clear_pass(st.east4);
  clear_pass(st.east5);
  st.engine_state := ENGINE_IDLE;
  undefine st.engine_entry;
  undefine st.engine_fresh;
  undefine st.engine_tag;
  undefine st.engine_left;
  undefine st.engine_todo;
  for s : slot_t do
    undefine st.table[s];
    st.table[s].valid := false;
    st.rereport_due[s] := false;
  endfor;
  undefine st.ring;
  st.ring_count := 0;
  st.sequencer_busy := false;
  undefine st.sequencer_wave;
  st.next_known := false;
  undefine st.next_entry;
  for h : hold_index_t do
    undefine st.hold[h];
    st.hold[h].state := HOLD_EMPTY;
  endfor;
  st.handler_state := HANDLER_IDLE;
  undefine st.handler_report;
  st.pending := NO_COMMAND;
  for p : page_t do
    for k : kind_t do st.mapped[p][k] := false; endfor;
  endfor;
end;

-- HANDLER

procedure handler_read(var st : state_t);
begin
  st.handler_report := st.ring[0];
  st.mapped[st.ring[0].page][st.ring[0].kind] := true;
  st.handler_state := HANDLER_HOLDING;
end;

procedure handler_release(var st : state_t; by_wave : boolean);
begin
  st.pending := by_wave ? RELEASE_WAVE : RELEASE_SLOT;
  st.handler_state := HANDLER_WAITING;
end;

procedure handler_advance(var st : state_t);
begin
  st.pending := RING_ADVANCE;
  st.handler_state := HANDLER_WAITING;
end;

-- ONE CORE CYCLE
-- present: 0 for an empty west slot, else wave and shape of a new request.
-- take: the register write of the handler reaches the core in this cycle.

procedure cycle(var st : state_t; present : present_t; take : boolean);
  var record_wave   : array[wave_t] of array[slot_t] of boolean;
      clear_slot    : array[wave_t] of array[slot_t] of boolean;
      joins         : array[wave_t] of boolean;
      leaves        : array[wave_t] of boolean;
      start_mask    : array[wave_t] of array[slot_t] of boolean;
      start_map     : array[entry_t] of boolean;
      start_queued  : array[wave_t] of boolean;
      start_valid   : array[slot_t] of boolean;
      start_listed  : array[wave_t] of boolean;
      start_engine  : engine_state_t;
      start_head    : array[wave_t] of entry_t;
      report_written: boolean;
      hit           : boolean;
      chosen        : slot_t;
      leader        : lane_t;
      page          : page_t;
      kind          : kind_t;
      group         : lane_flags_t;
      lanes         : lane_flags_t;
      fetched       : boolean;
      fetch_value   : entry_t;
      bypass        : boolean;
      bypass_value  : entry_t;
      new_command   : command_t;
      request       : request_t;
      faulted       : boolean;
      captured_wave : array[wave_t] of boolean;
      e             : entry_t;
      found         : boolean;
      cursor        : entry_t;
      w             : wave_t;
      holders       : boolean;
      arrivals      : 0..3;
      demand        : boolean;
  begin
    for v : wave_t do
      for s : slot_t do
        start_mask[v][s] := st.mask[v][s];
        record_wave[v][s] := false;
        clear_slot[v][s] := false;
      endfor;
      joins[v] := false;
      leaves[v] := false;
      start_queued[v] := st.queued[v];
      start_listed[v] := st.list_valid[v];
      if st.list_valid[v] then start_head[v] := st.head[v]; else undefine start_head[v]; endif;
      captured_wave[v] := false;
    endfor;
    for x : entry_t do start_map[x] := st.report_map[x]; endfor;
    for s : slot_t do start_valid[s] := st.table[s].valid; endfor;
    report_written := false;
    start_engine := st.engine_state;

    -- LOOK-UP OF ONE PAGE
    if st.engine_state = ENGINE_LOOKUP then
      found := false;
      for l : lane_t do
        if !found & st.engine_todo[l] then
          found := true;
          leader := l;
        endif;
      endfor;
      assert found "look-up with no page left";
      page := lane_page(tag_shape(st, st.engine_tag), leader);
      kind := shape_kind(tag_shape(st, st.engine_tag));
      for l : lane_t do
        group[l] := st.engine_todo[l] & lane_page(tag_shape(st, st.engine_tag), l) = page;
        st.engine_todo[l] := st.engine_todo[l] & !group[l];
      endfor;

      hit := false;
      for s : slot_t do
        if !hit & start_valid[s] & st.table[s].page = page & st.table[s].kind = kind then
          hit := true;
          chosen := s;
        endif;
      endfor;
      cover "wave shares a reported page" hit & exists v : wave_t do v != st.engine_tag.wave & st.mask[v][chosen] endexists;
      cover "same page with another kind" !hit & exists s : slot_t do start_valid[s] & st.table[s].page = page endexists;
      if !hit & st.ring_count < RING_SIZE then
        for s : slot_t do
          if !hit & !start_valid[s] then
            hit := true;
            chosen := s;
            st.table[s].valid := true;
            st.table[s].page := page;
            st.table[s].kind := kind;
            push_report(st, page, kind, st.engine_tag.wave, s);
            report_written := true;
          endif;
        endfor;
      endif;
      cover "lanes stay unreported" !hit;
      if hit then
        record_wave[st.engine_tag.wave][chosen] := true;
        st.mask[st.engine_tag.wave][chosen] := true;
        for l : lane_t do st.engine_left[l] := st.engine_left[l] & !group[l]; endfor;
      endif;

      if forall l : lane_t do !st.engine_todo[l] endforall then
        if forall l : lane_t do !st.engine_left[l] endforall then
          st.report_map[st.engine_entry] := false;
          st.engine_state := ENGINE_IDLE;
          undefine st.engine_entry;
          undefine st.engine_fresh;
          undefine st.engine_tag;
          undefine st.engine_left;
          undefine st.engine_todo;
        else
          st.engine_state := ENGINE_PARTIAL;
          undefine st.engine_tag;
          undefine st.engine_todo;
          undefine st.engine_fresh;
        endif;
      endif;
    endif;

    -- RE-REPORT
    if !report_written & st.ring_count < RING_SIZE then
      found := false;
      for s : slot_t do
        if !found & st.rereport_due[s] then
          found := true;
          st.rereport_due[s] := false;
          for v : wave_t do
            if st.mask[v][s] & !(exists u : wave_t do u < v & st.mask[u][s] endexists) then
              cover "re-report written" true;
              push_report(st, st.table[s].page, st.table[s].kind, v, s);
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- HANDLER REGISTER WRITE
    -- A release acts on the masks as they stand after this cycle's look-up,
    -- so it covers a wave recorded in the same cycle.
    if take then
      switch st.pending
      case RELEASE_SLOT:
        for v : wave_t do clear_slot[v][st.handler_report.slot] := true; endfor;
      case RELEASE_WAVE:
        clear_slot[st.handler_report.wave][st.handler_report.slot] := true;
      case RING_ADVANCE:
        for i : ring_index_t do
          if i < RING_SIZE - 1 then st.ring[i] := st.ring[i + 1]; endif;
        endfor;
        undefine st.ring[RING_SIZE - 1];
        st.ring_count := st.ring_count - 1;
      endswitch;
      if st.pending = RING_ADVANCE then
        st.handler_state := HANDLER_IDLE;
        undefine st.handler_report;
      else
        st.handler_state := HANDLER_RELEASED;
      endif;
      for s : slot_t do
        if exists v : wave_t do clear_slot[v][s] endexists then
          for v : wave_t do
            cover "release covers a record of the same cycle" clear_slot[v][s] & record_wave[v][s];
            if clear_slot[v][s] & st.mask[v][s] then
              assert st.mapped[st.table[s].page][st.table[s].kind] "release frees an unresolved fault";
              st.mask[v][s] := false;
              if mask_empty(st, v) then joins[v] := true; endif;
            endif;
          endfor;
          holders := exists v : wave_t do st.mask[v][s] endexists;
          if !holders then
            undefine st.table[s];
            st.table[s].valid := false;
            st.rereport_due[s] := false;
          elsif st.pending = RELEASE_WAVE then
            st.rereport_due[s] := true;
          endif;
        endif;
      endfor;
      st.pending := NO_COMMAND;
    endif;

    -- STAGE 4 SRAM ACCESS
    switch st.stage4.kind
    case LOG_WRITE:
      st.memory[st.stage4.entry] := st.stage4.request;
      if !isundefined(st.stage4.link_from) then
        st.link[st.stage4.link_from] := st.stage4.entry;
      endif;
    case REPLAY_READ:
      assert st.memory[st.stage4.entry].valid "replay read of an unwritten entry";
      assert st.memory[st.stage4.entry].wave = st.hold[st.stage4.hold].expected.wave &
             st.memory[st.stage4.entry].sequence = st.hold[st.stage4.hold].expected.sequence
             "replay read returns another request";
      st.hold[st.stage4.hold].state := HOLD_FULL;
      st.hold[st.stage4.hold].tag.wave := st.memory[st.stage4.entry].wave;
      st.hold[st.stage4.hold].tag.sequence := st.memory[st.stage4.entry].sequence;
      for l : lane_t do st.hold[st.stage4.hold].left[l] := true; endfor;
      clear_request(st.memory[st.stage4.entry]);
      undefine st.link[st.stage4.entry];
    case REPORT_READ:
      assert st.memory[st.stage4.entry].valid & st.report_map[st.stage4.entry] "report read of an unmarked entry";
      assert st.memory[st.stage4.entry].wave = st.logged[st.stage4.entry].wave &
             st.memory[st.stage4.entry].sequence = st.logged[st.stage4.entry].sequence
             "report read returns another request";
      st.engine_state := ENGINE_LOOKUP;
      st.engine_tag.wave := st.memory[st.stage4.entry].wave;
      st.engine_tag.sequence := st.memory[st.stage4.entry].sequence;
      if st.engine_fresh then
        st.engine_left := st.memory[st.stage4.entry].faulted;
      endif;
      st.engine_todo := st.engine_left;
    else
    endswitch;

    -- STAGE 5 MERGE
    if st.east5.valid then
      for l : lane_t do lanes[l] := true; endfor;
      east_transfer(st, st.east5.tag, lanes, false);
    elsif st.hold[0].state = HOLD_FULL & !(st.stage4.kind = REPLAY_READ & st.stage4.hold = 0) then
      found := false;
      for l : lane_t do
        if !found & st.hold[0].left[l] then
          found := true;
          leader := l;
        endif;
      endfor;
      for l : lane_t do
        lanes[l] := st.hold[0].left[l] & same_line(tag_shape(st, st.hold[0].tag), leader, l);
        st.hold[0].left[l] := st.hold[0].left[l] & !lanes[l];
      endfor;
      east_transfer(st, st.hold[0].tag, lanes, true);
      if forall l : lane_t do !st.hold[0].left[l] endforall then
        for h : hold_index_t do
          if h < HOLD_COUNT - 1 then st.hold[h] := st.hold[h + 1]; endif;
        endfor;
        undefine st.hold[HOLD_COUNT - 1];
        st.hold[HOLD_COUNT - 1].state := HOLD_EMPTY;
      endif;
    endif;

    -- Only appends write the link SRAM, so the sequencer reads a link in any other cycle.
    fetched := false;
    if st.sequencer_busy & st.list_valid[st.sequencer_wave] & !st.next_known &
       st.head[st.sequencer_wave] != st.tail[st.sequencer_wave] &
       !(st.stage4.kind = LOG_WRITE & !isundefined(st.stage4.link_from)) then
      fetched := true;
      fetch_value := st.link[st.head[st.sequencer_wave]];
    endif;

    -- STAGE 3 DECISION
    undefine new_command;
    new_command.kind := NO_ACCESS;
    bypass := false;
    request := st.stage2;
    if request.valid then
      w := request.wave;
      faulted := exists l : lane_t do request.faulted[l] endexists;
      if faulted | st.parked[w] then
        found := false;
        for x : entry_t do
          if !found & st.free[x] then
            found := true;
            e := x;
          endif;
        endfor;
        assert found "request dropped for want of an entry";
        captured_wave[w] := true;
        st.free[e] := false;
        st.logged[e].wave := w;
        st.logged[e].sequence := request.sequence;
        st.report_map[e] := faulted;
        new_command.kind := LOG_WRITE;
        new_command.entry := e;
        new_command.request := request;
        if st.list_valid[w] then
          new_command.link_from := st.tail[w];
          if st.sequencer_busy & st.sequencer_wave = w & st.head[w] = st.tail[w] & !st.next_known then
            cover "append hands its entry to the sequencer" true;
            bypass := true;
            bypass_value := e;
          endif;
          st.tail[w] := e;
        else
          st.list_valid[w] := true;
          st.head[w] := e;
          st.tail[w] := e;
        endif;
        st.parked[w] := true;
      else
        assert !st.list_valid[w] "request overtakes logged requests of its wave";
      endif;
    else
      -- Empty slot: replay read first, else report read.
      if st.sequencer_busy & st.list_valid[st.sequencer_wave] then
        w := st.sequencer_wave;
        cursor := st.head[w];
        if !start_map[cursor] & (forall s : slot_t do !start_mask[w][s] endforall) &
           st.hold[HOLD_COUNT - 1].state = HOLD_EMPTY & (cursor = st.tail[w] | st.next_known) then
          found := false;
          for h : hold_index_t do
            if !found & st.hold[h].state = HOLD_EMPTY then
              found := true;
              new_command.hold := h;
            endif;
          endfor;
          st.hold[new_command.hold].state := HOLD_READING;
          st.hold[new_command.hold].expected := st.logged[cursor];
          new_command.kind := REPLAY_READ;
          new_command.entry := cursor;
          st.free[cursor] := true;
          undefine st.logged[cursor];
          if cursor = st.tail[w] then
            st.list_valid[w] := false;
            undefine st.head[w];
            undefine st.tail[w];
          else
            st.head[w] := st.next_entry;
            st.next_known := false;
            undefine st.next_entry;
          endif;
        endif;
      endif;
      if new_command.kind = NO_ACCESS then
        if start_engine = ENGINE_PARTIAL then
          cover "partly reported entry resumes" true;
          new_command.kind := REPORT_READ;
          new_command.entry := st.engine_entry;
          st.engine_state := ENGINE_READING;
          st.engine_fresh := false;
        elsif start_engine = ENGINE_IDLE & (exists x : entry_t do start_map[x] endexists) then
          found := false;
          for x : entry_t do
            if !found & start_map[x] then
              found := true;
              new_command.entry := x;
            endif;
          endfor;
          new_command.kind := REPORT_READ;
          st.engine_state := ENGINE_READING;
          st.engine_entry := new_command.entry;
          st.engine_fresh := true;
        endif;
      endif;
    endif;

    -- BARRIER AND RELEASE QUEUE
    if st.sequencer_busy & start_listed[st.sequencer_wave] then
      if start_map[start_head[st.sequencer_wave]] |
         !(forall s : slot_t do !start_mask[st.sequencer_wave][s] endforall) then
        cover "wave stops at its barrier" true;
        leaves[st.sequencer_wave] := true;
      endif;
    endif;
    for v : wave_t do
      st.queued[v] := (st.queued[v] & !leaves[v]) | joins[v];
    endfor;
    if st.sequencer_busy & leaves[st.sequencer_wave] & !joins[st.sequencer_wave] then
      st.sequencer_busy := false;
      undefine st.sequencer_wave;
      st.next_known := false;
      undefine st.next_entry;
      fetched := false;
    endif;

    -- PARK UPDATE
    for v : wave_t do
      cover "unpark cancelled by a capture" st.parked[v] & !start_listed[v] & captured_wave[v] & !wave_in_hold(st, v);
      if st.parked[v] & !st.list_valid[v] & !captured_wave[v] & !wave_in_hold(st, v) then
        st.parked[v] := false;
        st.queued[v] := false;
        if st.sequencer_busy & st.sequencer_wave = v then
          st.sequencer_busy := false;
          undefine st.sequencer_wave;
          st.next_known := false;
          undefine st.next_entry;
          fetched := false;
        endif;
      endif;
    endfor;
    if !st.sequencer_busy & exists v : wave_t do start_queued[v] & st.queued[v] endexists then
      found := false;
      for v : wave_t do
        if !found & start_queued[v] & st.queued[v] then
          found := true;
          st.sequencer_busy := true;
          st.sequencer_wave := v;
        endif;
      endfor;
    endif;

    -- REGISTERS
    if fetched then
      st.next_known := true;
      st.next_entry := fetch_value;
    endif;
    if bypass & st.sequencer_busy then
      st.next_known := true;
      st.next_entry := bypass_value;
    endif;
    st.stage4 := new_command;
    st.east5 := st.east4;
    clear_pass(st.east4);
    if request.valid & !captured_wave[request.wave] then
      st.east4.valid := true;
      st.east4.tag.wave := request.wave;
      st.east4.tag.sequence := request.sequence;
    endif;

    st.stage2 := st.stage1;
    clear_request(st.stage1);
    if present > 0 then
      w := (present - 1) / SHAPE_COUNT;
      st.program[w][st.issued[w]] := (present - 1) % SHAPE_COUNT;
      st.stage1.valid := true;
      st.stage1.wave := w;
      st.stage1.sequence := st.issued[w];
      for l : lane_t do
        st.stage1.faulted[l] := !st.mapped[lane_page(st.program[w][st.issued[w]], l)][shape_kind(st.program[w][st.issued[w]])];
      endfor;
      st.issued[w] := st.issued[w] + 1;
    endif;

    -- Raise the slot request when every request that can still arrive might need an entry,
    -- or when a replay or report read waits for an empty slot.
    arrivals := 0;
    if st.stage1.valid then arrivals := arrivals + 1; endif;
    if st.stage2.valid then arrivals := arrivals + 1; endif;
    if !st.slot_request[0] then arrivals := arrivals + 1; endif;
    demand := (st.sequencer_busy & st.list_valid[st.sequencer_wave]) |
              st.engine_state = ENGINE_PARTIAL |
              (st.engine_state = ENGINE_IDLE & exists x : entry_t do st.report_map[x] endexists);
    st.slot_request[1] := st.slot_request[0];
    st.slot_request[0] := free_count(st) <= arrivals | demand;
  end;

-- HANDLER STEPS

rule "handler reads and resolves"
  st.handler_state = HANDLER_IDLE & st.ring_count > 0
==>
begin
  handler_read(st);
end;

ruleset by_wave : boolean do
  rule "handler releases"
    st.handler_state = HANDLER_HOLDING
  ==>
  begin
    handler_release(st, by_wave);
  end;
endruleset;

rule "handler advances read pointer"
  st.handler_state = HANDLER_RELEASED
==>
begin
  handler_advance(st);
end;

-- CORE CYCLES

ruleset present : present_t; take : boolean do
  rule "cycle"
    (present = 0 | (!st.slot_request[1] & st.issued[0] + st.issued[1] < REQUEST_LIMIT)) &
    (!take | st.pending != NO_COMMAND)
  ==>
  begin
    cycle(st, present, take);
  end;
endruleset;

-- PROPERTIES

function link_pending(var st : state_t; x : entry_t) : boolean;
begin
  if st.stage4.kind = LOG_WRITE & !isundefined(st.stage4.link_from) then
    return st.stage4.link_from = x;
  endif;
  return false;
end;

function effective_link(var st : state_t; x : entry_t) : entry_t;
begin
  if link_pending(st, x) then return st.stage4.entry; endif;
  return st.link[x];
end;

-- Every entry is free or on exactly one list, and a list runs in program order.
function lists_sound(var st : state_t) : boolean;
var owners : array[entry_t] of 0..WAVE_COUNT;
    x : entry_t;
    steps : entry_count_t;
    done : boolean;
begin
  for y : entry_t do owners[y] := 0; endfor;
  for w : wave_t do
    if st.list_valid[w] then
      x := st.head[w];
      steps := 0;
      done := false;
      while !done do
        if st.free[x] | st.logged[x].wave != w | steps = ENTRY_COUNT then return false; endif;
        owners[x] := owners[x] + 1;
        steps := steps + 1;
        if x = st.tail[w] then
          done := true;
        else
          if !link_pending(st, x) & isundefined(st.link[x]) then return false; endif;
          if st.logged[effective_link(st, x)].sequence <= st.logged[x].sequence then return false; endif;
          x := effective_link(st, x);
        endif;
      endwhile;
    endif;
  endfor;
  return forall y : entry_t do (st.free[y] & owners[y] = 0) | (!st.free[y] & owners[y] = 1) endforall;
end;

invariant "entries are owned once and lists keep program order"
  lists_sound(st);

cover "hold buffers full" forall h : hold_index_t do st.hold[h].state = HOLD_FULL endforall;

invariant "unparked wave has an empty list"
  forall w : wave_t do !st.parked[w] -> !st.list_valid[w] endforall;

invariant "every held slot is valid"
  forall s : slot_t do (exists w : wave_t do st.mask[w][s] endexists) -> st.table[s].valid endforall;

-- A slot that some wave waits on is named by an unread report, by the report
-- the handler holds, or by a re-report still to be written.
invariant "every waiting wave has a live report"
  forall w : wave_t do forall s : slot_t do
    st.mask[w][s] ->
      st.rereport_due[s] |
      ((st.handler_state = HANDLER_HOLDING |
        (st.handler_state = HANDLER_WAITING & st.pending != RING_ADVANCE)) & st.handler_report.slot = s) |
      (exists i : ring_index_t do
         i < st.ring_count & !(i = 0 & st.handler_state != HANDLER_IDLE) & st.ring[i].slot = s
       endexists)
  endforall endforall;

function quiet(var st : state_t) : boolean;
begin
  return forall w : wave_t do !st.parked[w] & st.east_done[w] = st.issued[w] endforall;
end;

-- The block drains when no request arrives and the handler releases every
-- report by slot. This stands in for a liveness property. It is checked only
-- where the handler is idle and the west stages are empty, because every state
-- reaches such a state without new requests, and a state that cannot drain
-- leaves no successor that can.
function drains() : boolean;
var copy : state_t;
    cycles : 0..DRAIN_LIMIT;
begin
  if st.handler_state != HANDLER_IDLE | st.stage1.valid | st.stage2.valid then
    return true;
  endif;
  copy := st;
  cycles := 0;
  while !quiet(copy) & cycles < DRAIN_LIMIT do
    if copy.handler_state = HANDLER_IDLE & copy.ring_count > 0 then
      handler_read(copy);
    elsif copy.handler_state = HANDLER_HOLDING then
      handler_release(copy, false);
    elsif copy.handler_state = HANDLER_RELEASED then
      handler_advance(copy);
    endif;
    cycle(copy, 0, copy.pending != NO_COMMAND);
    cycles := cycles + 1;
  endwhile;
  return quiet(copy);
end;

invariant "every parked wave drains"
  drains();
