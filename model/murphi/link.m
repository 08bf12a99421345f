-- ============================================================================
-- link.m  TCU credit link, block and TCU ends
-- ============================================================================

const
  TAGS         : 2;
  PAGES        : 2;
  REQUESTS     : 2;
  RSP_BUFFER   : 2;
  REQ_BUFFER   : 2;
  WIRE         : 8;
  BLOCK_RESETS : 1;
  TCU_RESTARTS : 1;

  -- Rules settled by the model; false restores the counterexample
  PM1_TCU_CLEARS_PORT_ON_LINK_DOWN : true;
  PM2_TCU_WAITS_FOR_LINK_LOW       : true;
  PM3_TCU_LOWERS_PEER_ON_LINK_DOWN : true;
  PM4_RESET_OUTLASTS_ROUND_TRIP    : true;

type
  tag_t     : scalarset(TAGS);
  page_t    : scalarset(PAGES);
  request_t : scalarset(REQUESTS);
  version_t : enum { OLD, NEW };

  -- Messages and level changes, kept in wire order
  to_block_kind_t : enum { FILL_TLB, FAULT, INVALIDATE, REQ_CREDIT, PEER_DOWN, PEER_UP };
  to_tcu_kind_t   : enum { TRANSLATE, INV_DONE, RSP_CREDIT, LINK_DOWN, LINK_UP };

  to_block_t : record
    kind    : to_block_kind_t;
    tag     : tag_t;
    page    : page_t;
    version : version_t;
    last    : boolean;
    pulses  : 1..2 * REQ_BUFFER;
  end;

  to_tcu_t : record
    kind   : to_tcu_kind_t;
    tag    : tag_t;
    page   : page_t;
    pulses : 1..2 * RSP_BUFFER;
  end;

  -- Block
  request_state_t : enum { IDLE, WAITING, MISSED };
  request_entry_t : record
    state : request_state_t;
    page  : page_t;
    entry : tag_t;
  end;

  miss_state_t : enum { FREE, PENDING, SENT, ANSWERED };
  miss_entry_t : record
    state   : miss_state_t;
    page    : page_t;
    stale   : boolean;
    fault   : boolean;
    version : version_t;
  end;

  cache_entry_t : record
    valid   : boolean;
    version : version_t;
  end;

  engine_op_t    : enum { NO_OP, SWEEP, GLOBAL };
  engine_phase_t : enum { TAKEN, SWEPT };

  -- TCU
  walk_t : record
    busy    : boolean;
    page    : page_t;
    version : version_t;
    partial : boolean;
  end;

  tcu_invalidate_t : enum { INV_NONE, INV_REMAPPED, INV_SENT };

var
  -- Wires
  to_block       : array [0..WIRE-1] of to_block_t;
  to_block_count : 0..WIRE;
  to_tcu         : array [0..WIRE-1] of to_tcu_t;
  to_tcu_count   : 0..WIRE;

  -- Block
  block_running  : boolean;
  link_up        : boolean;
  peer_seen      : boolean;
  req_credits    : 0..REQ_BUFFER;
  rsp_buffer     : array [0..RSP_BUFFER-1] of to_block_t;
  rsp_count      : 0..RSP_BUFFER;
  requests       : array [request_t] of request_entry_t;
  misses         : array [tag_t] of miss_entry_t;
  cache          : array [page_t] of cache_entry_t;
  engine_op      : engine_op_t;
  engine_phase   : engine_phase_t;
  engine_page    : page_t;
  engine_quiet   : boolean;
  global_pending : boolean;
  global_page    : page_t;
  block_resets   : 0..BLOCK_RESETS;

  -- TCU
  tcu_up        : boolean;
  link_seen     : boolean;
  link_low_seen : boolean;
  rsp_credits   : 0..RSP_BUFFER;
  walks         : array [tag_t] of walk_t;
  tables        : array [page_t] of version_t;
  tcu_inv       : tcu_invalidate_t;
  tcu_inv_page  : page_t;
  tcu_restarts  : 0..TCU_RESTARTS;
  remaps_left   : 0..1;
  globals_left  : 0..1;

  -- Pages whose old translation may no longer leave the block
  retired : array [page_t] of boolean;

-- ============================================================================
-- Wires
-- ============================================================================

procedure send_to_block(kind : to_block_kind_t);
begin
  assert to_block_count < WIRE "wire to block overflows";
  undefine to_block[to_block_count];
  to_block[to_block_count].kind := kind;
  to_block_count := to_block_count + 1;
end;

procedure send_response(kind : to_block_kind_t; tag : tag_t; page : page_t;
                        version : version_t; last : boolean);
var
  slot : 0..WIRE-1;
begin
  slot := to_block_count;
  send_to_block(kind);
  to_block[slot].tag := tag;
  to_block[slot].page := page;
  to_block[slot].version := version;
  to_block[slot].last := last;
end;

-- Back-to-back credit pulses travel as one event with a count
procedure send_req_credit();
begin
  if to_block_count > 0 & to_block[to_block_count - 1].kind = REQ_CREDIT then
    to_block[to_block_count - 1].pulses := to_block[to_block_count - 1].pulses + 1;
  else
    send_to_block(REQ_CREDIT);
    to_block[to_block_count - 1].pulses := 1;
  end;
end;

procedure pop_to_block();
begin
  for i := 0 to WIRE - 2 do
    if i + 1 < to_block_count then
      to_block[i] := to_block[i + 1];
    end;
  end;
  undefine to_block[to_block_count - 1];
  to_block_count := to_block_count - 1;
end;

procedure send_to_tcu(kind : to_tcu_kind_t);
begin
  assert to_tcu_count < WIRE "wire to TCU overflows";
  undefine to_tcu[to_tcu_count];
  to_tcu[to_tcu_count].kind := kind;
  to_tcu_count := to_tcu_count + 1;
end;

procedure send_rsp_credit();
begin
  if to_tcu_count > 0 & to_tcu[to_tcu_count - 1].kind = RSP_CREDIT then
    to_tcu[to_tcu_count - 1].pulses := to_tcu[to_tcu_count - 1].pulses + 1;
  else
    send_to_tcu(RSP_CREDIT);
    to_tcu[to_tcu_count - 1].pulses := 1;
  end;
end;

procedure pop_to_tcu();
begin
  for i := 0 to WIRE - 2 do
    if i + 1 < to_tcu_count then
      to_tcu[i] := to_tcu[i + 1];
    end;
  end;
  undefine to_tcu[to_tcu_count - 1];
  to_tcu_count := to_tcu_count - 1;
end;

-- ============================================================================
-- Block
-- ============================================================================

function block_both_up() : boolean;
begin
  return block_running & link_up & peer_seen;
end;

procedure return_rsp_credit();
begin
  if block_both_up() then
    send_rsp_credit();
  end;
end;

procedure send_initial_rsp_credits();
begin
  for i := 1 to RSP_BUFFER - rsp_count do
    send_rsp_credit();
  end;
end;

procedure free_if_unused(tag : tag_t);
begin
  if !(exists r : request_t do
         requests[r].state = MISSED & requests[r].entry = tag
       end) then
    undefine misses[tag];
    misses[tag].state := FREE;
  end;
end;

-- Requests still waiting on an answered entry go back to be looked up again
procedure close_answered_entries();
begin
  for t : tag_t do
    if misses[t].state = ANSWERED then
      for r : request_t do
        if requests[r].state = MISSED & requests[r].entry = t then
          requests[r].state := WAITING;
          undefine requests[r].entry;
        end;
      end;
      undefine misses[t];
      misses[t].state := FREE;
    end;
  end;
end;

procedure leave(page : page_t; version : version_t);
begin
  assert !(version = OLD & retired[page]) "retired translation leaves the block";
end;

procedure reset_block();
begin
  block_running := false;
  if link_up then
    send_to_tcu(LINK_DOWN);
  end;
  link_up := false;
  req_credits := 0;
  undefine rsp_buffer;
  rsp_count := 0;
  for r : request_t do
    undefine requests[r];
    requests[r].state := IDLE;
  end;
  for t : tag_t do
    undefine misses[t];
    misses[t].state := FREE;
  end;
  for p : page_t do
    undefine cache[p].version;
    cache[p].valid := false;
  end;
  -- A reset empties every cache, so a global invalidate in progress is complete
  if engine_op = GLOBAL | global_pending then
    retired[global_page] := true;
  end;
  engine_op := NO_OP;
  undefine engine_phase;
  undefine engine_page;
  undefine engine_quiet;
  global_pending := false;
  undefine global_page;
end;

-- ============================================================================
-- TCU
-- ============================================================================

function tcu_both_up() : boolean;
begin
  return tcu_up & link_seen;
end;

procedure discard_port();
begin
  rsp_credits := 0;
  for t : tag_t do
    undefine walks[t];
    walks[t].busy := false;
  end;
end;

procedure acknowledge_invalidate();
begin
  if tcu_inv = INV_SENT then
    retired[tcu_inv_page] := true;
    tcu_inv := INV_NONE;
    undefine tcu_inv_page;
  end;
end;

procedure send_initial_req_credits();
begin
  for i := 1 to REQ_BUFFER do
    send_req_credit();
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power on"
begin
  undefine to_block;
  to_block_count := 0;
  undefine to_tcu;
  to_tcu_count := 0;

  link_up := false;
  engine_op := NO_OP;
  global_pending := false;
  peer_seen := false;
  reset_block();
  block_resets := BLOCK_RESETS;

  tcu_up := false;
  link_seen := false;
  link_low_seen := true;
  rsp_credits := 0;
  for t : tag_t do
    undefine walks[t];
    walks[t].busy := false;
  end;
  for p : page_t do
    tables[p] := OLD;
    retired[p] := false;
  end;
  tcu_inv := INV_NONE;
  undefine tcu_inv_page;
  tcu_restarts := TCU_RESTARTS;
  remaps_left := 1;
  globals_left := 1;
end;

-- ============================================================================
-- Block reset and link level
-- ============================================================================

rule "block core reset"
  block_running & block_resets > 0
==>
begin
  block_resets := block_resets - 1;
  reset_block();
end;

-- The reset outlasts the round trip of the link, so the TCU has seen
-- tcu_link_up low and its answer has arrived.
rule "block reset release"
  !block_running &
  (to_tcu_count = 0 & to_block_count = 0 | !PM4_RESET_OUTLASTS_ROUND_TRIP)
==>
begin
  block_running := true;
end;

rule "block raises tcu_link_up"
  block_running & !link_up & rsp_count = 0 & engine_op = NO_OP &
  (!peer_seen | !PM3_TCU_LOWERS_PEER_ON_LINK_DOWN)
==>
begin
  link_up := true;
  send_to_tcu(LINK_UP);
  if peer_seen then
    send_initial_rsp_credits();
  end;
end;

-- ============================================================================
-- Block receives from the wire
-- ============================================================================

rule "block receives"
  to_block_count > 0
==>
var
  message : to_block_t;
begin
  message := to_block[0];
  pop_to_block();

  switch message.kind
  case PEER_DOWN:
    peer_seen := false;
    if block_running then
      req_credits := 0;
      if link_up then
        link_up := false;
        send_to_tcu(LINK_DOWN);
      end;
      for t : tag_t do
        if misses[t].state = SENT then
          misses[t].state := PENDING;
        end;
      end;
      if engine_op = SWEEP then
        engine_quiet := true;
      end;
    end;

  case PEER_UP:
    peer_seen := true;
    if block_running & link_up then
      send_initial_rsp_credits();
    end;

  case REQ_CREDIT:
    if block_running & link_up then
      assert req_credits + message.pulses <= REQ_BUFFER "request credits above the TCU buffer";
      req_credits := req_credits + message.pulses;
    end;

  else
    if block_running & link_up then
      assert rsp_count < RSP_BUFFER "response buffer overflows";
      if message.kind = INVALIDATE then
        assert engine_op != SWEEP &
               !(exists i : 0..RSP_BUFFER-1 do
                   i < rsp_count & rsp_buffer[i].kind = INVALIDATE
                 end) "second INVALIDATE outstanding";
      end;
      rsp_buffer[rsp_count] := message;
      rsp_count := rsp_count + 1;
    end;
  end;
end;

-- ============================================================================
-- Block applies responses in arrival order
-- ============================================================================

rule "block applies response"
  block_running & rsp_count > 0 & rsp_buffer[0].kind != INVALIDATE
==>
var
  message : to_block_t;
begin
  message := rsp_buffer[0];
  for i := 0 to RSP_BUFFER - 2 do
    if i + 1 < rsp_count then
      rsp_buffer[i] := rsp_buffer[i + 1];
    end;
  end;
  undefine rsp_buffer[rsp_count - 1];
  rsp_count := rsp_count - 1;
  return_rsp_credit();

  alias entry : misses[message.tag] do
    assert entry.state = PENDING | entry.state = SENT "response for a tag that is not outstanding";
    assert entry.page = message.page "response for a reused tag";

    if entry.stale then
      if message.kind = FAULT | message.last then
        entry.stale := false;
        entry.state := PENDING;
      end;
    elsif message.kind = FAULT then
      entry.state := ANSWERED;
      entry.fault := true;
    else
      cache[message.page].valid := true;
      cache[message.page].version := message.version;
      if message.last then
        entry.state := ANSWERED;
        entry.fault := false;
        entry.version := message.version;
      end;
    end;
  end;
end;

rule "engine takes INVALIDATE"
  block_running & rsp_count > 0 & rsp_buffer[0].kind = INVALIDATE & engine_op = NO_OP
==>
begin
  engine_op := SWEEP;
  engine_phase := TAKEN;
  engine_page := rsp_buffer[0].page;
  engine_quiet := !block_both_up();
  for i := 0 to RSP_BUFFER - 2 do
    if i + 1 < rsp_count then
      rsp_buffer[i] := rsp_buffer[i + 1];
    end;
  end;
  undefine rsp_buffer[rsp_count - 1];
  rsp_count := rsp_count - 1;
  return_rsp_credit();
  close_answered_entries();
end;

-- ============================================================================
-- Block invalidation engine
-- ============================================================================

rule "sweep step"
  engine_op = SWEEP & engine_phase = TAKEN
==>
begin
  undefine cache[engine_page].version;
  cache[engine_page].valid := false;
  engine_phase := SWEPT;
end;

rule "sweep ends without INV_DONE"
  engine_op = SWEEP & engine_phase = SWEPT & engine_quiet
==>
begin
  engine_op := NO_OP;
  undefine engine_phase;
  undefine engine_page;
  undefine engine_quiet;
end;

rule "block sends INV_DONE"
  engine_op = SWEEP & engine_phase = SWEPT & !engine_quiet &
  block_both_up() & req_credits >= 1
==>
begin
  req_credits := req_credits - 1;
  send_to_tcu(INV_DONE);
  retired[engine_page] := true;
  engine_op := NO_OP;
  undefine engine_phase;
  undefine engine_page;
  undefine engine_quiet;
end;

rule "global invalidate starts"
  block_running & global_pending & engine_op = NO_OP
==>
begin
  global_pending := false;
  engine_op := GLOBAL;
  engine_phase := SWEPT;
  for p : page_t do
    undefine cache[p].version;
    cache[p].valid := false;
  end;
  for t : tag_t do
    if misses[t].state = PENDING | misses[t].state = SENT then
      misses[t].stale := true;
    end;
  end;
  close_answered_entries();
end;

rule "global invalidate status set"
  engine_op = GLOBAL
==>
begin
  retired[global_page] := true;
  undefine global_page;
  engine_op := NO_OP;
  undefine engine_phase;
end;

-- ============================================================================
-- Block lookups and misses
-- ============================================================================

ruleset r : request_t; p : page_t do
  rule "request accepted"
    block_running & requests[r].state = IDLE
  ==>
  begin
    requests[r].state := WAITING;
    requests[r].page := p;
  end;
end;

ruleset r : request_t do
  rule "lookup"
    block_running & requests[r].state = WAITING &
    (cache[requests[r].page].valid |
     exists t : tag_t do misses[t].state != FREE & misses[t].page = requests[r].page end |
     exists t : tag_t do misses[t].state = FREE end)
  ==>
  var
    page  : page_t;
    found : boolean;
  begin
    page := requests[r].page;
    if cache[page].valid then
      leave(page, cache[page].version);
      undefine requests[r];
      requests[r].state := IDLE;
    else
      found := false;
      for t : tag_t do
        if !found & misses[t].state != FREE & misses[t].page = page then
          found := true;
          requests[r].state := MISSED;
          requests[r].entry := t;
        end;
      end;
      for t : tag_t do
        if !found & misses[t].state = FREE then
          found := true;
          misses[t].state := PENDING;
          misses[t].page := page;
          misses[t].stale := false;
          requests[r].state := MISSED;
          requests[r].entry := t;
        end;
      end;
    end;
  end;

  rule "replay"
    requests[r].state = MISSED & misses[requests[r].entry].state = ANSWERED
  ==>
  var
    tag : tag_t;
  begin
    tag := requests[r].entry;
    if !misses[tag].fault then
      leave(requests[r].page, misses[tag].version);
    end;
    undefine requests[r];
    requests[r].state := IDLE;
    free_if_unused(tag);
  end;
end;

ruleset t : tag_t do
  rule "block sends TRANSLATE"
    misses[t].state = PENDING & block_both_up() & req_credits >= 2
  ==>
  var
    slot : 0..WIRE-1;
  begin
    req_credits := req_credits - 1;
    slot := to_tcu_count;
    send_to_tcu(TRANSLATE);
    to_tcu[slot].tag := t;
    to_tcu[slot].page := misses[t].page;
    misses[t].state := SENT;
  end;
end;

ruleset p : page_t do
  rule "software remaps page and writes global invalidate"
    block_running & globals_left > 0 & !global_pending & engine_op != GLOBAL
  ==>
  begin
    globals_left := 0;
    tables[p] := NEW;
    global_pending := true;
    global_page := p;
  end;
end;

-- ============================================================================
-- TCU
-- ============================================================================

rule "TCU restart"
  tcu_up & tcu_restarts > 0
==>
begin
  tcu_restarts := tcu_restarts - 1;
  tcu_up := false;
  link_low_seen := !link_seen;
  send_to_block(PEER_DOWN);
  discard_port();
end;

-- The pending INVALIDATE counts as acknowledged when the level rises, which
-- needs tcu_link_up seen high after the restart.
rule "TCU raises tcu_peer_up"
  !tcu_up &
  (tcu_inv != INV_SENT | link_seen) &
  (link_low_seen & link_seen | !PM2_TCU_WAITS_FOR_LINK_LOW)
==>
begin
  acknowledge_invalidate();
  tcu_up := true;
  send_to_block(PEER_UP);
  if link_seen then
    send_initial_req_credits();
  end;
end;

rule "TCU receives"
  to_tcu_count > 0
==>
var
  message : to_tcu_t;
begin
  message := to_tcu[0];
  pop_to_tcu();

  switch message.kind
  case LINK_DOWN:
    link_seen := false;
    link_low_seen := true;
    if tcu_up & PM1_TCU_CLEARS_PORT_ON_LINK_DOWN then
      discard_port();
    end;
    if tcu_up & PM3_TCU_LOWERS_PEER_ON_LINK_DOWN then
      tcu_up := false;
      send_to_block(PEER_DOWN);
    end;

  case LINK_UP:
    link_seen := true;
    if tcu_up then
      if link_low_seen & PM1_TCU_CLEARS_PORT_ON_LINK_DOWN then
        acknowledge_invalidate();
      end;
      send_initial_req_credits();
    end;

  case RSP_CREDIT:
    if tcu_up then
      assert rsp_credits + message.pulses <= RSP_BUFFER "response credits above the block buffer";
      rsp_credits := rsp_credits + message.pulses;
    end;

  case TRANSLATE:
    if tcu_up then
      assert !walks[message.tag].busy "second walk for one tag";
      walks[message.tag].busy := true;
      walks[message.tag].page := message.page;
      walks[message.tag].version := tables[message.page];
      walks[message.tag].partial := false;
      if link_seen then
        send_req_credit();
      end;
    end;

  case INV_DONE:
    if tcu_up then
      assert tcu_inv = INV_SENT "INV_DONE without an INVALIDATE";
      retired[tcu_inv_page] := true;
      tcu_inv := INV_NONE;
      undefine tcu_inv_page;
      if link_seen then
        send_req_credit();
      end;
    end;
  end;
end;

ruleset t : tag_t do
  rule "TCU sends fill"
    tcu_up & rsp_credits > 0 & walks[t].busy & !walks[t].partial
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    send_response(FILL_TLB, t, walks[t].page, walks[t].version, false);
    walks[t].partial := true;
  end;

  rule "TCU sends last fill"
    tcu_up & rsp_credits > 0 & walks[t].busy
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    send_response(FILL_TLB, t, walks[t].page, walks[t].version, true);
    undefine walks[t];
    walks[t].busy := false;
  end;

  rule "TCU sends FAULT"
    tcu_up & rsp_credits > 0 & walks[t].busy
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    send_response(FAULT, t, walks[t].page, walks[t].version, true);
    undefine walks[t];
    walks[t].busy := false;
  end;
end;

ruleset p : page_t do
  rule "TCU remaps page"
    tcu_inv = INV_NONE & remaps_left > 0 & tables[p] = OLD
  ==>
  begin
    remaps_left := 0;
    tables[p] := NEW;
    tcu_inv := INV_REMAPPED;
    tcu_inv_page := p;
  end;
end;

-- A fill sent after the INVALIDATE reflects the new tables
rule "TCU sends INVALIDATE"
  tcu_up & rsp_credits > 0 & tcu_inv = INV_REMAPPED
==>
var
  slot : 0..WIRE-1;
begin
  rsp_credits := rsp_credits - 1;
  slot := to_block_count;
  send_to_block(INVALIDATE);
  to_block[slot].page := tcu_inv_page;
  tcu_inv := INV_SENT;
  for t : tag_t do
    if walks[t].busy & walks[t].page = tcu_inv_page then
      walks[t].version := NEW;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no retired translation cached"
  forall p : page_t do
    retired[p] -> !(cache[p].valid & cache[p].version = OLD)
  end;

function steady() : boolean;
begin
  return block_both_up() & tcu_both_up() &
         !(exists i : 0..WIRE-1 do
             i < to_block_count & (to_block[i].kind = PEER_DOWN | to_block[i].kind = PEER_UP)
           end) &
         !(exists i : 0..WIRE-1 do
             i < to_tcu_count & (to_tcu[i].kind = LINK_DOWN | to_tcu[i].kind = LINK_UP)
           end);
end;

function request_credits_held() : 0..2 * REQ_BUFFER + WIRE;
var
  count : 0..2 * REQ_BUFFER + WIRE;
begin
  count := req_credits;
  for i := 0 to WIRE - 1 do
    if i < to_tcu_count & (to_tcu[i].kind = TRANSLATE | to_tcu[i].kind = INV_DONE) then
      count := count + 1;
    end;
  end;
  for i := 0 to WIRE - 1 do
    if i < to_block_count & to_block[i].kind = REQ_CREDIT then
      count := count + to_block[i].pulses;
    end;
  end;
  return count;
end;

function response_credits_held() : 0..2 * RSP_BUFFER + 2 * WIRE;
var
  count : 0..2 * RSP_BUFFER + 2 * WIRE;
begin
  count := rsp_credits + rsp_count;
  for i := 0 to WIRE - 1 do
    if i < to_block_count &
       (to_block[i].kind = FILL_TLB | to_block[i].kind = FAULT | to_block[i].kind = INVALIDATE) then
      count := count + 1;
    end;
  end;
  for i := 0 to WIRE - 1 do
    if i < to_tcu_count & to_tcu[i].kind = RSP_CREDIT then
      count := count + to_tcu[i].pulses;
    end;
  end;
  return count;
end;

invariant "request credits conserved while both levels are high"
  steady() -> request_credits_held() = REQ_BUFFER;

invariant "response credits conserved while both levels are high"
  steady() -> response_credits_held() = RSP_BUFFER;

invariant "walk only for an outstanding tag of the same page"
  steady() ->
  forall t : tag_t do
    walks[t].busy -> (misses[t].state = SENT & misses[t].page = walks[t].page)
  end;

liveness "every miss answered and every INVALIDATE acknowledged"
  (forall r : request_t do requests[r].state = IDLE end) &
  (forall t : tag_t do misses[t].state = FREE end) &
  tcu_inv = INV_NONE & !global_pending & engine_op = NO_OP;
