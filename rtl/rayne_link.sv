// ============================================================================
// rayne_link.sv  TCU credit link, response buffer and levels
// ============================================================================

module rayne_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,
  input  logic         scan_en,

  // TCU ports
  output logic         tcu_req_valid,
  output logic [95:0]  tcu_req_data,
  input  logic         tcu_req_credit,
  input  logic         tcu_rsp_valid,
  input  logic [127:0] tcu_rsp_data,
  output logic         tcu_rsp_credit,
  output logic         tcu_link_up,
  input  logic         tcu_peer_up,

  // Requests from the core
  input  logic         translate_valid,
  input  logic [95:0]  translate_data,
  output logic         translate_ready,
  input  logic         inv_done_valid,
  output logic         inv_done_ready,

  // Responses to the core
  output logic         response_valid,
  output logic [127:0] response_data,
  input  logic         response_pop,

  // Status and wake flags
  output logic         link_ready,
  output logic         peer_lost,
  input  logic         hold_link_down,
  output logic         response_pending,
  output logic         credit_wake
);

  localparam int          CREDIT_WIDTH     = 6;
  localparam int          ENTRIES          = 4;
  localparam logic [95:0] INV_DONE_MESSAGE = 96'd2;

  logic                    peer_q;
  logic                    link_up_q;
  logic                    peer_lost_q;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                    credit_q;
  logic [2:0]              owed_q;
  logic                    rsp_credit_q;
  logic                    req_valid_q;
  logic [95:0]             req_data_q;
  logic [1:0]              write_ptr_q;
  logic [1:0]              read_ptr_q;
  logic [2:0]              count_q;

  // ==========================================================================
  // Levels
  // ==========================================================================

  logic peer_fall;
  logic both_up;
  logic link_rise;

  // The sample of tcu_peer_up runs on the free clock so that every change
  // of the level opens the control gate.
  always_ff @(posedge clk) begin
    peer_q <= tcu_peer_up;
  end

  assign peer_fall = peer_q & ~tcu_peer_up;
  assign both_up   = link_up_q & tcu_peer_up;

  // The level rises only while the peer level is low. A peer that kept its
  // level through a core reset lowers it on the fall of ours, and a rise
  // seen before that would be counted twice by the TCU.
  assign link_rise = ~link_up_q & ~tcu_peer_up & (count_q == 3'd0) & ~hold_link_down;

  assign link_ready = link_up_q & peer_q;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic                    credit_in;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    send_inv_done;
  logic                    send_translate;
  logic                    send;

  assign credit_in = tcu_req_credit & link_up_q;

  // The credit pulse is registered at the port, on the free clock, and the
  // count is the counter plus that register. The block therefore sends in
  // the same cycles as with the pulse added straight into the counter, and
  // the input reaches one flop through one gate. A pulse that the counter
  // would have dropped (peer level low, or reset) is not registered.
  always_ff @(posedge clk) begin
    credit_q <= credit_in & tcu_peer_up & ~rst;
  end

  // The count saturates at its largest value, so a grant of any size is
  // legal. A pulse that finds the count full only leaves a permission that
  // the TCU gave unused.
  assign credits        = (&credits_q) ? credits_q : credits_q + CREDIT_WIDTH'(credit_q);
  assign inv_done_ready = link_ready & (credits != '0);
  assign send_inv_done  = inv_done_valid & inv_done_ready;

  // One credit stays in reserve for INV_DONE
  assign translate_ready = link_ready & (credits > CREDIT_WIDTH'(1)) & ~inv_done_valid;
  assign send_translate  = translate_valid & translate_ready;
  assign send            = send_inv_done | send_translate;

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  logic push;
  logic pop;
  logic [2:0] count_next;
  logic [127:0] entry_data [ENTRIES];

  assign push       = tcu_rsp_valid & link_up_q;
  assign pop        = response_pop & (count_q != 3'd0);
  assign count_next = count_q + 3'(push) - 3'(pop);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    rayne_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr_q == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= tcu_rsp_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign response_valid   = (count_q != 3'd0);
  assign response_data    = entry_data[read_ptr_q];
  assign response_pending = (count_q != 3'd0);

  // ==========================================================================
  // Response credit return
  // ==========================================================================

  logic send_credit;

  // While the levels are not both high the owed count tracks the free
  // entries, so it holds one pulse per free entry when they rise.
  assign send_credit = both_up & (owed_q != 3'd0);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic control_enable;
  logic control_clk;

  assign control_enable = rst | credit_q | tcu_rsp_valid | response_pop | send
                        | req_valid_q | (peer_q ^ tcu_peer_up) | ~link_up_q
                        | peer_lost_q | rsp_credit_q | send_credit;

  rayne_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      link_up_q    <= 1'b0;
      peer_lost_q  <= 1'b0;
      credits_q    <= '0;
      owed_q       <= '0;
      rsp_credit_q <= 1'b0;
      req_valid_q  <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
    end else begin
      peer_lost_q  <= peer_fall & link_up_q;
      rsp_credit_q <= send_credit;
      req_valid_q  <= send;
      write_ptr_q  <= write_ptr_q + 2'(push);
      read_ptr_q   <= read_ptr_q + 2'(pop);
      count_q      <= count_next;

      if (peer_fall & link_up_q)
        link_up_q <= 1'b0;
      else if (link_rise)
        link_up_q <= 1'b1;

      if (~tcu_peer_up)
        credits_q <= '0;
      else
        credits_q <= credits - CREDIT_WIDTH'(send);

      if (~both_up)
        owed_q <= 3'(ENTRIES) - count_next;
      else
        owed_q <= owed_q - 3'(send_credit) + 3'(pop);
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic request_clk;

  rayne_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst)
      req_data_q <= '0;
    else if (send_inv_done)
      req_data_q <= INV_DONE_MESSAGE;
    else
      req_data_q <= translate_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The asynchronously asserted reset forces the handshake outputs low
  // before the next edge, so no message or credit crosses a reset.
  assign tcu_req_valid  = req_valid_q & rst_n_async;
  assign tcu_req_data   = req_data_q;
  assign tcu_rsp_credit = rsp_credit_q & rst_n_async;
  assign tcu_link_up    = link_up_q & rst_n_async;

  assign peer_lost   = peer_lost_q;
  assign credit_wake = credit_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_buffer_overflow : assert property (
    @(posedge clk) disable iff (rst) push |-> (count_q != 3'(ENTRIES)) || pop
  ) else $error("response arrived with the buffer full");

  a_credit_saturate : assert property (
    @(posedge clk) disable iff (rst) credits >= credits_q
  ) else $error("request credit count wrapped");

endmodule
