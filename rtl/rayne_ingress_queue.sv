// ============================================================================
// rayne_ingress_queue.sv  Eight-entry request queue with ordering
// ============================================================================

module rayne_ingress_queue
  import rayne_pkg::*;
#(
  parameter bit ORDER_ALL = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    core_active,

  // Upstream
  input  logic                    s_valid,
  output logic                    s_ready,
  input  logic [REQ_W-1:0]        s_request,
  output logic                    accept,
  output logic                    busy,

  // Issue
  output logic                    replay_any,
  output logic                    lookup_any,
  input  logic                    issue_grant,
  output logic [QINDEX_W-1:0]     issue_index,
  output logic                    issue_replay,
  output logic [TAG_W-1:0]        issue_tag,
  output logic [KEY_W-1:0]        issue_key,

  // Miss queue
  input  logic [MISS_ENTRIES-1:0] miss_final,
  input  logic [MISS_ENTRIES-1:0] miss_close,
  input  logic                    miss_space,
  output logic [MISS_ENTRIES-1:0] miss_waiting,

  // OUT stage
  input  logic                    out_valid,
  input  logic [QINDEX_W-1:0]     out_index,
  input  logic [1:0]              out_outcome,
  input  logic [TAG_W-1:0]        out_tag,
  input  logic [RESULT_W-1:0]     out_result,
  input  logic                    out_marked,
  input  logic                    end_point,

  // Output register
  input  logic                    reg_valid,
  input  logic                    m_ready,
  output logic                    reg_load,
  output logic                    reg_load_marked,
  output logic [OUT_W-1:0]        reg_record
);

  localparam int N = QUEUE_DEPTH;

  logic [2:0]          state_q   [N];
  logic [N-1:0]        parked_q;
  logic [TAG_W-1:0]    tag_q     [N];
  logic [REQ_W-1:0]    request_q [N];
  logic [RESULT_W-1:0] result_q  [N];
  logic [N-1:0]        older_q   [N];

  logic [N-1:0] is_free;
  logic [N-1:0] is_wait;
  logic [N-1:0] is_miss;
  logic [N-1:0] is_done;
  logic [N-1:0] is_sent;

  for (genvar i = 0; i < N; i++) begin : g_decode
    assign is_free[i] = (state_q[i] == ENTRY_FREE);
    assign is_wait[i] = (state_q[i] == ENTRY_WAIT);
    assign is_miss[i] = (state_q[i] == ENTRY_MISS);
    assign is_done[i] = (state_q[i] == ENTRY_DONE);
    assign is_sent[i] = (state_q[i] == ENTRY_SENT);
  end

  assign busy = ~&is_free;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [N-1:0]         alloc;
  logic [REQ_W-1:0]     new_request;

  // Ready comes from a flop that holds whether an entry is free after the
  // last edge, which keeps logic off the upstream port.
  logic ready_q;

  assign s_ready = ready_q;
  assign accept  = s_valid & s_ready;
  assign alloc   = (is_free & ~(is_free - N'(1))) & {N{accept}};

  // The SubstreamID is stored as zero when SubstreamID-valid is low, and
  // every key built from the entry inherits the rule.
  always_comb begin
    new_request = s_request;
    if (!s_request[REQ_USER_LSB + 36])
      new_request[REQ_USER_LSB + 16 +: SSID_W] = '0;
  end

  // ==========================================================================
  // Ordering
  // ==========================================================================

  // An entry is blocked by an older entry that must leave first and has not
  // reached the output register. The entry in the output register does not
  // block a load, because a load needs that register free anyway.
  logic [N-1:0] pending;
  logic [N-1:0] blocked;
  logic [N-1:0] same_id [N];

  assign pending = ~is_free & ~is_sent;

  for (genvar i = 0; i < N; i++) begin : g_blocked
    assign blocked[i] = |(older_q[i] & same_id[i] & pending);
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [N-1:0] replay_ok;
  logic [N-1:0] lookup_ok;
  logic [N-1:0] replay_pick;
  logic [N-1:0] lookup_pick;
  logic [N-1:0] issue_pick;
  logic [N-1:0] issue;

  for (genvar i = 0; i < N; i++) begin : g_issue_ok
    assign replay_ok[i] = is_miss[i] & miss_final[tag_q[i]] & ~miss_close[tag_q[i]];
    assign lookup_ok[i] = is_wait[i] & (~parked_q[i] | miss_space);
  end

  for (genvar i = 0; i < N; i++) begin : g_issue_pick
    assign replay_pick[i] = replay_ok[i] & ~|(older_q[i] & replay_ok);
    assign lookup_pick[i] = lookup_ok[i] & ~|(older_q[i] & lookup_ok);
  end

  assign replay_any   = |replay_ok;
  assign lookup_any   = |lookup_ok;
  assign issue_replay = replay_any;
  assign issue_pick   = replay_any ? replay_pick : lookup_pick;
  assign issue        = issue_pick & {N{issue_grant & core_active}};

  // A replay takes its result from the miss entry and does not read its key.
  // The key comes from the oldest waiting lookup in every case, which keeps
  // the replay choice out of the wide key multiplexer.
  always_comb begin
    issue_index = '0;
    issue_tag   = '0;
    issue_key   = '0;
    for (int i = 0; i < N; i++) begin
      if (issue_pick[i]) begin
        issue_index = QINDEX_W'(i);
        issue_tag   = tag_q[i];
      end
      if (lookup_pick[i])
        issue_key = {request_q[i][REQ_ADDR_LSB + OFFSET_W +: PAGE_W],
                     request_q[i][REQ_USER_LSB + 16 +: SSID_W],
                     request_q[i][REQ_USER_LSB + 36],
                     request_q[i][REQ_USER_LSB +: SID_W]};
    end
  end

  always_comb begin
    miss_waiting = '0;
    for (int i = 0; i < N; i++)
      if (is_miss[i])
        miss_waiting[tag_q[i]] = 1'b1;
  end

  // ==========================================================================
  // Output register load
  // ==========================================================================

  logic [N-1:0]        out_hit;
  logic [N-1:0]        done_ok;
  logic [N-1:0]        done_pick;
  logic                use_done;
  logic                reg_free;
  logic                load_done;
  logic                load_direct;
  logic                handshake;
  logic [N-1:0]        record_pick;
  logic [REQ_W-1:0]    record_request;
  logic [RESULT_W-1:0] record_result;
  logic [RESULT_W-1:0] done_result;

  assign out_hit   = {{(N-1){1'b0}}, out_valid & core_active} << out_index;
  assign done_ok   = is_done & ~blocked;
  for (genvar i = 0; i < N; i++) begin : g_done_pick
    assign done_pick[i] = done_ok[i] & ~|(older_q[i] & done_ok);
  end

  assign use_done  = |done_ok;

  // Downstream ready enters only here, late in the cycle
  assign reg_free    = ~reg_valid | m_ready;
  assign load_done   = core_active & use_done & reg_free;
  assign load_direct = out_valid & core_active & (out_outcome == OUTCOME_RESULT)
                     & ~use_done & ~blocked[out_index] & reg_free;
  assign handshake   = core_active & reg_valid & m_ready;

  assign reg_load        = load_done | load_direct;
  assign reg_load_marked = load_direct & out_marked;

  assign record_pick = use_done ? done_pick : out_hit;

  always_comb begin
    record_request = '0;
    done_result    = '0;
    for (int i = 0; i < N; i++) begin
      if (record_pick[i])
        record_request = request_q[i];
      if (done_pick[i])
        done_result = result_q[i];
    end
  end

  assign record_result = use_done ? done_result : out_result;

  // Downstream record
  logic                record_fault;
  logic                record_device;
  logic [ADDR_W-1:0]   record_addr;
  logic [3:0]          record_cache;
  logic [USER_OUT_W-1:0] record_user;

  assign record_fault  = record_result[RES_FAULT];
  assign record_device = record_result[RES_DEVICE] & ~record_fault;
  assign record_addr   = record_fault ? '0
                       : {record_result[RES_PA_LSB +: PAGE_W],
                          record_request[REQ_ADDR_LSB +: OFFSET_W]};
  assign record_cache  = record_device ? 4'b0000 : record_request[REQ_CACHE_LSB +: 4];
  assign record_user   = record_fault ? {record_result[RES_CAUSE_LSB +: CAUSE_W], 1'b1} : '0;

  assign reg_record = {record_user,
                       record_request[REQ_QOS_LSB +: 4],
                       record_request[REQ_PROT_LSB +: 3],
                       record_cache,
                       record_request[REQ_LOCK],
                       record_request[REQ_BURST_LSB +: 2],
                       record_request[REQ_SIZE_LSB +: 3],
                       record_request[REQ_LEN_LSB +: 8],
                       record_addr,
                       record_request[REQ_ID_LSB +: AXI_ID_W]};

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [2:0]       state_next  [N];
  logic [N-1:0]     parked_next;
  logic [TAG_W-1:0] tag_next    [N];
  logic [N-1:0]     result_write;

  for (genvar i = 0; i < N; i++) begin : g_next
    always_comb begin
      state_next[i]   = state_q[i];
      parked_next[i]  = parked_q[i];
      tag_next[i]     = tag_q[i];
      result_write[i] = 1'b0;

      if (alloc[i]) begin
        state_next[i]  = ENTRY_WAIT;
        parked_next[i] = 1'b0;
      end

      if (issue[i])
        state_next[i] = ENTRY_PIPE;

      if (out_hit[i]) begin
        case (out_outcome)
          OUTCOME_RESULT: begin
            if (load_direct) begin
              state_next[i] = ENTRY_SENT;
            end else if (out_marked) begin
              state_next[i] = ENTRY_WAIT;
            end else begin
              state_next[i]   = ENTRY_DONE;
              result_write[i] = 1'b1;
            end
          end
          OUTCOME_MISS: begin
            state_next[i] = ENTRY_MISS;
            tag_next[i]   = out_tag;
          end
          default: begin
            state_next[i]  = ENTRY_WAIT;
            parked_next[i] = (out_outcome == OUTCOME_PARK);
          end
        endcase
      end

      // A held result loaded into the output register at the end point
      // still leaves before the acknowledgement, and the load wins.
      if (is_done[i] & load_done & done_pick[i])
        state_next[i] = ENTRY_SENT;
      else if (is_done[i] & end_point & core_active)
        state_next[i] = ENTRY_WAIT;

      if (is_miss[i] & miss_close[tag_q[i]] & core_active & ~issue[i])
        state_next[i] = ENTRY_WAIT;

      if (is_sent[i] & handshake)
        state_next[i] = ENTRY_FREE;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic control_clk;
  logic order_clk;

  rayne_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_active | accept | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rayne_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  // An entry becomes free only by leaving from the output register. The
  // next ready therefore needs neither the pipeline nor the miss queue.
  // Ready is low in reset and rises on the first edge after it, so the port
  // takes no request while the queue is in reset, whichever of the core and
  // port reset synchronizers releases first.
  always_ff @(posedge control_clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= |(is_free & ~alloc) | (|is_sent & handshake);
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic request_clk;
    logic result_clk;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        state_q[i]  <= ENTRY_FREE;
        parked_q[i] <= 1'b0;
      end else begin
        state_q[i]  <= state_next[i];
        parked_q[i] <= parked_next[i];
      end
    end

    always_ff @(posedge control_clk) begin
      tag_q[i] <= tag_next[i];
    end

    rayne_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (alloc[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    logic [REQ_W-1:0] request_entry_q;

    always_ff @(posedge request_clk) begin
      request_entry_q <= new_request;
    end

    assign request_q[i] = request_entry_q;

    rayne_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [RESULT_W-1:0] result_entry_q;

    always_ff @(posedge result_clk) begin
      result_entry_q <= out_result;
    end

    assign result_q[i] = result_entry_q;

    // The age row is written when the entry is allocated, and its column is
    // cleared to make it younger than every other entry.
    always_ff @(posedge order_clk) begin
      for (int j = 0; j < N; j++) begin
        if (alloc[i])
          older_q[i][j] <= ~is_free[j];
        else if (alloc[j])
          older_q[i][j] <= 1'b0;
      end
    end

  end

  // AW requests leave in arrival order whatever their ID, and only the AR
  // queue keeps the same-ID matrix. It is symmetric and written with the
  // age row and column.
  if (ORDER_ALL) begin : g_order_all
    for (genvar i = 0; i < N; i++) begin : g_row
      assign same_id[i] = '1;
    end
  end else begin : g_order_id
    logic [AXI_ID_W-1:0] new_id;
    logic [N-1:0]        id_match;
    logic [N-1:0]        same_q [N];

    assign new_id = s_request[REQ_ID_LSB +: AXI_ID_W];

    for (genvar j = 0; j < N; j++) begin : g_id_match
      assign id_match[j] = (request_q[j][REQ_ID_LSB +: AXI_ID_W] == new_id);
    end

    for (genvar i = 0; i < N; i++) begin : g_row
      always_ff @(posedge order_clk) begin
        for (int j = 0; j < N; j++) begin
          if (alloc[i])
            same_q[i][j] <= id_match[j];
          else if (alloc[j])
            same_q[i][j] <= id_match[i];
        end
      end

      assign same_id[i] = same_q[i];
    end
  end

endmodule
