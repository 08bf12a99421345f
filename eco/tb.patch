--- a/tb/rayne_tbu_runs.svh
+++ b/tb/rayne_tbu_runs.svh
@@ -669,19 +669,23 @@
 // ============================================================================
 
 // The fill that the injection hits goes to macro `macro`: earlier fills of
-// the same set occupy the lower ways first.
-task automatic ecc_step(int macro, bit double_error, int bit_index, bit irq_enable);
-  bit [15:0] sid   = SID_MAIN;
-  bit        ssv   = 0;
-  bit [19:0] ssid  = 20'h0;
+// the same set occupy the lower ways first. A codeword that the word lacks
+// leaves the fill unchanged, so nothing may be logged.
+task automatic ecc_step(int macro, bit double_error, int bit_index, bit irq_enable, int codeword = 0);
+  bit [15:0] sid      = SID_MAIN;
+  bit        ssv      = 0;
+  bit [19:0] ssid     = 20'h0;
+  bit [31:0] inject   = inject_value(macro, codeword, double_error, bit_index);
+  bit [7:0]  syndrome = inject_syndrome(inject);
+  bit        injected = (syndrome != 8'h0);
   bit [35:0] page;
   bit [7:0]  set;
-  bit [7:0]  syndrome;
   bit [31:0] data;
   int        corrected;
   int        uncorrectable;
   int        walks;
-  string     what = $sformatf("%s error in macro %0d bit %0d", double_error ? "double" : "single", macro, bit_index);
+  string     what = $sformatf("%s error in macro %0d codeword %0d bit %0d", double_error ? "double" : "single",
+                              macro, codeword, bit_index);
 
   global_invalidate(what);
   set = 8'h10 + 8'(macro * 17);
@@ -691,7 +695,7 @@
   reg_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000, "ERR_INFO after clearing");
 
   // Armed before the fills of the lower ways, which must not take it
-  reg_write(REG_ERR_INJECT, {10'h0, 6'(bit_index), 4'h0, 4'(macro), 6'h0, double_error, !double_error});
+  reg_write(REG_ERR_INJECT, inject);
 
   case (macro)
     0, 1, 2, 3: begin
@@ -717,13 +721,14 @@
       end
     end
   endcase
-  reg_expect(REG_ERR_INJECT, {30'h0, double_error, !double_error}, 32'h3, $sformatf("%s: armed after other fills", what));
+  reg_expect(REG_ERR_INJECT, inject, ERR_INJECT_FIELDS, $sformatf("%s: armed after other fills", what));
   reg_expect(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: no error in the other fills", what));
 
   walks = translations(sid, ssv, ssid, page);
 
   request_and_wait(1, 8'h02, sid, ssv, ssid, page, what);
-  reg_expect(REG_ERR_INJECT, 32'h0, 32'h3, "injection used by the fill");
+  reg_expect(REG_ERR_INJECT, inject_after_fill(inject), ERR_INJECT_FIELDS,
+             $sformatf("%s: injection used by the fill", what));
   wait_cycles(10);
   request_and_wait(0, 8'h03, sid, ssv, ssid, page, what);
   wait_cycles(10);
@@ -731,27 +736,34 @@
   reg_read(REG_ERR_COUNT, data);
   corrected     = data[15:0];
   uncorrectable = data[31:16];
-  if (double_error) begin
+  if (!injected) begin
+    if (data != 32'h0)
+      fail($sformatf("%s: ERR_COUNT 0x%08h after a fill written unchanged", what, data));
+    expect_translations(sid, ssv, ssid, page, walks + 1, $sformatf("%s: unchanged entry used", what));
+  end else if (double_error) begin
     if (uncorrectable != 1 || corrected != 0)
       fail($sformatf("%s: ERR_COUNT 0x%08h", what, data));
     expect_translations(sid, ssv, ssid, page, walks + 2, $sformatf("%s: entry dropped and walked again", what));
-    syndrome = hsiao_column(bit_index) ^ hsiao_column((bit_index + 1) % 64);
   end else begin
     if (corrected < 1 || corrected > 2 || uncorrectable != 0)
       fail($sformatf("%s: ERR_COUNT 0x%08h", what, data));
     expect_translations(sid, ssv, ssid, page, walks + 1, $sformatf("%s: corrected entry used", what));
-    syndrome = hsiao_column(bit_index);
   end
 
   reg_read(REG_ERR_STATUS, data);
-  if (data[0] !== !double_error || data[1] !== double_error || data[2] !== (corrected > 1))
+  if (data[0] !== (injected && !double_error) || data[1] !== (injected && double_error) ||
+      data[2] !== (corrected > 1))
     fail($sformatf("%s: ERR_STATUS 0x%08h", what, data));
-  reg_expect(REG_ERR_INFO, {1'b1, 7'h0, syndrome, set, 1'b0, 2'b00, double_error, 4'(macro)}, 32'h80FF_FF7F,
-             what);
+  if (injected)
+    reg_expect(REG_ERR_INFO, {1'b1, 7'h0, syndrome, set, 1'b0, 2'(codeword), double_error, 4'(macro)},
+               32'h80FF_FF7F, what);
+  else
+    reg_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000, $sformatf("%s: nothing logged", what));
 
   repeat (4) @(posedge clk_fabric);
-  if (ahb_irq !== irq_enable)
-    fail($sformatf("%s: ahb_irq %b with IRQ_EN %0d and an error logged", what, ahb_irq, irq_enable));
+  if (ahb_irq !== (irq_enable && injected))
+    fail($sformatf("%s: ahb_irq %b with IRQ_EN %0d and %s", what, ahb_irq, irq_enable,
+                   injected ? "an error logged" : "nothing logged"));
   reg_write(REG_ERR_STATUS, 32'h7);
   repeat (4) @(posedge clk_fabric);
   if (ahb_irq !== 1'b0)
@@ -861,7 +873,7 @@
     address = sid[5:0] ^ ssid[5:0];
 endtask
 
-// One decoder beyond codeword 0, which ERR_INJECT cannot reach. Six single
+// One decoder beyond codeword 0, reached through the SRAM probes. Six single
 // errors, one of each syndrome class, are corrected in turn on one entry,
 // and two double errors each drop it and make the page walk again.
 task automatic ecc_decoder(int macro, int codeword);
@@ -945,6 +957,9 @@
     for (int codeword = 1; codeword < ((macro < 6) ? 2 : 4); codeword++)
       ecc_decoder(macro, codeword);
 
+  note("ERR_INJECT codeword select");
+  ecc_inject_cases();
+
   set_control(1, 0, 0);
   ecc_step(0, 0, 9, 0);
   set_control(1, 1, 0);
@@ -953,6 +968,63 @@
 endtask
 
 // ============================================================================
+// ecc_inject
+// ============================================================================
+
+// MACRO 9 to 15 selects no macro, so the fills of a fresh entry into the
+// main TLB, STE and CD ways leave the injection armed and the words intact.
+task automatic ecc_no_macro(int macro_field, bit double_error);
+  bit [35:0] page   = page_of(28'h0005E00 + 28'(macro_field), 8'h66);
+  bit [31:0] inject = inject_value(macro_field, 3 - macro_field % 4, double_error, macro_field * 3);
+  int        walks;
+  string     what = $sformatf("MACRO %0d", macro_field);
+
+  global_invalidate(what);
+  reg_write(REG_ERR_STATUS, 32'h7);
+  reg_write(REG_ERR_COUNT, 32'h0);
+  reg_write(REG_ERR_INJECT, inject);
+  walks = translations(SID_MAIN, 0, 20'h0, page);
+  request_and_wait(1, 8'h05, SID_MAIN, 0, 20'h0, page, what);
+  request_and_wait(0, 8'h06, SID_MAIN, 0, 20'h0, page, what);
+  reg_expect(REG_ERR_INJECT, inject_after_fill(inject), ERR_INJECT_FIELDS, $sformatf("%s: still armed", what));
+  reg_expect(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: nothing injected", what));
+  reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, $sformatf("%s: nothing injected", what));
+  expect_translations(SID_MAIN, 0, 20'h0, page, walks + 1, $sformatf("%s: entry kept", what));
+  reg_write(REG_ERR_INJECT, 32'h0);
+endtask
+
+// Every codeword of every macro through ERR_INJECT alone, the codewords that
+// the two-codeword macros lack, and MACRO values beyond the last macro
+task automatic ecc_inject_cases();
+  for (int macro = 0; macro < 9; macro++)
+    for (int codeword = 0; codeword < macro_codewords(macro); codeword++) begin
+      ecc_step(macro, 0, (macro * 13 + codeword * 17 + 5) % 64, 1, codeword);
+      ecc_step(macro, 1, (macro * 29 + codeword * 23 + 7) % 64, 1, codeword);
+    end
+  ecc_step(1, 1, 63, 1, 1);
+  ecc_step(8, 1, 63, 1, 3);
+  ecc_step(6, 0, 60, 1, 2);
+
+  note("codewords 2 and 3 in the two-codeword macros");
+  for (int macro = 0; macro < 6; macro++)
+    for (int codeword = 2; codeword < 4; codeword++)
+      ecc_step(macro, (macro + codeword) % 2, (macro * 11 + codeword * 7) % 64, 1, codeword);
+
+  note("MACRO beyond the last macro");
+  ecc_no_macro(9, 0);
+  ecc_no_macro(15, 1);
+endtask
+
+task automatic run_ecc_inject();
+  start_block(3, 1);
+  set_control(1, 0, 1);
+  ecc_inject_cases();
+  set_control(1, 1, 0);
+  for (int i = 0; i < 16; i++)
+    request_and_wait(i % 2, 8'(i), SID_MAIN, 0, 20'h0, page_of(28'h0005000, 8'h10), "after ECC injection");
+endtask
+
+// ============================================================================
 // resets
 // ============================================================================
 
@@ -1139,7 +1211,7 @@
   reg_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL fields");
   trans_enable = 1;
   reg_write(REG_ERR_INJECT, 32'hFFFF_FFFF);
-  reg_expect(REG_ERR_INJECT, 32'h003F_0F03, 32'hFFFF_FFFF, "ERR_INJECT fields");
+  reg_expect(REG_ERR_INJECT, 32'h003F_3F03, 32'hFFFF_FFFF, "ERR_INJECT fields");
   reg_write(REG_ERR_INJECT, 32'h0);
   reg_write(REG_STATUS, 32'hFFFF_FFFF);
   reg_expect(REG_STATUS, 32'h0000_000C, 32'hFFFF_FFFF, "STATUS ignores writes");
--- a/tb/rayne_tbu_tb.sv
+++ b/tb/rayne_tbu_tb.sv
@@ -789,6 +789,7 @@
       "ordering":         run_ordering();
       "misses":           run_misses();
       "ecc":              run_ecc();
+      "ecc_inject":       run_ecc_inject();
       "resets":           run_resets();
       "ahb_mbist":        run_ahb_mbist();
       "link":             run_link();
--- a/model/rayne_model_pkg.sv
+++ b/model/rayne_model_pkg.sv
@@ -698,4 +698,41 @@
     return 8'h0;
   endfunction
 
+  // ==========================================================================
+  // Error injection
+  // ==========================================================================
+
+  localparam bit [31:0] ERR_INJECT_FIELDS = 32'h003F_3F03;
+
+  function automatic int macro_codewords(int macro);
+    if (macro < 6)
+      return 2;
+    if (macro < 9)
+      return 4;
+    return 0;
+  endfunction
+
+  function automatic bit [31:0] inject_value(int macro, int codeword, bit double_error, int position);
+    return {10'h0, 6'(position), 2'h0, 2'(codeword), 4'(macro), 6'h0, double_error, !double_error};
+  endfunction
+
+  // ERR_INJECT after a fill into a macro: every field reads as written, and
+  // SINGLE and DOUBLE clear unless MACRO selects no macro
+  function automatic bit [31:0] inject_after_fill(bit [31:0] written);
+    if (written[11:8] > 4'd8)
+      return written & ERR_INJECT_FIELDS;
+    return written & ERR_INJECT_FIELDS & ~32'h3;
+  endfunction
+
+  // Syndrome that the armed injection leaves in its codeword, zero where the
+  // fill is written unchanged. DOUBLE wins over SINGLE.
+  function automatic bit [7:0] inject_syndrome(bit [31:0] written);
+    int position = int'(written[21:16]);
+    if (!(written[0] | written[1]) || int'(written[13:12]) >= macro_codewords(int'(written[11:8])))
+      return 8'h0;
+    if (written[1])
+      return hsiao_column(position) ^ hsiao_column((position + 1) % 64);
+    return hsiao_column(position);
+  endfunction
+
 endpackage
