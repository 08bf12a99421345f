// ============================================================================
// rayne_axi_slave.sv  Downstream AXI address channel slave
// ============================================================================

`timescale 1ns/1ps

module rayne_axi_slave
  import rayne_model_pkg::*;
#(
  parameter string NAME = "m_axi"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  axi_result_t payload
);

  int unsigned ready_percent = 100;
  bit          hold_low      = 0;
  bit [31:0]   random_state  = 32'h0BAD_F00D;
  logic        last_valid    = 1'b0;
  logic        last_ready    = 1'b0;
  axi_result_t last_payload;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(int unsigned value);
    random_state = 32'h7F4A_7C15 ^ (value * 32'hC2B2_AE35);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic void fail(string what);
    bench_error($sformatf("%s %s at %0.3f ns", NAME, what, $realtime));
  endfunction

  initial
    ready = 1'b0;

  // Ready pattern
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (hold_low)
      ready <= #(DRIVE_DELAY) 1'b0;
    else
      ready <= #(DRIVE_DELAY) ready_percent >= 100 || next_random() % 100 < ready_percent;
  end

  // A request once offered must stay unchanged until it is taken
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(valid))
        fail("valid is unknown");
      if (last_valid === 1'b1 && last_ready !== 1'b1) begin
        if (valid !== 1'b1)
          fail("valid fell before the handshake");
        else if (payload !== last_payload)
          fail("request changed before the handshake");
      end
      if (valid === 1'b1 && $isunknown(payload))
        fail("request has unknown bits");
    end
    last_valid   <= rst_n === 1'b1 ? valid : 1'b0;
    last_ready   <= ready;
    last_payload <= payload;
  end

endmodule
