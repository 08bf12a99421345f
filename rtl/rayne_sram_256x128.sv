// ============================================================================
// rayne_sram_256x128.sv  Wrapper of one 256x128 SRAM macro
// ============================================================================

module rayne_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         reason_lookup,
  input  logic         reason_sweep,
  input  logic         reason_fill,
  input  logic         reason_bist
);

  fakeram_256x128 u_macro (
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
  ) else $error("256x128 macro enabled without exactly one reason");

endmodule
