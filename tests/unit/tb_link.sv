// ============================================================================
// tb_link.sv  Credit, level and response buffer rules of the link
// ============================================================================

`timescale 1ns/1ps

module tb_link;

  logic         clk;
  logic         rst;
  logic         rst_n_async;
  logic         tcu_req_valid;
  logic [95:0]  tcu_req_data;
  logic         tcu_req_credit;
  logic         tcu_rsp_valid;
  logic [127:0] tcu_rsp_data;
  logic         tcu_rsp_credit;
  logic         tcu_link_up;
  logic         tcu_peer_up;
  logic         translate_valid;
  logic [95:0]  translate_data;
  logic         translate_ready;
  logic         inv_done_valid;
  logic         inv_done_ready;
  logic         response_valid;
  logic [127:0] response_data;
  logic         response_pop;
  logic         link_ready;
  logic         peer_lost;
  logic         hold_link_down;
  logic         response_pending;
  logic         credit_wake;

  int checks;
  int failures;

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  rayne_link u_link (
    .clk              (clk),
    .rst              (rst),
    .rst_n_async      (rst_n_async),
    .scan_en          (1'b0),
    .tcu_req_valid    (tcu_req_valid),
    .tcu_req_data     (tcu_req_data),
    .tcu_req_credit   (tcu_req_credit),
    .tcu_rsp_valid    (tcu_rsp_valid),
    .tcu_rsp_data     (tcu_rsp_data),
    .tcu_rsp_credit   (tcu_rsp_credit),
    .tcu_link_up      (tcu_link_up),
    .tcu_peer_up      (tcu_peer_up),
    .translate_valid  (translate_valid),
    .translate_data   (translate_data),
    .translate_ready  (translate_ready),
    .inv_done_valid   (inv_done_valid),
    .inv_done_ready   (inv_done_ready),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_pop     (response_pop),
    .link_ready       (link_ready),
    .peer_lost        (peer_lost),
    .hold_link_down   (hold_link_down),
    .response_pending (response_pending),
    .credit_wake      (credit_wake)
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
  // TCU model
  // ==========================================================================

  // Response credits held by the TCU, counted while its level is high
  int tcu_credits;
  int credit_pulses;
  int request_count;
  logic [95:0] requests [$];

  always @(posedge clk) begin
    if (!tcu_peer_up)
      tcu_credits <= 0;
    else
      tcu_credits <= tcu_credits + int'(tcu_rsp_credit) - int'(tcu_rsp_valid);
    if (tcu_rsp_credit)
      credit_pulses <= credit_pulses + 1;
    if (tcu_req_valid)
      requests.push_back(tcu_req_data);
  end

  task automatic give_request_credits(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      tcu_req_credit = 1'b1;
      @(negedge clk);
      tcu_req_credit = 1'b0;
    end
  endtask

  task automatic send_response(logic [127:0] message);
    @(negedge clk);
    expect_true(tcu_credits > 0, "TCU sent a response without a credit");
    tcu_rsp_valid = 1'b1;
    tcu_rsp_data  = message;
    @(negedge clk);
    tcu_rsp_valid = 1'b0;
  endtask

  task automatic pop_expect(logic [127:0] message);
    @(negedge clk);
    expect_true(response_valid && response_data == message,
                $sformatf("head %h, expected %h", response_data, message));
    response_pop = 1'b1;
    @(negedge clk);
    response_pop = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Core model: offer translates until the given number is accepted
  // ==========================================================================

  int accepted;

  always @(posedge clk) begin
    if (translate_valid && translate_ready)
      accepted <= accepted + 1;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    int pulses_before;

    checks          = 0;
    failures        = 0;
    tcu_credits     = 0;
    credit_pulses   = 0;
    accepted        = 0;
    rst             = 1'b1;
    rst_n_async     = 1'b0;
    tcu_req_credit  = 1'b0;
    tcu_rsp_valid   = 1'b0;
    tcu_rsp_data    = '0;
    tcu_peer_up     = 1'b0;
    translate_valid = 1'b0;
    translate_data  = '0;
    inv_done_valid  = 1'b0;
    response_pop    = 1'b0;
    hold_link_down  = 1'b0;

    // Reset and link up
    wait_cycles(4);
    expect_true(!tcu_req_valid && !tcu_rsp_credit && !tcu_link_up, "outputs high in reset");
    rst_n_async = 1'b1;
    wait_cycles(2);
    rst = 1'b0;
    expect_true(!tcu_link_up, "link up while in reset");
    @(negedge clk);
    expect_true(tcu_link_up && !link_ready, "link level after reset");
    wait_cycles(3);
    expect_true(credit_pulses == 0, "response credit sent while the peer is down");

    // A request credit while the peer is down is not kept
    give_request_credits(1);
    tcu_peer_up = 1'b1;
    wait_cycles(8);
    expect_true(credit_pulses == 4 && tcu_credits == 4, $sformatf("%0d response credits after both levels rose", credit_pulses));
    expect_true(link_ready, "link not ready with both levels high");
    translate_valid = 1'b1;
    translate_data  = 96'h111;
    wait_cycles(3);
    expect_true(accepted == 0, "translate accepted without credits");

    // Three credits let two translates through and keep one
    give_request_credits(3);
    wait_cycles(1);
    while (accepted < 2 && translate_valid) begin
      @(negedge clk);
      translate_data = translate_data + 96'h1;
    end
    wait_cycles(4);
    expect_true(accepted == 2, $sformatf("%0d translates with three credits, expected 2", accepted));
    expect_true(!translate_ready && inv_done_ready, "reserved credit not held for INV_DONE");

    // INV_DONE takes the reserved credit and wins over a translate
    inv_done_valid = 1'b1;
    @(negedge clk);
    inv_done_valid = 1'b0;
    wait_cycles(2);
    expect_true(requests.size() == 3, $sformatf("%0d requests sent, expected 3", requests.size()));
    if (requests.size() == 3)
      expect_true(requests[2] == 96'd2, "INV_DONE message");

    // Both offered with two credits: INV_DONE goes first, then nothing
    give_request_credits(2);
    inv_done_valid = 1'b1;
    @(negedge clk);
    inv_done_valid = 1'b0;
    wait_cycles(3);
    expect_true(requests.size() == 4 && requests[3] == 96'd2 && accepted == 2,
                "INV_DONE did not win over a translate");
    give_request_credits(1);
    wait_cycles(3);
    expect_true(accepted == 3 && requests.size() == 5, "translate after credits returned");
    translate_valid = 1'b0;

    // Four responses fill the buffer, each pop returns one credit
    pulses_before = credit_pulses;
    for (int i = 0; i < 4; i++)
      send_response(128'h1000 + 128'(i));
    expect_true(tcu_credits == 0 && response_pending, "buffer not full after four responses");
    for (int i = 0; i < 4; i++)
      pop_expect(128'h1000 + 128'(i));
    wait_cycles(3);
    expect_true(!response_valid && credit_pulses == pulses_before + 4 && tcu_credits == 4,
                "credits not returned one per pop");

    // Pop and push in one cycle
    send_response(128'h2000);
    @(negedge clk);
    tcu_rsp_valid = 1'b1;
    tcu_rsp_data  = 128'h2001;
    response_pop  = 1'b1;
    @(negedge clk);
    tcu_rsp_valid = 1'b0;
    response_pop  = 1'b0;
    pop_expect(128'h2001);
    wait_cycles(3);
    expect_true(tcu_credits == 4, "credit count after pop and push together");

    // Peer restart with responses buffered and an invalidation draining
    send_response(128'h3000);
    send_response(128'h3001);
    hold_link_down = 1'b1;
    @(negedge clk);
    tcu_peer_up = 1'b0;
    @(negedge clk);
    expect_true(peer_lost && !tcu_link_up, "peer loss not seen");
    @(negedge clk);
    expect_true(!peer_lost, "peer lost longer than one cycle");
    wait_cycles(3);
    expect_true(!tcu_link_up, "link up with responses buffered");
    pop_expect(128'h3000);
    pop_expect(128'h3001);
    wait_cycles(3);
    expect_true(!tcu_link_up, "link up while an invalidation drains");
    hold_link_down = 1'b0;
    @(negedge clk);
    expect_true(tcu_link_up, "link did not recover");

    // Credits were cleared, and the peer's return brings four response credits
    pulses_before = credit_pulses;
    tcu_peer_up = 1'b1;
    translate_valid = 1'b1;
    wait_cycles(8);
    expect_true(credit_pulses == pulses_before + 4, $sformatf("%0d response credits after the restart", credit_pulses - pulses_before));
    expect_true(accepted == 3, "translate sent with credits from ahead of the restart");
    give_request_credits(2);
    wait_cycles(3);
    expect_true(accepted == 4, "translate not sent after new credits");
    translate_valid = 1'b0;

    // A TCU restart with a response buffered: the link level returns only
    // once the buffer has drained, with the peer level still low, and a
    // response offered while it is low is not taken
    send_response(128'h4000);
    @(negedge clk);
    tcu_peer_up = 1'b0;
    @(negedge clk);
    expect_true(peer_lost && !tcu_link_up, "second restart not seen");
    pulses_before = credit_pulses;
    tcu_rsp_valid = 1'b1;
    tcu_rsp_data  = 128'h4001;
    @(negedge clk);
    tcu_rsp_valid = 1'b0;
    wait_cycles(2);
    expect_true(!tcu_link_up, "link up with a response buffered");
    pop_expect(128'h4000);
    expect_true(!response_valid, "response taken while the link level is low");
    @(negedge clk);
    expect_true(tcu_link_up, "link did not recover after the buffer drained");
    wait_cycles(3);
    expect_true(credit_pulses == pulses_before, "response credit before the peer level rose");
    tcu_peer_up = 1'b1;
    wait_cycles(8);
    expect_true(credit_pulses == pulses_before + 4, $sformatf("%0d response credits after the second restart", credit_pulses - pulses_before));
    translate_valid = 1'b1;
    give_request_credits(2);
    wait_cycles(3);
    expect_true(accepted == 5, "translate not sent after the second restart");
    translate_valid = 1'b0;

    // The asynchronous reset drops the handshake outputs at once
    give_request_credits(2);
    @(negedge clk);
    translate_valid = 1'b1;
    @(posedge clk);
    #0.1;
    translate_valid = 1'b0;
    expect_true(tcu_req_valid && tcu_link_up, "no request to cut");
    rst_n_async = 1'b0;
    #0.05;
    expect_true(!tcu_req_valid && !tcu_link_up && !tcu_rsp_credit, "outputs not forced low at once");

    // Core reset while the peer level stays high: the link level stays low,
    // and neither credits nor responses are taken, until the peer level has
    // been low
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(4);
    rst_n_async = 1'b1;
    wait_cycles(2);
    rst = 1'b0;
    pulses_before = credit_pulses;
    give_request_credits(2);
    @(negedge clk);
    tcu_rsp_valid = 1'b1;
    tcu_rsp_data  = 128'h5000;
    @(negedge clk);
    tcu_rsp_valid = 1'b0;
    wait_cycles(2);
    expect_true(!tcu_link_up, "link up after a reset while the peer level is high");
    expect_true(!response_valid, "response taken while the link level is low");
    expect_true(credit_pulses == pulses_before, "credit pulse while the link level is low");
    tcu_peer_up = 1'b0;
    @(negedge clk);
    expect_true(tcu_link_up && !link_ready, "link did not rise once the peer level fell");
    tcu_peer_up = 1'b1;
    wait_cycles(8);
    expect_true(link_ready && !translate_ready && !inv_done_ready, "request credit counted while the link level was low");
    expect_true(credit_pulses == pulses_before + 4, $sformatf("%0d response credits after the reset", credit_pulses - pulses_before));

    // A TCU restart, then a core reset before the link level returns
    hold_link_down = 1'b1;
    @(negedge clk);
    tcu_peer_up = 1'b0;
    wait_cycles(2);
    expect_true(!tcu_link_up, "link up while an invalidation runs");
    rst_n_async = 1'b0;
    rst         = 1'b1;
    wait_cycles(4);
    rst_n_async    = 1'b1;
    hold_link_down = 1'b0;
    wait_cycles(2);
    rst = 1'b0;
    @(negedge clk);
    expect_true(tcu_link_up, "link did not come up after a restart and a reset");
    pulses_before = credit_pulses;
    tcu_peer_up = 1'b1;
    wait_cycles(8);
    expect_true(link_ready && credit_pulses == pulses_before + 4, "state after a restart and a reset");
    translate_valid = 1'b1;
    give_request_credits(2);
    wait_cycles(3);
    expect_true(accepted == 7, $sformatf("%0d translates after a restart and a reset, expected 7", accepted));
    translate_valid = 1'b0;

    $display("tb_link: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2000;
    $error("watchdog expired");
    $finish;
  end

endmodule
