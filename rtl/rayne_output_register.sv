// ============================================================================
// rayne_output_register.sv  Downstream address channel register
// ============================================================================

module rayne_output_register
  import rayne_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             load,
  input  logic             load_marked,
  input  logic [OUT_W-1:0] record,
  input  logic             ready,
  input  logic             end_point,

  output logic             valid,
  output logic [OUT_W-1:0] data,
  output logic             drain
);

  logic handshake;
  logic valid_next;
  logic data_clk;

  assign handshake  = valid & ready;
  assign valid_next = load | (valid & ~ready);

  // A register that holds a result at the end point of an invalidation, or
  // takes one from an operation marked there, must hand it over before the
  // acknowledgement is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      drain <= 1'b0;
    end else begin
      valid <= valid_next;
      if (load)
        drain <= load_marked | end_point;
      else if (handshake)
        drain <= 1'b0;
      else if (end_point & valid)
        drain <= 1'b1;
    end
  end

  rayne_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst)
      data <= '0;
    else
      data <= record;
  end

endmodule
