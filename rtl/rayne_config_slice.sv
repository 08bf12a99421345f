// ============================================================================
// rayne_config_slice.sv  STE or CD way: store, tag compare and filter
// ============================================================================

module rayne_config_slice
  import rayne_pkg::*;
#(
  parameter bit CD = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Access in the UTLB stage
  input  logic                  lookup_read,
  input  logic                  sweep_read,
  input  logic                  fill_write,
  input  logic [CFG_SET_W-1:0]  addr,
  input  logic [CFG_DATA_W-1:0] fill_data,
  input  logic                  inject_enable,
  input  logic [CFG_WORD_W-1:0] inject_mask,

  // Memory test
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [CFG_SET_W-1:0]  bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // Compare in the CMP stage
  // The STE way ignores the SubstreamID, and a CD way the set
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  cmp_sweep,
  input  logic [CFG_SET_W-1:0]  cmp_set,
  input  logic [SID_W-1:0]      cmp_sid,
  input  logic                  cmp_ssv,
  input  logic [SSID_W-1:0]     cmp_ssid,
  input  logic [2:0]            filter_type,
  input  logic [SID_W-1:0]      filter_sid,
  input  logic                  filter_ssv,
  input  logic [SSID_W-1:0]     filter_ssid,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  match,
  output logic                  sweep_match,
  output logic [CFG_DATA_W-1:0] entry,
  output logic                  read_corrected,
  output logic                  read_uncorrectable,
  output logic [1:0]            read_codeword,
  output logic                  read_first_uncorrectable,
  output logic [7:0]            read_syndrome
);

  rayne_way_store #(
    .KIND (1)
  ) u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_read        (lookup_read),
    .sweep_read         (sweep_read),
    .fill_write         (fill_write),
    .addr               (addr),
    .fill_data          (fill_data),
    .inject_enable      (inject_enable),
    .inject_mask        (inject_mask),
    .read_data          (entry),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .read_codeword      (read_codeword),
    .read_first_uncorrectable (read_first_uncorrectable),
    .read_syndrome      (read_syndrome),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_fail          (bist_fail),
    .bist_clear         (bist_clear)
  );

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [SID_W-1:0] sid_operand;

  assign sid_operand = cmp_sweep ? filter_sid : cmp_sid;

  if (CD) begin : g_cd
    logic              ssv_operand;
    logic [SSID_W-1:0] ssid_operand;
    logic              sid_equal;
    logic              substream_equal;

    assign ssv_operand     = cmp_sweep ? filter_ssv : cmp_ssv;
    assign ssid_operand    = cmp_sweep ? filter_ssid : cmp_ssid;
    assign sid_equal       = (entry[CW_SID_LSB +: SID_W] == sid_operand);
    assign substream_equal = (entry[CW_SSV] == ssv_operand)
                           & (entry[CW_SSID_LSB +: SSID_W] == ssid_operand);
    assign match           = sid_equal & substream_equal;
    assign sweep_match     = ((filter_type == INV_STE) & sid_equal)
                           | ((filter_type == INV_CD) & sid_equal & substream_equal);
  end else begin : g_ste
    // The set compare is always true for a lookup, whose set is taken from
    // the StreamID, and completes the StreamID for a sweep step.
    assign match       = (entry[SW_TAG_LSB +: SW_TAG_W] == sid_operand[SID_W-1:CFG_SET_W])
                       & (cmp_set == sid_operand[CFG_SET_W-1:0]);
    assign sweep_match = (filter_type == INV_STE) & match;
  end

endmodule
