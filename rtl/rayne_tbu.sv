// ============================================================================
// rayne_tbu.sv  Translation buffer unit top level
// ============================================================================

module rayne_tbu
  import rayne_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Upstream AR
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_arid,
  input  logic [47:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic [36:0]  s_axi_aruser,

  // Upstream AW
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [36:0]  s_axi_awuser,

  // Downstream AR
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [7:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic [7:0]   m_axi_aruser,

  // Downstream AW
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [7:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic [7:0]   m_axi_awuser,

  // TCU credit link
  output logic         tcu_req_valid,
  output logic [95:0]  tcu_req_data,
  input  logic         tcu_req_credit,
  input  logic         tcu_rsp_valid,
  input  logic [127:0] tcu_rsp_data,
  output logic         tcu_rsp_credit,
  output logic         tcu_link_up,
  input  logic         tcu_peer_up,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq
);


  // ==========================================================================
  // Reset and clocks
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;
  logic rst;
  logic core_active;
  logic block_clk;

  rayne_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // A second synchronizer with a light load gates the handshake outputs,
  // because the first one drives the reset of every flop in the core. Its
  // flops clear as soon as the pin falls, so the outputs drop without a
  // clock edge, and the raw pin reaches nothing but the two synchronizers.
  logic port_sync_n;

  rayne_reset_sync u_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_sync_n)
  );

  assign port_rst_n = port_sync_n;

  assign rst      = ~core_rst_n;
  assign scan_out = '0;

  // Activity flags that keep the block clock running
  localparam int WAKE_FLAGS = 8;

  logic [WAKE_FLAGS-1:0] activity;
  logic ar_busy;
  logic aw_busy;
  logic ar_accept;
  logic aw_accept;
  logic pipeline_busy;
  logic miss_busy;
  logic response_pending;
  logic engine_busy;
  logic bist_busy;
  logic bist_request;
  logic reg_request;
  logic fill_pending;

  assign activity = {reg_request,
                     bist_busy | bist_request,
                     engine_busy,
                     response_pending | fill_pending,
                     miss_busy,
                     pipeline_busy,
                     aw_busy | aw_accept,
                     ar_busy | ar_accept};

  rayne_wake #(
    .FLAGS (WAKE_FLAGS)
  ) u_wake (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .activity    (activity),
    .core_active (core_active),
    .block_clk   (block_clk)
  );

  // ==========================================================================
  // Ingress queues and output registers
  // ==========================================================================

  logic [REQ_W-1:0]        ar_request;
  logic [REQ_W-1:0]        aw_request;
  logic                    ar_ready;
  logic                    aw_ready;
  logic                    ar_replay;
  logic                    ar_lookup;
  logic                    aw_replay;
  logic                    aw_lookup;
  logic                    grant_ar;
  logic                    grant_aw;
  logic                    lookup_from_aw;
  logic [QINDEX_W-1:0]     ar_issue_index;
  logic [QINDEX_W-1:0]     aw_issue_index;
  logic                    ar_issue_replay;
  logic                    aw_issue_replay;
  logic [TAG_W-1:0]        ar_issue_tag;
  logic [TAG_W-1:0]        aw_issue_tag;
  logic [KEY_W-1:0]        ar_issue_key;
  logic [KEY_W-1:0]        aw_issue_key;
  logic [MISS_ENTRIES-1:0] miss_final;
  logic [MISS_ENTRIES-1:0] miss_close;
  logic                    miss_space;
  logic [MISS_ENTRIES-1:0] ar_waiting;
  logic [MISS_ENTRIES-1:0] aw_waiting;
  logic                    out_ar_valid;
  logic                    out_aw_valid;
  logic [QINDEX_W-1:0]     out_index;
  logic [1:0]              out_outcome;
  logic [TAG_W-1:0]        out_tag;
  logic [RESULT_W-1:0]     out_result;
  logic                    out_marked;
  logic                    end_point;
  logic                    ar_reg_valid;
  logic                    aw_reg_valid;
  logic                    ar_reg_load;
  logic                    aw_reg_load;
  logic                    ar_reg_load_marked;
  logic                    aw_reg_load_marked;
  logic [OUT_W-1:0]        ar_reg_record;
  logic [OUT_W-1:0]        aw_reg_record;
  logic [OUT_W-1:0]        ar_reg_data;
  logic [OUT_W-1:0]        aw_reg_data;
  logic                    ar_drain;
  logic                    aw_drain;

  assign ar_request = {s_axi_aruser, s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock,
                       s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid};
  assign aw_request = {s_axi_awuser, s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock,
                       s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid};

  rayne_ingress_queue #(
    .ORDER_ALL (1'b0)
  ) u_ar_queue (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .core_active     (core_active),
    .s_valid         (s_axi_arvalid),
    .s_ready         (ar_ready),
    .s_request       (ar_request),
    .accept          (ar_accept),
    .busy            (ar_busy),
    .replay_any      (ar_replay),
    .lookup_any      (ar_lookup),
    .issue_grant     (grant_ar),
    .issue_index     (ar_issue_index),
    .issue_replay    (ar_issue_replay),
    .issue_tag       (ar_issue_tag),
    .issue_key       (ar_issue_key),
    .miss_final      (miss_final),
    .miss_close      (miss_close),
    .miss_space      (miss_space),
    .miss_waiting    (ar_waiting),
    .out_valid       (out_ar_valid),
    .out_index       (out_index),
    .out_outcome     (out_outcome),
    .out_tag         (out_tag),
    .out_result      (out_result),
    .out_marked      (out_marked),
    .end_point       (end_point),
    .reg_valid       (ar_reg_valid),
    .m_ready         (m_axi_arready),
    .reg_load        (ar_reg_load),
    .reg_load_marked (ar_reg_load_marked),
    .reg_record      (ar_reg_record)
  );

  rayne_ingress_queue #(
    .ORDER_ALL (1'b1)
  ) u_aw_queue (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .core_active     (core_active),
    .s_valid         (s_axi_awvalid),
    .s_ready         (aw_ready),
    .s_request       (aw_request),
    .accept          (aw_accept),
    .busy            (aw_busy),
    .replay_any      (aw_replay),
    .lookup_any      (aw_lookup),
    .issue_grant     (grant_aw),
    .issue_index     (aw_issue_index),
    .issue_replay    (aw_issue_replay),
    .issue_tag       (aw_issue_tag),
    .issue_key       (aw_issue_key),
    .miss_final      (miss_final),
    .miss_close      (miss_close),
    .miss_space      (miss_space),
    .miss_waiting    (aw_waiting),
    .out_valid       (out_aw_valid),
    .out_index       (out_index),
    .out_outcome     (out_outcome),
    .out_tag         (out_tag),
    .out_result      (out_result),
    .out_marked      (out_marked),
    .end_point       (end_point),
    .reg_valid       (aw_reg_valid),
    .m_ready         (m_axi_awready),
    .reg_load        (aw_reg_load),
    .reg_load_marked (aw_reg_load_marked),
    .reg_record      (aw_reg_record)
  );

  rayne_output_register u_ar_output (
    .clk         (block_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (ar_reg_load),
    .load_marked (ar_reg_load_marked),
    .record      (ar_reg_record),
    .ready       (m_axi_arready),
    .end_point   (end_point),
    .valid       (ar_reg_valid),
    .data        (ar_reg_data),
    .drain       (ar_drain)
  );

  rayne_output_register u_aw_output (
    .clk         (block_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (aw_reg_load),
    .load_marked (aw_reg_load_marked),
    .record      (aw_reg_record),
    .ready       (m_axi_awready),
    .end_point   (end_point),
    .valid       (aw_reg_valid),
    .data        (aw_reg_data),
    .drain       (aw_drain)
  );

  // The asynchronously asserted reset takes the handshake outputs low at once
  assign s_axi_arready = ar_ready & port_rst_n;
  assign s_axi_awready = aw_ready & port_rst_n;
  assign m_axi_arvalid = ar_reg_valid & port_rst_n;
  assign m_axi_awvalid = aw_reg_valid & port_rst_n;

  assign {m_axi_aruser, m_axi_arqos, m_axi_arprot, m_axi_arcache, m_axi_arlock,
          m_axi_arburst, m_axi_arsize, m_axi_arlen, m_axi_araddr, m_axi_arid} = ar_reg_data;
  assign {m_axi_awuser, m_axi_awqos, m_axi_awprot, m_axi_awcache, m_axi_awlock,
          m_axi_awburst, m_axi_awsize, m_axi_awlen, m_axi_awaddr, m_axi_awid} = aw_reg_data;

  // ==========================================================================
  // Issue arbiter
  // ==========================================================================

  logic fill_request;
  logic grant_fill;
  logic sweep_request;
  logic grant_sweep;
  logic bist_grant;
  logic bist_clear_valid;

  rayne_issue_arbiter u_arbiter (
    .clk            (block_clk),
    .rst            (rst),
    .fill_request   (fill_request),
    .sweep_request  (sweep_request),
    .ar_replay      (ar_replay),
    .ar_lookup      (ar_lookup),
    .aw_replay      (aw_replay),
    .aw_lookup      (aw_lookup),
    .grant_fill     (grant_fill),
    .grant_sweep    (grant_sweep),
    .grant_ar       (grant_ar),
    .grant_aw       (grant_aw),
    .lookup_from_aw (lookup_from_aw),
    .bist_request   (bist_request),
    .pipeline_empty (~pipeline_busy),
    .bist_clear     (bist_clear_valid),
    .bist_grant     (bist_grant)
  );

  // ==========================================================================
  // Registers and AHB-Lite bridge
  // ==========================================================================

  logic        reg_write;
  logic [9:0]  reg_word;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_level;
  logic        trans_enable;
  logic        utlb_enable;
  logic        ginv_start;
  logic        inject_single;
  logic        inject_double;
  logic [3:0]  inject_macro;
  logic [5:0]  inject_bit;
  logic [1:0]  inject_codeword;
  logic        inject_used;
  logic        ginv_busy;
  logic        inval_busy;
  logic        error_corrected;
  logic        error_uncorrectable;
  logic [3:0]  error_macro;
  logic [1:0]  error_codeword;
  logic        error_first_uncorrectable;
  logic [7:0]  error_set;
  logic [7:0]  error_syndrome;
  logic        bist_start;
  logic        bist_done;
  logic [8:0]  bist_fail_mask;

  rayne_ahb_bridge u_ahb (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .rst_core_n    (rst_core_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .clk_core      (clk_core),
    .core_rst      (rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .reg_request   (reg_request),
    .reg_write     (reg_write),
    .reg_word      (reg_word),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .irq_level     (irq_level)
  );

  rayne_regs u_regs (
    .clk                 (block_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_word            (reg_word),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .irq_level           (irq_level),
    .trans_enable        (trans_enable),
    .utlb_enable         (utlb_enable),
    .ginv_start          (ginv_start),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .inject_macro        (inject_macro),
    .inject_bit          (inject_bit),
    .inject_codeword     (inject_codeword),
    .inject_used         (inject_used),
    .ginv_busy           (ginv_busy),
    .inval_busy          (inval_busy),
    .link_up             (tcu_link_up),
    .peer_up             (tcu_peer_up),
    .error_corrected     (error_corrected),
    .error_uncorrectable (error_uncorrectable),
    .error_macro         (error_macro),
    .error_codeword      (error_codeword),
    .error_first_uncorrectable (error_first_uncorrectable),
    .error_set           (error_set),
    .error_syndrome      (error_syndrome),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail_mask      (bist_fail_mask)
  );

  // ==========================================================================
  // TCU link
  // ==========================================================================

  logic         translate_valid;
  logic         translate_request;
  logic [95:0]  translate_data;
  logic         translate_ready;
  logic         translate_sent;
  logic         inv_done_request;
  logic         inv_done_valid;
  logic         inv_done_ready;
  logic         inv_done_sent;
  logic         response_valid;
  logic [127:0] response_data;
  logic         response_pop;
  logic         fill_pop;
  logic         invalidate_take;
  logic         invalidate_at_head;
  logic         link_ready;
  logic         peer_lost;
  logic         hold_link_down;
  // The credit counters run on the free clock, so no credit needs a wake
  /* verilator lint_off UNUSEDSIGNAL */
  logic         credit_wake;
  /* verilator lint_on UNUSEDSIGNAL */

  // Requests cross to the free-running link only in cycles the block clocks
  assign translate_valid = translate_request & core_active;
  assign translate_sent  = translate_valid & translate_ready;
  assign inv_done_valid  = inv_done_request & core_active;
  assign inv_done_sent   = inv_done_valid & inv_done_ready;
  assign response_pop    = fill_pop | invalidate_take;

  rayne_link u_link (
    .clk              (clk_core),
    .rst              (rst),
    .rst_n_async      (port_rst_n),
    .scan_en          (scan_en),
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

  // ==========================================================================
  // Miss queue and fill writer
  // ==========================================================================

  logic                    miss_valid;
  logic [KEY_W-1:0]        miss_key;
  logic                    miss_accept;
  logic [TAG_W-1:0]        miss_tag;
  logic [TAG_W-1:0]        replay_tag;
  logic [RESULT_W-1:0]     replay_result;
  logic [MISS_ENTRIES-1:0] stale_entries;
  logic                    miss_response_valid;
  logic [TAG_W-1:0]        miss_response_tag;
  logic                    miss_response_final;
  logic                    miss_response_use_va;
  logic [RESULT_W-1:0]     miss_response_result;
  logic                    close;
  logic                    global_stale;
  logic                    clear_all;
  logic                    engine_taking;
  logic [TLB_SET_W-1:0]    query_set;
  logic [3:0]              query_tlb;
  logic [1:0]              query_s2;
  logic                    query_ste;
  logic [1:0]              query_cd;
  logic [1:0]              fill_cache;
  logic [3:0]              fill_way;
  logic [TLB_SET_W-1:0]    fill_set;
  logic [CFG_DATA_W-1:0]   fill_word;

  rayne_miss_queue u_miss_queue (
    .clk             (block_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_key        (miss_key),
    .miss_accept     (miss_accept),
    .miss_tag        (miss_tag),
    .final_entries   (miss_final),
    .close_entries   (miss_close),
    .space           (miss_space),
    .busy            (miss_busy),
    .waiting         (ar_waiting | aw_waiting),
    .replay_tag      (replay_tag),
    .replay_result   (replay_result),
    .translate_valid (translate_request),
    .translate_data  (translate_data),
    .translate_sent  (translate_sent),
    .response_valid  (miss_response_valid),
    .response_tag    (miss_response_tag),
    .response_final  (miss_response_final),
    .response_use_va (miss_response_use_va),
    .response_result (miss_response_result),
    .stale_entries   (stale_entries),
    .close           (close),
    .global_stale    (global_stale),
    .peer_lost       (peer_lost)
  );

  rayne_fill_writer u_fill_writer (
    .clk                  (block_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .core_active          (core_active),
    .hold                 (bist_request | engine_taking),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_pop         (fill_pop),
    .invalidate_at_head   (invalidate_at_head),
    .pending              (fill_pending),
    .clear_all            (clear_all),
    .fill_request         (fill_request),
    .fill_grant           (grant_fill),
    .query_set            (query_set),
    .query_tlb            (query_tlb),
    .query_s2             (query_s2),
    .query_ste            (query_ste),
    .query_cd             (query_cd),
    .stale_entries        (stale_entries),
    .miss_response_valid  (miss_response_valid),
    .miss_response_tag    (miss_response_tag),
    .miss_response_final  (miss_response_final),
    .miss_response_use_va (miss_response_use_va),
    .miss_response_result (miss_response_result),
    .fill_cache           (fill_cache),
    .fill_way             (fill_way),
    .fill_set             (fill_set),
    .fill_word            (fill_word)
  );

  // ==========================================================================
  // Invalidation engine
  // ==========================================================================

  logic [TLB_SET_W-1:0] sweep_set;
  logic [3:0]           sweep_scope;
  logic                 sweep_last;
  logic                 last_step_out;
  logic                 marked_busy;
  logic [2:0]           filter_type;
  logic [VMID_W-1:0]    filter_vmid;
  logic [ASID_W-1:0]    filter_asid;
  logic [SID_W-1:0]     filter_sid;
  logic                 filter_ssv;
  logic [SSID_W-1:0]    filter_ssid;
  logic [PAGE_W-1:0]    filter_base;
  logic [PAGE_W-1:0]    filter_next;
  logic [PAGE_W-1:0]    filter_mask;
  logic                 filter_second;

  rayne_inval_engine u_inval_engine (
    .clk              (block_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .invalidate_valid (invalidate_at_head & core_active & ~bist_request & ~fill_pending),
    .invalidate_data  (response_data),
    .invalidate_take  (invalidate_take),
    .ginv_start       (ginv_start),
    .link_ready       (link_ready),
    .peer_lost        (peer_lost),
    .inv_done_valid   (inv_done_request),
    .inv_done_sent    (inv_done_sent),
    .hold_link_down   (hold_link_down),
    .sweep_request    (sweep_request),
    .sweep_grant      (grant_sweep),
    .sweep_set        (sweep_set),
    .sweep_scope      (sweep_scope),
    .sweep_last       (sweep_last),
    .close            (close),
    .global_stale     (global_stale),
    .clear_all        (clear_all),
    .taking           (engine_taking),
    .last_step_out    (last_step_out),
    .end_point        (end_point),
    .marked_busy      (marked_busy),
    .drain_busy       (ar_drain | aw_drain),
    .filter_type      (filter_type),
    .filter_vmid      (filter_vmid),
    .filter_asid      (filter_asid),
    .filter_sid       (filter_sid),
    .filter_ssv       (filter_ssv),
    .filter_ssid      (filter_ssid),
    .filter_base      (filter_base),
    .filter_next      (filter_next),
    .filter_mask      (filter_mask),
    .filter_second    (filter_second),
    .busy             (engine_busy),
    .ginv_busy        (ginv_busy),
    .inval_busy       (inval_busy)
  );

  // ==========================================================================
  // Micro-TLB
  // ==========================================================================

  logic [KEY_W-1:0]    utlb_key;
  logic                utlb_hit;
  logic                utlb_present;
  logic [RESULT_W-1:0] utlb_result;
  logic                utlb_fill_valid;
  logic [KEY_W-1:0]    utlb_fill_key;
  logic [PAGE_W-1:0]   utlb_fill_pa;
  logic                utlb_fill_read;
  logic                utlb_fill_write;
  logic                utlb_fill_device;
  logic [VMID_W-1:0]   utlb_fill_vmid;
  logic [ASID_W-1:0]   utlb_fill_asid;

  rayne_utlb u_utlb (
    .clk            (block_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (utlb_enable),
    .lookup_key     (utlb_key),
    .lookup_hit     (utlb_hit),
    .lookup_present (utlb_present),
    .lookup_result  (utlb_result),
    .fill_valid     (utlb_fill_valid),
    .fill_key       (utlb_fill_key),
    .fill_pa        (utlb_fill_pa),
    .fill_read      (utlb_fill_read),
    .fill_write     (utlb_fill_write),
    .fill_device    (utlb_fill_device),
    .fill_vmid      (utlb_fill_vmid),
    .fill_asid      (utlb_fill_asid),
    .clear_all      (clear_all),
    .filter_valid   (end_point),
    .filter_type    (filter_type),
    .filter_vmid    (filter_vmid),
    .filter_asid    (filter_asid),
    .filter_sid     (filter_sid),
    .filter_ssv     (filter_ssv),
    .filter_ssid    (filter_ssid),
    .filter_base    (filter_base),
    .filter_next    (filter_next),
    .filter_mask    (filter_mask),
    .filter_second  (filter_second)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic                 access_lookup;
  logic                 access_sweep;
  logic [3:0]           access_scope;
  logic                 access_fill;
  logic [TLB_SET_W-1:0] tlb_addr;
  logic [CFG_SET_W-1:0] ste_addr;
  logic [CFG_SET_W-1:0] cd_addr;
  logic [TLB_SET_W-1:0] ram_tlb_set;
  logic [CFG_SET_W-1:0] ram_ste_set;
  logic [CFG_SET_W-1:0] ram_cd_set;
  logic                 cmp_lookup;
  logic                 cmp_sweep;
  logic                 cmp_operands_sweep;
  logic [3:0]           cmp_scope;
  logic                 cmp_fill;
  logic [1:0]           cmp_fill_cache;
  logic [3:0]           cmp_fill_way;
  logic [TLB_SET_W-1:0] cmp_fill_set;
  logic [KEY_W-1:0]     cmp_key;
  logic [TLB_SET_W-1:0] cmp_tlb_set;
  logic [CFG_SET_W-1:0] cmp_ste_set;
  logic [CFG_SET_W-1:0] cmp_cd_set;
  logic                 ste_hit;
  logic [1:0]           ste_mode;
  logic [VMID_W-1:0]    ste_vmid;
  logic [CAUSE_W-1:0]   ste_cause;
  logic                 cd_hit;
  logic [ASID_W-1:0]    cd_asid;
  logic                 tlb_hit;
  logic [PAGE_W-1:0]    tlb_pa;
  logic [2:0]           tlb_attributes;
  logic                 s2_hit;
  logic [PAGE_W-1:0]    s2_pa;
  logic [2:0]           s2_attributes;

  rayne_pipeline u_pipeline (
    .clk                (block_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .trans_enable       (trans_enable),
    .utlb_enable        (utlb_enable),
    .grant_fill         (grant_fill),
    .grant_sweep        (grant_sweep),
    .grant_ar           (grant_ar),
    .grant_aw           (grant_aw),
    .lookup_from_aw     (lookup_from_aw),
    .ar_issue_replay    (ar_issue_replay),
    .ar_issue_index     (ar_issue_index),
    .ar_issue_tag       (ar_issue_tag),
    .ar_issue_key       (ar_issue_key),
    .aw_issue_replay    (aw_issue_replay),
    .aw_issue_index     (aw_issue_index),
    .aw_issue_tag       (aw_issue_tag),
    .aw_issue_key       (aw_issue_key),
    .sweep_set          (sweep_set),
    .sweep_scope        (sweep_scope),
    .sweep_last         (sweep_last),
    .end_point          (end_point),
    .clear_all          (clear_all),
    .utlb_key           (utlb_key),
    .utlb_hit           (utlb_hit),
    .utlb_present       (utlb_present),
    .utlb_result        (utlb_result),
    .replay_tag         (replay_tag),
    .replay_result      (replay_result),
    .fill_cache         (fill_cache),
    .fill_way           (fill_way),
    .fill_set           (fill_set),
    .access_lookup      (access_lookup),
    .access_sweep       (access_sweep),
    .access_scope       (access_scope),
    .access_fill        (access_fill),
    .tlb_addr           (tlb_addr),
    .ste_addr           (ste_addr),
    .cd_addr            (cd_addr),
    .ram_tlb_set        (ram_tlb_set),
    .ram_ste_set        (ram_ste_set),
    .ram_cd_set         (ram_cd_set),
    .cmp_lookup         (cmp_lookup),
    .cmp_sweep          (cmp_sweep),
    .cmp_operands_sweep (cmp_operands_sweep),
    .cmp_scope          (cmp_scope),
    .cmp_fill           (cmp_fill),
    .cmp_fill_cache     (cmp_fill_cache),
    .cmp_fill_way       (cmp_fill_way),
    .cmp_fill_set       (cmp_fill_set),
    .cmp_key            (cmp_key),
    .cmp_tlb_set        (cmp_tlb_set),
    .cmp_ste_set        (cmp_ste_set),
    .cmp_cd_set         (cmp_cd_set),
    .ste_hit            (ste_hit),
    .ste_mode           (ste_mode),
    .ste_vmid           (ste_vmid),
    .ste_cause          (ste_cause),
    .cd_hit             (cd_hit),
    .cd_asid            (cd_asid),
    .tlb_hit            (tlb_hit),
    .tlb_pa             (tlb_pa),
    .tlb_attributes     (tlb_attributes),
    .s2_hit             (s2_hit),
    .s2_pa              (s2_pa),
    .s2_attributes      (s2_attributes),
    .out_ar_valid       (out_ar_valid),
    .out_aw_valid       (out_aw_valid),
    .out_index          (out_index),
    .out_outcome        (out_outcome),
    .out_tag            (out_tag),
    .out_result         (out_result),
    .out_marked         (out_marked),
    .miss_valid         (miss_valid),
    .miss_key           (miss_key),
    .miss_accept        (miss_accept),
    .miss_tag           (miss_tag),
    .utlb_fill_valid    (utlb_fill_valid),
    .utlb_fill_key      (utlb_fill_key),
    .utlb_fill_pa       (utlb_fill_pa),
    .utlb_fill_read     (utlb_fill_read),
    .utlb_fill_write    (utlb_fill_write),
    .utlb_fill_device   (utlb_fill_device),
    .utlb_fill_vmid     (utlb_fill_vmid),
    .utlb_fill_asid     (utlb_fill_asid),
    .last_step_out      (last_step_out),
    .marked_busy        (marked_busy),
    .busy               (pipeline_busy)
  );

  // ==========================================================================
  // Caches
  // ==========================================================================

  logic       bist_active;
  // Each macro size takes its own enable from the memory test
  /* verilator lint_off UNUSEDSIGNAL */
  logic       bist_ce;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       bist_ce_large;
  logic       bist_ce_small;
  logic       bist_we;
  logic       bist_pattern;
  logic       bist_compare;
  logic       bist_clear;
  logic [7:0] bist_addr;
  logic [8:0] bist_fail;

  rayne_cache_array u_caches (
    .clk                 (block_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .access_lookup       (access_lookup),
    .access_sweep        (access_sweep),
    .access_scope        (access_scope),
    .access_fill         (access_fill),
    .fill_cache          (fill_cache),
    .fill_way            (fill_way),
    .tlb_addr            (tlb_addr),
    .ste_addr            (ste_addr),
    .cd_addr             (cd_addr),
    .fill_word           (fill_word),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .inject_macro        (inject_macro),
    .inject_bit          (inject_bit),
    .inject_codeword     (inject_codeword),
    .inject_used         (inject_used),
    .bist_active         (bist_active),
    .bist_ce_large       (bist_ce_large),
    .bist_ce_small       (bist_ce_small),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_compare        (bist_compare),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail),
    .ram_tlb_set         (ram_tlb_set),
    .ram_ste_set         (ram_ste_set),
    .ram_cd_set          (ram_cd_set),
    .cmp_lookup          (cmp_lookup),
    .cmp_sweep           (cmp_sweep),
    .cmp_operands_sweep  (cmp_operands_sweep),
    .cmp_scope           (cmp_scope),
    .cmp_fill            (cmp_fill),
    .cmp_fill_cache      (cmp_fill_cache),
    .cmp_fill_way        (cmp_fill_way),
    .cmp_fill_set        (cmp_fill_set),
    .cmp_key             (cmp_key),
    .cmp_tlb_set         (cmp_tlb_set),
    .cmp_ste_set         (cmp_ste_set),
    .cmp_cd_set          (cmp_cd_set),
    .clear_all           (clear_all | bist_clear_valid),
    .filter_type         (filter_type),
    .filter_vmid         (filter_vmid),
    .filter_asid         (filter_asid),
    .filter_sid          (filter_sid),
    .filter_ssv          (filter_ssv),
    .filter_ssid         (filter_ssid),
    .filter_base         (filter_base),
    .filter_next         (filter_next),
    .filter_mask         (filter_mask),
    .filter_second       (filter_second),
    .ste_hit             (ste_hit),
    .ste_mode            (ste_mode),
    .ste_vmid            (ste_vmid),
    .ste_cause           (ste_cause),
    .cd_hit              (cd_hit),
    .cd_asid             (cd_asid),
    .tlb_hit             (tlb_hit),
    .tlb_pa              (tlb_pa),
    .tlb_attributes      (tlb_attributes),
    .s2_hit              (s2_hit),
    .s2_pa               (s2_pa),
    .s2_attributes       (s2_attributes),
    .error_corrected     (error_corrected),
    .error_uncorrectable (error_uncorrectable),
    .error_macro         (error_macro),
    .error_codeword      (error_codeword),
    .error_first_uncorrectable (error_first_uncorrectable),
    .error_set           (error_set),
    .error_syndrome      (error_syndrome),
    .query_set           (query_set),
    .query_tlb           (query_tlb),
    .query_s2            (query_s2),
    .query_ste           (query_ste),
    .query_cd            (query_cd)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  rayne_mbist u_mbist (
    .clk          (block_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail_mask    (bist_fail_mask),
    .request      (bist_request),
    .grant        (bist_grant),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .ce_large     (bist_ce_large),
    .ce_small     (bist_ce_small),
    .bist_we      (bist_we),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail)
  );

endmodule
