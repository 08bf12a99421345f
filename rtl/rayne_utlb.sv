// ============================================================================
// rayne_utlb.sv  Fully associative micro-TLB in flops
// ============================================================================

module rayne_utlb
  import rayne_pkg::*;
#(
  parameter int ENTRIES = UTLB_ENTRIES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,

  // Lookup in the UTLB stage
  input  logic [KEY_W-1:0]    lookup_key,
  output logic                lookup_hit,
  output logic                lookup_present,
  output logic [RESULT_W-1:0] lookup_result,

  // Fill from the OUT stage
  input  logic                fill_valid,
  input  logic [KEY_W-1:0]    fill_key,
  input  logic [PAGE_W-1:0]   fill_pa,
  input  logic                fill_read,
  input  logic                fill_write,
  input  logic                fill_device,
  input  logic [VMID_W-1:0]   fill_vmid,
  input  logic [ASID_W-1:0]   fill_asid,

  // Invalidation
  input  logic                clear_all,
  input  logic                filter_valid,
  input  logic [2:0]          filter_type,
  input  logic [VMID_W-1:0]   filter_vmid,
  input  logic [ASID_W-1:0]   filter_asid,
  input  logic [SID_W-1:0]    filter_sid,
  input  logic                filter_ssv,
  input  logic [SSID_W-1:0]   filter_ssid,
  input  logic [PAGE_W-1:0]   filter_base,
  input  logic [PAGE_W-1:0]   filter_next,
  input  logic [PAGE_W-1:0]   filter_mask,
  input  logic                filter_second
);

  localparam int INDEX_W   = $clog2(ENTRIES);
  localparam int PAYLOAD_W = PAGE_W + 3;

  logic [ENTRIES-1:0]   valid_q;
  logic [KEY_W-1:0]     key_q     [ENTRIES];
  logic [PAYLOAD_W-1:0] payload_q [ENTRIES];
  logic [VMID_W-1:0]    vmid_q    [ENTRIES];
  logic [ASID_W-1:0]    asid_q    [ENTRIES];
  logic [INDEX_W-1:0]   victim_q;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [ENTRIES-1:0]   match;
  logic [PAYLOAD_W-1:0] hit_payload;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match[e] = valid_q[e] & (key_q[e] == lookup_key);
  end

  assign lookup_present = |match;
  assign lookup_hit     = enable & lookup_present;

  // The fill rule keeps keys unique. At most one entry matches, and an OR
  // of the matching payloads is the hit payload.
  always_comb begin
    hit_payload = '0;
    for (int e = 0; e < ENTRIES; e++)
      hit_payload = hit_payload | (payload_q[e] & {PAYLOAD_W{match[e]}});
  end

  assign lookup_result = {{CAUSE_W{1'b0}}, 1'b0, hit_payload[PAGE_W +: 3], hit_payload[PAGE_W-1:0]};

  // ==========================================================================
  // Victim
  // ==========================================================================

  logic [ENTRIES-1:0] invalid;
  logic [ENTRIES-1:0] first_invalid;
  logic [ENTRIES-1:0] victim;

  assign invalid       = ~valid_q;
  assign first_invalid = invalid & ~(invalid - ENTRIES'(1));
  assign victim        = (|invalid) ? first_invalid : (ENTRIES'(1) << victim_q);

  // ==========================================================================
  // Invalidation filter
  // ==========================================================================

  logic [ENTRIES-1:0] filter_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_filter
    logic [PAGE_W-1:0] page;
    logic              vmid_equal;
    logic              asid_equal;
    logic              sid_equal;
    logic              substream_equal;
    logic              page_in_range;

    assign page            = key_q[e][KEY_PAGE_LSB +: PAGE_W];
    assign vmid_equal      = (vmid_q[e] == filter_vmid);
    assign asid_equal      = (asid_q[e] == filter_asid);
    assign sid_equal       = (key_q[e][KEY_SID_LSB +: SID_W] == filter_sid);
    assign substream_equal = (key_q[e][KEY_SSV] == filter_ssv)
                           & (key_q[e][KEY_SSID_LSB +: SSID_W] == filter_ssid);
    assign page_in_range   = ~|((page ^ filter_base) & filter_mask)
                           | (filter_second & ~|((page ^ filter_next) & filter_mask));

    always_comb begin
      case (filter_type)
        INV_VMID: filter_match[e] = vmid_equal;
        INV_ASID: filter_match[e] = vmid_equal & asid_equal;
        INV_VA:   filter_match[e] = vmid_equal & asid_equal & page_in_range;
        INV_IPA:  filter_match[e] = vmid_equal;
        INV_STE:  filter_match[e] = sid_equal;
        INV_CD:   filter_match[e] = sid_equal & substream_equal;
        default:  filter_match[e] = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic unit_clk;
  logic [ENTRIES-1:0] fill_entry;

  assign fill_entry = victim & {ENTRIES{fill_valid}};

  rayne_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (fill_valid | clear_all | filter_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // A clear at the same edge as a fill wins. An entry filled from a lookup
  // that overlapped the invalidation does not survive it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid_q  <= '0;
      victim_q <= '0;
    end else begin
      valid_q <= (valid_q | fill_entry)
               & ~({ENTRIES{clear_all}} | (filter_match & {ENTRIES{filter_valid}}));
      if (fill_valid & ~|invalid)
        victim_q <= (victim_q == INDEX_W'(ENTRIES - 1)) ? '0 : victim_q + INDEX_W'(1);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    rayne_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (fill_entry[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [KEY_W-1:0]     key_entry_q;
    logic [PAYLOAD_W-1:0] payload_entry_q;
    logic [VMID_W-1:0]    vmid_entry_q;
    logic [ASID_W-1:0]    asid_entry_q;

    always_ff @(posedge entry_clk) begin
      key_entry_q     <= fill_key;
      payload_entry_q <= {fill_device, fill_write, fill_read, fill_pa};
      vmid_entry_q    <= fill_vmid;
      asid_entry_q    <= fill_asid;
    end

    assign key_q[e]     = key_entry_q;
    assign payload_q[e] = payload_entry_q;
    assign vmid_q[e]    = vmid_entry_q;
    assign asid_q[e]    = asid_entry_q;
  end

endmodule
