// ============================================================================
// rayne_ahb_master.sv  AHB-Lite master for single word transfers
// ============================================================================

`timescale 1ns/1ps

module rayne_ahb_master
  import rayne_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam int       WAIT_LIMIT = 400;

  bit      busy      = 0;
  bit      abandoned = 0;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

  function automatic void fail(string what);
    bench_error($sformatf("ahb %s at %0.3f ns", what, $realtime));
  endfunction

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  always @(negedge rst_n) begin
    hsel   <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) IDLE;
  end

  // One transfer: address phase, then the data phase until HREADYOUT. An
  // ERROR response must take two cycles, the first with HREADYOUT low.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                        output bit [31:0] rdata, output bit error);
    int   waited;
    logic first_error;

    while (busy)
      @(posedge clk);
    busy      = 1;
    abandoned = 0;
    rdata     = '0;
    error     = 0;

    // Drive half a cycle ahead of the sampling edge
    @(negedge clk);
    waited = 0;
    while (rst_n !== 1'b1 || hready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("bus never became ready");
        busy = 0;
        return;
      end
    end

    hsel   <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) NONSEQ;
    haddr  <= #(DRIVE_DELAY) address;
    hwrite <= #(DRIVE_DELAY) write;
    hsize  <= #(DRIVE_DELAY) size;
    do
      @(posedge clk);
    while (rst_n === 1'b1 && hready !== 1'b1);
    if (rst_n !== 1'b1) begin
      abandoned = 1;
      busy      = 0;
      return;
    end
    hsel   <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) IDLE;
    hwdata <= #(DRIVE_DELAY) write ? data : 32'h0;

    first_error = 1'b0;
    waited      = 0;
    forever begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        abandoned = 1;
        break;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("unknown response to 0x%03h", address));
        break;
      end
      if (hreadyout === 1'b0) begin
        if (hresp === 1'b1)
          first_error = 1'b1;
        else if (first_error)
          fail("ERROR response withdrawn");
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("transfer to 0x%03h never completed", address));
          break;
        end
        continue;
      end
        error = hresp;
      if (hresp === 1'b1 && !first_error)
        fail($sformatf("one-cycle ERROR response to 0x%03h", address));
      if (hresp === 1'b0 && first_error)
        fail($sformatf("ERROR response to 0x%03h ended with OKAY", address));
      if (!write) begin
        rdata = hrdata;
        if (!hresp && $isunknown(hrdata))
          fail($sformatf("unknown read data from 0x%03h", address));
      end
      break;
    end
    busy = 0;
  endtask

endmodule
