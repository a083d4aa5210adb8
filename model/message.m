const
  LANE_SENDS: 3;
  SKEW: 2;
  IDLE_TIMEOUT: 2;
  REORDER_DEPTH: 3;
  TRANSIT_DEPTH: SKEW + 1;
  TS_MAX: 47;

  FIFO_DEPTH: 2;
  FIFO_SENDS: 4;
  FIFO_RESETS: 2;
  CLEAR_WAITS_FOR_ACK_LOW: 1;

  RING_REQUESTS: 3;
  RING_RESETS: 2;
  CORE_RESET_AFTER_RING_SETTLES: 1;

  PAIRS: 2;
  QPS: 2;
  BUCKETS: 2;
  WAYS: 3;
  IDS: 3;
  CM_SENDS: 4;
  ANY_SENDS: 3;
  REP_TAP_LOSS: 1;
  DATA_SENDS: 1;
  FLUSHES: 1;
  RING_INSTALLS: 1;
  CORE_RESETS: 1;
  WIRE_DEPTH: 2;
  FRONT_DEPTH: 2;
  BACK_DEPTH: 1;
  ORPHAN_MISPAIR_DOCUMENTED: 1;
  GIVE_UP: 1;
  KEYS: PAIRS * (1 + 2 * QPS);

  ONLY_PART: 0;
  MUTANT: 0;

type
  part_t: enum { ORDER_PART, FIFO_PART, RING_PART, TABLE_PART };

  lane_t: 0..1;
  ts_t: 0..TS_MAX;
  buffered_t: record ts: ts_t; arrival: ts_t; end;
  transit_queue_t: record n: 0..TRANSIT_DEPTH; e: array [0..TRANSIT_DEPTH-1] of ts_t; end;
  reorder_t: record n: 0..REORDER_DEPTH; e: array [0..REORDER_DEPTH-1] of buffered_t; end;
  lane_state_t: record sent: 0..LANE_SENDS; sent_now: boolean; transit: transit_queue_t; reorder: reorder_t; end;

  pointer_t: 0..2*FIFO_DEPTH-1;
  slot_t: 0..FIFO_DEPTH-1;
  sequence_t: 0..FIFO_SENDS;
  fifo_entry_t: record fresh: boolean; seq: sequence_t; end;

  request_t: 0..RING_REQUESTS;
  request_id_t: 1..RING_REQUESTS;
  node_t: enum { NODE_IDLE, NODE_HOLD, NODE_WAIT, NODE_RESP };

  pair_t: 0..PAIRS-1;
  qp_t: 0..QPS-1;
  bucket_t: 0..BUCKETS-1;
  way_index_t: 0..WAYS-1;
  id_t: 0..IDS-1;
  id_count_t: 0..IDS;
  ep_t: 0..1;
  key_t: 0..KEYS-1;
  version_t: 0..3;
  way_state_t: enum { W_FREE, W_PEND, W_INST };
  way_t: record
    state: way_state_t; key: key_t; epoch: boolean;
    qx: qp_t; age: 0..3; expired: boolean;
    id: id_t; ep: ep_t;
  end;
  requester_state_t: enum { X_IDLE, X_WAIT, X_CONN };
  kind_t: enum { D_REQ, D_REP, D_DATA };
  descriptor_t: record
    kind: kind_t; pair: pair_t; qp: qp_t; dir: ep_t;
    requester: qp_t; alone: boolean;
    version: version_t; first: boolean;
  end;
  update_t: record id: id_t; ep: ep_t; first: boolean; end;
  inst_t: enum { I_IDLE, I_INIT };

  order_t: record
    now: ts_t;
    lane: array [lane_t] of lane_state_t;
  end;

  fifo_t: record
    tap_reset: boolean;
    tap_reset_settled: boolean;
    tap_in_reset: boolean;
    tap_ack: boolean;
    cr_sync: boolean;
    wp: pointer_t;
    rp_copy: pointer_t;
    rp_torn: boolean;
    core_reset: boolean;
    core_reset_settled: boolean;
    core_clear: boolean;
    tap_in_reset_sync: boolean;
    tap_ack_sync: boolean;
    rp: pointer_t;
    wp_copy: pointer_t;
    wp_torn: boolean;
    mem: array [slot_t] of fifo_entry_t;
    offered: sequence_t;
    last_read: sequence_t;
    resets: 0..FIFO_RESETS;
    tap_clocked: boolean;
    core_clocked: boolean;
    clear_pending: boolean;
    tap_reset_crossed: boolean;
    core_reset_crossed: boolean;
    from_power_on: boolean;
  end;

  ring_t: record
    ring_reset: boolean;
    ring_reset_settled: boolean;
    core_reset: boolean;
    core_reset_settled: boolean;
    ring_clocked: boolean;
    ring_in_reset_sync: boolean;
    req: boolean;
    ack: boolean;
    req_sync: boolean;
    ack_sync: boolean;
    payload: request_t;
    node: node_t;
    hold: request_t;
    resp: request_t;
    started: boolean;
    next_request: request_t;
    handed: array [request_id_t] of boolean;
    executed: array [request_id_t] of boolean;
    answered: array [request_id_t] of boolean;
    resets: 0..RING_RESETS;
    from_power_on: boolean;
  end;

  table_t: record
    -- hosts
    requester: array [pair_t] of array [qp_t] of requester_state_t;
    requester_peer: array [pair_t] of array [qp_t] of qp_t;
    responder_busy: array [pair_t] of array [qp_t] of boolean;
    responder_peer: array [pair_t] of array [qp_t] of qp_t;
    net_req: array [pair_t] of array [qp_t] of boolean;
    net_rep: array [pair_t] of array [qp_t] of 0..QPS;
    -- core
    wire: record n: 0..WIRE_DEPTH; e: array [0..WIRE_DEPTH-1] of descriptor_t; end;
    front: record n: 0..FRONT_DEPTH; e: array [0..FRONT_DEPTH-1] of descriptor_t; end;
    back: record n: 0..BACK_DEPTH; e: array [0..BACK_DEPTH-1] of update_t; end;
    tbl: array [bucket_t] of array [way_index_t] of way_t;
    epoch: boolean;
    id_counter: id_count_t;
    visited: array [bucket_t] of boolean;
    cm_inflight: boolean;
    flush_req: boolean;
    install_req: boolean;
    install_pair: pair_t; install_x: qp_t; install_y: qp_t;
    inst: inst_t;
    inst_id: id_t;
    inst_from_rep: boolean;
    record_seen: array [id_t] of array [ep_t] of boolean;
    -- reference and ghosts
    reference_seen: array [id_t] of array [ep_t] of boolean;
    version: version_t;
    clean: array [pair_t] of array [qp_t] of boolean;
    clean_peer: array [pair_t] of array [qp_t] of qp_t;
    cm_left: 0..CM_SENDS;
    any_left: 0..ANY_SENDS;
    host_pairs: 0..PAIRS;
    data_left: 0..DATA_SENDS;
    flush_left: 0..FLUSHES;
    installs_left: 0..RING_INSTALLS;
    reset_left: 0..CORE_RESETS;
  end;

var
  part: part_t;
  order: order_t;
  fifo: fifo_t;
  ring: ring_t;
  table: table_t;

-- LANES AND MERGE

function other(l: lane_t): lane_t; begin return 1 - l; end;

function head_age(l: lane_t): ts_t;
begin
  return order.now - order.lane[l].reorder.e[0].arrival;
end;

function merge_picks(l: lane_t): boolean;
var o: lane_t;
begin
  o := other(l);
  if order.lane[l].reorder.n = 0 then return false; endif;
  if order.lane[o].reorder.n > 0 then
    if l = 0 then return order.lane[0].reorder.e[0].ts <= order.lane[1].reorder.e[0].ts;
    else return order.lane[1].reorder.e[0].ts < order.lane[0].reorder.e[0].ts; endif;
  endif;
  return head_age(l) >= IDLE_TIMEOUT | order.lane[l].reorder.n = REORDER_DEPTH | MUTANT = 1;
end;

function oldest_waiting(l: lane_t; ts: ts_t): boolean;
begin
  for k: 0..TRANSIT_DEPTH-1 do
    if k < order.lane[l].transit.n & order.lane[l].transit.e[k] < ts then return false; endif;
  endfor;
  for k: 0..REORDER_DEPTH-1 do
    if k < order.lane[l].reorder.n & order.lane[l].reorder.e[k].ts < ts then return false; endif;
  endfor;
  return true;
end;

function gap_limit(): ts_t;
begin
  if SKEW > IDLE_TIMEOUT then return SKEW + 1; endif;
  return IDLE_TIMEOUT + 1;
end;

-- Time is kept relative to the oldest value in use, and a gap wider than
-- any timer is shortened to that width, so the state stays finite while
-- every comparison and every timer keeps its outcome.
procedure normalize();
var map: array [ts_t] of ts_t; in_use: array [ts_t] of boolean; prev: ts_t; seen: boolean;
begin
  for l: lane_t do
    for k: 0..REORDER_DEPTH-1 do
      if k < order.lane[l].reorder.n & order.now - order.lane[l].reorder.e[k].arrival > IDLE_TIMEOUT then
        order.lane[l].reorder.e[k].arrival := order.now - IDLE_TIMEOUT;
      endif;
    endfor;
  endfor;
  for v: ts_t do in_use[v] := false; endfor;
  in_use[order.now] := true;
  for l: lane_t do
    for k: 0..TRANSIT_DEPTH-1 do
      if k < order.lane[l].transit.n then in_use[order.lane[l].transit.e[k]] := true; endif;
    endfor;
    for k: 0..REORDER_DEPTH-1 do
      if k < order.lane[l].reorder.n then in_use[order.lane[l].reorder.e[k].ts] := true; in_use[order.lane[l].reorder.e[k].arrival] := true; endif;
    endfor;
  endfor;
  seen := false;
  prev := 0;
  for v: ts_t do
    if in_use[v] then
      if !seen then map[v] := 0;
      elsif v - prev > gap_limit() then map[v] := map[prev] + gap_limit();
      else map[v] := map[prev] + (v - prev); endif;
      seen := true;
      prev := v;
    endif;
  endfor;
  for l: lane_t do
    for k: 0..TRANSIT_DEPTH-1 do
      if k < order.lane[l].transit.n then order.lane[l].transit.e[k] := map[order.lane[l].transit.e[k]]; endif;
    endfor;
    for k: 0..REORDER_DEPTH-1 do
      if k < order.lane[l].reorder.n then
        order.lane[l].reorder.e[k].ts := map[order.lane[l].reorder.e[k].ts];
        order.lane[l].reorder.e[k].arrival := map[order.lane[l].reorder.e[k].arrival];
      endif;
    endfor;
  endfor;
  order.now := map[order.now];
end;

function timer_running(): boolean;
begin
  for l: lane_t do
    if order.lane[l].transit.n > 0 then return true; endif;
    if order.lane[l].sent_now & order.lane[l].sent < LANE_SENDS then return true; endif;
    for k: 0..REORDER_DEPTH-1 do
      if k < order.lane[l].reorder.n & order.now - order.lane[l].reorder.e[k].arrival < IDLE_TIMEOUT then return true; endif;
    endfor;
  endfor;
  return false;
end;

function deadline_allows_tick(): boolean;
begin
  for l: lane_t do
    for k: 0..TRANSIT_DEPTH-1 do
      if k < order.lane[l].transit.n & order.now + 1 - order.lane[l].transit.e[k] > SKEW then return false; endif;
    endfor;
  endfor;
  return true;
end;

startstate "lanes"
begin
  part := ORDER_PART; undefine fifo; undefine ring; undefine table;
  order.now := 0;
  for l: lane_t do
    order.lane[l].sent := 0; order.lane[l].sent_now := false;
    order.lane[l].transit.n := 0; undefine order.lane[l].transit.e;
    order.lane[l].reorder.n := 0; undefine order.lane[l].reorder.e;
  endfor;
end;

ruleset l: lane_t do
  rule "tap sends descriptor"
    part = ORDER_PART & (order.lane[l].sent < LANE_SENDS & !order.lane[l].sent_now & order.lane[l].transit.n < TRANSIT_DEPTH)
  ==>
  begin
    order.lane[l].transit.e[order.lane[l].transit.n] := order.now;
    order.lane[l].transit.n := order.lane[l].transit.n + 1;
    order.lane[l].sent := order.lane[l].sent + 1;
    order.lane[l].sent_now := true;
  end;

  rule "descriptor reaches reorder buffer"
    part = ORDER_PART & (order.lane[l].transit.n > 0 & order.lane[l].reorder.n < REORDER_DEPTH)
  ==>
  var n: 0..REORDER_DEPTH;
  begin
    n := order.lane[l].reorder.n;
    order.lane[l].reorder.e[n].ts := order.lane[l].transit.e[0];
    order.lane[l].reorder.e[n].arrival := order.now;
    order.lane[l].reorder.n := n + 1;
    for k: 0..TRANSIT_DEPTH-2 do
      if k + 1 < order.lane[l].transit.n then order.lane[l].transit.e[k] := order.lane[l].transit.e[k+1]; endif;
    endfor;
    order.lane[l].transit.n := order.lane[l].transit.n - 1;
    undefine order.lane[l].transit.e[order.lane[l].transit.n];
    normalize();
  end;

  rule "merge sends head"
    part = ORDER_PART & (merge_picks(l))
  ==>
  begin
    assert oldest_waiting(other(l), order.lane[l].reorder.e[0].ts) "record out of timestamp order";
    for k: 0..REORDER_DEPTH-2 do
      if k + 1 < order.lane[l].reorder.n then order.lane[l].reorder.e[k] := order.lane[l].reorder.e[k+1]; endif;
    endfor;
    order.lane[l].reorder.n := order.lane[l].reorder.n - 1;
    undefine order.lane[l].reorder.e[order.lane[l].reorder.n];
    normalize();
  end;
end;

rule "time step"
  part = ORDER_PART & (timer_running() & deadline_allows_tick())
==>
begin
  order.now := order.now + 1;
  for l: lane_t do order.lane[l].sent_now := false; endfor;
  normalize();
end;

function drained(): boolean;
begin
  return forall l: lane_t do order.lane[l].sent = LANE_SENDS & order.lane[l].transit.n = 0 & order.lane[l].reorder.n = 0 end;
end;

rule "lanes idle"
  part = ORDER_PART & (drained())
==> begin end;

-- LANE FIFO RESET HANDSHAKE

-- A synchronized copy follows its source at any later time and may skip
-- values. A pointer copy is refreshed with every handshake bit that crosses
-- the same way, because both synchronizers have the same depth; the one-edge
-- skew that metastability adds between them is covered by the registered
-- acknowledge stage and is not modelled. A pointer that is cleared jumps
-- several Gray bits, so its copy may read any value until it settles.

function used(w: pointer_t; r: pointer_t): pointer_t;
begin
  return (w + 2*FIFO_DEPTH - r) % (2*FIFO_DEPTH);
end;

function lane_open(): boolean;
begin
  return !fifo.tap_reset & !fifo.core_reset & !fifo.tap_in_reset & !fifo.tap_ack & !fifo.cr_sync & !fifo.core_clear & !fifo.clear_pending & !fifo.tap_ack_sync;
end;

procedure lose_entries();
begin
  for s: slot_t do fifo.mem[s].fresh := false; endfor;
end;

procedure clear_write_pointer();
begin
  if fifo.wp != 0 then fifo.wp_torn := true; endif;
  fifo.wp := 0;
  lose_entries();
end;

procedure clear_read_pointer();
begin
  if fifo.rp != 0 then fifo.rp_torn := true; endif;
  fifo.rp := 0;
end;

-- one tap clock edge; offer is a descriptor arriving in this cycle
procedure tap_edge(offer: boolean);
var can_write: boolean; seq: sequence_t;
begin
  can_write := !fifo.tap_reset & !fifo.tap_in_reset & !fifo.tap_ack & !fifo.cr_sync;
  if offer then
    fifo.offered := fifo.offered + 1;
    seq := fifo.offered;
    if can_write & (used(fifo.wp, fifo.rp_copy) < FIFO_DEPTH | (MUTANT = 4 & used(fifo.wp, fifo.rp_copy) = FIFO_DEPTH)) then
      assert !fifo.mem[fifo.wp % FIFO_DEPTH].fresh "write over an unread FIFO entry";
      fifo.mem[fifo.wp % FIFO_DEPTH].fresh := true;
      fifo.mem[fifo.wp % FIFO_DEPTH].seq := seq;
      fifo.wp := (fifo.wp + 1) % (2*FIFO_DEPTH);
    endif;
  endif;
  -- A reset is released only after a level held through it has crossed to
  -- the other side, which the four-cycle minimum reset gives.
  if fifo.tap_reset then
    fifo.tap_in_reset := true;
    if fifo.core_clocked & fifo.cr_sync = fifo.core_clear & !fifo.rp_torn & fifo.rp_copy = fifo.rp then fifo.tap_reset_settled := true; endif;
  elsif fifo.cr_sync & MUTANT != 5 then
    fifo.tap_in_reset := false;
  endif;
  fifo.tap_ack := fifo.cr_sync;
  if fifo.cr_sync then clear_write_pointer(); endif;
  fifo.tap_clocked := true;
end;

function tap_edge_changes(): boolean;
begin
  return (fifo.tap_reset & (!fifo.tap_in_reset | (!fifo.tap_reset_settled & fifo.core_clocked & fifo.cr_sync = fifo.core_clear & !fifo.rp_torn & fifo.rp_copy = fifo.rp) | !fifo.tap_clocked)) | (!fifo.tap_reset & fifo.tap_in_reset & fifo.cr_sync & MUTANT != 5)
       | fifo.tap_ack != fifo.cr_sync | (fifo.cr_sync & fifo.wp != 0);
end;

-- one core clock edge; read is a pop into the reorder buffer
function core_clear_next(): boolean;
begin
  if CLEAR_WAITS_FOR_ACK_LOW = 0 then return fifo.core_reset | fifo.tap_in_reset_sync | (fifo.core_clear & !fifo.tap_ack_sync); endif;
  if fifo.core_clear then return !(fifo.tap_ack_sync & !fifo.core_reset & !fifo.tap_in_reset_sync); endif;
  return (fifo.clear_pending | fifo.core_reset | fifo.tap_in_reset_sync) & !fifo.tap_ack_sync;
end;

function pending_next(): boolean;
begin
  if MUTANT = 10 then return true; endif;
  if CLEAR_WAITS_FOR_ACK_LOW = 0 then return false; endif;
  return (fifo.clear_pending | fifo.core_reset | fifo.tap_in_reset_sync) & !(fifo.core_clear & fifo.tap_ack_sync & !fifo.core_reset & !fifo.tap_in_reset_sync);
end;

function can_read_now(): boolean;
begin
  return !fifo.core_reset & !fifo.core_clear & !fifo.clear_pending & !fifo.tap_ack_sync & fifo.rp != fifo.wp_copy;
end;

procedure core_edge(read: boolean);
var next_clear: boolean; next_pending: boolean;
begin
  next_clear := core_clear_next();
  next_pending := pending_next();
  if read & can_read_now() then
    assert fifo.mem[fifo.rp % FIFO_DEPTH].fresh | MUTANT = 3 "stale FIFO entry read";
    assert fifo.mem[fifo.rp % FIFO_DEPTH].seq > fifo.last_read "FIFO entry read twice or out of order";
    fifo.last_read := fifo.mem[fifo.rp % FIFO_DEPTH].seq;
    fifo.mem[fifo.rp % FIFO_DEPTH].fresh := false;
    if MUTANT != 3 then fifo.rp := (fifo.rp + 1) % (2*FIFO_DEPTH); endif;
  endif;
  if fifo.core_clear & (fifo.tap_ack_sync | MUTANT = 2) then clear_read_pointer(); endif;
  if fifo.core_reset & fifo.tap_clocked & fifo.tap_in_reset_sync = fifo.tap_in_reset & fifo.tap_ack_sync = fifo.tap_ack & !fifo.wp_torn & fifo.wp_copy = fifo.wp then
    fifo.core_reset_settled := true;
  endif;
  fifo.core_clear := next_clear;
  fifo.clear_pending := next_pending;
  fifo.core_clocked := true;
end;

function core_edge_changes(): boolean;
begin
  return (fifo.core_reset & (!fifo.core_clear | (!fifo.core_reset_settled & fifo.tap_clocked & fifo.tap_in_reset_sync = fifo.tap_in_reset & fifo.tap_ack_sync = fifo.tap_ack & !fifo.wp_torn & fifo.wp_copy = fifo.wp)))
       | (fifo.core_clear & fifo.tap_ack_sync & fifo.rp != 0)
       | fifo.core_clear != core_clear_next() | fifo.clear_pending != pending_next() | !fifo.core_clocked;
end;


ruleset w0: pointer_t; r0: pointer_t; wc: pointer_t; rc: pointer_t; b: 0..63 do
  startstate "fifo power-on"
  begin
    part := FIFO_PART; undefine order; undefine ring; undefine table;
    fifo.tap_reset := true; fifo.core_reset := true;
    fifo.tap_reset_settled := false; fifo.core_reset_settled := false;
    fifo.wp := w0; fifo.rp := r0; fifo.wp_copy := wc; fifo.rp_copy := rc;
    fifo.wp_torn := false; fifo.rp_torn := false;
    fifo.tap_in_reset := (b & 1) != 0;
    fifo.tap_ack := (b & 2) != 0;
    fifo.cr_sync := (b & 4) != 0;
    fifo.core_clear := (b & 8) != 0;
    fifo.tap_in_reset_sync := (b & 16) != 0;
    fifo.tap_ack_sync := (b & 32) != 0;
    for s: slot_t do fifo.mem[s].fresh := false; undefine fifo.mem[s].seq; endfor;
    fifo.offered := 0; fifo.last_read := 0;
    fifo.tap_clocked := false; fifo.core_clocked := false;
    fifo.clear_pending := false; fifo.tap_reset_crossed := false; fifo.core_reset_crossed := false;
    fifo.from_power_on := true;
    fifo.resets := FIFO_RESETS;
  end;
end;

startstate "fifo open at pointer 3"
begin
  part := FIFO_PART; undefine order; undefine ring; undefine table;
  fifo.tap_reset := false; fifo.core_reset := false;
  fifo.tap_reset_settled := false; fifo.core_reset_settled := false;
  fifo.wp := 3; fifo.rp := 3; fifo.wp_copy := 3; fifo.rp_copy := 3;
  fifo.wp_torn := false; fifo.rp_torn := false;
  fifo.tap_in_reset := false; fifo.tap_ack := false; fifo.cr_sync := false;
  fifo.core_clear := false; fifo.tap_in_reset_sync := false; fifo.tap_ack_sync := false;
  for s: slot_t do fifo.mem[s].fresh := false; undefine fifo.mem[s].seq; endfor;
  fifo.offered := 0; fifo.last_read := 0;
  fifo.tap_clocked := true; fifo.core_clocked := true;
  fifo.clear_pending := false; fifo.tap_reset_crossed := false; fifo.core_reset_crossed := false;
  fifo.from_power_on := false;
  fifo.resets := FIFO_RESETS;
end;

rule "tap edge with descriptor"
  part = FIFO_PART & (!fifo.tap_reset & fifo.offered < FIFO_SENDS)
==> begin tap_edge(true); end;

rule "tap edge"
  part = FIFO_PART & (tap_edge_changes())
==> begin tap_edge(false); end;

rule "core edge with pop"
  part = FIFO_PART & (can_read_now())
==> begin core_edge(true); end;

rule "core edge"
  part = FIFO_PART & (core_edge_changes())
==> begin core_edge(false); end;

rule "core sees tap_in_reset"
  part = FIFO_PART & (fifo.tap_in_reset_sync != fifo.tap_in_reset)
==> begin fifo.tap_in_reset_sync := fifo.tap_in_reset; fifo.wp_copy := fifo.wp; fifo.wp_torn := false; if fifo.tap_reset & fifo.tap_in_reset then fifo.tap_reset_crossed := true; endif; end;

rule "core sees tap_ack"
  part = FIFO_PART & (fifo.tap_ack_sync != fifo.tap_ack)
==> begin fifo.tap_ack_sync := fifo.tap_ack; fifo.wp_copy := fifo.wp; fifo.wp_torn := false; end;

rule "core sees write pointer"
  part = FIFO_PART & (!fifo.wp_torn & fifo.wp_copy != fifo.wp)
==> begin fifo.wp_copy := fifo.wp; end;

ruleset v: pointer_t do
  rule "core samples torn write pointer"
    part = FIFO_PART & (fifo.wp_torn & fifo.wp_copy != v)
  ==> begin fifo.wp_copy := v; end;

  rule "tap samples torn read pointer"
    part = FIFO_PART & (fifo.rp_torn & fifo.rp_copy != v)
  ==> begin fifo.rp_copy := v; end;
end;

rule "write pointer copy settles"
  part = FIFO_PART & (fifo.wp_torn)
==> begin fifo.wp_copy := fifo.wp; fifo.wp_torn := false; end;

rule "tap sees core_clear"
  part = FIFO_PART & (fifo.cr_sync != fifo.core_clear)
==> begin fifo.cr_sync := fifo.core_clear; fifo.rp_copy := fifo.rp; fifo.rp_torn := false; if fifo.core_reset & fifo.core_clear then fifo.core_reset_crossed := true; endif; end;

rule "tap sees read pointer"
  part = FIFO_PART & (!fifo.rp_torn & fifo.rp_copy != fifo.rp)
==> begin fifo.rp_copy := fifo.rp; end;

rule "read pointer copy settles"
  part = FIFO_PART & (fifo.rp_torn)
==> begin fifo.rp_copy := fifo.rp; fifo.rp_torn := false; end;

rule "tap reset asserted"
  part = FIFO_PART & (!fifo.tap_reset & !fifo.core_reset & fifo.resets > 0)
==> begin fifo.tap_reset := true; fifo.tap_reset_settled := false; fifo.tap_reset_crossed := false; fifo.resets := fifo.resets - 1; end;

rule "tap reset released"
  part = FIFO_PART & (fifo.tap_reset & fifo.tap_reset_settled & (fifo.tap_reset_crossed | fifo.tap_in_reset_sync))
==> begin fifo.tap_reset := false; end;

rule "core reset asserted"
  part = FIFO_PART & (!fifo.tap_reset & !fifo.core_reset & fifo.resets > 0)
==> begin fifo.core_reset := true; fifo.core_reset_settled := false; fifo.core_reset_crossed := false; fifo.resets := fifo.resets - 1; end;

rule "core reset released"
  part = FIFO_PART & (fifo.core_reset & fifo.core_reset_settled & (CLEAR_WAITS_FOR_ACK_LOW = 1 | fifo.core_reset_crossed | fifo.cr_sync))
==> begin fifo.core_reset := false; end;

rule "lane idle"
  part = FIFO_PART & (lane_open() & fifo.offered = FIFO_SENDS & fifo.rp = fifo.wp & fifo.wp_copy = fifo.wp & fifo.rp_copy = fifo.rp & !fifo.wp_torn & !fifo.rp_torn)
==> begin end;

liveness "lane opens"
  part != FIFO_PART | (lane_open());

-- RING AND REGISTER HANDSHAKE

-- Odd request numbers are COMMAND writes, which the core makes only once the
-- command has started; even ones are register accesses made at once.

function is_command(k: request_t): boolean;
begin
  return k % 2 = 1;
end;

function can_execute(): boolean;
begin
  return !is_command(ring.payload) | ring.started;
end;

ruleset b: 0..31 do
  startstate "ring power-on"
  begin
    part := RING_PART; undefine order; undefine fifo; undefine table;
    ring.ring_reset := true; ring.core_reset := true;
    ring.ring_reset_settled := false; ring.core_reset_settled := false; ring.ring_clocked := false;
    ring.req := (b & 1) != 0;
    ring.ack := (b & 2) != 0;
    ring.req_sync := (b & 4) != 0;
    ring.ack_sync := (b & 8) != 0;
    ring.ring_in_reset_sync := (b & 16) != 0;
    ring.payload := 0;
    ring.node := NODE_IDLE; undefine ring.hold; undefine ring.resp;
    ring.started := false;
    ring.next_request := 1;
    for k: request_id_t do ring.handed[k] := false; ring.executed[k] := false; ring.answered[k] := false; endfor;
    ring.resets := RING_RESETS;
    ring.from_power_on := true;
  end;
end;

startstate "ring running"
begin
  part := RING_PART; undefine order; undefine fifo; undefine table;
  ring.ring_reset := false; ring.core_reset := false;
  ring.ring_reset_settled := false; ring.core_reset_settled := false; ring.ring_clocked := true;
  ring.req := false; ring.ack := false; ring.req_sync := false; ring.ack_sync := false; ring.ring_in_reset_sync := false;
  ring.payload := 0;
  ring.node := NODE_IDLE; undefine ring.hold; undefine ring.resp;
  ring.started := false;
  ring.next_request := 1;
  for k: request_id_t do ring.handed[k] := false; ring.executed[k] := false; ring.answered[k] := false; endfor;
  ring.resets := RING_RESETS;
  ring.from_power_on := false;
end;

-- MASTER AND RING NODE
rule "request frame arrives"
  part = RING_PART & (ring.next_request != 0 & ring.ring_in_reset_sync = ring.ring_reset)
==>
var k: request_t;
begin
  k := ring.next_request;
  if ring.next_request = RING_REQUESTS then ring.next_request := 0; else ring.next_request := ring.next_request + 1; endif;
  if !ring.ring_reset then
    switch ring.node
    case NODE_IDLE:
      ring.node := NODE_HOLD;
      ring.hold := k;
    case NODE_HOLD, NODE_WAIT:
      ring.answered[k] := true;
    case NODE_RESP:
    endswitch;
  endif;
end;

rule "ring node hands request over"
  part = RING_PART & (!ring.ring_reset & ring.node = NODE_HOLD & !ring.req & !ring.ack_sync)
==>
begin
  assert !ring.handed[ring.hold] "request handed over twice";
  ring.handed[ring.hold] := true;
  ring.req := true;
  ring.payload := ring.hold;
  if MUTANT = 11 then ring.node := NODE_HOLD;
  elsif MUTANT = 8 then ring.node := NODE_RESP; ring.resp := ring.hold; undefine ring.hold;
  else ring.node := NODE_WAIT; undefine ring.hold; endif;
  ring.ring_clocked := true;
end;

rule "ring node takes acknowledge"
  part = RING_PART & (!ring.ring_reset & ring.req & ring.ack_sync)
==>
begin
  ring.req := false;
  if ring.node = NODE_WAIT then
    ring.node := NODE_RESP;
    ring.resp := ring.payload;
  endif;
  ring.ring_clocked := true;
end;

rule "response frame leaves"
  part = RING_PART & (!ring.ring_reset & ring.node = NODE_RESP)
==>
begin
  assert ring.resp != 0 & ring.executed[ring.resp] "response for an access that was not made";
  assert !ring.answered[ring.resp] "second response to one request";
  ring.answered[ring.resp] := true;
  if MUTANT != 9 then undefine ring.resp; ring.node := NODE_IDLE; endif;
end;

rule "ring edge in reset"
  part = RING_PART & (ring.ring_reset & (ring.node != NODE_IDLE | (ring.req & ring.ack_sync)
    | (!ring.ring_reset_settled & ring.ring_in_reset_sync & ring.req_sync = ring.req & ring.ack_sync = ring.ack & (!ring.core_reset | ring.ack = ring.req_sync))))
==>
begin
  ring.node := NODE_IDLE;
  undefine ring.hold; undefine ring.resp;
  ring.req := ring.req & !ring.ack_sync;
  ring.ring_clocked := true;
  if ring.ring_in_reset_sync & ring.req_sync = ring.req & ring.ack_sync = ring.ack & (!ring.core_reset | ring.ack = ring.req_sync) then ring.ring_reset_settled := true; endif;
end;

-- CORE
rule "core makes access"
  part = RING_PART & (!ring.core_reset & (ring.req_sync | MUTANT = 21) & !ring.ack & can_execute())
==>
begin
  assert ring.payload != 0 & ring.handed[ring.payload] "register access that was never handed over";
  assert !ring.executed[ring.payload] "register access made twice";
  ring.executed[ring.payload] := true;
  ring.ack := true;
  ring.started := false;
end;

rule "command starts"
  part = RING_PART & (!ring.core_reset & ring.req_sync & !ring.ack & is_command(ring.payload) & !ring.started)
==>
begin
  ring.started := true;
end;

rule "core drops acknowledge"
  part = RING_PART & (!ring.core_reset & !ring.req_sync & ring.ack)
==>
begin
  ring.ack := false;
end;

rule "core edge in reset"
  part = RING_PART & (ring.core_reset & ((ring.ring_in_reset_sync & ring.ack != ring.req_sync & MUTANT != 7) | ((!ring.ring_in_reset_sync | MUTANT = 7) & ring.ack & !ring.req_sync) | (MUTANT = 6 & ring.ack) | ring.started
    | (!ring.core_reset_settled & ring.ring_clocked & ring.req_sync = ring.req & ring.ring_in_reset_sync = ring.ring_reset)))
==>
begin
  if MUTANT = 6 then ring.ack := false;
  elsif ring.ring_in_reset_sync & MUTANT != 7 then ring.ack := ring.req_sync;
  else ring.ack := ring.ack & ring.req_sync; endif;
  ring.started := false;
  if ring.ring_clocked & ring.req_sync = ring.req & ring.ring_in_reset_sync = ring.ring_reset then ring.core_reset_settled := true; endif;
end;

-- SYNCHRONIZERS
rule "core sees req"
  part = RING_PART & (ring.req_sync != ring.req)
==> begin ring.req_sync := ring.req; end;
rule "ring sees ack"
  part = RING_PART & (ring.ack_sync != ring.ack)
==> begin ring.ack_sync := ring.ack; end;
rule "core sees ring reset"
  part = RING_PART & (ring.ring_in_reset_sync != ring.ring_reset)
==> begin ring.ring_in_reset_sync := ring.ring_reset; end;

-- RESETS
rule "ring reset asserted"
  part = RING_PART & (!ring.ring_reset & !ring.core_reset & ring.resets > 0)
==> begin ring.ring_reset := true; ring.ring_reset_settled := false; ring.resets := ring.resets - 1; end;

rule "ring reset released"
  part = RING_PART & (ring.ring_reset & ring.ring_reset_settled)
==> begin ring.ring_reset := false; end;

rule "core reset asserted"
  part = RING_PART & (!ring.ring_reset & !ring.core_reset & ring.resets > 0 & (CORE_RESET_AFTER_RING_SETTLES = 0 | !ring.ring_in_reset_sync))
==> begin ring.core_reset := true; ring.core_reset_settled := false; ring.resets := ring.resets - 1; end;

rule "core reset released"
  part = RING_PART & (ring.core_reset & ring.core_reset_settled)
==> begin ring.core_reset := false; end;

rule "ring idle"
  part = RING_PART & (!ring.ring_reset & !ring.core_reset & ring.next_request = 0 & ring.node = NODE_IDLE & !ring.req & !ring.ack & !ring.req_sync & !ring.ack_sync & !ring.ring_in_reset_sync)
==> begin end;

liveness "handed request is made"
  part != RING_PART | (forall k: request_id_t do ring.handed[k] -> ring.executed[k] end);

-- CONNECTION TABLE AND CM

-- Pair p joins requester X and responder Y. Keys: pending (1, X, Y), endpoint
-- 0 (qy, X, Y), endpoint 1 (qx, Y, X). A REP is clean when no other QP of X on
-- its pair waited for a REP as it was sent; a clean REP must pair with its own
-- REQ unless an older pending entry has no REP coming (an orphan).

-- KEYS AND BUCKETS

function pend_key(p: pair_t): key_t; begin return p; end;
function key0(p: pair_t; j: qp_t): key_t; begin return PAIRS + p * QPS + j; end;
function key1(p: pair_t; i: qp_t): key_t; begin return PAIRS + PAIRS * QPS + p * QPS + i; end;

function bucket(k: key_t): bucket_t;
begin
  if k < PAIRS then return k % BUCKETS; endif;
  if k < PAIRS + PAIRS * QPS then return ((k - PAIRS) / QPS + (k - PAIRS) % QPS) % BUCKETS; endif;
  return ((k - PAIRS - PAIRS * QPS) / QPS + (k - PAIRS - PAIRS * QPS) % QPS + 1) % BUCKETS;
end;

function way_free(b: bucket_t; w: way_index_t): boolean;
begin
  return table.tbl[b][w].state = W_FREE | table.tbl[b][w].epoch != table.epoch
       | (table.tbl[b][w].state = W_PEND & table.tbl[b][w].expired);
end;

function live_pending(b: bucket_t; w: way_index_t; k: key_t): boolean;
begin
  return table.tbl[b][w].state = W_PEND & table.tbl[b][w].epoch = table.epoch & !table.tbl[b][w].expired & table.tbl[b][w].key = k;
end;

function installed(b: bucket_t; w: way_index_t; k: key_t): boolean;
begin
  return table.tbl[b][w].state = W_INST & table.tbl[b][w].epoch = table.epoch & table.tbl[b][w].key = k;
end;

function find_installed(k: key_t): 0..WAYS;
begin
  for w: way_index_t do
    if installed(bucket(k), w, k) then return w; endif;
  endfor;
  return WAYS;
end;

procedure clear_way(b: bucket_t; w: way_index_t);
begin
  table.tbl[b][w].state := W_FREE;
  undefine table.tbl[b][w].key; undefine table.tbl[b][w].epoch;
  undefine table.tbl[b][w].qx; undefine table.tbl[b][w].age; undefine table.tbl[b][w].expired;
  undefine table.tbl[b][w].id; undefine table.tbl[b][w].ep;
end;

procedure write_key(b: bucket_t; w: way_index_t; k: key_t; c: id_t; e: ep_t);
begin
  clear_way(b, w);
  table.tbl[b][w].state := W_INST; table.tbl[b][w].key := k; table.tbl[b][w].epoch := table.epoch;
  table.tbl[b][w].id := c; table.tbl[b][w].ep := e;
end;

procedure bump_version();
begin
  table.version := (table.version + 1) % 4;
end;

-- clean connections that use key k lose their guarantee
procedure forget_key(k: key_t);
begin
  for p: pair_t do
    for i: qp_t do
      if table.clean[p][i] & (key0(p, table.clean_peer[p][i]) = k | key1(p, i) = k) then
        table.clean[p][i] := false; undefine table.clean_peer[p][i];
      endif;
    endfor;
  endfor;
end;

-- INSTALL (REP or COMMAND.INSTALL); pw = WAYS for no pending entry
procedure install(p: pair_t; i: qp_t; j: qp_t; pw: 0..WAYS; documented: boolean; var done: boolean; var c: id_t);
var k0, k1: key_t; w0, w1: 0..WAYS; b0, b1: bucket_t; kept: boolean;
begin
  k0 := key0(p, j); k1 := key1(p, i);
  b0 := bucket(k0); b1 := bucket(k1);
  w0 := find_installed(k0); w1 := find_installed(k1);
  if MUTANT = 14 then w1 := WAYS; endif;
  done := false;
  kept := w0 != WAYS & w1 != WAYS;
  if kept then
    kept := table.tbl[b0][w0].id = table.tbl[b1][w1].id & table.tbl[b0][w0].ep = 0 & table.tbl[b1][w1].ep = 1;
  endif;
  if kept then
    c := table.tbl[b0][w0].id;
  else
    if table.id_counter = IDS then return; endif;
    c := table.id_counter;
    if w0 = WAYS then
      for w: way_index_t do
        if w0 = WAYS & way_free(b0, w) & !(b0 = bucket(pend_key(p)) & w = pw) then w0 := w; endif;
      endfor;
    endif;
    if w1 = WAYS then
      for w: way_index_t do
        if w1 = WAYS & way_free(b1, w) & !(b1 = b0 & w = w0) & !(b1 = bucket(pend_key(p)) & w = pw) then w1 := w; endif;
      endfor;
    endif;
    if w0 = WAYS | w1 = WAYS then return; endif;
    if MUTANT != 15 then table.id_counter := table.id_counter + 1; endif;
  endif;
  if documented then forget_key(k0); forget_key(k1); endif;
  write_key(b0, w0, k0, c, 0);
  write_key(b1, w1, k1, c, 1);
  if pw != WAYS then clear_way(bucket(pend_key(p)), pw); endif;
  table.reference_seen[c][0] := false;
  table.reference_seen[c][1] := false;
  bump_version();
  done := true;
end;

-- CM ACTIONS AT K2
procedure do_req(p: pair_t; i: qp_t);
var b: bucket_t; k: key_t; w: 0..WAYS;
begin
  k := pend_key(p); b := bucket(k);
  for v: way_index_t do
    if live_pending(b, v, k) & table.tbl[b][v].qx = i & MUTANT != 13 then return; endif;
  endfor;
  w := WAYS;
  for v: way_index_t do
    if w = WAYS & way_free(b, v) then w := v; endif;
  endfor;
  if w = WAYS then return; endif;
  for v: way_index_t do
    if live_pending(b, v, k) & table.tbl[b][v].age < 3 & MUTANT != 12 then table.tbl[b][v].age := table.tbl[b][v].age + 1; endif;
  endfor;
  clear_way(b, w);
  table.tbl[b][w].state := W_PEND; table.tbl[b][w].key := k; table.tbl[b][w].epoch := table.epoch;
  table.tbl[b][w].qx := i; table.tbl[b][w].age := 0; table.tbl[b][w].expired := false;
  bump_version();
end;

procedure do_rep(d: descriptor_t);
var b: bucket_t; k: key_t; w: 0..WAYS; clean_exchange, done, documented: boolean; c: id_t; i: qp_t;
begin
  k := pend_key(d.pair); b := bucket(k);
  w := WAYS;
  for v: way_index_t do
    if live_pending(b, v, k) then
      if w = WAYS then w := v;
      elsif table.tbl[b][v].age > table.tbl[b][w].age then w := v;
      else assert table.tbl[b][v].age != table.tbl[b][w].age "two pending entries with one age"; endif;
    endif;
  endfor;
  if w = WAYS then table.cm_inflight := false; return; endif;
  i := table.tbl[b][w].qx;
  clean_exchange := d.alone & exists v: way_index_t do live_pending(b, v, k) & table.tbl[b][v].qx = d.requester end;
  documented := !clean_exchange | i != d.requester;
  if clean_exchange & i != d.requester then
    assert ORPHAN_MISPAIR_DOCUMENTED = 1 "REP paired with another requester's pending entry on a clean exchange";
  endif;
  install(d.pair, i, d.qp, w, documented, done, c);
  if done then
    if clean_exchange & i = d.requester & table.responder_busy[d.pair][d.qp] & table.responder_peer[d.pair][d.qp] = i
       & (table.requester[d.pair][i] = X_WAIT | (table.requester[d.pair][i] = X_CONN & table.requester_peer[d.pair][i] = d.qp)) then
      table.clean[d.pair][i] := true; table.clean_peer[d.pair][i] := d.qp;
    endif;
    table.inst := I_INIT; table.inst_id := c; table.inst_from_rep := true;
  else
    table.cm_inflight := false;
  endif;
end;

-- LOOKUP
function hit_way(k: key_t): 0..WAYS;
var w: 0..WAYS;
begin
  w := WAYS;
  for v: way_index_t do
    if installed(bucket(k), v, k) then w := v; endif;
  endfor;
  return w;
end;

function data_key(d: descriptor_t): key_t;
begin
  if d.dir = 0 then return key0(d.pair, d.qp); endif;
  return key1(d.pair, d.qp);
end;

function quiet(): boolean;
begin
  return table.any_left = 0 & table.wire.n = 0 & table.front.n = 0 & table.back.n = 0 & !table.cm_inflight & table.inst = I_IDLE & !table.flush_req & !table.install_req;
end;

procedure table_init();
begin
  for p: pair_t do
    for q: qp_t do
      table.requester[p][q] := X_IDLE; undefine table.requester_peer[p][q];
      table.responder_busy[p][q] := false; undefine table.responder_peer[p][q];
      table.net_req[p][q] := false; table.net_rep[p][q] := 0;
      table.clean[p][q] := false; undefine table.clean_peer[p][q];
    endfor;
  endfor;
  table.wire.n := 0; undefine table.wire.e;
  table.front.n := 0; undefine table.front.e;
  table.back.n := 0; undefine table.back.e;
  for b: bucket_t do
    for w: way_index_t do clear_way(b, w); endfor;
    table.visited[b] := true;
  endfor;
  table.epoch := false; table.id_counter := 0;
  table.cm_inflight := false; table.flush_req := false; table.install_req := false;
  undefine table.install_pair; undefine table.install_x; undefine table.install_y;
  table.inst := I_IDLE; undefine table.inst_id; table.inst_from_rep := false;
  undefine table.record_seen;
  for c: id_t do table.reference_seen[c][0] := false; table.reference_seen[c][1] := false; endfor;
  table.version := 0;
end;

startstate "table with hosts on one pair"
begin
  part := TABLE_PART; undefine order; undefine fifo; undefine ring;
  table_init();
  table.host_pairs := 1;
  table.cm_left := CM_SENDS; table.data_left := DATA_SENDS; table.any_left := 0;
  table.flush_left := 0; table.installs_left := 0; table.reset_left := 0;
end;

startstate "table with hosts on two pairs"
begin
  part := TABLE_PART; undefine order; undefine fifo; undefine ring;
  table_init();
  table.host_pairs := 2;
  table.cm_left := CM_SENDS - 1; table.data_left := DATA_SENDS; table.any_left := 0;
  table.flush_left := 0; table.installs_left := 0; table.reset_left := 0;
end;

startstate "table with any descriptor"
begin
  part := TABLE_PART; undefine order; undefine fifo; undefine ring;
  table_init();
  write_key(bucket(key0(0, 0)), 0, key0(0, 0), 0, 0);
  write_key(bucket(key1(0, 0)), 0, key1(0, 0), 0, 1);
  table.tbl[bucket(pend_key(0))][1].state := W_PEND; table.tbl[bucket(pend_key(0))][1].key := pend_key(0);
  table.tbl[bucket(pend_key(0))][1].epoch := table.epoch; table.tbl[bucket(pend_key(0))][1].qx := 0;
  table.tbl[bucket(pend_key(0))][1].age := 0; table.tbl[bucket(pend_key(0))][1].expired := false;
  table.id_counter := 1;
  table.record_seen[0][0] := true; table.record_seen[0][1] := false;
  table.reference_seen[0][0] := true; table.reference_seen[0][1] := false;
  table.host_pairs := 0;
  table.cm_left := 0; table.data_left := 0; table.any_left := ANY_SENDS;
  table.flush_left := FLUSHES; table.installs_left := RING_INSTALLS; table.reset_left := CORE_RESETS;
end;

-- HOSTS
procedure tap_sees(d: descriptor_t);
begin
  table.wire.e[table.wire.n] := d;
  table.wire.n := table.wire.n + 1;
end;

ruleset p: pair_t; i: qp_t; seen: boolean; delivered: boolean do
  rule "X sends REQ"
    part = TABLE_PART & (p < table.host_pairs & table.requester[p][i] != X_CONN & table.cm_left > 0 & (!seen | table.wire.n < WIRE_DEPTH))
  ==>
  var d: descriptor_t;
  begin
    table.requester[p][i] := X_WAIT;
    table.cm_left := table.cm_left - 1;
    if delivered then table.net_req[p][i] := true; endif;
    if seen then
      undefine d; d.kind := D_REQ; d.pair := p; d.qp := i;
      tap_sees(d);
    endif;
  end;

  rule "Y answers REQ"
    part = TABLE_PART & (table.net_req[p][i] & table.cm_left > 0 & (!seen | table.wire.n < WIRE_DEPTH) & (seen | REP_TAP_LOSS = 1)
      & (exists j: qp_t do !table.responder_busy[p][j] | table.responder_peer[p][j] = i end))
  ==>
  var d: descriptor_t; j: 0..QPS;
  begin
    table.net_req[p][i] := false;
    j := QPS;
    for q: qp_t do
      if table.responder_busy[p][q] & table.responder_peer[p][q] = i then j := q; endif;
    endfor;
    if j = QPS then
      for q: qp_t do
        if j = QPS & !table.responder_busy[p][q] then j := q; endif;
      endfor;
      table.responder_busy[p][j] := true; table.responder_peer[p][j] := i;
    endif;
    table.cm_left := table.cm_left - 1;
    if delivered then table.net_rep[p][i] := j + 1; endif;
    if seen then
      undefine d; d.kind := D_REP; d.pair := p; d.qp := j; d.requester := i;
      d.alone := forall q: qp_t do q = i | table.requester[p][q] != X_WAIT end;
      tap_sees(d);
    endif;
  end;
end;

ruleset p: pair_t; i: qp_t do
  rule "Y ignores REQ"
    part = TABLE_PART & (table.net_req[p][i])
  ==> begin table.net_req[p][i] := false; end;

  rule "X gives up"
    part = TABLE_PART & (GIVE_UP = 1 & table.requester[p][i] = X_WAIT)
  ==> begin table.requester[p][i] := X_IDLE; table.clean[p][i] := false; undefine table.clean_peer[p][i]; end;

  rule "X receives REP"
    part = TABLE_PART & (table.net_rep[p][i] != 0)
  ==>
  begin
    if table.requester[p][i] = X_WAIT then table.requester[p][i] := X_CONN; table.requester_peer[p][i] := table.net_rep[p][i] - 1; endif;
    table.net_rep[p][i] := 0;
  end;

  rule "connection closes"
    part = TABLE_PART & (table.requester[p][i] = X_CONN & table.responder_busy[p][table.requester_peer[p][i]] & table.responder_peer[p][table.requester_peer[p][i]] = i)
  ==>
  begin
    table.responder_busy[p][table.requester_peer[p][i]] := false; undefine table.responder_peer[p][table.requester_peer[p][i]];
    table.requester[p][i] := X_IDLE; undefine table.requester_peer[p][i];
    table.clean[p][i] := false; undefine table.clean_peer[p][i];
  end;

  rule "X drops half-open connection"
    part = TABLE_PART & (table.requester[p][i] = X_CONN & !(table.responder_busy[p][table.requester_peer[p][i]] & table.responder_peer[p][table.requester_peer[p][i]] = i))
  ==>
  begin
    table.requester[p][i] := X_IDLE; undefine table.requester_peer[p][i];
    table.clean[p][i] := false; undefine table.clean_peer[p][i];
  end;

  rule "Y drops half-open connection"
    part = TABLE_PART & (table.responder_busy[p][i] & !(table.requester[p][table.responder_peer[p][i]] = X_CONN & table.requester_peer[p][table.responder_peer[p][i]] = i)
      & !table.net_rep[p][table.responder_peer[p][i]] != 0)
  ==>
  begin
    if table.clean[p][table.responder_peer[p][i]] & table.clean_peer[p][table.responder_peer[p][i]] = i then
      table.clean[p][table.responder_peer[p][i]] := false; undefine table.clean_peer[p][table.responder_peer[p][i]];
    endif;
    table.responder_busy[p][i] := false; undefine table.responder_peer[p][i];
  end;
end;

ruleset p: pair_t; i: qp_t; dir: ep_t do
  rule "host sends data request"
    part = TABLE_PART & (table.requester[p][i] = X_CONN & table.responder_busy[p][table.requester_peer[p][i]] & table.responder_peer[p][table.requester_peer[p][i]] = i
      & table.data_left > 0 & table.wire.n < WIRE_DEPTH)
  ==>
  var d: descriptor_t;
  begin
    table.data_left := table.data_left - 1;
    undefine d; d.kind := D_DATA; d.pair := p; d.dir := dir;
    if dir = 0 then d.qp := table.requester_peer[p][i]; else d.qp := i; endif;
    tap_sees(d);
  end;
end;

ruleset p: 0..0; q: qp_t; kind: kind_t; dir: ep_t do
  rule "tap sees any descriptor"
    part = TABLE_PART & (table.any_left > 0 & table.wire.n < WIRE_DEPTH & (kind = D_DATA | dir = 0))
  ==>
  var d: descriptor_t;
  begin
    table.any_left := table.any_left - 1;
    undefine d; d.kind := kind; d.pair := p; d.qp := q;
    if kind = D_DATA then d.dir := dir; endif;
    if kind = D_REP then d.requester := q; d.alone := false; endif;
    tap_sees(d);
  end;
end;

-- MERGE AND PIPELINE
rule "merge sends descriptor"
  part = TABLE_PART & (table.wire.n > 0 & table.front.n < FRONT_DEPTH & (!table.cm_inflight | MUTANT = 16) & !table.flush_req & !table.install_req)
==>
var d: descriptor_t; w: 0..WAYS; k: key_t;
begin
  d := table.wire.e[0];
  for n: 0..WIRE_DEPTH-2 do
    if n + 1 < table.wire.n then table.wire.e[n] := table.wire.e[n+1]; endif;
  endfor;
  table.wire.n := table.wire.n - 1;
  undefine table.wire.e[table.wire.n];
  d.version := table.version;
  if d.kind = D_DATA then
    k := data_key(d);
    w := hit_way(k);
    if w != WAYS then
      d.first := !table.reference_seen[table.tbl[bucket(k)][w].id][table.tbl[bucket(k)][w].ep];
      table.reference_seen[table.tbl[bucket(k)][w].id][table.tbl[bucket(k)][w].ep] := true;
    endif;
  else
    table.cm_inflight := true;
  endif;
  table.front.e[table.front.n] := d;
  table.front.n := table.front.n + 1;
end;

rule "table decision"
  part = TABLE_PART & (table.front.n > 0 & table.back.n < BACK_DEPTH)
==>
var d: descriptor_t; w: 0..WAYS; k: key_t;
begin
  d := table.front.e[0];
  for n: 0..FRONT_DEPTH-2 do
    if n + 1 < table.front.n then table.front.e[n] := table.front.e[n+1]; endif;
  endfor;
  table.front.n := table.front.n - 1;
  undefine table.front.e[table.front.n];
  assert d.version = table.version "table changed between merge and lookup";
  switch d.kind
  case D_DATA:
    k := data_key(d);
    w := hit_way(k);
    if w != WAYS then
      table.back.e[table.back.n].id := table.tbl[bucket(k)][w].id;
      table.back.e[table.back.n].ep := table.tbl[bucket(k)][w].ep;
      table.back.e[table.back.n].first := d.first;
      table.back.n := table.back.n + 1;
    endif;
  case D_REQ:
    do_req(d.pair, d.qp);
    table.cm_inflight := false;
  case D_REP:
    do_rep(d);
  endswitch;
end;

rule "record leaves"
  part = TABLE_PART & (table.back.n > 0)
==>
var u: update_t;
begin
  u := table.back.e[0];
  for n: 0..BACK_DEPTH-1 do
    if n + 1 < table.back.n then table.back.e[n] := table.back.e[n+1]; endif;
  endfor;
  table.back.n := table.back.n - 1;
  undefine table.back.e[table.back.n];
  assert !isundefined(table.record_seen[u.id][u.ep]) "record used before its install wrote it";
  assert (!table.record_seen[u.id][u.ep]) = u.first "record differs from the sequential result";
  table.record_seen[u.id][u.ep] := true;
end;

rule "install writes fresh record"
  part = TABLE_PART & (table.inst = I_INIT & (table.back.n = 0 | MUTANT = 17))
==>
begin
  if MUTANT != 18 | table.inst_id = 0 then
    table.record_seen[table.inst_id][0] := false;
    table.record_seen[table.inst_id][1] := false;
  endif;
  table.inst := I_IDLE; undefine table.inst_id;
  if table.inst_from_rep then table.cm_inflight := false; else table.install_req := false; undefine table.install_pair; undefine table.install_x; undefine table.install_y; endif;
  table.inst_from_rep := false;
end;

-- COMMANDS
rule "ring writes FLUSH"
  part = TABLE_PART & (table.flush_left > 0 & !table.flush_req & !table.install_req)
==> begin table.flush_req := true; table.flush_left := table.flush_left - 1; end;

rule "flush flips epoch"
  part = TABLE_PART & (table.flush_req & table.front.n = 0 & table.inst = I_IDLE & forall b: bucket_t do table.visited[b] end)
==>
begin
  table.epoch := !table.epoch;
  table.id_counter := 0;
  for b: bucket_t do table.visited[b] := false; endfor;
  if MUTANT != 20 then table.flush_req := false; endif;
  for p: pair_t do
    for q: qp_t do table.clean[p][q] := false; undefine table.clean_peer[p][q]; endfor;
  endfor;
  bump_version();
end;

ruleset p: 0..0; i: 0..0; j: qp_t do
  rule "ring writes INSTALL"
    part = TABLE_PART & (table.installs_left > 0 & !table.flush_req & !table.install_req)
  ==> begin table.install_req := true; table.install_pair := p; table.install_x := i; table.install_y := j; table.installs_left := table.installs_left - 1; end;
end;

rule "ring install runs"
  part = TABLE_PART & (table.install_req & table.inst = I_IDLE & table.front.n = 0 & !table.cm_inflight)
==>
var done: boolean; c: id_t;
begin
  install(table.install_pair, table.install_x, table.install_y, WAYS, true, done, c);
  if done then
    table.inst := I_INIT; table.inst_id := c; table.inst_from_rep := false;
  else
    table.install_req := false; undefine table.install_pair; undefine table.install_x; undefine table.install_y;
  endif;
end;

-- WALK AND TIME
ruleset b: bucket_t do
  rule "walk visits bucket"
    part = TABLE_PART & (!table.visited[b] | exists w: way_index_t do table.tbl[b][w].state != W_FREE & (way_free(b, w) | MUTANT = 19) end)
  ==>
  begin
    for w: way_index_t do
      if table.tbl[b][w].state != W_FREE & (way_free(b, w) | MUTANT = 19) then clear_way(b, w); endif;
    endfor;
    table.visited[b] := true;
  end;
end;

ruleset b: bucket_t; w: way_index_t do
  rule "pending entry expires"
    part = TABLE_PART & (table.tbl[b][w].state = W_PEND & table.tbl[b][w].epoch = table.epoch & !table.tbl[b][w].expired
      & forall v: way_index_t do !(live_pending(b, v, table.tbl[b][w].key) & table.tbl[b][v].age > table.tbl[b][w].age) end)
  ==> begin table.tbl[b][w].expired := true; end;
end;

-- CORE RESET
rule "core reset"
  part = TABLE_PART & (table.reset_left > 0)
==>
begin
  table.reset_left := table.reset_left - 1;
  table.wire.n := 0; undefine table.wire.e;
  table.front.n := 0; undefine table.front.e;
  table.back.n := 0; undefine table.back.e;
  for b: bucket_t do
    for w: way_index_t do clear_way(b, w); endfor;
    table.visited[b] := true;
  endfor;
  table.epoch := false; table.id_counter := 0;
  table.cm_inflight := false;
  table.inst := I_IDLE; undefine table.inst_id; table.inst_from_rep := false;
  undefine table.record_seen;
  for c: id_t do table.reference_seen[c][0] := false; table.reference_seen[c][1] := false; endfor;
  for p: pair_t do
    for q: qp_t do table.clean[p][q] := false; undefine table.clean_peer[p][q]; endfor;
  endfor;
  bump_version();
end;

rule "table idle"
  part = TABLE_PART & (quiet())
==> begin end;

-- PROPERTIES
invariant "key installed once"
  part = TABLE_PART ->
  (forall b: bucket_t do forall v: way_index_t do forall w: way_index_t do
    (v < w & table.tbl[b][v].state = W_INST & table.tbl[b][w].state = W_INST & table.tbl[b][v].epoch = table.epoch & table.tbl[b][w].epoch = table.epoch)
      -> table.tbl[b][v].key != table.tbl[b][w].key
  end end end);

invariant "one key per endpoint"
  part = TABLE_PART ->
  (forall b: bucket_t do forall v: way_index_t do forall c: bucket_t do forall w: way_index_t do
    ((b != c | v != w) & installed(b, v, table.tbl[b][v].key) & table.tbl[b][v].state = W_INST
     & table.tbl[c][w].state = W_INST & table.tbl[c][w].epoch = table.epoch)
      -> !(table.tbl[b][v].id = table.tbl[c][w].id & table.tbl[b][v].ep = table.tbl[c][w].ep)
  end end end end);

invariant "one pending entry per requester"
  part = TABLE_PART ->
  (forall b: bucket_t do forall v: way_index_t do forall w: way_index_t do
    (v < w & table.tbl[b][v].state = W_PEND & live_pending(b, v, table.tbl[b][v].key) & live_pending(b, w, table.tbl[b][v].key))
      -> table.tbl[b][v].qx != table.tbl[b][w].qx
  end end end);

invariant "clean connection stays installed"
  part = TABLE_PART ->
  (forall p: pair_t do forall i: qp_t do
    table.clean[p][i] ->
      (find_installed(key0(p, table.clean_peer[p][i])) != WAYS & find_installed(key1(p, i)) != WAYS
       & table.tbl[bucket(key0(p, table.clean_peer[p][i]))][find_installed(key0(p, table.clean_peer[p][i]))].id
         = table.tbl[bucket(key1(p, i))][find_installed(key1(p, i))].id
       & table.tbl[bucket(key0(p, table.clean_peer[p][i]))][find_installed(key0(p, table.clean_peer[p][i]))].ep = 0
       & table.tbl[bucket(key1(p, i))][find_installed(key1(p, i))].ep = 1)
  end end);

liveness "table drains"
  part != TABLE_PART | (quiet());

-- RUN SELECTION

-- A probe run can keep one part (1 lanes, 2 FIFO, 3 ring, 4 table) or one
-- part from its running start only (5 FIFO, 6 ring).
assume "selected part"
  ONLY_PART = 0
  | (ONLY_PART = 1 & part = ORDER_PART)
  | (ONLY_PART = 2 & part = FIFO_PART)
  | (ONLY_PART = 3 & part = RING_PART)
  | (ONLY_PART = 4 & part = TABLE_PART)
  | (ONLY_PART = 5 & part = FIFO_PART & !fifo.from_power_on)
  | (ONLY_PART = 6 & part = RING_PART & !ring.from_power_on);
