// ============================================================================
// rayne_cache_array.sv  Nine way slices, valid flags and hit select
// ============================================================================

module rayne_cache_array
  import rayne_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Access in the UTLB stage
  input  logic                  access_lookup,
  input  logic                  access_sweep,
  input  logic [3:0]            access_scope,
  input  logic                  access_fill,
  input  logic [1:0]            fill_cache,
  input  logic [3:0]            fill_way,
  input  logic [TLB_SET_W-1:0]  tlb_addr,
  input  logic [CFG_SET_W-1:0]  ste_addr,
  input  logic [CFG_SET_W-1:0]  cd_addr,
  input  logic [CFG_DATA_W-1:0] fill_word,
  input  logic                  inject_single,
  input  logic                  inject_double,
  input  logic [3:0]            inject_macro,
  input  logic [5:0]            inject_bit,
  input  logic [1:0]            inject_codeword,
  output logic                  inject_used,

  // Memory test
  input  logic                  bist_active,
  input  logic                  bist_ce_large,
  input  logic                  bist_ce_small,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic [MACRO_COUNT-1:0] bist_fail,

  // Sets of the operation in the RAM stage
  input  logic [TLB_SET_W-1:0]  ram_tlb_set,
  input  logic [CFG_SET_W-1:0]  ram_ste_set,
  input  logic [CFG_SET_W-1:0]  ram_cd_set,

  // Operation in the CMP stage
  input  logic                  cmp_lookup,
  input  logic                  cmp_sweep,
  input  logic                  cmp_operands_sweep,
  input  logic [3:0]            cmp_scope,
  input  logic                  cmp_fill,
  input  logic [1:0]            cmp_fill_cache,
  input  logic [3:0]            cmp_fill_way,
  input  logic [TLB_SET_W-1:0]  cmp_fill_set,
  input  logic [KEY_W-1:0]      cmp_key,
  input  logic [TLB_SET_W-1:0]  cmp_tlb_set,
  input  logic [CFG_SET_W-1:0]  cmp_ste_set,
  input  logic [CFG_SET_W-1:0]  cmp_cd_set,
  input  logic                  clear_all,

  // Invalidation filter
  input  logic [2:0]            filter_type,
  input  logic [VMID_W-1:0]     filter_vmid,
  input  logic [ASID_W-1:0]     filter_asid,
  input  logic [SID_W-1:0]      filter_sid,
  input  logic                  filter_ssv,
  input  logic [SSID_W-1:0]     filter_ssid,
  input  logic [PAGE_W-1:0]     filter_base,
  input  logic [PAGE_W-1:0]     filter_next,
  input  logic [PAGE_W-1:0]     filter_mask,
  input  logic                  filter_second,

  // Hits
  output logic                  ste_hit,
  output logic [1:0]            ste_mode,
  output logic [VMID_W-1:0]     ste_vmid,
  output logic [CAUSE_W-1:0]    ste_cause,
  output logic                  cd_hit,
  output logic [ASID_W-1:0]     cd_asid,
  output logic                  tlb_hit,
  output logic [PAGE_W-1:0]     tlb_pa,
  output logic [2:0]            tlb_attributes,
  output logic                  s2_hit,
  output logic [PAGE_W-1:0]     s2_pa,
  output logic [2:0]            s2_attributes,

  // Error events, one cycle after CMP
  output logic                  error_corrected,
  output logic                  error_uncorrectable,
  output logic [3:0]            error_macro,
  output logic [1:0]            error_codeword,
  output logic                  error_first_uncorrectable,
  output logic [7:0]            error_set,
  output logic [7:0]            error_syndrome,

  // Valid flags of the set a fill will write
  input  logic [TLB_SET_W-1:0]  query_set,
  output logic [3:0]            query_tlb,
  output logic [1:0]            query_s2,
  output logic                  query_ste,
  output logic [1:0]            query_cd
);

  localparam int TLB_WAYS = 4;
  localparam int S2_WAYS  = 2;
  localparam int CD_WAYS  = 2;

  logic [MACRO_COUNT-1:0] macro_fill;
  logic [MACRO_COUNT-1:0] macro_inject;
  logic                   inject_armed;
  logic [MACRO_COUNT-1:0] macro_lookup;
  logic [MACRO_COUNT-1:0] macro_sweep;
  logic [MACRO_COUNT-1:0] read_corrected;
  logic [MACRO_COUNT-1:0] read_uncorrectable;
  logic [1:0]             read_codeword [MACRO_COUNT];
  logic [MACRO_COUNT-1:0] read_first_uncorrectable;
  logic [7:0]             read_syndrome [MACRO_COUNT];
  logic [MACRO_COUNT-1:0] sweep_match;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  // Macro order: main TLB ways 0 to 3, stage-2 ways 0 and 1, STE, CD 0 and 1
  assign macro_fill = {9{access_fill}} & {
    (fill_cache == CACHE_CD)  & fill_way[1],
    (fill_cache == CACHE_CD)  & fill_way[0],
    (fill_cache == CACHE_STE) & fill_way[0],
    (fill_cache == CACHE_S2)  & fill_way[1],
    (fill_cache == CACHE_S2)  & fill_way[0],
    (fill_cache == CACHE_TLB) & fill_way[3],
    (fill_cache == CACHE_TLB) & fill_way[2],
    (fill_cache == CACHE_TLB) & fill_way[1],
    (fill_cache == CACHE_TLB) & fill_way[0]};

  assign macro_lookup = {MACRO_COUNT{access_lookup}};
  assign macro_sweep  = {MACRO_COUNT{access_sweep}}
                      & {{2{access_scope[3]}}, access_scope[2], {2{access_scope[1]}}, {4{access_scope[0]}}};

  for (genvar m = 0; m < MACRO_COUNT; m++) begin : g_inject
    assign macro_inject[m] = macro_fill[m] & (inject_macro == 4'(m));
  end

  assign inject_armed = inject_single | inject_double;
  assign inject_used  = |macro_inject & inject_armed;

  // ==========================================================================
  // Injection mask
  // ==========================================================================

  // One decode serves every way, and a 128-bit way takes the lower half. The
  // second bit of a double error wraps from 63 to 0 of the same codeword, and
  // codewords 2 and 3 select nothing in a 128-bit way.
  logic [63:0]           inject_bits;
  logic [CFG_WORD_W-1:0] inject_mask;

  always_comb begin
    inject_bits = '0;
    inject_bits[inject_bit] = 1'b1;
    inject_bits[6'(inject_bit + 6'd1)] = inject_double;
  end

  for (genvar k = 0; k < CFG_WORD_W / 64; k++) begin : g_inject_codeword
    assign inject_mask[64*k +: 64] = (inject_codeword == 2'(k)) ? inject_bits : '0;
  end

  // ==========================================================================
  // Main TLB and stage-2 TLB ways
  // ==========================================================================

  logic [TLB_WAYS-1:0] tlb_match0;
  logic [TLB_WAYS-1:0] tlb_match1;
  logic [PAGE_W-1:0]   tlb_way_pa   [TLB_WAYS];
  logic [2:0]          tlb_way_attr [TLB_WAYS];
  logic [S2_WAYS-1:0]  s2_match;
  logic [PAGE_W-1:0]   s2_way_pa    [S2_WAYS];
  logic [2:0]          s2_way_attr  [S2_WAYS];
  logic [ASID_W-1:0]   cd_way_asid  [CD_WAYS];

  for (genvar w = 0; w < TLB_WAYS + S2_WAYS; w++) begin : g_tlb_way
    localparam bit STAGE2 = (w >= TLB_WAYS);

    logic              match0;
    // A stage-2 way gives one match, repeated on both outputs
    /* verilator lint_off UNUSEDSIGNAL */
    logic              match1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [PAGE_W-1:0] entry_pa;
    logic              entry_read;
    logic              entry_write;
    logic              entry_device;

    rayne_tlb_slice #(
      .STAGE2 (STAGE2)
    ) u_slice (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .lookup_read        (macro_lookup[w]),
      .sweep_read         (macro_sweep[w]),
      .fill_write         (macro_fill[w]),
      .addr               (tlb_addr),
      .fill_data          (fill_word[TLB_DATA_W-1:0]),
      .inject_enable      (macro_inject[w] & inject_armed),
      .inject_mask        (inject_mask[TLB_WORD_W-1:0]),
      .bist_active        (bist_active),
      .bist_ce            (bist_ce_large),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .bist_compare       (bist_compare),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[w]),
      .cmp_sweep          (cmp_operands_sweep),
      .cmp_set            (cmp_tlb_set),
      .cmp_tag            (cmp_key[KEY_PAGE_LSB + TLB_SET_W +: TW_TAG_W]),
      .cmp_vmid           (ste_vmid),
      .cmp_asid0          (cd_way_asid[0]),
      .cmp_asid1          (cd_way_asid[1]),
      .filter_type        (filter_type),
      .filter_vmid        (filter_vmid),
      .filter_asid        (filter_asid),
      .filter_base        (filter_base),
      .filter_next        (filter_next),
      .filter_mask        (filter_mask),
      .filter_second      (filter_second),
      .match0             (match0),
      .match1             (match1),
      .sweep_match        (sweep_match[w]),
      .entry_pa           (entry_pa),
      .entry_read         (entry_read),
      .entry_write        (entry_write),
      .entry_device       (entry_device),
      .read_corrected     (read_corrected[w]),
      .read_uncorrectable (read_uncorrectable[w]),
      .read_codeword      (read_codeword[w]),
      .read_first_uncorrectable (read_first_uncorrectable[w]),
      .read_syndrome      (read_syndrome[w])
    );

    if (STAGE2) begin : g_s2
      assign s2_match[w - TLB_WAYS]    = match0;
      assign s2_way_pa[w - TLB_WAYS]   = entry_pa;
      assign s2_way_attr[w - TLB_WAYS] = {entry_device, entry_write, entry_read};
    end else begin : g_main
      assign tlb_match0[w]   = match0;
      assign tlb_match1[w]   = match1;
      assign tlb_way_pa[w]   = entry_pa;
      assign tlb_way_attr[w] = {entry_device, entry_write, entry_read};
    end
  end

  // ==========================================================================
  // STE and CD ways
  // ==========================================================================

  // Word bits outside the fields read here are zero in every entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  ste_match;
  logic [CFG_DATA_W-1:0] ste_entry;
  logic [CD_WAYS-1:0]    cd_match;

  for (genvar w = 0; w < 1 + CD_WAYS; w++) begin : g_config_way
    localparam bit IS_CD = (w >= 1);
    localparam int MACRO = MACRO_STE + w;

    logic                  match;
    logic [CFG_DATA_W-1:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */

    rayne_config_slice #(
      .CD (IS_CD)
    ) u_slice (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .lookup_read        (macro_lookup[MACRO]),
      .sweep_read         (macro_sweep[MACRO]),
      .fill_write         (macro_fill[MACRO]),
      .addr               (IS_CD ? cd_addr : ste_addr),
      .fill_data          (fill_word),
      .inject_enable      (macro_inject[MACRO] & inject_armed),
      .inject_mask        (inject_mask),
      .bist_active        (bist_active),
      .bist_ce            (bist_ce_small),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr[CFG_SET_W-1:0]),
      .bist_pattern       (bist_pattern),
      .bist_compare       (bist_compare),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[MACRO]),
      .cmp_sweep          (cmp_operands_sweep),
      .cmp_set            (IS_CD ? cmp_cd_set : cmp_ste_set),
      .cmp_sid            (cmp_key[KEY_SID_LSB +: SID_W]),
      .cmp_ssv            (cmp_key[KEY_SSV]),
      .cmp_ssid           (cmp_key[KEY_SSID_LSB +: SSID_W]),
      .filter_type        (filter_type),
      .filter_sid         (filter_sid),
      .filter_ssv         (filter_ssv),
      .filter_ssid        (filter_ssid),
      .match              (match),
      .sweep_match        (sweep_match[MACRO]),
      .entry              (entry),
      .read_corrected     (read_corrected[MACRO]),
      .read_uncorrectable (read_uncorrectable[MACRO]),
      .read_codeword      (read_codeword[MACRO]),
      .read_first_uncorrectable (read_first_uncorrectable[MACRO]),
      .read_syndrome      (read_syndrome[MACRO])
    );

    if (IS_CD) begin : g_cd
      assign cd_match[w - 1]    = match;
      assign cd_way_asid[w - 1] = entry[CW_ASID_LSB +: ASID_W];
    end else begin : g_ste
      assign ste_match = match;
      assign ste_entry = entry;
    end
  end

  // ==========================================================================
  // Valid flags
  // ==========================================================================

  logic [TLB_WAYS-1:0] tlb_valid;
  logic [S2_WAYS-1:0]  s2_valid;
  logic                ste_valid;
  logic [CD_WAYS-1:0]  cd_valid;
  logic [TLB_WAYS-1:0] tlb_clear;
  logic [S2_WAYS-1:0]  s2_clear;
  logic                ste_clear;
  logic [CD_WAYS-1:0]  cd_clear;
  logic [MACRO_COUNT-1:0] read_mask;
  logic [MACRO_COUNT-1:0] way_valid;
  logic [MACRO_COUNT-1:0] checked;
  logic [MACRO_COUNT-1:0] clear_macro;

  // Only the words of valid ways are checked, because an invalid way holds
  // whatever the macro powered up with or the last memory test wrote. A
  // double-bit error drops the entry, and a sweep drops every match.
  assign read_mask   = {MACRO_COUNT{cmp_lookup}}
                     | ({MACRO_COUNT{cmp_sweep}}
                        & {{2{cmp_scope[3]}}, cmp_scope[2], {2{cmp_scope[1]}}, {4{cmp_scope[0]}}});
  assign way_valid   = {cd_valid, ste_valid, s2_valid, tlb_valid};
  assign checked     = read_mask & way_valid;
  assign clear_macro = checked & (read_uncorrectable | (sweep_match & {MACRO_COUNT{cmp_sweep}}));
  assign tlb_clear   = clear_macro[3:0];
  assign s2_clear    = clear_macro[5:4];
  assign ste_clear   = clear_macro[6];
  assign cd_clear    = clear_macro[8:7];

  // The group gates open on the operation and the error flags, which are
  // registered, and not on the late compare results
  logic [MACRO_COUNT-1:0] clear_possible;
  logic                   tlb_clear_possible;
  logic                   s2_clear_possible;
  logic                   ste_clear_possible;
  logic                   cd_clear_possible;

  assign clear_possible     = checked & (read_uncorrectable | {MACRO_COUNT{cmp_sweep}});
  assign tlb_clear_possible = |clear_possible[3:0];
  assign s2_clear_possible  = |clear_possible[5:4];
  assign ste_clear_possible = clear_possible[6];
  assign cd_clear_possible  = |clear_possible[8:7];

  rayne_valid_bits #(
    .SETS       (256),
    .WAYS       (TLB_WAYS),
    .GROUP_SETS (16)
  ) u_tlb_valid (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ahead_set    (ram_tlb_set),
    .read_valid   (tlb_valid),
    .query_set    (query_set),
    .query_valid  (query_tlb),
    .set_enable   (cmp_fill & (cmp_fill_cache == CACHE_TLB)),
    .set_set      (cmp_fill_set),
    .set_ways     (cmp_fill_way),
    .clear_enable (tlb_clear_possible),
    .clear_set    (cmp_tlb_set),
    .clear_ways   (tlb_clear),
    .clear_all    (clear_all)
  );

  rayne_valid_bits #(
    .SETS       (256),
    .WAYS       (S2_WAYS),
    .GROUP_SETS (32)
  ) u_s2_valid (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ahead_set    (ram_tlb_set),
    .read_valid   (s2_valid),
    .query_set    (query_set),
    .query_valid  (query_s2),
    .set_enable   (cmp_fill & (cmp_fill_cache == CACHE_S2)),
    .set_set      (cmp_fill_set),
    .set_ways     (cmp_fill_way[1:0]),
    .clear_enable (s2_clear_possible),
    .clear_set    (cmp_tlb_set),
    .clear_ways   (s2_clear),
    .clear_all    (clear_all)
  );

  rayne_valid_bits #(
    .SETS       (64),
    .WAYS       (1),
    .GROUP_SETS (32)
  ) u_ste_valid (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ahead_set    (ram_ste_set),
    .read_valid   (ste_valid),
    .query_set    (query_set[CFG_SET_W-1:0]),
    .query_valid  (query_ste),
    .set_enable   (cmp_fill & (cmp_fill_cache == CACHE_STE)),
    .set_set      (cmp_fill_set[CFG_SET_W-1:0]),
    .set_ways     (cmp_fill_way[0]),
    .clear_enable (ste_clear_possible),
    .clear_set    (cmp_ste_set),
    .clear_ways   (ste_clear),
    .clear_all    (clear_all)
  );

  rayne_valid_bits #(
    .SETS       (64),
    .WAYS       (CD_WAYS),
    .GROUP_SETS (16)
  ) u_cd_valid (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ahead_set    (ram_cd_set),
    .read_valid   (cd_valid),
    .query_set    (query_set[CFG_SET_W-1:0]),
    .query_valid  (query_cd),
    .set_enable   (cmp_fill & (cmp_fill_cache == CACHE_CD)),
    .set_set      (cmp_fill_set[CFG_SET_W-1:0]),
    .set_ways     (cmp_fill_way[1:0]),
    .clear_enable (cd_clear_possible),
    .clear_set    (cmp_cd_set),
    .clear_ways   (cd_clear),
    .clear_all    (clear_all)
  );

  // ==========================================================================
  // Hit select
  // ==========================================================================

  // Each way takes part only while valid and free of a double-bit error.
  // Where two ways match, the lowest-numbered one is used. The main TLB
  // result is selected for both CD ways in parallel, and the CD hit picks
  // one of the two at the end.
  logic [CD_WAYS-1:0]  cd_way_hit;
  logic [TLB_WAYS-1:0] tlb_usable;
  logic [TLB_WAYS-1:0] tlb_hit0_ways;
  logic [TLB_WAYS-1:0] tlb_hit1_ways;
  logic [PAGE_W-1:0]   tlb_pa0;
  logic [PAGE_W-1:0]   tlb_pa1;
  logic [2:0]          tlb_attr0;
  logic [2:0]          tlb_attr1;
  logic [S2_WAYS-1:0]  s2_way_hit;

  assign ste_hit   = ste_valid & ~read_uncorrectable[MACRO_STE] & ste_match;
  assign ste_mode  = ste_entry[SW_MODE_LSB +: 2];
  assign ste_vmid  = ste_entry[SW_VMID_LSB +: VMID_W];
  assign ste_cause = ste_entry[SW_CAUSE_LSB +: CAUSE_W];

  assign cd_way_hit = cd_valid & ~read_uncorrectable[MACRO_CD0 +: CD_WAYS] & cd_match;
  assign cd_hit     = |cd_way_hit;
  assign cd_asid    = cd_way_hit[0] ? cd_way_asid[0] : cd_way_asid[1];

  assign tlb_usable    = tlb_valid & ~read_uncorrectable[MACRO_TLB0 +: TLB_WAYS];
  assign tlb_hit0_ways = tlb_usable & tlb_match0;
  assign tlb_hit1_ways = tlb_usable & tlb_match1;
  assign s2_way_hit    = s2_valid & ~read_uncorrectable[MACRO_S20 +: S2_WAYS] & s2_match;
  assign s2_hit        = |s2_way_hit;

  always_comb begin
    tlb_pa0   = tlb_way_pa[TLB_WAYS-1];
    tlb_attr0 = tlb_way_attr[TLB_WAYS-1];
    tlb_pa1   = tlb_way_pa[TLB_WAYS-1];
    tlb_attr1 = tlb_way_attr[TLB_WAYS-1];
    for (int w = TLB_WAYS - 2; w >= 0; w--) begin
      if (tlb_hit0_ways[w]) begin
        tlb_pa0   = tlb_way_pa[w];
        tlb_attr0 = tlb_way_attr[w];
      end
      if (tlb_hit1_ways[w]) begin
        tlb_pa1   = tlb_way_pa[w];
        tlb_attr1 = tlb_way_attr[w];
      end
    end
  end

  assign tlb_hit        = cd_way_hit[0] ? |tlb_hit0_ways : |tlb_hit1_ways;
  assign tlb_pa         = cd_way_hit[0] ? tlb_pa0 : tlb_pa1;
  assign tlb_attributes = cd_way_hit[0] ? tlb_attr0 : tlb_attr1;

  assign s2_pa         = s2_way_hit[0] ? s2_way_pa[0] : s2_way_pa[1];
  assign s2_attributes = s2_way_hit[0] ? s2_way_attr[0] : s2_way_attr[1];

  // ==========================================================================
  // Error events
  // ==========================================================================

  logic [MACRO_COUNT-1:0] seen_corrected;
  logic [MACRO_COUNT-1:0] seen_uncorrectable;
  logic [MACRO_COUNT-1:0] seen_error;
  logic [3:0]             first_macro;
  logic [1:0]             first_codeword;
  logic                   first_uncorrectable;
  logic [7:0]             first_syndrome;
  logic [7:0]             first_set;

  assign seen_corrected     = checked & read_corrected;
  assign seen_uncorrectable = checked & read_uncorrectable;
  assign seen_error         = seen_corrected | seen_uncorrectable;

  always_comb begin
    first_macro         = '0;
    first_codeword      = '0;
    first_uncorrectable = 1'b0;
    first_syndrome      = '0;
    for (int m = MACRO_COUNT - 1; m >= 0; m--) begin
      if (seen_error[m]) begin
        first_macro         = 4'(m);
        first_codeword      = read_codeword[m];
        first_uncorrectable = read_first_uncorrectable[m];
        first_syndrome      = read_syndrome[m];
      end
    end
  end

  always_comb begin
    if (first_macro == 4'(MACRO_STE))
      first_set = {2'b00, cmp_ste_set};
    else if (first_macro >= 4'(MACRO_CD0))
      first_set = {2'b00, cmp_cd_set};
    else
      first_set = cmp_tlb_set;
  end

  logic error_clk;

  rayne_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (cmp_lookup | cmp_sweep | error_corrected | error_uncorrectable | rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_corrected     <= 1'b0;
      error_uncorrectable <= 1'b0;
      error_macro         <= '0;
      error_codeword      <= '0;
      error_first_uncorrectable <= 1'b0;
      error_set           <= '0;
      error_syndrome      <= '0;
    end else begin
      error_corrected     <= |seen_corrected;
      error_uncorrectable <= |seen_uncorrectable;
      error_macro         <= first_macro;
      error_codeword      <= first_codeword;
      error_first_uncorrectable <= first_uncorrectable;
      error_set           <= first_set;
      error_syndrome      <= first_syndrome;
    end
  end

endmodule
