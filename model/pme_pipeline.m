-- ============================================================================
-- pme_pipeline.m
-- Lookup pipeline L0 to L4, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  PAGES          : 2;
  LINES          : 2;
  SLOTS          : 1;
  DEPTH          : 1;
  HOLDS          : 3;
  MISSES         : 3;
  HOSTS          : 3;
  JUNK           : 4;

  -- Command script: 1 is migrate P then migrate Q (slot reuse), 2 is migrate
  -- P, migrate P and table_write P (BUSY and the table write).
  SCRIPT         : 1;

  -- Each switch is true in the decided protocol. The make fragment clears one
  -- at a time to show the counterexample that the rule removes.
  HOLD_BYPASS    : true;
  MISS_BYPASS    : true;
  BIT_BYPASS     : true;
  COPIER_BYPASS  : true;
  SLOT_GUARD     : true;
  COMMIT_HOLDS   : true;
  FILL_RESERVE   : true;
  REPLAY_ADMIT   : true;
  FILL_ADMIT     : true;
  FORWARD        : true;

type
  page_t         : 0..PAGES-1;
  line_t         : 0..LINES-1;
  pointer_t      : 0..LINES;
  slot_t         : 0..SLOTS-1;
  value_t        : 0..JUNK;
  tier_t         : enum { NEAR, FAR };
  op_kind_t      : enum { EMPTY, HOST, REPLAY, MIGRATE, COMMIT, TABLE_WRITE, FILL };
  req_kind_t     : enum { HOST_READ, HOST_WRITE, TABLE_READ, TABLE_WRITE_REQ };
  answer_kind_t  : enum { NO_ANSWER, TABLE_ANSWER, COPY_ANSWER };
  copy_state_t   : enum { UNTOUCHED, SKIPPED, READ_WAIT, READ_ANSWER,
                          BUFFERED, WRITTEN };
  miss_index_t   : 0..MISSES;
  hold_index_t   : 0..HOLDS;

  op_t : record
    kind     : op_kind_t;
    page     : page_t;
    line     : line_t;
    write    : boolean;
    value    : value_t;
    matched  : boolean;
    slot     : slot_t;
    entry    : miss_index_t;
    copied   : boolean;
  end;

  request_t : record
    kind     : req_kind_t;
    page     : page_t;
    line     : line_t;
    value    : value_t;
    tier     : tier_t;
  end;

  queue_t : record
    count    : 0..DEPTH;
    entry    : array [0..DEPTH-1] of request_t;
  end;

  slot_entry_t : record
    live     : boolean;
    page     : page_t;
    source   : tier_t;
    target   : tier_t;
    pointer  : pointer_t;
  end;

  bitmap_write_t : record
    valid    : boolean;
    row      : boolean;
    slot     : slot_t;
    line     : line_t;
  end;

  held_t : record
    slot     : slot_t;
    page     : page_t;
    line     : line_t;
    write    : boolean;
    value    : value_t;
  end;

  parked_t : record
    page     : page_t;
    line     : line_t;
    write    : boolean;
    value    : value_t;
    ready    : boolean;
    replay   : boolean;
  end;

  answer_t : record
    kind     : answer_kind_t;
    page     : page_t;
    line     : line_t;
    value    : value_t;
    tier     : tier_t;
  end;

  context_t : record
    active   : boolean;
    slot     : slot_t;
    page     : page_t;
    wait     : array [tier_t] of 0..DEPTH;
    next     : pointer_t;
    commit   : boolean;
    started  : boolean;
    state    : array [line_t] of copy_state_t;
    buffer   : array [line_t] of value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  stage          : array [1..4] of op_t;

  memory         : array [page_t] of array [tier_t] of array [line_t] of value_t;
  table_entry    : array [page_t] of tier_t;
  queue          : array [tier_t] of queue_t;
  answer         : array [tier_t] of answer_t;
  round_robin    : array [tier_t] of boolean;

  cache_valid    : array [page_t] of boolean;
  cache_tier     : array [page_t] of tier_t;
  fetch_active   : array [page_t] of boolean;
  fetch_stale    : array [page_t] of boolean;
  fill_full      : boolean;
  fill_page      : page_t;
  fill_tier      : tier_t;
  fill_in_pipe   : boolean;

  slot           : array [slot_t] of slot_entry_t;
  bitmap         : array [slot_t] of array [line_t] of boolean;
  bitmap_pending : bitmap_write_t;
  context        : context_t;

  hold_count     : 0..HOLDS;
  hold           : array [0..HOLDS-1] of held_t;
  hold_new       : hold_index_t;
  miss_count     : 0..MISSES;
  miss           : array [0..MISSES-1] of parked_t;
  miss_new       : miss_index_t;

  hosts_left     : 0..HOSTS;
  command_next   : 0..3;
  next_value     : value_t;
  last_write     : array [page_t] of array [line_t] of value_t;
  home           : array [page_t] of tier_t;
  busy_answers   : 0..3;
  resting        : boolean;

-- ----------------------------------------------------------------------------
-- Command script
-- ----------------------------------------------------------------------------

function command_count(): 0..3;
begin
  if SCRIPT = 1 then return 2; else return 3; endif;
end;

function command_kind(i: 0..2): op_kind_t;
begin
  if SCRIPT = 2 & i = 2 then return TABLE_WRITE; endif;
  return MIGRATE;
end;

function command_page(i: 0..2): page_t;
begin
  if SCRIPT = 1 & i = 1 then return 1; endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function other(t: tier_t): tier_t;
begin
  if t = NEAR then return FAR; else return NEAR; endif;
end;

function occupied(): 0..3;
var n: 0..3;
begin
  n := 0;
  for k: 1..3 do
    if stage[k].kind != EMPTY then n := n + 1; endif;
  endfor;
  return n;
end;

function commit_in_flight(): boolean;
begin
  return exists k: 1..3 do stage[k].kind = COMMIT endexists;
end;

-- A slot is allocatable only when no operation in L1 to L3 has matched or claimed it.
function allocatable(s: slot_t): boolean;
begin
  if slot[s].live then return false; endif;
  return !(exists k: 1..3 do
    (stage[k].kind = MIGRATE & !isundefined(stage[k].slot) & stage[k].slot = s)
    | (SLOT_GUARD & k >= 2 & (stage[k].kind = HOST | stage[k].kind = REPLAY)
       & stage[k].matched & stage[k].slot = s)
  endexists);
end;

function page_has_slot(p: page_t): boolean;
begin
  return exists s: slot_t do slot[s].live & slot[s].page = p endexists;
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
    & (HOLD_BYPASS | hold_new != i)
  endexists;
end;

function holds_slot(s: slot_t): boolean;
begin
  return exists i: 0..HOLDS-1 do i < hold_count & hold[i].slot = s endexists;
end;

-- Same-page entries older than the operation, the replay's own entry excluded
function older_miss(p: page_t; own: miss_index_t): boolean;
begin
  return exists i: 0..MISSES-1 do
    i < miss_count & i < own & miss[i].page = p
    & (MISS_BYPASS | miss_new != i)
  endexists;
end;

function bit_after(s: slot_t; l: line_t; b: boolean; w: bitmap_write_t): boolean;
begin
  if !w.valid | w.slot != s then return b; endif;
  if w.row then return false; endif;
  if w.line = l then return true; endif;
  return b;
end;

function quiescent(): boolean;
begin
  return (forall k: 1..4 do stage[k].kind = EMPTY endforall)
         & queue[NEAR].count = 0 & queue[FAR].count = 0
         & answer[NEAR].kind = NO_ANSWER & answer[FAR].kind = NO_ANSWER
         & hold_count = 0 & miss_count = 0 & !fill_full
         & (forall p: page_t do !fetch_active[p] endforall)
         & !context.active & command_next = command_count();
end;

procedure clear_op(var o: op_t);
begin
  o.kind := EMPTY;
  undefine o.page;
  undefine o.line;
  undefine o.write;
  undefine o.value;
  undefine o.matched;
  undefine o.slot;
  undefine o.entry;
  undefine o.copied;
end;

procedure push(t: tier_t; k: req_kind_t; p: page_t; l: line_t; v: value_t; x: tier_t);
begin
  alias q: queue[t] do
    if q.count = DEPTH then error "tier queue overflow"; endif;
    q.entry[q.count].kind := k;
    q.entry[q.count].page := p;
    q.entry[q.count].line := l;
    q.entry[q.count].value := v;
    q.entry[q.count].tier := x;
    q.count := q.count + 1;
  endalias;
end;

procedure pop(t: tier_t);
begin
  alias q: queue[t] do
    for i: 0..DEPTH-1 do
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

procedure drop_miss(i: 0..MISSES-1);
begin
  for j: 0..MISSES-2 do
    if j >= i & j + 1 < miss_count then miss[j] := miss[j + 1]; endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
  for k: 1..4 do
    if stage[k].kind = REPLAY & stage[k].entry > i then
      stage[k].entry := stage[k].entry - 1;
    endif;
  endfor;
end;

-- L4 reuses the operation record. matched marks a table request, copied a
-- table write, entry the tier (0 near), and line the tier written to the table.
procedure to_stage4(k: req_kind_t; t: tier_t; p: page_t; l: line_t; v: value_t; x: tier_t);
begin
  stage[4].kind := HOST;
  stage[4].page := p;
  stage[4].line := l;
  stage[4].value := v;
  stage[4].write := (k = HOST_WRITE);
  stage[4].matched := (k = TABLE_READ | k = TABLE_WRITE_REQ);
  stage[4].copied := (k = TABLE_WRITE_REQ);
  stage[4].slot := 0;
  stage[4].entry := (t = NEAR) ? 0 : 1;
  if k = TABLE_WRITE_REQ then stage[4].line := (x = NEAR) ? 0 : 1; endif;
end;

-- ----------------------------------------------------------------------------
-- Start states, one per initial cache content
-- ----------------------------------------------------------------------------

ruleset warm: boolean do
  startstate
  begin
    for k: 1..4 do clear_op(stage[k]); endfor;
    for p: page_t do
      for l: line_t do
        memory[p][NEAR][l] := 0;
        memory[p][FAR][l] := JUNK;
        last_write[p][l] := 0;
      endfor;
      table_entry[p] := NEAR;
      home[p] := NEAR;
      cache_valid[p] := warm & p = 0;
      if warm & p = 0 then cache_tier[p] := NEAR; else undefine cache_tier[p]; endif;
      fetch_active[p] := false;
      fetch_stale[p] := false;
    endfor;
    for t: tier_t do
      queue[t].count := 0;
      undefine queue[t].entry;
      answer[t].kind := NO_ANSWER;
      undefine answer[t].page;
      undefine answer[t].line;
      undefine answer[t].value;
      undefine answer[t].tier;
      round_robin[t] := false;
    endfor;
    fill_full := false;
    undefine fill_page;
    undefine fill_tier;
    fill_in_pipe := false;
    for s: slot_t do
      slot[s].live := false;
      undefine slot[s].page;
      undefine slot[s].source;
      undefine slot[s].target;
      undefine slot[s].pointer;
      for l: line_t do bitmap[s][l] := false; endfor;
    endfor;
    bitmap_pending.valid := false;
    undefine bitmap_pending.row;
    undefine bitmap_pending.slot;
    undefine bitmap_pending.line;
    context.active := false;
    undefine context.slot;
    undefine context.page;
    undefine context.wait;
    undefine context.next;
    undefine context.commit;
    undefine context.started;
    undefine context.state;
    undefine context.buffer;
    hold_count := 0;
    undefine hold;
    hold_new := HOLDS;
    miss_count := 0;
    undefine miss;
    miss_new := MISSES;
    hosts_left := HOSTS;
    command_next := 0;
    next_value := 1;
    busy_answers := 0;
    resting := false;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- One mclk cycle
-- ----------------------------------------------------------------------------

-- host_page = PAGES means that the FIFO is empty in this cycle.
ruleset host_page: 0..PAGES; host_line: line_t; host_write: boolean;
        command: boolean; ready_near: boolean; ready_far: boolean do
rule "cycle"
  (host_page < PAGES | (host_line = 0 & !host_write))
  & (host_page = PAGES | hosts_left > 0)
  & (!command | command_next < command_count())
==>
var stall       : boolean;
var o           : op_t;
var s           : slot_t;
var l3_write    : bitmap_write_t;
var next_hold   : hold_index_t;
var next_miss   : miss_index_t;
var start_count : array [tier_t] of 0..DEPTH;
var l4_tier     : tier_t;
var pushed      : array [tier_t] of boolean;
var released    : boolean;
var bit         : boolean;
var target      : tier_t;
var chosen      : boolean;
var ready       : array [tier_t] of boolean;
var selected    : op_t;
var copy_read   : array [tier_t] of 0..LINES;
var copy_write  : array [tier_t] of boolean;
var taken       : boolean;
var r           : request_t;
var answered    : array [tier_t] of boolean;
var cam         : op_t;
var alloc_slot  : 0..SLOTS;
var page_slot   : boolean;
var commit_ok   : boolean;
var admit       : boolean;
var replay_ok   : boolean;
var fill_ok     : boolean;
var start_holds : 0..HOLDS;
var commit_busy : boolean;
begin
  ready[NEAR] := ready_near;
  ready[FAR] := ready_far;
  for t: tier_t do
    start_count[t] := queue[t].count;
    answered[t] := false;
    pushed[t] := false;
  endfor;
  l3_write.valid := false;
  undefine l3_write.row;
  undefine l3_write.slot;
  undefine l3_write.line;
  next_hold := HOLDS;
  next_miss := MISSES;

  -- L0 conditions from the registers at the start of the cycle
  admit := HOLDS - hold_count > occupied() & MISSES - miss_count > occupied();
  replay_ok := !REPLAY_ADMIT | HOLDS - hold_count > occupied();
  fill_ok := FILL_ADMIT | admit;
  commit_ok := context.active & !context.commit;
  if commit_ok then
    commit_ok := slot[context.slot].pointer = LINES
                 & (!COMMIT_HOLDS | !holds_slot(context.slot));
  endif;
  alloc_slot := SLOTS;
  for t: slot_t do
    if alloc_slot = SLOTS & allocatable(t) then alloc_slot := t; endif;
  endfor;
  if command_next < command_count() then
    page_slot := page_has_slot(command_page(command_next));
  else
    page_slot := false;
  endif;
  start_holds := hold_count;
  commit_busy := commit_in_flight();

  -- L1: CAM over every slot, and migrates in L2 and L3 forwarded
  cam := stage[1];
  if cam.kind = HOST | cam.kind = REPLAY | cam.kind = MIGRATE | cam.kind = TABLE_WRITE then
    cam.matched := false;
    for k: 2..3 do
      if FORWARD & stage[k].kind = MIGRATE & stage[k].page = cam.page & !stage[k].matched then
        cam.matched := true;
        if cam.kind != MIGRATE then cam.slot := stage[k].slot; endif;
      endif;
    endfor;
    for t: slot_t do
      if slot[t].live & slot[t].page = cam.page then
        cam.matched := true;
        if cam.kind != MIGRATE then cam.slot := t; endif;
      endif;
    endfor;
    if cam.matched & cam.kind = MIGRATE then undefine cam.slot; endif;
    if !cam.matched & cam.kind != MIGRATE then undefine cam.slot; endif;
  endif;

  -- Stall on a full tier queue only
  if stage[4].kind != EMPTY then
    l4_tier := (stage[4].entry = 0) ? NEAR : FAR;
    stall := start_count[l4_tier] = DEPTH;
  else
    stall := false;
  endif;

  -- L4 into the tier queue
  if !stall & stage[4].kind != EMPTY then
    if stage[4].matched then
      if stage[4].copied then
        push(NEAR, TABLE_WRITE_REQ, stage[4].page, 0, 0, (stage[4].line = 0) ? NEAR : FAR);
      else
        push(NEAR, TABLE_READ, stage[4].page, 0, 0, NEAR);
      endif;
    else
      push(l4_tier, stage[4].write ? HOST_WRITE : HOST_READ,
           stage[4].page, stage[4].line, stage[4].value, NEAR);
    endif;
    pushed[l4_tier] := true;
    clear_op(stage[4]);
  endif;

  -- L3 decision
  if !stall & stage[3].kind != EMPTY then
    o := stage[3];
    switch o.kind
      case HOST, REPLAY:
        if o.matched & slot[o.slot].page != o.page then
          error "request uses another page's slot";
        endif;
        if older_miss(o.page, (o.kind = REPLAY) ? o.entry : MISSES) then
          -- park behind an older entry of the page
          if o.kind = HOST then
            if miss_count = MISSES then error "miss queue overflow"; endif;
            miss[miss_count].page := o.page;
            miss[miss_count].line := o.line;
            miss[miss_count].write := o.write;
            miss[miss_count].value := o.value;
            miss[miss_count].ready := false;
            miss[miss_count].replay := false;
            next_miss := miss_count;
            miss_count := miss_count + 1;
          else
            miss[o.entry].ready := false;
            miss[o.entry].replay := false;
          endif;
        elsif o.matched then
          s := o.slot;
          if being_copied(s, o.line) | held_line(s, o.line) then
            if hold_count = HOLDS then error "hold queue overflow"; endif;
            hold[hold_count].slot := s;
            hold[hold_count].page := o.page;
            hold[hold_count].line := o.line;
            hold[hold_count].write := o.write;
            hold[hold_count].value := o.value;
            next_hold := hold_count;
            hold_count := hold_count + 1;
          else
            if o.line < slot[s].pointer | o.copied | o.write then
              target := slot[s].target;
              if o.write & o.line >= slot[s].pointer & !o.copied then
                l3_write.valid := true;
                l3_write.row := false;
                l3_write.slot := s;
                l3_write.line := o.line;
              endif;
            else
              target := slot[s].source;
            endif;
            to_stage4(o.write ? HOST_WRITE : HOST_READ, target, o.page, o.line, o.value, NEAR);
          endif;
          if o.kind = REPLAY then
            for i: 0..MISSES-1 do
              if i < miss_count & miss[i].page = o.page then miss[i].ready := true; endif;
            endfor;
            drop_miss(o.entry);
          endif;
        elsif cache_valid[o.page] then
          to_stage4(o.write ? HOST_WRITE : HOST_READ, cache_tier[o.page], o.page, o.line, o.value, NEAR);
          if o.kind = REPLAY then
            for i: 0..MISSES-1 do
              if i < miss_count & miss[i].page = o.page then miss[i].ready := true; endif;
            endfor;
            drop_miss(o.entry);
          endif;
        else
          -- miss: park, and fetch when the fill buffer can be reserved
          if o.kind = HOST then
            if miss_count = MISSES then error "miss queue overflow"; endif;
            miss[miss_count].page := o.page;
            miss[miss_count].line := o.line;
            miss[miss_count].write := o.write;
            miss[miss_count].value := o.value;
            miss[miss_count].ready := false;
            miss[miss_count].replay := false;
            next_miss := miss_count;
            miss_count := miss_count + 1;
          else
            miss[o.entry].ready := false;
            miss[o.entry].replay := false;
          endif;
          if !fetch_active[o.page]
             & (!FILL_RESERVE | (!fill_full & forall p: page_t do !fetch_active[p] endforall)) then
            fetch_active[o.page] := true;
            fetch_stale[o.page] := false;
            to_stage4(TABLE_READ, NEAR, o.page, 0, 0, NEAR);
          endif;
        endif;

      case MIGRATE:
        if o.matched then
          busy_answers := busy_answers + 1;
        else
          s := o.slot;
          if slot[s].live then error "migrate allocates a live slot"; endif;
          slot[s].live := true;
          slot[s].page := o.page;
          slot[s].source := home[o.page];
          slot[s].target := other(home[o.page]);
          slot[s].pointer := 0;
          l3_write.valid := true;
          l3_write.row := true;
          l3_write.slot := s;
          l3_write.line := 0;
          context.active := true;
          context.slot := s;
          context.page := o.page;
          context.next := 0;
          context.commit := false;
          context.started := false;
          for l: line_t do
            context.state[l] := UNTOUCHED;
            undefine context.buffer[l];
          endfor;
        endif;

      case TABLE_WRITE:
        if o.matched then
          busy_answers := busy_answers + 1;
        else
          to_stage4(TABLE_WRITE_REQ, NEAR, o.page, 0, 0, home[o.page]);
          if fetch_active[o.page] then fetch_stale[o.page] := true; endif;
        endif;

      case COMMIT:
        s := context.slot;
        if cache_valid[o.page] then cache_tier[o.page] := slot[s].target; endif;
        to_stage4(TABLE_WRITE_REQ, NEAR, o.page, 0, 0, slot[s].target);
        if fetch_active[o.page] then fetch_stale[o.page] := true; endif;
        home[o.page] := slot[s].target;
        slot[s].live := false;
        context.active := false;
        undefine context.slot;
        undefine context.page;
        undefine context.wait;
        undefine context.next;
        undefine context.commit;
        undefine context.started;
        undefine context.state;
        undefine context.buffer;

      case FILL:
        if !fetch_stale[fill_page] then
          cache_valid[fill_page] := true;
          cache_tier[fill_page] := fill_tier;
        endif;
        fetch_active[fill_page] := false;
        fetch_stale[fill_page] := false;
        fill_full := false;
        undefine fill_page;
        undefine fill_tier;
        fill_in_pipe := false;
        for i: 0..MISSES-1 do
          if i < miss_count then miss[i].ready := true; endif;
        endfor;
    endswitch;
    clear_op(stage[3]);
  endif;

  -- Hold release, oldest entry of a line first, behind L4
  released := false;
  for i: 0..HOLDS-1 do
    if !released & i < start_holds & i < hold_count then
      target := slot[hold[i].slot].target;
      if hold[i].line < slot[hold[i].slot].pointer
         & !(exists j: 0..HOLDS-1 do j < i & hold[j].line = hold[i].line & hold[j].page = hold[i].page endexists)
         & !pushed[target] & start_count[target] < DEPTH then
        if slot[hold[i].slot].page != hold[i].page then
          error "held request released to another page's frame";
        endif;
        push(target, hold[i].write ? HOST_WRITE : HOST_READ, hold[i].page, hold[i].line, hold[i].value, NEAR);
        pushed[target] := true;
        drop_hold(i);
        if next_hold < HOLDS & next_hold > i then next_hold := next_hold - 1; endif;
        released := true;
      endif;
    endif;
  endfor;

  -- L2 to L3: bitmap row read at L2, with the writes of this and the previous cycle
  if !stall & stage[2].kind != EMPTY then
    stage[3] := stage[2];
    if (stage[3].kind = HOST | stage[3].kind = REPLAY) & stage[3].matched then
      bit := bitmap[stage[3].slot][stage[3].line];
      if BIT_BYPASS then
        bit := bit_after(stage[3].slot, stage[3].line, bit, bitmap_pending);
      endif;
      bit := bit_after(stage[3].slot, stage[3].line, bit, l3_write);
      stage[3].copied := bit;
    endif;
    clear_op(stage[2]);
  endif;

  -- L1 to L2
  if !stall & stage[1].kind != EMPTY then
    -- the miss index may have moved when L3 freed an older entry
    if cam.kind = REPLAY then cam.entry := stage[1].entry; endif;
    stage[2] := cam;
    clear_op(stage[1]);
  endif;

  -- L0 select: fill, replay, commit, command, FIFO head
  clear_op(selected);
  if !stall then
    if fill_full & !fill_in_pipe & fill_ok then
      selected.kind := FILL;
      selected.page := fill_page;
      fill_in_pipe := true;
    else
      for i: 0..MISSES-1 do
        if selected.kind = EMPTY & i < miss_count & miss[i].ready & !miss[i].replay
           & replay_ok then
          selected.kind := REPLAY;
          selected.page := miss[i].page;
          selected.line := miss[i].line;
          selected.write := miss[i].write;
          selected.value := miss[i].value;
          selected.entry := i;
          miss[i].replay := true;
        endif;
      endfor;
    endif;

    if selected.kind = EMPTY & admit then
      if commit_ok then
        selected.kind := COMMIT;
        selected.page := context.page;
        context.commit := true;
      elsif command & !commit_busy then
        if page_slot then
          selected.kind := command_kind(command_next);
        elsif command_kind(command_next) = TABLE_WRITE then
          selected.kind := TABLE_WRITE;
        elsif alloc_slot < SLOTS then
          selected.kind := MIGRATE;
          selected.slot := alloc_slot;
        endif;
        if selected.kind != EMPTY then
          selected.page := command_page(command_next);
          command_next := command_next + 1;
        endif;
      elsif host_page < PAGES then
        selected.kind := HOST;
        selected.page := host_page;
        selected.line := host_line;
        selected.write := host_write;
        if host_write then
          selected.value := next_value;
          next_value := next_value + 1;
          last_write[host_page][host_line] := selected.value;
        else
          selected.value := last_write[host_page][host_line];
        endif;
        hosts_left := hosts_left - 1;
      endif;
    endif;
    stage[1] := selected;
  endif;

  -- Copier: examine one line, the bitmap row bypassed as at L3
  if context.active & context.started
     & context.wait[NEAR] = 0 & context.wait[FAR] = 0 & context.next < LINES then
    alias l: context.next do
      bit := bitmap[context.slot][l];
      if COPIER_BYPASS then
        bit := bit_after(context.slot, l, bit, bitmap_pending);
        bit := bit_after(context.slot, l, bit, l3_write);
      endif;
      if bit then
        context.state[l] := SKIPPED;
      else
        context.state[l] := READ_WAIT;
      endif;
      l := l + 1;
    endalias;
  endif;

  -- Copier requests to the output stages
  for t: tier_t do
    copy_read[t] := LINES;
    copy_write[t] := false;
  endfor;
  if context.active then
    for l: line_t do
      if copy_read[slot[context.slot].source] = LINES & context.state[l] = READ_WAIT then
        copy_read[slot[context.slot].source] := l;
      endif;
    endfor;
    if slot[context.slot].pointer < LINES then
      if context.state[slot[context.slot].pointer] = BUFFERED then
        copy_write[slot[context.slot].target] := true;
      endif;
    endif;
  endif;

  -- Tier output stages, each idle while its answer register is full
  for t: tier_t do
    if ready[t] & answer[t].kind = NO_ANSWER then
      chosen := false;
      if copy_read[t] < LINES | copy_write[t] then
        chosen := start_count[t] = 0 | round_robin[t];
      endif;
      if chosen then
        round_robin[t] := false;
        if copy_write[t] then
          alias ss: slot[context.slot] do
            memory[context.page][t][ss.pointer] := context.buffer[ss.pointer];
            context.state[ss.pointer] := WRITTEN;
            ss.pointer := ss.pointer + 1;
          endalias;
        else
          answered[t] := true;
          answer[t].kind := COPY_ANSWER;
          answer[t].page := context.page;
          answer[t].line := copy_read[t];
          answer[t].value := memory[context.page][t][copy_read[t]];
          context.state[copy_read[t]] := READ_ANSWER;
        endif;
      elsif start_count[t] > 0 then
        round_robin[t] := true;
        r := queue[t].entry[0];
        pop(t);
        switch r.kind
          case HOST_READ:
            if memory[r.page][t][r.line] != r.value then
              error "host read does not see the last host write";
            endif;
          case HOST_WRITE:
            if context.active & context.page = r.page & slot[context.slot].source = t
               & context.state[r.line] != UNTOUCHED then
              error "host write reached the source after its line was copied";
            endif;
            memory[r.page][t][r.line] := r.value;
          case TABLE_READ:
            answered[t] := true;
            answer[t].kind := TABLE_ANSWER;
            answer[t].page := r.page;
            answer[t].tier := table_entry[r.page];
          case TABLE_WRITE_REQ:
            table_entry[r.page] := r.tier;
        endswitch;
        if context.active & context.started then
          if context.wait[t] > 0 then context.wait[t] := context.wait[t] - 1; endif;
        endif;
      endif;
    endif;
  endfor;

  -- Answers of the previous cycle, copy answers always taken
  for t: tier_t do
    if answer[t].kind != NO_ANSWER & !answered[t] then
      switch answer[t].kind
        case COPY_ANSWER:
          if !context.active | context.page != answer[t].page
             | context.state[answer[t].line] != READ_ANSWER then
            error "copy answer that no context expects";
          endif;
          context.buffer[answer[t].line] := answer[t].value;
          context.state[answer[t].line] := BUFFERED;
          taken := true;
        case TABLE_ANSWER:
          if !fetch_active[answer[t].page] then error "table answer without a fetch"; endif;
          if fill_full then
            if FILL_RESERVE then error "table answer without a reserved fill buffer"; endif;
            taken := false;
          else
            fill_full := true;
            fill_page := answer[t].page;
            fill_tier := answer[t].tier;
            taken := true;
          endif;
        else
          taken := false;
      endswitch;
      if taken then
        answer[t].kind := NO_ANSWER;
        undefine answer[t].page;
        undefine answer[t].line;
        undefine answer[t].value;
        undefine answer[t].tier;
      endif;
    endif;
  endfor;

  -- Pointer passes a skipped line
  if context.active then
    alias ss: slot[context.slot] do
      if ss.pointer < LINES then
        if context.state[ss.pointer] = SKIPPED then ss.pointer := ss.pointer + 1; endif;
      endif;
    endalias;
  endif;

  -- Copier waits behind requests already queued at allocation
  if context.active & !context.started then
    for t: tier_t do
      context.wait[t] := queue[t].count;
    endfor;
    context.started := true;
  endif;

  -- Bitmap writes land one cycle after L3
  if bitmap_pending.valid then
    if bitmap_pending.row then
      for l: line_t do bitmap[bitmap_pending.slot][l] := false; endfor;
    else
      bitmap[bitmap_pending.slot][bitmap_pending.line] := true;
    endif;
  endif;
  bitmap_pending := l3_write;
  hold_new := next_hold;
  miss_new := next_miss;
endrule;
endruleset;

-- Toggles only when every request has drained, so that a stuck state stutters.
rule "rest"
  quiescent() & hosts_left = 0
==>
begin
  resting := !resting;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot for a page"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].live & slot[t].live) -> slot[s].page != slot[t].page
  endforall endforall;

invariant "held requests name a live slot of their page"
  forall i: 0..HOLDS-1 do
    i < hold_count -> (slot[hold[i].slot].live & slot[hold[i].slot].page = hold[i].page)
  endforall;

invariant "cached mapping is the page's home"
  forall p: page_t do
    (cache_valid[p] & !page_has_slot(p)) -> cache_tier[p] = home[p]
  endforall;

invariant "home holds every line when idle"
  quiescent() ->
    forall p: page_t do forall l: line_t do
      memory[p][home[p]][l] = last_write[p][l]
    endforall endforall;

liveness "every request drains" quiescent();
