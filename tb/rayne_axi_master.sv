// ============================================================================
// rayne_axi_master.sv  Upstream AXI address channel master
// ============================================================================

`timescale 1ns/1ps

module rayne_axi_master
  import rayne_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output axi_request_t payload
);

  axi_request_t pending[$];
  int unsigned  gap_percent = 0;
  bit [31:0]    random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(int unsigned value);
    random_state = 32'h9E37_79B9 ^ (value * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic void push(axi_request_t request);
    pending.push_back(request);
  endfunction

  function automatic int backlog();
    return pending.size() + (valid === 1'b1 ? 1 : 0);
  endfunction

  initial begin
    valid   = 1'b0;
    payload = '0;
  end

  // The port is reset with the core so no request outlives a core reset.
  // Requests queued while the reset is held are offered after it.
  always @(negedge rst_n)
    pending.delete();

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      if (!valid || ready) begin
        if (pending.size() > 0 && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
          valid   <= #(DRIVE_DELAY) 1'b1;
          payload <= #(DRIVE_DELAY) pending.pop_front();
        end else begin
          valid   <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

endmodule
