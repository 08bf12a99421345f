// ============================================================================
// rayne_tbu_tb.sv  Top-level testbench of the translation buffer unit
// ============================================================================

`timescale 1ns/1ps

module rayne_tbu_tb;

  import rayne_model_pkg::*;

  `include "rayne_streams.svh"

  // ==========================================================================
  // Clocks, resets and run selection
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 2.5;

  real         period_ns       = 1.176;
  string       test_name       = "full_load";
  int unsigned seed            = 1;
  longint      watchdog_cycles = 60000;
  bit [31:0]   random_state;

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  // Both resets start high and fall just after time zero, so that the
  // asynchronous clears see an edge as they would at power-up
  logic rst_core_n   = 1'b1;
  logic rst_fabric_n = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;

  longint cycle = 0;
  always @(posedge clk_core)
    cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  axi_request_t ar_request;
  axi_request_t aw_request;
  axi_result_t  ar_result;
  axi_result_t  aw_result;

  logic         s_axi_arvalid, s_axi_arready;
  logic         s_axi_awvalid, s_axi_awready;
  logic         m_axi_arvalid, m_axi_arready;
  logic         m_axi_awvalid, m_axi_awready;

  logic         tcu_req_valid;
  logic [95:0]  tcu_req_data;
  logic         tcu_req_credit;
  logic         tcu_rsp_valid;
  logic [127:0] tcu_rsp_data;
  logic         tcu_rsp_credit;
  logic         tcu_link_up;
  logic         tcu_peer_up;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  rayne_tbu dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_arid     (ar_request.id),
    .s_axi_araddr   (ar_request.addr),
    .s_axi_arlen    (ar_request.len),
    .s_axi_arsize   (ar_request.size),
    .s_axi_arburst  (ar_request.burst),
    .s_axi_arlock   (ar_request.lock),
    .s_axi_arcache  (ar_request.cache),
    .s_axi_arprot   (ar_request.prot),
    .s_axi_arqos    (ar_request.qos),
    .s_axi_aruser   (ar_request.user),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (aw_request.id),
    .s_axi_awaddr   (aw_request.addr),
    .s_axi_awlen    (aw_request.len),
    .s_axi_awsize   (aw_request.size),
    .s_axi_awburst  (aw_request.burst),
    .s_axi_awlock   (aw_request.lock),
    .s_axi_awcache  (aw_request.cache),
    .s_axi_awprot   (aw_request.prot),
    .s_axi_awqos    (aw_request.qos),
    .s_axi_awuser   (aw_request.user),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (ar_result.id),
    .m_axi_araddr   (ar_result.addr),
    .m_axi_arlen    (ar_result.len),
    .m_axi_arsize   (ar_result.size),
    .m_axi_arburst  (ar_result.burst),
    .m_axi_arlock   (ar_result.lock),
    .m_axi_arcache  (ar_result.cache),
    .m_axi_arprot   (ar_result.prot),
    .m_axi_arqos    (ar_result.qos),
    .m_axi_aruser   (ar_result.user),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (aw_result.id),
    .m_axi_awaddr   (aw_result.addr),
    .m_axi_awlen    (aw_result.len),
    .m_axi_awsize   (aw_result.size),
    .m_axi_awburst  (aw_result.burst),
    .m_axi_awlock   (aw_result.lock),
    .m_axi_awcache  (aw_result.cache),
    .m_axi_awprot   (aw_result.prot),
    .m_axi_awqos    (aw_result.qos),
    .m_axi_awuser   (aw_result.user),
    .tcu_req_valid  (tcu_req_valid),
    .tcu_req_data   (tcu_req_data),
    .tcu_req_credit (tcu_req_credit),
    .tcu_rsp_valid  (tcu_rsp_valid),
    .tcu_rsp_data   (tcu_rsp_data),
    .tcu_rsp_credit (tcu_rsp_credit),
    .tcu_link_up    (tcu_link_up),
    .tcu_peer_up    (tcu_peer_up),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  rayne_axi_master u_ar_master (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (s_axi_arvalid),
    .ready   (s_axi_arready),
    .payload (ar_request)
  );

  rayne_axi_master u_aw_master (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (s_axi_awvalid),
    .ready   (s_axi_awready),
    .payload (aw_request)
  );

  rayne_axi_slave #(.NAME("m_axi_ar")) u_ar_slave (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (m_axi_arvalid),
    .ready   (m_axi_arready),
    .payload (ar_result)
  );

  rayne_axi_slave #(.NAME("m_axi_aw")) u_aw_slave (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (m_axi_awvalid),
    .ready   (m_axi_awready),
    .payload (aw_result)
  );

  rayne_tcu_model u_tcu (
    .clk            (clk_core),
    .tcu_req_valid  (tcu_req_valid),
    .tcu_req_data   (tcu_req_data),
    .tcu_req_credit (tcu_req_credit),
    .tcu_rsp_valid  (tcu_rsp_valid),
    .tcu_rsp_data   (tcu_rsp_data),
    .tcu_rsp_credit (tcu_rsp_credit),
    .tcu_link_up    (tcu_link_up),
    .tcu_peer_up    (tcu_peer_up)
  );

  rayne_ahb_master u_ahb (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  rayne_scoreboard u_scoreboard (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .ar_in_valid  (s_axi_arvalid),
    .ar_in_ready  (s_axi_arready),
    .ar_in        (ar_request),
    .aw_in_valid  (s_axi_awvalid),
    .aw_in_ready  (s_axi_awready),
    .aw_in        (aw_request),
    .ar_out_valid (m_axi_arvalid),
    .ar_out_ready (m_axi_arready),
    .ar_out       (ar_result),
    .aw_out_valid (m_axi_awvalid),
    .aw_out_ready (m_axi_awready),
    .aw_out       (aw_result)
  );

  // ==========================================================================
  // Common helpers
  // ==========================================================================

  function automatic void fail(string what);
    bench_error($sformatf("%s: %s at %0.3f ns (cycle %0d)", test_name, what, $realtime, cycle));
  endfunction

  function automatic void note(string what);
    $display("  %0.3f ns  %s", $realtime, what);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit [35:0] page_of(bit [27:0] high, bit [7:0] set);
    return {high, set};
  endfunction

  function automatic axi_request_t make_request(bit [7:0] id, bit [15:0] sid, bit ssv, bit [19:0] ssid,
                                                bit [35:0] page);
    axi_request_t r;
    r.id    = id;
    r.addr  = {page, 12'(pick(4096))};
    r.len   = 8'(pick(256));
    r.size  = 3'(pick(8));
    r.burst = 2'(pick(3));
    r.lock  = 1'(pick(2));
    r.cache = 4'(pick(15) + 1);
    r.prot  = 3'(pick(8));
    r.qos   = 4'(pick(16));
    r.user  = {ssv, ssid, sid};
    return r;
  endfunction

  function automatic stream_key_t key_of(bit [15:0] sid, bit ssv, bit [19:0] ssid, bit [35:0] page);
    stream_key_t k;
    k.sid  = sid;
    k.ssv  = ssv;
    k.ssid = ssv ? ssid : 20'h0;
    k.page = page;
    return k;
  endfunction

  function automatic void send(bit write, axi_request_t r);
    if (write)
      u_aw_master.push(r);
    else
      u_ar_master.push(r);
  endfunction

  function automatic void send_to(bit write, bit [7:0] id, bit [15:0] sid, bit ssv, bit [19:0] ssid, bit [35:0] page);
    send(write, make_request(id, sid, ssv, ssid, page));
  endfunction

  function automatic int backlog(bit write);
    return write ? u_aw_master.backlog() : u_ar_master.backlog();
  endfunction

  function automatic int translations(bit [15:0] sid, bit ssv, bit [19:0] ssid, bit [35:0] page);
    return u_tcu.translations_of(key_of(sid, ssv, ssid, page));
  endfunction

  function automatic bit idle_ports();
    return u_ar_master.backlog() == 0 && u_aw_master.backlog() == 0 && u_scoreboard.outstanding_all() == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    longint start = cycle;
    while (!idle_ports()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d AR and %0d AW requests never left, %0d and %0d not accepted", what,
                       u_scoreboard.outstanding(0), u_scoreboard.outstanding(1), u_ar_master.backlog(),
                       u_aw_master.backlog()));
        return;
      end
    end
    @(negedge clk_core);
  endtask

  task automatic wait_translate_count(longint count, int limit, string what);
    longint start = cycle;
    while (u_tcu.translate_count < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d TRANSLATE messages, expected %0d", what, u_tcu.translate_count, count));
        return;
      end
    end
  endtask

  task automatic expect_translations(bit [15:0] sid, bit ssv, bit [19:0] ssid, bit [35:0] page, int expected,
                                     string what);
    int seen = translations(sid, ssv, ssid, page);
    if (seen != expected)
      fail($sformatf("%s: %0d TRANSLATE messages for stream 0x%04h page 0x%09h, expected %0d", what, seen, sid,
                     page, expected));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    u_ahb.access(write, address, data, size, rdata, error);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    reg_access(1, address, data, 3'b010, rdata, error);
    if (error)
      fail($sformatf("write to 0x%03h got ERROR", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    reg_access(0, address, 32'h0, 3'b010, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
  endtask

  task automatic reg_expect_error(bit write, bit [11:0] address, bit [2:0] size, string what);
    bit [31:0] rdata;
    bit        error;
    reg_access(write, address, 32'hFFFF_FFFF, size, rdata, error);
    if (!error)
      fail($sformatf("%s: access to 0x%03h size %0d completed without ERROR", what, address, size));
  endtask

  task automatic set_control(bit trans_en, bit utlb_en, bit irq_en);
    reg_write(REG_CTRL, {29'h0, irq_en, utlb_en, trans_en});
    trans_enable = trans_en;
  endtask

  task automatic poll_register(bit [11:0] address, int bit_index, bit level, int limit_accesses, string what,
                               output bit [31:0] data);
    for (int i = 0; i < limit_accesses; i++) begin
      reg_read(address, data);
      if (data[bit_index] == level)
        return;
    end
    fail($sformatf("%s: bit %0d of 0x%03h never became %0d", what, bit_index, address, level));
  endtask

  // A global invalidate retires earlier results once GINV_BUSY is seen low
  task automatic global_invalidate(string what);
    bit [31:0] status;
    int        id;
    id = invalidation_sent('{kind: INV_ALL, default: '0});
    reg_write(REG_GINV, 32'h1);
    poll_register(REG_STATUS, 0, 1'b0, 400, what, status);
    invalidation_done(id, stamp());
  endtask

  task automatic run_mbist(string what);
    bit [31:0] status;
    reg_write(REG_BIST_CTRL, 32'h1);
    poll_register(REG_BIST_STATUS, 0, 1'b0, 4000, what, status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[24:16] !== 9'h0)
      fail($sformatf("%s: BIST_STATUS 0x%08h after the test", what, status));
  endtask

  // ==========================================================================
  // SRAM probes
  // ==========================================================================

  localparam int MACROS           = 9;
  localparam int BIST_STEPS_LARGE = 2560;
  localparam int BIST_STEPS_SMALL = 640;

  longint enables_marked[MACROS];

  function automatic void mark_enables();
    for (int m = 0; m < MACROS; m++)
      enables_marked[m] = rayne_sram_probe_pkg::enable_count(m);
  endfunction

  function automatic longint enables_since_mark(int macro);
    return rayne_sram_probe_pkg::enable_count(macro) - enables_marked[macro];
  endfunction

  function automatic string enables_text();
    string text = "";
    for (int m = 0; m < MACROS; m++)
      text = {text, $sformatf(" %0d", enables_since_mark(m))};
    return text;
  endfunction

  function automatic void expect_no_enables(string what);
    for (int m = 0; m < MACROS; m++)
      if (enables_since_mark(m) != 0) begin
        fail($sformatf("%s: macro enables%s, expected none", what, enables_text()));
        return;
      end
  endfunction

  function automatic void expect_enables(longint expected[MACROS], string what);
    for (int m = 0; m < MACROS; m++)
      if (enables_since_mark(m) != expected[m]) begin
        fail($sformatf("%s: macro %0d enabled %0d times, expected %0d (all:%s)", what, m, enables_since_mark(m),
                       expected[m], enables_text()));
        return;
      end
  endfunction

  // Inverts bits of one stored codeword until the word is written again
  function automatic void upset(int macro, int address, int codeword, bit [63:0] mask);
    rayne_sram_probe_pkg::flip(macro, address, codeword, mask);
  endfunction

  function automatic bit [63:0] bit_mask(int first, int second = -1);
    bit [63:0] mask = 64'h1 << first;
    if (second >= 0)
      mask |= 64'h1 << second;
    return mask;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_checks_on   = 0;
  bit fabric_checks_on = 0;

  // Control outputs must never be unknown once each domain is out of reset
  always @(posedge clk_core)
    if (core_checks_on && rst_core_n === 1'b1)
      if ($isunknown({s_axi_arready, s_axi_awready, m_axi_arvalid, m_axi_awvalid, tcu_req_valid, tcu_rsp_credit,
                      tcu_link_up}))
        fail("core control output unknown");

  always @(posedge clk_fabric)
    if (fabric_checks_on && rst_fabric_n === 1'b1)
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        fail("AHB output unknown");

  task automatic check_forced_low(string what);
    if ({s_axi_arready, s_axi_awready, m_axi_arvalid, m_axi_awvalid, tcu_req_valid, tcu_rsp_credit,
         tcu_link_up} !== 7'h0)
      fail($sformatf("%s: outputs not forced low at once by rst_core_n", what));
  endtask

  // Reset asserted between edges, so the outputs must fall without an edge
  task automatic assert_core_reset(string what);
    @(posedge clk_core);
    #(period_ns * 0.3);
    core_checks_on = 0;
    rst_core_n     = 1'b0;
    trans_enable   = 0;
    caches_cleared(stamp());
    #(period_ns * 0.1);
    check_forced_low(what);
  endtask

  // Release between edges, then ready must be low at the first two edges and
  // high by the fourth
  task automatic release_core_reset(string what, bit check_ready);
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge clk_core);
      if (check_ready && edge_number <= 2 && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0))
        fail($sformatf("%s: s_axi ready high at edge %0d after the release", what, edge_number));
      if (check_ready && edge_number == 4 && (s_axi_arready !== 1'b1 || s_axi_awready !== 1'b1))
        fail($sformatf("%s: s_axi ready not high by the fourth edge after the release", what));
    end
    core_checks_on = 1;
  endtask

  task automatic core_reset(int cycles, string what);
    assert_core_reset(what);
    repeat (cycles) @(posedge clk_core);
    release_core_reset(what, 1);
  endtask

  task automatic wait_link_up(int limit, string what);
    longint start = cycle;
    while (!(tcu_link_up === 1'b1 && tcu_peer_up === 1'b1 && u_tcu.link_seen)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: link never came up", what));
        return;
      end
    end
    wait_cycles(12);
  endtask

  // Power-up: both resets, the TCU raises its level peer_delay cycles later
  task automatic start_block(int peer_delay, bit configure);
    seed_components();
    #(0.1);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(0.3);
    check_forced_low("power-up");
    repeat (8) @(posedge clk_fabric);
    #(0.3);
    rst_fabric_n = 1'b1;
    repeat (2) @(posedge clk_core);
    release_core_reset("power-up", 1);
    repeat (4) @(posedge clk_fabric);
    fabric_checks_on = 1;
    u_tcu.start(peer_delay);
    wait_link_up(400, "power-up");
    if (configure)
      set_control(1, 1, 0);
  endtask

  task automatic seed_components();
    u_ar_master.seed(seed);
    u_aw_master.seed(seed + 1);
    u_ar_slave.seed(seed + 2);
    u_aw_slave.seed(seed + 3);
    u_tcu.seed(seed + 4);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Pages of the load streams: one set each, spread over the main TLB
  function automatic bit [35:0] load_page(int i);
    return page_of(28'h0001000 + 28'(i / 4), 8'(i * 37));
  endfunction

  function automatic axi_request_t load_request(int i, bit [7:0] id);
    return make_request(id, SID_LOAD + 16'(i % 4), 0, 20'h0, load_page(i));
  endfunction

  task automatic warm_load_pages(int count);
    for (int i = 0; i < count; i++) begin
      send(i % 2, load_request(i, 8'(i % 8)));
      if (i % 8 == 7)
        wait_quiet(4000, "warm-up");
    end
    wait_quiet(4000, "warm-up");
  endtask

  bit sweeper_on      = 0;
  int sweeper_spacing = 1;
  int sweeps_done     = 0;
  int vmid_sweeps     = 0;
  int ste_sweeps      = 0;

  // Sweeps that match no cached entry keep the sweep engine busy. At full
  // load a sweep takes two cycles a set, since lookups take every other slot.
  // With a spacing of n each sweep starts n times that length after the one
  // before, so the sweep steps are 1/n of full load's whatever the traffic.
  task automatic sweeper();
    scope_t s;
    longint start;
    int     n = 0;
    while (sweeper_on) begin
      s = '{kind: (n % 2) ? INV_VMID : INV_STE, vmid: VMID_UNUSED, sid: SID_UNUSED, default: '0};
      start = cycle;
      u_tcu.invalidate(s);
      u_tcu.wait_invalidation(4000);
      sweeps_done++;
      if (s.kind == INV_VMID)
        vmid_sweeps++;
      else
        ste_sweeps++;
      n++;
      if (sweeper_spacing > 1 && cycle - start < sweeper_spacing * 2 * swept_sets(s))
        wait_cycles(sweeper_spacing * 2 * swept_sets(s) - int'(cycle - start));
    end
  endtask

  bit     traffic_on      = 0;
  int     traffic_divider = 1;
  int     traffic_pages   = 64;
  longint traffic_issued  = 0;

  // Lookups over the load pages, one request every divider cycles on
  // alternate channels, or as fast as both channels take them
  task automatic load_traffic();
    longint start = cycle;
    int     i = 0;
    traffic_issued = 0;
    while (traffic_on) begin
      @(negedge clk_core);
      if (!traffic_on || rst_core_n !== 1'b1)
        continue;
      if (traffic_divider == 1) begin
        if (backlog(0) < 3) begin
          send(0, load_request(i % traffic_pages, 8'(pick(16))));
          i++;
          traffic_issued++;
        end
        if (backlog(1) < 3) begin
          send(1, load_request((i + traffic_pages / 2) % traffic_pages, 8'(pick(16))));
          i++;
          traffic_issued++;
        end
      end else if ((cycle - start) % traffic_divider == 0) begin
        send(traffic_issued % 2, load_request(i % traffic_pages, 8'(pick(16))));
        i += 5;
        traffic_issued++;
      end
    end
  endtask

  task automatic start_traffic(int divider, int pages);
    traffic_on      = 1;
    traffic_divider = divider;
    traffic_pages   = pages;
    fork
      load_traffic();
    join_none
  endtask

  task automatic stop_traffic(string what);
    traffic_on = 0;
    @(negedge clk_core);
    wait_quiet(4000, what);
  endtask

  // Lookups that miss the micro-TLB and hit the main TLB while sweeps run
  task automatic workload(int cycles, int divider, int spacing);
    longint start;
    longint accepted;
    longint walks;
    mark_enables();
    accepted        = u_scoreboard.accepted_count[0] + u_scoreboard.accepted_count[1];
    walks           = u_tcu.translate_count;
    sweeper_on      = 1;
    sweeper_spacing = spacing;
    sweeps_done     = 0;
    vmid_sweeps     = 0;
    ste_sweeps      = 0;
    fork
      sweeper();
    join_none
    start_traffic(divider, 64);
    start = cycle;
    wait_cycles(cycles);
    sweeper_on = 0;
    stop_traffic("workload");
    u_tcu.wait_invalidation(4000);
    note($sformatf("workload: %0d lookups and %0d sweeps in %0d cycles", traffic_issued, sweeps_done, cycles));
    if (u_tcu.translate_count != walks)
      fail($sformatf("workload: %0d TRANSLATE messages for warm pages", u_tcu.translate_count - walks));
    check_workload_enables(u_scoreboard.accepted_count[0] + u_scoreboard.accepted_count[1] - accepted);
  endtask

  // The macro enables are counted in the models, apart from the RTL's own
  // enable terms. A sweep reads the macros of its scope once a set, and every
  // lookup that misses the micro-TLB reads all nine. Each workload lookup
  // misses it, because the 64 pages cycle through its 16 entries, except
  // that the entries held at the warm-up note may hit once. A sweep end can
  // send every held result back to be looked up again.
  function automatic void check_workload_enables(longint lookups);
    longint swept[MACROS];
    longint reads;
    for (int m = 0; m < MACROS; m++)
      swept[m] = (m < 6) ? 256 * vmid_sweeps : 64 * ste_sweeps;
    reads = enables_since_mark(0) - swept[0];
    note($sformatf("macro enables after the warm-up:%s for %0d lookups, %0d VMID and %0d STE sweeps",
                   enables_text(), lookups, vmid_sweeps, ste_sweeps));
    for (int m = 1; m < MACROS; m++)
      if (enables_since_mark(m) - swept[m] != reads)
        fail($sformatf("workload: macro %0d read %0d times beside its sweep steps, macro 0 %0d times", m,
                       enables_since_mark(m) - swept[m], reads));
    if (reads < lookups - UTLB_ENTRIES || reads > lookups + 2 * QUEUE_DEPTH * sweeps_done)
      fail($sformatf("workload: %0d lookup reads for %0d lookups and %0d sweeps", reads, lookups, sweeps_done));
  endfunction

  // Random traffic over a pool of pages, misses included
  task automatic random_traffic(int count, int new_page_percent);
    bit [15:0] sid;
    bit [35:0] page;
    bit        write;
    for (int n = 0; n < count; n++) begin
      write = pick(2);
      case (pick(4))
        0:       sid = SID_MAIN;
        1:       sid = SID_SHARE;
        2:       sid = SID_STAGE2;
        default: sid = SID_LOAD + 16'(pick(4));
      endcase
      if (pick(100) < new_page_percent)
        page = page_of(28'h0002000 + 28'(pick(4096)), 8'(pick(256)));
      else
        page = load_page(pick(48));
      while (backlog(write) >= 4)
        @(negedge clk_core);
      send(write, make_request(8'(pick(8)), sid, 0, 20'h0, page));
      if (pick(4) == 0)
        @(negedge clk_core);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "rayne_tbu_runs.svh"

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    random_state = 32'hDEAD_BEEF ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    model_reset_tables();
    load_streams();
    #(0.01);
    u_scoreboard.period_ns = period_ns;
    u_tcu.period_ns        = period_ns;
    $display("rayne_tbu_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    if (!rayne_sram_probe_pkg::all_registered())
      fail("the SRAM probes did not find each of the nine macro models once");

    if ($test$plusargs("verbose"))
      u_scoreboard.verbose = 1;

    case (test_name)
      "full_load":        run_full_load();
      "idle":             run_idle();
      "load25":           run_load25();
      "hit_rate":         run_hit_rate();
      "main_hit_latency": run_main_hit_latency();
      "sweep":            run_sweep();
      "ordering":         run_ordering();
      "misses":           run_misses();
      "ecc":              run_ecc();
      "ecc_inject":       run_ecc_inject();
      "resets":           run_resets();
      "ahb_mbist":        run_ahb_mbist();
      "link":             run_link();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_quiet(20000, "end of run");
    if (!u_tcu.invalidation_idle())
      u_tcu.wait_invalidation(4000);
    wait_cycles(20);
    $display("rayne_tbu_tb: %0d AR and %0d AW requests checked, %0d faulted, %0d TRANSLATE, %0d responses, %0d cycles",
             u_scoreboard.accepted_count[0], u_scoreboard.accepted_count[1], u_scoreboard.fault_count,
             u_tcu.translate_count, u_tcu.messages_sent, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #(1.0);
    #(watchdog_cycles * period_ns);
    bench_error($sformatf("%s: watchdog after %0d cycles", test_name, cycle));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

endmodule
