--- a/rtl/rayne_cache_array.sv
+++ b/rtl/rayne_cache_array.sv
@@ -24,6 +24,7 @@
   input  logic                  inject_double,
   input  logic [3:0]            inject_macro,
   input  logic [5:0]            inject_bit,
+  input  logic [1:0]            inject_codeword,
   output logic                  inject_used,
 
   // Memory test
@@ -181,6 +182,7 @@
       .inject_single      (macro_inject[w] & inject_single),
       .inject_double      (macro_inject[w] & inject_double),
       .inject_bit         (inject_bit),
+      .inject_codeword    (inject_codeword),
       .bist_active        (bist_active),
       .bist_ce            (bist_ce_large),
       .bist_we            (bist_we),
@@ -260,6 +262,7 @@
       .inject_single      (macro_inject[MACRO] & inject_single),
       .inject_double      (macro_inject[MACRO] & inject_double),
       .inject_bit         (inject_bit),
+      .inject_codeword    (inject_codeword),
       .bist_active        (bist_active),
       .bist_ce            (bist_ce_small),
       .bist_we            (bist_we),
--- a/rtl/rayne_config_slice.sv
+++ b/rtl/rayne_config_slice.sv
@@ -20,6 +20,7 @@
   input  logic                  inject_single,
   input  logic                  inject_double,
   input  logic [5:0]            inject_bit,
+  input  logic [1:0]            inject_codeword,
 
   // Memory test
   input  logic                  bist_active,
@@ -69,6 +70,7 @@
     .inject_single      (inject_single),
     .inject_double      (inject_double),
     .inject_bit         (inject_bit),
+    .inject_codeword    (inject_codeword),
     .read_data          (entry),
     .read_corrected     (read_corrected),
     .read_uncorrectable (read_uncorrectable),
--- a/rtl/rayne_regs.sv
+++ b/rtl/rayne_regs.sv
@@ -28,6 +28,7 @@
   output logic        inject_double,
   output logic [3:0]  inject_macro,
   output logic [5:0]  inject_bit,
+  output logic [1:0]  inject_codeword,
   input  logic        inject_used,
 
   // Status
@@ -293,6 +294,7 @@
   logic       inject_double_q;
   logic [3:0] inject_macro_q;
   logic [5:0] inject_bit_q;
+  logic [1:0] inject_codeword_q;
 
   rayne_clock_gate u_inject_field_gate (
     .clk         (clk),
@@ -303,11 +305,13 @@
 
   always_ff @(posedge inject_field_clk) begin
     if (rst) begin
-      inject_macro_q <= '0;
-      inject_bit_q   <= '0;
+      inject_macro_q    <= '0;
+      inject_bit_q      <= '0;
+      inject_codeword_q <= '0;
     end else begin
-      inject_macro_q <= reg_wdata[11:8];
-      inject_bit_q   <= reg_wdata[21:16];
+      inject_macro_q    <= reg_wdata[11:8];
+      inject_bit_q      <= reg_wdata[21:16];
+      inject_codeword_q <= reg_wdata[13:12];
     end
   end
 
@@ -373,6 +377,7 @@
         read_value[0]     = inject_single_q;
         read_value[1]     = inject_double_q;
         read_value[11:8]  = inject_macro_q;
+        read_value[13:12] = inject_codeword_q;
         read_value[21:16] = inject_bit_q;
       end
       BIST_STATUS: begin
@@ -408,15 +413,16 @@
   // Outputs
   // ==========================================================================
 
-  assign reg_done      = done_q;
-  assign irq_level     = irq_q;
-  assign trans_enable  = trans_enable_q;
-  assign utlb_enable   = utlb_enable_q;
-  assign ginv_start    = ginv_start_q;
-  assign bist_start    = bist_start_q;
-  assign inject_single = inject_single_q;
-  assign inject_double = inject_double_q;
-  assign inject_macro  = inject_macro_q;
-  assign inject_bit    = inject_bit_q;
+  assign reg_done        = done_q;
+  assign irq_level       = irq_q;
+  assign trans_enable    = trans_enable_q;
+  assign utlb_enable     = utlb_enable_q;
+  assign ginv_start      = ginv_start_q;
+  assign bist_start      = bist_start_q;
+  assign inject_single   = inject_single_q;
+  assign inject_double   = inject_double_q;
+  assign inject_macro    = inject_macro_q;
+  assign inject_bit      = inject_bit_q;
+  assign inject_codeword = inject_codeword_q;
 
 endmodule
--- a/rtl/rayne_tbu.sv
+++ b/rtl/rayne_tbu.sv
@@ -387,6 +387,7 @@
   logic        inject_double;
   logic [3:0]  inject_macro;
   logic [5:0]  inject_bit;
+  logic [1:0]  inject_codeword;
   logic        inject_used;
   logic        ginv_busy;
   logic        inval_busy;
@@ -449,6 +450,7 @@
     .inject_double       (inject_double),
     .inject_macro        (inject_macro),
     .inject_bit          (inject_bit),
+    .inject_codeword     (inject_codeword),
     .inject_used         (inject_used),
     .ginv_busy           (ginv_busy),
     .inval_busy          (inval_busy),
@@ -894,6 +896,7 @@
     .inject_double       (inject_double),
     .inject_macro        (inject_macro),
     .inject_bit          (inject_bit),
+    .inject_codeword     (inject_codeword),
     .inject_used         (inject_used),
     .bist_active         (bist_active),
     .bist_ce_large       (bist_ce_large),
--- a/rtl/rayne_tlb_slice.sv
+++ b/rtl/rayne_tlb_slice.sv
@@ -20,6 +20,7 @@
   input  logic                  inject_single,
   input  logic                  inject_double,
   input  logic [5:0]            inject_bit,
+  input  logic [1:0]            inject_codeword,
 
   // Memory test
   input  logic                  bist_active,
@@ -79,6 +80,7 @@
     .inject_single      (inject_single),
     .inject_double      (inject_double),
     .inject_bit         (inject_bit),
+    .inject_codeword    (inject_codeword),
     .read_data          (entry),
     .read_corrected     (read_corrected),
     .read_uncorrectable (read_uncorrectable),
--- a/rtl/rayne_way_store.sv
+++ b/rtl/rayne_way_store.sv
@@ -23,6 +23,7 @@
   input  logic                  inject_single,
   input  logic                  inject_double,
   input  logic [5:0]            inject_bit,
+  input  logic [1:0]            inject_codeword,
 
   // RAM stage register
   output logic [DATA_WIDTH-1:0] read_data,
@@ -49,6 +50,7 @@
 
   logic [WORD_WIDTH-1:0] fill_word;
   logic [63:0]           inject_mask;
+  logic [WORD_WIDTH-1:0] inject_word;
 
   for (genvar k = 0; k < CODEWORDS; k++) begin : g_encode
     rayne_ecc_encode u_encode (
@@ -64,6 +66,15 @@
     inject_mask[6'(inject_bit + 6'd1)] = inject_double;
   end
 
+  // Codewords 2 and 3 select nothing in a two-codeword word, so that fill
+  // is written unchanged
+  always_comb begin
+    inject_word = '0;
+    for (int k = 0; k < CODEWORDS; k++)
+      if (inject_codeword == 2'(k))
+        inject_word[64*k +: 64] = inject_mask;
+  end
+
   // ==========================================================================
   // Macro
   // ==========================================================================
@@ -78,7 +89,7 @@
   assign ram_we    = bist_active ? bist_we : fill_write;
   assign ram_addr  = bist_active ? bist_addr : addr;
   assign ram_wdata = bist_active ? {WORD_WIDTH{bist_pattern}}
-                                 : fill_word ^ {{(WORD_WIDTH-64){1'b0}}, inject_mask};
+                                 : fill_word ^ inject_word;
 
   if (KIND == 0) begin : g_macro_256x128
     rayne_sram_256x128 u_sram (
