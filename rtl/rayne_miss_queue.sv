// ============================================================================
// rayne_miss_queue.sv  Eight outstanding misses with merge and replay
// ============================================================================

module rayne_miss_queue
  import rayne_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Lookup that missed at the OUT stage
  input  logic                    miss_valid,
  input  logic [KEY_W-1:0]        miss_key,
  output logic                    miss_accept,
  output logic [TAG_W-1:0]        miss_tag,

  // State seen by the ingress queues
  output logic [MISS_ENTRIES-1:0] final_entries,
  output logic [MISS_ENTRIES-1:0] close_entries,
  output logic                    space,
  output logic                    busy,
  input  logic [MISS_ENTRIES-1:0] waiting,

  // Replay read in the UTLB stage
  input  logic [TAG_W-1:0]        replay_tag,
  output logic [RESULT_W-1:0]     replay_result,

  // Requests to the link
  output logic                    translate_valid,
  output logic [95:0]             translate_data,
  input  logic                    translate_sent,

  // Responses applied by the fill writer
  input  logic                    response_valid,
  input  logic [TAG_W-1:0]        response_tag,
  input  logic                    response_final,
  input  logic                    response_use_va,
  input  logic [RESULT_W-1:0]     response_result,
  output logic [MISS_ENTRIES-1:0] stale_entries,

  // Invalidation and link events
  input  logic                    close,
  input  logic                    global_stale,
  input  logic                    peer_lost
);

  localparam int M = MISS_ENTRIES;

  logic [M-1:0]        allocated_q;
  logic [M-1:0]        final_q;
  logic [M-1:0]        send_q;
  logic [M-1:0]        stale_q;
  logic [KEY_W-1:0]    key_q    [M];
  logic [RESULT_W-1:0] result_q [M];

  // ==========================================================================
  // Merge and allocation
  // ==========================================================================

  // An entry being closed takes no merge, or its new waiter would be left
  // behind on a freed tag.
  logic [M-1:0] key_match;
  logic [M-1:0] merge_candidates;
  logic [M-1:0] merge_pick;
  logic [M-1:0] free_entries;
  logic [M-1:0] alloc_pick;
  logic [M-1:0] merge;
  logic [M-1:0] alloc;
  logic [M-1:0] joined;

  for (genvar i = 0; i < M; i++) begin : g_key_match
    assign key_match[i] = (key_q[i] == miss_key);
  end

  assign merge_candidates = allocated_q & ~close_entries & key_match;
  assign merge_pick       = merge_candidates & ~(merge_candidates - M'(1));
  assign free_entries     = ~allocated_q;
  assign alloc_pick       = free_entries & ~(free_entries - M'(1));

  assign merge       = merge_pick & {M{miss_valid}};
  assign alloc       = alloc_pick & {M{miss_valid & ~|merge_candidates}};
  assign joined      = merge | alloc;
  assign miss_accept = |merge_candidates | |free_entries;

  always_comb begin
    miss_tag = '0;
    for (int i = M - 1; i >= 0; i--)
      if ((|merge_candidates) ? merge_pick[i] : alloc_pick[i])
        miss_tag = TAG_W'(i);
  end

  // ==========================================================================
  // Close and free
  // ==========================================================================

  logic [M-1:0] release_entries;

  assign close_entries   = {M{close}} & allocated_q & final_q;
  assign release_entries = close_entries | (allocated_q & final_q & ~waiting & ~joined);

  assign final_entries = allocated_q & final_q;
  assign space         = |free_entries;
  assign busy          = |allocated_q;
  assign stale_entries = stale_q;

  // ==========================================================================
  // Replay read
  // ==========================================================================

  assign replay_result = result_q[replay_tag];

  // ==========================================================================
  // Sender
  // ==========================================================================

  logic [M-1:0]     send_pick;
  logic [TAG_W-1:0] send_tag;
  logic [M-1:0]     sent;

  assign send_pick       = send_q & ~(send_q - M'(1));
  assign translate_valid = |send_q;

  always_comb begin
    send_tag = '0;
    for (int i = M - 1; i >= 0; i--)
      if (send_pick[i])
        send_tag = TAG_W'(i);
  end

  assign translate_data = {18'd0,
                           key_q[send_tag][KEY_PAGE_LSB +: PAGE_W],
                           key_q[send_tag][KEY_SSID_LSB +: SSID_W],
                           key_q[send_tag][KEY_SSV],
                           key_q[send_tag][KEY_SID_LSB +: SID_W],
                           send_tag,
                           REQ_OP_TRANSLATE};

  assign sent = send_pick & {M{translate_sent}};

  // ==========================================================================
  // Responses
  // ==========================================================================

  // A final message for a stale entry is dropped and the request is sent
  // again. No walk that began before a global invalidate completes a miss.
  logic [M-1:0]        response_entry;
  logic [M-1:0]        final_write;
  logic [M-1:0]        resend;
  logic [RESULT_W-1:0] response_full;

  assign response_entry = {{(M-1){1'b0}}, response_valid & response_final} << response_tag;
  assign final_write    = response_entry & allocated_q & ~stale_q;
  assign resend         = response_entry & allocated_q & stale_q;

  always_comb begin
    response_full = response_result;
    if (response_use_va)
      response_full[RES_PA_LSB +: PAGE_W] = key_q[response_tag][KEY_PAGE_LSB +: PAGE_W];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic unit_clk;
  logic unit_enable;

  // The release term leaves out the merge of this cycle, whose key compare
  // is late. The gate then opens in a few more cycles than needed.
  assign unit_enable = miss_valid | translate_sent | response_valid | close | global_stale
                     | peer_lost | (|(allocated_q & final_q & ~waiting)) | rst;

  rayne_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      allocated_q <= '0;
      final_q     <= '0;
      send_q      <= '0;
      stale_q     <= '0;
    end else begin
      allocated_q <= (allocated_q | alloc) & ~release_entries;
      final_q     <= (final_q | final_write) & ~alloc;
      send_q      <= ((send_q & ~sent) | alloc | resend
                      | ({M{peer_lost}} & allocated_q & ~final_q))
                     & ~final_write & ~release_entries;
      stale_q     <= ((stale_q & ~resend & ~sent)
                      | ({M{global_stale}} & allocated_q & ~final_q))
                     & ~alloc;
    end
  end

  for (genvar i = 0; i < M; i++) begin : g_entry
    logic key_clk;
    logic result_clk;

    rayne_clock_gate u_key_gate (
      .clk         (unit_clk),
      .enable      (alloc[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [KEY_W-1:0] key_entry_q;

    always_ff @(posedge key_clk) begin
      key_entry_q <= miss_key;
    end

    assign key_q[i] = key_entry_q;

    rayne_clock_gate u_result_gate (
      .clk         (unit_clk),
      .enable      (final_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [RESULT_W-1:0] result_entry_q;

    always_ff @(posedge result_clk) begin
      result_entry_q <= response_full;
    end

    assign result_q[i] = result_entry_q;
  end

endmodule
