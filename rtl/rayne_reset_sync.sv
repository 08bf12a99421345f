// ============================================================================
// rayne_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module rayne_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is asynchronous and release takes two edges. These are the
  // only flops in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
