// ============================================================================
// rayne_power_start.svh  Configured start of the power runs
// ============================================================================

// Power-up and MBIST, then every queue, miss and micro-TLB entry and the
// sweep registers written once, and the caches filled with the pages of the
// workload. The march writes every word of all nine macros, so the RAM stage
// never reads an unwritten word. The warm-up note must stay last, because
// the power windows and the SRAM-enable counters start from it. Sign-off
// starts its own power window at the figure line.
task automatic start_power_run(int pages);
  start_block(3, 1);
  run_mbist("power-run MBIST");

  // Eight misses in each ingress queue, held there by the downstream ports
  u_ar_slave.hold_low = 1;
  u_aw_slave.hold_low = 1;
  for (int i = 0; i < 16; i++)
    send(i % 2, load_request(i, 8'(i / 2)));
  wait_cycles(200);
  u_ar_slave.hold_low = 0;
  u_aw_slave.hold_low = 0;
  wait_quiet(4000, "power-run queue fill");

  // Sweep registers
  invalidate_and_wait(vmid_scope(VMID_UNUSED), "power-run sweep");

  // A micro-TLB entry is filled only by a main-TLB hit, so every page is
  // looked up twice
  warm_load_pages(pages);
  warm_load_pages(pages);

  $display("FIGURE workload_start_ns %0d", longint'($realtime));
  note("warm-up done");
endtask
