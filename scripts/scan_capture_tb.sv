// ============================================================================
// scan_capture_tb.sv  Load, capture and unload through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic                   clk       = 1'b0;
  logic                   scan_en   = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in   = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // ==========================================================================
  // Functional inputs
  // ==========================================================================
  logic         s_axi_arvalid;
  logic [7:0]   s_axi_arid;
  logic [47:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic [36:0]  s_axi_aruser;
  logic         s_axi_awvalid;
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic [36:0]  s_axi_awuser;
  logic         m_axi_arready;
  logic         m_axi_awready;
  logic         tcu_req_credit;
  logic         tcu_rsp_valid;
  logic [127:0] tcu_rsp_data;
  logic         tcu_peer_up;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  localparam int INPUT_BITS = 423;

  // Capture mode: both clocks from one tester source, resets released and
  // test mode on, so the reset synchronizers are bypassed. The outputs are
  // left open.
  rayne_tbu dut (
    .clk_core       (clk),
    .clk_fabric     (clk),
    .rst_core_n     (1'b1),
    .rst_fabric_n   (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arlock   (s_axi_arlock),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arqos    (s_axi_arqos),
    .s_axi_aruser   (s_axi_aruser),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awlock   (s_axi_awlock),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awqos    (s_axi_awqos),
    .s_axi_awuser   (s_axi_awuser),
    .m_axi_arready  (m_axi_arready),
    .m_axi_awready  (m_axi_awready),
    .tcu_req_credit (tcu_req_credit),
    .tcu_rsp_valid  (tcu_rsp_valid),
    .tcu_rsp_data   (tcu_rsp_data),
    .tcu_peer_up    (tcu_peer_up),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready)
  );

  `include "scan_flops.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Every bit comes from one 32-bit LFSR, chain by chain and then the
  // functional inputs, so each pattern differs from the one before.
  localparam int PATTERNS = 32;

  bit [31:0] lfsr = 32'h2468_ace1;

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  int longest = 0;
  bit load_bit [CHAIN_COUNT][];

  task automatic make_pattern();
    logic [INPUT_BITS-1:0] inputs;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int cycle = 1; cycle <= longest; cycle++)
        load_bit[chain][cycle] = next_bit();
    for (int index = 0; index < INPUT_BITS; index++)
      inputs[index] = next_bit();
    {s_axi_arvalid, s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock,
     s_axi_arcache, s_axi_arprot, s_axi_arqos, s_axi_aruser,
     s_axi_awvalid, s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock,
     s_axi_awcache, s_axi_awprot, s_axi_awqos, s_axi_awuser,
     m_axi_arready, m_axi_awready, tcu_req_credit, tcu_rsp_valid, tcu_rsp_data, tcu_peer_up,
     ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = inputs;
  endtask

  task automatic pulse();
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
  endtask

  // ==========================================================================
  // Load
  // ==========================================================================
  // Bit k of a chain enters at shift edge k, so after the whole load the
  // flop at place p (from the scan input) holds the bit of edge
  // longest - p + 1, inverted where the path to its SI pin inverts.
  int load_errors = 0;

  task automatic check_load(int pattern);
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      logic loaded = load_bit[FLOP_CHAIN[flop]][longest - FLOP_PLACE[flop] + 1] ^ FLOP_INVERTS_IN[flop];
      if (flop_qn[flop] !== ~loaded) begin
        if (load_errors < 10)
          $display("pattern %0d, chain %0d: place %0d holds %b after the load, expected %b", pattern,
                   FLOP_CHAIN[flop], FLOP_PLACE[flop], ~flop_qn[flop], loaded);
        load_errors++;
      end
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================
  // The scan enable falls with the clocks stopped, and every flop's D pin
  // is sampled half a period before the single capture edge. A flop whose
  // clock gate stays shut keeps the value it was loaded with.
  logic expected_state [FLOP_COUNT];
  bit   was_clocked [FLOP_COUNT];
  bit   ever_captured [FLOP_COUNT];
  int   clocked = 0;
  int   unknown = 0;

  task automatic capture();
    #(PERIOD_NS);
    scan_en = 1'b0;
    #(PERIOD_NS);
    for (int flop = 0; flop < FLOP_COUNT; flop++)
      expected_state[flop] = flop_d[flop];
    if (flop_clk !== '0) begin
      $display("clock pins not low before the capture edge");
      load_errors++;
    end
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 4.0);
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      was_clocked[flop] = flop_clk[flop] === 1'b1;
      if (!was_clocked[flop])
        expected_state[flop] = ~flop_qn[flop];
      else if ($isunknown(expected_state[flop]))
        unknown++;
      else
        ever_captured[flop] = 1'b1;
      clocked += was_clocked[flop];
    end
    #(PERIOD_NS / 4.0) clk = 1'b0;
    #(PERIOD_NS);
    scan_en = 1'b1;
    #(PERIOD_NS);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // The next pattern is loaded while the last capture is unloaded. After the
  // capture the flop at place p reaches the scan output after length - p
  // shift edges, inverted by the rest of the chain.
  logic unload_bit [CHAIN_COUNT][];
  int   flop_at [CHAIN_COUNT][];
  int   capture_errors = 0;
  int   checked [CHAIN_COUNT];

  task automatic predict_unload();
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      int chain = FLOP_CHAIN[flop];
      unload_bit[chain][FLOP_PLACE[flop]] = expected_state[flop] ^ FLOP_INVERTS_IN[flop] ^ CHAIN_INVERTS[chain];
    end
  endtask

  task automatic shift(int pattern);
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int place = CHAIN_LENGTH[chain] - step;
        scan_in[chain] = load_bit[chain][step + 1];
        if (pattern == 0 || place < 1)
          continue;
        if (scan_out[chain] === unload_bit[chain][place]) begin
          checked[chain]++;
        end else begin
          if (capture_errors < 10)
            $display("pattern %0d, chain %0d: place %0d unloaded %b, expected %b from its %s", pattern, chain,
                     place, scan_out[chain], unload_bit[chain][place],
                     was_clocked[flop_at[chain][place]] ? "D pin" : "load");
          capture_errors++;
        end
      end
      pulse();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      load_bit[chain] = new[longest + 1];
      flop_at[chain] = new[CHAIN_LENGTH[chain] + 1];
      unload_bit[chain] = new[CHAIN_LENGTH[chain] + 1];
      checked[chain] = 0;
    end
    for (int flop = 0; flop < FLOP_COUNT; flop++)
      flop_at[FLOP_CHAIN[flop]][FLOP_PLACE[flop]] = flop;
    $display("scan_capture_tb: %s", SCAN_RUN);
    $display("scan_capture_tb: %0d chains, %0d flops, longest %0d, %0d patterns", CHAIN_COUNT, FLOP_COUNT,
             longest, PATTERNS);

    make_pattern();
    shift(0);
    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      check_load(pattern);
      capture();
      predict_unload();
      make_pattern();
      shift(pattern);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int captured;
      captured = 0;
      for (int place = 1; place <= CHAIN_LENGTH[chain]; place++)
        captured += ever_captured[flop_at[chain][place]];
      $display("chain %2d: %5d of %5d bits unloaded as predicted, %4d of %4d flops took a known D", chain,
               checked[chain], PATTERNS * CHAIN_LENGTH[chain], captured, CHAIN_LENGTH[chain]);
    end
    $display("scan_capture_tb: %0d flop captures from D, %0d of them unknown, %0d holds behind shut clock gates",
             clocked, unknown, PATTERNS * FLOP_COUNT - clocked);

    if (load_errors == 0 && capture_errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $error("%0d flops wrong after the loads, %0d bits wrong after the captures", load_errors, capture_errors);
      $display("CAPTURE FAIL");
    end
    $finish;
  end

endmodule
