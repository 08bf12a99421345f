// ============================================================================
// rayne_tlb_slice.sv  TLB way: store, tag compare and filter
// ============================================================================

module rayne_tlb_slice
  import rayne_pkg::*;
#(
  parameter bit STAGE2 = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Access in the UTLB stage
  input  logic                  lookup_read,
  input  logic                  sweep_read,
  input  logic                  fill_write,
  input  logic [TLB_SET_W-1:0]  addr,
  input  logic [TLB_DATA_W-1:0] fill_data,
  input  logic                  inject_enable,
  input  logic [TLB_WORD_W-1:0] inject_mask,

  // Memory test
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [TLB_SET_W-1:0]  bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // Compare in the CMP stage
  input  logic                  cmp_sweep,
  input  logic [TLB_SET_W-1:0]  cmp_set,
  input  logic [TW_TAG_W-1:0]   cmp_tag,
  input  logic [VMID_W-1:0]     cmp_vmid,
  // Stage-2 entries carry no ASID
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ASID_W-1:0]     cmp_asid0,
  input  logic [ASID_W-1:0]     cmp_asid1,
  input  logic [ASID_W-1:0]     filter_asid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]            filter_type,
  input  logic [VMID_W-1:0]     filter_vmid,
  input  logic [PAGE_W-1:0]     filter_base,
  input  logic [PAGE_W-1:0]     filter_next,
  input  logic [PAGE_W-1:0]     filter_mask,
  input  logic                  filter_second,

  output logic                  match0,
  output logic                  match1,
  output logic                  sweep_match,
  output logic [PAGE_W-1:0]     entry_pa,
  output logic                  entry_read,
  output logic                  entry_write,
  output logic                  entry_device,
  output logic                  read_corrected,
  output logic                  read_uncorrectable,
  output logic [1:0]            read_codeword,
  output logic                  read_first_uncorrectable,
  output logic [7:0]            read_syndrome
);

  logic [TLB_DATA_W-1:0] entry;

  rayne_way_store #(
    .KIND (0)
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

  assign entry_pa     = entry[TW_PA_LSB +: PAGE_W];
  assign entry_read   = entry[TW_READ];
  assign entry_write  = entry[TW_WRITE];
  assign entry_device = entry[TW_DEVICE];

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A sweep step and a lookup share the VMID and ASID comparators, because
  // an operation is one or the other.
  logic [PAGE_W-1:0] entry_page;
  logic [VMID_W-1:0] vmid_operand;
  logic              tag_equal;
  logic              vmid_equal;
  logic              page_in_range;

  assign entry_page    = {entry[TW_TAG_LSB +: TW_TAG_W], cmp_set};
  assign vmid_operand  = cmp_sweep ? filter_vmid : cmp_vmid;
  assign tag_equal     = (entry[TW_TAG_LSB +: TW_TAG_W] == cmp_tag);
  assign vmid_equal    = (entry[TW_VMID_LSB +: VMID_W] == vmid_operand);
  assign page_in_range = ~|((entry_page ^ filter_base) & filter_mask)
                       | (filter_second & ~|((entry_page ^ filter_next) & filter_mask));

  if (STAGE2) begin : g_stage2
    assign match0 = tag_equal & vmid_equal;
    assign match1 = match0;

    always_comb begin
      case (filter_type)
        INV_VMID: sweep_match = vmid_equal;
        INV_IPA:  sweep_match = vmid_equal & page_in_range;
        default:  sweep_match = 1'b0;
      endcase
    end
  end else begin : g_stage1
    logic [ASID_W-1:0] asid_operand;
    logic              asid0_equal;
    logic              asid1_equal;

    assign asid_operand = cmp_sweep ? filter_asid : cmp_asid0;
    assign asid0_equal  = (entry[TW_ASID_LSB +: ASID_W] == asid_operand);
    assign asid1_equal  = (entry[TW_ASID_LSB +: ASID_W] == cmp_asid1);
    assign match0       = tag_equal & vmid_equal & asid0_equal;
    assign match1       = tag_equal & vmid_equal & asid1_equal;

    always_comb begin
      case (filter_type)
        INV_VMID: sweep_match = vmid_equal;
        INV_ASID: sweep_match = vmid_equal & asid0_equal;
        INV_VA:   sweep_match = vmid_equal & asid0_equal & page_in_range;
        INV_IPA:  sweep_match = vmid_equal;
        default:  sweep_match = 1'b0;
      endcase
    end
  end

endmodule
