const
  BUFFER_ENTRIES: 5;
  TABLE_BUFFER_ENTRIES: 3;
  QUEUE_ENTRIES: 10;
  DRAIN_GUARD: 1;
  WALK_DECIDES_AT_WRITE: 1;
  WALK_WAITS: 1;
  SEND_EVERY_OTHER: 0;
  FLUSH_REQUESTS: 1;
  FLUSH_HOLDS_AFTER_PASS: 1;
  ONLY_START: 0;
  MUTANT: 0;

type
  front_t: enum { F_EMPTY, F_OTHER, F_KEY0, F_KEY1, F_REQ, F_REP };
  rec_t: enum { R_NONE, R_BUBBLE, R_ID0, R_ID1, R_FRESH0, R_FRESH1 };
  src_t: enum { S_BANK, S_BUFFER, S_C4, S_OWN };
  tracked_t: 0..1;
  cstage_t: record id: rec_t; src: src_t; cur: boolean; tag: boolean; end;
  entry_t: record id: rec_t; cur: boolean; end;
  pend_t: enum { P_FREE, P_PENDING, P_EXPIRED };
  inst_t: enum { I_IDLE, I_WAIT, I_READ1, I_READ2, I_WRITE1, I_WRITE2, I_DRAIN };
  bucket_t: 0..1;

var
  front: array [0..4] of front_t;          -- M, H1, H2, K1, K2
  c: array [1..4] of cstage_t;             -- C1..C4
  buffer: record n: 0..BUFFER_ENTRIES; e: array [0..BUFFER_ENTRIES-1] of entry_t; end;
  bank_cur: array [tracked_t] of boolean;
  queue: 0..QUEUE_ENTRIES;
  tag_next: boolean;                       -- tag of the next record into C1
  tag_queue: boolean;                      -- tag expected at the queue input
  epoch: boolean;
  pend: pend_t;
  pend_epoch: boolean;
  key_valid: array [tracked_t] of boolean; -- way entry written and not cleared
  key_epoch: array [tracked_t] of boolean;
  ref_installed: array [tracked_t] of boolean;
  visited: array [bucket_t] of boolean;
  walk_bucket: bucket_t;
  walk_read: boolean;
  walk_keep: array [0..2] of boolean;      -- entries judged live at the walk read
  cm_inflight: boolean;
  flush_req: boolean;
  hold: boolean;
  inst: inst_t;
  inst_target: tracked_t;
  datapath: boolean;                       -- start state: data only, table fixed
  capacity: 0..BUFFER_ENTRIES;             -- write buffer entries in this start state
  stalls: boolean;                         -- start state: the record writer may stall
  start: 1..3;                             -- 1 datapath, 2 backpressure, 3 table

-- FUNCTIONS
function tracked(r: rec_t): boolean; begin return r = R_ID0 | r = R_ID1; end;
function index(r: rec_t): tracked_t; begin if r = R_ID1 then return 1; endif; return 0; end;
function is_record(r: rec_t): boolean; begin return r != R_NONE & r != R_BUBBLE; end;

function bank_of(r: rec_t): 0..1;
begin
  if r = R_ID1 | r = R_FRESH1 then return 1; endif;
  return 0;
end;

function key_live(t: tracked_t): boolean;
begin
  return key_valid[t] & key_epoch[t] = epoch;
end;

function pend_live(): boolean;
begin
  return pend = P_PENDING & pend_epoch = epoch;
end;

function bucket_of_key(t: tracked_t): bucket_t; begin return t; end;

function rec_of(t: tracked_t): rec_t;
begin
  if t = 1 then return R_ID1; endif;
  return R_ID0;
end;

function front_busy(): boolean;
begin
  return exists s: 0..4 do front[s] != F_EMPTY end;
end;

function lookups_waiting(): boolean;
begin
  return exists s: 0..3 do front[s] != F_EMPTY end;
end;

function c_busy(): boolean;
begin
  return exists s: 1..4 do c[s].id != R_NONE end;
end;

function in_flight(): 0..9;
var n: 0..9;
begin
  n := 0;
  for s: 0..4 do if front[s] != F_EMPTY then n := n + 1; endif; endfor;
  for s: 1..4 do if c[s].id != R_NONE then n := n + 1; endif; endfor;
  return n;
end;

function guard_count(): 0..9;
var n: 0..9;
begin
  if MUTANT != 5 then return in_flight(); endif;
  n := 0;
  for s: 1..4 do if c[s].id != R_NONE then n := n + 1; endif; endfor;
  return n;
end;

function buffer_slot(r: rec_t): 0..BUFFER_ENTRIES;
begin
  for k: 0..BUFFER_ENTRIES-1 do
    if k < buffer.n & buffer.e[k].id = r & tracked(r) then return k; endif;
  endfor;
  return BUFFER_ENTRIES;
end;

function pass_done(): boolean;
begin
  return forall b: bucket_t do visited[b] end;
end;

function quiet(): boolean;
begin
  return !front_busy() & !c_busy() & queue = 0 & !cm_inflight & inst = I_IDLE & !flush_req & !hold;
end;

-- table writes must not pass a descriptor that has not looked up yet
procedure table_write();
begin
  assert !lookups_waiting() "key table written while a later descriptor waits for its lookup";
end;

procedure remove_entry(k: 0..BUFFER_ENTRIES-1);
begin
  for m: 0..BUFFER_ENTRIES-2 do
    if m >= k & m + 1 < buffer.n then buffer.e[m] := buffer.e[m+1]; endif;
  endfor;
  buffer.n := buffer.n - 1;
  undefine buffer.e[buffer.n];
end;

procedure pipeline_init();
begin
  for s: 0..4 do front[s] := F_EMPTY; endfor;
  for s: 1..4 do c[s].id := R_NONE; undefine c[s].src; undefine c[s].cur; undefine c[s].tag; endfor;
  buffer.n := 0; undefine buffer.e;
  bank_cur[0] := true; bank_cur[1] := true;
  queue := 0; tag_next := false; tag_queue := false;
  epoch := false;
  pend := P_FREE; undefine pend_epoch;
  for t: tracked_t do key_valid[t] := true; key_epoch[t] := false; ref_installed[t] := true; endfor;
  for b: bucket_t do visited[b] := true; endfor;
  walk_bucket := 0; walk_read := false; undefine walk_keep;
  cm_inflight := false; flush_req := false; hold := false;
  inst := I_IDLE; undefine inst_target;
end;

startstate "datapath"
begin
  pipeline_init();
  datapath := true;
  capacity := BUFFER_ENTRIES;
  stalls := false;
  start := 1;
end;

startstate "backpressure"
begin
  pipeline_init();
  datapath := true;
  capacity := BUFFER_ENTRIES;
  stalls := true;
  start := 2;
end;

startstate "table"
begin
  pipeline_init();
  datapath := false;
  capacity := TABLE_BUFFER_ENTRIES;
  stalls := false;
  start := 3;
  for b: bucket_t do visited[b] := false; endfor;
end;

function init_now(): boolean;
begin
  return inst = I_DRAIN & !c_busy();
end;

function cm_done_now(): boolean;
begin
  if MUTANT = 19 then return front[2] = F_REQ | (front[4] = F_REP & !pend_live()) | init_now(); endif;
  if MUTANT = 16 then return front[4] = F_REQ | init_now(); endif;
  return front[4] = F_REQ | (front[4] = F_REP & !pend_live()) | init_now();
end;

function merge_may_send(): boolean;
begin
  return !hold & (!cm_inflight | cm_done_now() | MUTANT = 7)
       & guard_count() + buffer.n + 1 <= capacity
       & (in_flight() + queue + 1 <= QUEUE_ENTRIES | MUTANT = 6);
end;

function merge_choice_ok(admit: front_t): boolean;
begin
  if datapath & (admit = F_REQ | admit = F_REP) then return false; endif;
  if stalls & (admit = F_KEY0 | admit = F_KEY1) then return false; endif;
  if !datapath & (admit = F_OTHER | admit = F_KEY1) then return false; endif;
  if !merge_may_send() then return admit = F_EMPTY; endif;
  if SEND_EVERY_OTHER = 1 then
    return (admit = F_EMPTY | admit = F_KEY0 | admit = F_OTHER) & (admit != F_EMPTY) = (front[0] = F_EMPTY);
  endif;
  return true;
end;

-- ONE CORE CYCLE
ruleset admit: front_t; other: 0..2; ready: boolean; target: tracked_t do
  rule "core cycle"
    (other = 0 | front[4] = F_OTHER)
    & (target = 0 | inst = I_READ2)
    & (ready = (queue > 0) | (stalls & !ready))
    & merge_choice_ok(admit)
  ==>
  var
    port_users: 0..3;
    flip, init, cm_done, drain, copy_cur, result_cur: boolean;
    c1_bank: 0..2;
    c1_hit_buffer, c3_done, c4_new, enters: rec_t;
    next_c: array [1..4] of cstage_t;
    k: 0..BUFFER_ENTRIES;
    t: tracked_t;
  begin
    -- KEY WAY PORT
    port_users := 0;
    if front[2] != F_EMPTY then port_users := port_users + 1; endif;
    if front[4] = F_REQ then port_users := port_users + 1; endif;
    if inst = I_READ1 | inst = I_READ2 | inst = I_WRITE1 | inst = I_WRITE2 then port_users := port_users + 1; endif;
    assert port_users <= 1 "two accesses to the key ways in one cycle";
    cm_done := cm_done_now();
    init := init_now();

    -- LOOKUP RESULT ENTERING C1
    switch front[4]
    case F_KEY0, F_KEY1:
      t := 0;
      if front[4] = F_KEY1 then t := 1; endif;
      assert key_live(t) = ref_installed[t] "lookup differs from the sequential table";
      if key_live(t) then enters := rec_of(t); else enters := R_BUBBLE; endif;
    case F_OTHER:
      switch other
      case 0: enters := R_BUBBLE;
      case 1: enters := R_FRESH0;
      else enters := R_FRESH1;
      endswitch;
    case F_REQ, F_REP:
      enters := R_BUBBLE;
    else
      enters := R_NONE;
    endswitch;

    -- C3 UPDATE
    c3_done := R_NONE;
    result_cur := false;
    if tracked(c[3].id) then
      if c[3].src = S_OWN then
        assert c[4].id = c[3].id "own result taken for another connection";
        copy_cur := c[4].cur;
      else
        copy_cur := c[3].cur;
      endif;
      assert copy_cur "record updated from an old copy";
      c3_done := c[3].id;
      result_cur := true;
    endif;

    -- C2 SELECT
    undefine next_c;
    next_c[3].id := c[2].id;
    if is_record(c[2].id) then
      next_c[3].src := c[2].src;
      next_c[3].tag := c[2].tag;
      if tracked(c[2].id) & c[2].src != S_OWN then
        switch c[2].src
        case S_BANK:
          copy_cur := bank_cur[index(c[2].id)];
        case S_C4:
          assert c[4].id = c[2].id "C4 result forwarded to another connection";
          copy_cur := c[4].cur;
        else
          k := buffer_slot(c[2].id);
          copy_cur := false;
          if k != BUFFER_ENTRIES then copy_cur := buffer.e[k].cur; endif;
        endswitch;
        next_c[3].cur := copy_cur & c3_done != c[2].id;
      endif;
    endif;

    -- C1 SEARCH
    c1_bank := 2;
    c1_hit_buffer := R_NONE;
    next_c[2].id := c[1].id;
    if is_record(c[1].id) then
      next_c[2].tag := c[1].tag;
      if tracked(c[1].id) & (c[2].id = c[1].id | (MUTANT = 15 & tracked(c[2].id))) & MUTANT != 1 then
        next_c[2].src := S_OWN;
      elsif tracked(c[1].id) & (c[3].id = c[1].id | (MUTANT = 18 & tracked(c[3].id))) & MUTANT != 2 then
        next_c[2].src := S_C4;
      elsif tracked(c[1].id) & c[4].id = c[1].id & MUTANT != 3 then
        next_c[2].src := S_BUFFER;
      elsif tracked(c[1].id) & buffer_slot(c[1].id) != BUFFER_ENTRIES & MUTANT != 4 then
        next_c[2].src := S_BUFFER;
        c1_hit_buffer := c[1].id;
      else
        next_c[2].src := S_BANK;
        c1_bank := bank_of(c[1].id);
      endif;
    endif;

    -- C4 INTO THE RECORD QUEUE
    if ready then queue := queue - 1; endif;
    if is_record(c[4].id) & !(MUTANT = 11 & ready) then
      assert c[4].tag = tag_queue "records reach the queue out of merge order";
      tag_queue := !tag_queue;
      assert queue < QUEUE_ENTRIES "record queue overflow";
      queue := queue + 1;
    endif;

    -- WRITE BUFFER: DRAIN AND C4 RESULT
    drain := buffer.n > 0 & !init;
    if drain then
      drain := bank_of(buffer.e[0].id) != c1_bank;
    endif;
    if drain & (DRAIN_GUARD = 1 | DRAIN_GUARD = 3) & buffer.e[0].id = c1_hit_buffer then drain := false; endif;
    if drain & (DRAIN_GUARD = 1 | DRAIN_GUARD = 2) & tracked(c[4].id) & buffer.e[0].id = c[4].id then drain := false; endif;
    c4_new := R_NONE;
    if is_record(c[4].id) then
      k := buffer_slot(c[4].id);
      if k = BUFFER_ENTRIES | MUTANT = 10 then
        c4_new := c[4].id;
      elsif !(drain & k = 0) then
        buffer.e[k].cur := c[4].cur & c3_done != c[4].id;
      endif;
    endif;
    if drain then
      if tracked(buffer.e[0].id) then
        bank_cur[index(buffer.e[0].id)] := buffer.e[0].cur;
      endif;
      remove_entry(0);
    endif;
    if c4_new != R_NONE then
      assert buffer.n < capacity "write buffer overflow";
      buffer.e[buffer.n].id := c4_new;
      if tracked(c4_new) then buffer.e[buffer.n].cur := c[4].cur & c3_done != c4_new; endif;
      buffer.n := buffer.n + 1;
    endif;
    if tracked(c3_done) then
      bank_cur[index(c3_done)] := false;
      k := buffer_slot(c3_done);
      if k != BUFFER_ENTRIES then buffer.e[k].cur := false; endif;
    endif;

    -- CM MESSAGE AT K2
    if front[4] = F_REQ & !pend_live() then
      table_write();
      pend := P_PENDING; pend_epoch := epoch;
      if walk_read & walk_bucket = 0 then walk_read := false; undefine walk_keep; endif;
    endif;

    -- INSTALL SEQUENCE
    switch inst
    case I_WAIT:
      if !front_busy() then inst := I_READ1; endif;
    case I_READ1:
      inst := I_READ2;
    case I_READ2:
      inst_target := target;
      inst := I_WRITE1;
    case I_WRITE1:
      table_write();
      key_valid[inst_target] := true; key_epoch[inst_target] := epoch;
      ref_installed[inst_target] := true;
      if walk_read & walk_bucket = bucket_of_key(inst_target) then walk_read := false; undefine walk_keep; endif;
      inst := I_WRITE2;
    case I_WRITE2:
      table_write();
      pend := P_FREE; undefine pend_epoch;
      if walk_read & walk_bucket = 0 then walk_read := false; undefine walk_keep; endif;
      inst := I_DRAIN;
    case I_DRAIN:
      if init then
        bank_cur[inst_target] := true;
        k := buffer_slot(rec_of(inst_target));
        if k != BUFFER_ENTRIES & MUTANT != 9 then remove_entry(k);
        elsif k != BUFFER_ENTRIES then buffer.e[k].cur := false; endif;
        inst := I_IDLE; undefine inst_target;
      endif;
    else
    endswitch;
    if front[4] = F_REP & pend_live() then inst := I_WAIT; endif;

    -- WALK
    if datapath then
    elsif walk_read & (port_users = 0 | MUTANT = 14) then
      assert port_users = 0 "two accesses to the key ways in one cycle";
      t := walk_bucket;
      if key_valid[t] & (key_epoch[t] != epoch | MUTANT = 12)
         & (WALK_DECIDES_AT_WRITE = 1 | !walk_keep[t]) then
        assert key_epoch[t] != epoch "walk cleared a live entry";
        key_valid[t] := false; undefine key_epoch[t];
      endif;
      if t = 0 & pend != P_FREE & (WALK_DECIDES_AT_WRITE = 1 | !walk_keep[2]) then
        if pend_epoch != epoch | pend = P_EXPIRED then pend := P_FREE; undefine pend_epoch; endif;
      endif;
      if MUTANT != 17 then visited[t] := true; endif;
      walk_bucket := 1 - t;
      walk_read := false; undefine walk_keep;
    elsif walk_read & WALK_WAITS = 0 then
      walk_read := false; undefine walk_keep;
    elsif !walk_read & port_users = 0 then
      walk_read := true;
      t := walk_bucket;
      if WALK_DECIDES_AT_WRITE = 0 then
        walk_keep[t] := key_live(t);
        walk_keep[1 - t] := false;
        walk_keep[2] := pend_live();
      endif;
    endif;

    -- FLUSH
    flip := hold & (!front_busy() | MUTANT = 8) & inst = I_IDLE & (pass_done() | MUTANT = 13);
    if flip then
      table_write();
      epoch := !epoch;
      for b: bucket_t do visited[b] := false; endfor;
      for u: tracked_t do ref_installed[u] := false; endfor;
      flush_req := false;
      hold := false;
    elsif flush_req & (FLUSH_HOLDS_AFTER_PASS = 0 | pass_done() | MUTANT = 13) then
      hold := true;
    endif;

    -- MERGE
    if admit = F_REQ | admit = F_REP then
      cm_inflight := true;
    elsif cm_done then
      cm_inflight := false;
    endif;

    -- SHIFT
    next_c[4].id := c[3].id;
    if is_record(c[3].id) then
      next_c[4].tag := c[3].tag;
      if tracked(c[3].id) then next_c[4].cur := result_cur; endif;
    endif;
    next_c[1].id := enters;
    if is_record(enters) then
      next_c[1].tag := tag_next;
      tag_next := !tag_next;
    endif;
    c := next_c;
    for s: 0..3 do front[4 - s] := front[3 - s]; endfor;
    front[0] := admit;
  end;
end;

rule "ring writes FLUSH"
  !datapath & FLUSH_REQUESTS = 1 & !flush_req
==> begin flush_req := true; end;

rule "pending entry expires"
  !datapath & pend = P_PENDING
==> begin pend := P_EXPIRED; end;

-- PROPERTIES
invariant "one buffer entry per connection"
  forall m: 0..BUFFER_ENTRIES-1 do forall n: 0..BUFFER_ENTRIES-1 do
    (m < n & n < buffer.n & tracked(buffer.e[m].id)) -> buffer.e[m].id != buffer.e[n].id
  end end;

invariant "newest copy has one home"
  forall t: tracked_t do
    (c[4].id = rec_of(t) -> c[4].cur)
    & ((c[4].id != rec_of(t) & buffer_slot(rec_of(t)) != BUFFER_ENTRIES) -> buffer.e[buffer_slot(rec_of(t))].cur)
    & ((c[4].id != rec_of(t) & buffer_slot(rec_of(t)) = BUFFER_ENTRIES) -> bank_cur[t])
  end;

liveness "pipeline drains" SEND_EVERY_OTHER = 1 | quiet();
liveness "flush completes" !flush_req;
liveness "walk completes a pass" datapath | pass_done();

-- RUN SELECTION

assume "selected start state" ONLY_START = 0 | start = ONLY_START;
