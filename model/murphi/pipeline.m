-- ============================================================================
-- pipeline.m  Lookup pipeline, replay and invalidation drain
-- ============================================================================

const
  SLOTS      : 2;
  IDS        : 2;
  PAGES      : 2;
  UTLB_SIZE  : 1;
  WAYS       : 2;
  MISSES     : 2;
  RSP_BUFFER : 2;

  -- Scenario of a run: requests offered, TCU INVALIDATEs, global invalidates
  REQUESTS    : 3;
  INVALIDATES : 1;
  GLOBALS     : 0;

  -- Rules settled by the model; false restores the counterexample
  PM5_MARKED_FILL_SETS_NO_VALID : true;
  PM6_MARKED_LOAD_IS_DRAINED    : true;

type
  channel_t : enum { AR, AW };
  slot_t    : scalarset(SLOTS);
  id_t      : scalarset(IDS);
  page_t    : scalarset(PAGES);
  utlb_t    : 0..UTLB_SIZE-1;
  way_t     : 0..WAYS-1;
  miss_t    : scalarset(MISSES);
  version_t : enum { OLD, NEW };

  -- Ingress queue entry
  entry_state_t : enum { FREE, WAIT, PIPE, MISS, DONE, LOADED };
  entry_t : record
    state   : entry_state_t;
    page    : page_t;
    id      : id_t;
    parked  : boolean;
    miss    : miss_t;
    version : version_t;
  end;

  output_register_t : record
    valid : boolean;
    slot  : slot_t;
    drain : boolean;
  end;

  -- Operation in a pipeline stage
  op_kind_t : enum { BUBBLE, LOOKUP, REPLAY, FILL, SWEEP };
  op_t : record
    kind     : op_kind_t;
    channel  : channel_t;
    slot     : slot_t;
    page     : page_t;
    hit      : boolean;
    utlb_hit : boolean;
    version  : version_t;
    way      : way_t;
    match    : array [way_t] of boolean;
    read     : array [way_t] of version_t;
    marked   : boolean;
  end;

  -- Caches
  word_t : record
    page    : page_t;
    version : version_t;
  end;

  utlb_entry_t : record
    valid   : boolean;
    channel : channel_t;
    page    : page_t;
    version : version_t;
  end;

  recent_fill_t : record
    valid   : boolean;
    channel : channel_t;
    page    : page_t;
  end;

  -- Miss queue
  miss_state_t : enum { M_FREE, OUTSTANDING, ANSWERED };
  miss_entry_t : record
    state     : miss_state_t;
    channel   : channel_t;
    page      : page_t;
    version   : version_t;
    stale     : boolean;
    walk_done : boolean;
  end;

  -- Response buffer
  response_kind_t : enum { FILL_TLB, INVALIDATE };
  response_t : record
    kind    : response_kind_t;
    miss    : miss_t;
    version : version_t;
  end;

  engine_state_t : enum { IDLE, TAKEN, SWEEPING, DRAINING };

var
  queue      : array [channel_t] of array [slot_t] of entry_t;
  older      : array [channel_t] of slot_t;
  outreg     : array [channel_t] of output_register_t;

  utlb_op    : op_t;
  ram_op     : op_t;
  cmp_op     : op_t;
  out_op     : op_t;
  lookup_turn      : channel_t;
  last_issue_sweep : boolean;

  tlb        : array [way_t] of word_t;
  valid      : array [way_t] of boolean;
  tlb_victim : way_t;
  utlb       : array [utlb_t] of utlb_entry_t;
  utlb_victim : utlb_t;
  recent     : array [0..1] of recent_fill_t;

  misses     : array [miss_t] of miss_entry_t;
  rsp_buffer : array [0..RSP_BUFFER-1] of response_t;
  rsp_count  : 0..RSP_BUFFER;

  engine         : engine_state_t;
  engine_global  : boolean;
  global_pending : boolean;
  global_page    : page_t;

  -- Translation tables as the TCU and software see them
  tables        : array [page_t] of version_t;
  inv_sent      : boolean;
  inv_page      : page_t;
  inv_left      : 0..INVALIDATES;
  global_left   : 0..GLOBALS;
  requests_left : 0..REQUESTS;
  idle_phase    : boolean;
  retired       : array [page_t] of boolean;

  -- Micro-TLB fill of the current edge
  filled         : boolean;
  filled_channel : channel_t;
  filled_page    : page_t;

-- ============================================================================
-- Procedures
-- ============================================================================

function other_channel(ch : channel_t) : channel_t;
begin
  if ch = AR then return AW; else return AR; end;
end;

function other_slot(s : slot_t) : slot_t;
begin
  for o : slot_t do
    if o != s then
      return o;
    end;
  end;
  error "one slot only";
end;

-- The entry is older than every other occupied entry of its order group
function next_to_leave(ch : channel_t; s : slot_t) : boolean;
var
  o : slot_t;
begin
  o := other_slot(s);
  if queue[ch][o].state = FREE | older[ch] = s then
    return true;
  end;
  if ch = AR then
    return queue[ch][o].id != queue[ch][s].id;
  end;
  return false;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure unpark_all();
begin
  for ch : channel_t do
    for s : slot_t do
      if queue[ch][s].state = WAIT then
        queue[ch][s].parked := false;
      end;
    end;
  end;
end;

function waiters(m : miss_t) : 0..2 * SLOTS;
var
  count : 0..2 * SLOTS;
begin
  count := 0;
  for ch : channel_t do
    for s : slot_t do
      if queue[ch][s].state = MISS & queue[ch][s].miss = m then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_miss(m : miss_t);
begin
  undefine misses[m];
  misses[m].state := M_FREE;
  unpark_all();
end;

procedure return_to_wait(ch : channel_t; s : slot_t);
begin
  undefine queue[ch][s].miss;
  undefine queue[ch][s].version;
  queue[ch][s].state := WAIT;
  queue[ch][s].parked := false;
end;

-- Requests still waiting on an answered entry are looked up again. A replay
-- already issued carries its translation, so the closed entry frees at once.
procedure close_answered();
begin
  for m : miss_t do
    if misses[m].state = ANSWERED then
      for ch : channel_t do
        for s : slot_t do
          if queue[ch][s].state = MISS & queue[ch][s].miss = m then
            return_to_wait(ch, s);
          end;
        end;
      end;
      free_miss(m);
    end;
  end;
end;

procedure return_held_results();
begin
  for ch : channel_t do
    for s : slot_t do
      if queue[ch][s].state = DONE then
        return_to_wait(ch, s);
      end;
    end;
  end;
end;

-- The operation issued on the same edge counts as in flight. Fill writes
-- are marked only by a global invalidate.
procedure mark(var op : op_t; global : boolean);
begin
  if op.kind = LOOKUP | op.kind = REPLAY | op.kind = FILL & global then
    op.marked := true;
  end;
end;

procedure mark_in_flight(global : boolean);
begin
  mark(utlb_op, global);
  mark(ram_op, global);
  mark(cmp_op, global);
  mark(out_op, global);
  for ch : channel_t do
    outreg[ch].drain := outreg[ch].valid;
  end;
end;

procedure leave(ch : channel_t);
var
  s : slot_t;
begin
  s := outreg[ch].slot;
  assert queue[ch][s].state = LOADED "output register holds an entry that is not loaded";
  assert next_to_leave(ch, s) "request leaves out of order";
  assert !(queue[ch][s].version = OLD & retired[queue[ch][s].page])
         "retired translation leaves the block";
  undefine queue[ch][s];
  queue[ch][s].state := FREE;
  undefine older[ch];
  undefine outreg[ch];
  outreg[ch].valid := false;
  outreg[ch].drain := false;
end;

procedure load(ch : channel_t; s : slot_t; version : version_t);
begin
  undefine queue[ch][s].miss;
  queue[ch][s].state := LOADED;
  queue[ch][s].version := version;
  outreg[ch].valid := true;
  outreg[ch].slot := s;
  outreg[ch].drain := false;
end;

-- The fill is dropped when the key is present or was filled in either of
-- the two cycles before
procedure utlb_fill(ch : channel_t; page : page_t; version : version_t);
var
  placed : boolean;
begin
  if exists u : utlb_t do utlb[u].valid & utlb[u].channel = ch & utlb[u].page = page end |
     exists i : 0..1 do recent[i].valid & recent[i].channel = ch & recent[i].page = page end then
    return;
  end;
  filled_channel := ch;
  filled_page := page;
  filled := true;
  placed := false;
  for u : utlb_t do
    if !placed & !utlb[u].valid then
      placed := true;
      utlb[u].valid := true;
      utlb[u].channel := ch;
      utlb[u].page := page;
      utlb[u].version := version;
    end;
  end;
  if !placed then
    utlb[utlb_victim].channel := ch;
    utlb[utlb_victim].page := page;
    utlb[utlb_victim].version := version;
    utlb_victim := (utlb_victim + 1) % UTLB_SIZE;
  end;
end;

function lookup_waiting(ch : channel_t) : boolean;
begin
  return exists s : slot_t do queue[ch][s].state = WAIT & !queue[ch][s].parked end;
end;

function replay_waiting() : boolean;
begin
  return exists ch : channel_t do
           exists s : slot_t do
             queue[ch][s].state = MISS & misses[queue[ch][s].miss].state = ANSWERED
           end
         end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for ch : channel_t do
    for s : slot_t do
      undefine queue[ch][s];
      queue[ch][s].state := FREE;
    end;
    undefine outreg[ch];
    outreg[ch].valid := false;
    outreg[ch].drain := false;
  end;
  undefine older;
  clear_op(utlb_op);
  clear_op(ram_op);
  clear_op(cmp_op);
  clear_op(out_op);
  lookup_turn := AR;
  last_issue_sweep := false;

  undefine tlb;
  for w : way_t do
    valid[w] := false;
  end;
  tlb_victim := 0;
  for u : utlb_t do
    undefine utlb[u];
    utlb[u].valid := false;
  end;
  utlb_victim := 0;
  for i : 0..1 do
    undefine recent[i];
    recent[i].valid := false;
  end;

  for m : miss_t do
    undefine misses[m];
    misses[m].state := M_FREE;
  end;
  undefine rsp_buffer;
  rsp_count := 0;

  engine := IDLE;
  engine_global := false;
  global_pending := false;
  undefine global_page;

  for p : page_t do
    tables[p] := OLD;
    retired[p] := false;
  end;
  filled := false;
  undefine filled_channel;
  undefine filled_page;
  inv_sent := false;
  undefine inv_page;
  inv_left := INVALIDATES;
  global_left := GLOBALS;
  requests_left := REQUESTS;
  idle_phase := false;
end;

-- ============================================================================
-- One clk_core edge
-- ============================================================================

ruleset ar_ready : boolean; aw_ready : boolean do
  rule "clock edge"
    true
  ==>
  var
    issued    : op_t;
    ready     : array [channel_t] of boolean;
    head      : response_t;
    sweep_out : boolean;
    found     : boolean;
    ch        : channel_t;
    s         : slot_t;
    m         : miss_t;
    page      : page_t;
  begin
    ready[AR] := ar_ready;
    ready[AW] := aw_ready;
    clear_op(issued);

    -- ========================================================================
    -- ISS: one operation, from the state before the edge
    -- ========================================================================

    -- Fill write, or discard of a stale entry's message
    if rsp_count > 0 & rsp_buffer[0].kind = FILL_TLB then
      head := rsp_buffer[0];
      for i := 0 to RSP_BUFFER - 2 do
        if i + 1 < rsp_count then
          rsp_buffer[i] := rsp_buffer[i + 1];
        end;
      end;
      undefine rsp_buffer[rsp_count - 1];
      rsp_count := rsp_count - 1;

      alias entry : misses[head.miss] do
        assert entry.state = OUTSTANDING "fill for a miss entry that is not outstanding";
        if entry.stale then
          entry.stale := false;
          entry.walk_done := false;
          entry.version := tables[entry.page];
        else
          issued.kind := FILL;
          issued.page := entry.page;
          issued.version := head.version;
          found := false;
          for v : way_t do
            if !found & !valid[v] then
              found := true;
              issued.way := v;
            end;
          end;
          if !found then
            issued.way := tlb_victim;
            tlb_victim := (tlb_victim + 1) % WAYS;
          end;
          issued.marked := false;
          entry.state := ANSWERED;
          entry.version := head.version;
          if waiters(head.miss) = 0 then
            free_miss(head.miss);
          end;
        end;
      end;
    end;

    -- Sweep step, alternating with waiting lookups and replays
    if issued.kind = BUBBLE & engine = TAKEN &
       !(last_issue_sweep & (lookup_waiting(AR) | lookup_waiting(AW) | replay_waiting())) then
      issued.kind := SWEEP;
      issued.page := inv_page;
      issued.marked := false;
      engine := SWEEPING;
    end;

    -- Replay, translation taken from the miss entry
    if issued.kind = BUBBLE & replay_waiting() then
      found := false;
      for c : channel_t do
        for v : slot_t do
          if !found & queue[c][v].state = MISS & misses[queue[c][v].miss].state = ANSWERED &
             (queue[c][other_slot(v)].state != MISS |
              misses[queue[c][other_slot(v)].miss].state != ANSWERED |
              older[c] = v) then
            found := true;
            ch := c;
            s := v;
          end;
        end;
      end;
      assert found "replay waiting but none selected";
      m := queue[ch][s].miss;
      issued.kind := REPLAY;
      issued.channel := ch;
      issued.slot := s;
      issued.page := queue[ch][s].page;
      issued.hit := true;
      issued.utlb_hit := false;
      issued.version := misses[m].version;
      issued.marked := false;
      undefine queue[ch][s].miss;
      queue[ch][s].state := PIPE;
      if waiters(m) = 0 then
        free_miss(m);
      end;
    end;

    -- Oldest waiting lookup, AR and AW in turn
    if issued.kind = BUBBLE & (lookup_waiting(AR) | lookup_waiting(AW)) then
      if lookup_waiting(lookup_turn) then
        ch := lookup_turn;
      else
        ch := other_channel(lookup_turn);
      end;
      lookup_turn := other_channel(ch);
      found := false;
      for v : slot_t do
        if queue[ch][v].state = WAIT & !queue[ch][v].parked &
           (queue[ch][other_slot(v)].state != WAIT | queue[ch][other_slot(v)].parked |
            older[ch] = v) then
          found := true;
          s := v;
        end;
      end;
      assert found "lookup waiting but none selected";
      issued.kind := LOOKUP;
      issued.channel := ch;
      issued.slot := s;
      issued.page := queue[ch][s].page;
      issued.hit := false;
      issued.marked := false;
      queue[ch][s].state := PIPE;
    end;

    last_issue_sweep := (issued.kind = SWEEP);

    -- ========================================================================
    -- Downstream handshake
    -- ========================================================================

    for c : channel_t do
      if outreg[c].valid & ready[c] then
        leave(c);
      end;
    end;

    -- ========================================================================
    -- UTLB stage: micro-TLB compare, macro read or fill write at the RAM edge
    -- ========================================================================

    switch utlb_op.kind
    case LOOKUP:
      for u : utlb_t do
        if !utlb_op.hit & utlb[u].valid & utlb[u].channel = utlb_op.channel &
           utlb[u].page = utlb_op.page then
          utlb_op.hit := true;
          utlb_op.utlb_hit := true;
          utlb_op.version := utlb[u].version;
        end;
      end;
      if !utlb_op.hit then
        utlb_op.utlb_hit := false;
        for v : way_t do
          utlb_op.match[v] := !isundefined(tlb[v].page) & tlb[v].page = utlb_op.page;
          if utlb_op.match[v] then
            utlb_op.read[v] := tlb[v].version;
          end;
        end;
      end;
    case SWEEP:
      for v : way_t do
        utlb_op.match[v] := !isundefined(tlb[v].page) & tlb[v].page = utlb_op.page;
      end;
    case FILL:
      tlb[utlb_op.way].page := utlb_op.page;
      tlb[utlb_op.way].version := utlb_op.version;
    else
    end;

    -- ========================================================================
    -- CMP stage: valid bits sampled, set and cleared
    -- ========================================================================

    switch cmp_op.kind
    case LOOKUP:
      if !cmp_op.hit then
        for v : way_t do
          if !cmp_op.hit & cmp_op.match[v] & valid[v] then
            cmp_op.hit := true;
            cmp_op.version := cmp_op.read[v];
          end;
        end;
        undefine cmp_op.match;
        undefine cmp_op.read;
      end;

      if !cmp_op.hit then
        ch := cmp_op.channel;
        s := cmp_op.slot;
        page := cmp_op.page;
        found := false;
        for n : miss_t do
          if !found & misses[n].state != M_FREE & misses[n].channel = ch & misses[n].page = page then
            found := true;
            m := n;
          end;
        end;
        for n : miss_t do
          if !found & misses[n].state = M_FREE then
            found := true;
            m := n;
            misses[n].state := OUTSTANDING;
            misses[n].channel := ch;
            misses[n].page := page;
            misses[n].version := tables[page];
            misses[n].stale := false;
            misses[n].walk_done := false;
          end;
        end;
        if found then
          queue[ch][s].state := MISS;
          queue[ch][s].miss := m;
        else
          queue[ch][s].state := WAIT;
          queue[ch][s].parked := true;
        end;
        clear_op(cmp_op);
      end;
    case FILL:
      if !(cmp_op.marked & PM5_MARKED_FILL_SETS_NO_VALID) then
        valid[cmp_op.way] := true;
      end;
    case SWEEP:
      for v : way_t do
        if cmp_op.match[v] then
          valid[v] := false;
        end;
      end;
      undefine cmp_op.match;
    else
    end;

    -- ========================================================================
    -- OUT stage: result into the output register or the queue entry
    -- ========================================================================

    -- Held results that are next to leave go first
    for c : channel_t do
      if !outreg[c].valid then
        for v : slot_t do
          if !outreg[c].valid & queue[c][v].state = DONE & next_to_leave(c, v) then
            load(c, v, queue[c][v].version);
          end;
        end;
      end;
    end;

    filled := false;
    sweep_out := false;
    switch out_op.kind
    case LOOKUP, REPLAY:
      ch := out_op.channel;
      s := out_op.slot;
      assert queue[ch][s].state = PIPE "result for an entry that is not in the pipeline";
      if !outreg[ch].valid & next_to_leave(ch, s) then
        load(ch, s, out_op.version);
        outreg[ch].drain := out_op.marked & PM6_MARKED_LOAD_IS_DRAINED;
      elsif out_op.marked then
        return_to_wait(ch, s);
      else
        queue[ch][s].state := DONE;
        queue[ch][s].version := out_op.version;
      end;
      if out_op.kind = LOOKUP & !out_op.utlb_hit & !out_op.marked then
        utlb_fill(out_op.channel, out_op.page, out_op.version);
      end;
    case SWEEP:
      sweep_out := true;
    else
    end;

    recent[1] := recent[0];
    undefine recent[0];
    recent[0].valid := filled;
    if filled then
      recent[0].channel := filled_channel;
      recent[0].page := filled_page;
    end;
    filled := false;
    undefine filled_channel;
    undefine filled_page;

    -- ========================================================================
    -- Pipeline advances
    -- ========================================================================

    out_op := cmp_op;
    cmp_op := ram_op;
    ram_op := utlb_op;
    utlb_op := issued;

    -- ========================================================================
    -- Invalidation engine
    -- ========================================================================

    if sweep_out then
      for u : utlb_t do
        if utlb[u].valid & utlb[u].page = inv_page then
          undefine utlb[u];
          utlb[u].valid := false;
        end;
      end;
      return_held_results();
      mark_in_flight(false);
      engine := DRAINING;
    end;

    if engine = IDLE & rsp_count > 0 & rsp_buffer[0].kind = INVALIDATE then
      for i := 0 to RSP_BUFFER - 2 do
        if i + 1 < rsp_count then
          rsp_buffer[i] := rsp_buffer[i + 1];
        end;
      end;
      undefine rsp_buffer[rsp_count - 1];
      rsp_count := rsp_count - 1;
      close_answered();
      engine := TAKEN;
      engine_global := false;
    elsif engine = IDLE & global_pending then
      global_pending := false;
      for v : way_t do
        valid[v] := false;
      end;
      for u : utlb_t do
        undefine utlb[u];
        utlb[u].valid := false;
      end;
      for n : miss_t do
        if misses[n].state = OUTSTANDING then
          misses[n].stale := true;
        end;
      end;
      close_answered();
      return_held_results();
      mark_in_flight(true);
      engine := DRAINING;
      engine_global := true;
    end;

    if engine = DRAINING &
       (utlb_op.kind = BUBBLE | !utlb_op.marked) &
       (ram_op.kind = BUBBLE | !ram_op.marked) &
       (cmp_op.kind = BUBBLE | !cmp_op.marked) &
       (out_op.kind = BUBBLE | !out_op.marked) &
       !outreg[AR].drain & !outreg[AW].drain then
      if engine_global then
        retired[global_page] := true;
        undefine global_page;
      else
        retired[inv_page] := true;
      end;
      engine := IDLE;
      engine_global := false;
    end;
  end;
end;

-- ============================================================================
-- Inputs between edges
-- ============================================================================

-- A request is written into the lowest free slot of its queue
procedure accept(ch : channel_t; page : page_t; var s : slot_t);
var
  found : boolean;
begin
  requests_left := requests_left - 1;
  found := false;
  for v : slot_t do
    if !found & queue[ch][v].state = FREE then
      found := true;
      s := v;
    end;
  end;
  if queue[ch][other_slot(s)].state != FREE then
    older[ch] := other_slot(s);
  else
    undefine older[ch];
  end;
  queue[ch][s].state := WAIT;
  queue[ch][s].parked := false;
  queue[ch][s].page := page;
end;

function queue_has_room(ch : channel_t) : boolean;
begin
  return requests_left > 0 & exists v : slot_t do queue[ch][v].state = FREE end;
end;

ruleset page : page_t; id : id_t do
  rule "AR handshake"
    queue_has_room(AR)
  ==>
  var
    s : slot_t;
  begin
    accept(AR, page, s);
    queue[AR][s].id := id;
  end;
end;

ruleset page : page_t do
  rule "AW handshake"
    queue_has_room(AW)
  ==>
  var
    s : slot_t;
  begin
    accept(AW, page, s);
  end;
end;

ruleset m : miss_t do
  rule "TCU sends final fill"
    rsp_count < RSP_BUFFER & misses[m].state = OUTSTANDING & !misses[m].walk_done
  ==>
  begin
    misses[m].walk_done := true;
    rsp_buffer[rsp_count].kind := FILL_TLB;
    rsp_buffer[rsp_count].miss := m;
    if inv_sent & misses[m].page = inv_page then
      rsp_buffer[rsp_count].version := NEW;
    else
      rsp_buffer[rsp_count].version := misses[m].version;
    end;
    rsp_count := rsp_count + 1;
  end;
end;

ruleset p : page_t do
  rule "TCU remaps page and sends INVALIDATE"
    rsp_count < RSP_BUFFER & inv_left > 0
  ==>
  begin
    inv_left := inv_left - 1;
    tables[p] := NEW;
    inv_page := p;
    inv_sent := true;
    rsp_buffer[rsp_count].kind := INVALIDATE;
    rsp_count := rsp_count + 1;
  end;

  rule "software remaps page and writes GINV"
    global_left > 0 & !global_pending
  ==>
  begin
    global_left := global_left - 1;
    tables[p] := NEW;
    global_pending := true;
    global_page := p;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no retired translation held"
  forall p : page_t do
    retired[p] ->
      (forall v : way_t do
         !(valid[v] & tlb[v].page = p & tlb[v].version = OLD)
       end &
       forall u : utlb_t do
         !(utlb[u].valid & utlb[u].page = p & utlb[u].version = OLD)
       end &
       forall c : channel_t do
         forall s : slot_t do
           !((queue[c][s].state = DONE | queue[c][s].state = LOADED) &
             queue[c][s].page = p & queue[c][s].version = OLD)
         end
       end)
  end;

function carries(op : op_t; c : channel_t; s : slot_t) : boolean;
begin
  return (op.kind = LOOKUP | op.kind = REPLAY) & op.channel = c & op.slot = s;
end;

function operations_for(c : channel_t; s : slot_t) : 0..4;
var
  count : 0..4;
begin
  count := 0;
  if carries(utlb_op, c, s) then count := count + 1; end;
  if carries(ram_op, c, s) then count := count + 1; end;
  if carries(cmp_op, c, s) then count := count + 1; end;
  if carries(out_op, c, s) then count := count + 1; end;
  return count;
end;

invariant "entry in the pipeline has exactly one operation"
  forall c : channel_t do
    forall s : slot_t do
      (queue[c][s].state = PIPE -> operations_for(c, s) = 1) &
      (queue[c][s].state != PIPE -> operations_for(c, s) = 0)
    end
  end;

invariant "output register holds exactly the loaded entry"
  forall c : channel_t do
    forall s : slot_t do
      (queue[c][s].state = LOADED) = (outreg[c].valid & outreg[c].slot = s)
    end
  end;

invariant "waiting request has a live miss entry"
  forall c : channel_t do
    forall s : slot_t do
      queue[c][s].state = MISS ->
        (misses[queue[c][s].miss].state != M_FREE & misses[queue[c][s].miss].channel = c &
         misses[queue[c][s].miss].page = queue[c][s].page)
    end
  end;

invariant "answered miss entry is freed once its requests have replayed"
  forall m : miss_t do
    misses[m].state = ANSWERED -> waiters(m) > 0
  end;

invariant "no duplicate micro-TLB key"
  forall u : utlb_t do
    forall x : utlb_t do
      (u != x & utlb[u].valid & utlb[x].valid) ->
        !(utlb[u].channel = utlb[x].channel & utlb[u].page = utlb[x].page)
    end
  end;

-- The drained state alternates with a copy of itself, so that any other
-- state from which no input makes progress is reported as a deadlock.
function drained() : boolean;
begin
  return (forall c : channel_t do
            forall v : slot_t do queue[c][v].state = FREE end
          end) &
         engine = IDLE & !global_pending & rsp_count = 0;
end;

rule "drained"
  drained()
==>
begin
  idle_phase := !idle_phase;
end;

liveness "every request leaves and every invalidation completes"
  drained();
