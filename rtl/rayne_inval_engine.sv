// ============================================================================
// rayne_inval_engine.sv  Invalidation sweep, end point and drain
// ============================================================================

module rayne_inval_engine
  import rayne_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Sources
  input  logic                 invalidate_valid,
  // The opcode was decoded at the head, and the top bits are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         invalidate_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 invalidate_take,
  input  logic                 ginv_start,

  // Link
  input  logic                 link_ready,
  input  logic                 peer_lost,
  output logic                 inv_done_valid,
  input  logic                 inv_done_sent,
  output logic                 hold_link_down,

  // Sweep steps
  output logic                 sweep_request,
  input  logic                 sweep_grant,
  output logic [TLB_SET_W-1:0] sweep_set,
  output logic [3:0]           sweep_scope,
  output logic                 sweep_last,

  // Procedure
  output logic                 close,
  output logic                 global_stale,
  output logic                 clear_all,
  output logic                 taking,
  input  logic                 last_step_out,
  output logic                 end_point,
  input  logic                 marked_busy,
  input  logic                 drain_busy,

  // Filter
  output logic [2:0]           filter_type,
  output logic [VMID_W-1:0]    filter_vmid,
  output logic [ASID_W-1:0]    filter_asid,
  output logic [SID_W-1:0]     filter_sid,
  output logic                 filter_ssv,
  output logic [SSID_W-1:0]    filter_ssid,
  output logic [PAGE_W-1:0]    filter_base,
  output logic [PAGE_W-1:0]    filter_next,
  output logic [PAGE_W-1:0]    filter_mask,
  output logic                 filter_second,

  // Status
  output logic                 busy,
  output logic                 ginv_busy,
  output logic                 inval_busy
);

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    SWEEP,
    FINISH,
    ENDING,
    DRAIN,
    SEND
  } state_t;

  state_t         state_q;
  logic           global_q;
  logic           clear_q;
  logic           sweeps_q;
  logic           cancel_q;
  logic           ginv_pending_q;
  logic [8:0]     count_q;
  logic [7:0]     step_q;
  logic [7:0]     start_q;
  logic [3:0]     scope_q;

  // ==========================================================================
  // Take
  // ==========================================================================

  logic take_tcu;
  logic take_global;
  logic take;

  assign take_tcu        = (state_q == IDLE) & invalidate_valid;
  assign take_global     = (state_q == IDLE) & ~invalidate_valid & ginv_pending_q;
  assign take            = take_tcu | take_global;
  assign invalidate_take = take_tcu;

  // ==========================================================================
  // Scope of the message
  // ==========================================================================

  logic [2:0]        message_type;
  logic [PAGE_W-1:0] message_base;
  logic [5:0]        message_range;
  logic [5:0]        range;
  logic [PAGE_W-1:0] span_mask;
  logic [PAGE_W-1:0] block_mask;
  logic [PAGE_W-1:0] block_base;
  logic [8:0]        message_count;
  logic [7:0]        message_start;
  logic [3:0]        message_scope;

  assign message_type  = take_global ? INV_ALL : invalidate_data[10:8];
  assign message_base  = invalidate_data[115:80];
  assign message_range = invalidate_data[121:116];
  assign range         = (message_range > 6'd36) ? 6'd36 : message_range;

  // A range of 2^n pages lies within two aligned blocks of 2^n pages. The
  // filter matches both blocks, which may clear more than the range.
  assign span_mask  = ~({PAGE_W{1'b1}} << range);
  assign block_mask = ~span_mask;
  assign block_base = message_base & block_mask;

  // Scope bits: main TLB, stage-2 TLB, STE cache, CD cache
  always_comb begin
    message_count = 9'd256;
    message_start = 8'd0;
    message_scope = 4'b0000;
    case (message_type)
      INV_VMID: message_scope = 4'b0011;
      INV_ASID: message_scope = 4'b0001;
      INV_VA: begin
        message_scope = 4'b0001;
        if (range < 6'd8) begin
          message_count = 9'd1 << range;
          message_start = message_base[7:0];
        end
      end
      INV_IPA: message_scope = 4'b0011;
      INV_STE: begin
        message_scope = 4'b1100;
        message_count = 9'd64;
      end
      INV_CD: begin
        message_scope = 4'b1000;
        message_count = 9'd64;
      end
      default: message_count = 9'd0;
    endcase
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic step;
  logic drained;

  assign step    = (state_q == SWEEP) & sweep_grant;
  assign drained = ~marked_busy & ~drain_busy;

  assign sweep_request = (state_q == SWEEP);
  assign sweep_set     = start_q + step_q;
  assign sweep_scope   = scope_q;
  assign sweep_last    = ({1'b0, step_q} == count_q - 9'd1);

  // The procedure starts in the cycle after the take, from flops, and the
  // head of the response buffer drives none of the wide clears
  assign taking       = (state_q == TAKEN);
  assign close        = taking;
  assign global_stale = taking & global_q;
  assign clear_all    = taking & clear_q;
  assign end_point    = ((state_q == FINISH) & last_step_out) | (state_q == ENDING);

  assign inv_done_valid = (state_q == SEND);
  assign hold_link_down = (state_q != IDLE);
  assign busy           = (state_q != IDLE) | ginv_pending_q;
  assign ginv_busy      = ginv_pending_q | ((state_q != IDLE) & global_q);
  assign inval_busy     = (state_q != IDLE) & ~global_q;

  logic engine_clk;

  rayne_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy | invalidate_valid | ginv_start | peer_lost | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state_q        <= IDLE;
      global_q       <= 1'b0;
      clear_q        <= 1'b0;
      sweeps_q       <= 1'b0;
      cancel_q       <= 1'b0;
      ginv_pending_q <= 1'b0;
      step_q         <= '0;
    end else begin
      if (ginv_start & ~ginv_busy)
        ginv_pending_q <= 1'b1;
      else if (take_global)
        ginv_pending_q <= 1'b0;

      if (peer_lost)
        cancel_q <= 1'b1;

      case (state_q)
        IDLE: begin
          if (take) begin
            global_q <= take_global;
            clear_q  <= (message_count == 9'd0);
            sweeps_q <= (message_count != 9'd0);
            // An INVALIDATE taken while the link recovers from a TCU restart
            // is carried out in full but never acknowledged.
            cancel_q <= take_tcu & (~link_ready | peer_lost);
            step_q   <= '0;
            state_q  <= TAKEN;
          end
        end
        TAKEN: begin
          state_q <= sweeps_q ? SWEEP : ENDING;
        end
        SWEEP: begin
          if (step) begin
            step_q <= step_q + 8'd1;
            if (sweep_last)
              state_q <= FINISH;
          end
        end
        FINISH: begin
          if (last_step_out)
            state_q <= DRAIN;
        end
        ENDING: begin
          state_q <= DRAIN;
        end
        DRAIN: begin
          if (drained)
            state_q <= (global_q | cancel_q | peer_lost) ? IDLE : SEND;
        end
        SEND: begin
          if (inv_done_sent | peer_lost)
            state_q <= IDLE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Filter registers
  // ==========================================================================

  // The second block is added up in the cycle after the take, long before
  // the first sweep step or the end point compares against it.
  logic take_q;

  always_ff @(posedge engine_clk) begin
    if (rst)
      take_q <= 1'b0;
    else
      take_q <= take;
  end

  always_ff @(posedge engine_clk) begin
    if (take_q)
      filter_next <= filter_base + ~filter_mask + PAGE_W'(1);
  end

  logic filter_clk;

  rayne_clock_gate u_filter_gate (
    .clk         (engine_clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_type   <= message_type;
    filter_vmid   <= invalidate_data[26:11];
    filter_asid   <= invalidate_data[42:27];
    filter_sid    <= invalidate_data[58:43];
    filter_ssv    <= invalidate_data[59];
    filter_ssid   <= invalidate_data[59] ? invalidate_data[79:60] : '0;
    filter_base   <= block_base;
    filter_mask   <= block_mask;
    filter_second <= |(message_base & span_mask);
    count_q       <= message_count;
    start_q       <= message_start;
    scope_q       <= message_scope;
  end

endmodule
