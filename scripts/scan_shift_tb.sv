// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  CHECKED_BITS = 64;

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode: both clocks from one 100 MHz source, resets released. The
  // functional inputs are left open, since the scan enable selects every
  // flop's scan input and opens every clock gate.
  rayne_tbu dut (
    .clk_core     (clk),
    .clk_fabric   (clk),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Pattern of each chain, from a 32-bit LFSR seeded by the chain number
  bit pattern [CHAIN_COUNT][];

  task automatic make_patterns(int cycles);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
      pattern[chain] = new[cycles + 1];
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  int longest = 0;
  int errors  = 0;
  int unknown = 0;

  // Bit k enters before rising edge k, so after edge k the chain's output
  // holds the bit that entered at edge k - length + 1, inverted where the
  // chain inverts.
  initial begin
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d bits checked a chain",
             CHAIN_COUNT, longest, CHECKED_BITS);
    make_patterns(longest + CHECKED_BITS);

    for (int cycle = 1; cycle <= longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int first = cycle - CHAIN_LENGTH[chain] + 1;
        if (first >= 1 && first <= CHECKED_BITS) begin
          logic expected = pattern[chain][first] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
              unknown++;
            if (errors < 10)
              $display("chain %0d: bit %0d read %b after edge %0d, expected %b",
                       chain, first, scan_out[chain], cycle, expected);
            errors++;
          end
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d bits wrong, %0d of them unknown", errors, CHAIN_COUNT * CHECKED_BITS, unknown);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
