-- ============================================================================
-- pme_messages.m
-- Migration messages of one page, two slots
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  LINES          : 3;
  SLOTS          : 2;
  HOSTS          : 3;
  COMMANDS       : 2;
  DEPTH          : 2;
  HOLDS          : 2;
  MISSES         : 2;
  JUNK           : 4;

  -- Each switch is true in the decided protocol. The make fragment clears one
  -- at a time to show the counterexample that the rule removes.
  STALE_MARK     : true;
  COMMIT_HOLDS   : true;
  COPIER_WAIT    : true;

type
  line_t         : 0..LINES-1;
  pointer_t      : 0..LINES;
  slot_t         : 0..SLOTS-1;
  value_t        : 0..JUNK;
  frame_t        : enum { NEAR, FAR };
  kind_t         : enum { HOST_READ, HOST_WRITE, TABLE_READ, TABLE_WRITE };
  dest_t         : enum { TO_NEAR, TO_FAR, TO_HOLD, TO_MISS };
  slot_state_t   : enum { FREE, LIVE };
  fetch_state_t  : enum { IDLE, QUEUED, ANSWERED };
  copy_state_t   : enum { UNTOUCHED, SKIPPED, READ_WAIT, READ_ANSWER,
                          BUFFERED, WRITTEN };

  request_t : record
    kind    : kind_t;
    line    : line_t;
    value   : value_t;
    frame   : frame_t;
  end;

  queue_t : record
    count   : 0..DEPTH;
    entry   : array [0..DEPTH-1] of request_t;
  end;

  slot_entry_t : record
    state   : slot_state_t;
    source  : frame_t;
    target  : frame_t;
    pointer : pointer_t;
    copied  : array [line_t] of boolean;
  end;

  held_t : record
    slot    : slot_t;
    line    : line_t;
    write   : boolean;
    value   : value_t;
  end;

  parked_t : record
    line    : line_t;
    write   : boolean;
    value   : value_t;
  end;

  context_t : record
    active     : boolean;
    slot       : slot_t;
    wait_near  : 0..DEPTH;
    wait_far   : 0..DEPTH;
    read_next  : pointer_t;
    state      : array [line_t] of copy_state_t;
    buffer     : array [line_t] of value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory         : array [frame_t] of array [line_t] of value_t;
  table_entry    : frame_t;
  queue          : array [frame_t] of queue_t;

  cache_valid    : boolean;
  cache_frame    : frame_t;
  fetch_state    : fetch_state_t;
  fetch_stale    : boolean;
  fetch_answer   : frame_t;

  slot           : array [slot_t] of slot_entry_t;
  context        : context_t;

  hold_count     : 0..HOLDS;
  hold           : array [0..HOLDS-1] of held_t;
  miss_count     : 0..MISSES;
  miss           : array [0..MISSES-1] of parked_t;

  hosts_left     : 0..HOSTS;
  commands_left  : 0..COMMANDS;
  next_value     : value_t;
  last_write     : array [line_t] of value_t;
  home           : frame_t;
  busy_answers   : 0..COMMANDS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function other(f: frame_t): frame_t;
begin
  if f = NEAR then return FAR; else return NEAR; endif;
end;

function to_queue(f: frame_t): dest_t;
begin
  if f = NEAR then return TO_NEAR; else return TO_FAR; endif;
end;

function has_slot(): boolean;
begin
  return exists s: slot_t do slot[s].state = LIVE endexists;
end;

function live_slot(): slot_t;
begin
  for s: slot_t do
    if slot[s].state = LIVE then return s; endif;
  endfor;
  error "live_slot called without a live slot";
end;

function being_copied(s: slot_t; l: line_t): boolean;
begin
  return context.active & context.slot = s & l >= slot[s].pointer
         & (context.state[l] = READ_WAIT | context.state[l] = READ_ANSWER
            | context.state[l] = BUFFERED);
end;

function held_line(s: slot_t; l: line_t): boolean;
begin
  return exists i: 0..HOLDS-1 do
    i < hold_count & hold[i].slot = s & hold[i].line = l
  endexists;
end;

function held_line_any(s: slot_t): boolean;
begin
  return exists i: 0..HOLDS-1 do i < hold_count & hold[i].slot = s endexists;
end;

function route(l: line_t; w: boolean; replay: boolean): dest_t;
var s: slot_t;
begin
  if !replay & miss_count > 0 then return TO_MISS; endif;
  if has_slot() then
    s := live_slot();
    if held_line(s, l) | being_copied(s, l) then return TO_HOLD; endif;
    if l < slot[s].pointer | slot[s].copied[l] | w then
      return to_queue(slot[s].target);
    endif;
    return to_queue(slot[s].source);
  endif;
  if cache_valid then return to_queue(cache_frame); endif;
  return TO_MISS;
end;

function room(d: dest_t): boolean;
begin
  switch d
    case TO_NEAR: return queue[NEAR].count < DEPTH;
    case TO_FAR:  return queue[FAR].count < DEPTH;
    case TO_HOLD: return hold_count < HOLDS;
    case TO_MISS: return miss_count < MISSES;
  endswitch;
end;

procedure push(f: frame_t; k: kind_t; l: line_t; v: value_t; t: frame_t);
begin
  alias q: queue[f] do
    assert q.count < DEPTH "tier queue overflow";
    q.entry[q.count].kind := k;
    q.entry[q.count].line := l;
    q.entry[q.count].value := v;
    q.entry[q.count].frame := t;
    q.count := q.count + 1;
  endalias;
end;

procedure pop(f: frame_t);
begin
  alias q: queue[f] do
    for i: 0..DEPTH-2 do
      if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
    endfor;
    q.count := q.count - 1;
    undefine q.entry[q.count];
  endalias;
end;

procedure drop_hold(i: 0..HOLDS-1);
begin
  for j: 0..HOLDS-2 do
    if j >= i & j + 1 < hold_count then hold[j] := hold[j + 1]; endif;
  endfor;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

procedure drop_miss();
begin
  for j: 0..MISSES-2 do
    if j + 1 < miss_count then miss[j] := miss[j + 1]; endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
end;

-- Route one host request at the L3 decision
procedure decide(l: line_t; w: boolean; v: value_t; replay: boolean);
var d: dest_t;
var s: slot_t;
begin
  d := route(l, w, replay);
  switch d
    case TO_NEAR, TO_FAR:
      if w then push(d = TO_NEAR ? NEAR : FAR, HOST_WRITE, l, v, NEAR);
      else push(d = TO_NEAR ? NEAR : FAR, HOST_READ, l, v, NEAR);
      endif;
      if has_slot() & w then
        s := live_slot();
        if l >= slot[s].pointer then slot[s].copied[l] := true; endif;
      endif;
    case TO_HOLD:
      s := live_slot();
      hold[hold_count].slot := s;
      hold[hold_count].line := l;
      hold[hold_count].write := w;
      hold[hold_count].value := v;
      hold_count := hold_count + 1;
    case TO_MISS:
      assert !replay "replay missed again";
      miss[miss_count].line := l;
      miss[miss_count].write := w;
      miss[miss_count].value := v;
      miss_count := miss_count + 1;
  endswitch;
end;

function quiescent(): boolean;
begin
  return queue[NEAR].count = 0 & queue[FAR].count = 0 & hold_count = 0
         & miss_count = 0 & fetch_state = IDLE & !has_slot()
         & !context.active;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for l: line_t do
    memory[NEAR][l] := 0;
    memory[FAR][l] := JUNK;
    last_write[l] := 0;
  endfor;
  table_entry := NEAR;
  for f: frame_t do
    queue[f].count := 0;
    for i: 0..DEPTH-1 do undefine queue[f].entry[i]; endfor;
  endfor;
  cache_valid := false;
  undefine cache_frame;
  fetch_state := IDLE;
  fetch_stale := false;
  undefine fetch_answer;
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].source;
    undefine slot[s].target;
    undefine slot[s].pointer;
    undefine slot[s].copied;
  endfor;
  context.active := false;
  undefine context.slot;
  undefine context.wait_near;
  undefine context.wait_far;
  undefine context.read_next;
  undefine context.state;
  undefine context.buffer;
  hold_count := 0;
  undefine hold;
  miss_count := 0;
  undefine miss;
  hosts_left := HOSTS;
  commands_left := COMMANDS;
  next_value := 1;
  home := NEAR;
  busy_answers := 0;
end;

-- ----------------------------------------------------------------------------
-- Host requests
-- ----------------------------------------------------------------------------

ruleset l: line_t; w: boolean do
  rule "host request"
    hosts_left > 0 & room(route(l, w, false))
  ==>
  var v: value_t;
  begin
    if w then
      v := next_value;
      next_value := next_value + 1;
      last_write[l] := v;
    else
      v := last_write[l];
    endif;
    hosts_left := hosts_left - 1;
    decide(l, w, v, false);
  endrule;
endruleset;

rule "replay"
  miss_count > 0 & cache_valid & room(route(miss[0].line, miss[0].write, true))
==>
var entry: parked_t;
begin
  entry := miss[0];
  drop_miss();
  decide(entry.line, entry.write, entry.value, true);
endrule;

ruleset i: 0..HOLDS-1 do
  rule "hold release"
    i < hold_count
    & slot[hold[i].slot].state = LIVE
    & hold[i].line < slot[hold[i].slot].pointer
    & !(exists j: 0..HOLDS-1 do j < i & hold[j].line = hold[i].line endexists)
    & queue[slot[hold[i].slot].target].count < DEPTH
  ==>
  begin
    if hold[i].write then
      push(slot[hold[i].slot].target, HOST_WRITE, hold[i].line, hold[i].value, NEAR);
    else
      push(slot[hold[i].slot].target, HOST_READ, hold[i].line, hold[i].value, NEAR);
    endif;
    drop_hold(i);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Table fetch and fill
-- ----------------------------------------------------------------------------

-- The fill buffer is reserved when the fetch is queued, so one fetch at most.
rule "fetch issue"
  fetch_state = IDLE & miss_count > 0 & !cache_valid & queue[NEAR].count < DEPTH
==>
begin
  push(NEAR, TABLE_READ, 0, 0, NEAR);
  fetch_state := QUEUED;
  fetch_stale := false;
endrule;

rule "fill"
  fetch_state = ANSWERED
==>
begin
  if !fetch_stale then
    cache_valid := true;
    cache_frame := fetch_answer;
  endif;
  fetch_state := IDLE;
  fetch_stale := false;
  undefine fetch_answer;
endrule;

rule "evict"
  cache_valid & miss_count = 0
==>
begin
  cache_valid := false;
  undefine cache_frame;
endrule;

-- ----------------------------------------------------------------------------
-- Tier acceptance, in queue order
-- ----------------------------------------------------------------------------

ruleset f: frame_t do
  rule "tier accepts queue head"
    queue[f].count > 0
  ==>
  var r: request_t;
  var s: slot_t;
  begin
    r := queue[f].entry[0];
    pop(f);
    switch r.kind
      case HOST_READ:
        if memory[f][r.line] != r.value then
          error "host read does not see the last host write";
        endif;
      case HOST_WRITE:
        if has_slot() then
          s := live_slot();
          if slot[s].source = f & context.active
             & context.state[r.line] != UNTOUCHED then
            error "host write reached the source after its line was copied";
          endif;
        endif;
        memory[f][r.line] := r.value;
      case TABLE_READ:
        if fetch_state != QUEUED then error "table fetch without a reserved fill buffer"; endif;
        fetch_state := ANSWERED;
        fetch_answer := table_entry;
      case TABLE_WRITE:
        table_entry := r.frame;
    endswitch;
    if context.active then
      if f = NEAR & context.wait_near > 0 then context.wait_near := context.wait_near - 1; endif;
      if f = FAR & context.wait_far > 0 then context.wait_far := context.wait_far - 1; endif;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

ruleset s: slot_t do
  rule "migrate"
    commands_left > 0 & (has_slot() | slot[s].state = FREE)
  ==>
  begin
    commands_left := commands_left - 1;
    if has_slot() then
      busy_answers := busy_answers + 1;
    else
      slot[s].state := LIVE;
      slot[s].source := home;
      slot[s].target := other(home);
      slot[s].pointer := 0;
      for l: line_t do slot[s].copied[l] := false; endfor;
      context.active := true;
      context.slot := s;
      context.wait_near := COPIER_WAIT ? queue[NEAR].count : 0;
      context.wait_far := COPIER_WAIT ? queue[FAR].count : 0;
      context.read_next := 0;
      for l: line_t do
        context.state[l] := UNTOUCHED;
        undefine context.buffer[l];
      endfor;
    endif;
  endrule;
endruleset;

-- The mapping is rewritten unchanged, so only the stale marking and BUSY are exercised.
rule "table write"
  commands_left > 0 & queue[NEAR].count < DEPTH
==>
begin
  commands_left := commands_left - 1;
  if has_slot() then
    busy_answers := busy_answers + 1;
  else
    push(NEAR, TABLE_WRITE, 0, 0, home);
    if fetch_state != IDLE & STALE_MARK then fetch_stale := true; endif;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Copier
-- ----------------------------------------------------------------------------

rule "copier examines line"
  context.active & context.wait_near = 0 & context.wait_far = 0
  & context.read_next < LINES
==>
begin
  alias l: context.read_next do
    if slot[context.slot].copied[l] then
      context.state[l] := SKIPPED;
    else
      context.state[l] := READ_WAIT;
    endif;
    l := l + 1;
  endalias;
endrule;

ruleset l: line_t do
  rule "copy read accepted"
    context.active & context.state[l] = READ_WAIT
  ==>
  begin
    context.buffer[l] := memory[slot[context.slot].source][l];
    context.state[l] := READ_ANSWER;
  endrule;

  rule "copy read answer"
    context.active & context.state[l] = READ_ANSWER
  ==>
  begin
    context.state[l] := BUFFERED;
  endrule;
endruleset;

rule "copy write accepted"
  context.active & slot[context.slot].pointer < LINES
  & context.state[slot[context.slot].pointer] = BUFFERED
==>
begin
  alias s: slot[context.slot] do
    memory[s.target][s.pointer] := context.buffer[s.pointer];
    context.state[s.pointer] := WRITTEN;
    s.pointer := s.pointer + 1;
  endalias;
endrule;

rule "pointer skips line"
  context.active & slot[context.slot].pointer < LINES
  & context.state[slot[context.slot].pointer] = SKIPPED
==>
begin
  alias s: slot[context.slot] do
    s.pointer := s.pointer + 1;
  endalias;
endrule;

rule "commit"
  context.active & slot[context.slot].pointer = LINES
  & queue[NEAR].count < DEPTH
  & (!COMMIT_HOLDS | !held_line_any(context.slot))
==>
begin
  alias s: slot[context.slot] do
    if cache_valid then cache_frame := s.target; endif;
    push(NEAR, TABLE_WRITE, 0, 0, s.target);
    if fetch_state != IDLE & STALE_MARK then fetch_stale := true; endif;
    home := s.target;
    s.state := FREE;
    undefine s.source;
    undefine s.target;
    undefine s.pointer;
    undefine s.copied;
  endalias;
  context.active := false;
  undefine context.slot;
  undefine context.wait_near;
  undefine context.wait_far;
  undefine context.read_next;
  undefine context.state;
  undefine context.buffer;
endrule;

rule "rest"
  quiescent() & hosts_left = 0 & commands_left = 0
==>
begin
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one live slot for the page"
  (forall s: slot_t do forall t: slot_t do
     (s != t) -> !(slot[s].state = LIVE & slot[t].state = LIVE)
   endforall endforall);

invariant "held requests name a live slot"
  forall i: 0..HOLDS-1 do
    i < hold_count -> slot[hold[i].slot].state = LIVE
  endforall;

invariant "cached mapping is the page's home"
  (cache_valid & !has_slot()) -> cache_frame = home;

invariant "home holds every line when idle"
  quiescent() ->
    forall l: line_t do memory[home][l] = last_write[l] endforall;

liveness "every request drains" quiescent();
