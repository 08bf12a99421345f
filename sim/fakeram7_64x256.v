// ============================================================================
// fakeram7_64x256.v  Simulation model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];

  integer i;

  // Probes of the testbench, which change nothing until it asks
  integer       probe_index;
  reg   [255:0] probed;

  initial probe_index = rayne_sram_probe_pkg::register($sformatf("%m"));

  // The power runs of the project checks hold the output between reads, so
  // that the read path switches on real reads only and is never counted at X.
  reg hold_output;

  initial hold_output = $test$plusargs("sram_hold_output");

  // A write replaces the word and the read port returns the old one. The
  // output is unknown after any edge without a chip enable, unless it is
  // held. An edge that may write with an unknown enable, write enable or
  // address leaves the whole array unknown, as the word it wrote cannot be
  // told.
  always @(posedge clk) begin
    if (ce_in === 1'b1)
      rayne_sram_probe_pkg::enabled(probe_index);
    if (ce_in === 1'b0) begin
      if (!hold_output)
        rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      probed = rayne_sram_probe_pkg::seen(probe_index, addr_in, mem[addr_in]);
      rd_out <= probed[255:0];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      probed = rayne_sram_probe_pkg::seen(probe_index, addr_in, mem[addr_in]);
      rd_out       <= probed[255:0];
      mem[addr_in] <= wd_in;
      rayne_sram_probe_pkg::written(probe_index, addr_in);
    end else begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i <= 63; i = i + 1)
          mem[i] <= {256{1'bx}};
    end
  end

endmodule
