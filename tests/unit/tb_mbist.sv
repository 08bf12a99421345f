// ============================================================================
// tb_mbist.sv  March C- over nine stores, with stuck read bits
// ============================================================================

`timescale 1ns/1ps

module tb_mbist;

  logic       clk;
  logic       rst;
  logic       start;
  logic       busy;
  logic       done;
  logic [8:0] fail_mask;
  logic       request;
  logic       grant;
  logic       bist_active;
  logic       bist_ce;
  logic       ce_large;
  logic       ce_small;
  logic       bist_we;
  logic       bist_pattern;
  logic       bist_compare;
  logic       bist_clear;
  logic [7:0] bist_addr;
  logic [8:0] bist_fail;

  int checks;
  int failures;

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  rayne_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .fail_mask    (fail_mask),
    .request      (request),
    .grant        (grant),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .ce_large     (ce_large),
    .ce_small     (ce_small),
    .bist_we      (bist_we),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail)
  );

  // Macros 0 to 5 are 256x128 and 6 to 8 are 64x256
  for (genvar m = 0; m < 9; m++) begin : g_store
    localparam int KIND  = (m < 6) ? 0 : 1;
    localparam int WIDTH = (m < 6) ? 112 : 224;
    localparam int ABITS = (m < 6) ? 8 : 6;

    logic [WIDTH-1:0] read_data;
    logic             read_corrected;
    logic             read_uncorrectable;
    logic [1:0]       read_codeword;
    logic [7:0]       read_syndrome;

    rayne_way_store #(.KIND(KIND)) u_store (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (1'b0),
      .lookup_read        (1'b0),
      .sweep_read         (1'b0),
      .fill_write         (1'b0),
      .addr               ('0),
      .fill_data          ('0),
      .inject_enable      (1'b0),
      .inject_mask        ('0),
      .read_data          (read_data),
      .read_corrected     (read_corrected),
      .read_uncorrectable (read_uncorrectable),
      .read_codeword      (read_codeword),
      .read_syndrome      (read_syndrome),
      .bist_active        (bist_active),
      .bist_ce            ((m < 6) ? ce_large : ce_small),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr[ABITS-1:0]),
      .bist_pattern       (bist_pattern),
      .bist_compare       (bist_compare),
      .bist_fail          (bist_fail[m]),
      .bist_clear         (bist_clear)
    );
  end

  // ==========================================================================
  // Pipeline model: grant a few cycles after the request
  // ==========================================================================

  int request_cycles;

  always @(posedge clk) begin
    if (rst || !request)
      request_cycles <= 0;
    else
      request_cycles <= request_cycles + 1;
  end

  assign grant = request && (request_cycles >= 3);

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $error("%s", message);
    end
  endtask

  int small_accesses = 0;
  int large_accesses = 0;

  always @(posedge clk) begin
    if (!rst && bist_ce && !bist_active)
      $error("macro enabled outside the memory test");
    if (!rst && bist_active && !grant)
      $error("memory test active without grant");
    if (!rst && ce_large)
      large_accesses <= large_accesses + 1;
    if (!rst && ce_small)
      small_accesses <= small_accesses + 1;
  end

  task automatic run_test(logic [8:0] expected);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    expect_true(busy && !done && request, "busy, done or request wrong after start");
    cycles = 1;
    while (!done && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    expect_true(done && !busy && !request && !bist_active, "test did not finish cleanly");
    expect_true(fail_mask == expected, $sformatf("fail mask %09b, expected %09b", fail_mask, expected));
    $display("tb_mbist: test took %0d cycles, fail mask %09b", cycles, fail_mask);
    repeat (5) @(negedge clk);
    expect_true(done && fail_mask == expected, "done or fail mask not held");
  endtask

  initial begin
    checks         = 0;
    failures       = 0;
    rst            = 1'b1;
    start          = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    expect_true(!busy && !done && !request && fail_mask == '0, "reset state");

    // Good macros
    run_test(9'b0);
    expect_true(large_accesses == 2560 && small_accesses == 640,
                $sformatf("%0d and %0d accesses, expected 2560 and 640", large_accesses, small_accesses));

    // A read bit stuck at one in macro 2 and at zero in macro 7
    force g_store[2].u_store.g_macro_256x128.u_sram.u_macro.rd_out[17] = 1'b1;
    force g_store[7].u_store.g_macro_64x256.u_sram.u_macro.rd_out[200] = 1'b0;
    run_test(9'b010000100);
    release g_store[2].u_store.g_macro_256x128.u_sram.u_macro.rd_out[17];
    release g_store[7].u_store.g_macro_64x256.u_sram.u_macro.rd_out[200];

    // A stuck bit in the last macro only
    force g_store[8].u_store.g_macro_64x256.u_sram.u_macro.rd_out[0] = 1'b1;
    run_test(9'b100000000);
    release g_store[8].u_store.g_macro_64x256.u_sram.u_macro.rd_out[0];

    // The sticky flags clear at the next start
    run_test(9'b0);

    $display("tb_mbist: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #60000;
    $error("watchdog expired");
    $finish;
  end

endmodule
