// ============================================================================
// rayne_ahb_slave.sv  AHB-Lite register slave, fabric half of the crossing
// ============================================================================

module rayne_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ start a transfer alike, so only bit 1 is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Crossing, fabric side
  output logic        request,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error
);

  // Bit 0 of the state is HREADYOUT, except while a transfer taken in reset
  // waits to start, and bit 1 is HRESP
  typedef enum logic [2:0] {
    READY       = 3'b001,
    ERROR_FIRST = 3'b010,
    ERROR_LAST  = 3'b011,
    CLEAR       = 3'b000,
    ACCESS      = 3'b100
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   request_q;
  logic   request_next;

  logic       taken_q;
  logic [1:0] kept_q;
  logic       taken_word_size_q;

  logic accept;
  logic word_size;
  logic legal;
  logic pending;
  logic start;
  logic raise;
  logic finish;

  assign accept    = hreadyout & hsel & hready & htrans[1];
  assign word_size = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign legal     = word_size & core_ready;
  assign pending   = taken_q | (|kept_q);
  assign start     = (state_q == READY) & pending;
  assign raise     = (state_q == CLEAR) & ~acknowledge;
  assign finish    = (state_q == ACCESS) & acknowledge;

  // ==========================================================================
  // Address phase taken in reset
  // ==========================================================================

  // The synchronized reset is still high on the first two edges after
  // rst_fabric_n rises, or three if the synchronizer goes metastable, and a
  // master may start a transfer on the first. These flops take that address
  // phase in reset and hold it through up to two more edges of reset, with
  // HREADYOUT low. They take no reset: the masters share rst_fabric_n and
  // are idle while it is low, so the flags clear within the four cycles that
  // a fabric reset lasts at least.
  logic pending_clk;

  rayne_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst | accept | pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    taken_q <= accept;
    kept_q  <= {kept_q[0], taken_q} & {2{rst}};
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  always_comb begin
    state_next   = state_q;
    request_next = request_q;

    case (state_q)
      READY, ERROR_LAST: begin
        if (start)
          state_next = (taken_word_size_q & core_ready) ? CLEAR : ERROR_FIRST;
        else if (accept)
          state_next = legal ? CLEAR : ERROR_FIRST;
        else
          state_next = READY;
      end

      CLEAR: begin
        if (raise) begin
          state_next   = ACCESS;
          request_next = 1'b1;
        end
      end

      ACCESS: begin
        if (finish) begin
          state_next   = reply_error ? ERROR_FIRST : READY;
          request_next = 1'b0;
        end
      end

      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end

      default: begin
        state_next = READY;
      end
    endcase
  end

  logic state_clk;

  rayne_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (rst | (state_q != READY) | accept | pending),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // An ERROR response cut by reset still gets its second cycle.
  always_ff @(posedge state_clk) begin
    if (rst) begin
      request_q <= 1'b0;
      if (state_q == ERROR_FIRST)
        state_q <= ERROR_LAST;
      else
        state_q <= READY;
    end else begin
      state_q   <= state_next;
      request_q <= request_next;
    end
  end

  // ==========================================================================
  // Held address and data
  // ==========================================================================

  // The core half reads these while its request is up, and it leaves reset
  // only at its own next edge. They take no reset. In reset only an address
  // phase opens their gate, and the masters present none until rst_fabric_n
  // rises, long after the core half has dropped its request, so a fabric
  // reset cannot change them under a register write.
  logic address_clk;
  logic data_clk;

  rayne_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write      <= hwrite;
    access_word       <= haddr[11:2];
    taken_word_size_q <= word_size;
  end

  rayne_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (raise & access_write & ~rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_wdata <= hwdata;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic read_clk;

  rayne_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst)
      hrdata <= '0;
    else
      hrdata <= reply_rdata;
  end

  assign hreadyout = state_q[0] & ~start;
  assign hresp     = state_q[1];
  assign request   = request_q;

endmodule
