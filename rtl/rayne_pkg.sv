// ============================================================================
// rayne_pkg.sv  Common constants, field layouts and encodings
// ============================================================================

package rayne_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int UTLB_ENTRIES  = 16;
  localparam int QUEUE_DEPTH   = 8;
  localparam int MISS_ENTRIES  = 8;
  localparam int MACRO_COUNT   = 9;

  localparam int AXI_ID_W      = 8;
  localparam int ADDR_W        = 48;
  localparam int PAGE_W        = 36;
  localparam int OFFSET_W      = 12;
  localparam int SID_W         = 16;
  localparam int SSID_W        = 20;
  localparam int VMID_W        = 16;
  localparam int ASID_W        = 16;
  localparam int CAUSE_W       = 7;
  localparam int USER_OUT_W    = 8;
  localparam int TAG_W         = 3;
  localparam int QINDEX_W      = 3;

  localparam int TLB_SET_W     = 8;
  localparam int CFG_SET_W     = 6;
  localparam int TLB_DATA_W    = 112;
  localparam int CFG_DATA_W    = 224;
  localparam int TLB_WORD_W    = 128;
  localparam int CFG_WORD_W    = 256;

  // ==========================================================================
  // Lookup key: StreamID, SubstreamID-valid, SubstreamID, VA page
  // ==========================================================================

  localparam int KEY_W         = 73;
  localparam int KEY_SID_LSB   = 0;
  localparam int KEY_SSV       = 16;
  localparam int KEY_SSID_LSB  = 17;
  localparam int KEY_PAGE_LSB  = 37;

  // ==========================================================================
  // Translation result
  // ==========================================================================

  localparam int RESULT_W      = 47;
  localparam int RES_PA_LSB    = 0;
  localparam int RES_READ      = 36;
  localparam int RES_WRITE     = 37;
  localparam int RES_DEVICE    = 38;
  localparam int RES_FAULT     = 39;
  localparam int RES_CAUSE_LSB = 40;

  localparam logic [CAUSE_W-1:0] CAUSE_NO_WRITE   = 7'h7F;
  localparam logic [CAUSE_W-1:0] CAUSE_NO_READ    = 7'h7E;
  localparam logic [CAUSE_W-1:0] CAUSE_INCOMPLETE = 7'h7D;

  // ==========================================================================
  // Passed-through AXI request fields
  // ==========================================================================

  // {user, qos, prot, cache, lock, burst, size, len, addr, id}
  localparam int REQ_W         = 118;
  localparam int REQ_ID_LSB    = 0;
  localparam int REQ_ADDR_LSB  = 8;
  localparam int REQ_LEN_LSB   = 56;
  localparam int REQ_SIZE_LSB  = 64;
  localparam int REQ_BURST_LSB = 67;
  localparam int REQ_LOCK      = 69;
  localparam int REQ_CACHE_LSB = 70;
  localparam int REQ_PROT_LSB  = 74;
  localparam int REQ_QOS_LSB   = 77;
  localparam int REQ_USER_LSB  = 81;

  // {user, qos, prot, cache, lock, burst, size, len, addr, id} downstream
  localparam int OUT_W         = 89;

  // ==========================================================================
  // Cache word layouts (data bits before encoding)
  // ==========================================================================

  // Main TLB and stage-2 TLB word (stage 2 leaves the ASID field zero)
  localparam int TW_TAG_LSB    = 0;    // page bits 35:8
  localparam int TW_TAG_W      = 28;
  localparam int TW_ASID_LSB   = 28;
  localparam int TW_VMID_LSB   = 44;
  localparam int TW_PA_LSB     = 60;
  localparam int TW_READ       = 96;
  localparam int TW_WRITE      = 97;
  localparam int TW_DEVICE     = 98;

  // STE cache word
  localparam int SW_TAG_LSB    = 0;    // StreamID bits 15:6
  localparam int SW_TAG_W      = 10;
  localparam int SW_MODE_LSB   = 10;
  localparam int SW_VMID_LSB   = 12;
  localparam int SW_CAUSE_LSB  = 28;

  // CD cache word
  localparam int CW_SID_LSB    = 0;
  localparam int CW_SSV        = 16;
  localparam int CW_SSID_LSB   = 17;
  localparam int CW_ASID_LSB   = 37;

  // ==========================================================================
  // Stream modes
  // ==========================================================================

  localparam logic [1:0] MODE_ABORT     = 2'd0;
  localparam logic [1:0] MODE_BYPASS    = 2'd1;
  localparam logic [1:0] MODE_TRANSLATE = 2'd2;
  localparam logic [1:0] MODE_STAGE2    = 2'd3;

  // ==========================================================================
  // Link messages
  // ==========================================================================

  localparam logic [1:0] REQ_OP_TRANSLATE = 2'd1;

  localparam logic [3:0] RSP_OP_FILL_STE   = 4'd1;
  localparam logic [3:0] RSP_OP_FILL_CD    = 4'd2;
  localparam logic [3:0] RSP_OP_FILL_TLB   = 4'd3;
  localparam logic [3:0] RSP_OP_FILL_S2    = 4'd4;
  localparam logic [3:0] RSP_OP_FAULT      = 4'd5;
  localparam logic [3:0] RSP_OP_INVALIDATE = 4'd6;

  localparam logic [2:0] INV_ALL  = 3'd0;
  localparam logic [2:0] INV_VMID = 3'd1;
  localparam logic [2:0] INV_ASID = 3'd2;
  localparam logic [2:0] INV_VA   = 3'd3;
  localparam logic [2:0] INV_IPA  = 3'd4;
  localparam logic [2:0] INV_STE  = 3'd5;
  localparam logic [2:0] INV_CD   = 3'd6;

  // ==========================================================================
  // Caches, macros, queue states and pipeline operations
  // ==========================================================================

  localparam logic [1:0] CACHE_TLB = 2'd0;
  localparam logic [1:0] CACHE_S2  = 2'd1;
  localparam logic [1:0] CACHE_STE = 2'd2;
  localparam logic [1:0] CACHE_CD  = 2'd3;

  localparam int MACRO_TLB0 = 0;
  localparam int MACRO_S20  = 4;
  localparam int MACRO_STE  = 6;
  localparam int MACRO_CD0  = 7;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_PIPE = 3'd2;
  localparam logic [2:0] ENTRY_MISS = 3'd3;
  localparam logic [2:0] ENTRY_DONE = 3'd4;
  localparam logic [2:0] ENTRY_SENT = 3'd5;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] OP_SWEEP  = 2'd3;

  // Outcome of a lookup or replay at the OUT stage
  localparam logic [1:0] OUTCOME_RESULT = 2'd0;
  localparam logic [1:0] OUTCOME_MISS   = 2'd1;
  localparam logic [1:0] OUTCOME_PARK   = 2'd2;

endpackage
