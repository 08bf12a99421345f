// ============================================================================
// rayne_reg_crossing.sv  Core half of the register crossing
// ============================================================================

module rayne_reg_crossing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_rst,

  // Crossing, core side
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] reply_rdata,
  output logic        reply_error,

  // Register access
  output logic        reg_request,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic reg_request_q;
  logic acknowledge_q;
  logic idle;
  logic capture;

  assign idle = ~reg_request_q & ~acknowledge_q;

  // A core reset answers the access at once with ERROR, so the fabric side
  // never waits on registers that are in reset.
  assign capture = (idle & request & core_rst) | (reg_request_q & (reg_done | core_rst));

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (idle & request & ~core_rst)
        reg_request_q <= 1'b1;
      else if (capture)
        reg_request_q <= 1'b0;

      if (capture)
        acknowledge_q <= 1'b1;
      else if (~request)
        acknowledge_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Held reply
  // ==========================================================================

  // Both resets of the reply registers open the gate. The asynchronously
  // asserted core reset can reach the acknowledge flop before an edge and
  // the gate's latch after it, and the reply is then written with ERROR on
  // the next edge of the reset, before the fabric side samples it.
  logic reply_clk;

  rayne_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (capture | rst | core_rst),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (rst | core_rst) begin
      reply_rdata <= '0;
      reply_error <= ~rst;
    end else begin
      reply_rdata <= reg_rdata;
      reply_error <= reg_error;
    end
  end

  assign reg_request = reg_request_q;
  assign acknowledge = acknowledge_q;

endmodule
