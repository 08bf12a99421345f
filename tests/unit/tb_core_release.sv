// ============================================================================
// tb_core_release.sv  Core release with skewed reset synchronizers
// ============================================================================

`timescale 1ns/1ps

module tb_core_release;

  localparam int TIMEOUT = 200;

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;

  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [47:0]  s_axi_araddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [47:0]  s_axi_awaddr;
  logic         m_axi_arvalid;
  logic [47:0]  m_axi_araddr;
  logic         m_axi_awvalid;
  logic [47:0]  m_axi_awaddr;
  logic         tcu_req_valid;
  logic         tcu_rsp_credit;
  logic         tcu_link_up;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;
  logic [95:0]  tcu_req_data;

  int checks;
  int failures;

  initial begin
    clk_core = 1'b0;
    forever #0.588 clk_core = ~clk_core;
  end

  initial clk_fabric = 1'b0;
  always #1.25 clk_fabric = ~clk_fabric;

  // Every request passes with PA = VA while CTRL.TRANS_EN keeps its reset
  // value, so no TCU and no register access are needed
  rayne_tbu dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_arid     (8'h05),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (8'h00),
    .s_axi_arsize   (3'b011),
    .s_axi_arburst  (2'b01),
    .s_axi_arlock   (1'b0),
    .s_axi_arcache  (4'b0011),
    .s_axi_arprot   (3'b000),
    .s_axi_arqos    (4'h0),
    .s_axi_aruser   ('0),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (8'h05),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (8'h00),
    .s_axi_awsize   (3'b011),
    .s_axi_awburst  (2'b01),
    .s_axi_awlock   (1'b0),
    .s_axi_awcache  (4'b0011),
    .s_axi_awprot   (3'b000),
    .s_axi_awqos    (4'h0),
    .s_axi_awuser   ('0),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_arid     (),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arlock   (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_aruser   (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awid     (),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awlock   (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awqos    (),
    .m_axi_awuser   (),
    .tcu_req_valid  (tcu_req_valid),
    .tcu_req_data   (tcu_req_data),
    .tcu_req_credit (1'b0),
    .tcu_rsp_valid  (1'b0),
    .tcu_rsp_data   ('0),
    .tcu_rsp_credit (tcu_rsp_credit),
    .tcu_link_up    (tcu_link_up),
    .tcu_peer_up    (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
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
  // Watches
  // ==========================================================================

  // Sampled in the middle of the cycle, so each count belongs to the next
  // rising edge, at which the handshake and the core's reset take effect
  int handshakes[2];
  int in_reset[2];
  int left[2];

  always @(negedge clk_core) begin
    if (s_axi_arvalid && s_axi_arready) begin
      handshakes[0]++;
      if (dut.rst)
        in_reset[0]++;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      handshakes[1]++;
      if (dut.rst)
        in_reset[1]++;
    end
    if (m_axi_arvalid)
      left[0]++;
    if (m_axi_awvalid)
      left[1]++;
  end

  // ==========================================================================
  // One release
  // ==========================================================================

  // The master offers one request from the first cycle after rst_core_n
  // rises and holds it until its handshake. One synchronizer's first stage
  // is forced low over the release edge, as a stage that resolves late
  // would hold it, so that it releases an edge after the other.
  task automatic release_with_skew(bit write, bit core_late, bit port_late);
    string what = $sformatf("%s request at a core release with the %s synchronizer late", write ? "AW" : "AR",
                            core_late ? "core" : port_late ? "port" : "no");
    int    start_handshakes = handshakes[write];
    int    start_left       = left[write];
    int    start_in_reset   = in_reset[write];
    int    cycles;

    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    if (core_late)
      force dut.u_core_reset.stage1_q = 1'b0;
    if (port_late)
      force dut.u_port_reset.stage1_q = 1'b0;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = 48'h0000_1234_5000 + 48'(core_late) * 48'h1000 + 48'(port_late) * 48'h2000;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = 48'h0000_4321_7000 + 48'(core_late) * 48'h1000 + 48'(port_late) * 48'h2000;
    end
    @(posedge clk_core);
    #0.2;
    release dut.u_core_reset.stage1_q;
    release dut.u_port_reset.stage1_q;

    cycles = 0;
    while (handshakes[write] == start_handshakes && cycles < TIMEOUT) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    repeat (20) @(posedge clk_core);

    expect_true(handshakes[write] == start_handshakes + 1, $sformatf("%s: %0d handshakes", what,
                                                                      handshakes[write] - start_handshakes));
    expect_true(in_reset[write] == start_in_reset, $sformatf("%s: s_axi handshake while the core is in reset", what));
    expect_true(left[write] == start_left + 1, $sformatf("%s: %0d requests left on m_axi, expected 1", what,
                                                          left[write] - start_left));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    checks        = 0;
    failures      = 0;
    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_awaddr  = '0;
    repeat (4) @(posedge clk_fabric);
    rst_fabric_n = 1'b1;

    for (int write = 0; write < 2; write++) begin
      release_with_skew(write, 0, 0);
      release_with_skew(write, 1, 0);
      release_with_skew(write, 0, 1);
    end

    $display("tb_core_release: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog expired");
    $finish;
  end

endmodule
