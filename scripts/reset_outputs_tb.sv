// ============================================================================
// reset_outputs_tb.sv  Known control outputs after reset, from unknown flops
// ============================================================================

`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam real CORE_PERIOD_NS   = 1.176;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  RESET_CYCLES     = 4;
  localparam int  CHECKED_CYCLES   = 64;

  // Inputs, all held idle
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         s_axi_arvalid = 1'b0;
  logic [47:0]  s_axi_araddr = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic [3:0]   s_axi_arcache = '0;
  logic [7:0]   s_axi_arid = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic         s_axi_arlock = 1'b0;
  logic [2:0]   s_axi_arprot = '0;
  logic [3:0]   s_axi_arqos = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [36:0]  s_axi_aruser = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [47:0]  s_axi_awaddr = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic [3:0]   s_axi_awcache = '0;
  logic [7:0]   s_axi_awid = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic         s_axi_awlock = 1'b0;
  logic [2:0]   s_axi_awprot = '0;
  logic [3:0]   s_axi_awqos = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [36:0]  s_axi_awuser = '0;
  logic         m_axi_arready = 1'b0;
  logic         m_axi_awready = 1'b0;
  logic         tcu_peer_up = 1'b0;
  logic         tcu_req_credit = 1'b0;
  logic         tcu_rsp_valid = 1'b0;
  logic [127:0] tcu_rsp_data = '0;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hwrite = 1'b0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = '0;
  logic [11:0]  ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;

  // Outputs
  wire          s_axi_arready;
  wire          s_axi_awready;
  wire          m_axi_arvalid;
  wire  [47:0]  m_axi_araddr;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arcache;
  wire  [7:0]   m_axi_arid;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_arlock;
  wire  [2:0]   m_axi_arprot;
  wire  [3:0]   m_axi_arqos;
  wire  [2:0]   m_axi_arsize;
  wire  [7:0]   m_axi_aruser;
  wire          m_axi_awvalid;
  wire  [47:0]  m_axi_awaddr;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [7:0]   m_axi_awid;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_awlock;
  wire  [2:0]   m_axi_awprot;
  wire  [3:0]   m_axi_awqos;
  wire  [2:0]   m_axi_awsize;
  wire  [7:0]   m_axi_awuser;
  wire          tcu_req_valid;
  wire  [95:0]  tcu_req_data;
  wire          tcu_rsp_credit;
  wire          tcu_link_up;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_irq;
  wire  [15:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;

  rayne_tbu dut (.*);

  // Control outputs by clock domain
  wire [6:0] core_controls   = {s_axi_arready, s_axi_awready, m_axi_arvalid, m_axi_awvalid,
                                tcu_req_valid, tcu_rsp_credit, tcu_link_up};
  wire [2:0] fabric_controls = {ahb_hreadyout, ahb_hresp, ahb_irq};

  localparam string CORE_NAMES [7] = '{"s_axi_arready", "s_axi_awready", "m_axi_arvalid", "m_axi_awvalid",
                                       "tcu_req_valid", "tcu_rsp_credit", "tcu_link_up"};
  localparam string FABRIC_NAMES [3] = '{"ahb_hreadyout", "ahb_hresp", "ahb_irq"};

  int  errors = 0;
  bit  core_checked = 1'b0;
  bit  fabric_checked = 1'b0;

  // Both resets start unknown and fall shortly after time zero, so that the
  // asynchronous reset of every synchronizer sees an edge. Each reset is
  // released after four edges of its clock, and each domain's outputs are
  // checked from that edge on, in the middle of every cycle.
  initial begin
    #0.1;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    core_checked = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    fabric_checked = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  end

  always @(negedge clk_core)
    if (core_checked)
      foreach (CORE_NAMES[index])
        if ($isunknown(core_controls[6 - index])) begin
          if (errors < 20)
            $display("%0.3f ns: %s is %b", $realtime, CORE_NAMES[index], core_controls[6 - index]);
          errors++;
        end

  always @(negedge clk_fabric)
    if (fabric_checked)
      foreach (FABRIC_NAMES[index])
        if ($isunknown(fabric_controls[2 - index])) begin
          if (errors < 20)
            $display("%0.3f ns: %s is %b", $realtime, FABRIC_NAMES[index], fabric_controls[2 - index]);
          errors++;
        end

  initial begin
    $display("reset_outputs_tb: resets held %0d cycles, outputs checked for %0d core cycles",
             RESET_CYCLES, CHECKED_CYCLES);
    wait (core_checked && fabric_checked);
    repeat (CHECKED_CYCLES) @(posedge clk_core);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("%0d unknown control output samples", errors);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
