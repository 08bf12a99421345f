// ============================================================================
// rayne_fill_writer.sv  Response decode, way choice and fill word
// ============================================================================

module rayne_fill_writer
  import rayne_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    core_active,
  input  logic                    hold,

  // Head of the response buffer
  input  logic                    response_valid,
  // Bits above the fields of every message are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            response_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    response_pop,
  output logic                    invalidate_at_head,
  output logic                    pending,
  input  logic                    clear_all,

  // Issue slot
  output logic                    fill_request,
  input  logic                    fill_grant,

  // Valid flags of the target set
  output logic [TLB_SET_W-1:0]    query_set,
  input  logic [3:0]              query_tlb,
  input  logic [1:0]              query_s2,
  input  logic                    query_ste,
  input  logic [1:0]              query_cd,

  // Miss queue
  input  logic [MISS_ENTRIES-1:0] stale_entries,
  output logic                    miss_response_valid,
  output logic [TAG_W-1:0]        miss_response_tag,
  output logic                    miss_response_final,
  output logic                    miss_response_use_va,
  output logic [RESULT_W-1:0]     miss_response_result,

  // Fill in the UTLB stage
  output logic [1:0]              fill_cache,
  output logic [3:0]              fill_way,
  output logic [TLB_SET_W-1:0]    fill_set,
  output logic [CFG_DATA_W-1:0]   fill_word
);

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0]       opcode;
  logic             last;
  logic [TAG_W-1:0] tag;
  logic             is_fill;
  logic             is_fault;
  logic             is_invalidate;
  logic             stale;
  logic             head;
  logic             write_needed;

  assign opcode        = response_data[3:0];
  assign last          = response_data[4];
  assign tag           = response_data[7:5];
  assign is_fill       = (opcode == RSP_OP_FILL_STE) | (opcode == RSP_OP_FILL_CD)
                       | (opcode == RSP_OP_FILL_TLB) | (opcode == RSP_OP_FILL_S2);
  assign is_fault      = (opcode == RSP_OP_FAULT);
  assign is_invalidate = (opcode == RSP_OP_INVALIDATE);
  assign stale         = stale_entries[tag];

  // Responses stay in the buffer while the memory test owns the macros
  logic slot_valid_q;
  logic slot_free;
  logic slot_load;
  logic grant;

  assign head               = response_valid & core_active & ~hold;
  assign invalidate_at_head = response_valid & is_invalidate;
  assign write_needed       = is_fill & ~stale;
  assign grant              = slot_valid_q & fill_grant;
  assign slot_free          = ~slot_valid_q | grant;
  assign slot_load          = head & write_needed & slot_free;
  assign pending            = slot_valid_q;

  // Fills of a stale miss are dropped unwritten, and other opcodes are ignored
  assign response_pop = head & ~is_invalidate & (~write_needed | slot_free);

  // ==========================================================================
  // Final result
  // ==========================================================================

  logic [1:0]         ste_mode;
  logic [CAUSE_W-1:0] ste_cause;

  assign ste_mode  = response_data[25:24];
  assign ste_cause = response_data[48:42];

  assign miss_response_valid  = response_pop & (is_fill | is_fault);
  assign miss_response_tag    = tag;
  assign miss_response_final  = last | is_fault;
  assign miss_response_use_va = (opcode == RSP_OP_FILL_STE) & (ste_mode == MODE_BYPASS);

  always_comb begin
    miss_response_result = '0;
    case (opcode)
      RSP_OP_FILL_TLB, RSP_OP_FILL_S2: begin
        miss_response_result[RES_PA_LSB +: PAGE_W] = response_data[111:76];
        miss_response_result[RES_READ]             = response_data[112];
        miss_response_result[RES_WRITE]            = response_data[113];
        miss_response_result[RES_DEVICE]           = response_data[114];
      end
      RSP_OP_FILL_STE: begin
        if (ste_mode == MODE_BYPASS) begin
          miss_response_result[RES_READ]  = 1'b1;
          miss_response_result[RES_WRITE] = 1'b1;
        end else begin
          miss_response_result[RES_FAULT] = 1'b1;
          miss_response_result[RES_CAUSE_LSB +: CAUSE_W] =
            (ste_mode == MODE_ABORT) ? ste_cause : CAUSE_INCOMPLETE;
        end
      end
      RSP_OP_FAULT: begin
        miss_response_result[RES_FAULT]                = 1'b1;
        miss_response_result[RES_CAUSE_LSB +: CAUSE_W] = response_data[14:8];
      end
      default: begin
        miss_response_result[RES_FAULT]                = 1'b1;
        miss_response_result[RES_CAUSE_LSB +: CAUSE_W] = CAUSE_INCOMPLETE;
      end
    endcase
  end

  // ==========================================================================
  // Word and set
  // ==========================================================================

  logic [1:0]            cache;
  logic [TLB_SET_W-1:0]  head_set;
  logic [CFG_DATA_W-1:0] word;
  logic [SID_W-1:0]      cd_sid;
  logic                  cd_ssv;
  logic [SSID_W-1:0]     cd_ssid;

  assign cd_sid  = response_data[23:8];
  assign cd_ssv  = response_data[24];
  assign cd_ssid = cd_ssv ? response_data[44:25] : '0;

  always_comb begin
    word      = '0;
    cache     = CACHE_TLB;
    head_set  = response_data[15:8];
    case (opcode)
      RSP_OP_FILL_STE: begin
        cache                              = CACHE_STE;
        head_set                           = {2'b00, response_data[13:8]};
        word[SW_TAG_LSB +: SW_TAG_W]       = response_data[23:14];
        word[SW_MODE_LSB +: 2]             = response_data[25:24];
        word[SW_VMID_LSB +: VMID_W]        = response_data[41:26];
        word[SW_CAUSE_LSB +: CAUSE_W]      = response_data[48:42];
      end
      RSP_OP_FILL_CD: begin
        cache                              = CACHE_CD;
        head_set                           = {2'b00, cd_sid[5:0] ^ cd_ssid[5:0]};
        word[CW_SID_LSB +: SID_W]          = cd_sid;
        word[CW_SSV]                       = cd_ssv;
        word[CW_SSID_LSB +: SSID_W]        = cd_ssid;
        word[CW_ASID_LSB +: ASID_W]        = response_data[60:45];
      end
      RSP_OP_FILL_S2: begin
        cache                              = CACHE_S2;
        word[TW_TAG_LSB +: TW_TAG_W]       = response_data[43:16];
        word[TW_VMID_LSB +: VMID_W]        = response_data[75:60];
        word[TW_PA_LSB +: PAGE_W]          = response_data[111:76];
        word[TW_READ]                      = response_data[112];
        word[TW_WRITE]                     = response_data[113];
        word[TW_DEVICE]                    = response_data[114];
      end
      default: begin
        word[TW_TAG_LSB +: TW_TAG_W]       = response_data[43:16];
        word[TW_ASID_LSB +: ASID_W]        = response_data[59:44];
        word[TW_VMID_LSB +: VMID_W]        = response_data[75:60];
        word[TW_PA_LSB +: PAGE_W]          = response_data[111:76];
        word[TW_READ]                      = response_data[112];
        word[TW_WRITE]                     = response_data[113];
        word[TW_DEVICE]                    = response_data[114];
      end
    endcase
  end

  // ==========================================================================
  // Slot
  // ==========================================================================

  // A fill waits for its issue slot in a register of its own, which takes
  // the head of the response buffer out of the way-choice path. A clear of
  // every valid flag drops it, because it answers a walk that began before
  // the clear.
  logic                  slot_clk;
  logic [1:0]            slot_cache;
  logic [TLB_SET_W-1:0]  slot_set;
  logic [CFG_DATA_W-1:0] slot_word;

  always_ff @(posedge clk) begin
    if (rst | clear_all)
      slot_valid_q <= 1'b0;
    else
      slot_valid_q <= slot_load | (slot_valid_q & ~grant);
  end

  rayne_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_cache <= cache;
    slot_set   <= head_set;
    slot_word  <= word;
  end

  assign fill_request = slot_valid_q;
  assign query_set    = slot_set;

  // ==========================================================================
  // Way choice
  // ==========================================================================

  // Fills granted in the last three cycles set their valid flags only at
  // their CMP edges. Their ways count as taken, to avoid two fills landing
  // in one way.
  localparam int HISTORY = 3;

  logic [HISTORY-1:0]   history_valid_q;
  logic [1:0]           history_cache_q [HISTORY];
  logic [TLB_SET_W-1:0] history_set_q   [HISTORY];
  logic [3:0]           history_way_q   [HISTORY];

  logic [3:0] present;
  logic [3:0] taken;
  logic [3:0] in_flight;
  logic [3:0] open_ways;
  logic [3:0] first_open;
  logic [3:0] way;
  logic [1:0] tlb_turn_q;
  logic       s2_turn_q;
  logic       cd_turn_q;
  logic       use_turn;

  always_comb begin
    case (slot_cache)
      CACHE_TLB: begin present = 4'b1111; taken = query_tlb;              end
      CACHE_S2:  begin present = 4'b0011; taken = {2'b00, query_s2};      end
      CACHE_STE: begin present = 4'b0001; taken = {3'b000, query_ste};    end
      default:   begin present = 4'b0011; taken = {2'b00, query_cd};      end
    endcase
  end

  always_comb begin
    in_flight = '0;
    for (int h = 0; h < HISTORY; h++)
      if (history_valid_q[h] & (history_cache_q[h] == slot_cache) & (history_set_q[h] == slot_set))
        in_flight = in_flight | history_way_q[h];
  end

  assign open_ways  = present & ~taken & ~in_flight;
  assign first_open = open_ways & ~(open_ways - 4'd1);
  assign use_turn   = ~|open_ways;

  always_comb begin
    if (!use_turn)
      way = first_open;
    else begin
      case (slot_cache)
        CACHE_TLB: way = 4'd1 << tlb_turn_q;
        CACHE_S2:  way = 4'd1 << s2_turn_q;
        CACHE_STE: way = 4'b0001;
        default:   way = 4'd1 << cd_turn_q;
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic fill_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tlb_turn_q      <= '0;
      s2_turn_q       <= 1'b0;
      cd_turn_q       <= 1'b0;
      history_valid_q <= '0;
    end else begin
      history_valid_q <= {history_valid_q[HISTORY-2:0], grant};
      if (grant & use_turn) begin
        case (slot_cache)
          CACHE_TLB: tlb_turn_q <= tlb_turn_q + 2'd1;
          CACHE_S2:  s2_turn_q  <= ~s2_turn_q;
          CACHE_CD:  cd_turn_q  <= ~cd_turn_q;
          default:   ;
        endcase
      end
    end
  end

  logic history_clk;

  rayne_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (grant | (|history_valid_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int h = HISTORY - 1; h > 0; h--) begin
      history_cache_q[h] <= history_cache_q[h-1];
      history_set_q[h]   <= history_set_q[h-1];
      history_way_q[h]   <= history_way_q[h-1];
    end
    history_cache_q[0] <= slot_cache;
    history_set_q[0]   <= slot_set;
    history_way_q[0]   <= way;
  end

  rayne_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (grant | rst),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_cache <= slot_cache;
    fill_way   <= way;
    fill_set   <= slot_set;
    fill_word  <= slot_word;
  end

endmodule
