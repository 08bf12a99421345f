// ============================================================================
// rayne_sram_64x256.sv  Wrapper of one 64x256 SRAM macro
// ============================================================================

module rayne_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         reason_lookup,
  input  logic         reason_sweep,
  input  logic         reason_fill,
  input  logic         reason_bist
);

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Enable only for an access of its own
  a_ce_reason : assert property (
    @(posedge clk) ce |-> $onehot({reason_lookup, reason_sweep, reason_fill, reason_bist})
  ) else $error("64x256 macro enabled without exactly one reason");

endmodule
