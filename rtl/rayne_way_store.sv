// ============================================================================
// rayne_way_store.sv  One cache way: macro, ECC and RAM stage
// ============================================================================

module rayne_way_store #(
  parameter  int KIND       = 0,
  localparam int CODEWORDS  = (KIND == 0) ? 2 : 4,
  localparam int DATA_WIDTH = 56 * CODEWORDS,
  localparam int WORD_WIDTH = 64 * CODEWORDS,
  localparam int ADDR_WIDTH = (KIND == 0) ? 8 : 6,
  localparam int INDEX_BITS = (KIND == 0) ? 1 : 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Functional access
  input  logic                  lookup_read,
  input  logic                  sweep_read,
  input  logic                  fill_write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] fill_data,
  input  logic                  inject_enable,
  input  logic [WORD_WIDTH-1:0] inject_mask,

  // RAM stage register
  output logic [DATA_WIDTH-1:0] read_data,
  output logic                  read_corrected,
  output logic                  read_uncorrectable,
  output logic [1:0]            read_codeword,
  output logic                  read_first_uncorrectable,
  output logic [7:0]            read_syndrome,

  // Memory test
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_compare,
  output logic                  bist_fail,
  input  logic                  bist_clear
);

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic [WORD_WIDTH-1:0] fill_word;

  for (genvar k = 0; k < CODEWORDS; k++) begin : g_encode
    rayne_ecc_encode u_encode (
      .data     (fill_data[56*k +: 56]),
      .codeword (fill_word[64*k +: 64])
    );
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic                  ram_ce;
  logic                  ram_we;
  logic [ADDR_WIDTH-1:0] ram_addr;
  logic [WORD_WIDTH-1:0] ram_wdata;
  logic [WORD_WIDTH-1:0] ram_rdata;
  logic [WORD_WIDTH-1:0] write_word;

  assign ram_ce    = lookup_read | sweep_read | fill_write | bist_ce;
  assign ram_we    = bist_active ? bist_we : fill_write;
  assign ram_addr  = bist_active ? bist_addr : addr;
  assign write_word = bist_active ? {WORD_WIDTH{bist_pattern}} : fill_word;

  // The flip comes after the memory test select, so that the flipped word
  // is the same in every way and is built once, leaving one select for each
  // data pin. Memory test writes bypass the injection.
  assign ram_wdata = (inject_enable & ~bist_active) ? write_word ^ inject_mask : write_word;

  if (KIND == 0) begin : g_macro_256x128
    rayne_sram_256x128 u_sram (
      .clk           (clk),
      .ce            (ram_ce),
      .we            (ram_we),
      .addr          (ram_addr),
      .wdata         (ram_wdata),
      .rdata         (ram_rdata),
      .reason_lookup (lookup_read),
      .reason_sweep  (sweep_read),
      .reason_fill   (fill_write),
      .reason_bist   (bist_ce)
    );
  end else begin : g_macro_64x256
    rayne_sram_64x256 u_sram (
      .clk           (clk),
      .ce            (ram_ce),
      .we            (ram_we),
      .addr          (ram_addr),
      .wdata         (ram_wdata),
      .rdata         (ram_rdata),
      .reason_lookup (lookup_read),
      .reason_sweep  (sweep_read),
      .reason_fill   (fill_write),
      .reason_bist   (bist_ce)
    );
  end

  // ==========================================================================
  // Decode in the RAM stage
  // ==========================================================================

  logic [DATA_WIDTH-1:0] decoded_data;
  logic [CODEWORDS-1:0]  decoded_corrected;
  logic [CODEWORDS-1:0]  decoded_uncorrectable;
  logic [7:0]            decoded_syndrome [CODEWORDS];
  logic [CODEWORDS-1:0]  decoded_error;
  logic [INDEX_BITS-1:0] first_codeword;
  logic                  first_uncorrectable;
  logic [7:0]            first_syndrome;

  for (genvar k = 0; k < CODEWORDS; k++) begin : g_decode
    rayne_ecc_decode u_decode (
      .codeword      (ram_rdata[64*k +: 64]),
      .data          (decoded_data[56*k +: 56]),
      .corrected     (decoded_corrected[k]),
      .uncorrectable (decoded_uncorrectable[k]),
      .syndrome      (decoded_syndrome[k])
    );
  end

  for (genvar k = 0; k < CODEWORDS; k++) begin : g_error
    assign decoded_error[k] = |decoded_syndrome[k];
  end

  // Lowest codeword in error
  always_comb begin
    first_codeword      = '0;
    first_uncorrectable = 1'b0;
    first_syndrome      = '0;
    for (int k = CODEWORDS - 1; k >= 0; k--) begin
      if (decoded_error[k]) begin
        first_codeword      = INDEX_BITS'(k);
        first_uncorrectable = decoded_uncorrectable[k];
        first_syndrome      = decoded_syndrome[k];
      end
    end
  end

  // ==========================================================================
  // RAM stage register
  // ==========================================================================

  logic read_pending_q;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= lookup_read | sweep_read;
  end

  rayne_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_pending_q | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The data needs no reset because the pipeline qualifies it
  always_ff @(posedge stage_clk) begin
    read_data <= decoded_data;
  end

  logic [INDEX_BITS-1:0] codeword_q;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      read_corrected           <= 1'b0;
      read_uncorrectable       <= 1'b0;
      codeword_q               <= '0;
      read_first_uncorrectable <= 1'b0;
      read_syndrome            <= '0;
    end else begin
      read_corrected           <= |decoded_corrected;
      read_uncorrectable       <= |decoded_uncorrectable;
      codeword_q               <= first_codeword;
      read_first_uncorrectable <= first_uncorrectable;
      read_syndrome            <= first_syndrome;
    end
  end

  assign read_codeword = 2'(codeword_q);

  // ==========================================================================
  // Memory test compare
  // ==========================================================================

  logic compare_pending_q;
  logic expected_q;
  logic word_matches;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending_q <= 1'b0;
      expected_q        <= 1'b0;
    end else begin
      compare_pending_q <= bist_compare & bist_ce;
      expected_q        <= bist_pattern;
    end
  end

  assign word_matches = expected_q ? (&ram_rdata) : ~(|ram_rdata);

  always_ff @(posedge clk) begin
    if (rst | bist_clear)
      bist_fail <= 1'b0;
    else if (compare_pending_q & ~word_matches)
      bist_fail <= 1'b1;
  end

endmodule
