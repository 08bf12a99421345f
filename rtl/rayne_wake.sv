// ============================================================================
// rayne_wake.sv  Block-level clock gate and its wake flop
// ============================================================================

module rayne_wake #(
  parameter int FLAGS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [FLAGS-1:0] activity,
  output logic             core_active,
  output logic             block_clk
);

  logic wake_q;

  // The enable of the root gate comes straight from a flop and settles
  // early in the cycle before the edge it passes.
  always_ff @(posedge clk) begin
    if (rst)
      wake_q <= 1'b1;
    else
      wake_q <= |activity;
  end

  assign core_active = wake_q | rst;

  rayne_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

endmodule
