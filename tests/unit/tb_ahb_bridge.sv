// ============================================================================
// tb_ahb_bridge.sv  AHB-Lite slave, crossing and registers under resets
// ============================================================================

`timescale 1ns/1ps

module tb_ahb_bridge;

  logic        clk_fabric;
  logic        clk_core;
  logic        rst_fabric_n;
  logic        rst_core_n;
  logic        core_rst_n;
  logic        core_rst;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_word;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_level;

  logic        trans_enable;
  logic        utlb_enable;
  logic        ginv_start;
  logic        inject_single;
  logic        inject_double;
  logic [3:0]  inject_macro;
  logic [5:0]  inject_bit;
  logic [1:0]  inject_codeword;
  logic        inject_used;
  logic        ginv_busy;
  logic        inval_busy;
  logic        link_up;
  logic        peer_up;
  logic        error_corrected;
  logic        error_uncorrectable;
  logic [3:0]  error_macro;
  logic [1:0]  error_codeword;
  logic        error_first_uncorrectable;
  logic [7:0]  error_set;
  logic [7:0]  error_syndrome;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_fail_mask;

  int checks;
  int failures;

  initial clk_fabric = 1'b0;
  always #1.25 clk_fabric = ~clk_fabric;

  initial begin
    clk_core = 1'b0;
    #0.37;
    forever #0.588 clk_core = ~clk_core;
  end

  rayne_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  assign core_rst = ~core_rst_n;

  rayne_ahb_bridge u_bridge (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .rst_core_n    (rst_core_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .reg_request   (reg_request),
    .reg_write     (reg_write),
    .reg_word      (reg_word),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .irq_level     (irq_level)
  );

  rayne_regs u_regs (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (1'b0),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_word            (reg_word),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .irq_level           (irq_level),
    .trans_enable        (trans_enable),
    .utlb_enable         (utlb_enable),
    .ginv_start          (ginv_start),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .inject_macro        (inject_macro),
    .inject_bit          (inject_bit),
    .inject_codeword     (inject_codeword),
    .inject_used         (inject_used),
    .ginv_busy           (ginv_busy),
    .inval_busy          (inval_busy),
    .link_up             (link_up),
    .peer_up             (peer_up),
    .error_corrected     (error_corrected),
    .error_uncorrectable (error_uncorrectable),
    .error_macro         (error_macro),
    .error_codeword      (error_codeword),
    .error_first_uncorrectable (error_first_uncorrectable),
    .error_set           (error_set),
    .error_syndrome      (error_syndrome),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail_mask      (bist_fail_mask)
  );

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $error("%0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Pulse counters
  // ==========================================================================

  int ginv_pulses = 0;
  int bist_pulses = 0;

  always @(posedge clk_core) begin
    if (!core_rst && ginv_start)
      ginv_pulses <= ginv_pulses + 1;
    if (!core_rst && bist_start)
      bist_pulses <= bist_pulses + 1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int TIMEOUT = 200;

  bit          last_error;
  logic [31:0] last_rdata;
  int          last_wait;

  // One transfer: address phase, then the data phase until HREADYOUT. An
  // ERROR must take two cycles, the first with HREADYOUT low.
  task automatic transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
    bit previous_resp;
    bit previous_ready;
    int cycles;

    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    cycles     = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (!ahb_hreadyout && cycles < TIMEOUT);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    previous_resp  = 1'b0;
    previous_ready = 1'b1;
    cycles         = 0;
    forever begin
      @(posedge clk_fabric);
      cycles++;
      if (ahb_hreadyout || cycles >= TIMEOUT)
        break;
      previous_resp  = ahb_hresp;
      previous_ready = ahb_hreadyout;
    end
    expect_true(cycles < TIMEOUT, $sformatf("transfer to %03h hung", addr));
    last_error = ahb_hresp;
    last_rdata = ahb_hrdata;
    last_wait  = cycles - 1;
    if (ahb_hresp)
      expect_true(previous_resp && !previous_ready, $sformatf("one-cycle ERROR response at %03h", addr));
    #0.2;
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] wdata);
    transfer(1'b1, addr, 3'b010, wdata);
    expect_true(!last_error, $sformatf("write to %03h gave ERROR", addr));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected);
    transfer(1'b0, addr, 3'b010, '0);
    expect_true(!last_error && last_rdata == expected,
                $sformatf("read of %03h gave %08h (error %0d), expected %08h", addr, last_rdata, last_error, expected));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size);
    transfer(write, addr, size, 32'hFFFF_FFFF);
    expect_true(last_error, $sformatf("access to %03h of size %0d was not refused", addr, size));
  endtask

  // Two transfers in AHB pipelining: the second address phase runs in the
  // data phase of the first
  task automatic pipelined_pair(bit write_a, logic [11:0] addr_a, logic [2:0] size_a, logic [31:0] wdata_a,
                                logic [11:0] addr_b, output bit error_a, output logic [31:0] rdata_b,
                                output bit error_b);
    int cycles;

    ahb_hsel   = 1'b1;
    ahb_haddr  = addr_a;
    ahb_htrans = 2'b10;
    ahb_hwrite = write_a;
    ahb_hsize  = size_a;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    #0.2;
    ahb_haddr  = addr_b;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = wdata_a;
    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (!ahb_hreadyout && cycles < TIMEOUT);
    error_a = ahb_hresp;
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (!ahb_hreadyout && cycles < TIMEOUT);
    expect_true(cycles < TIMEOUT, "pipelined transfer hung");
    rdata_b = ahb_hrdata;
    error_b = ahb_hresp;
    #0.2;
  endtask

  task automatic core_event(bit corrected, bit uncorrectable, logic [3:0] macro, logic [1:0] codeword,
                            logic [7:0] set, logic [7:0] syndrome);
    @(negedge clk_core);
    error_corrected     = corrected;
    error_uncorrectable = uncorrectable;
    error_macro         = macro;
    error_codeword      = codeword;
    error_first_uncorrectable = uncorrectable;
    error_set           = set;
    error_syndrome      = syndrome;
    @(negedge clk_core);
    error_corrected     = 1'b0;
    error_uncorrectable = 1'b0;
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
    #0.2;
  endtask

  // Ends just after an edge, so the next address phase is sampled on the
  // first edge after rst_fabric_n rises
  task automatic fabric_reset();
    rst_fabric_n = 1'b0;
    fabric_cycles(4);
    rst_fabric_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    checks              = 0;
    failures            = 0;
    rst_fabric_n        = 1'b0;
    rst_core_n          = 1'b0;
    ahb_hsel            = 1'b0;
    ahb_haddr           = '0;
    ahb_htrans          = 2'b00;
    ahb_hwrite          = 1'b0;
    ahb_hsize           = 3'b010;
    ahb_hwdata          = '0;
    inject_used         = 1'b0;
    ginv_busy           = 1'b0;
    inval_busy          = 1'b0;
    link_up             = 1'b0;
    peer_up             = 1'b0;
    error_corrected     = 1'b0;
    error_uncorrectable = 1'b0;
    error_macro         = '0;
    error_codeword      = '0;
    error_first_uncorrectable = 1'b0;
    error_set           = '0;
    error_syndrome      = '0;
    bist_busy           = 1'b0;
    bist_done           = 1'b0;
    bist_fail_mask      = '0;

    fabric_cycles(5);
    expect_true(ahb_hreadyout && !ahb_hresp, "slave not ready in reset");
    rst_fabric_n = 1'b1;
    fabric_cycles(2);
    rst_core_n = 1'b1;
    fabric_cycles(4);

    // Reset values, read and write
    read_expect(12'h000, 32'h0000_0002);
    $display("tb_ahb_bridge: a register read took %0d wait states", last_wait);
    write_ok(12'h000, 32'hFFFF_FFFD);
    expect_true(trans_enable && !utlb_enable, "CTRL outputs");
    read_expect(12'h000, 32'h0000_0005);
    write_ok(12'h000, 32'h0000_0003);
    link_up    = 1'b1;
    inval_busy = 1'b1;
    read_expect(12'h004, 32'h0000_0014);
    inval_busy = 1'b0;

    // Refused accesses have no effect
    expect_error(1'b0, 12'h00C, 3'b010);
    expect_error(1'b1, 12'h040, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_error(1'b1, 12'h000, 3'b000);
    expect_error(1'b1, 12'h000, 3'b001);
    expect_error(1'b0, 12'h002, 3'b010);
    expect_error(1'b1, 12'h001, 3'b010);
    read_expect(12'h000, 32'h0000_0003);

    // Read-only and write-only registers
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h0);
    read_expect(12'h030, 32'h0);

    // Pipelined transfers: write then read, read then read, error then read
    begin
      bit          error_a;
      bit          error_b;
      logic [31:0] rdata_b;
      pipelined_pair(1'b1, 12'h000, 3'b010, 32'h0000_0004, 12'h000, error_a, rdata_b, error_b);
      expect_true(!error_a && !error_b && rdata_b == 32'h4, $sformatf("pipelined write and read gave %08h", rdata_b));
      pipelined_pair(1'b0, 12'h004, 3'b010, '0, 12'h000, error_a, rdata_b, error_b);
      expect_true(!error_a && !error_b && rdata_b == 32'h4, "pipelined reads");
      pipelined_pair(1'b1, 12'h000, 3'b000, 32'h0000_0001, 12'h000, error_a, rdata_b, error_b);
      expect_true(error_a && !error_b && rdata_b == 32'h4, "read after a refused write");
      write_ok(12'h000, 32'h0000_0003);
    end

    // Global invalidate, ignored while busy
    write_ok(12'h008, 32'h1);
    expect_true(ginv_pulses == 1, "GINV start pulse");
    ginv_busy = 1'b1;
    read_expect(12'h004, 32'h0000_0005);
    write_ok(12'h008, 32'h1);
    expect_true(ginv_pulses == 1, "GINV start taken while busy");
    ginv_busy = 1'b0;
    write_ok(12'h008, 32'h0);
    expect_true(ginv_pulses == 1, "GINV start without bit 0");

    // Memory test start and status
    write_ok(12'h030, 32'h1);
    expect_true(bist_pulses == 1, "BIST start pulse");
    bist_busy = 1'b1;
    write_ok(12'h030, 32'h1);
    expect_true(bist_pulses == 1, "BIST start taken while busy");
    read_expect(12'h034, 32'h0000_0001);
    bist_busy      = 1'b0;
    bist_done      = 1'b1;
    bist_fail_mask = 9'h104;
    read_expect(12'h034, 32'h0104_0006);
    bist_fail_mask = '0;
    read_expect(12'h034, 32'h0000_0002);

    // Error injection
    write_ok(12'h020, 32'hFFFF_FFFF);
    read_expect(12'h020, 32'h003F_3F03);
    write_ok(12'h020, 32'h0021_2501);
    expect_true(inject_single && !inject_double && inject_macro == 4'd5 && inject_bit == 6'd33
                && inject_codeword == 2'd2, "injection outputs");
    @(negedge clk_core);
    inject_used = 1'b1;
    @(negedge clk_core);
    inject_used = 1'b0;
    read_expect(12'h020, 32'h0021_2500);

    // Error log and interrupt
    write_ok(12'h000, 32'h0000_0007);
    read_expect(12'h010, 32'h0);
    read_expect(12'h014, 32'h0);
    core_event(1'b1, 1'b0, 4'd3, 2'd1, 8'h42, 8'h07);
    fabric_cycles(4);
    expect_true(ahb_irq, "interrupt not raised within four fabric cycles");
    core_event(1'b1, 1'b0, 4'd6, 2'd2, 8'h11, 8'h0B);
    core_event(1'b0, 1'b1, 4'd8, 2'd3, 8'h3F, 8'h0F);
    read_expect(12'h010, 32'h0000_0007);
    read_expect(12'h014, 32'h8007_4223);
    read_expect(12'h018, 32'h0001_0002);
    write_ok(12'h010, 32'h0000_0001);
    read_expect(12'h010, 32'h0000_0006);
    read_expect(12'h014, 32'h8007_4223);
    expect_true(ahb_irq, "interrupt fell with UE still set");
    write_ok(12'h010, 32'h0000_0006);
    read_expect(12'h010, 32'h0);
    read_expect(12'h014, 32'h0007_4223);
    fabric_cycles(4);
    expect_true(!ahb_irq, "interrupt not lowered within four fabric cycles");
    core_event(1'b0, 1'b1, 4'd0, 2'd0, 8'h99, 8'h1C);
    read_expect(12'h014, 32'h801C_9910);
    read_expect(12'h010, 32'h0000_0002);
    write_ok(12'h000, 32'h0000_0003);
    fabric_cycles(4);
    expect_true(!ahb_irq, "interrupt high with IRQ_EN clear");
    write_ok(12'h018, 32'h0);
    read_expect(12'h018, 32'h0);

    // Counters saturate
    @(negedge clk_core);
    error_corrected = 1'b1;
    repeat (65540) @(negedge clk_core);
    error_corrected = 1'b0;
    read_expect(12'h018, 32'h0000_FFFF);
    write_ok(12'h018, 32'h1234_5678);
    read_expect(12'h018, 32'h0);
    write_ok(12'h010, 32'h7);

    // Core reset alone, idle: accesses are refused, registers reset
    write_ok(12'h000, 32'h0000_0001);
    rst_core_n = 1'b0;
    fabric_cycles(3);
    expect_error(1'b0, 12'h000, 3'b010);
    expect_error(1'b1, 12'h000, 3'b010);
    rst_core_n = 1'b1;
    transfer(1'b0, 12'h000, 3'b010, '0);
    expect_true(last_error || last_rdata == 32'h2, "first access after the core reset");
    read_expect(12'h000, 32'h0000_0002);

    // Core reset during the wait states of a read and of a write
    write_ok(12'h000, 32'h0000_0001);
    fork
      transfer(1'b0, 12'h000, 3'b010, '0);
      begin
        fabric_cycles(2);
        rst_core_n = 1'b0;
      end
    join
    expect_true(last_error, "read cut by a core reset did not give ERROR");
    fabric_cycles(4);
    rst_core_n = 1'b1;
    fabric_cycles(4);
    read_expect(12'h000, 32'h0000_0002);
    fork
      transfer(1'b1, 12'h000, 3'b010, 32'h5);
      begin
        fabric_cycles(3);
        rst_core_n = 1'b0;
      end
    join
    expect_true(last_error, "write cut by a core reset did not give ERROR");
    fabric_cycles(4);
    rst_core_n = 1'b1;
    fabric_cycles(4);
    read_expect(12'h000, 32'h0000_0002);

    // Core reset while the register access itself is waiting
    fork
      transfer(1'b0, 12'h000, 3'b010, '0);
      begin
        @(posedge reg_request);
        #0.1;
        rst_core_n = 1'b0;
      end
    join
    expect_true(last_error, "access held by the core half did not give ERROR");
    fabric_cycles(4);
    rst_core_n = 1'b1;
    fabric_cycles(4);
    read_expect(12'h000, 32'h0000_0002);

    // Fabric reset alone during a write: all or nothing, core registers kept
    write_ok(12'h020, 32'h0005_0300);
    fork
      begin
        ahb_hsel   = 1'b1;
        ahb_haddr  = 12'h000;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'b010;
        @(posedge clk_fabric);
        #0.2;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_0005;
      end
      begin
        fabric_cycles(3);
        rst_fabric_n = 1'b0;
      end
    join
    fabric_cycles(4);
    rst_fabric_n = 1'b1;

    // First cycle after the fabric reset
    read_expect(12'h020, 32'h0005_0300);
    transfer(1'b0, 12'h000, 3'b010, '0);
    expect_true(!last_error && (last_rdata == 32'h2 || last_rdata == 32'h5),
                $sformatf("CTRL after a cut write reads %08h", last_rdata));
    read_expect(12'h020, 32'h0005_0300);

    // Back-to-back fabric resets while the core keeps running
    repeat (3) begin
      rst_fabric_n = 1'b0;
      fabric_cycles(4);
      rst_fabric_n = 1'b1;
      fabric_cycles(3);
      read_expect(12'h020, 32'h0005_0300);
    end

    // Transfers sampled on the first edge after a fabric reset
    write_ok(12'h000, 32'h0000_0003);
    fabric_reset();
    write_ok(12'h000, 32'h0000_0001);
    expect_true(trans_enable && !utlb_enable, "CTRL outputs after a first-cycle write");
    read_expect(12'h000, 32'h0000_0001);
    fabric_reset();
    read_expect(12'h000, 32'h0000_0001);
    fabric_reset();
    write_ok(12'h020, 32'h0012_0401);
    read_expect(12'h020, 32'h0012_0401);
    fabric_reset();
    expect_error(1'b1, 12'h000, 3'b001);
    read_expect(12'h000, 32'h0000_0001);
    fabric_reset();
    expect_error(1'b0, 12'h040, 3'b010);
    read_expect(12'h000, 32'h0000_0001);

    // A first synchronizer stage that resolves late holds the reset for
    // one more edge
    rst_fabric_n = 1'b0;
    fabric_cycles(4);
    force u_bridge.u_fabric_reset_sync.stage1_q = 1'b0;
    rst_fabric_n = 1'b1;
    fork
      write_ok(12'h000, 32'h0000_0003);
      begin
        @(posedge clk_fabric);
        #0.1;
        release u_bridge.u_fabric_reset_sync.stage1_q;
      end
    join
    read_expect(12'h000, 32'h0000_0003);

    // First-cycle write with the core in reset
    rst_core_n = 1'b0;
    fabric_reset();
    expect_error(1'b1, 12'h000, 3'b010);
    rst_core_n = 1'b1;
    fabric_cycles(4);
    read_expect(12'h000, 32'h0000_0002);

    // A core reset that meets a read held in the core half of the crossing.
    // It reaches the acknowledge flop before an edge and the reply gate's
    // latch only after it, so the gated clock is held low over that edge.
    write_ok(12'h000, 32'h0000_0007);
    read_expect(12'h000, 32'h0000_0007);
    fork
      transfer(1'b0, 12'h018, 3'b010, '0);
      begin
        do
          @(negedge clk_core);
        while (u_bridge.u_crossing.reg_request_q !== 1'b1);
        rst_core_n = 1'b0;
        force u_bridge.u_crossing.u_reply_gate.gated_clk = 1'b0;
        @(posedge clk_core);
        @(negedge clk_core);
        release u_bridge.u_crossing.u_reply_gate.gated_clk;
      end
    join
    expect_true(last_error, $sformatf("ERR_COUNT read held in the crossing at a core reset answered OKAY with %08h",
                                      last_rdata));
    rst_core_n = 1'b1;
    fabric_cycles(4);
    read_expect(12'h000, 32'h0000_0002);

    $display("tb_ahb_bridge: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #500000;
    $error("watchdog expired");
    $finish;
  end

endmodule
