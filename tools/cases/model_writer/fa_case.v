// ============================================================================
// fa_case.v  One full adder between input ports and registers
// ============================================================================

module fa_case (
  input  clk,
  input  a,
  input  b,
  input  ci,
  output q,
  output c
);

  wire con;
  wire sn;

  FAx1_ASAP7_75t_L u_adder (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));

  // Three loads on CON make the path through CON to SN the worst from A
  DFFHQNx1_ASAP7_75t_L u_sum    (.CLK(clk), .D(sn),  .QN(q));
  DFFHQNx1_ASAP7_75t_L u_carry  (.CLK(clk), .D(con), .QN(c));
  DFFHQNx1_ASAP7_75t_L u_carry2 (.CLK(clk), .D(con), .QN());
  DFFHQNx1_ASAP7_75t_L u_carry3 (.CLK(clk), .D(con), .QN());

endmodule
