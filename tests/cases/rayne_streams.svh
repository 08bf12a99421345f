// ============================================================================
// rayne_streams.svh  Stream table and named pages of the testbench
// ============================================================================

// Stream IDs
localparam bit [15:0] SID_ZERO      = 16'h0001;
localparam bit [15:0] SID_MAIN      = 16'h0011;
localparam bit [15:0] SID_SHARE     = 16'h0012;
localparam bit [15:0] SID_STAGE2    = 16'h0020;
localparam bit [15:0] SID_BYPASS    = 16'h0030;
localparam bit [15:0] SID_ABORT     = 16'h0040;
localparam bit [15:0] SID_NO_STE    = 16'h0050;
localparam bit [15:0] SID_SHORT_STE = 16'h0060;
localparam bit [15:0] SID_SHORT_CD  = 16'h0061;
localparam bit [15:0] SID_CD_FAULT  = 16'h0062;
localparam bit [15:0] SID_NO_CD     = 16'h0063;
localparam bit [15:0] SID_LOAD      = 16'h0100;
localparam bit [15:0] SID_ECC       = 16'h0206;
localparam bit [15:0] SID_ECC_CD    = 16'h0207;
localparam bit [15:0] SID_UNUSED    = 16'h0EEE;

// Translation regimes
localparam bit [15:0] VMID_MAIN     = 16'h0005;
localparam bit [15:0] VMID_STAGE2   = 16'h0007;
localparam bit [15:0] VMID_OTHER    = 16'h0009;
localparam bit [15:0] VMID_LOAD     = 16'h0010;
localparam bit [15:0] VMID_UNUSED   = 16'h0EEE;
localparam bit [15:0] ASID_MAIN     = 16'h0021;
localparam bit [15:0] ASID_SUB0     = 16'h0022;
localparam bit [15:0] ASID_SUB42    = 16'h0023;
localparam bit [15:0] ASID_SUB40    = 16'h0024;
localparam bit [15:0] ASID_LOAD     = 16'h0100;
localparam bit [15:0] ASID_ECC      = 16'h0206;

localparam bit [6:0]  CAUSE_ABORT   = 7'h33;
localparam bit [6:0]  CAUSE_CD      = 7'h22;

// Page classes follow bits 35:33 of the page (default_page in the model)
localparam bit [35:0] PAGE_READ_ONLY  = 36'hC_0000_0000;
localparam bit [35:0] PAGE_WRITE_ONLY = 36'hA_0000_0000;
localparam bit [35:0] PAGE_DEVICE     = 36'h8_0000_0000;
localparam bit [35:0] PAGE_FAULT      = 36'hE_0000_0000;

// One page mapped apart for SubstreamID 0 with and without SubstreamID-valid
localparam bit [35:0] PAGE_SUBSTREAM  = 36'h0_0430_0081;

task automatic load_streams();
  set_ste(SID_ZERO,      ENTRY_VALID, MODE_TRANSLATE, 16'h0000,    7'h0);
  set_cd (SID_ZERO,      0, 20'h0,       ENTRY_VALID, 16'h0000,    7'h0);

  set_ste(SID_MAIN,      ENTRY_VALID, MODE_TRANSLATE, VMID_MAIN,   7'h0);
  set_cd (SID_MAIN,      0, 20'h0,       ENTRY_VALID, ASID_MAIN,   7'h0);
  set_cd (SID_MAIN,      1, 20'h0,       ENTRY_VALID, ASID_SUB0,   7'h0);
  set_cd (SID_MAIN,      1, 20'h00042,   ENTRY_VALID, ASID_SUB42,  7'h0);
  set_cd (SID_MAIN,      1, 20'h00040,   ENTRY_VALID, ASID_SUB40,  7'h0);

  set_page(ASID_MAIN, VMID_MAIN, PAGE_SUBSTREAM, '{kind: ENTRY_VALID, pa_page: 36'h0_1230_0081, read: 1, write: 1,
                                                  device: 0, cause: 7'h0});
  set_page(ASID_SUB0, VMID_MAIN, PAGE_SUBSTREAM, '{kind: ENTRY_VALID, pa_page: 36'h0_4560_0081, read: 1, write: 1,
                                                  device: 1, cause: 7'h0});

  set_ste(SID_SHARE,     ENTRY_VALID, MODE_TRANSLATE, VMID_MAIN,   7'h0);
  set_cd (SID_SHARE,     0, 20'h0,       ENTRY_VALID, ASID_MAIN,   7'h0);

  set_ste(SID_STAGE2,    ENTRY_VALID, MODE_STAGE2,    VMID_STAGE2, 7'h0);
  set_ste(SID_BYPASS,    ENTRY_VALID, MODE_BYPASS,    16'h0000,    7'h0);
  set_ste(SID_ABORT,     ENTRY_VALID, MODE_ABORT,     16'h0000,    CAUSE_ABORT);

  set_ste(SID_SHORT_STE, ENTRY_SHORT, MODE_TRANSLATE, VMID_OTHER,  7'h0);
  set_ste(SID_SHORT_CD,  ENTRY_VALID, MODE_TRANSLATE, VMID_OTHER,  7'h0);
  set_cd (SID_SHORT_CD,  0, 20'h0,       ENTRY_SHORT, 16'h0031,    7'h0);
  set_ste(SID_CD_FAULT,  ENTRY_VALID, MODE_TRANSLATE, VMID_OTHER,  7'h0);
  set_cd (SID_CD_FAULT,  0, 20'h0,       ENTRY_FAULT, 16'h0000,    CAUSE_CD);
  set_ste(SID_NO_CD,     ENTRY_VALID, MODE_TRANSLATE, VMID_OTHER,  7'h0);

  for (int i = 0; i < 4; i++) begin
    set_ste(SID_LOAD + i,  ENTRY_VALID, MODE_TRANSLATE, VMID_LOAD, 7'h0);
    set_cd (SID_LOAD + i,  0, 20'h0,     ENTRY_VALID, ASID_LOAD + i, 7'h0);
  end

  set_ste(SID_ECC,       ENTRY_VALID, MODE_TRANSLATE, VMID_MAIN,   7'h0);
  set_cd (SID_ECC,       0, 20'h0,       ENTRY_VALID, ASID_ECC,    7'h0);
  set_ste(SID_ECC_CD,    ENTRY_VALID, MODE_TRANSLATE, VMID_MAIN,   7'h0);
  set_cd (SID_ECC_CD,    1, 20'h00000,   ENTRY_VALID, ASID_ECC,    7'h0);
  set_cd (SID_ECC_CD,    1, 20'h00080,   ENTRY_VALID, ASID_ECC,    7'h0);
endtask
