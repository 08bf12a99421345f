// ============================================================================
// rayne_tcu_model.sv  Translation control unit model on the credit link
// ============================================================================

`timescale 1ns/1ps

module rayne_tcu_model
  import rayne_model_pkg::*;
(
  input  logic         clk,
  input  logic         tcu_req_valid,
  input  logic [95:0]  tcu_req_data,
  output logic         tcu_req_credit,
  output logic         tcu_rsp_valid,
  output logic [127:0] tcu_rsp_data,
  input  logic         tcu_rsp_credit,
  input  logic         tcu_link_up,
  output logic         tcu_peer_up
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          request_depth  = 4;
  int          credit_delay   = 1;
  int          walk_min       = 8;
  int          walk_max       = 24;
  int unsigned gap_percent    = 0;
  int          answer_delay   = 3;
  int          fall_delay     = 0;
  bit          hold_walks     = 0;
  bit          freeze_walks   = 0;
  bit          send_enable    = 1;
  real         period_ns      = 1.176;

  // ==========================================================================
  // State
  // ==========================================================================

  bit          peer_level     = 0;
  bit          link_seen      = 0;
  bit          recovering     = 0;
  bit          seen_low       = 0;
  bit          rise_seen      = 0;
  bit          restart_asked  = 0;
  int          restart_cycles = 0;
  longint      restart_end    = 0;
  longint      raise_due      = 0;
  bit          fall_pending   = 0;
  longint      fall_due       = 0;
  longint      cycle          = 0;
  longint      peer_fall_cycle = -100;
  longint      peer_rise_cycle = -100;

  int          credits_to_send;
  longint      credit_due[$];
  int          granted;
  int          granted_usable;
  int          used;
  int          rsp_credits;

  bit          walk_active[8];
  bit          walk_started[8];
  bit          walk_held[8];
  int          walk_epoch[8];
  longint      walk_due[8];
  stream_key_t walk_key[8];

  bit [127:0]  out_queue[$];
  scope_t      inv_queue[$];

  bit          inv_outstanding = 0;
  bit          inv_entering    = 0;
  bit          inv_ack_on_link = 0;
  int          inv_id          = -1;
  longint      inv_enter_time;
  longint      inv_done_time;
  int          sweep_cycles    = 0;
  longint      link_rise_time  = 0;

  longint      translate_count = 0;
  longint      messages_sent   = 0;
  int          translates[bit [72:0]];
  stream_key_t last_translate_key;
  bit [2:0]    last_translate_tag;

  bit [31:0]   random_state   = 32'h51ED_270B;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(int unsigned value);
    random_state = 32'h2545_F491 ^ (value * 32'h9E37_79B1);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic void fail(string what);
    bench_error($sformatf("tcu %s at %0.3f ns", what, $realtime));
  endfunction

  initial begin
    tcu_req_credit = 1'b0;
    tcu_rsp_valid  = 1'b0;
    tcu_rsp_data   = '0;
    tcu_peer_up    = 1'b0;
    forget_port();
  end

  // ==========================================================================
  // Bench controls
  // ==========================================================================

  // Discard every walk, response and credit of the port
  function automatic void forget_port();
    for (int t = 0; t < 8; t++) begin
      walk_active[t]  = 0;
      walk_started[t] = 0;
      walk_held[t]    = 0;
    end
    out_queue.delete();
    inv_queue.delete();
    credit_due.delete();
    credits_to_send = 0;
    granted         = 0;
    granted_usable  = 0;
    used            = 0;
    rsp_credits     = 0;
    inv_entering    = 0;
    if (inv_outstanding) begin
      inv_outstanding = 0;
      inv_ack_on_link = 1;
    end
  endfunction

  function automatic int translations_of(stream_key_t k);
    bit [72:0] b = key_bits(k);
    return translates.exists(b) ? translates[b] : 0;
  endfunction

  function automatic int walks_in_flight();
    int n = 0;
    for (int t = 0; t < 8; t++)
      n += walk_active[t];
    return n;
  endfunction

  // The TCU's own reset ends after a number of cycles
  function automatic void start(int cycles);
    restart_end = cycle + cycles;
  endfunction

  // A restart of the TCU: its level falls and returns no earlier than the
  // given number of cycles, once tcu_link_up has been seen low and then high
  function automatic void restart(int cycles);
    restart_asked  = 1;
    restart_cycles = cycles;
  endfunction

  function automatic void lower_level();
    peer_level      = 0;
    peer_fall_cycle = cycle;
    recovering      = 1;
    seen_low        = 0;
    rise_seen       = 0;
    forget_port();
  endfunction

  function automatic void release_walks();
    for (int t = 0; t < 8; t++)
      if (walk_held[t]) begin
        walk_held[t] = 0;
        walk_due[t]  = cycle;
      end
  endfunction

  function automatic void send_raw(bit [127:0] message);
    out_queue.push_back(message);
  endfunction

  function automatic bit invalidation_idle();
    return !inv_outstanding && inv_queue.size() == 0 && !inv_ack_on_link;
  endfunction

  // Rule 1 of the link: at most one INVALIDATE outstanding
  task automatic invalidate(scope_t s);
    while (!invalidation_idle())
      @(posedge clk);
    inv_queue.push_back(s);
    out_queue.push_back(invalidate_message(s));
  endtask

  task automatic wait_invalidation(int limit_cycles);
    longint start = cycle;
    while (!invalidation_idle()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("INVALIDATE never acknowledged");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Link
  // ==========================================================================

  always @(posedge clk) begin
    bit [72:0]  key;
    bit [127:0] message;
    bit         was_up;
    int         usable;
    int         granted_now;

    cycle++;
    was_up = peer_level && link_seen;

    // Requests from the block
    usable      = granted_usable - used;
    granted_now = granted;
    if (tcu_req_valid === 1'b1) begin
      if (!peer_level || !link_seen) begin
        if (cycle > peer_fall_cycle + 2)
          fail("request while a link level is low");
      end else begin
        if (usable < 1)
          fail("request without a credit");
        else if (tcu_req_data[1:0] == REQ_TRANSLATE && usable < 2)
          fail("TRANSLATE with the last credit");
        used++;
        credit_due.push_back(cycle + credit_delay);
        receive(tcu_req_data);
      end
    end else if ($isunknown(tcu_req_valid) && link_seen) begin
      fail("tcu_req_valid unknown");
    end
    granted_usable = granted_now;

    // Response credits from the block
    if (tcu_rsp_credit === 1'b1) begin
      if (peer_level) begin
        rsp_credits++;
        if (rsp_credits > RESPONSE_ENTRIES)
          fail("more response credits than buffer entries");
      end else if (cycle > peer_fall_cycle + 2) begin
        fail("response credit while tcu_peer_up is low");
      end
    end

    // Levels
    if (inv_entering) begin
      inv_enter_time = stamp();
      inv_entering   = 0;
    end
    if (restart_asked) begin
      restart_asked = 0;
      restart_end   = cycle + restart_cycles;
      if (peer_level)
        lower_level();
      seen_low  = 0;
      rise_seen = 0;
    end

    // A fall of tcu_link_up discards the port at once, and lowers our level
    // as for a restart, fall_delay cycles later, when it was high
    if (tcu_link_up !== 1'b1 && link_seen) begin
      forget_port();
      if (peer_level) begin
        fall_pending = 1;
        fall_due     = cycle + fall_delay;
      end
    end
    if (fall_pending && cycle >= fall_due) begin
      fall_pending = 0;
      if (peer_level)
        lower_level();
    end
    if (tcu_link_up === 1'b1 && !link_seen) begin
      link_rise_time = stamp();
      if (peer_level && cycle > peer_rise_cycle + 2)
        fail("tcu_link_up rose while tcu_peer_up was high");
      if (inv_ack_on_link) begin
        invalidation_done(inv_id, stamp());
        inv_ack_on_link = 0;
      end
      if (!peer_level && seen_low) begin
        rise_seen = 1;
        raise_due = cycle + answer_delay;
      end
    end
    link_seen = tcu_link_up === 1'b1;
    if (!link_seen) begin
      recovering = 0;
      rise_seen  = 0;
      if (!peer_level)
        seen_low = 1;
    end
    if (recovering && cycle > peer_fall_cycle + 2)
      fail("tcu_link_up still high after tcu_peer_up fell");

    // The level returns only after tcu_link_up was seen low and then high
    if (!peer_level && rise_seen && cycle >= raise_due && cycle >= restart_end) begin
      peer_level      = 1;
      peer_rise_cycle = cycle;
      rise_seen       = 0;
    end
    tcu_peer_up <= #(DRIVE_DELAY) peer_level;
    if (peer_level && link_seen && !was_up)
      credits_to_send = request_depth;

    // Walks
    for (int t = 0; t < 8; t++)
      if (walk_active[t] && !walk_started[t] && !walk_held[t] && cycle >= walk_due[t]) begin
        walk_messages(t[2:0], walk_key[t], freeze_walks ? walk_epoch[t] : current_epoch(), out_queue);
        walk_started[t] = 1;
      end

    // Request credits
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits_to_send++;
    end
    tcu_req_credit <= #(DRIVE_DELAY) 1'b0;
    if (peer_level && link_seen && credits_to_send > 0) begin
      tcu_req_credit <= #(DRIVE_DELAY) 1'b1;
      credits_to_send--;
      granted++;
    end

    // Responses
    tcu_rsp_valid <= #(DRIVE_DELAY) 1'b0;
    if (peer_level && link_seen && send_enable && rsp_credits > 0 && out_queue.size() > 0 &&
        (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
      message = out_queue.pop_front();
      tcu_rsp_valid <= #(DRIVE_DELAY) 1'b1;
      tcu_rsp_data  <= #(DRIVE_DELAY) message;
      rsp_credits--;
      messages_sent++;
      sent(message);
    end
  end

  // A response leaves the model
  function automatic void sent(bit [127:0] message);
    bit [2:0] tag = message[7:5];
    if (message[3:0] == RSP_INVALIDATE) begin
      inv_id = invalidation_sent(inv_queue.pop_front());
      if (inv_id < 0)
        fail($sformatf("bench error: %s", model_error));
      inv_outstanding = 1;
      inv_entering    = 1;
    end else if (message[3:0] >= RSP_FILL_STE && message[3:0] <= RSP_FAULT && message[4]) begin
      walk_active[tag]  = 0;
      walk_started[tag] = 0;
    end
  endfunction

  // A request message arrives
  function automatic void receive(bit [95:0] data);
    stream_key_t k;
    bit [72:0]   b;
    bit [2:0]    tag;
    case (data[1:0])
      REQ_TRANSLATE: begin
        tag    = data[4:2];
        k.sid  = data[20:5];
        k.ssv  = data[21];
        k.ssid = data[41:22];
        k.page = data[77:42];
        b      = key_bits(k);
        if (data[95:78] != 0)
          fail("TRANSLATE with unused bits set");
        if (!k.ssv && k.ssid != 0)
          fail("TRANSLATE with a SubstreamID but SubstreamID-valid low");
        if (walk_active[tag])
          fail($sformatf("TRANSLATE reuses miss tag %0d before its final message", tag));
        for (int t = 0; t < 8; t++)
          if (walk_active[t] && key_bits(walk_key[t]) == b)
            fail($sformatf("second TRANSLATE for stream 0x%04h page 0x%09h while tag %0d walks", k.sid, k.page, t));
        if (!waiting_keys.exists(b))
          fail($sformatf("TRANSLATE for stream 0x%04h page 0x%09h that no request waits for", k.sid, k.page));
        walk_active[tag]  = 1;
        walk_started[tag] = 0;
        walk_held[tag]    = hold_walks;
        walk_epoch[tag]   = current_epoch();
        walk_key[tag]     = k;
        walk_due[tag]     = cycle + walk_min + (walk_max > walk_min ? next_random() % (walk_max - walk_min + 1) : 0);
        translate_count++;
        translates[b] = translates.exists(b) ? translates[b] + 1 : 1;
        last_translate_key  = k;
        last_translate_tag  = tag;
      end
      REQ_INV_DONE: begin
        if (data[95:2] != 0)
          fail("INV_DONE with unused bits set");
        if (!inv_outstanding) begin
          fail("INV_DONE without an outstanding INVALIDATE");
        end else begin
          inv_outstanding = 0;
          inv_done_time   = stamp();
          sweep_cycles    = $rtoi(real'(inv_done_time - inv_enter_time) / (period_ns * 1000.0) + 0.5);
          invalidation_done(inv_id, inv_done_time);
        end
      end
      default:
        fail($sformatf("request with opcode %0d", data[1:0]));
    endcase
  endfunction

endmodule
