// ============================================================================
// tb_way_store.sv  Fill, read, injection and memory test of both stores
// ============================================================================

`timescale 1ns/1ps

module way_store_check #(
  parameter  int KIND       = 0,
  localparam int CODEWORDS  = (KIND == 0) ? 2 : 4,
  localparam int DATA_WIDTH = 56 * CODEWORDS,
  localparam int WORD_WIDTH = 64 * CODEWORDS,
  localparam int ADDR_WIDTH = (KIND == 0) ? 8 : 6
) (
  input  logic clk,
  output logic finished,
  output int   checks,
  output int   failures
);

  logic                  rst;
  logic                  lookup_read;
  logic                  sweep_read;
  logic                  fill_write;
  logic [ADDR_WIDTH-1:0] addr;
  logic [DATA_WIDTH-1:0] fill_data;
  logic                  inject_enable;
  logic [WORD_WIDTH-1:0] inject_mask;
  logic [DATA_WIDTH-1:0] read_data;
  logic                  read_corrected;
  logic                  read_uncorrectable;
  logic [1:0]            read_codeword;
  logic [7:0]            read_syndrome;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [ADDR_WIDTH-1:0] bist_addr;
  logic                  bist_pattern;
  logic                  bist_compare;
  logic                  bist_fail;
  logic                  bist_clear;

  rayne_way_store #(.KIND(KIND)) u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .lookup_read        (lookup_read),
    .sweep_read         (sweep_read),
    .fill_write         (fill_write),
    .addr               (addr),
    .fill_data          (fill_data),
    .inject_enable      (inject_enable),
    .inject_mask        (inject_mask),
    .read_data          (read_data),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .read_codeword      (read_codeword),
    .read_syndrome      (read_syndrome),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_fail          (bist_fail),
    .bist_clear         (bist_clear)
  );

  localparam int SLOTS = 16;

  logic [DATA_WIDTH-1:0] written [SLOTS];

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $error("store kind %0d: %s", KIND, message);
    end
  endtask

  function automatic logic [7:0] column(int index);
    int n;
    n = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (n == index)
          return 8'(value);
        n++;
      end
    end
    return 8'(1 << (index - 56));
  endfunction

  function automatic logic [DATA_WIDTH-1:0] random_data();
    logic [DATA_WIDTH-1:0] value;
    for (int i = 0; i < DATA_WIDTH; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  task automatic idle();
    lookup_read   = 1'b0;
    sweep_read    = 1'b0;
    fill_write    = 1'b0;
    inject_enable = 1'b0;
    bist_ce       = 1'b0;
    bist_we       = 1'b0;
    bist_compare  = 1'b0;
    bist_clear    = 1'b0;
  endtask

  // Mask as the cache array decodes it
  task automatic fill(int slot, logic [DATA_WIDTH-1:0] value, bit single, bit double, int bit_index,
                      int codeword = 0);
    @(negedge clk);
    idle();
    fill_write    = 1'b1;
    addr          = ADDR_WIDTH'(slot * 3);
    fill_data     = value;
    inject_enable = single | double;
    inject_mask   = '0;
    inject_mask[64 * codeword + bit_index % 64] = 1'b1;
    inject_mask[64 * codeword + (bit_index + 1) % 64] = double;
    @(negedge clk);
    idle();
  endtask

  // The RAM edge ends the cycle with the read, and the result is in the RAM
  // stage register after the next edge
  task automatic read_expect(int slot, logic [DATA_WIDTH-1:0] value, bit corr, bit unc, logic [7:0] syndrome, bit sweep,
                             int codeword = 0);
    @(negedge clk);
    idle();
    lookup_read = ~sweep;
    sweep_read  = sweep;
    addr        = ADDR_WIDTH'(slot * 3);
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_true(read_corrected == corr && read_uncorrectable == unc,
                $sformatf("slot %0d flags %b%b, expected %b%b", slot, read_corrected, read_uncorrectable, corr, unc));
    if (!unc)
      expect_true(read_data == value, $sformatf("slot %0d data mismatch", slot));
    if (corr || unc)
      expect_true(read_codeword == 2'(codeword) && read_syndrome == syndrome,
                  $sformatf("slot %0d codeword %0d syndrome %02h, expected %0d and %02h", slot, read_codeword,
                            read_syndrome, codeword, syndrome));
  endtask

  // Read faults on codewords above 0, forced at the macro output. The
  // 256x128 store gets one flipped bit in codeword 1. The 64x256 store gets
  // a check bit in codeword 2 and two bits in codeword 3, so codeword 2 is
  // the lowest in error while the word is uncorrectable.
  if (KIND == 0) begin : g_fault
    task automatic apply(bit on);
      if (on)
        force u_store.g_macro_256x128.u_sram.u_macro.rd_out[69] = 1'b1;
      else
        release u_store.g_macro_256x128.u_sram.u_macro.rd_out[69];
    endtask
  end else begin : g_fault
    task automatic apply(bit on);
      if (on) begin
        force u_store.g_macro_64x256.u_sram.u_macro.rd_out[188] = 1'b1;
        force u_store.g_macro_64x256.u_sram.u_macro.rd_out[194] = 1'b1;
        force u_store.g_macro_64x256.u_sram.u_macro.rd_out[195] = 1'b1;
      end else begin
        release u_store.g_macro_64x256.u_sram.u_macro.rd_out[188];
        release u_store.g_macro_64x256.u_sram.u_macro.rd_out[194];
        release u_store.g_macro_64x256.u_sram.u_macro.rd_out[195];
      end
    endtask
  end

  initial begin
    logic [DATA_WIDTH-1:0] held;
    finished      = 1'b0;
    checks        = 0;
    failures      = 0;
    rst           = 1'b1;
    addr          = '0;
    fill_data     = '0;
    inject_mask   = '0;
    bist_active   = 1'b0;
    bist_addr     = '0;
    bist_pattern  = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_true(!read_corrected && !read_uncorrectable, "flags not cleared by reset");

    // Clean fills and reads
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = random_data();
      fill(s, written[s], 1'b0, 1'b0, 0);
    end
    for (int s = 0; s < SLOTS; s++)
      read_expect(s, written[s], 1'b0, 1'b0, 8'd0, s[0]);

    // Back-to-back reads, one result a cycle
    @(negedge clk);
    for (int s = 0; s < SLOTS + 1; s++) begin
      idle();
      if (s < SLOTS) begin
        lookup_read = 1'b1;
        addr        = ADDR_WIDTH'(s * 3);
      end
      @(negedge clk);
      if (s >= 1)
        expect_true(read_data == written[s - 1] && !read_corrected && !read_uncorrectable,
                    $sformatf("pipelined read of slot %0d", s - 1));
    end

    // The stage register holds while no read is made
    held = read_data;
    idle();
    repeat (5) @(negedge clk);
    expect_true(read_data == held, "RAM stage register changed without a read");

    // Refill replaces the word
    written[1] = random_data();
    fill(1, written[1], 1'b0, 1'b0, 0);
    read_expect(1, written[1], 1'b0, 1'b0, 8'd0, 1'b0);

    // Injected single errors, data and check bits
    foreach (written[s]) begin
      int bit_index;
      bit_index = (s * 7 + 3) % 64;
      written[s] = random_data();
      fill(s, written[s], 1'b1, 1'b0, bit_index);
      read_expect(s, written[s], 1'b1, 1'b0, column(bit_index), 1'b0);
    end

    // Injected double errors, bit 63 wrapping to bit 0
    written[2] = random_data();
    fill(2, written[2], 1'b0, 1'b1, 63);
    read_expect(2, written[2], 1'b0, 1'b1, column(63) ^ column(0), 1'b0);
    written[3] = random_data();
    fill(3, written[3], 1'b0, 1'b1, 20);
    read_expect(3, written[3], 1'b0, 1'b1, column(20) ^ column(21), 1'b1);

    // Injected errors in the top codeword
    written[5] = random_data();
    fill(5, written[5], 1'b1, 1'b0, 41, CODEWORDS - 1);
    read_expect(5, written[5], 1'b1, 1'b0, column(41), 1'b0, CODEWORDS - 1);
    written[6] = random_data();
    fill(6, written[6], 1'b0, 1'b1, 63, CODEWORDS - 1);
    read_expect(6, written[6], 1'b0, 1'b1, column(63) ^ column(0), 1'b0, CODEWORDS - 1);

    // Errors above codeword 0
    fill(4, '0, 1'b0, 1'b0, 0);
    g_fault.apply(1'b1);
    @(negedge clk);
    lookup_read = 1'b1;
    addr        = ADDR_WIDTH'(4 * 3);
    @(negedge clk);
    idle();
    @(negedge clk);
    g_fault.apply(1'b0);
    if (KIND == 0)
      expect_true(read_corrected && !read_uncorrectable && read_codeword == 2'd1 && read_syndrome == column(5)
                  && read_data == '0, "error in codeword 1 not corrected and located");
    else
      expect_true(read_corrected && read_uncorrectable && read_codeword == 2'd2 && read_syndrome == 8'h10,
                  $sformatf("errors in codewords 2 and 3 located at %0d with syndrome %02h", read_codeword, read_syndrome));

    // Memory test path: a matching read passes, a wrong one sticks
    @(negedge clk);
    idle();
    bist_active = 1'b1;
    @(negedge clk);
    bist_ce = 1'b1; bist_we = 1'b1; bist_addr = ADDR_WIDTH'(5); bist_pattern = 1'b1;
    // Memory test writes bypass an armed injection
    inject_enable = 1'b1; inject_mask = '1;
    @(negedge clk);
    idle();
    bist_ce = 1'b1; bist_compare = 1'b1; bist_pattern = 1'b1;
    @(negedge clk);
    idle();
    repeat (2) @(negedge clk);
    expect_true(!bist_fail, "memory test failed on a good word");
    bist_ce = 1'b1; bist_compare = 1'b1; bist_pattern = 1'b0;
    @(negedge clk);
    idle();
    repeat (2) @(negedge clk);
    expect_true(bist_fail, "memory test missed a wrong word");
    repeat (3) @(negedge clk);
    expect_true(bist_fail, "memory test fail flag not sticky");
    bist_clear = 1'b1;
    @(negedge clk);
    idle();
    expect_true(!bist_fail, "memory test fail flag not cleared");
    bist_active = 1'b0;

    finished = 1'b1;
  end

endmodule

module tb_way_store;

  logic clk;
  logic finished_small;
  logic finished_wide;
  int   checks_small;
  int   checks_wide;
  int   failures_small;
  int   failures_wide;

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  way_store_check #(.KIND(0)) u_check_256x128 (
    .clk      (clk),
    .finished (finished_small),
    .checks   (checks_small),
    .failures (failures_small)
  );

  way_store_check #(.KIND(1)) u_check_64x256 (
    .clk      (clk),
    .finished (finished_wide),
    .checks   (checks_wide),
    .failures (failures_wide)
  );

  initial begin
    fork
      wait (finished_small && finished_wide);
      begin
        #20000;
        $error("watchdog expired");
      end
    join_any
    $display("tb_way_store: %0d checks, %0d failures", checks_small + checks_wide, failures_small + failures_wide);
    $display("%0d passed, %0d failed", checks_small + checks_wide - failures_small - failures_wide,
             failures_small + failures_wide);
    $finish;
  end

endmodule
