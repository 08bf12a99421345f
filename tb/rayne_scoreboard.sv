// ============================================================================
// rayne_scoreboard.sv  Checks every translated request against the model
// ============================================================================

`timescale 1ns/1ps

module rayne_scoreboard
  import rayne_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ar_in_valid,
  input  logic         ar_in_ready,
  input  axi_request_t ar_in,
  input  logic         aw_in_valid,
  input  logic         aw_in_ready,
  input  axi_request_t aw_in,
  input  logic         ar_out_valid,
  input  logic         ar_out_ready,
  input  axi_result_t  ar_out,
  input  logic         aw_out_valid,
  input  logic         aw_out_ready,
  input  axi_result_t  aw_out
);

  typedef struct {
    axi_request_t request;
    longint       accepted;
    longint       serial;
  } entry_t;

  typedef struct {
    bit           write;
    bit           leave;
    axi_request_t request;
    axi_result_t  result;
    longint       time_stamp;
  } event_t;

  real     period_ns = 1.176;
  bit      verbose   = 0;

  entry_t  pending[2][$];
  event_t  events[$];
  longint  serial = 0;

  longint  accepted_count[2];
  longint  left_count[2];
  longint  fault_count;
  int      last_latency[2];
  int      max_latency;
  longint  first_leave;
  longint  last_leave;
  longint  window_leaves;

  function automatic void fail(string what);
    bench_error($sformatf("scoreboard %s at %0.3f ns", what, $realtime));
  endfunction

  function automatic string channel(bit write);
    return write ? "AW" : "AR";
  endfunction

  function automatic int outstanding(bit write);
    return pending[write].size();
  endfunction

  function automatic int outstanding_all();
    return pending[0].size() + pending[1].size();
  endfunction

  function automatic void clear_statistics();
    for (int c = 0; c < 2; c++) begin
      accepted_count[c] = 0;
      left_count[c]     = 0;
      last_latency[c]   = 0;
    end
    fault_count   = 0;
    max_latency   = 0;
    window_leaves = 0;
  endfunction

  function automatic void open_window();
    window_leaves = 0;
  endfunction

  function automatic int cycles_between(longint first, longint last);
    return $rtoi(real'(last - first) / (period_ns * 1000.0) + 0.5);
  endfunction

  initial
    clear_statistics();

  // Requests accepted before a core reset are lost by definition
  always @(negedge rst_n) begin
    pending[0].delete();
    pending[1].delete();
    events.delete();
    waiting_keys.delete();
  end

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Handshakes are judged half a cycle later, once every model update made
  // on the same edge (INV_DONE, a retired epoch) has been applied.
  always @(posedge clk) begin
    event_t e;
    if (rst_n === 1'b1) begin
      if (ar_out_valid === 1'b1 && ar_out_ready === 1'b1) begin
        e = '{write: 0, leave: 1, request: '0, result: ar_out, time_stamp: stamp()};
        events.push_back(e);
      end
      if (aw_out_valid === 1'b1 && aw_out_ready === 1'b1) begin
        e = '{write: 1, leave: 1, request: '0, result: aw_out, time_stamp: stamp()};
        events.push_back(e);
      end
      if (ar_in_valid === 1'b1 && ar_in_ready === 1'b1) begin
        e = '{write: 0, leave: 0, request: ar_in, result: '0, time_stamp: stamp()};
        events.push_back(e);
      end
      if (aw_in_valid === 1'b1 && aw_in_ready === 1'b1) begin
        e = '{write: 1, leave: 0, request: aw_in, result: '0, time_stamp: stamp()};
        events.push_back(e);
      end
    end else begin
      if (ar_in_ready !== 1'b0 || aw_in_ready !== 1'b0)
        fail("s_axi ready not low in core reset");
      if (ar_out_valid !== 1'b0 || aw_out_valid !== 1'b0)
        fail("m_axi valid not low in core reset");
    end
  end

  always @(negedge clk)
    while (events.size() > 0)
      judge(events.pop_front());

  function automatic void judge(event_t e);
    if (e.leave)
      leave(e.write, e.result, e.time_stamp);
    else
      accept(e.write, e.request, e.time_stamp);
  endfunction

  function automatic void accept(bit write, axi_request_t request, longint now);
    entry_t    n;
    bit [72:0] b;
    if ($isunknown(request))
      fail($sformatf("%s request accepted with unknown bits", channel(write)));
    if (pending[write].size() >= QUEUE_DEPTH)
      fail($sformatf("%s accepted a request with %0d already held", channel(write), pending[write].size()));
    n.request  = request;
    n.accepted = now;
    n.serial   = serial++;
    pending[write].push_back(n);
    accepted_count[write]++;
    b = key_bits(request_key(request));
    waiting_keys[b] = waiting_keys.exists(b) ? waiting_keys[b] + 1 : 1;
  endfunction

  function automatic void leave(bit write, axi_result_t seen, longint now);
    int          index = -1;
    entry_t      n;
    axi_result_t expected;
    bit [72:0]   b;
    int          latency;

    // The oldest request that the ordering rules put ahead of this ID
    for (int i = 0; i < pending[write].size(); i++)
      if (ordered(write, pending[write][i].request.id, seen.id)) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("%s ID 0x%02h left with no request of that ID waiting", channel(write), seen.id));
      return;
    end
    if (pending[write][index].request.id != seen.id)
      fail($sformatf("%s ID 0x%02h left ahead of an older request with ID 0x%02h", channel(write), seen.id,
                     pending[write][index].request.id));
    n = pending[write][index];
    pending[write].delete(index);

    if (!acceptable(n.request, write, seen, now, expected))
      fail($sformatf("%s #%0d ID 0x%02h VA 0x%012h stream 0x%04h:%0d:%05h: addr 0x%012h user 0x%02h cache %h len %0d, expected addr 0x%012h user 0x%02h cache %h len %0d",
                     channel(write), n.serial, n.request.id, n.request.addr, n.request.user[15:0], n.request.user[36],
                     n.request.user[35:16], seen.addr, seen.user, seen.cache, seen.len, expected.addr, expected.user,
                     expected.cache, expected.len));

    latency = cycles_between(n.accepted, now);
    if (trans_enable && latency < HIT_LATENCY)
      fail($sformatf("%s #%0d left %0d cycles after its handshake", channel(write), n.serial, latency));
    if (verbose)
      $display("  %0.3f ns %s #%0d ID 0x%02h VA 0x%012h -> 0x%012h user 0x%02h after %0d cycles", real'(now) / 1000.0,
               channel(write), n.serial, n.request.id, n.request.addr, seen.addr, seen.user, latency);

    last_latency[write] = latency;
    if (latency > max_latency)
      max_latency = latency;
    left_count[write]++;
    if (seen.user[0])
      fault_count++;
    if (window_leaves == 0)
      first_leave = now;
    last_leave = now;
    window_leaves++;

    b = key_bits(request_key(n.request));
    if (waiting_keys.exists(b)) begin
      waiting_keys[b]--;
      if (waiting_keys[b] <= 0)
        waiting_keys.delete(b);
    end
  endfunction

endmodule
