// ============================================================================
// rayne_issue_arbiter.sv  One pipeline operation per cycle
// ============================================================================

module rayne_issue_arbiter (
  input  logic clk,
  input  logic rst,

  // Requests
  input  logic fill_request,
  input  logic sweep_request,
  input  logic ar_replay,
  input  logic ar_lookup,
  input  logic aw_replay,
  input  logic aw_lookup,

  // Grants
  output logic grant_fill,
  output logic grant_sweep,
  output logic grant_ar,
  output logic grant_aw,
  output logic lookup_from_aw,

  // Memory test hand-over
  input  logic bist_request,
  input  logic pipeline_empty,
  output logic bist_clear,
  output logic bist_grant
);

  logic sweep_last_q;
  logic aw_turn_q;

  // ==========================================================================
  // Priority
  // ==========================================================================

  logic hold;
  logic request_lookup;
  logic replay_any;
  logic ar_wants;
  logic aw_wants;
  logic pick_sweep;
  logic lookup_slot;
  logic pick_aw;

  assign hold           = bist_request;
  assign request_lookup = ar_replay | ar_lookup | aw_replay | aw_lookup;
  assign replay_any     = ar_replay | aw_replay;
  assign ar_wants       = replay_any ? ar_replay : ar_lookup;
  assign aw_wants       = replay_any ? aw_replay : aw_lookup;

  // Sweep steps and lookups take turns while both are waiting
  assign pick_sweep  = sweep_request & (~request_lookup | ~sweep_last_q);
  assign pick_aw     = aw_wants & (~ar_wants | aw_turn_q);

  assign grant_fill  = ~hold & fill_request;
  assign grant_sweep = ~hold & ~fill_request & pick_sweep;
  assign lookup_slot = ~hold & ~fill_request & ~pick_sweep & request_lookup;
  assign grant_ar    = lookup_slot & ~pick_aw;
  assign grant_aw    = lookup_slot & pick_aw;

  // The channel a granted lookup comes from, found without the replay and
  // fill requests. Where a replay or fill wins instead, the key it selects
  // is not used.
  assign lookup_from_aw = aw_lookup & (~ar_lookup | aw_turn_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_last_q <= 1'b0;
      aw_turn_q    <= 1'b0;
    end else begin
      if (~hold & ~fill_request & sweep_request & request_lookup)
        sweep_last_q <= pick_sweep;
      if (lookup_slot & ar_wants & aw_wants)
        aw_turn_q <= ~pick_aw;
    end
  end

  // ==========================================================================
  // Memory test hand-over
  // ==========================================================================

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CLEAR,
    BIST_GRANTED
  } bist_state_t;

  bist_state_t bist_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state_q <= BIST_IDLE;
    end else begin
      case (bist_state_q)
        BIST_IDLE:    if (bist_request & pipeline_empty) bist_state_q <= BIST_CLEAR;
        BIST_CLEAR:   bist_state_q <= BIST_GRANTED;
        BIST_GRANTED: if (~bist_request) bist_state_q <= BIST_IDLE;
        default:      bist_state_q <= BIST_IDLE;
      endcase
    end
  end

  assign bist_clear = (bist_state_q == BIST_CLEAR);
  assign bist_grant = (bist_state_q == BIST_GRANTED) & bist_request;

endmodule
