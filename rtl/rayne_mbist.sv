// ============================================================================
// rayne_mbist.sv  March C- controller for the nine macros
// ============================================================================

module rayne_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Registers
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic [8:0] fail_mask,

  // Pipeline hand-over
  output logic       request,
  input  logic       grant,

  // Way stores
  output logic       bist_active,
  output logic       bist_ce,
  output logic       ce_large,
  output logic       ce_small,
  output logic       bist_we,
  output logic       bist_pattern,
  output logic       bist_compare,
  output logic       bist_clear,
  output logic [7:0] bist_addr,
  input  logic [8:0] bist_fail
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    RUN   = 2'd2,
    DRAIN = 2'd3
  } state_t;

  // The last read sets its sticky flag at the second edge after the run
  // ends (macro read, then compare). The flags are taken at the fourth edge,
  // which leaves one edge of margin.
  localparam logic [1:0] DRAIN_EDGES = 2'd3;

  state_t     state_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       step_q;
  logic [1:0] drain_q;
  logic       done_q;
  logic [8:0] fail_mask_q;

  logic       gated_clk;

  rayne_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | (state_q != IDLE) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: any(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), any(r0)
  logic       two_ops;
  logic       op_write;
  logic       op_value;
  logic       op_down;
  logic [7:0] op_addr;
  logic       last_op;
  logic       last_address;

  assign two_ops  = (element_q != 3'd0) & (element_q != 3'd5);
  assign op_write = (element_q == 3'd0) | step_q;
  assign op_down  = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_addr  = op_down ? ~count_q : count_q;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and
  // write 0, and elements 0 and 5 use 0
  always_comb begin
    case (element_q)
      3'd1, 3'd3: op_value = step_q;
      3'd2, 3'd4: op_value = ~step_q;
      default:    op_value = 1'b0;
    endcase
  end

  assign last_op      = ~two_ops | step_q;
  assign last_address = (count_q == 8'hFF);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic finish;

  assign finish = (state_q == DRAIN) & (drain_q == DRAIN_EDGES);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state_q     <= IDLE;
      element_q   <= '0;
      count_q     <= '0;
      step_q      <= 1'b0;
      drain_q     <= '0;
      done_q      <= 1'b0;
      fail_mask_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q     <= WAIT;
            done_q      <= 1'b0;
            fail_mask_q <= '0;
          end
        end

        WAIT: begin
          element_q <= '0;
          count_q   <= '0;
          step_q    <= 1'b0;
          drain_q   <= '0;
          if (grant)
            state_q <= RUN;
        end

        RUN: begin
          if (!last_op) begin
            step_q <= 1'b1;
          end else begin
            step_q  <= 1'b0;
            count_q <= count_q + 8'd1;
            if (last_address) begin
              if (element_q == 3'd5)
                state_q <= DRAIN;
              else
                element_q <= element_q + 3'd1;
            end
          end
        end

        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (finish) begin
            state_q     <= IDLE;
            done_q      <= 1'b1;
            fail_mask_q <= bist_fail;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic       active_q;
  logic       request_q;
  logic       clear_q;
  logic       ce_large_q;
  logic       ce_small_q;
  logic       we_q;
  logic       pattern_q;
  logic       compare_q;
  logic [7:0] addr_q;
  logic       issue;

  assign issue = (state_q == RUN);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active_q   <= 1'b0;
      request_q  <= 1'b0;
      clear_q    <= 1'b0;
      ce_large_q <= 1'b0;
      ce_small_q <= 1'b0;
      we_q       <= 1'b0;
      pattern_q  <= 1'b0;
      compare_q  <= 1'b0;
      addr_q     <= '0;
    end else begin
      active_q   <= ((state_q == WAIT) & grant) | issue | ((state_q == DRAIN) & ~finish);
      request_q  <= ((state_q == IDLE) & start) | (state_q == WAIT) | issue | ((state_q == DRAIN) & ~finish);
      clear_q    <= (state_q == IDLE) & start;
      ce_large_q <= issue;
      ce_small_q <= issue & (op_addr[7:6] == 2'b00);
      we_q       <= issue & op_write;
      pattern_q  <= issue & op_value;
      compare_q  <= issue & ~op_write;
      addr_q     <= issue ? op_addr : 8'd0;
    end
  end

  assign busy         = (state_q != IDLE);
  assign done         = done_q;
  assign fail_mask    = fail_mask_q;
  assign request      = request_q;
  assign bist_active  = active_q;
  assign bist_ce      = ce_large_q;
  assign ce_large     = ce_large_q;
  assign ce_small     = ce_small_q;
  assign bist_we      = we_q;
  assign bist_pattern = pattern_q;
  assign bist_compare = compare_q;
  assign bist_clear   = clear_q;
  assign bist_addr    = addr_q;

endmodule
