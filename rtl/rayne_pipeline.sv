// ============================================================================
// rayne_pipeline.sv  ISS, UTLB, RAM, CMP and OUT stage control
// ============================================================================

module rayne_pipeline
  import rayne_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  trans_enable,
  input  logic                  utlb_enable,

  // ISS sources
  input  logic                  grant_fill,
  input  logic                  grant_sweep,
  input  logic                  grant_ar,
  input  logic                  grant_aw,
  input  logic                  lookup_from_aw,
  input  logic                  ar_issue_replay,
  input  logic [QINDEX_W-1:0]   ar_issue_index,
  input  logic [TAG_W-1:0]      ar_issue_tag,
  input  logic [KEY_W-1:0]      ar_issue_key,
  input  logic                  aw_issue_replay,
  input  logic [QINDEX_W-1:0]   aw_issue_index,
  input  logic [TAG_W-1:0]      aw_issue_tag,
  input  logic [KEY_W-1:0]      aw_issue_key,
  input  logic [TLB_SET_W-1:0]  sweep_set,
  input  logic [3:0]            sweep_scope,
  input  logic                  sweep_last,
  input  logic                  end_point,
  input  logic                  clear_all,

  // UTLB stage
  output logic [KEY_W-1:0]      utlb_key,
  input  logic                  utlb_hit,
  input  logic                  utlb_present,
  input  logic [RESULT_W-1:0]   utlb_result,
  output logic [TAG_W-1:0]      replay_tag,
  input  logic [RESULT_W-1:0]   replay_result,
  input  logic [1:0]            fill_cache,
  input  logic [3:0]            fill_way,
  input  logic [TLB_SET_W-1:0]  fill_set,
  output logic                  access_lookup,
  output logic                  access_sweep,
  output logic [3:0]            access_scope,
  output logic                  access_fill,
  output logic [TLB_SET_W-1:0]  tlb_addr,
  output logic [CFG_SET_W-1:0]  ste_addr,
  output logic [CFG_SET_W-1:0]  cd_addr,

  // RAM stage
  output logic [TLB_SET_W-1:0]  ram_tlb_set,
  output logic [CFG_SET_W-1:0]  ram_ste_set,
  output logic [CFG_SET_W-1:0]  ram_cd_set,

  // CMP stage
  output logic                  cmp_lookup,
  output logic                  cmp_sweep,
  output logic                  cmp_operands_sweep,
  output logic [3:0]            cmp_scope,
  output logic                  cmp_fill,
  output logic [1:0]            cmp_fill_cache,
  output logic [3:0]            cmp_fill_way,
  output logic [TLB_SET_W-1:0]  cmp_fill_set,
  output logic [KEY_W-1:0]      cmp_key,
  output logic [TLB_SET_W-1:0]  cmp_tlb_set,
  output logic [CFG_SET_W-1:0]  cmp_ste_set,
  output logic [CFG_SET_W-1:0]  cmp_cd_set,
  input  logic                  ste_hit,
  input  logic [1:0]            ste_mode,
  input  logic [VMID_W-1:0]     ste_vmid,
  input  logic [CAUSE_W-1:0]    ste_cause,
  input  logic                  cd_hit,
  input  logic [ASID_W-1:0]     cd_asid,
  input  logic                  tlb_hit,
  input  logic [PAGE_W-1:0]     tlb_pa,
  input  logic [2:0]            tlb_attributes,
  input  logic                  s2_hit,
  input  logic [PAGE_W-1:0]     s2_pa,
  input  logic [2:0]            s2_attributes,

  // OUT stage
  output logic                  out_ar_valid,
  output logic                  out_aw_valid,
  output logic [QINDEX_W-1:0]   out_index,
  output logic [1:0]            out_outcome,
  output logic [TAG_W-1:0]      out_tag,
  output logic [RESULT_W-1:0]   out_result,
  output logic                  out_marked,
  output logic                  miss_valid,
  output logic [KEY_W-1:0]      miss_key,
  input  logic                  miss_accept,
  input  logic [TAG_W-1:0]      miss_tag,
  output logic                  utlb_fill_valid,
  output logic [KEY_W-1:0]      utlb_fill_key,
  output logic [PAGE_W-1:0]     utlb_fill_pa,
  output logic                  utlb_fill_read,
  output logic                  utlb_fill_write,
  output logic                  utlb_fill_device,
  output logic [VMID_W-1:0]     utlb_fill_vmid,
  output logic [ASID_W-1:0]     utlb_fill_asid,

  // Status
  output logic                  last_step_out,
  output logic                  marked_busy,
  output logic                  busy
);

  // ==========================================================================
  // ISS
  // ==========================================================================

  logic                 issue_valid;
  logic [1:0]           issue_kind;
  logic                 issue_channel;
  logic [QINDEX_W-1:0]  issue_index;
  logic [TAG_W-1:0]     issue_tag;
  logic [KEY_W-1:0]     issue_key;
  logic [TLB_SET_W-1:0] issue_tlb_set;
  logic [CFG_SET_W-1:0] issue_ste_set;
  logic [CFG_SET_W-1:0] issue_cd_set;

  assign issue_valid   = grant_fill | grant_sweep | grant_ar | grant_aw;
  assign issue_channel = grant_aw;
  assign issue_index   = grant_aw ? aw_issue_index : ar_issue_index;
  assign issue_tag     = grant_aw ? aw_issue_tag : ar_issue_tag;
  assign issue_key     = lookup_from_aw ? aw_issue_key : ar_issue_key;

  always_comb begin
    if (grant_fill)
      issue_kind = OP_FILL;
    else if (grant_sweep)
      issue_kind = OP_SWEEP;
    else if (grant_aw ? aw_issue_replay : ar_issue_replay)
      issue_kind = OP_REPLAY;
    else
      issue_kind = OP_LOOKUP;
  end

  // Lookup sets: page bits 7:0, StreamID bits 5:0, and StreamID bits 5:0
  // XOR SubstreamID bits 5:0 for the CD cache
  always_comb begin
    if (grant_sweep) begin
      issue_tlb_set = sweep_set;
      issue_ste_set = sweep_set[CFG_SET_W-1:0];
      issue_cd_set  = sweep_set[CFG_SET_W-1:0];
    end else begin
      issue_tlb_set = issue_key[KEY_PAGE_LSB +: TLB_SET_W];
      issue_ste_set = issue_key[KEY_SID_LSB +: CFG_SET_W];
      issue_cd_set  = issue_key[KEY_SID_LSB +: CFG_SET_W] ^ issue_key[KEY_SSID_LSB +: CFG_SET_W];
    end
  end

  logic                 iss_valid;
  logic                 iss_cancel;
  logic                 ram_cancel;
  logic                 cmp_cancel;
  logic [1:0]           iss_kind;
  logic                 iss_channel;
  logic [QINDEX_W-1:0]  iss_index;
  logic [TAG_W-1:0]     iss_tag;
  logic [KEY_W-1:0]     iss_key;
  logic [KEY_W-1:0]     iss_probe_key;
  logic                 iss_marked;
  logic                 iss_last;
  logic [3:0]           iss_scope;
  logic [TLB_SET_W-1:0] iss_tlb_set;
  logic [CFG_SET_W-1:0] iss_ste_set;
  logic [CFG_SET_W-1:0] iss_cd_set;
  logic                 iss_clk;

  rayne_clock_gate u_iss_gate (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    iss_kind      <= issue_kind;
    iss_channel   <= issue_channel;
    iss_index     <= issue_index;
    iss_tag       <= issue_tag;
    iss_key       <= issue_key;
    iss_probe_key <= issue_key;
    iss_last      <= grant_sweep & sweep_last;
    iss_scope     <= sweep_scope;
    iss_tlb_set   <= issue_tlb_set;
    iss_ste_set   <= issue_ste_set;
    iss_cd_set    <= issue_cd_set;
  end

  // ==========================================================================
  // UTLB
  // ==========================================================================

  logic                iss_lookup;
  logic                known;
  logic [RESULT_W-1:0] known_result;
  logic [RESULT_W-1:0] passed_result;
  logic                dup_ahead_out;
  logic                dup_ahead_cmp;
  logic                dup_ahead_ram;

  assign iss_lookup = iss_valid & (iss_kind == OP_LOOKUP);
  // The micro-TLB compare has a key register of its own, which keeps its
  // load off the key that the later stages and the duplicate checks read
  assign utlb_key   = iss_probe_key;
  assign replay_tag = iss_tag;

  // The micro-TLB compare gates the chip enables of all nine macros
  assign access_lookup = iss_lookup & trans_enable & ~utlb_hit;
  assign access_sweep  = iss_valid & (iss_kind == OP_SWEEP);
  assign access_scope  = iss_scope;
  assign access_fill   = iss_valid & (iss_kind == OP_FILL);
  assign tlb_addr      = (iss_kind == OP_FILL) ? fill_set : iss_tlb_set;
  assign ste_addr      = (iss_kind == OP_FILL) ? fill_set[CFG_SET_W-1:0] : iss_ste_set;
  assign cd_addr       = (iss_kind == OP_FILL) ? fill_set[CFG_SET_W-1:0] : iss_cd_set;

  always_comb begin
    passed_result                         = '0;
    passed_result[RES_PA_LSB +: PAGE_W]   = iss_key[KEY_PAGE_LSB +: PAGE_W];
    passed_result[RES_READ]               = 1'b1;
    passed_result[RES_WRITE]              = 1'b1;
  end

  assign known        = (iss_kind == OP_REPLAY) | ~trans_enable | utlb_hit;
  assign known_result = (iss_kind == OP_REPLAY) ? replay_result
                      : (~trans_enable)         ? passed_result
                      : utlb_result;

  // ==========================================================================
  // RAM
  // ==========================================================================

  logic                 ram_valid;
  logic [1:0]           ram_kind;
  logic                 ram_channel;
  logic [QINDEX_W-1:0]  ram_index;
  logic [KEY_W-1:0]     ram_key;
  logic                 ram_marked;
  logic                 ram_last;
  logic [3:0]           ram_scope;
  logic                 ram_known;
  logic [RESULT_W-1:0]  ram_result;
  logic                 ram_read;
  logic [1:0]           ram_fill_cache;
  logic [3:0]           ram_fill_way;
  logic [TLB_SET_W-1:0] ram_fill_set;
  logic                 ram_dup;
  logic                 ram_dup_cmp;
  logic                 ram_dup_ram;
  logic                 ram_clk;

  // Lookups ahead with the same key may fill the micro-TLB after this
  // lookup compared. Each match is confirmed when that lookup reaches OUT
  // and fills, and a confirmed match drops this lookup's own fill. An entry
  // present while the micro-TLB is disabled also drops it.
  assign dup_ahead_out = utlb_fill_valid & (utlb_fill_key == iss_key);
  assign dup_ahead_cmp = (cmp_key == iss_key);
  assign dup_ahead_ram = (ram_key == iss_key);

  rayne_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (iss_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  always_ff @(posedge ram_clk) begin
    ram_kind       <= iss_kind;
    ram_channel    <= iss_channel;
    ram_index      <= iss_index;
    ram_key        <= iss_key;
    ram_last       <= iss_last;
    ram_scope      <= iss_scope;
    ram_tlb_set    <= iss_tlb_set;
    ram_ste_set    <= iss_ste_set;
    ram_cd_set     <= iss_cd_set;
    ram_known      <= known;
    ram_result     <= known_result;
    ram_read       <= access_lookup;
    ram_fill_cache <= fill_cache;
    ram_fill_way   <= fill_way;
    ram_fill_set   <= fill_set;
    ram_dup        <= dup_ahead_out | utlb_present;
    ram_dup_cmp    <= dup_ahead_cmp;
    ram_dup_ram    <= dup_ahead_ram;
  end

  // ==========================================================================
  // CMP
  // ==========================================================================

  logic                 cmp_valid;
  logic [1:0]           cmp_kind;
  logic                 cmp_channel;
  logic [QINDEX_W-1:0]  cmp_index;
  logic                 cmp_marked;
  logic                 cmp_last;
  logic                 cmp_known;
  logic [RESULT_W-1:0]  cmp_result;
  logic                 cmp_read;
  logic                 cmp_dup;
  logic                 cmp_dup_ram;
  logic                 cmp_clk;

  rayne_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (ram_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_kind           <= ram_kind;
    cmp_operands_sweep <= (ram_kind == OP_SWEEP);
    cmp_channel        <= ram_channel;
    cmp_index          <= ram_index;
    cmp_key            <= ram_key;
    cmp_last           <= ram_last;
    cmp_scope          <= ram_scope;
    cmp_tlb_set        <= ram_tlb_set;
    cmp_ste_set        <= ram_ste_set;
    cmp_cd_set         <= ram_cd_set;
    cmp_known          <= ram_known;
    cmp_result         <= ram_result;
    cmp_read           <= ram_read;
    cmp_fill_cache     <= ram_fill_cache;
    cmp_fill_way       <= ram_fill_way;
    cmp_fill_set       <= ram_fill_set;
    cmp_dup            <= ram_dup | (ram_dup_cmp & utlb_fill_valid);
    cmp_dup_ram        <= ram_dup_ram;
  end

  assign cmp_lookup = cmp_valid & (cmp_kind == OP_LOOKUP) & cmp_read;
  assign cmp_sweep  = cmp_valid & (cmp_kind == OP_SWEEP);
  assign cmp_fill   = cmp_valid & (cmp_kind == OP_FILL) & ~cmp_cancel;

  // Outcome of a lookup that read the caches
  logic                decided_hit;
  logic [RESULT_W-1:0] decided_result;
  logic                decided_fill;
  logic [ASID_W-1:0]   decided_asid;
  logic [PAGE_W-1:0]   cmp_page;

  assign cmp_page = cmp_key[KEY_PAGE_LSB +: PAGE_W];

  always_comb begin
    decided_hit    = 1'b0;
    decided_result = '0;
    decided_fill   = 1'b0;
    decided_asid   = '0;
    if (cmp_known) begin
      decided_hit    = 1'b1;
      decided_result = cmp_result;
    end else begin
      case (ste_mode)
        MODE_ABORT: begin
          decided_hit                                   = ste_hit;
          decided_result[RES_FAULT]                     = 1'b1;
          decided_result[RES_CAUSE_LSB +: CAUSE_W]      = ste_cause;
        end
        MODE_BYPASS: begin
          decided_hit                                   = ste_hit;
          decided_fill                                  = 1'b1;
          decided_result[RES_PA_LSB +: PAGE_W]          = cmp_page;
          decided_result[RES_READ]                      = 1'b1;
          decided_result[RES_WRITE]                     = 1'b1;
        end
        MODE_TRANSLATE: begin
          decided_hit                                   = ste_hit & cd_hit & tlb_hit;
          decided_fill                                  = 1'b1;
          decided_asid                                  = cd_asid;
          decided_result[RES_PA_LSB +: PAGE_W]          = tlb_pa;
          decided_result[RES_READ +: 3]                 = tlb_attributes;
        end
        MODE_STAGE2: begin
          decided_hit                                   = ste_hit & s2_hit;
          decided_fill                                  = 1'b1;
          decided_result[RES_PA_LSB +: PAGE_W]          = s2_pa;
          decided_result[RES_READ +: 3]                 = s2_attributes;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // OUT
  // ==========================================================================

  logic                 out_valid;
  logic [1:0]           out_kind;
  logic                 out_channel;
  logic [KEY_W-1:0]     out_key;
  logic                 out_marked_q;
  logic                 out_last;
  logic                 out_hit;
  logic [RESULT_W-1:0]  out_found;
  logic                 out_fill;
  logic [VMID_W-1:0]    out_vmid;
  logic [ASID_W-1:0]    out_asid;
  logic                 out_dup;
  logic                 out_clk;

  rayne_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (cmp_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_kind    <= cmp_kind;
    out_channel <= cmp_channel;
    out_index   <= cmp_index;
    out_key     <= cmp_key;
    out_last    <= cmp_last;
    out_hit     <= decided_hit;
    out_found   <= decided_result;
    out_fill    <= decided_fill & ~cmp_known;
    out_vmid    <= ste_vmid;
    out_asid    <= decided_asid;
    out_dup     <= cmp_dup | (cmp_dup_ram & utlb_fill_valid);
  end

  logic out_request;
  logic permission_fault;

  assign out_request = out_valid & ((out_kind == OP_LOOKUP) | (out_kind == OP_REPLAY));
  assign out_marked  = out_marked_q | end_point;

  assign permission_fault = ~out_found[RES_FAULT]
                          & (out_channel ? ~out_found[RES_WRITE] : ~out_found[RES_READ]);

  always_comb begin
    out_result = out_found;
    if (permission_fault) begin
      out_result                           = '0;
      out_result[RES_FAULT]                = 1'b1;
      out_result[RES_CAUSE_LSB +: CAUSE_W] = out_channel ? CAUSE_NO_WRITE : CAUSE_NO_READ;
    end
  end

  assign miss_valid = out_request & ~out_hit;
  assign miss_key   = out_key;
  assign out_tag    = miss_tag;

  always_comb begin
    if (out_hit)
      out_outcome = OUTCOME_RESULT;
    else if (miss_accept)
      out_outcome = OUTCOME_MISS;
    else
      out_outcome = OUTCOME_PARK;
  end

  assign out_ar_valid = out_request & ~out_channel;
  assign out_aw_valid = out_request & out_channel;

  assign utlb_fill_valid  = out_request & (out_kind == OP_LOOKUP) & out_hit & out_fill
                          & ~out_marked & ~out_dup & utlb_enable;
  assign utlb_fill_key    = out_key;
  assign utlb_fill_pa     = out_found[RES_PA_LSB +: PAGE_W];
  assign utlb_fill_read   = out_found[RES_READ];
  assign utlb_fill_write  = out_found[RES_WRITE];
  assign utlb_fill_device = out_found[RES_DEVICE];
  assign utlb_fill_vmid   = out_vmid;
  assign utlb_fill_asid   = out_asid;

  assign last_step_out = out_valid & (out_kind == OP_SWEEP) & out_last;

  // ==========================================================================
  // Stage valid and mark flags
  // ==========================================================================

  // Operations in the pipeline at the end point of an invalidation are
  // marked and keep a result only in an output register. Fills in the
  // pipeline when every valid flag is cleared are cancelled and set no
  // flag after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_cancel <= 1'b0;
      ram_cancel <= 1'b0;
      cmp_cancel <= 1'b0;
    end else begin
      iss_cancel <= clear_all;
      ram_cancel <= iss_cancel | clear_all;
      cmp_cancel <= ram_cancel | clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid    <= 1'b0;
      ram_valid    <= 1'b0;
      cmp_valid    <= 1'b0;
      out_valid    <= 1'b0;
      iss_marked   <= 1'b0;
      ram_marked   <= 1'b0;
      cmp_marked   <= 1'b0;
      out_marked_q <= 1'b0;
    end else begin
      iss_valid    <= issue_valid;
      ram_valid    <= iss_valid;
      cmp_valid    <= ram_valid;
      out_valid    <= cmp_valid;
      iss_marked   <= issue_valid & end_point;
      ram_marked   <= iss_valid & (iss_marked | end_point);
      cmp_marked   <= ram_valid & (ram_marked | end_point);
      out_marked_q <= cmp_valid & (cmp_marked | end_point);
    end
  end

  assign marked_busy = iss_marked | ram_marked | cmp_marked | out_marked_q;
  assign busy        = iss_valid | ram_valid | cmp_valid | out_valid;

endmodule
