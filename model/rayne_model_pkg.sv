// ============================================================================
// rayne_model_pkg.sv  Transaction-level reference model of the TBU
// ============================================================================

`timescale 1ns/1ps

package rayne_model_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam bit [1:0] MODE_ABORT     = 2'd0;
  localparam bit [1:0] MODE_BYPASS    = 2'd1;
  localparam bit [1:0] MODE_TRANSLATE = 2'd2;
  localparam bit [1:0] MODE_STAGE2    = 2'd3;

  localparam bit [1:0] REQ_TRANSLATE  = 2'd1;
  localparam bit [1:0] REQ_INV_DONE   = 2'd2;

  localparam bit [3:0] RSP_FILL_STE   = 4'd1;
  localparam bit [3:0] RSP_FILL_CD    = 4'd2;
  localparam bit [3:0] RSP_FILL_TLB   = 4'd3;
  localparam bit [3:0] RSP_FILL_S2    = 4'd4;
  localparam bit [3:0] RSP_FAULT      = 4'd5;
  localparam bit [3:0] RSP_INVALIDATE = 4'd6;

  localparam bit [2:0] INV_ALL        = 3'd0;
  localparam bit [2:0] INV_VMID       = 3'd1;
  localparam bit [2:0] INV_ASID       = 3'd2;
  localparam bit [2:0] INV_VA         = 3'd3;
  localparam bit [2:0] INV_IPA        = 3'd4;
  localparam bit [2:0] INV_STE        = 3'd5;
  localparam bit [2:0] INV_CD         = 3'd6;

  localparam bit [6:0] CAUSE_NO_WRITE = 7'h7F;
  localparam bit [6:0] CAUSE_NO_READ  = 7'h7E;
  localparam bit [6:0] CAUSE_NO_TRANS = 7'h7D;

  // Causes the table walker reports for entries the tables lack
  localparam bit [6:0] CAUSE_NO_STE   = 7'h0A;
  localparam bit [6:0] CAUSE_NO_CD    = 7'h0B;

  // Register offsets
  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_GINV        = 12'h008;
  localparam bit [11:0] REG_ERR_STATUS  = 12'h010;
  localparam bit [11:0] REG_ERR_INFO    = 12'h014;
  localparam bit [11:0] REG_ERR_COUNT   = 12'h018;
  localparam bit [11:0] REG_ERR_INJECT  = 12'h020;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h030;
  localparam bit [11:0] REG_BIST_STATUS = 12'h034;

  localparam int QUEUE_DEPTH       = 8;
  localparam int MISS_ENTRIES      = 8;
  localparam int RESPONSE_ENTRIES  = 4;
  localparam int UTLB_ENTRIES      = 16;
  localparam int HIT_LATENCY       = 6;
  localparam int SWEEP_LIMIT       = 1100;

  // Times are kept as whole picoseconds, because some simulators round a
  // realtime member of a struct to the time unit
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Bench outputs change this long after the clock edge, so that flops on
  // the design's gated clocks never see them on the edge that launched them
  localparam realtime DRIVE_DELAY = 0.1;

  // ==========================================================================
  // Types
  // ==========================================================================

  // How a table walk for the entry ends
  typedef enum int {
    ENTRY_VALID,
    ENTRY_FAULT,
    ENTRY_SHORT
  } entry_kind_e;

  typedef struct {
    entry_kind_e kind;
    bit [1:0]    mode;
    bit [15:0]   vmid;
    bit [6:0]    cause;
  } ste_t;

  typedef struct {
    entry_kind_e kind;
    bit [15:0]   asid;
    bit [6:0]    cause;
  } cd_t;

  typedef struct {
    entry_kind_e kind;
    bit [35:0]   pa_page;
    bit          read;
    bit          write;
    bit          device;
    bit [6:0]    cause;
  } page_t;

  // Upstream request as seen at the s_axi ports
  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
    logic [36:0] user;
  } axi_request_t;

  // Downstream request as seen at the m_axi ports
  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
    logic [7:0]  user;
  } axi_result_t;

  typedef struct {
    bit [15:0] sid;
    bit        ssv;
    bit [19:0] ssid;
    bit [35:0] page;
  } stream_key_t;

  typedef struct {
    bit        fault;
    bit [6:0]  cause;
    bit [35:0] pa_page;
    bit        device;
  } result_t;

  typedef struct {
    bit [2:0]  kind;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [15:0] sid;
    bit        ssv;
    bit [19:0] ssid;
    bit [35:0] base;
    bit [5:0]  range;
  } scope_t;

  // Versioned table records
  typedef enum int {
    TABLE_STE,
    TABLE_CD,
    TABLE_PAGE,
    TABLE_S2
  } table_e;

  typedef struct {
    table_e    store;
    int        epoch;
    bit [15:0] sid;
    bit        ssv;
    bit [19:0] ssid;
    bit [15:0] asid;
    bit [15:0] vmid;
    bit [35:0] page;
    ste_t      ste;
    cd_t       cd;
    page_t     entry;
  } record_t;

  // ==========================================================================
  // Model state
  // ==========================================================================

  record_t records[$];
  longint  epoch_start[$];
  longint  epoch_retire[$];
  record_t unretired_changes[$];
  int      unretired_first;
  int      inv_epoch_limit[int];
  int      inv_count;
  bit      trans_enable;
  string   model_error;
  int      error_count = 0;

  // Keys of requests accepted and not yet left, for the link checks
  int      waiting_keys[bit [72:0]];

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s", message);
  endfunction

  function automatic void model_reset_tables();
    records.delete();
    epoch_start.delete();
    epoch_retire.delete();
    unretired_changes.delete();
    inv_epoch_limit.delete();
    waiting_keys.delete();
    epoch_start.push_back(0);
    epoch_retire.push_back(NEVER);
    unretired_first = 0;
    inv_count       = 0;
    trans_enable    = 0;
    model_error     = "";
  endfunction

  // The time goes through a real variable first: a cast of the $realtime
  // expression itself drops the fraction in the simulator used for sign-off
  function automatic longint stamp();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int current_epoch();
    return epoch_start.size() - 1;
  endfunction

  // A change after configuration opens a new epoch. Results of earlier epochs
  // stay acceptable until an invalidation that covers the change completes.
  function automatic void begin_change(longint now);
    epoch_start.push_back(now);
    epoch_retire.push_back(NEVER);
  endfunction

  function automatic void add_record(record_t r);
    r.epoch = current_epoch();
    records.push_back(r);
    if (r.epoch > 0)
      unretired_changes.push_back(r);
  endfunction

  function automatic bit [72:0] key_bits(stream_key_t k);
    return {k.sid, k.ssv, k.ssv ? k.ssid : 20'h0, k.page};
  endfunction

  // ==========================================================================
  // Table writes
  // ==========================================================================

  function automatic void set_ste(bit [15:0] sid, entry_kind_e kind, bit [1:0] mode, bit [15:0] vmid, bit [6:0] cause);
    record_t r;
    r.store     = TABLE_STE;
    r.sid       = sid;
    r.ste.kind  = kind;
    r.ste.mode  = mode;
    r.ste.vmid  = vmid;
    r.ste.cause = cause;
    add_record(r);
  endfunction

  function automatic void set_cd(bit [15:0] sid, bit ssv, bit [19:0] ssid, entry_kind_e kind, bit [15:0] asid, bit [6:0] cause);
    record_t r;
    r.store    = TABLE_CD;
    r.sid      = sid;
    r.ssv      = ssv;
    r.ssid     = ssv ? ssid : 20'h0;
    r.cd.kind  = kind;
    r.cd.asid  = asid;
    r.cd.cause = cause;
    add_record(r);
  endfunction

  function automatic void set_page(bit [15:0] asid, bit [15:0] vmid, bit [35:0] page, page_t entry);
    record_t r;
    r.store = TABLE_PAGE;
    r.asid  = asid;
    r.vmid  = vmid;
    r.page  = page;
    r.entry = entry;
    add_record(r);
  endfunction

  function automatic void set_s2(bit [15:0] vmid, bit [35:0] page, page_t entry);
    record_t r;
    r.store = TABLE_S2;
    r.vmid  = vmid;
    r.page  = page;
    r.entry = entry;
    add_record(r);
  endfunction

  // ==========================================================================
  // Table reads at an epoch
  // ==========================================================================

  // Pages without a record follow a fixed rule, so any address has a
  // translation. Bits 35:33 of the page select its class.
  function automatic page_t default_page(bit [15:0] asid, bit [15:0] vmid, bit [35:0] page, bit stage2);
    page_t p;
    p.kind    = ENTRY_VALID;
    p.pa_page = {page[35:16] ^ {4'h9, asid ^ {15'h0, stage2}}, page[15:0] ^ vmid};
    p.pa_page[35:33] = 3'b000;
    p.read    = 1;
    p.write   = 1;
    p.device  = 0;
    p.cause   = 7'h0;
    case (page[35:33])
      3'b111: begin
        p.kind  = ENTRY_FAULT;
        p.cause = {3'b001, page[3:0]};
      end
      3'b110:  p.write  = 0;
      3'b101:  p.read   = 0;
      3'b100:  p.device = 1;
      default: ;
    endcase
    return p;
  endfunction

  function automatic ste_t find_ste(bit [15:0] sid, int epoch);
    ste_t s;
    s.kind  = ENTRY_FAULT;
    s.mode  = MODE_ABORT;
    s.vmid  = 16'h0;
    s.cause = CAUSE_NO_STE;
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].store == TABLE_STE && records[i].epoch <= epoch && records[i].sid == sid)
        return records[i].ste;
    return s;
  endfunction

  function automatic cd_t find_cd(bit [15:0] sid, bit ssv, bit [19:0] ssid, int epoch);
    cd_t c;
    bit [19:0] effective = ssv ? ssid : 20'h0;
    c.kind  = ENTRY_FAULT;
    c.asid  = 16'h0;
    c.cause = CAUSE_NO_CD;
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].store == TABLE_CD && records[i].epoch <= epoch && records[i].sid == sid &&
          records[i].ssv == ssv && records[i].ssid == effective)
        return records[i].cd;
    return c;
  endfunction

  function automatic page_t find_page(bit [15:0] asid, bit [15:0] vmid, bit [35:0] page, int epoch);
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].store == TABLE_PAGE && records[i].epoch <= epoch && records[i].asid == asid &&
          records[i].vmid == vmid && records[i].page == page)
        return records[i].entry;
    return default_page(asid, vmid, page, 0);
  endfunction

  function automatic page_t find_s2(bit [15:0] vmid, bit [35:0] page, int epoch);
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].store == TABLE_S2 && records[i].epoch <= epoch && records[i].vmid == vmid &&
          records[i].page == page)
        return records[i].entry;
    return default_page(16'h0, vmid, page, 1);
  endfunction

  // ==========================================================================
  // Expected result
  // ==========================================================================

  function automatic stream_key_t request_key(axi_request_t request);
    stream_key_t k;
    k.sid  = request.user[15:0];
    k.ssv  = request.user[36];
    k.ssid = request.user[36] ? request.user[35:16] : 20'h0;
    k.page = request.addr[47:12];
    return k;
  endfunction

  function automatic result_t fault_result(bit [6:0] cause);
    result_t r;
    r.fault   = 1;
    r.cause   = cause;
    r.pa_page = '0;
    r.device  = 0;
    return r;
  endfunction

  function automatic result_t page_result(page_t p, bit write);
    result_t r;
    if (p.kind == ENTRY_FAULT)
      return fault_result(p.cause);
    if (write && !p.write)
      return fault_result(CAUSE_NO_WRITE);
    if (!write && !p.read)
      return fault_result(CAUSE_NO_READ);
    r.fault   = 0;
    r.cause   = 0;
    r.pa_page = p.pa_page;
    r.device  = p.device;
    return r;
  endfunction

  function automatic result_t expected_result(stream_key_t k, bit write, int epoch);
    result_t r;
    ste_t    s;
    cd_t     c;
    s = find_ste(k.sid, epoch);
    if (s.kind == ENTRY_FAULT)
      return fault_result(s.cause);
    case (s.mode)
      MODE_ABORT:
        return fault_result(s.cause);
      MODE_BYPASS: begin
        r.fault   = 0;
        r.cause   = 0;
        r.pa_page = k.page;
        r.device  = 0;
        return r;
      end
      MODE_STAGE2:
        return page_result(find_s2(s.vmid, k.page, epoch), write);
      default: begin
        if (s.kind == ENTRY_SHORT)
          return fault_result(CAUSE_NO_TRANS);
        c = find_cd(k.sid, k.ssv, k.ssid, epoch);
        if (c.kind == ENTRY_FAULT)
          return fault_result(c.cause);
        if (c.kind == ENTRY_SHORT)
          return fault_result(CAUSE_NO_TRANS);
        return page_result(find_page(c.asid, s.vmid, k.page, epoch), write);
      end
    endcase
  endfunction

  function automatic axi_result_t result_fields(axi_request_t request, result_t r);
    axi_result_t o;
    o.id    = request.id;
    o.len   = request.len;
    o.size  = request.size;
    o.burst = request.burst;
    o.lock  = request.lock;
    o.prot  = request.prot;
    o.qos   = request.qos;
    o.cache = request.cache;
    if (r.fault) begin
      o.addr = 48'h0;
      o.user = {r.cause, 1'b1};
    end else begin
      o.addr = {r.pa_page, request.addr[11:0]};
      o.user = 8'h0;
      if (r.device)
        o.cache = 4'b0000;
    end
    return o;
  endfunction

  // Expected downstream fields for a request leaving at time now. A result
  // is acceptable when it follows from the tables of any epoch that began
  // before now and was not yet retired by a completed invalidation.
  function automatic bit acceptable(axi_request_t request, bit write, axi_result_t seen, longint now,
                                    output axi_result_t example);
    axi_result_t expected;
    stream_key_t k;
    bit          first = 1;
    k = request_key(request);
    if (!trans_enable) begin
      example      = result_fields(request, fault_result(0));
      example.addr = request.addr;
      example.user = 8'h0;
      return seen === example;
    end
    for (int e = current_epoch(); e >= 0; e--) begin
      if (epoch_start[e] > now || epoch_retire[e] <= now)
        continue;
      expected = result_fields(request, expected_result(k, write, e));
      if (first)
        example = expected;
      first = 0;
      if (seen === expected)
        return 1;
    end
    return 0;
  endfunction

  // AR requests keep their order per ID, AW requests for all IDs
  function automatic bit ordered(bit write, bit [7:0] older_id, bit [7:0] younger_id);
    return write || older_id == younger_id;
  endfunction

  // ==========================================================================
  // Invalidation rules
  // ==========================================================================

  function automatic bit in_range(bit [35:0] page, bit [35:0] base, bit [5:0] range);
    bit [36:0] last;
    if (range >= 36)
      return 1;
    last = {1'b0, base} + (37'h1 << range) - 1;
    return {1'b0, page} >= {1'b0, base} && {1'b0, page} <= last;
  endfunction

  // Whether a scope removes every cached copy of a changed table record
  function automatic bit covers(scope_t s, record_t r);
    case (s.kind)
      INV_ALL:  return 1;
      INV_VMID: return (r.store == TABLE_PAGE || r.store == TABLE_S2) && r.vmid == s.vmid;
      INV_ASID: return r.store == TABLE_PAGE && r.vmid == s.vmid && r.asid == s.asid;
      INV_VA:   return r.store == TABLE_PAGE && r.vmid == s.vmid && r.asid == s.asid &&
                       in_range(r.page, s.base, s.range);
      INV_IPA:  return (r.store == TABLE_PAGE && r.vmid == s.vmid) ||
                       (r.store == TABLE_S2 && r.vmid == s.vmid && in_range(r.page, s.base, s.range));
      INV_STE:  return (r.store == TABLE_STE || r.store == TABLE_CD) && r.sid == s.sid;
      INV_CD:   return r.store == TABLE_CD && r.sid == s.sid && r.ssv == s.ssv &&
                       r.ssid == (s.ssv ? s.ssid : 20'h0);
      default:  return 0;
    endcase
  endfunction

  // Number of sets a scope sweeps in the largest swept cache
  function automatic int swept_sets(scope_t s);
    case (s.kind)
      INV_ALL:  return 0;
      INV_VA:   return s.range >= 8 ? 256 : (1 << s.range);
      INV_STE:  return 64;
      INV_CD:   return 64;
      default:  return 256;
    endcase
  endfunction

  // An invalidation leaves the block. Returns its number, or -1 when it
  // fails to cover a change made since the last one (a bench error).
  function automatic int invalidation_sent(scope_t s);
    int id;
    foreach (unretired_changes[i])
      if (!covers(s, unretired_changes[i])) begin
        $sformat(model_error, "scope type %0d does not cover a change to table %0d", s.kind,
                 unretired_changes[i].store);
        return -1;
      end
    id = inv_count++;
    inv_epoch_limit[id] = current_epoch();
    unretired_changes.delete();
    return id;
  endfunction

  // The invalidation completed at time now: results of every epoch before
  // the one current when it was sent are no longer acceptable.
  function automatic void invalidation_done(int id, longint now);
    if (!inv_epoch_limit.exists(id))
      return;
    for (int e = 0; e < inv_epoch_limit[id]; e++)
      if (epoch_retire[e] > now)
        epoch_retire[e] = now;
    inv_epoch_limit.delete(id);
  endfunction

  // A core reset empties every cache at once
  function automatic void caches_cleared(longint now);
    for (int e = 0; e < current_epoch(); e++)
      if (epoch_retire[e] > now)
        epoch_retire[e] = now;
    unretired_changes.delete();
    inv_epoch_limit.delete();
  endfunction

  // ==========================================================================
  // Link messages
  // ==========================================================================

  function automatic bit [127:0] fill_ste(bit [2:0] tag, bit last, bit [15:0] sid, ste_t s);
    bit [127:0] m = '0;
    m[3:0]   = RSP_FILL_STE;
    m[4]     = last;
    m[7:5]   = tag;
    m[23:8]  = sid;
    m[25:24] = s.mode;
    m[41:26] = s.vmid;
    m[48:42] = s.cause;
    return m;
  endfunction

  function automatic bit [127:0] fill_cd(bit [2:0] tag, bit last, bit [15:0] sid, bit ssv, bit [19:0] ssid, cd_t c);
    bit [127:0] m = '0;
    m[3:0]   = RSP_FILL_CD;
    m[4]     = last;
    m[7:5]   = tag;
    m[23:8]  = sid;
    m[24]    = ssv;
    m[44:25] = ssv ? ssid : 20'h0;
    m[60:45] = c.asid;
    return m;
  endfunction

  function automatic bit [127:0] fill_tlb(bit [2:0] tag, bit [35:0] page, bit [15:0] asid, bit [15:0] vmid, page_t p);
    bit [127:0] m = '0;
    m[3:0]    = RSP_FILL_TLB;
    m[4]      = 1;
    m[7:5]    = tag;
    m[43:8]   = page;
    m[59:44]  = asid;
    m[75:60]  = vmid;
    m[111:76] = p.pa_page;
    m[112]    = p.read;
    m[113]    = p.write;
    m[114]    = p.device;
    return m;
  endfunction

  function automatic bit [127:0] fill_s2(bit [2:0] tag, bit [35:0] page, bit [15:0] vmid, page_t p);
    bit [127:0] m = '0;
    m[3:0]    = RSP_FILL_S2;
    m[4]      = 1;
    m[7:5]    = tag;
    m[43:8]   = page;
    m[75:60]  = vmid;
    m[111:76] = p.pa_page;
    m[112]    = p.read;
    m[113]    = p.write;
    m[114]    = p.device;
    return m;
  endfunction

  function automatic bit [127:0] fault_message(bit [2:0] tag, bit [6:0] cause);
    bit [127:0] m = '0;
    m[3:0]  = RSP_FAULT;
    m[4]    = 1;
    m[7:5]  = tag;
    m[14:8] = cause;
    return m;
  endfunction

  function automatic bit [127:0] invalidate_message(scope_t s);
    bit [127:0] m = '0;
    m[3:0]     = RSP_INVALIDATE;
    m[10:8]    = s.kind;
    m[26:11]   = s.vmid;
    m[42:27]   = s.asid;
    m[58:43]   = s.sid;
    m[59]      = s.ssv;
    m[79:60]   = s.ssv ? s.ssid : 20'h0;
    m[115:80]  = s.base;
    m[121:116] = s.range;
    return m;
  endfunction

  // Messages that answer one TRANSLATE from the tables of an epoch
  function automatic void walk_messages(bit [2:0] tag, stream_key_t k, int epoch, ref bit [127:0] queue[$]);
    ste_t  s;
    cd_t   c;
    page_t p;
    s = find_ste(k.sid, epoch);
    if (s.kind == ENTRY_FAULT) begin
      queue.push_back(fault_message(tag, s.cause));
      return;
    end
    if (s.mode == MODE_ABORT || s.mode == MODE_BYPASS || s.kind == ENTRY_SHORT) begin
      queue.push_back(fill_ste(tag, 1, k.sid, s));
      return;
    end
    queue.push_back(fill_ste(tag, 0, k.sid, s));
    if (s.mode == MODE_STAGE2) begin
      p = find_s2(s.vmid, k.page, epoch);
      if (p.kind == ENTRY_FAULT)
        queue.push_back(fault_message(tag, p.cause));
      else
        queue.push_back(fill_s2(tag, k.page, s.vmid, p));
      return;
    end
    c = find_cd(k.sid, k.ssv, k.ssid, epoch);
    if (c.kind == ENTRY_FAULT) begin
      queue.push_back(fault_message(tag, c.cause));
      return;
    end
    if (c.kind == ENTRY_SHORT) begin
      queue.push_back(fill_cd(tag, 1, k.sid, k.ssv, k.ssid, c));
      return;
    end
    queue.push_back(fill_cd(tag, 0, k.sid, k.ssv, k.ssid, c));
    p = find_page(c.asid, s.vmid, k.page, epoch);
    if (p.kind == ENTRY_FAULT)
      queue.push_back(fault_message(tag, p.cause));
    else
      queue.push_back(fill_tlb(tag, k.page, c.asid, s.vmid, p));
  endfunction

  // ==========================================================================
  // ECC
  // ==========================================================================

  // Check-bit column of a codeword bit: weight-three vectors in ascending
  // order for the data bits, unit vectors for the check bits
  function automatic bit [7:0] hsiao_column(int position);
    int n = 0;
    if (position >= 56)
      return 8'h1 << (position - 56);
    for (int v = 0; v < 256; v++)
      if ($countones(v) == 3) begin
        if (n == position)
          return v[7:0];
        n++;
      end
    return 8'h0;
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================

  localparam bit [31:0] ERR_INJECT_FIELDS = 32'h003F_3F03;

  function automatic int macro_codewords(int macro);
    if (macro < 6)
      return 2;
    if (macro < 9)
      return 4;
    return 0;
  endfunction

  function automatic bit [31:0] inject_value(int macro, int codeword, bit double_error, int position);
    return {10'h0, 6'(position), 2'h0, 2'(codeword), 4'(macro), 6'h0, double_error, !double_error};
  endfunction

  // ERR_INJECT after a fill into a macro: every field reads as written, and
  // SINGLE and DOUBLE clear unless MACRO selects no macro
  function automatic bit [31:0] inject_after_fill(bit [31:0] written);
    if (written[11:8] > 4'd8)
      return written & ERR_INJECT_FIELDS;
    return written & ERR_INJECT_FIELDS & ~32'h3;
  endfunction

  // Syndrome that the armed injection leaves in its codeword, zero where the
  // fill is written unchanged. DOUBLE wins over SINGLE.
  function automatic bit [7:0] inject_syndrome(bit [31:0] written);
    int position = int'(written[21:16]);
    if (!(written[0] | written[1]) || int'(written[13:12]) >= macro_codewords(int'(written[11:8])))
      return 8'h0;
    if (written[1])
      return hsiao_column(position) ^ hsiao_column((position + 1) % 64);
    return hsiao_column(position);
  endfunction

endpackage
