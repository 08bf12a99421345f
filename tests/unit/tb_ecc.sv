// ============================================================================
// tb_ecc.sv  SEC-DED pair against every single and double error
// ============================================================================

`timescale 1ns/1ps

module tb_ecc;

  localparam int WORDS        = 64;
  localparam int DOUBLE_WORDS = 24;

  logic [55:0] data;
  logic [63:0] codeword;
  logic [63:0] received;
  logic [55:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  logic [7:0]  syndrome;

  int checks;
  int failures;

  rayne_ecc_encode u_encode (
    .data     (data),
    .codeword (codeword)
  );

  rayne_ecc_decode u_decode (
    .codeword      (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .syndrome      (syndrome)
  );

  // ==========================================================================
  // Reference code
  // ==========================================================================

  logic [7:0] column [64];

  // Data columns are the weight-three bytes in ascending order and check
  // bit j has the column with only bit j set
  function automatic void build_columns();
    int n;
    n = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        column[n] = 8'(value);
        n++;
      end
    end
    for (int j = 0; j < 8; j++)
      column[56 + j] = 8'(1 << j);
  endfunction

  function automatic logic [63:0] reference_codeword(logic [55:0] word);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++)
      if (word[i])
        check ^= column[i];
    return {check, word};
  endfunction

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $error("%s", message);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_word(logic [55:0] word, bit doubles);
    logic [63:0] good;

    data = word;
    #1;
    good = reference_codeword(word);
    expect_true(codeword == good, $sformatf("encode %014h gave %016h, expected %016h", word, codeword, good));

    received = good;
    #1;
    expect_true(!corrected && !uncorrectable && syndrome == 8'd0 && decoded == word,
                $sformatf("clean word %014h flagged or changed", word));

    for (int a = 0; a < 64; a++) begin
      received = good ^ (64'd1 << a);
      #1;
      expect_true(corrected && !uncorrectable && decoded == word && syndrome == column[a],
                  $sformatf("single error at bit %0d of %014h not corrected", a, word));
    end

    if (doubles) begin
      for (int a = 0; a < 63; a++) begin
        for (int b = a + 1; b < 64; b++) begin
          received = good ^ (64'd1 << a) ^ (64'd1 << b);
          #1;
          expect_true(!corrected && uncorrectable,
                      $sformatf("double error at bits %0d and %0d of %014h not detected", a, b, word));
        end
      end
    end
  endtask

  initial begin
    checks   = 0;
    failures = 0;
    build_columns();

    expect_true(column[0] == 8'h07 && column[1] == 8'h0B && column[55] == 8'hE0, "column table");

    run_word(56'd0, 1'b1);
    run_word({56{1'b1}}, 1'b1);
    for (int i = 0; i < 56; i++)
      run_word(56'd1 << i, 1'b0);
    for (int n = 0; n < WORDS; n++)
      run_word({$urandom, $urandom}, n < DOUBLE_WORDS);

    $display("tb_ecc: %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("%0d passed, 0 failed", checks);
    else
      $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
