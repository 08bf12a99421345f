// ============================================================================
// rayne_regs.sv  Core registers and error log
// ============================================================================

module rayne_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register access
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,
  // Bits that no register holds are ignored on writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        irq_level,

  // Control
  output logic        trans_enable,
  output logic        utlb_enable,
  output logic        ginv_start,
  output logic        inject_single,
  output logic        inject_double,
  output logic [3:0]  inject_macro,
  output logic [5:0]  inject_bit,
  output logic [1:0]  inject_codeword,
  input  logic        inject_used,

  // Status
  input  logic        ginv_busy,
  input  logic        inval_busy,
  input  logic        link_up,
  input  logic        peer_up,

  // Error events
  input  logic        error_corrected,
  input  logic        error_uncorrectable,
  input  logic [3:0]  error_macro,
  input  logic [1:0]  error_codeword,
  input  logic        error_first_uncorrectable,
  input  logic [7:0]  error_set,
  input  logic [7:0]  error_syndrome,

  // Memory test
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_fail_mask
);

  // Word addresses (byte offset bits 11:2)
  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] STATUS      = 10'h001;
  localparam logic [9:0] GINV        = 10'h002;
  localparam logic [9:0] ERR_STATUS  = 10'h004;
  localparam logic [9:0] ERR_INFO    = 10'h005;
  localparam logic [9:0] ERR_COUNT   = 10'h006;
  localparam logic [9:0] ERR_INJECT  = 10'h008;
  localparam logic [9:0] BIST_CTRL   = 10'h00C;
  localparam logic [9:0] BIST_STATUS = 10'h00D;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic done_q;
  logic access;
  logic write;
  logic listed;

  assign access = reg_request & ~done_q;
  assign write  = access & reg_write;

  always_comb begin
    case (reg_word)
      CTRL, STATUS, GINV, ERR_STATUS, ERR_INFO,
      ERR_COUNT, ERR_INJECT, BIST_CTRL, BIST_STATUS: listed = 1'b1;
      default:                                        listed = 1'b0;
    endcase
  end

  logic write_ctrl;
  logic write_ginv;
  logic write_err_status;
  logic write_err_count;
  logic write_err_inject;
  logic write_bist_ctrl;

  assign write_ctrl       = write & (reg_word == CTRL);
  assign write_ginv       = write & (reg_word == GINV);
  assign write_err_status = write & (reg_word == ERR_STATUS);
  assign write_err_count  = write & (reg_word == ERR_COUNT);
  assign write_err_inject = write & (reg_word == ERR_INJECT);
  assign write_bist_ctrl  = write & (reg_word == BIST_CTRL);

  // ==========================================================================
  // CTRL
  // ==========================================================================

  logic ctrl_clk;
  logic trans_enable_q;
  logic utlb_enable_q;
  logic irq_enable_q;
  logic irq_enable_next;

  rayne_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      trans_enable_q <= 1'b0;
      utlb_enable_q  <= 1'b1;
      irq_enable_q   <= 1'b0;
    end else begin
      trans_enable_q <= reg_wdata[0];
      utlb_enable_q  <= reg_wdata[1];
      irq_enable_q   <= reg_wdata[2];
    end
  end

  assign irq_enable_next = write_ctrl ? reg_wdata[2] : irq_enable_q;

  // ==========================================================================
  // Start pulses
  // ==========================================================================

  logic ginv_start_q;
  logic bist_start_q;
  logic ginv_pending;
  logic bist_pending;

  assign ginv_pending = ginv_busy | ginv_start_q;
  assign bist_pending = bist_busy | bist_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q       <= 1'b0;
      ginv_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      done_q       <= access;
      ginv_start_q <= write_ginv & reg_wdata[0] & ~ginv_pending;
      bist_start_q <= write_bist_ctrl & reg_wdata[0] & ~bist_pending;
    end
  end

  // ==========================================================================
  // Error status and interrupt
  // ==========================================================================

  logic       status_clk;
  logic [2:0] status_q;
  logic [2:0] status_kept;
  logic [2:0] status_next;
  logic       status_cleared;
  logic       info_valid_q;
  logic       info_record;
  logic       irq_q;
  logic       error_event;

  assign error_event = error_corrected | error_uncorrectable;

  // Bits 0 to 2 are CE, UE and OVF. An event in the cycle of a clearing
  // write is kept, so no event is lost.
  assign status_kept    = write_err_status ? (status_q & ~reg_wdata[2:0]) : status_q;
  assign status_cleared = write_err_status & (status_kept == 3'b000);

  assign status_next[0] = status_kept[0] | error_corrected;
  assign status_next[1] = status_kept[1] | error_uncorrectable;
  assign status_next[2] = status_kept[2]
                        | (error_corrected & status_kept[0])
                        | (error_uncorrectable & status_kept[1]);

  assign info_record = error_event & (~info_valid_q | status_cleared);

  rayne_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (error_event | write_err_status | write_ctrl | rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_q     <= '0;
      info_valid_q <= 1'b0;
      irq_q        <= 1'b0;
    end else begin
      status_q     <= status_next;
      info_valid_q <= info_record | (info_valid_q & ~status_cleared);
      irq_q        <= irq_enable_next & (status_next[0] | status_next[1]);
    end
  end

  // ==========================================================================
  // Error information
  // ==========================================================================

  logic       info_clk;
  logic [3:0] info_macro_q;
  logic       info_uncorrectable_q;
  logic [1:0] info_codeword_q;
  logic [7:0] info_set_q;
  logic [7:0] info_syndrome_q;

  rayne_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (info_record | rst),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (rst) begin
      info_macro_q         <= '0;
      info_uncorrectable_q <= 1'b0;
      info_codeword_q      <= '0;
      info_set_q           <= '0;
      info_syndrome_q      <= '0;
    end else begin
      info_macro_q         <= error_macro;
      info_uncorrectable_q <= error_first_uncorrectable;
      info_codeword_q      <= error_codeword;
      info_set_q           <= error_set;
      info_syndrome_q      <= error_syndrome;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic        corrected_clk;
  logic        uncorrectable_clk;
  logic [15:0] corrected_count_q;
  logic [15:0] uncorrectable_count_q;
  logic        corrected_increment;
  logic        uncorrectable_increment;
  logic [15:0] corrected_step;
  logic [15:0] uncorrectable_step;

  // A write clears both counts, and an event in the same cycle is counted
  // after the clear. The write selects last, so the address decode stays
  // off the carry chain.
  assign corrected_increment     = error_corrected & ~(&corrected_count_q);
  assign uncorrectable_increment = error_uncorrectable & ~(&uncorrectable_count_q);
  assign corrected_step          = corrected_count_q + 16'(corrected_increment);
  assign uncorrectable_step      = uncorrectable_count_q + 16'(uncorrectable_increment);

  rayne_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (error_corrected | write_err_count | rst),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (rst)
      corrected_count_q <= '0;
    else
      corrected_count_q <= write_err_count ? 16'(error_corrected) : corrected_step;
  end

  rayne_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (error_uncorrectable | write_err_count | rst),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  always_ff @(posedge uncorrectable_clk) begin
    if (rst)
      uncorrectable_count_q <= '0;
    else
      uncorrectable_count_q <= write_err_count ? 16'(error_uncorrectable) : uncorrectable_step;
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  logic       inject_field_clk;
  logic       inject_arm_clk;
  logic       inject_single_q;
  logic       inject_double_q;
  logic [3:0] inject_macro_q;
  logic [5:0] inject_bit_q;
  logic [1:0] inject_codeword_q;

  rayne_clock_gate u_inject_field_gate (
    .clk         (clk),
    .enable      (write_err_inject | rst),
    .test_enable (scan_en),
    .gated_clk   (inject_field_clk)
  );

  always_ff @(posedge inject_field_clk) begin
    if (rst) begin
      inject_macro_q    <= '0;
      inject_bit_q      <= '0;
      inject_codeword_q <= '0;
    end else begin
      inject_macro_q    <= reg_wdata[11:8];
      inject_bit_q      <= reg_wdata[21:16];
      inject_codeword_q <= reg_wdata[13:12];
    end
  end

  // A write in the cycle the armed injection is used arms it again
  rayne_clock_gate u_inject_arm_gate (
    .clk         (clk),
    .enable      (write_err_inject | inject_used | rst),
    .test_enable (scan_en),
    .gated_clk   (inject_arm_clk)
  );

  always_ff @(posedge inject_arm_clk) begin
    if (rst) begin
      inject_single_q <= 1'b0;
      inject_double_q <= 1'b0;
    end else if (write_err_inject) begin
      inject_single_q <= reg_wdata[0];
      inject_double_q <= reg_wdata[1];
    end else begin
      inject_single_q <= 1'b0;
      inject_double_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_word)
      CTRL: begin
        read_value[0] = trans_enable_q;
        read_value[1] = utlb_enable_q;
        read_value[2] = irq_enable_q;
      end
      STATUS: begin
        read_value[0] = ginv_pending;
        read_value[1] = bist_pending;
        read_value[2] = link_up;
        read_value[3] = peer_up;
        read_value[4] = inval_busy;
      end
      ERR_STATUS: begin
        read_value[2:0] = status_q;
      end
      ERR_INFO: begin
        read_value[3:0]   = info_macro_q;
        read_value[4]     = info_uncorrectable_q;
        read_value[6:5]   = info_codeword_q;
        read_value[15:8]  = info_set_q;
        read_value[23:16] = info_syndrome_q;
        read_value[31]    = info_valid_q;
      end
      ERR_COUNT: begin
        read_value[15:0]  = corrected_count_q;
        read_value[31:16] = uncorrectable_count_q;
      end
      ERR_INJECT: begin
        read_value[0]     = inject_single_q;
        read_value[1]     = inject_double_q;
        read_value[11:8]  = inject_macro_q;
        read_value[13:12] = inject_codeword_q;
        read_value[21:16] = inject_bit_q;
      end
      BIST_STATUS: begin
        read_value[0]     = bist_pending;
        read_value[1]     = bist_done;
        read_value[2]     = |bist_fail_mask;
        read_value[24:16] = bist_fail_mask;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  rayne_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_rdata <= read_value;
      reg_error <= ~listed;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign reg_done        = done_q;
  assign irq_level       = irq_q;
  assign trans_enable    = trans_enable_q;
  assign utlb_enable     = utlb_enable_q;
  assign ginv_start      = ginv_start_q;
  assign bist_start      = bist_start_q;
  assign inject_single   = inject_single_q;
  assign inject_double   = inject_double_q;
  assign inject_macro    = inject_macro_q;
  assign inject_bit      = inject_bit_q;
  assign inject_codeword = inject_codeword_q;

endmodule
