// ============================================================================
// fa_wrapper.v  The case's timing model as one instance
// ============================================================================

module fa_wrapper (
  input  clk,
  input  a,
  input  b,
  input  ci,
  output q,
  output c
);

  fa_case u_block (.clk(clk), .a(a), .b(b), .ci(ci), .q(q), .c(c));

endmodule
