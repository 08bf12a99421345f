// ============================================================================
// rayne_ahb_bridge.sv  AHB-Lite slave and register crossing
// ============================================================================

module rayne_ahb_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Register access in the core domain
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_word,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_level
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic fabric_rst_n;
  logic core_ready;
  logic crossing_rst_n;

  rayne_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  rayne_reset_sync u_core_state_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_ready)
  );

  rayne_reset_sync u_crossing_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (crossing_rst_n)
  );

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  logic request_fabric;
  logic request_core;
  logic acknowledge_core;
  logic acknowledge_fabric;

  rayne_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request_fabric),
    .sync_out (request_core)
  );

  rayne_sync u_acknowledge_sync (
    .clk      (clk_fabric),
    .async_in (acknowledge_core),
    .sync_out (acknowledge_fabric)
  );

  rayne_sync u_irq_sync (
    .clk      (clk_fabric),
    .async_in (irq_level),
    .sync_out (ahb_irq)
  );

  // ==========================================================================
  // Halves
  // ==========================================================================

  logic [31:0] reply_rdata;
  logic        reply_error;

  rayne_ahb_slave u_slave (
    .clk          (clk_fabric),
    .rst          (~fabric_rst_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp),
    .request      (request_fabric),
    .access_write (reg_write),
    .access_word  (reg_word),
    .access_wdata (reg_wdata),
    .acknowledge  (acknowledge_fabric),
    .reply_rdata  (reply_rdata),
    .reply_error  (reply_error)
  );

  rayne_reg_crossing u_crossing (
    .clk         (clk_core),
    .rst         (~crossing_rst_n),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .request     (request_core),
    .acknowledge (acknowledge_core),
    .reply_rdata (reply_rdata),
    .reply_error (reply_error),
    .reg_request (reg_request),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

endmodule
