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

  // Scan bypass
  // The pin passes through a kit AND gate of its own, so that with scan_mode
  // held low the gate's output is a constant and the raw reset reaches no
  // logic beyond the two flops. A merged mux cell would carry the pin into
  // every reset term.
  logic bypass_n;

  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A (scan_mode),
    .B (rst_in_n),
    .Y (bypass_n)
  );

  assign rst_out_n = bypass_n | (stage2_q & ~scan_mode);

endmodule
