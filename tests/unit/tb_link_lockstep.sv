// ============================================================================
// tb_link_lockstep.sv  Retimed credit link against release 1.3's link
// ============================================================================

`timescale 1ns/1ps

module tb_link_lockstep;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_n_async = 1'b0;
  logic         tcu_req_credit = 1'b0;
  logic         tcu_rsp_valid = 1'b0;
  logic [127:0] tcu_rsp_data = '0;
  logic         tcu_peer_up = 1'b0;
  logic         translate_valid = 1'b0;
  logic [95:0]  translate_data = '0;
  logic         inv_done_valid = 1'b0;
  logic         response_pop = 1'b0;
  logic         hold_link_down = 1'b0;

  // Outputs of both links, in the same order
  localparam int OUT_W = 1 + 96 + 1 + 1 + 1 + 1 + 1 + 128 + 1 + 1 + 1;

  logic [OUT_W-1:0] release_out;
  logic [OUT_W-1:0] retimed_out;

  always #5 clk = ~clk;

  // ==========================================================================
  // Links
  // ==========================================================================

  `define LINK_INSTANCE(MODULE, NAME, OUT) \
    logic         NAME``_req_valid, NAME``_rsp_credit, NAME``_link_up, NAME``_translate_ready; \
    logic         NAME``_inv_done_ready, NAME``_response_valid, NAME``_link_ready, NAME``_peer_lost; \
    logic         NAME``_response_pending, NAME``_credit_wake; \
    logic [95:0]  NAME``_req_data; \
    logic [127:0] NAME``_response_data; \
    MODULE u_``NAME ( \
      .clk (clk), .rst (rst), .rst_n_async (rst_n_async), .scan_en (1'b0), \
      .tcu_req_valid (NAME``_req_valid), .tcu_req_data (NAME``_req_data), .tcu_req_credit (tcu_req_credit), \
      .tcu_rsp_valid (tcu_rsp_valid), .tcu_rsp_data (tcu_rsp_data), .tcu_rsp_credit (NAME``_rsp_credit), \
      .tcu_link_up (NAME``_link_up), .tcu_peer_up (tcu_peer_up), \
      .translate_valid (translate_valid), .translate_data (translate_data), \
      .translate_ready (NAME``_translate_ready), .inv_done_valid (inv_done_valid), \
      .inv_done_ready (NAME``_inv_done_ready), .response_valid (NAME``_response_valid), \
      .response_data (NAME``_response_data), .response_pop (response_pop), .link_ready (NAME``_link_ready), \
      .peer_lost (NAME``_peer_lost), .hold_link_down (hold_link_down), \
      .response_pending (NAME``_response_pending), .credit_wake (NAME``_credit_wake)); \
    assign OUT = {NAME``_req_valid, NAME``_req_data, NAME``_rsp_credit, NAME``_link_up, NAME``_translate_ready, \
                  NAME``_inv_done_ready, NAME``_response_valid, NAME``_response_data, NAME``_link_ready, \
                  NAME``_peer_lost, NAME``_response_pending};

  `LINK_INSTANCE(rayne_link_release13, old, release_out)
  `LINK_INSTANCE(rayne_link, new, retimed_out)

  // ==========================================================================
  // TCU side
  // ==========================================================================
  // The TCU keeps the link rules: credits and responses only while both
  // levels are high, at most the credits it granted, and the peer level
  // dropped and raised again after a fall of the block's level.
  int unsigned seed;
  int          cycles;
  int          granted;
  int          response_credits;
  int          mismatches;
  int          sent;
  int          peer_changes;
  int          busy_cycles;
  int          grant_limit;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    granted          = 0;
    response_credits = 0;
    mismatches       = 0;
    sent             = 0;
    peer_changes     = 0;
    busy_cycles      = 0;
    grant_limit      = 2;

    repeat (4) @(negedge clk);
    rst         = 1'b0;
    rst_n_async = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare before driving the next inputs
      if (release_out !== retimed_out) begin
        mismatches++;
        if (mismatches <= 5)
          $display("MISMATCH cycle %0d: release %h retimed %h", cycle, release_out, retimed_out);
      end

      // Bookkeeping of what the block sent on the last edge
      if (old_req_valid) begin
        granted--;
        sent++;
      end
      if (old_rsp_credit)
        response_credits++;

      // Grant limit changes now and then, down to the minimum of two
      if (chance(1))
        grant_limit = 2 + $urandom % 40;

      // Core reset, rarely, held four cycles
      if (cycle % 9973 == 9000) begin
        rst         = 1'b1;
        rst_n_async = 1'b0;
      end else if (cycle % 9973 == 9004) begin
        rst         = 1'b0;
        rst_n_async = 1'b1;
      end

      // Peer level: falls now and then, rises after the block's level
      if (tcu_peer_up && (!old_link_up || (cycle % 3001 == 3000))) begin
        tcu_peer_up = 1'b0;
        granted          = 0;
        response_credits = 0;
        peer_changes++;
      end else if (!tcu_peer_up && old_link_up && chance(30)) begin
        tcu_peer_up = 1'b1;
        peer_changes++;
      end

      // Request credits, pulses up to the grant limit. The last fifth of the
      // run also sends them against the levels and through resets, which the
      // rules forbid, since both links must drop such pulses alike.
      if (cycle < cycles * 4 / 5)
        tcu_req_credit = tcu_peer_up && old_link_up && granted < grant_limit && chance(40);
      else
        tcu_req_credit = granted < grant_limit && chance(40);
      if (tcu_req_credit)
        granted++;

      // Responses within the response credits
      tcu_rsp_valid = tcu_peer_up && old_link_up && response_credits > 0 && chance(30);
      if (tcu_rsp_valid)
        response_credits--;
      tcu_rsp_data = {$urandom, $urandom, $urandom, $urandom};

      // Core side
      translate_valid = chance(60);
      translate_data  = {$urandom, $urandom, $urandom};
      inv_done_valid  = chance(5);
      response_pop    = chance(50);
      hold_link_down  = chance(3);
      if (old_translate_ready && translate_valid)
        busy_cycles++;
    end

    $display("tb_link_lockstep: %0d cycles, %0d requests sent, %0d peer level changes, %0d mismatches",
             cycles, sent, peer_changes, mismatches);
    if (mismatches != 0 || sent < cycles / 20)
      $display("0 passed, 1 failed");
    else
      $display("1 passed, 0 failed");
    $finish;
  end

endmodule
