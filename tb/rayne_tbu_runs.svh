// ============================================================================
// rayne_tbu_runs.svh  Runs of the top-level testbench
// ============================================================================

// ============================================================================
// Shared steps
// ============================================================================

function automatic page_t mapping(bit [35:0] pa_page, bit read, bit write, bit device);
  page_t p;
  p.kind    = ENTRY_VALID;
  p.pa_page = pa_page;
  p.read    = read;
  p.write   = write;
  p.device  = device;
  p.cause   = 7'h0;
  return p;
endfunction

// A new translation of one stage-1 page, visible to walks from now on
function automatic void remap(bit [15:0] asid, bit [15:0] vmid, bit [35:0] page, bit [35:0] pa_page, bit device);
  begin_change(stamp());
  set_page(asid, vmid, page, mapping(pa_page, 1, 1, device));
endfunction

function automatic scope_t va_scope(bit [15:0] asid, bit [15:0] vmid, bit [35:0] base, bit [5:0] range);
  scope_t s = '{kind: INV_VA, default: '0};
  s.asid  = asid;
  s.vmid  = vmid;
  s.base  = base;
  s.range = range;
  return s;
endfunction

function automatic scope_t asid_scope(bit [15:0] asid, bit [15:0] vmid);
  scope_t s = '{kind: INV_ASID, default: '0};
  s.asid = asid;
  s.vmid = vmid;
  return s;
endfunction

function automatic scope_t vmid_scope(bit [15:0] vmid);
  scope_t s = '{kind: INV_VMID, default: '0};
  s.vmid = vmid;
  return s;
endfunction

task automatic invalidate_and_wait(scope_t s, string what);
  u_tcu.invalidate(s);
  u_tcu.wait_invalidation(6000);
endtask

// One request, then wait until it has left
task automatic request_and_wait(bit write, bit [7:0] id, bit [15:0] sid, bit ssv, bit [19:0] ssid,
                                bit [35:0] page, string what);
  send_to(write, id, sid, ssv, ssid, page);
  wait_quiet(3000, what);
endtask

longint req_valid_cycles = 0;
longint out_valid_cycles = 0;

always @(posedge clk_core) begin
  if (tcu_req_valid === 1'b1)
    req_valid_cycles++;
  if (m_axi_arvalid === 1'b1 || m_axi_awvalid === 1'b1)
    out_valid_cycles++;
end

// ============================================================================
// full_load and load25
// ============================================================================

`include "rayne_power_start.svh"

task automatic run_full_load();
  start_power_run(64);
  workload(3000, 1, 1);
endtask

// Lookups take every other slot while sweeps run, so full_load reaches half a
// lookup a cycle and a quarter of it is one request every eight cycles.
task automatic run_load25();
  start_power_run(64);
  workload(3000, 8, 4);
endtask

// ============================================================================
// idle
// ============================================================================

task automatic run_idle();
  longint requests;
  longint outputs;
  start_power_run(16);
  wait_cycles(50);
  mark_enables();
  requests = req_valid_cycles;
  outputs  = out_valid_cycles;
  wait_cycles(3000);
  if (req_valid_cycles != requests || out_valid_cycles != outputs)
    fail("an idle block sent a request");
  expect_no_enables("idle block");
  if (u_tcu.rsp_credits != RESPONSE_ENTRIES)
    fail($sformatf("idle block holds back %0d response credits", RESPONSE_ENTRIES - u_tcu.rsp_credits));
  reg_expect(REG_STATUS, 32'h0000_000C, 32'h0000_001F, "idle status");
endtask

// ============================================================================
// hit_rate
// ============================================================================

task automatic run_hit_rate();
  bit [35:0] page = page_of(28'h0000300, 8'h12);
  longint    walks;
  int        cycles;
  int        percent;
  localparam int BURST = 64;

  start_block(3, 1);
  for (int i = 0; i < 3; i++)
    request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "hit_rate warm-up");
  walks = u_tcu.translate_count;

  u_scoreboard.open_window();
  mark_enables();
  for (int n = 0; n < BURST; n++)
    send_to(0, 8'(n % 16), SID_MAIN, 0, 20'h0, page);
  wait_quiet(2000, "hit_rate burst");
  expect_no_enables("micro-TLB hits");

  cycles  = u_scoreboard.cycles_between(u_scoreboard.first_leave, u_scoreboard.last_leave) + 1;
  percent = u_scoreboard.window_leaves == BURST ? 100 * BURST / cycles : 0;
  $display("FIGURE hit_rate_pct %0d", percent);
  if (percent < 100)
    fail($sformatf("%0d translations took %0d cycles", BURST, cycles));
  if (u_tcu.translate_count != walks)
    fail("a micro-TLB hit sent TRANSLATE");
endtask

// ============================================================================
// main_hit_latency
// ============================================================================

task automatic run_main_hit_latency();
  bit [35:0] read_page  = page_of(28'h0000400, 8'h21);
  bit [35:0] write_page = page_of(28'h0000400, 8'h22);
  int        latency;
  localparam int OTHERS = 40;

  start_block(3, 1);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, read_page, "latency warm-up");
  request_and_wait(1, 8'h01, SID_MAIN, 0, 20'h0, write_page, "latency warm-up");

  // Enough other pages to push both out of the micro-TLB
  for (int pass = 0; pass < 2; pass++)
    for (int k = 0; k < OTHERS; k++) begin
      send_to(k % 2, 8'(k % 8), SID_MAIN, 0, 20'h0, page_of(28'h0000500 + 28'(k), 8'(k * 7 + 1)));
      if (k % 8 == 7)
        wait_quiet(3000, "latency eviction");
    end
  wait_quiet(3000, "latency eviction");
  wait_cycles(20);

  mark_enables();
  request_and_wait(0, 8'h05, SID_MAIN, 0, 20'h0, read_page, "latency AR");
  latency = u_scoreboard.last_latency[0];
  expect_enables('{default: 1}, "main TLB hit on AR");
  wait_cycles(20);
  mark_enables();
  request_and_wait(1, 8'h06, SID_MAIN, 0, 20'h0, write_page, "latency AW");
  expect_enables('{default: 1}, "main TLB hit on AW");
  if (u_scoreboard.last_latency[1] > latency)
    latency = u_scoreboard.last_latency[1];

  expect_translations(SID_MAIN, 0, 20'h0, read_page, 1, "main TLB hit on AR");
  expect_translations(SID_MAIN, 0, 20'h0, write_page, 1, "main TLB hit on AW");
  $display("FIGURE main_hit_latency_cycles %0d", latency);
  if (latency > HIT_LATENCY)
    fail($sformatf("main TLB hit took %0d cycles", latency));
endtask

// ============================================================================
// sweep
// ============================================================================

// PM6: a result loaded into the output register after the marking point
// must still be drained before INV_DONE. In the second pass m_axi_arready
// is high for one cycle only, so that the later result waits in the output
// register.
task automatic sweep_pm6_marked_result();
  bit [35:0] page = page_of(28'h0008700, 8'h24);
  request_and_wait(0, 8'h05, SID_MAIN, 0, 20'h0, page, "PM6 warm-up");
  request_and_wait(0, 8'h05, SID_MAIN, 0, 20'h0, page, "PM6 warm-up");
  for (int pulse = 0; pulse < 2; pulse++)
    for (int delay = 0; delay <= 10; delay++) begin
      u_ar_slave.hold_low = 1;
      send_to(0, 8'h05, SID_MAIN, 0, 20'h0, page);
      wait_cycles(10);
      remap(ASID_MAIN, VMID_MAIN, page, 36'h0_A6A0_0024 + 36'((pulse * 16 + delay) << 8), delay % 2);
      u_tcu.invalidate(va_scope(ASID_MAIN, VMID_MAIN, page, 6'd0));
      send_to(0, 8'h05, SID_MAIN, 0, 20'h0, page);
      while (u_tcu.inv_entering || !u_tcu.inv_outstanding)
        @(posedge clk_core);
      wait_cycles(delay);

      if (pulse) begin
        @(negedge clk_core);
        u_ar_slave.hold_low = 0;
        @(negedge clk_core);
        u_ar_slave.hold_low = 1;
        wait_cycles(20);
      end
      u_ar_slave.hold_low = 0;

      u_tcu.wait_invalidation(3000);
      send_to(0, 8'h05, SID_MAIN, 0, 20'h0, page);
      wait_quiet(3000, "PM6");
    end
endtask

// An INVALIDATE of type STE removes the cached CD of its stream, so lookups
// after INV_DONE take the new ASID. The micro-TLB is off so that every
// lookup reads the CD cache.
task automatic sweep_ste_invalidation();
  bit [35:0] page = page_of(28'h0008800, 8'h31);
  scope_t    s = '{kind: INV_STE, sid: SID_SHARE, default: '0};
  longint    walks;

  set_control(1, 0, 0);
  for (int i = 0; i < 2; i++)
    request_and_wait(i % 2, 8'h01, SID_SHARE, 0, 20'h0, page, "STE invalidation warm-up");

  begin_change(stamp());
  set_cd(SID_SHARE, 0, 20'h0, ENTRY_VALID, ASID_SUB40, 7'h0);
  invalidate_and_wait(s, "STE invalidation");

  walks = u_tcu.translate_count;
  for (int i = 0; i < 6; i++)
    request_and_wait(i % 2, 8'h02, SID_SHARE, 0, 20'h0, page, "lookup after the STE invalidation");
  expect_translations(SID_SHARE, 0, 20'h0, page, 2, "STE invalidation walked once");
  if (u_tcu.translate_count != walks + 1)
    fail("lookups after the STE invalidation walked more than once");
  set_control(1, 1, 0);
endtask

// Sixteen micro-TLB entries of SID_MAIN lie outside each invalidation below,
// and each must still hit afterwards, with no macro read and no walk. The
// entries are filled in order after a global invalidate, so every entry's
// compare of every field is tried.
task automatic sweep_utlb_survivors();
  bit [35:0] pages[UTLB_ENTRIES];
  scope_t    scopes[6];
  longint    walks;

  scopes[0] = asid_scope(ASID_SUB0, VMID_MAIN);
  scopes[1] = va_scope(ASID_MAIN, VMID_MAIN, page_of(28'h0008B40, 8'h83), 6'd4);
  scopes[2] = vmid_scope(VMID_OTHER);
  scopes[3] = '{kind: INV_IPA, vmid: VMID_OTHER, base: page_of(28'h0008B00, 8'h80), range: 6'd4, default: '0};
  scopes[4] = '{kind: INV_STE, sid: SID_SHARE, default: '0};
  scopes[5] = '{kind: INV_CD, sid: SID_MAIN, ssv: 1, ssid: 20'h0, default: '0};
  for (int i = 0; i < UTLB_ENTRIES; i++)
    pages[i] = page_of(28'h0008B00 + 28'(i), 8'h80 + 8'(i));

  global_invalidate("micro-TLB survivors");
  foreach (pages[i]) begin
    request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, pages[i], "micro-TLB survivors warm-up");
    request_and_wait(1, 8'h01, SID_MAIN, 0, 20'h0, pages[i], "micro-TLB survivors warm-up");
  end

  for (int n = -1; n < 6; n++) begin
    if (n >= 0)
      invalidate_and_wait(scopes[n], "invalidation beside the micro-TLB entries");
    mark_enables();
    walks = u_tcu.translate_count;
    foreach (pages[i])
      send_to(i % 2, 8'(i % 4), SID_MAIN, 0, 20'h0, pages[i]);
    wait_quiet(2000, "micro-TLB survivors");
    expect_no_enables($sformatf("micro-TLB entries after invalidation type %0d", (n < 0) ? 0 : scopes[n].kind));
    if (u_tcu.translate_count != walks)
      fail($sformatf("%0d micro-TLB entries lost to invalidation type %0d", u_tcu.translate_count - walks,
                     (n < 0) ? 0 : scopes[n].kind));
  end
endtask

// AR leaves of the probe ID
localparam bit [7:0] PROBE_ID = 8'hE7;

longint    probe_leave_time = 0;

always @(posedge clk_core)
  if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && ar_result.id == PROBE_ID)
    probe_leave_time = stamp();

// A lookup issued on the edge at which the last sweep step passes OUT is
// marked by the end point and sits in ISS in the first cycle of the drain,
// and INV_DONE must wait until it has left. The probe request follows a
// one-set INVALIDATE by each delay in turn. Its page hits the main TLB and
// is not yet in the micro-TLB, so an unmarked probe fills the micro-TLB and
// a marked one does not, which a second lookup of the page tells apart by
// its macro reads.
task automatic sweep_marked_in_iss();
  bit [35:0] swept = page_of(28'h0008C00, 8'h27);
  bit [35:0] page;
  int        marked = 0;
  int        margin = 1000;
  int        gap;

  for (int delay = 0; delay < 16; delay++) begin
    page = page_of(28'h0008C10 + 28'(delay), 8'h60 + 8'(delay));
    request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "ISS probe walk");

    u_tcu.invalidate(va_scope(ASID_MAIN, VMID_MAIN, swept, 6'd0));
    while (u_tcu.inv_entering || !u_tcu.inv_outstanding)
      @(posedge clk_core);
    wait_cycles(delay);
    @(negedge clk_core);
    send_to(0, PROBE_ID, SID_MAIN, 0, 20'h0, page);
    u_tcu.wait_invalidation(3000);
    wait_quiet(3000, "ISS probe");

    mark_enables();
    request_and_wait(1, 8'h02, SID_MAIN, 0, 20'h0, page, "lookup after the ISS probe");
    if (enables_since_mark(0) == 0)
      continue;
    marked++;
    gap = u_scoreboard.cycles_between(probe_leave_time, u_tcu.inv_done_time);
    if (probe_leave_time >= u_tcu.inv_done_time)
      fail($sformatf("delay %0d: INV_DONE %0d cycles before a probe marked by the end point left", delay, -gap));
    else if (gap < margin)
      margin = gap;
  end
  note($sformatf("%0d of 16 probes marked by the end point, INV_DONE at least %0d cycles after each", marked,
                 margin));
  if (marked == 0 || marked == 16)
    fail($sformatf("%0d of 16 probes marked by the end point, so none came on its edge", marked));
endtask

task automatic run_sweep();
  int worst = 0;

  start_block(3, 1);
  warm_load_pages(32);
  start_traffic(1, 32);
  wait_cycles(100);

  invalidate_and_wait(vmid_scope(VMID_UNUSED), "sweep of an unused VMID");
  worst = u_tcu.sweep_cycles;
  note($sformatf("VMID sweep took %0d cycles", u_tcu.sweep_cycles));

  // A sweep that removes live entries while they are looked up
  remap(ASID_LOAD + 3, VMID_LOAD, load_page(3), 36'h0_7770_0003, 0);
  remap(ASID_LOAD + 3, VMID_LOAD, load_page(7), 36'h0_7770_0007, 1);
  invalidate_and_wait(asid_scope(ASID_LOAD + 3, VMID_LOAD), "sweep of a live ASID");
  if (u_tcu.sweep_cycles > worst)
    worst = u_tcu.sweep_cycles;
  note($sformatf("ASID sweep took %0d cycles", u_tcu.sweep_cycles));

  remap(ASID_LOAD + 1, VMID_LOAD, load_page(1), 36'h0_7771_0001, 0);
  invalidate_and_wait(va_scope(ASID_LOAD + 1, VMID_LOAD, load_page(1) & ~36'hFF, 6'd8), "VA sweep of 256 pages");
  if (u_tcu.sweep_cycles > worst)
    worst = u_tcu.sweep_cycles;
  note($sformatf("VA sweep took %0d cycles", u_tcu.sweep_cycles));
  stop_traffic("sweep");

  note("PM6 marked result loaded after the drain point");
  sweep_pm6_marked_result();
  note("STE invalidation after a CD change");
  sweep_ste_invalidation();
  note("micro-TLB entries outside an invalidation");
  sweep_utlb_survivors();
  note("marked micro-TLB hit in ISS at the end point");
  sweep_marked_in_iss();

  $display("FIGURE sweep_cycles %0d", worst);
  if (worst > SWEEP_LIMIT)
    fail($sformatf("sweep took %0d cycles", worst));
endtask

// ============================================================================
// ordering
// ============================================================================

task automatic run_ordering();
  bit [35:0] miss_read  = page_of(28'h0003000, 8'h44);
  bit [35:0] miss_write = page_of(28'h0003001, 8'h45);
  longint    walks;
  longint    left_ar;
  longint    left_aw;

  start_block(3, 1);
  warm_load_pages(16);

  // Hit-under-miss on AR: other IDs pass, the same ID waits
  u_tcu.hold_walks = 1;
  walks = u_tcu.translate_count;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, miss_read);
  wait_translate_count(walks + 1, 200, "AR miss");
  left_ar = u_scoreboard.left_count[0];
  for (int i = 0; i < 3; i++)
    send(0, load_request(i, 8'h02));
  send(0, load_request(3, 8'h01));
  wait_cycles(60);
  if (u_scoreboard.left_count[0] - left_ar != 3)
    fail($sformatf("%0d AR hits left under a miss, expected the 3 of other IDs",
                   u_scoreboard.left_count[0] - left_ar));

  // AW keeps arrival order across IDs
  left_aw = u_scoreboard.left_count[1];
  send_to(1, 8'h05, SID_MAIN, 0, 20'h0, miss_write);
  wait_translate_count(walks + 2, 200, "AW miss");
  send(1, load_request(4, 8'h06));
  send(1, load_request(5, 8'h07));
  wait_cycles(60);
  if (u_scoreboard.left_count[1] != left_aw)
    fail("an AW hit overtook an older AW miss");
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_quiet(2000, "hit-under-miss");

  // Random IDs, misses, back-pressure and walk times
  u_ar_master.gap_percent  = 20;
  u_aw_master.gap_percent  = 20;
  u_ar_slave.ready_percent = 70;
  u_aw_slave.ready_percent = 70;
  u_tcu.walk_min           = 4;
  u_tcu.walk_max           = 60;
  u_tcu.gap_percent        = 20;
  random_traffic(1200, 15);
  wait_quiet(8000, "random ordering traffic");
endtask

// ============================================================================
// misses
// ============================================================================

task automatic misses_merge(bit [35:0] page);
  u_tcu.hold_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  send_to(0, 8'h02, SID_MAIN, 0, 20'h0, page);
  send_to(1, 8'h03, SID_MAIN, 0, 20'h0, page);
  send_to(0, 8'h04, SID_SHARE, 0, 20'h0, page);
  send_to(1, 8'h05, SID_SHARE, 0, 20'h0, page);
  wait_cycles(80);
  expect_translations(SID_MAIN, 0, 20'h0, page, 1, "merged misses of one stream");
  expect_translations(SID_SHARE, 0, 20'h0, page, 1, "misses of a second stream");
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_quiet(2000, "merged misses");
endtask

task automatic misses_faults();
  bit [15:0] streams[7] = '{SID_ABORT, SID_NO_STE, SID_SHORT_STE, SID_SHORT_CD, SID_CD_FAULT, SID_NO_CD, SID_MAIN};
  bit [35:0] page;
  for (int pass = 0; pass < 2; pass++)
    foreach (streams[i]) begin
      page = (streams[i] == SID_MAIN) ? page_of(28'hE000100, 8'h61) : page_of(28'h0004100, 8'(i));
      request_and_wait(pass, 8'(i), streams[i], 0, 20'h0, page, "fault");
    end

  // A fault is never cached, so the page is walked again
  expect_translations(SID_MAIN, 0, 20'h0, page_of(28'hE000100, 8'h61), 2, "fault page walked twice");
  expect_translations(SID_NO_STE, 0, 20'h0, page_of(28'h0004100, 8'd1), 2, "missing STE walked twice");
  expect_translations(SID_ABORT, 0, 20'h0, page_of(28'h0004100, 8'd0), 1, "ABORT STE kept in the STE cache");
endtask

task automatic misses_modes();
  bit [15:0] streams[4] = '{SID_MAIN, SID_STAGE2, SID_BYPASS, SID_ABORT};
  bit [35:0] pages[6]   = '{page_of(28'h0004200, 8'h70), PAGE_READ_ONLY | 36'h71, PAGE_WRITE_ONLY | 36'h72,
                            PAGE_DEVICE | 36'h73, PAGE_FAULT | 36'h74, page_of(28'h0004201, 8'h70)};
  for (int pass = 0; pass < 2; pass++)
    foreach (streams[s])
      foreach (pages[p]) begin
        send_to(0, 8'(p), streams[s], 0, 20'h0, pages[p]);
        send_to(1, 8'(p), streams[s], 0, 20'h0, pages[p]);
        if (p % 3 == 2)
          wait_quiet(3000, "modes and permissions");
      end
  wait_quiet(3000, "modes and permissions");
endtask

// R6: SubstreamID-valid is part of every key, and the SubstreamID counts as
// zero while it is low
task automatic misses_substream_valid();
  bit [35:0] page = PAGE_SUBSTREAM;
  for (int n = 0; n < 24; n++) begin
    send_to(n % 2 ? 1 : 0, 8'(n % 4), SID_MAIN, n % 2, (n % 2) ? 20'h0 : 20'h12345, page);
    if (n % 6 == 5)
      wait_cycles(pick(12));
  end
  wait_quiet(3000, "SubstreamID-valid alternation");
  expect_translations(SID_MAIN, 0, 20'h0, page, 1, "SubstreamID-valid low");
  expect_translations(SID_MAIN, 1, 20'h0, page, 1, "SubstreamID-valid high");
endtask

// With the micro-TLB off, pages in every sixteenth set of the main TLB each
// walk once and then hit, and after an ASID invalidation of their new
// translations each walks once more
task automatic misses_many_sets();
  bit [35:0] pages[16];
  for (int i = 0; i < 16; i++)
    pages[i] = page_of(28'h0004C00 + 28'(i), 8'(i * 16 + 9));

  for (int round = 0; round < 4; round++) begin
    if (round == 2) begin
      foreach (pages[i])
        remap(ASID_MAIN, VMID_MAIN, pages[i], 36'h0_9990_0000 + 36'(i << 8) + 36'(pages[i][7:0]), i % 2);
      invalidate_and_wait(asid_scope(ASID_MAIN, VMID_MAIN), "invalidation over many sets");
    end
    foreach (pages[i]) begin
      send_to(i % 2, 8'(i % 4), SID_MAIN, 0, 20'h0, pages[i]);
      if (i % 8 == 7)
        wait_quiet(3000, "pages over many sets");
    end
    if (round == 1)
      foreach (pages[i])
        expect_translations(SID_MAIN, 0, 20'h0, pages[i], 1, "main TLB hit over many sets");
  end

  foreach (pages[i])
    expect_translations(SID_MAIN, 0, 20'h0, pages[i], 2, "main TLB hit after the invalidation");
endtask

// Five pages of one set: four ways, then a round-robin victim, then a
// refill of a used way after an invalidation (R5)
task automatic misses_refill();
  bit [35:0] pages[5];
  for (int i = 0; i < 5; i++)
    pages[i] = page_of(28'h0004400 + 28'(i), 8'h90);
  for (int round = 0; round < 3; round++)
    for (int i = 0; i < 5; i++)
      request_and_wait(i % 2, 8'(i), SID_MAIN, 0, 20'h0, pages[i], "refill");
  remap(ASID_MAIN, VMID_MAIN, pages[2], 36'h0_ABC0_0090, 0);
  invalidate_and_wait(va_scope(ASID_MAIN, VMID_MAIN, pages[2], 6'd0), "refill invalidation");
  for (int i = 0; i < 5; i++)
    request_and_wait(0, 8'(i), SID_MAIN, 0, 20'h0, pages[i], "refill after invalidation");
endtask

// R9: with all eight miss entries waiting, a ninth miss parks and hits on
// the other channel keep one translation a cycle
task automatic misses_queue_full();
  bit [35:0] hit_page = page_of(28'h0004500, 8'hA0);
  longint    walks;
  int        cycles;
  localparam int BURST = 48;

  request_and_wait(0, 8'h10, SID_MAIN, 0, 20'h0, hit_page, "queue-full warm-up");
  request_and_wait(0, 8'h10, SID_MAIN, 0, 20'h0, hit_page, "queue-full warm-up");
  u_tcu.hold_walks = 1;
  walks = u_tcu.translate_count;
  for (int i = 0; i < MISS_ENTRIES; i++)
    send_to(1, 8'(i), SID_MAIN, 0, 20'h0, page_of(28'h0004600 + 28'(i), 8'(i)));
  wait_translate_count(walks + MISS_ENTRIES, 400, "eight misses");
  send_to(0, 8'h20, SID_MAIN, 0, 20'h0, page_of(28'h0004700, 8'h0F));
  wait_cycles(20);

  u_scoreboard.open_window();
  for (int n = 0; n < BURST; n++)
    send_to(0, 8'h30 + 8'(n % 8), SID_MAIN, 0, 20'h0, hit_page);
  for (int n = 0; n < 40 * BURST && u_scoreboard.window_leaves < BURST; n++)
    @(posedge clk_core);
  wait_cycles(4);
  if (u_scoreboard.window_leaves < BURST)
    fail($sformatf("%0d of %0d hits left while the miss queue was full", u_scoreboard.window_leaves, BURST));
  cycles = u_scoreboard.cycles_between(u_scoreboard.first_leave, u_scoreboard.last_leave) + 1;
  if (cycles > BURST)
    fail($sformatf("%0d hits took %0d cycles while the miss queue was full", BURST, cycles));
  if (u_tcu.translate_count != walks + MISS_ENTRIES)
    fail("a ninth TRANSLATE was sent with every miss entry in use");
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_quiet(3000, "full miss queue");
  expect_translations(SID_MAIN, 0, 20'h0, page_of(28'h0004700, 8'h0F), 1, "parked miss");
endtask

// R10: back-to-back lookups of one new page fill the micro-TLB once. The
// micro-TLB outlives MBIST, so all sixteen keys must still hit afterwards.
task automatic misses_utlb_duplicates();
  bit [35:0] pages[UTLB_ENTRIES];
  longint    walks;
  for (int i = 0; i < UTLB_ENTRIES; i++)
    pages[i] = page_of(28'h0004800 + 28'(i), 8'hB0 + 8'(i));
  global_invalidate("micro-TLB duplicates");
  foreach (pages[i])
    request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, pages[i], "duplicate warm-up");
  foreach (pages[i])
    for (int n = 0; n < 3; n++)
      send_to(0, 8'(n), SID_MAIN, 0, 20'h0, pages[i]);
  wait_quiet(3000, "back-to-back lookups");
  run_mbist("micro-TLB duplicates");
  walks = u_tcu.translate_count;
  foreach (pages[i])
    request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, pages[i], "micro-TLB after MBIST");
  if (u_tcu.translate_count != walks)
    fail($sformatf("%0d of %0d micro-TLB entries lost to duplicate fills", u_tcu.translate_count - walks,
                   UTLB_ENTRIES));
endtask

// R7: a refill to the way a sweep just cleared, raced by lookups that read
// the old word
task automatic misses_refill_race();
  bit [35:0] page = page_of(28'h0004900, 8'hC3);
  for (int i = 0; i < 2; i++)
    request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page_of(28'h0004901 + 28'(i), 8'hC3), "race warm-up");
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "race warm-up");
  for (int trial = 0; trial < 8; trial++) begin
    u_tcu.walk_min = 1 + trial;
    u_tcu.walk_max = 1 + trial;
    remap(ASID_MAIN, VMID_MAIN, page, 36'h0_5550_00C3 + 36'(trial << 8), trial % 2);
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          @(negedge clk_core);
          if (backlog(0) < 2)
            send_to(0, 8'(n % 4), SID_MAIN, 0, 20'h0, page);
        end
      end
      invalidate_and_wait(va_scope(ASID_MAIN, VMID_MAIN, page, 6'd0), "race invalidation");
    join
    wait_quiet(2000, "refill race");
  end
  u_tcu.walk_min = 8;
  u_tcu.walk_max = 24;
endtask

// A VA invalidation of one page clears its way in its own set alone, so an
// entry in the same way of another set of its valid-bit group still hits.
// The micro-TLB is off so that the lookups read the main TLB.
task automatic misses_neighbour_set();
  bit [35:0] kept    = page_of(28'h0004D00, 8'hC1);
  bit [35:0] cleared = page_of(28'h0004D01, 8'hC8);
  set_control(1, 0, 0);
  global_invalidate("neighbour set");
  for (int i = 0; i < 2; i++) begin
    request_and_wait(i, 8'h01, SID_MAIN, 0, 20'h0, kept, "neighbour set warm-up");
    request_and_wait(i, 8'h01, SID_MAIN, 0, 20'h0, cleared, "neighbour set warm-up");
  end
  remap(ASID_MAIN, VMID_MAIN, cleared, 36'h0_C8C0_00C8, 0);
  invalidate_and_wait(va_scope(ASID_MAIN, VMID_MAIN, cleared, 6'd0), "neighbour set invalidation");
  request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, kept, "lookup beside the invalidated set");
  request_and_wait(1, 8'h02, SID_MAIN, 0, 20'h0, cleared, "lookup of the invalidated page");
  expect_translations(SID_MAIN, 0, 20'h0, kept, 1, "entry beside the invalidated set");
  expect_translations(SID_MAIN, 0, 20'h0, cleared, 2, "invalidated page");
  set_control(1, 1, 0);
endtask

task automatic run_misses();
  start_block(3, 1);
  note("merges");
  misses_merge(page_of(28'h0004000, 8'h51));
  note("faults");
  misses_faults();
  note("modes, permissions and device pages");
  misses_modes();

  note("translation disabled");
  set_control(0, 1, 0);
  misses_modes();
  set_control(1, 1, 0);

  note("micro-TLB disabled");
  set_control(1, 0, 0);
  misses_modes();
  misses_many_sets();
  set_control(1, 1, 0);

  note("SubstreamID-valid alternation");
  misses_substream_valid();
  note("refills");
  misses_refill();
  note("miss queue full");
  misses_queue_full();
  note("micro-TLB duplicates");
  misses_utlb_duplicates();
  note("refill race");
  misses_refill_race();
  note("invalidation beside a valid set");
  misses_neighbour_set();

  note("unknown response opcodes");
  u_tcu.send_raw(128'h0);
  u_tcu.send_raw({120'hFFFF_FFFF, 8'h07});
  u_tcu.send_raw({124'h0123_4567, 4'hF});
  misses_merge(page_of(28'h0004001, 8'h52));
  wait_cycles(40);
  if (u_tcu.rsp_credits != RESPONSE_ENTRIES)
    fail("an ignored response kept its credit");
endtask

// ============================================================================
// ecc
// ============================================================================

// The fill that the injection hits goes to macro `macro`: earlier fills of
// the same set occupy the lower ways first. A codeword that the word lacks
// leaves the fill unchanged, so nothing may be logged.
task automatic ecc_step(int macro, bit double_error, int bit_index, bit irq_enable, int codeword = 0);
  bit [15:0] sid      = SID_MAIN;
  bit        ssv      = 0;
  bit [19:0] ssid     = 20'h0;
  bit [31:0] inject   = inject_value(macro, codeword, double_error, bit_index);
  bit [7:0]  syndrome = inject_syndrome(inject);
  bit        injected = (syndrome != 8'h0);
  bit [35:0] page;
  bit [7:0]  set;
  bit [31:0] data;
  int        corrected;
  int        uncorrectable;
  int        walks;
  string     what = $sformatf("%s error in macro %0d codeword %0d bit %0d", double_error ? "double" : "single",
                              macro, codeword, bit_index);

  global_invalidate(what);
  set = 8'h10 + 8'(macro * 17);
  page = page_of(28'h0005000 + 28'(macro << 4), set);
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  reg_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000, "ERR_INFO after clearing");

  // Armed before the fills of the lower ways, which must not take it
  reg_write(REG_ERR_INJECT, inject);

  case (macro)
    0, 1, 2, 3: begin
      for (int w = 0; w < macro; w++)
        request_and_wait(0, 8'h01, sid, 0, 20'h0, page_of(28'h0005800 + 28'(w), set), "ECC way fill");
    end
    4, 5: begin
      sid = SID_STAGE2;
      if (macro == 5)
        request_and_wait(0, 8'h01, sid, 0, 20'h0, page_of(28'h0005900, set), "ECC way fill");
    end
    6: begin
      sid = SID_ECC;
      set = 8'(SID_ECC[5:0]);
    end
    default: begin
      sid  = SID_ECC_CD;
      ssv  = 1;
      set  = 8'(SID_ECC_CD[5:0]);
      if (macro == 8) begin
        request_and_wait(0, 8'h01, sid, 1, 20'h00000, page_of(28'h0005A00, 8'h01), "ECC way fill");
        ssid = 20'h00080;
      end
    end
  endcase
  reg_expect(REG_ERR_INJECT, inject, ERR_INJECT_FIELDS, $sformatf("%s: armed after other fills", what));
  reg_expect(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: no error in the other fills", what));

  walks = translations(sid, ssv, ssid, page);

  request_and_wait(1, 8'h02, sid, ssv, ssid, page, what);
  reg_expect(REG_ERR_INJECT, inject_after_fill(inject), ERR_INJECT_FIELDS,
             $sformatf("%s: injection used by the fill", what));
  wait_cycles(10);
  request_and_wait(0, 8'h03, sid, ssv, ssid, page, what);
  wait_cycles(10);

  reg_read(REG_ERR_COUNT, data);
  corrected     = data[15:0];
  uncorrectable = data[31:16];
  if (!injected) begin
    if (data != 32'h0)
      fail($sformatf("%s: ERR_COUNT 0x%08h after a fill written unchanged", what, data));
    expect_translations(sid, ssv, ssid, page, walks + 1, $sformatf("%s: unchanged entry used", what));
  end else if (double_error) begin
    if (uncorrectable != 1 || corrected != 0)
      fail($sformatf("%s: ERR_COUNT 0x%08h", what, data));
    expect_translations(sid, ssv, ssid, page, walks + 2, $sformatf("%s: entry dropped and walked again", what));
  end else begin
    if (corrected < 1 || corrected > 2 || uncorrectable != 0)
      fail($sformatf("%s: ERR_COUNT 0x%08h", what, data));
    expect_translations(sid, ssv, ssid, page, walks + 1, $sformatf("%s: corrected entry used", what));
  end

  reg_read(REG_ERR_STATUS, data);
  if (data[0] !== (injected && !double_error) || data[1] !== (injected && double_error) ||
      data[2] !== (corrected > 1))
    fail($sformatf("%s: ERR_STATUS 0x%08h", what, data));
  if (injected)
    reg_expect(REG_ERR_INFO, {1'b1, 7'h0, syndrome, set, 1'b0, 2'(codeword), double_error, 4'(macro)},
               32'h80FF_FF7F, what);
  else
    reg_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000, $sformatf("%s: nothing logged", what));

  repeat (4) @(posedge clk_fabric);
  if (ahb_irq !== (irq_enable && injected))
    fail($sformatf("%s: ahb_irq %b with IRQ_EN %0d and %s", what, ahb_irq, irq_enable,
                   injected ? "an error logged" : "nothing logged"));
  reg_write(REG_ERR_STATUS, 32'h7);
  repeat (4) @(posedge clk_fabric);
  if (ahb_irq !== 1'b0)
    fail($sformatf("%s: ahb_irq still high after ERR_STATUS was cleared", what));
  reg_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000, "ERR_INFO valid after clearing");
endtask

// Two codewords in error reach one lookup of a fresh SID_MAIN entry, whose
// fill wrote main TLB way 0 (macro 0), the STE (macro 6) and CD way 0
// (macro 7). ERR_INFO takes the lowest macro in error, its lowest codeword
// in error, and bit 4 and the syndrome of that codeword alone.
task automatic ecc_first_error(int macro_a, int codeword_a, bit double_a, int macro_b, int codeword_b,
                               bit double_b);
  bit [35:0] page = page_of(28'h0005F00, 8'h5A);
  int        macros[2]    = '{macro_a, macro_b};
  int        codewords[2] = '{codeword_a, codeword_b};
  bit        doubles[2]   = '{double_a, double_b};
  int        bits[2]      = '{(macro_a * 13 + codeword_a * 7 + 3) % 64, (macro_b * 11 + codeword_b * 5 + 40) % 64};
  int        first;
  int        address;
  bit [7:0]  syndrome;
  bit [7:0]  set;
  bit [31:0] data;
  int        walks;
  string     what = $sformatf("%s in macro %0d codeword %0d and %s in macro %0d codeword %0d",
                              double_a ? "double" : "single", macro_a, codeword_a,
                              double_b ? "double" : "single", macro_b, codeword_b);

  global_invalidate(what);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, what);
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  walks = translations(SID_MAIN, 0, 20'h0, page);

  for (int e = 0; e < 2; e++) begin
    address = (macros[e] < 6) ? int'(page[7:0]) : int'(SID_MAIN[5:0]);
    upset(macros[e], address, codewords[e],
          doubles[e] ? bit_mask(bits[e], (bits[e] + 1) % 64) : bit_mask(bits[e]));
  end
  request_and_wait(1, 8'h02, SID_MAIN, 0, 20'h0, page, what);
  rayne_sram_probe_pkg::clear_upsets();

  first = (macro_a < macro_b || (macro_a == macro_b && codeword_a < codeword_b)) ? 0 : 1;
  set   = (macros[first] < 6) ? page[7:0] : {2'b00, SID_MAIN[5:0]};
  syndrome = doubles[first] ? hsiao_column(bits[first]) ^ hsiao_column((bits[first] + 1) % 64)
                            : hsiao_column(bits[first]);
  reg_expect(REG_ERR_INFO, {1'b1, 7'h0, syndrome, set, 1'b0, 2'(codewords[first]), doubles[first],
                            4'(macros[first])}, 32'h80FF_FF7F, what);
  reg_expect(REG_ERR_STATUS, {29'h0, 1'b0, double_a | double_b, !double_a | !double_b}, 32'h7, what);
  reg_read(REG_ERR_COUNT, data);
  if (data[15:0] != 16'(!double_a | !double_b) || data[31:16] != 16'(double_a | double_b))
    fail($sformatf("%s: ERR_COUNT 0x%08h", what, data));
  expect_translations(SID_MAIN, 0, 20'h0, page, walks + (double_a | double_b), what);
  reg_write(REG_ERR_STATUS, 32'h7);
endtask

// The n-th codeword bit, counted round, whose check-bit column has the
// given weights in its low and high nibble
function automatic int class_bit(int low_weight, int high_weight, int n);
  int found[$];
  for (int position = 0; position < 64; position++)
    if ($countones(hsiao_column(position) & 8'h0F) == low_weight &&
        $countones(hsiao_column(position) & 8'hF0) == high_weight)
      found.push_back(position);
  return found[n % found.size()];
endfunction

// Fills that leave one fresh entry of the returned key in macro `macro`, at
// word `address`. Lower ways of the set are filled first.
task automatic ecc_place(int macro, output bit [15:0] sid, output bit ssv, output bit [19:0] ssid,
                         output bit [35:0] page, output int address);
  bit [7:0] set = 8'h30 + 8'(macro * 19);
  string    what = $sformatf("ECC placement in macro %0d", macro);

  sid  = SID_MAIN;
  ssv  = 0;
  ssid = 20'h0;
  page = page_of(28'h0005C00 + 28'(macro), set);
  global_invalidate(what);
  case (macro)
    0, 1, 2, 3: begin
      for (int w = 0; w < macro; w++)
        request_and_wait(0, 8'h01, sid, 0, 20'h0, page_of(28'h0005B00 + 28'(w), set), what);
    end
    4, 5: begin
      sid = SID_STAGE2;
      if (macro == 5)
        request_and_wait(0, 8'h01, sid, 0, 20'h0, page_of(28'h0005B10, set), what);
    end
    6: sid = SID_ECC;
    default: begin
      sid = SID_ECC_CD;
      ssv = 1;
      if (macro == 8) begin
        request_and_wait(0, 8'h01, sid, 1, 20'h00000, page_of(28'h0005B20, set), what);
        ssid = 20'h00080;
      end
    end
  endcase
  request_and_wait(1, 8'h02, sid, ssv, ssid, page, what);

  if (macro < 6)
    address = set;
  else if (macro == 6)
    address = sid[5:0];
  else
    address = sid[5:0] ^ ssid[5:0];
endtask

// One decoder beyond codeword 0, reached through the SRAM probes. Six single
// errors, one of each syndrome class, are corrected in turn on one entry,
// and two double errors each drop it and make the page walk again.
task automatic ecc_decoder(int macro, int codeword);
  int        classes[6][2] = '{'{3, 0}, '{2, 1}, '{1, 2}, '{0, 3}, '{1, 0}, '{0, 1}};
  bit [15:0] sid;
  bit        ssv;
  bit [19:0] ssid;
  bit [35:0] page;
  int        address;
  int        first;
  int        second;
  int        position;
  int        walks;
  bit [31:0] data;
  string     what = $sformatf("macro %0d codeword %0d", macro, codeword);

  ecc_place(macro, sid, ssv, ssid, page, address);
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  walks = translations(sid, ssv, ssid, page);

  // Single errors
  foreach (classes[c]) begin
    position = class_bit(classes[c][0], classes[c][1], macro * 4 + codeword);
    if (c == 0)
      first = position;
    upset(macro, address, codeword, bit_mask(position));
    request_and_wait(c % 2, 8'h03, sid, ssv, ssid, page, what);
    upset(macro, address, codeword, bit_mask(position));
  end
  reg_read(REG_ERR_COUNT, data);
  if (data != 32'h0000_0006)
    fail($sformatf("%s: ERR_COUNT 0x%08h after six single errors", what, data));
  reg_expect(REG_ERR_STATUS, 32'h5, 32'h7, $sformatf("%s: single errors", what));
  reg_expect(REG_ERR_INFO, {1'b1, 7'h0, hsiao_column(first), 8'(address), 1'b0, 2'(codeword), 1'b0, 4'(macro)},
             32'h80FF_FF7F, $sformatf("%s: single errors", what));
  expect_translations(sid, ssv, ssid, page, walks, $sformatf("%s: corrected entry kept", what));

  // Double errors
  for (int d = 0; d < 2; d++) begin
    first  = (macro * 7 + codeword * 13 + d * 29 + 2) % 64;
    second = (first + 1 + d * 20) % 64;
    reg_write(REG_ERR_STATUS, 32'h7);
    reg_write(REG_ERR_COUNT, 32'h0);
    upset(macro, address, codeword, bit_mask(first, second));
    request_and_wait(d, 8'h04, sid, ssv, ssid, page, what);
    rayne_sram_probe_pkg::clear_upsets();
    reg_read(REG_ERR_COUNT, data);
    if (data != 32'h0001_0000)
      fail($sformatf("%s: ERR_COUNT 0x%08h after a double error", what, data));
    reg_expect(REG_ERR_STATUS, 32'h2, 32'h7, $sformatf("%s: double error", what));
    reg_expect(REG_ERR_INFO, {1'b1, 7'h0, hsiao_column(first) ^ hsiao_column(second), 8'(address), 1'b0,
                              2'(codeword), 1'b1, 4'(macro)}, 32'h80FF_FF7F, $sformatf("%s: double error", what));
    expect_translations(sid, ssv, ssid, page, walks + d + 1, $sformatf("%s: dropped entry walked again", what));
  end
  reg_write(REG_ERR_STATUS, 32'h7);
endtask

// Fills into macro 0 counted by the SRAM probes, sampled on the falling edge
// so that a write on the rising edge before is already counted
longint fill_seen_cycle = 0;
longint fill_writes     = 0;

always @(negedge clk_core)
  if (rayne_sram_probe_pkg::write_count(0) != fill_writes) begin
    fill_writes     = rayne_sram_probe_pkg::write_count(0);
    fill_seen_cycle = cycle;
  end

// Core cycles after which both clocks return to the same phase, 0 where
// they never do within a thousand cycles
function automatic int phase_period();
  longint core_ps   = longint'(period_ns * 1000.0 + 0.5);
  longint fabric_ps = longint'(FABRIC_PERIOD_NS * 1000.0 + 0.5);
  for (int n = 1; n <= 1000; n++)
    if ((n * core_ps) % fabric_ps == 0)
      return n;
  return 0;
endfunction

task automatic wait_phase(int period);
  if (period == 0)
    return;
  while ((cycle + 1) % period != 0)
    @(negedge clk_core);
  @(posedge clk_core);
endtask

// Which of two injections the first lookup of a fresh entry finds in its
// word: 1 for `first`, 2 for `second`, 0 for no error, -1 for anything else
task automatic injection_found(bit [35:0] page, bit [31:0] first, bit [31:0] second, string what,
                               output int found, output bit [31:0] info);
  bit [31:0] expected[2];
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  request_and_wait(1, 8'h0B, SID_MAIN, 0, 20'h0, page, what);
  reg_read(REG_ERR_INFO, info);
  expected[0] = first;
  expected[1] = second;
  found = -1;
  if (info[31] == 1'b0)
    found = 0;
  foreach (expected[i])
    if (info[31] && (info & 32'h80FF_007F) ==
        ({1'b1, 7'h0, inject_syndrome(expected[i]), 8'h0, 1'b0, expected[i][13:12], expected[i][1], expected[i][11:8]}
         & 32'h80FF_007F))
      found = i + 1;
  reg_write(REG_ERR_STATUS, 32'h7);
endtask

// An ERR_INJECT write raced against the fill that consumes the armed
// injection. Every trial starts at the same phase of the two clocks, so the
// write takes effect a fixed number of core cycles after the start, and the
// walk is released one cycle later in each trial to move the fill across
// that cycle.
task automatic ecc_write_at_fill();
  bit [31:0] armed   = inject_value(0, 0, 0, 19);
  bit [31:0] written = inject_value(0, 1, 1, 42);
  bit [31:0] readback;
  bit [31:0] info;
  bit [31:0] rdata;
  bit        error;
  bit [35:0] page;
  longint    start;
  longint    done;
  longint    walks;
  int        period = phase_period();
  int        offsets[$];
  int        outcomes[$];
  int        found;
  int        last_old = -1000;
  int        first_new = 1000;
  int        landed[3] = '{0, 0, 0};
  string     what;

  global_invalidate("write at a fill");
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page_of(28'h0005D00, 8'hFF), "write at a fill warm-up");

  for (int trial = 0; trial < 14; trial++) begin
    what = $sformatf("ERR_INJECT write with the walk released %0d cycles after the start", trial);
    page = page_of(28'h0005D10 + 28'(trial), 8'hC0 + 8'(trial));
    reg_write(REG_ERR_INJECT, armed);
    walks = u_tcu.translate_count;
    u_tcu.hold_walks = 1;
    send_to(0, 8'h0A, SID_MAIN, 0, 20'h0, page);
    wait_translate_count(walks + 1, 200, what);
    u_tcu.hold_walks = 0;

    wait_phase(period);
    start = cycle;
    fork
      begin
        wait_cycles(6);
        reg_access(1, REG_ERR_INJECT, written, 3'b010, rdata, error);
        done = cycle;
        if (error)
          fail($sformatf("%s: write got ERROR", what));
      end
      begin
        wait_cycles(trial);
        @(negedge clk_core);
        u_tcu.release_walks();
      end
    join
    wait_quiet(3000, what);
    offsets.push_back(int'(fill_seen_cycle - start));

    reg_read(REG_ERR_INJECT, readback);
    readback &= ERR_INJECT_FIELDS;
    injection_found(page, armed, written, what, found, info);
    note($sformatf("%s: fill %0d cycles after the start, write done after %0d, ERR_INJECT 0x%08h, ERR_INFO 0x%08h",
                   what, offsets[$], done - start, readback, info));

    if (readback == (written & ERR_INJECT_FIELDS) && found == 1) begin
      // The written injection must wait for the next fill into macro 0
      outcomes.push_back(0);
      page = page_of(28'h0005D30 + 28'(trial), 8'hD0 + 8'(trial));
      request_and_wait(0, 8'h0C, SID_MAIN, 0, 20'h0, page, what);
      reg_expect(REG_ERR_INJECT, inject_after_fill(written), ERR_INJECT_FIELDS,
                 $sformatf("%s: written injection used by the next fill", what));
      injection_found(page, armed, written, what, found, info);
      if (found != 2)
        fail($sformatf("%s: the next fill did not carry the written injection, ERR_INFO 0x%08h", what, info));
    end else if (readback == inject_after_fill(written) && found == 2) begin
      outcomes.push_back(1);
    end else begin
      outcomes.push_back(-1);
      if (found == 1)
        fail($sformatf("%s: fill used the old injection and ERR_INJECT reads 0x%08h", what, readback));
      else if (found == 2)
        fail($sformatf("%s: fill used the written injection and ERR_INJECT reads 0x%08h", what, readback));
      else if (found == 0)
        fail($sformatf("%s: fill carried no injection and ERR_INJECT reads 0x%08h", what, readback));
      else
        fail($sformatf("%s: fill carried fields of neither injection, ERR_INFO 0x%08h", what, info));
    end
  end
  reg_write(REG_ERR_INJECT, 32'h0);

  // The last trial whose fill kept the old injection is the one in which
  // the write took effect in the fill's own cycle
  foreach (outcomes[i]) begin
    if (outcomes[i] == 0 && offsets[i] > last_old)
      last_old = offsets[i];
    if (outcomes[i] == 1 && offsets[i] < first_new)
      first_new = offsets[i];
  end
  if (last_old == -1000 || first_new == 1000)
    fail($sformatf("write at a fill: the sweep never crossed the fill, %0d trials kept the old injection",
                   outcomes.size() - (first_new == 1000 ? 0 : 1)));
  else if (last_old >= first_new)
    fail($sformatf("write at a fill: outcome not ordered by the fill cycle, old up to %0d, written from %0d",
                   last_old, first_new));
  foreach (outcomes[i])
    if (outcomes[i] >= 0)
      landed[(offsets[i] == last_old) ? 1 : (offsets[i] > last_old ? 0 : 2)]++;
  note($sformatf("write at a fill: %0d trials took effect the cycle before the fill or earlier, %0d in its cycle, %0d after it",
                 landed[0], landed[1], landed[2]));
endtask

// A global invalidate marks the miss entry stale while its walk is held.
// The old answer is discarded without writing any macro, the armed
// injection waits, and the TRANSLATE sent again is held until the checks
// are done, so a second lookup of the page must wait on the miss entry.
task automatic ecc_stale_fill();
  bit [35:0] page   = page_of(28'h0005D80, 8'hE1);
  bit [31:0] armed  = inject_value(0, 1, 0, 33);
  bit [31:0] info;
  longint    writes[MACROS];
  longint    walks;
  int        found;
  string     what = "fill discarded after a global invalidate";

  global_invalidate(what);
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  reg_write(REG_ERR_INJECT, armed);

  walks = u_tcu.translate_count;
  u_tcu.hold_walks   = 1;
  u_tcu.freeze_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, what);
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_D1D0_00E1, 0);
  global_invalidate(what);

  for (int m = 0; m < MACROS; m++)
    writes[m] = rayne_sram_probe_pkg::write_count(m);
  u_tcu.release_walks();
  wait_translate_count(walks + 2, 400, $sformatf("%s: TRANSLATE sent again", what));
  send_to(1, 8'h02, SID_MAIN, 0, 20'h0, page);
  wait_cycles(60);
  for (int m = 0; m < MACROS; m++)
    if (rayne_sram_probe_pkg::write_count(m) != writes[m])
      fail($sformatf("%s: macro %0d written %0d times", what, m, rayne_sram_probe_pkg::write_count(m) - writes[m]));
  if (u_scoreboard.outstanding_all() != 2)
    fail($sformatf("%s: %0d requests left before the new translation was filled", what,
                   2 - u_scoreboard.outstanding_all()));
  reg_expect(REG_ERR_INJECT, armed, ERR_INJECT_FIELDS, $sformatf("%s: injection still armed", what));

  u_tcu.freeze_walks = 0;
  u_tcu.hold_walks   = 0;
  u_tcu.release_walks();
  wait_quiet(3000, what);
  expect_translations(SID_MAIN, 0, 20'h0, page, 2, what);
  reg_expect(REG_ERR_INJECT, inject_after_fill(armed), ERR_INJECT_FIELDS,
             $sformatf("%s: injection used by the new fill", what));
  injection_found(page, armed, 32'h0, what, found, info);
  if (found != 1)
    fail($sformatf("%s: the new fill did not carry the armed injection, ERR_INFO 0x%08h", what, info));
  reg_write(REG_ERR_INJECT, 32'h0);
endtask

task automatic run_ecc();
  start_block(3, 1);
  set_control(1, 0, 1);
  for (int macro = 0; macro < 9; macro++) begin
    ecc_step(macro, 0, (macro * 13 + 5) % 64, 1);
    ecc_step(macro, 1, (macro * 29 + 7) % 64, 1);
  end
  ecc_step(2, 0, 60, 1);
  ecc_step(3, 1, 63, 1);
  ecc_step(0, 0, 63, 1);
  ecc_step(0, 0, 55, 1);

  note("ERR_INFO with two codewords in error");
  ecc_first_error(0, 0, 0, 6, 0, 1);
  ecc_first_error(0, 0, 1, 6, 0, 0);
  ecc_first_error(0, 0, 0, 0, 1, 1);
  ecc_first_error(0, 0, 1, 0, 1, 0);
  ecc_first_error(7, 1, 0, 7, 3, 1);
  ecc_first_error(6, 2, 0, 7, 0, 1);

  note("decoders of codewords 1 to 3");
  for (int macro = 0; macro < 9; macro++)
    for (int codeword = 1; codeword < ((macro < 6) ? 2 : 4); codeword++)
      ecc_decoder(macro, codeword);

  note("ERR_INJECT codeword select");
  ecc_inject_cases();

  note("ERR_INJECT write at the consuming fill");
  ecc_write_at_fill();
  note("armed injection across a discarded stale fill");
  ecc_stale_fill();

  set_control(1, 0, 0);
  ecc_step(0, 0, 9, 0);
  set_control(1, 1, 0);
  for (int i = 0; i < 16; i++)
    request_and_wait(i % 2, 8'(i), SID_MAIN, 0, 20'h0, page_of(28'h0005000, 8'h10), "after ECC");
endtask

// ============================================================================
// ecc_inject
// ============================================================================

// MACRO 9 to 15 selects no macro, so the fills of a fresh entry into the
// main TLB, STE and CD ways leave the injection armed and the words intact.
task automatic ecc_no_macro(int macro_field, bit double_error);
  bit [35:0] page   = page_of(28'h0005E00 + 28'(macro_field), 8'h66);
  bit [31:0] inject = inject_value(macro_field, 3 - macro_field % 4, double_error, macro_field * 3);
  int        walks;
  string     what = $sformatf("MACRO %0d", macro_field);

  global_invalidate(what);
  reg_write(REG_ERR_STATUS, 32'h7);
  reg_write(REG_ERR_COUNT, 32'h0);
  reg_write(REG_ERR_INJECT, inject);
  walks = translations(SID_MAIN, 0, 20'h0, page);
  request_and_wait(1, 8'h05, SID_MAIN, 0, 20'h0, page, what);
  request_and_wait(0, 8'h06, SID_MAIN, 0, 20'h0, page, what);
  reg_expect(REG_ERR_INJECT, inject_after_fill(inject), ERR_INJECT_FIELDS, $sformatf("%s: still armed", what));
  reg_expect(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: nothing injected", what));
  reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, $sformatf("%s: nothing injected", what));
  expect_translations(SID_MAIN, 0, 20'h0, page, walks + 1, $sformatf("%s: entry kept", what));
  reg_write(REG_ERR_INJECT, 32'h0);
endtask

// Every codeword of every macro through ERR_INJECT alone, the codewords that
// the two-codeword macros lack, and MACRO values beyond the last macro
task automatic ecc_inject_cases();
  for (int macro = 0; macro < 9; macro++)
    for (int codeword = 0; codeword < macro_codewords(macro); codeword++) begin
      ecc_step(macro, 0, (macro * 13 + codeword * 17 + 5) % 64, 1, codeword);
      ecc_step(macro, 1, (macro * 29 + codeword * 23 + 7) % 64, 1, codeword);
    end
  ecc_step(1, 1, 63, 1, 1);
  ecc_step(8, 1, 63, 1, 3);
  ecc_step(6, 0, 60, 1, 2);

  note("codewords 2 and 3 in the two-codeword macros");
  for (int macro = 0; macro < 6; macro++)
    for (int codeword = 2; codeword < 4; codeword++)
      ecc_step(macro, (macro + codeword) % 2, (macro * 11 + codeword * 7) % 64, 1, codeword);

  note("MACRO beyond the last macro");
  ecc_no_macro(9, 0);
  ecc_no_macro(15, 1);
endtask

task automatic run_ecc_inject();
  start_block(3, 1);
  set_control(1, 0, 1);
  ecc_inject_cases();
  set_control(1, 1, 0);
  for (int i = 0; i < 16; i++)
    request_and_wait(i % 2, 8'(i), SID_MAIN, 0, 20'h0, page_of(28'h0005000, 8'h10), "after ECC injection");
endtask

// ============================================================================
// resets
// ============================================================================

// An access started in the first fabric cycle after a reset either takes
// effect with OKAY or has no effect with ERROR
task automatic first_cycle_access(string what, bit [2:0] value, bit error_allowed, bit [2:0] value_if_error);
  bit [31:0] rdata;
  bit        error;
  bit [31:0] control;
  reg_access(1, REG_CTRL, {29'h0, value}, 3'b010, rdata, error);
  reg_read(REG_CTRL, control);
  if (!error && control[2:0] != value)
    fail($sformatf("%s: first-cycle write completed but CTRL reads 0x%08h", what, control));
  if (error && !error_allowed)
    fail($sformatf("%s: first-cycle write got ERROR", what));
  if (error && control[2:0] != value_if_error)
    fail($sformatf("%s: first-cycle write got ERROR but CTRL reads 0x%08h", what, control));
endtask

// R4: the AXI models are reset with rst_core_n, and requests accepted
// before the reset are dropped from the scoreboard
task automatic resets_core_mid_traffic();
  bit [31:0] rdata;
  bit        error;
  longint    accepted;
  start_traffic(1, 32);
  wait_cycles(200 + pick(50));
  assert_core_reset("core reset in traffic");
  traffic_on = 0;

  // AHB accesses to core registers while the core is in reset
  reg_access(1, REG_CTRL, 32'h7, 3'b010, rdata, error);
  if (!error)
    fail("write during core reset completed without ERROR");
  reg_access(0, REG_STATUS, 32'h0, 3'b010, rdata, error);
  if (!error)
    fail("read during core reset completed without ERROR");
  wait_cycles(4);

  // A request offered in the first cycle after the release
  accepted = u_scoreboard.accepted_count[0];
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, load_page(1));
  // Translation stays off, so the request passes whenever the write lands
  fork
    release_core_reset("core reset in traffic", 1);
    begin
      #(period_ns * 0.2 + 0.01);
      first_cycle_access("core reset", 3'b110, 1, 3'b010);
    end
  join
  if (u_scoreboard.accepted_count[0] == accepted)
    fail("request offered at the release was not accepted by the fourth edge");
  wait_link_up(400, "after core reset");
  wait_quiet(3000, "after core reset");
  set_control(1, 1, 0);
  reg_expect(REG_CTRL, 32'h3, 32'h7, "CTRL after core reset and rewrite");
endtask

task automatic resets_fabric_mid_traffic();
  bit [31:0] rdata;
  bit        error;
  longint    left;
  start_traffic(1, 32);
  wait_cycles(100);
  fork
    reg_access(1, REG_CTRL, 32'h7, 3'b010, rdata, error);
    begin
      repeat (2) @(posedge clk_fabric);
      #(0.7);
      rst_fabric_n     = 1'b0;
      fabric_checks_on = 0;
    end
  join
  left = u_scoreboard.left_count[0] + u_scoreboard.left_count[1];
  repeat (8) @(posedge clk_fabric);
  if (u_scoreboard.left_count[0] + u_scoreboard.left_count[1] == left)
    fail("translation stopped during a fabric reset");
  #(0.4);
  rst_fabric_n = 1'b1;
  first_cycle_access("fabric reset", 3'b011, 0, 3'b011);
  repeat (4) @(posedge clk_fabric);
  fabric_checks_on = 1;
  stop_traffic("fabric reset");
  reg_expect(REG_CTRL, 32'h3, 32'h3, "core registers across a fabric reset");
endtask

// R1: a reset of an idle block must clear valid bits behind closed gates
task automatic resets_idle_core();
  bit [35:0] page = page_of(28'h0006000, 8'h31);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "idle reset warm-up");
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "idle reset warm-up");
  wait_cycles(100);
  core_reset(6, "reset of an idle block");
  wait_link_up(400, "after idle reset");
  set_control(1, 1, 0);
  request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, page, "lookup after idle reset");
  expect_translations(SID_MAIN, 0, 20'h0, page, 2, "lookup after a reset of an idle block");
endtask

// R3: a walk outstanding across a core reset must not complete a later miss,
// and the TCU's level rises well after the block's
task automatic resets_walk_outstanding();
  bit [35:0] page = page_of(28'h0006100, 8'h32);
  longint    walks = u_tcu.translate_count;
  u_tcu.hold_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "walk before reset");
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_9990_0032, 0);
  assert_core_reset("reset with a walk outstanding");
  u_tcu.restart(60);
  u_tcu.hold_walks = 0;
  wait_cycles(6);
  release_core_reset("reset with a walk outstanding", 1);
  wait_link_up(400, "late peer");
  set_control(1, 1, 0);
  request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, page, "miss after reset");
  request_and_wait(1, 8'h03, SID_MAIN, 0, 20'h0, page_of(28'h0006101, 8'h33), "miss after reset");
endtask

// scan_mode bypasses the reset synchronizers, so with both resets released
// registers and lookups keep working while it is high
task automatic resets_scan_bypass();
  bit [35:0] page = page_of(28'h0006800, 8'h3C);
  @(negedge clk_core);
  scan_mode = 1'b1;
  wait_cycles(4);
  reg_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL read with scan_mode high");
  set_control(1, 1, 0);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "miss with scan_mode high");
  request_and_wait(1, 8'h02, SID_MAIN, 0, 20'h0, page, "hit with scan_mode high");
  @(negedge clk_core);
  scan_mode = 1'b0;
  wait_cycles(4);
endtask

// Ports held quiet through a core reset: s_axi ready low, no m_axi or TCU
// request offered
bit quiet_watch_on = 0;

always @(posedge clk_core)
  if (quiet_watch_on && rst_core_n !== 1'b1) begin
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0)
      fail("s_axi ready high during a core reset");
    if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || tcu_req_valid !== 1'b0)
      fail("m_axi or TCU request offered during a core reset");
  end

// A fill of a fresh entry, whose first lookup must find no error, or
// exactly `expected`
task automatic injection_expect(bit [35:0] page, bit [31:0] expected, string what);
  bit [31:0] info;
  int        found;
  request_and_wait(0, 8'h0D, SID_MAIN, 0, 20'h0, page, what);
  injection_found(page, expected, 32'h0, what, found, info);
  if (expected[1:0] == 2'b00 && found != 0)
    fail($sformatf("%s: fill carried an injection, ERR_INFO 0x%08h", what, info));
  else if (expected[1:0] != 2'b00 && found != 1)
    fail($sformatf("%s: fill did not carry ERR_INJECT 0x%08h, ERR_INFO 0x%08h", what, expected, info));
endtask

// A core reset while an ERR_INJECT write crosses into the core domain,
// asserted a few fabric edges after its address phase. The write's answer
// may be either, ERR_INJECT must read 0 afterwards, and a request and an
// AHB access made in the first cycle after the release are served.
task automatic resets_core_inject_write(int delay);
  bit [31:0] armed   = inject_value(0, 0, 0, 7);
  bit [31:0] written = inject_value(0, 1, 1, 50);
  bit [31:0] first   = 32'h0012_2300;
  bit [31:0] rdata;
  bit [31:0] readback;
  bit        write_error;
  bit        first_error;
  bit        error;
  longint    accepted;
  longint    released;
  string     what = $sformatf("core reset %0d fabric edges into an ERR_INJECT write", delay);

  set_control(1, 0, 0);
  reg_write(REG_ERR_INJECT, armed);
  fork
    reg_access(1, REG_ERR_INJECT, written, 3'b010, rdata, write_error);
    begin
      repeat (delay) @(posedge clk_fabric);
      quiet_watch_on = 1;
      assert_core_reset(what);
    end
  join
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page_of(28'h0006200 + 28'(delay), 8'h40 + 8'(delay)));
  reg_access(1, REG_ERR_INJECT, armed, 3'b010, rdata, error);
  if (!error)
    fail($sformatf("%s: ERR_INJECT write during the reset completed without ERROR", what));
  wait_cycles(6);

  accepted = u_scoreboard.accepted_count[0];
  fork
    begin
      release_core_reset(what, 0);
      quiet_watch_on = 0;
    end
    begin
      #(period_ns * 0.2 + 0.01);
      released = cycle;

      // The scoreboard counts a handshake at the falling edge after it, so
      // the count is read a little later than that edge
      while (u_scoreboard.accepted_count[0] == accepted && cycle - released < 8) begin
        @(negedge clk_core);
        #(period_ns * 0.1);
      end
      if (u_scoreboard.accepted_count[0] == accepted || cycle - released > 4)
        fail($sformatf("%s: request offered at the release accepted %0d edges later, not by the fourth", what,
                       cycle - released));
    end
    reg_access(1, REG_ERR_INJECT, first, 3'b010, rdata, first_error);
  join
  note($sformatf("%s: write answered %s, first-cycle write answered %s", what, write_error ? "ERROR" : "OKAY",
                 first_error ? "ERROR" : "OKAY"));

  reg_read(REG_ERR_INJECT, readback);
  if (readback != (first_error ? 32'h0 : first & ERR_INJECT_FIELDS))
    fail($sformatf("%s: ERR_INJECT reads 0x%08h after a first-cycle write answered %s", what, readback,
                   first_error ? "ERROR" : "OKAY"));
  wait_link_up(400, what);
  wait_quiet(3000, what);
  set_control(1, 0, 0);
  injection_expect(page_of(28'h0006210 + 28'(delay), 8'h48 + 8'(delay)), 32'h0, $sformatf("%s: no injection armed", what));
  reg_write(REG_ERR_INJECT, armed);
  injection_expect(page_of(28'h0006220 + 28'(delay), 8'h50 + 8'(delay)), armed, $sformatf("%s: written again", what));
  reg_write(REG_ERR_INJECT, 32'h0);
  set_control(1, 1, 0);
endtask

// A fabric reset while an ERR_INJECT write is in progress. A transfer that
// the bench drives during the reset must be ignored, ERR_INJECT must read
// one of the two values in full on the first cycle after the release, and
// the next fill must carry what it reads.
task automatic resets_fabric_inject_write(int delay, output bit kept);
  bit [31:0] armed   = inject_value(0, 0, 0, 11);
  bit [31:0] written = inject_value(0, 1, 1, 38);
  bit [31:0] ignored = inject_value(0, 1, 0, 3);
  bit [31:0] rdata;
  bit [31:0] readback;
  bit        error;
  string     what = $sformatf("fabric reset %0d fabric edges into an ERR_INJECT write", delay);

  set_control(1, 0, 0);
  reg_write(REG_ERR_INJECT, armed);
  fork
    reg_access(1, REG_ERR_INJECT, written, 3'b010, rdata, error);
    begin
      repeat (delay) @(posedge clk_fabric);
      #(0.7);
      rst_fabric_n     = 1'b0;
      fabric_checks_on = 0;
    end
  join

  // A write driven by hand while the slave is in reset
  repeat (2) @(negedge clk_fabric);
  u_ahb.hsel   <= #(DRIVE_DELAY) 1'b1;
  u_ahb.htrans <= #(DRIVE_DELAY) 2'b10;
  u_ahb.haddr  <= #(DRIVE_DELAY) REG_ERR_INJECT;
  u_ahb.hwrite <= #(DRIVE_DELAY) 1'b1;
  u_ahb.hsize  <= #(DRIVE_DELAY) 3'b010;
  @(negedge clk_fabric);
  u_ahb.hwdata <= #(DRIVE_DELAY) ignored;
  repeat (2) @(negedge clk_fabric);
  u_ahb.hsel   <= #(DRIVE_DELAY) 1'b0;
  u_ahb.htrans <= #(DRIVE_DELAY) 2'b00;
  repeat (2) @(posedge clk_fabric);

  #(0.4);
  rst_fabric_n = 1'b1;
  reg_access(0, REG_ERR_INJECT, 32'h0, 3'b010, readback, error);
  if (error)
    fail($sformatf("%s: first-cycle read got ERROR", what));
  repeat (4) @(posedge clk_fabric);
  fabric_checks_on = 1;

  readback &= ERR_INJECT_FIELDS;
  kept = (readback == (armed & ERR_INJECT_FIELDS));
  if (!kept && readback != (written & ERR_INJECT_FIELDS))
    fail($sformatf("%s: ERR_INJECT reads 0x%08h, neither 0x%08h nor 0x%08h", what, readback, armed, written));
  else
    injection_expect(page_of(28'h0006300 + 28'(delay), 8'h58 + 8'(delay)), readback,
                     $sformatf("%s: next fill", what));
  reg_write(REG_ERR_INJECT, 32'h0);
  set_control(1, 1, 0);
endtask

task automatic resets_inject_writes();
  bit kept;
  int kept_count = 0;
  for (int delay = 1; delay <= 7; delay += 2)
    resets_core_inject_write(delay);
  for (int delay = 1; delay <= 8; delay++) begin
    resets_fabric_inject_write(delay, kept);
    kept_count += kept;
  end
  note($sformatf("fabric reset in an ERR_INJECT write: old value kept %0d of 8 times", kept_count));
endtask

task automatic run_resets();
  start_block(3, 1);
  warm_load_pages(32);
  note("core reset in traffic");
  resets_core_mid_traffic();
  note("fabric reset in traffic");
  resets_fabric_mid_traffic();
  note("core reset of an idle block");
  resets_idle_core();
  note("core reset with a walk outstanding");
  resets_walk_outstanding();
  note("reset synchronizers bypassed");
  resets_scan_bypass();
  note("resets during an ERR_INJECT write");
  resets_inject_writes();
  note("both resets together");
  rst_fabric_n     = 1'b0;
  fabric_checks_on = 0;
  assert_core_reset("both resets");
  wait_cycles(8);
  rst_fabric_n = 1'b1;
  release_core_reset("both resets", 1);
  repeat (4) @(posedge clk_fabric);
  fabric_checks_on = 1;
  wait_link_up(400, "after both resets");
  reg_expect(REG_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL reset value");
  set_control(1, 1, 0);
  random_traffic(200, 10);
endtask

// ============================================================================
// ahb_mbist
// ============================================================================

task automatic ahb_registers();
  bit [11:0] unlisted[9] = '{12'h00C, 12'h01C, 12'h024, 12'h02C, 12'h038, 12'hFFC, 12'h002, 12'h001, 12'h023};

  reg_expect(REG_CTRL,        32'h0000_0002, 32'hFFFF_FFFF, "CTRL reset value");
  reg_expect(REG_STATUS,      32'h0000_000C, 32'hFFFF_FFFF, "STATUS after reset");
  reg_expect(REG_GINV,        32'h0000_0000, 32'hFFFF_FFFF, "GINV reads zero");
  reg_expect(REG_ERR_STATUS,  32'h0000_0000, 32'hFFFF_FFFF, "ERR_STATUS reset value");
  reg_expect(REG_ERR_INFO,    32'h0000_0000, 32'hFFFF_FFFF, "ERR_INFO reset value");
  reg_expect(REG_ERR_COUNT,   32'h0000_0000, 32'hFFFF_FFFF, "ERR_COUNT reset value");
  reg_expect(REG_ERR_INJECT,  32'h0000_0000, 32'hFFFF_FFFF, "ERR_INJECT reset value");
  reg_expect(REG_BIST_CTRL,   32'h0000_0000, 32'hFFFF_FFFF, "BIST_CTRL reads zero");
  reg_expect(REG_BIST_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "BIST_STATUS reset value");

  reg_write(REG_CTRL, 32'hFFFF_FFF8);
  reg_expect(REG_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, "CTRL ignores unlisted bits");
  reg_write(REG_CTRL, 32'hFFFF_FFFF);
  reg_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL fields");
  trans_enable = 1;
  reg_write(REG_ERR_INJECT, 32'hFFFF_FFFF);
  reg_expect(REG_ERR_INJECT, 32'h003F_3F03, 32'hFFFF_FFFF, "ERR_INJECT fields");
  reg_write(REG_ERR_INJECT, 32'h0);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  reg_expect(REG_STATUS, 32'h0000_000C, 32'hFFFF_FFFF, "STATUS ignores writes");
  reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
  reg_expect(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO ignores writes");
  reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
  reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS ignores writes");

  foreach (unlisted[i]) begin
    reg_expect_error(1, unlisted[i], 3'b010, "unlisted address");
    reg_expect_error(0, unlisted[i], 3'b010, "unlisted address");
  end
  reg_expect_error(1, REG_CTRL, 3'b000, "byte write");
  reg_expect_error(1, REG_CTRL, 3'b001, "halfword write");
  reg_expect_error(0, REG_CTRL, 3'b000, "byte read");
  reg_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after refused writes");
  set_control(1, 1, 0);
endtask

// A bit stuck in one macro must set that macro's FAIL_MASK bit alone
task automatic mbist_stuck_bit(int macro, int address, int bit_index, bit value);
  bit [31:0] status;
  string     what = $sformatf("MBIST with bit %0d of word %0d of macro %0d stuck at %0d", bit_index, address, macro,
                              value);
  rayne_sram_probe_pkg::stick(macro, address, bit_index, value);
  reg_write(REG_BIST_CTRL, 32'h1);
  poll_register(REG_BIST_STATUS, 0, 1'b0, 4000, what, status);
  rayne_sram_probe_pkg::unstick();
  if (status[1] !== 1'b1 || status[2] !== 1'b1 || status[24:16] !== 9'(1 << macro))
    fail($sformatf("%s: BIST_STATUS 0x%08h", what, status));
endtask

// Case (e): no lookup may hit an entry that was cached before MBIST
task automatic mbist_after_traffic();
  bit [35:0] pages[6] = '{page_of(28'h0, 8'h00), page_of(28'h0, 8'h01), page_of(28'h0, 8'h40),
                          page_of(28'h0007000, 8'h02), page_of(28'h0007001, 8'h02), page_of(28'h0007002, 8'h02)};
  int        walked[6];
  foreach (pages[i]) begin
    request_and_wait(0, 8'h01, SID_ZERO, 0, 20'h0, pages[i], "traffic before MBIST");
    request_and_wait(1, 8'h01, SID_MAIN, 0, 20'h0, pages[i], "traffic before MBIST");
  end
  random_traffic(100, 20);
  wait_quiet(3000, "traffic before MBIST");
  run_mbist("MBIST after traffic");
  set_control(1, 0, 0);
  foreach (pages[i])
    walked[i] = translations(SID_ZERO, 0, 20'h0, pages[i]);
  foreach (pages[i]) begin
    request_and_wait(0, 8'h02, SID_ZERO, 0, 20'h0, pages[i], "lookup after MBIST");
    expect_translations(SID_ZERO, 0, 20'h0, pages[i], walked[i] + 1, "lookup after MBIST");
  end
  set_control(1, 1, 0);
endtask

// Case (b): a walk in flight during a global invalidate answers with the old
// translation after it, which the block must discard before walking again
task automatic ginv_walk_in_flight();
  bit [35:0] page = page_of(28'h0007100, 8'h55);
  longint    walks = u_tcu.translate_count;
  bit [2:0]  tag;
  u_tcu.hold_walks   = 1;
  u_tcu.freeze_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  send_to(1, 8'h02, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "walk before GINV");
  tag = u_tcu.last_translate_tag;
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_BBB0_0055, 0);
  global_invalidate("GINV with a walk in flight");
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_translate_count(walks + 2, 400, "TRANSLATE sent again after GINV");
  u_tcu.freeze_walks = 0;
  if (u_tcu.last_translate_tag != tag)
    fail($sformatf("TRANSLATE sent again with tag %0d, not %0d", u_tcu.last_translate_tag, tag));
  wait_quiet(3000, "GINV with a walk in flight");
  expect_translations(SID_MAIN, 0, 20'h0, page, 2, "walk discarded by GINV");
endtask

// R2 with a global invalidate: results held behind a stalled output
task automatic ginv_held_results();
  bit [35:0] page = page_of(28'h0007200, 8'h56);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "GINV warm-up");
  u_ar_slave.hold_low = 1;
  u_aw_slave.hold_low = 1;
  for (int n = 0; n < 6; n++)
    send_to(n % 2, 8'(n), SID_MAIN, 0, 20'h0, page);
  wait_cycles(30);
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_CCC0_0056, 0);
  fork
    global_invalidate("GINV with held results");
    begin
      wait_cycles(40);
      u_ar_slave.hold_low = 0;
      u_aw_slave.hold_low = 0;
    end
  join
  for (int n = 0; n < 4; n++)
    send_to(n % 2, 8'(n), SID_MAIN, 0, 20'h0, page);
  wait_quiet(3000, "GINV with held results");
endtask

// Physical page of the last AR and AW handshakes
bit [35:0] left_page[2];

always @(posedge clk_core) begin
  if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
    left_page[0] = ar_result.addr[47:12];
  if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
    left_page[1] = aw_result.addr[47:12];
end

// The old walk's answer waits in the response buffer behind MBIST when the
// TCU restarts, and a global invalidate follows while MBIST still runs. The
// miss set to be sent again must be marked stale too, so that the read and
// every later lookup take the new mapping. Without final_buffered only a
// non-final FILL_TLB of the old walk waits, and the TCU drops the rest at
// its restart.
task automatic ginv_after_restart(bit final_buffered);
  bit [35:0]  page     = page_of(28'h0007400 + 28'(final_buffered), 8'h57);
  bit [35:0]  new_page = 36'h0_ABC0_0057 + 36'(final_buffered) * 36'h100;
  string      what     = $sformatf("GINV after a TCU restart with %s buffered",
                                    final_buffered ? "the old answer" : "a non-final old fill");
  bit [127:0] message;
  bit [31:0]  status;
  longint     walks = u_tcu.translate_count;
  longint     answered;
  longint     start;

  // Read that misses
  u_tcu.hold_walks = 1;
  send_to(0, 8'h03, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, what);

  // Old answer held by MBIST
  reg_write(REG_BIST_CTRL, 32'h1);
  wait_cycles(40);
  answered = u_tcu.messages_sent + (final_buffered ? 3 : 1);
  if (final_buffered) begin
    u_tcu.release_walks();
  end else begin
    message    = fill_tlb(u_tcu.last_translate_tag, page, ASID_MAIN, VMID_MAIN,
                          find_page(ASID_MAIN, VMID_MAIN, page, current_epoch()));
    message[4] = 1'b0;
    u_tcu.send_raw(message);
  end
  start = cycle;
  while (u_tcu.messages_sent < answered && cycle - start < 40)
    @(posedge clk_core);

  // Restart, new mapping and global invalidate
  wait_cycles(4);
  u_tcu.restart(10);
  u_tcu.hold_walks = 0;
  wait_cycles(3);
  remap(ASID_MAIN, VMID_MAIN, page, new_page, 0);
  global_invalidate(what);
  poll_register(REG_BIST_STATUS, 0, 1'b0, 4000, what, status);
  wait_quiet(3000, what);
  if (left_page[0] != new_page)
    fail($sformatf("%s: read left with PA page 0x%09h, not the new 0x%09h", what, left_page[0], new_page));

  // Later lookups reach the main TLB
  set_control(1, 0, 0);
  for (int write = 0; write < 2; write++) begin
    request_and_wait(write, 8'h04, SID_MAIN, 0, 20'h0, page, what);
    if (left_page[write] != new_page)
      fail($sformatf("%s: later lookup on %s hit PA page 0x%09h, not the new 0x%09h", what, write ? "AW" : "AR",
                     left_page[write], new_page));
  end
  set_control(1, 1, 0);
  expect_translations(SID_MAIN, 0, 20'h0, page, 2, what);
endtask

task automatic run_ahb_mbist();
  u_tcu.request_depth = 2;
  start_block(3, 0);
  note("registers");
  ahb_registers();

  // Case (a): MBIST and INVALIDATE reaching a configured idle block
  note("MBIST on an idle block");
  wait_cycles(200);
  mark_enables();
  run_mbist("MBIST on an idle block");
  expect_enables('{BIST_STEPS_LARGE, BIST_STEPS_LARGE, BIST_STEPS_LARGE, BIST_STEPS_LARGE, BIST_STEPS_LARGE,
                   BIST_STEPS_LARGE, BIST_STEPS_SMALL, BIST_STEPS_SMALL, BIST_STEPS_SMALL}, "MBIST steps");
  note("MBIST with stuck bits");
  mbist_stuck_bit(3, 8'hA5, 77, 1);
  mbist_stuck_bit(7, 6'h2C, 200, 0);
  note("INVALIDATE on an idle block");
  wait_cycles(200);
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "INVALIDATE on an idle block");

  note("MBIST after traffic");
  mbist_after_traffic();
  note("global invalidate with a walk in flight");
  ginv_walk_in_flight();
  note("global invalidate with held results");
  ginv_held_results();
  note("global invalidate after a TCU restart during MBIST");
  ginv_after_restart(1);
  ginv_after_restart(0);

  // R1: credits returned while the block sleeps must still be counted
  note("invalidations on an idle block");
  for (int i = 0; i < 24; i++) begin
    invalidate_and_wait((i % 3 == 0) ? asid_scope(ASID_MAIN, VMID_MAIN) : vmid_scope(VMID_UNUSED), "idle invalidation");
    wait_cycles(30 + pick(30));
  end
  for (int i = 0; i < 12; i++)
    send_to(i % 2, 8'(i % 4), SID_MAIN, 0, 20'h0, page_of(28'h0007300 + 28'(i), 8'(i)));
  wait_quiet(4000, "misses after idle invalidations");
endtask

// ============================================================================
// link
// ============================================================================

// R3: the TCU restarts with misses outstanding, and the block sends them again
task automatic link_peer_restart();
  longint walks = u_tcu.translate_count;
  u_tcu.hold_walks = 1;
  for (int i = 0; i < 4; i++)
    send_to(i % 2, 8'(i), SID_MAIN, 0, 20'h0, page_of(28'h0008000 + 28'(i), 8'(i)));
  wait_translate_count(walks + 4, 200, "misses before the restart");
  u_tcu.restart(30);
  u_tcu.hold_walks = 0;
  wait_quiet(3000, "misses across a TCU restart");
  for (int i = 0; i < 4; i++)
    expect_translations(SID_MAIN, 0, 20'h0, page_of(28'h0008000 + 28'(i), 8'(i)), 2, "miss sent again");
endtask

// Case (c): tcu_peer_up falls during a sweep and returns before it ends
task automatic link_restart_during_sweep();
  bit [35:0] page = load_page(5);
  longint    entered;
  start_traffic(1, 16);
  wait_cycles(50);
  remap(ASID_LOAD + 1, VMID_LOAD, page, 36'h0_DDD0_0005, 0);
  u_tcu.invalidate(asid_scope(ASID_LOAD + 1, VMID_LOAD));
  while (u_tcu.inv_entering || !u_tcu.inv_outstanding)
    @(posedge clk_core);
  entered = cycle;
  wait_cycles(30);
  u_tcu.restart(20);
  while (u_tcu.link_rise_time < u_tcu.inv_enter_time)
    @(posedge clk_core);
  if (cycle - entered < swept_sets(asid_scope(ASID_LOAD + 1, VMID_LOAD)))
    fail($sformatf("tcu_link_up rose %0d cycles after a 256-set INVALIDATE entered", cycle - entered));
  wait_cycles(200);
  stop_traffic("restart during a sweep");
endtask

// R2: a final fill for a page, then an INVALIDATE of it, while requests wait
// to replay and the outputs are stalled
task automatic link_fill_then_invalidate();
  bit [35:0] page = page_of(28'h0008100, 8'h66);
  longint    walks = u_tcu.translate_count;
  u_tcu.hold_walks    = 1;
  u_ar_slave.hold_low = 1;
  u_aw_slave.hold_low = 1;
  for (int n = 0; n < 10; n++)
    send_to(n % 2, 8'(n % 3), SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "walk before the invalidation");
  wait_cycles(20);
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  while (u_tcu.walks_in_flight() > 0 && u_tcu.out_queue.size() == 0)
    @(posedge clk_core);
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_EEE0_0066, 1);
  u_tcu.invalidate(va_scope(ASID_MAIN, VMID_MAIN, page, 6'd0));
  wait_cycles(300);
  u_ar_slave.hold_low = 0;
  u_aw_slave.hold_low = 0;
  u_tcu.wait_invalidation(4000);
  wait_quiet(3000, "fill then invalidate");
endtask

// An invalidation during a long walk, with AW results held behind it
task automatic link_long_walk();
  bit [35:0] page = page_of(28'h0008200, 8'h77);
  longint    walks = u_tcu.translate_count;
  warm_load_pages(8);
  u_tcu.hold_walks = 1;
  send_to(1, 8'h01, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "long walk");
  for (int i = 0; i < 6; i++)
    send(1, load_request(i, 8'(i + 2)));
  wait_cycles(40);
  remap(ASID_LOAD + 2, VMID_LOAD, load_page(2), 36'h0_F0F0_0002, 0);
  start_traffic(1, 8);
  invalidate_and_wait(asid_scope(ASID_LOAD + 2, VMID_LOAD), "invalidation during a long walk");
  note($sformatf("sweep during a long walk took %0d cycles", u_tcu.sweep_cycles));
  if (u_tcu.sweep_cycles > SWEEP_LIMIT)
    fail($sformatf("INV_DONE took %0d cycles with held AW results", u_tcu.sweep_cycles));
  if (u_tcu.walks_in_flight() == 0)
    fail("walk ended before INV_DONE");
  traffic_on = 0;
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_quiet(3000, "long walk");
endtask

// Case (d): two ways of one set hold different translations of one page
// while a sweep from set 0 runs
task automatic link_two_ways();
  bit [35:0] page = page_of(28'h0008300, 8'hF0);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "two ways warm-up");
  begin_change(stamp());
  set_page(ASID_MAIN, VMID_MAIN, page, mapping(36'h0_1110_00F0, 1, 0, 1));
  u_tcu.invalidate(asid_scope(ASID_MAIN, VMID_MAIN));
  while (u_tcu.inv_entering || !u_tcu.inv_outstanding)
    @(posedge clk_core);
  send_to(0, 8'h02, SID_SHARE, 0, 20'h0, page);
  for (int n = 0; n < 200 && u_tcu.inv_outstanding; n++) begin
    @(negedge clk_core);
    if (backlog(n % 2) < 2)
      send_to(n % 2, 8'(n % 4), (n % 3) ? SID_MAIN : SID_SHARE, 0, 20'h0, page);
  end
  u_tcu.wait_invalidation(4000);
  for (int n = 0; n < 8; n++)
    send_to(n % 2, 8'(n % 4), (n % 3) ? SID_MAIN : SID_SHARE, 0, 20'h0, page);
  wait_quiet(3000, "two ways of one set");
endtask

// PM1: a core reset while both levels are high and a walk is outstanding.
// The response buffer must not overflow and the old walk must reach nothing.
task automatic link_pm1_reset_with_walk();
  bit [35:0] page = page_of(28'h0008400, 8'h21);
  longint    walks = u_tcu.translate_count;
  u_tcu.hold_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "PM1 walk");
  remap(ASID_MAIN, VMID_MAIN, page, 36'h0_A1A0_0021, 0);
  u_tcu.hold_walks = 0;
  core_reset(4, "PM1 core reset with a walk outstanding");
  wait_link_up(400, "PM1");
  set_control(1, 1, 0);
  request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, page, "PM1 miss after the reset");
  request_and_wait(1, 8'h03, SID_MAIN, 0, 20'h0, page, "PM1 hit after the reset");
endtask

// PM2: tcu_peer_up falls during a sweep while a TRANSLATE goes out. The
// TRANSLATE must be sent again with its own tag once the link is back.
task automatic link_pm2_restart_with_translate();
  bit [35:0] page = page_of(28'h0008500, 8'h22);
  longint    walks;
  bit [2:0]  tag;
  start_traffic(1, 8);
  wait_cycles(20);
  u_tcu.invalidate(asid_scope(ASID_LOAD + 3, VMID_LOAD));
  while (u_tcu.inv_entering || !u_tcu.inv_outstanding)
    @(posedge clk_core);
  walks = u_tcu.translate_count;
  u_tcu.hold_walks = 1;
  send_to(1, 8'h09, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "PM2 TRANSLATE");
  tag = u_tcu.last_translate_tag;
  u_tcu.restart(4);
  u_tcu.hold_walks = 0;
  wait_translate_count(walks + 2, 3000, "PM2 TRANSLATE sent again");
  if (u_tcu.last_translate_tag != tag)
    fail($sformatf("PM2: TRANSLATE sent again with tag %0d, not its own tag %0d", u_tcu.last_translate_tag, tag));
  stop_traffic("PM2");
  expect_translations(SID_MAIN, 0, 20'h0, page, 2, "PM2 TRANSLATE across a TCU restart");
endtask

// PM3: a core reset while both levels are high, then a TCU restart followed
// by a core reset before tcu_link_up rises again
task automatic link_pm3_reset_and_restart();
  longint start;
  core_reset(4, "PM3 core reset with both levels high");
  wait_link_up(400, "PM3 after the core reset");
  u_tcu.restart(10);
  start = cycle;
  while (tcu_link_up === 1'b1 && cycle - start < 20)
    @(posedge clk_core);
  core_reset(4, "PM3 core reset during a TCU restart");
  wait_link_up(400, "PM3 after the restart and the reset");
  set_control(1, 1, 0);
  random_traffic(40, 50);
  wait_quiet(3000, "PM3 traffic");
endtask

// PM4: a minimum core reset one cycle after tcu_link_up rises, with the
// TCU answering each change of tcu_link_up after its longest delay
task automatic link_pm4_reset_in_round_trip();
  u_tcu.answer_delay = 5;
  assert_core_reset("PM4 first reset");
  wait_cycles(4);
  release_core_reset("PM4 first reset", 1);
  while (tcu_link_up !== 1'b1)
    @(posedge clk_core);
  @(posedge clk_core);
  assert_core_reset("PM4 reset in the round trip");
  wait_cycles(4);
  release_core_reset("PM4 reset in the round trip", 1);
  wait_link_up(400, "PM4");
  set_control(1, 1, 0);
  random_traffic(60, 60);
  wait_quiet(3000, "PM4 traffic");
  u_tcu.answer_delay = 3;
endtask

// PM5: a final fill with the old translation arrives around the clear of a
// global invalidate, after which the page takes the new translation
task automatic link_pm5_fill_at_ginv();
  bit [35:0] page;
  longint    walks;
  for (int offset = 0; offset < 12; offset++) begin
    page = page_of(28'h0008600 + 28'(offset), 8'h23);
    u_tcu.hold_walks   = 1;
    u_tcu.freeze_walks = 1;
    walks = u_tcu.translate_count;
    send_to(1, 8'h01, SID_MAIN, 0, 20'h0, page);
    wait_translate_count(walks + 1, 200, "PM5 walk");
    remap(ASID_MAIN, VMID_MAIN, page, 36'h0_A5A0_0023 + 36'(offset << 8), 0);
    fork
      global_invalidate("PM5 global invalidate");
      begin
        wait_cycles(offset);
        u_tcu.hold_walks = 0;
        u_tcu.release_walks();
      end
    join
    wait_quiet(3000, "PM5 request");
    u_tcu.freeze_walks = 0;
    // Only when the old fill was taken before the clear must the page miss
    // again, because a walk sent again after the clear fills the new one
    walks = translations(SID_MAIN, 0, 20'h0, page);
    request_and_wait(0, 8'h02, SID_MAIN, 0, 20'h0, page, "PM5 lookup after GINV");
    if (walks == 1)
      expect_translations(SID_MAIN, 0, 20'h0, page, 2, "PM5 lookup after GINV misses");
  end
endtask

// Rules 7 to 9: the TCU answers the fall of tcu_link_up at a core reset after
// its longest delay, so tcu_peer_up is still high when the reset ends. The
// block must keep tcu_link_up low until tcu_peer_up has fallen.
task automatic link_peer_held_through_reset();
  bit [35:0] page = page_of(28'h0008900, 8'h25);
  longint    start;
  u_tcu.fall_delay = 5;
  core_reset(1, "core reset with tcu_peer_up held");
  start = cycle;
  while (tcu_peer_up === 1'b1 && tcu_link_up === 1'b0 && cycle - start < 20)
    @(posedge clk_core);
  if (tcu_peer_up === 1'b1 && tcu_link_up !== 1'b0)
    fail("tcu_link_up rose while tcu_peer_up was still high after a core reset");
  else if (tcu_peer_up === 1'b1)
    fail("tcu_peer_up never fell after a core reset");
  u_tcu.fall_delay = 0;
  wait_link_up(400, "core reset with tcu_peer_up held");
  set_control(1, 1, 0);
  request_and_wait(0, 8'h01, SID_MAIN, 0, 20'h0, page, "miss after the held reset");
  request_and_wait(1, 8'h02, SID_MAIN, 0, 20'h0, page, "hit after the held reset");
endtask

// A TCU that grants more request credits than the count holds. The grant is
// taken in full before any miss, then 24 misses go out on both channels.
task automatic link_large_grant(int grant);
  string     what = $sformatf("grant of %0d request credits", grant);
  bit [35:0] pages[24];
  int        walk_min = u_tcu.walk_min;
  int        walk_max = u_tcu.walk_max;
  longint    start;
  longint    walks;

  foreach (pages[n])
    pages[n] = page_of(28'h0008D00 + 28'(grant), 8'(n * 11));

  // Restart with the grant
  u_tcu.request_depth = grant;
  u_tcu.restart(10);
  start = cycle;
  while (tcu_peer_up === 1'b1 && cycle - start < 20)
    @(posedge clk_core);
  wait_link_up(400, what);
  start = cycle;
  while (u_tcu.credits_to_send > 0 && cycle - start < grant)
    @(posedge clk_core);
  wait_cycles(2);

  // Misses, with short walks to keep the case brief
  u_tcu.walk_min = 2;
  u_tcu.walk_max = 8;
  walks = u_tcu.translate_count;
  foreach (pages[n])
    send_to(n % 2, 8'(n % 4), SID_MAIN, 0, 20'h0, pages[n]);
  start = cycle;
  while (u_tcu.translate_count == walks && cycle - start < 100)
    @(posedge clk_core);
  if (u_tcu.translate_count == walks) begin
    fail($sformatf("%s: no TRANSLATE in 100 cycles with 24 misses waiting", what));
  end else begin
    wait_quiet(3000, what);
    foreach (pages[n])
      expect_translations(SID_MAIN, 0, 20'h0, pages[n], 1, what);
  end
  u_tcu.walk_min = walk_min;
  u_tcu.walk_max = walk_max;
endtask

// A TCU that grants eight request credits: INV_DONE goes out with all eight
// free, and with one taken by a walk
task automatic link_eight_credits();
  bit [35:0] page = page_of(28'h0008A00, 8'h26);
  longint    start;
  longint    walks;
  u_tcu.request_depth = 8;
  u_tcu.restart(10);
  start = cycle;
  while (tcu_peer_up === 1'b1 && cycle - start < 20)
    @(posedge clk_core);
  wait_link_up(400, "eight request credits");
  wait_cycles(20);
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "INVALIDATE with eight free credits");

  walks = u_tcu.translate_count;
  u_tcu.hold_walks = 1;
  send_to(0, 8'h01, SID_MAIN, 0, 20'h0, page);
  wait_translate_count(walks + 1, 200, "walk with eight credits");
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "INVALIDATE with seven free credits");
  u_tcu.hold_walks = 0;
  u_tcu.release_walks();
  wait_quiet(3000, "walk with eight credits");
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "INVALIDATE with eight credits returned");
endtask

task automatic run_link();
  start_block(60, 1);
  warm_load_pages(16);
  note("TCU restart with misses outstanding");
  link_peer_restart();
  note("TCU restart during a sweep");
  link_restart_during_sweep();
  note("fill then invalidate with waiting replays");
  link_fill_then_invalidate();
  note("invalidation during a long walk");
  link_long_walk();
  note("two ways of one set during a sweep");
  link_two_ways();
  note("PM1 core reset with a walk outstanding");
  link_pm1_reset_with_walk();
  note("PM2 TCU restart with a TRANSLATE going out");
  link_pm2_restart_with_translate();
  note("PM3 core reset and TCU restart");
  link_pm3_reset_and_restart();
  note("PM4 core reset in the link round trip");
  link_pm4_reset_in_round_trip();
  note("PM5 fill in flight at a global invalidate");
  link_pm5_fill_at_ginv();
  note("tcu_peer_up held through a core reset");
  link_peer_held_through_reset();
  note("grants of 64 and more request credits");
  link_large_grant(64);
  link_large_grant(100);
  link_large_grant(255);
  note("eight request credits");
  link_eight_credits();
  note("credit-limited link");
  u_tcu.credit_delay = 12;
  u_tcu.walk_min     = 2;
  u_tcu.walk_max     = 40;
  random_traffic(300, 30);
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "credit-limited invalidation");
endtask
