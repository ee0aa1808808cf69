// Self-checking top-level testbench of stlb_top
module stlb_tb;
  import stlb_pkg::*;
  import stlb_tb_pkg::*;

  // clock, resets and test inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // core ports
  logic req_valid [CORES] = '{default: 1'b0};
  logic req_ready [CORES];
  logic [REQ_W-1:0] req_data [CORES] = '{default: '0};
  logic rsp_valid [CORES];
  logic rsp_ready [CORES] = '{default: 1'b0};
  logic [RSP_W-1:0] rsp_data [CORES];

  // walker and shootdown ports
  logic walk_req_valid;
  logic walk_req_ready = 1'b0;
  logic [WALK_REQ_W-1:0] walk_req_data;
  logic walk_fill_valid = 1'b0;
  logic walk_fill_ready;
  logic [WALK_FILL_W-1:0] walk_fill_data = '0;
  logic sd_req_valid = 1'b0;
  logic sd_req_ready;
  logic [SD_REQ_W-1:0] sd_req_data = '0;
  logic sd_ack_valid;
  logic sd_ack_ready = 1'b0;
  logic [SD_ACK_W-1:0] sd_ack_data;

  // AXI4-Lite master
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [AXI_DATA_W-1:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [AXI_DATA_W-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_clk_phase;

  stlb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_data(req_data[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_data(rsp_data[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_data(req_data[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_data(rsp_data[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_data(req_data[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_data(rsp_data[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_data(req_data[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_data(rsp_data[3]),
    .core4_req_valid(req_valid[4]),
    .core4_req_ready(req_ready[4]),
    .core4_req_data(req_data[4]),
    .core4_rsp_valid(rsp_valid[4]),
    .core4_rsp_ready(rsp_ready[4]),
    .core4_rsp_data(rsp_data[4]),
    .core5_req_valid(req_valid[5]),
    .core5_req_ready(req_ready[5]),
    .core5_req_data(req_data[5]),
    .core5_rsp_valid(rsp_valid[5]),
    .core5_rsp_ready(rsp_ready[5]),
    .core5_rsp_data(rsp_data[5]),
    .core6_req_valid(req_valid[6]),
    .core6_req_ready(req_ready[6]),
    .core6_req_data(req_data[6]),
    .core6_rsp_valid(rsp_valid[6]),
    .core6_rsp_ready(rsp_ready[6]),
    .core6_rsp_data(rsp_data[6]),
    .core7_req_valid(req_valid[7]),
    .core7_req_ready(req_ready[7]),
    .core7_req_data(req_data[7]),
    .core7_rsp_valid(rsp_valid[7]),
    .core7_rsp_ready(rsp_ready[7]),
    .core7_rsp_data(rsp_data[7]),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_data(walk_req_data),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_data(walk_fill_data),
    .sd_req_valid(sd_req_valid),
    .sd_req_ready(sd_req_ready),
    .sd_req_data(sd_req_data),
    .sd_ack_valid(sd_ack_valid),
    .sd_ack_ready(sd_ack_ready),
    .sd_ack_data(sd_ack_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_clk_phase(axi_clk_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  longint max_cycles = 60000;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR edge %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (random32() % 100) < percent;
  endfunction

  // -------------------------------------------------------------------------
  // clock and cycle loop
  // -------------------------------------------------------------------------

  // Inputs change at the falling edge and everything is sampled a quarter
  // period before the rising edge, so each sample holds exactly the values
  // that the next rising edge takes. cycle numbers that edge.
  real period_ns = 0.9;
  realtime half_period = 0.45ns;
  realtime quarter_period = 0.225ns;
  longint cycle = 0;
  event sampled;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9;
    half_period = period_ns * 0.5ns;
    quarter_period = period_ns * 0.25ns;
    forever begin
      #(half_period) clk = 1'b1;
      #(half_period) clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    drive();
    #(quarter_period);
    sample();
    cycle++;
    ->sampled;
  end

  task automatic step(int count);
    repeat (count) @(sampled);
  endtask

  // -------------------------------------------------------------------------
  // walker's page table, kept as versions of every page
  // -------------------------------------------------------------------------

  version_t versions[$];
  int latest_version [longint];

  function automatic int set_mapping(longint key, bit valid, bit large_page, bit global_page,
                                     bit enclave, logic [PERM_W-1:0] perm, logic [PPN_W-1:0] ppn);
    version_t version;
    version.key = key;
    version.valid = valid;
    version.large_page = large_page;
    version.global_page = global_page;
    version.enclave = enclave;
    version.perm = perm;
    version.ppn = ppn;
    version.created = cycle;
    version.retired = NEVER;
    version.retire_by = -1;
    version.previous = latest_version.exists(key) ? latest_version[key] : -1;
    versions.push_back(version);
    latest_version[key] = versions.size() - 1;
    return versions.size() - 1;
  endfunction

  function automatic int current_valid(longint key);
    if (!latest_version.exists(key)) return -1;
    if (!versions[latest_version[key]].valid) return -1;
    return latest_version[key];
  endfunction

  // version that a walk of this context returns now, or -1 for a fault
  function automatic int walk_version(logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn);
    int index;
    index = current_valid(page_key(1'b0, 1'b0, asid, vpn));
    if (index < 0) index = current_valid(page_key(1'b0, 1'b1, asid, vpn));
    if (index < 0) index = current_valid(page_key(1'b1, 1'b0, asid, vpn));
    if (index < 0) index = current_valid(page_key(1'b1, 1'b1, asid, vpn));
    return index;
  endfunction

  // the current mapping of a page is replaced, and the old one retires when
  // the shootdown with this sequence number is acknowledged
  function automatic void retire_with(longint key, longint shootdown_seq);
    int index;
    if (!latest_version.exists(key)) return;
    index = latest_version[key];
    while (index >= 0) begin
      if (versions[index].retired == NEVER && versions[index].retire_by < 0) versions[index].retire_by = shootdown_seq;
      index = versions[index].previous;
    end
  endfunction

  function automatic void remap(longint key, bit valid, logic [PERM_W-1:0] perm, logic [PPN_W-1:0] ppn,
                                longint shootdown_seq);
    version_t old;
    int index;
    old = versions[latest_version[key]];
    retire_with(key, shootdown_seq);
    index = set_mapping(key, valid, old.large_page, old.global_page, old.enclave, perm, ppn);
  endfunction

  // -------------------------------------------------------------------------
  // scoreboard
  // -------------------------------------------------------------------------

  typedef struct {
    response_t response;
    lookup_t lookup;
    longint taken;
  } completion_t;

  queued_request_t core_queue [CORES][$];
  lookup_t outstanding [int];
  completion_t completed [longint];
  longint lookup_tag = 0;
  logic [ID_W-1:0] next_id [CORES] = '{default: '0};
  int rsp_ready_percent [CORES] = '{default: 100};
  int rsp_ready_period [CORES] = '{default: 1};
  longint rsp_hold_from [CORES] = '{default: 0};
  longint rsp_hold_until [CORES] = '{default: 0};
  bit rsp_waiting [CORES] = '{default: 1'b0};
  logic [RSP_W-1:0] rsp_held [CORES] = '{default: '0};
  longint responses_taken = 0;
  longint responses_in_window = 0;
  longint window_start = NEVER;
  longint window_end = NEVER;
  longint walks_in_window = 0;
  longint corrected_responses = 0;
  longint error_responses = 0;
  longint retry_responses = 0;
  longint dropped_lookups = 0;

  // error injection bookkeeping
  bit corrected_allowed [int];
  bit error_set [int];
  bit error_page [longint];
  int reverse_set_count [int];
  bit reverse_ppn_seen [int];
  bit reverse_retry_allowed [int];
  longint fault_fill_edge [longint];

  function automatic void candidate_keys(request_t request, output longint keys [4]);
    keys[0] = page_key(1'b0, 1'b0, request.asid, request.vpn);
    keys[1] = page_key(1'b0, 1'b1, request.asid, request.vpn);
    keys[2] = page_key(1'b1, 1'b0, request.asid, request.vpn);
    keys[3] = page_key(1'b1, 1'b1, request.asid, request.vpn);
  endfunction

  // A transfer at the edge after which sd_ack_valid is first seen high is
  // already after the acknowledge, so it may no longer carry the old entry.
  function automatic bit live(int index, longint at);
    return versions[index].created <= at && at < versions[index].retired;
  endfunction

  function automatic bit hit_legal(request_t request, response_t response, longint at);
    longint keys [4];
    int index;
    version_t version;
    candidate_keys(request, keys);
    for (int k = 0; k < 4; k++) begin
      if (!latest_version.exists(keys[k])) continue;
      index = latest_version[keys[k]];
      while (index >= 0) begin
        version = versions[index];
        if (version.valid && live(index, at) && !access_denied(request, version.perm, version.enclave) &&
            response.ppn == answer_ppn(version, request.vpn) && response.perm == version.perm &&
            response.large_page == version.large_page) return 1'b1;
        index = version.previous;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fault_legal(lookup_t lookup, longint at);
    longint keys [4];
    longint context_id;
    int index;
    version_t version;
    candidate_keys(lookup.request, keys);
    for (int k = 0; k < 4; k++) begin
      if (!latest_version.exists(keys[k])) continue;
      index = latest_version[keys[k]];
      while (index >= 0) begin
        version = versions[index];
        if (version.valid && live(index, at) && access_denied(lookup.request, version.perm, version.enclave))
          return 1'b1;
        index = version.previous;
      end
    end

    // A lookup accepted just after a fault fill can still merge with the
    // waiting miss before the slice takes the fill, and much later when the
    // fill queues behind a sweep in the slice.
    context_id = context_key(lookup.request.asid, lookup.request.eid, lookup.request.vpn);
    if (fault_fill_edge.exists(context_id) &&
        (fault_fill_edge[context_id] + 24 >= lookup.accepted || invalidation_since(fault_fill_edge[context_id] - 24)))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit request_touches_ppn(request_t request, logic [PPN_W-1:0] ppn);
    longint keys [4];
    int index;
    candidate_keys(request, keys);
    for (int k = 0; k < 4; k++) begin
      if (!latest_version.exists(keys[k])) continue;
      index = latest_version[keys[k]];
      while (index >= 0) begin
        if (versions[index].valid && versions[index].ppn == ppn) return 1'b1;
        index = versions[index].previous;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit request_in_reverse_overflow(request_t request);
    longint keys [4];
    int index;
    candidate_keys(request, keys);
    for (int k = 0; k < 2; k++) begin
      if (!latest_version.exists(keys[k])) continue;
      index = latest_version[keys[k]];
      while (index >= 0) begin
        if (versions[index].enclave && reverse_retry_allowed.exists(int'(versions[index].ppn[7:0]))) return 1'b1;
        index = versions[index].previous;
      end
    end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // walker state
  // -------------------------------------------------------------------------

  walk_t walks[$];

  typedef struct {
    longint edge_seen;
    int slice;
    int bank;
    logic [7:0] set;
    bit large_page;
  } fill_note_t;

  fill_note_t recent_fills[$];
  longint walk_seq = 0;
  bit walk_manual = 1'b0;
  int walk_latency_min = 2;
  int walk_latency_max = 10;
  int walk_ready_percent = 100;
  longint walk_ready_at = NEVER;
  int fill_ready_wait = 0;
  longint fill_presented = -1;
  walk_fill_t fill_presented_data = '0;
  bit walk_req_waiting = 1'b0;
  logic [WALK_REQ_W-1:0] walk_req_held = '0;
  longint walk_count = 0;
  longint walk_total = 0;
  int walks_by_vpn [longint];
  longint fill_edge_by_vpn [longint];
  longint inject_fills_left = 0;
  walk_request_t walk_log[$];
  bit walk_logging = 1'b0;

  // -------------------------------------------------------------------------
  // shootdown state
  // -------------------------------------------------------------------------

  shootdown_item_t shootdowns[$];
  int shootdown_next = 0;
  int shootdown_active[$];
  int sd_ack_ready_percent = 100;
  bit sd_ack_waiting = 1'b0;
  logic [SD_ACK_W-1:0] sd_ack_held = '0;
  longint shootdown_count = 0;
  int shootdown_removed [longint];
  int window_open_from = 0;
  int invalidation_latency_max = -1;
  bit measure_latency = 1'b0;

  // A miss entry marked by an invalidation no longer shares its walk. A
  // sweep may mark entries that arrive while it runs, so any invalidation in
  // progress since the first walk counts.
  function automatic bit invalidation_since(longint from_edge);
    foreach (shootdowns[s])
      if (shootdowns[s].accepted != NEVER && shootdowns[s].request.op <= SD_INV_ALL &&
          (shootdowns[s].ack_seen == NEVER || shootdowns[s].ack_seen >= from_edge))
        return 1'b1;
    return 1'b0;
  endfunction

  // a fill that evicts the entry a lookup read turns its hit into RETRY
  function automatic bit eviction_near(lookup_t lookup, longint at);
    int bank;
    bank = bank_of(lookup.request.vpn);
    foreach (recent_fills[f]) begin
      if (recent_fills[f].edge_seen < lookup.accepted - 8 || recent_fills[f].edge_seen > at) continue;
      if (recent_fills[f].slice != bank / 2) continue;
      if (recent_fills[f].large_page) return 1'b1;
      if (recent_fills[f].bank == bank && recent_fills[f].set == lookup.request.vpn[7:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit retry_legal(lookup_t lookup, longint at);
    longint finish;
    shootdown_t request;
    bit covered;
    foreach (shootdowns[s]) begin
      if (shootdowns[s].accepted == NEVER) continue;
      if (shootdowns[s].ack_seen == NEVER || shootdowns[s].walks_done == NEVER) finish = NEVER;
      else finish = (shootdowns[s].ack_seen > shootdowns[s].walks_done) ? shootdowns[s].ack_seen : shootdowns[s].walks_done;
      if (lookup.accepted > finish || at < shootdowns[s].accepted) continue;
      request = shootdowns[s].request;
      case (request.op)
        SD_INV_PAGE: covered = (request.addr[VPN_W-1:9] == lookup.request.vpn[VPN_W-1:9]);
        SD_INV_ASID: covered = (request.asid == lookup.request.asid);
        SD_INV_EID: covered = (request.eid == lookup.request.eid);
        SD_INV_ALL: covered = 1'b1;
        default: covered = request_touches_ppn(lookup.request, request.addr[PPN_W-1:0]);
      endcase
      if (covered) return 1'b1;
    end
    if (eviction_near(lookup, at)) return 1'b1;
    return request_in_reverse_overflow(lookup.request);
  endfunction

  // -------------------------------------------------------------------------
  // AXI master state
  // -------------------------------------------------------------------------

  axi_item_t axi_queue[$];
  axi_result_t axi_results [longint];
  longint axi_seq = 0;
  bit axi_busy = 1'b0;
  axi_item_t axi_current;
  bit axi_aw_done = 1'b0;
  bit axi_w_done = 1'b0;
  bit axi_ar_done = 1'b0;
  int axi_aw_wait = 0;
  int axi_w_wait = 0;
  bit axi_update = 1'b1;
  int axi_ready_percent = 100;
  int axi_reset_request = 0;
  int axi_reset_edges = 0;
  logic [4:0] axi_handshake_previous = '0;
  logic [AXI_DATA_W+3:0] axi_payload_previous = '0;
  bit axi_previous_valid = 1'b0;

  // -------------------------------------------------------------------------
  // reset state
  // -------------------------------------------------------------------------

  int rst_request = 0;
  int rst_low_count = 0;
  int rst_high_count = 0;
  longint release_edge = NEVER;
  longint last_mark = NEVER;
  bit previous_mark = 1'b0;
  logic previous_rst_n = 1'b0;
  longint init_done_edge = NEVER;
  longint init_ready_edge = NEVER;
  bit axi_leaves_reset = 1'b0;

  // -------------------------------------------------------------------------
  // drive, at the falling edge
  // -------------------------------------------------------------------------

  function automatic logic [ID_W-1:0] allocate_id(int core);
    logic [ID_W-1:0] id;
    id = next_id[core];
    while (outstanding.exists(core * 256 + int'(id))) id++;
    next_id[core] = id + 1'b1;
    return id;
  endfunction

  function automatic void drive_cores();
    for (int c = 0; c < CORES; c++) begin
      if (rst_n && core_queue[c].size() > 0 && core_queue[c][0].not_before <= cycle) begin
        if (!core_queue[c][0].presented) begin
          core_queue[c][0].request.id = allocate_id(c);
          core_queue[c][0].presented = 1'b1;
        end
        req_valid[c] = 1'b1;
        req_data[c] = core_queue[c][0].request;
      end else begin
        req_valid[c] = 1'b0;
        req_data[c] = {random32(), random32(), random32()};
      end
      rsp_ready[c] = rst_n && !(cycle >= rsp_hold_from[c] && cycle < rsp_hold_until[c]) &&
                     chance(rsp_ready_percent[c]) && (rsp_ready_period[c] <= 1 || cycle % rsp_ready_period[c] == 0);
    end
  endfunction

  function automatic void drive_walker();
    longint best_due;
    int best;
    walk_req_ready = rst_n && ((walk_ready_at != NEVER) ? cycle == walk_ready_at : chance(walk_ready_percent));
    if (fill_presented < 0 && rst_n) begin
      best = -1;
      best_due = NEVER;
      foreach (walks[w]) begin
        if (walks[w].due <= cycle && walks[w].due < best_due) begin
          best = w;
          best_due = walks[w].due;
        end
      end
      if (best >= 0) begin
        fill_presented = walks[best].seq;
        fill_presented_data = walks[best].fill;
      end
    end
    walk_fill_valid = (fill_presented >= 0);
    walk_fill_data = (fill_presented >= 0) ? fill_presented_data : WALK_FILL_W'({random32(), random32()});
  endfunction

  function automatic void drive_shootdown();
    if (rst_n && shootdown_next < shootdowns.size() && shootdowns[shootdown_next].requested <= cycle) begin
      sd_req_valid = 1'b1;
      sd_req_data = shootdowns[shootdown_next].request;
    end else begin
      sd_req_valid = 1'b0;
      sd_req_data = {random32(), random32()};
    end
    sd_ack_ready = rst_n && chance(sd_ack_ready_percent);
  endfunction

  function automatic void drive_axi();
    if (!axi_update) return;
    axi_update = 1'b0;

    // synchronous AXI reset, changed only after an AXI clock edge
    if (axi_reset_request > 0 && s_axi_aresetn) begin
      s_axi_aresetn = 1'b0;
      axi_reset_edges = 0;
      axi_abort(1'b0);
    end else if (!s_axi_aresetn && axi_reset_edges >= axi_reset_request) begin
      s_axi_aresetn = 1'b1;
      axi_reset_request = 0;
    end

    if (!axi_busy && axi_queue.size() > 0 && s_axi_aresetn && rst_n) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1'b1;
      axi_aw_done = 1'b0;
      axi_w_done = 1'b0;
      axi_ar_done = 1'b0;
      axi_aw_wait = axi_current.aw_delay;
      axi_w_wait = axi_current.w_delay;
    end
    s_axi_awvalid = axi_busy && axi_current.write && !axi_aw_done && axi_aw_wait == 0;
    s_axi_awaddr = s_axi_awvalid ? axi_current.address : AXI_ADDR_W'(random32());
    s_axi_awprot = 3'(random32());
    s_axi_wvalid = axi_busy && axi_current.write && !axi_w_done && axi_w_wait == 0;
    s_axi_wdata = s_axi_wvalid ? axi_current.data : random32();
    s_axi_wstrb = s_axi_wvalid ? axi_current.strobe : 4'(random32());
    s_axi_bready = chance(axi_ready_percent);
    s_axi_arvalid = axi_busy && !axi_current.write && !axi_ar_done;
    s_axi_araddr = s_axi_arvalid ? axi_current.address : AXI_ADDR_W'(random32());
    s_axi_arprot = 3'(random32());
    s_axi_rready = chance(axi_ready_percent);
  endfunction

  // a reset of the master drops its transfer and everything queued behind it
  function automatic void axi_abort(bit update);
    axi_result_t result;
    result.aborted = 1'b1;
    result.resp = 2'b11;
    result.data = '0;
    if (axi_busy) begin
      axi_results[axi_current.seq] = result;
      axi_busy = 1'b0;
    end
    foreach (axi_queue[q]) axi_results[axi_queue[q].seq] = result;
    axi_queue.delete();
    if (update) axi_update = 1'b1;
  endfunction

  function automatic void drive();
    if (rst_request > 0) begin
      rst_n = 1'b0;
      rst_request--;
    end else begin
      rst_n = 1'b1;
    end
    drive_cores();
    drive_walker();
    drive_shootdown();
    drive_axi();
  endfunction

  // -------------------------------------------------------------------------
  // sample, a quarter period before the rising edge
  // -------------------------------------------------------------------------

  function automatic void flush_core_domain();
    foreach (outstanding[k]) dropped_lookups++;
    outstanding.delete();
    for (int c = 0; c < CORES; c++) begin
      core_queue[c].delete();
      rsp_waiting[c] = 1'b0;
    end
    walks.delete();
    fill_presented = -1;
    walk_req_waiting = 1'b0;
    foreach (shootdown_active[a]) begin
      shootdowns[shootdown_active[a]].dropped = 1'b1;
      shootdowns[shootdown_active[a]].ack_seen = cycle;
      retire_versions(shootdowns[shootdown_active[a]].seq, cycle);
    end
    shootdown_active.delete();
    for (int s = shootdown_next; s < shootdowns.size(); s++) begin
      shootdowns[s].dropped = 1'b1;
      retire_versions(shootdowns[s].seq, cycle);
    end
    shootdown_next = shootdowns.size();
    foreach (shootdowns[s]) if (shootdowns[s].walks_done == NEVER) shootdowns[s].walks_done = cycle;
    window_open_from = shootdowns.size();
    sd_ack_waiting = 1'b0;
    axi_abort(1'b1);
    walk_count = 0;
    shootdown_count = 0;
    corrected_responses = 0;
    error_responses = 0;
    release_edge = NEVER;
    init_done_edge = NEVER;
    init_ready_edge = NEVER;
  endfunction

  function automatic void retire_versions(longint seq, longint at);
    foreach (versions[v]) begin
      if (versions[v].retire_by == seq && versions[v].retired == NEVER) versions[v].retired = at;
    end
  endfunction

  // Edge e0 is the first to sample rst_n low and may still transfer. The
  // block registers rst_n once, so the clk handshakes are low after e0 but
  // the AXI ones only after e0 + 1. The AXI slave leaves reset at edge r + 2,
  // and the three input ports come out of the init sweep after r + 256 but
  // by r + 264.
  function automatic void check_reset_outputs();
    bit ready_seen;
    bit ready_all;
    if (cycle < 2) return;
    if (!rst_n) begin
      if (rst_low_count >= 2) begin
        for (int c = 0; c < CORES; c++) begin
          if (req_ready[c] !== 1'b0) fail($sformatf("core%0d_req_ready not low in reset", c));
          if (rsp_valid[c] !== 1'b0) fail($sformatf("core%0d_rsp_valid not low in reset", c));
        end
        if (walk_fill_ready !== 1'b0) fail("walk_fill_ready not low in reset");
        if (sd_req_ready !== 1'b0) fail("sd_req_ready not low in reset");
        if (walk_req_valid !== 1'b0) fail("walk_req_valid not low in reset");
        if (sd_ack_valid !== 1'b0) fail("sd_ack_valid not low in reset");
        if (axi_clk_phase !== 1'b0) fail("axi_clk_phase not low in rst_n");
      end
      if (rst_low_count >= 3 && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI handshake output not low in rst_n");
      return;
    end
    if (release_edge == NEVER) return;

    // AXI slave after rst_n
    if (cycle <= release_edge + 2 && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI handshake output high after edge %0d, before the slave leaves reset at r + 2", cycle - 1));
    if (cycle == release_edge + 2) axi_leaves_reset = s_axi_aresetn;
    if (cycle == release_edge + 3 && axi_leaves_reset && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      fail("AXI ready outputs not high after edge r + 2");

    // init sweep
    if (init_ready_edge == NEVER) begin
      ready_seen = 1'b0;
      ready_all = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        ready_seen |= (req_ready[c] === 1'b1);
        ready_all &= (req_ready[c] === 1'b1);
      end
      ready_seen |= (walk_fill_ready === 1'b1) || (sd_req_ready === 1'b1);
      ready_all &= (walk_fill_ready === 1'b1) && (sd_req_ready === 1'b1);
      if (ready_seen) begin
        init_ready_edge = cycle;
        if (!ready_all) fail("core, walker and shootdown ports did not leave the init sweep together");
        if (cycle <= release_edge + 256)
          fail($sformatf("ports ready after edge r + %0d, before the init sweep can end", cycle - release_edge - 1));
      end else if (cycle > release_edge + 265) begin
        fail("ports not ready after edge r + 264");
        init_ready_edge = cycle;
      end
    end
  endfunction

  function automatic void check_phase(bit mark);
    if (cycle < 2) return;
    if (axi_clk_phase === 1'bx || axi_clk_phase === 1'bz) fail("axi_clk_phase unknown");
    if (rst_n && release_edge != NEVER && cycle - release_edge <= 2 && mark != (cycle == release_edge + 2))
      fail($sformatf("first axi_clk_phase mark after rst_n is not after edge r + 1 (sample r + %0d)",
                     cycle - release_edge));
    if (mark) begin
      if (last_mark != NEVER && cycle - last_mark < 2) fail("axi_clk_phase marks in adjacent cycles");
      last_mark = cycle;
    end else if (rst_high_count >= 6 && (last_mark == NEVER || cycle - last_mark > 2)) begin
      fail("axi_clk_phase mark missing");
      last_mark = cycle;
    end
  endfunction

  function automatic void sample_cores();
    lookup_t lookup;
    response_t response;
    int key;
    for (int c = 0; c < CORES; c++) begin
      if ($isunknown(rsp_valid[c])) fail($sformatf("core%0d_rsp_valid unknown", c));
      if ($isunknown(req_ready[c])) fail($sformatf("core%0d_req_ready unknown", c));
      if (rsp_valid[c] === 1'b1) begin
        response = rsp_data[c];
        if ($isunknown(rsp_data[c])) fail($sformatf("core%0d_rsp_data unknown", c));
        if (rsp_waiting[c] && rsp_data[c] !== rsp_held[c]) fail($sformatf("core%0d response changed before it was taken", c));
        key = c * 256 + int'(response.id);
        if (outstanding.exists(key) && outstanding[key].first_seen == NEVER) outstanding[key].first_seen = cycle;
        if (rsp_ready[c]) begin
          check_response(c, response);
          rsp_waiting[c] = 1'b0;
        end else begin
          rsp_waiting[c] = 1'b1;
          rsp_held[c] = rsp_data[c];
        end
      end else if (rsp_waiting[c]) begin
        fail($sformatf("core%0d_rsp_valid dropped before the response was taken", c));
        rsp_waiting[c] = 1'b0;
      end

      if (req_valid[c] && req_ready[c] === 1'b1) begin
        lookup.request = req_data[c];
        lookup.core = c;
        lookup.tag = core_queue[c][0].tag;
        lookup.accepted = cycle;
        lookup.first_seen = NEVER;
        outstanding[c * 256 + int'(lookup.request.id)] = lookup;
        void'(core_queue[c].pop_front());
      end
    end
  endfunction

  // context of an answer that the rules do not allow
  function automatic void explain(lookup_t lookup, longint at);
    longint keys [4];
    int index;
    candidate_keys(lookup.request, keys);
    for (int k = 0; k < 4; k++) begin
      if (!latest_version.exists(keys[k])) continue;
      index = latest_version[keys[k]];
      while (index >= 0) begin
        $display("NOTE   version valid %b large %b global %b enclave %b perm %b ppn %h live %0d to %0d",
                 versions[index].valid, versions[index].large_page, versions[index].global_page,
                 versions[index].enclave, versions[index].perm, versions[index].ppn, versions[index].created,
                 versions[index].retired);
        index = versions[index].previous;
      end
    end
    foreach (shootdowns[s])
      if (shootdowns[s].accepted != NEVER && shootdowns[s].accepted <= at &&
          (shootdowns[s].ack_seen == NEVER || shootdowns[s].ack_seen + 200 >= lookup.accepted))
        $display("NOTE   shootdown op %0d eid %h asid %h addr %h accepted %0d ack %0d walks done %0d",
                 shootdowns[s].request.op, shootdowns[s].request.eid, shootdowns[s].request.asid,
                 shootdowns[s].request.addr, shootdowns[s].accepted, shootdowns[s].ack_seen, shootdowns[s].walks_done);
    foreach (recent_fills[f])
      if (recent_fills[f].edge_seen + 100 >= lookup.accepted && recent_fills[f].slice == bank_of(lookup.request.vpn) / 2)
        $display("NOTE   fill at %0d bank %0d set %h large %b", recent_fills[f].edge_seen, recent_fills[f].bank,
                 recent_fills[f].set, recent_fills[f].large_page);
    foreach (fault_fill_edge[k])
      if (k == context_key(lookup.request.asid, lookup.request.eid, lookup.request.vpn))
        $display("NOTE   fault fill at %0d", fault_fill_edge[k]);
  endfunction

  function automatic void check_response(int core, response_t response);
    lookup_t lookup;
    completion_t completion;
    int key;
    bit legal;
    key = core * 256 + int'(response.id);
    if (!outstanding.exists(key)) begin
      fail($sformatf("core%0d response with id %0d that no lookup waits for", core, response.id));
      return;
    end
    lookup = outstanding[key];
    outstanding.delete(key);
    responses_taken++;
    if (cycle >= window_start && cycle < window_end) responses_in_window++;

    if (int'(response.bank) != bank_of(lookup.request.vpn))
      fail($sformatf("core%0d id %0d vpn %h answered by bank %0d, hashes to %0d", core, response.id,
                     lookup.request.vpn, response.bank, bank_of(lookup.request.vpn)));
    if (response.status != STATUS_HIT && (response.ppn != '0 || response.perm != '0))
      fail($sformatf("core%0d id %0d %s with nonzero ppn or perm", core, response.id, status_name(response.status)));

    if (response.corrected) begin
      corrected_responses++;
      if (!corrected_allowed.exists(bank_of(lookup.request.vpn) * 256 + int'(lookup.request.vpn[7:0])))
        fail($sformatf("core%0d vpn %h corrected without an injected error", core, lookup.request.vpn));
    end
    case (response.status)
      STATUS_HIT: legal = hit_legal(lookup.request, response, cycle);
      STATUS_FAULT: legal = fault_legal(lookup, cycle);
      STATUS_RETRY: begin
        legal = retry_legal(lookup, cycle);
        retry_responses++;
      end
      default: begin
        error_responses++;
        legal = error_set.exists(bank_of(lookup.request.vpn) * 256 + int'(lookup.request.vpn[7:0])) ||
                error_page.exists(longint'(lookup.request.vpn));
      end
    endcase
    if (!legal)
      fail($sformatf("core%0d vpn %h asid %h eid %h access %b user %b accepted at %0d: %s ppn %h perm %b large %b not allowed",
                     core, lookup.request.vpn, lookup.request.asid, lookup.request.eid, lookup.request.access,
                     lookup.request.user, lookup.accepted, status_name(response.status), response.ppn,
                     response.perm, response.large_page));
    if (!legal && error_count <= 40) explain(lookup, cycle);
    completion.response = response;
    completion.lookup = lookup;
    completion.taken = cycle;
    completed[lookup.tag] = completion;
  endfunction

  function automatic void sample_walker();
    walk_request_t request;
    walk_t walk;
    int index;
    bit found;
    version_t version;

    if ($isunknown(walk_req_valid)) fail("walk_req_valid unknown");
    if (walk_req_valid === 1'b1) begin
      if ($isunknown(walk_req_data)) fail("walk_req_data unknown");
      if (walk_req_waiting && walk_req_data !== walk_req_held) fail("walk_req_data changed before it was taken");
      if (walk_req_ready) begin
        walk_req_waiting = 1'b0;
        request = walk_req_data;
        if (walk_logging) walk_log.push_back(request);
        if (int'({request.slice, request.subbank}) != bank_of(request.vpn))
          fail($sformatf("walk of vpn %h from bank %0d, hashes to %0d", request.vpn, {request.slice, request.subbank},
                         bank_of(request.vpn)));
        foreach (walks[w]) begin
          if (walks[w].request.slice == request.slice && walks[w].request.subbank == request.subbank &&
              walks[w].request.entry == request.entry)
            fail($sformatf("walk reuses miss entry %0d of bank %0d before its fill", request.entry,
                           {request.slice, request.subbank}));
          if (walks[w].request.vpn == request.vpn && walks[w].request.asid == request.asid &&
              walks[w].request.eid == request.eid && !invalidation_since(walks[w].requested - 40))
            fail($sformatf("second walk of vpn %h asid %h eid %h from bank %0d entry %0d while entry %0d waits since %0d",
                           request.vpn, request.asid, request.eid, {request.slice, request.subbank}, request.entry,
                           walks[w].request.entry, walks[w].requested));
        end
        found = 1'b0;
        foreach (outstanding[k]) begin
          if (outstanding[k].request.vpn == request.vpn && outstanding[k].request.asid == request.asid &&
              outstanding[k].request.eid == request.eid) found = 1'b1;
        end
        if (!found) fail($sformatf("walk of vpn %h asid %h eid %h that no lookup waits for", request.vpn,
                                   request.asid, request.eid));

        walk.seq = walk_seq++;
        walk.request = request;
        walk.requested = cycle;
        walk.due = walk_manual ? NEVER : cycle + random_range(walk_latency_min, walk_latency_max);
        walk.fill.slice = request.slice;
        walk.fill.subbank = request.subbank;
        walk.fill.entry = request.entry;
        index = walk_version(request.asid, request.vpn);
        if (index < 0) begin
          walk.fill.fault = 1'b1;
          walk.fill.large_page = 1'b0;
          walk.fill.global_page = 1'b0;
          walk.fill.enclave = 1'b0;
          walk.fill.perm = '0;
          walk.fill.ppn = '0;
        end else begin
          version = versions[index];
          walk.fill.fault = 1'b0;
          walk.fill.large_page = version.large_page;
          walk.fill.global_page = version.global_page;
          walk.fill.enclave = version.enclave;
          walk.fill.perm = version.perm;
          walk.fill.ppn = version.ppn;
        end
        walks.push_back(walk);
        walk_count++;
        walk_total++;
        if (cycle >= window_start && cycle < window_end) walks_in_window++;
        if (walks_by_vpn.exists(longint'(request.vpn))) walks_by_vpn[longint'(request.vpn)]++;
        else walks_by_vpn[longint'(request.vpn)] = 1;
      end else begin
        walk_req_waiting = 1'b1;
        walk_req_held = walk_req_data;
      end
    end else if (walk_req_waiting) begin
      fail("walk_req_valid dropped before the walk was taken");
      walk_req_waiting = 1'b0;
    end

    if ($isunknown(walk_fill_ready)) fail("walk_fill_ready unknown");
    if (walk_fill_valid && walk_fill_ready === 1'b1) begin
      index = 0;
      foreach (walks[w]) begin
        if (walks[w].seq == fill_presented) index = w;
      end
      walk = walks[index];
      walks.delete(index);
      fill_edge_by_vpn[longint'(walk.request.vpn)] = cycle;
      if (walk.fill.fault)
        fault_fill_edge[context_key(walk.request.asid, walk.request.eid, walk.request.vpn)] = cycle;
      if (walk.fill.enclave && !walk.fill.fault) note_enclave_fill(walk.fill.ppn);
      if (!walk.fill.fault) begin
        fill_note_t note;
        note.edge_seen = cycle;
        note.slice = int'(walk.request.slice);
        note.bank = int'({walk.request.slice, walk.request.subbank});
        note.set = walk.request.vpn[7:0];
        note.large_page = walk.fill.large_page;
        recent_fills.push_back(note);
      end
      while (recent_fills.size() > 0 && recent_fills[0].edge_seen < cycle - 6000) void'(recent_fills.pop_front());
      fill_presented = -1;
    end
  endfunction

  // more than sixteen enclave pages in one reverse set force evictions
  function automatic void note_enclave_fill(logic [PPN_W-1:0] ppn);
    int set;
    set = int'(ppn[7:0]);
    if (reverse_ppn_seen.exists(int'(ppn))) return;
    reverse_ppn_seen[int'(ppn)] = 1'b1;
    if (reverse_set_count.exists(set)) reverse_set_count[set]++;
    else reverse_set_count[set] = 1;
    if (reverse_set_count[set] > REVERSE_WAYS) reverse_retry_allowed[set] = 1'b1;
  endfunction

  function automatic void sample_shootdown();
    shootdown_ack_t ack;
    int index;
    longint oldest;
    int latency;

    if ($isunknown(sd_ack_valid)) fail("sd_ack_valid unknown");
    if (sd_ack_valid === 1'b1) begin
      ack = sd_ack_data;
      if ($isunknown(sd_ack_data)) fail("sd_ack_data unknown");
      if (sd_ack_waiting && sd_ack_data !== sd_ack_held) fail("sd_ack_data changed before it was taken");
      if (shootdown_active.size() == 0) begin
        fail("sd_ack_valid with no shootdown in progress");
      end else begin
        index = shootdown_active[0];
        if (shootdowns[index].ack_seen == NEVER) begin
          shootdowns[index].ack_seen = cycle;
          shootdown_removed[index] = int'(ack.removed);
          retire_versions(shootdowns[index].seq, cycle);
          latency = int'(cycle - shootdowns[index].accepted - 1);
          if (ack.op != shootdowns[index].request.op)
            fail($sformatf("shootdown acknowledged with op %0d, sent %0d", ack.op, shootdowns[index].request.op));
          if (shootdowns[index].expect_removed >= 0 && int'(ack.removed) != shootdowns[index].expect_removed)
            fail($sformatf("shootdown op %0d addr %h removed %0d copies, expected %0d", ack.op,
                           shootdowns[index].request.addr, ack.removed, shootdowns[index].expect_removed));
          if (measure_latency) begin
            if (latency > invalidation_latency_max) invalidation_latency_max = latency;
            $display("NOTE shootdown op %0d acknowledged after %0d cycles", ack.op, latency);
          end
        end
        if (sd_ack_ready) begin
          void'(shootdown_active.pop_front());
          shootdown_count++;
          sd_ack_waiting = 1'b0;
        end else begin
          sd_ack_waiting = 1'b1;
          sd_ack_held = sd_ack_data;
        end
      end
    end else if (sd_ack_waiting) begin
      fail("sd_ack_valid dropped before it was taken");
      sd_ack_waiting = 1'b0;
    end

    if ($isunknown(sd_req_ready)) fail("sd_req_ready unknown");
    if (sd_req_valid && sd_req_ready === 1'b1) begin
      shootdowns[shootdown_next].accepted = cycle;
      shootdowns[shootdown_next].walk_limit = walk_seq;
      shootdown_active.push_back(shootdown_next);
      shootdown_next++;
    end

    // a shootdown's retry window lasts until every walk older than it returned
    oldest = walk_seq;
    foreach (walks[w]) if (walks[w].seq < oldest) oldest = walks[w].seq;
    while (window_open_from < shootdown_next && shootdowns[window_open_from].walk_limit <= oldest) begin
      shootdowns[window_open_from].walks_done = cycle;
      window_open_from++;
    end
  endfunction

  function automatic void sample_axi(bit mark);
    axi_result_t result;
    bit aw_before;
    bit w_before;
    bit ar_before;
    logic [4:0] handshake;
    logic [AXI_DATA_W+3:0] payload;

    // the slave runs on axi_clk, so nothing of it moves between marks
    handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    payload = {s_axi_bvalid ? s_axi_bresp : 2'b00, s_axi_rvalid ? {s_axi_rresp, s_axi_rdata} : 34'd0};
    if (axi_previous_valid && !previous_mark && rst_n && previous_rst_n &&
        (handshake !== axi_handshake_previous || payload !== axi_payload_previous))
      fail("AXI outputs changed between axi_clk edges");
    axi_handshake_previous = handshake;
    axi_payload_previous = payload;
    axi_previous_valid = (cycle >= 2);

    if (!mark && rst_n) return;
    if (!rst_n || !s_axi_aresetn) axi_reset_edges++;
    if (!mark || !rst_n) return;
    axi_update = 1'b1;
    if ($isunknown(handshake)) fail("AXI handshake output unknown");

    if (!s_axi_aresetn) begin
      if (axi_reset_edges == 1) begin
        walk_count = 0;
        shootdown_count = 0;
        corrected_responses = 0;
        error_responses = 0;
      end
      if (axi_reset_edges >= 2 && rst_high_count >= 8 &&
          {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI handshake output not low in s_axi_aresetn");
      return;
    end

    if (!axi_busy) begin
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) fail("AXI response with no transfer in progress");
      return;
    end

    aw_before = axi_aw_done;
    w_before = axi_w_done;
    ar_before = axi_ar_done;
    if (axi_aw_wait > 0) axi_aw_wait--;
    if (axi_w_wait > 0) axi_w_wait--;
    if (axi_current.write) begin
      if (s_axi_awvalid && s_axi_awready) axi_aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) axi_w_done = 1'b1;
      if (s_axi_rvalid === 1'b1) fail("rvalid during a write");
      if (s_axi_bvalid === 1'b1) begin
        if (!(aw_before && w_before)) fail("bvalid before both address and data were taken");
        if (s_axi_bready) begin
          result.aborted = 1'b0;
          result.resp = s_axi_bresp;
          result.data = '0;
          axi_results[axi_current.seq] = result;
          axi_busy = 1'b0;
        end
      end
    end else begin
      if (s_axi_arvalid && s_axi_arready) axi_ar_done = 1'b1;
      if (s_axi_bvalid === 1'b1) fail("bvalid during a read");
      if (s_axi_rvalid === 1'b1) begin
        if (!ar_before) fail("rvalid before the address was taken");
        if (s_axi_rready) begin
          if ($isunknown(s_axi_rdata)) fail("rdata unknown");
          result.aborted = 1'b0;
          result.resp = s_axi_rresp;
          result.data = s_axi_rdata;
          axi_results[axi_current.seq] = result;
          axi_busy = 1'b0;
        end
      end
    end
  endfunction

  bit state_dumped = 1'b0;

  function automatic void dump_state();
    state_dumped = 1'b1;
    $display("NOTE state: %0d lookups waiting, %0d walks waiting, fill presented %0d, walk_fill_ready %b",
             outstanding.size(), walks.size(), fill_presented, walk_fill_ready);
    $display("NOTE state: walk_req_valid %b, sd_req_ready %b, %0d shootdowns active, %0d queued",
             walk_req_valid, sd_req_ready, shootdown_active.size(), shootdowns.size() - shootdown_next);
    foreach (shootdown_active[a])
      $display("NOTE shootdown %0d op %0d addr %h accepted %0d ack seen %0d", shootdown_active[a],
               shootdowns[shootdown_active[a]].request.op, shootdowns[shootdown_active[a]].request.addr,
               shootdowns[shootdown_active[a]].accepted, shootdowns[shootdown_active[a]].ack_seen);
    foreach (walks[w])
      $display("NOTE walk %0d vpn %h bank %0d entry %0d requested %0d due %0d", walks[w].seq, walks[w].request.vpn,
               {walks[w].request.slice, walks[w].request.subbank}, walks[w].request.entry, walks[w].requested,
               walks[w].due);
    for (int c = 0; c < CORES; c++)
      $display("NOTE core%0d req_ready %b rsp_valid %b queued %0d", c, req_ready[c], rsp_valid[c], core_queue[c].size());
  endfunction

  function automatic void sample();
    bit mark;
    mark = (axi_clk_phase === 1'b1);
    if (!rst_n) begin
      rst_low_count++;
      rst_high_count = 0;
      if (rst_low_count == 1) flush_core_domain();
    end else begin
      if (rst_low_count > 0) release_edge = cycle;
      rst_low_count = 0;
      rst_high_count++;
    end
    if (test_mode) begin
      last_mark = NEVER;
      previous_mark = 1'b1;
      rst_high_count = 0;
      return;
    end
    check_reset_outputs();
    check_phase(mark);
    if (rst_n) begin
      sample_walker();
      sample_shootdown();
      sample_cores();
      if (init_done_edge == NEVER && req_ready[0] === 1'b1) init_done_edge = cycle;
    end
    sample_axi(mark);
    previous_mark = mark;
    previous_rst_n = rst_n;

    foreach (outstanding[k]) begin
      if (cycle - outstanding[k].accepted > 15000) begin
        if (!state_dumped) dump_state();
        fail($sformatf("core%0d lookup of vpn %h unanswered after 15000 cycles", outstanding[k].core,
                       outstanding[k].request.vpn));
        outstanding.delete(k);
      end
    end
    if (cycle >= max_cycles) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
  endfunction

  // -------------------------------------------------------------------------
  // test helpers
  // -------------------------------------------------------------------------

  function automatic longint issue(int core, logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] asid,
                                   logic [EID_W-1:0] eid, logic [2:0] access, bit user, int delay);
    queued_request_t queued;
    queued.request.user = user;
    queued.request.access = access;
    queued.request.id = '0;
    queued.request.eid = eid;
    queued.request.asid = asid;
    queued.request.vpn = vpn;
    queued.not_before = cycle + delay;
    queued.tag = ++lookup_tag;
    queued.presented = 1'b0;
    core_queue[core].push_back(queued);
    return queued.tag;
  endfunction

  task automatic wait_lookup(longint tag, output completion_t completion);
    longint limit;
    limit = cycle + 15000;
    while (!completed.exists(tag) && cycle < limit) step(1);
    if (!completed.exists(tag)) begin
      fail($sformatf("lookup %0d never answered", tag));
      completion.response = '0;
      completion.response.status = STATUS_ERROR;
      completion.lookup.accepted = cycle;
      completion.lookup.first_seen = cycle;
      completion.taken = cycle;
      return;
    end
    completion = completed[tag];
    completed.delete(tag);
  endtask

  // one lookup, answered before it returns
  task automatic lookup(int core, logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] asid, logic [EID_W-1:0] eid,
                        output completion_t completion);
    longint tag;
    tag = issue(core, vpn, asid, eid, 3'b001, 1'b0, 0);
    wait_lookup(tag, completion);
  endtask

  function automatic bit bench_idle();
    for (int c = 0; c < CORES; c++) if (core_queue[c].size() > 0) return 1'b0;
    if (outstanding.size() > 0 || walks.size() > 0) return 1'b0;
    if (shootdown_next < shootdowns.size() || shootdown_active.size() > 0) return 1'b0;
    if (axi_busy || axi_queue.size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!bench_idle() && cycle < deadline) step(1);
    if (!bench_idle()) fail($sformatf("block not idle after %0d cycles", limit));
    step(2);
  endtask

  function automatic longint send_shootdown(logic [3:0] op, logic [EID_W-1:0] eid, logic [ASID_W-1:0] asid,
                                            logic [VPN_W-1:0] addr, int expect_removed, int delay);
    shootdown_item_t item;
    item.request.op = op;
    item.request.eid = eid;
    item.request.asid = asid;
    item.request.addr = addr;
    item.seq = shootdowns.size();
    item.expect_removed = expect_removed;
    item.requested = cycle + delay;
    item.accepted = NEVER;
    item.ack_seen = NEVER;
    item.walk_limit = NEVER;
    item.walks_done = NEVER;
    item.dropped = 1'b0;
    shootdowns.push_back(item);
    return item.seq;
  endfunction

  task automatic wait_shootdown(longint seq);
    longint limit;
    limit = cycle + ((shootdowns[seq].request.op inside {SD_INV_ASID, SD_INV_EID, SD_INV_ALL}) ? 12000 : 3000);
    while (cycle < limit && !(shootdowns[seq].ack_seen != NEVER &&
                              (shootdown_active.size() == 0 || shootdown_active[0] != int'(seq))))
      step(1);
    if (shootdowns[seq].ack_seen == NEVER) fail($sformatf("shootdown %0d never acknowledged", seq));
  endtask

  task automatic axi_transfer(bit write, logic [AXI_ADDR_W-1:0] address, logic [AXI_DATA_W-1:0] data,
                              logic [3:0] strobe, output axi_result_t result);
    axi_item_t item;
    longint limit;
    item.write = write;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    item.aw_delay = 0;
    item.w_delay = 0;
    item.seq = axi_seq++;
    axi_queue.push_back(item);
    limit = cycle + 400;
    while (!axi_results.exists(item.seq) && cycle < limit) step(1);
    if (!axi_results.exists(item.seq)) begin
      fail($sformatf("AXI %s at %h never completed", write ? "write" : "read", address));
      result.aborted = 1'b1;
      result.resp = 2'b11;
      result.data = '0;
      return;
    end
    result = axi_results[item.seq];
    axi_results.delete(item.seq);
  endtask

  task automatic write_register(logic [AXI_ADDR_W-1:0] address, logic [AXI_DATA_W-1:0] data);
    axi_result_t result;
    axi_transfer(1'b1, address, data, 4'hF, result);
    if (result.resp !== RESP_OKAY) fail($sformatf("write of %h answered %b", address, result.resp));
  endtask

  task automatic read_register(logic [AXI_ADDR_W-1:0] address, output logic [AXI_DATA_W-1:0] data);
    axi_result_t result;
    axi_transfer(1'b0, address, '0, 4'h0, result);
    if (result.resp !== RESP_OKAY) fail($sformatf("read of %h answered %b", address, result.resp));
    data = result.data;
  endtask

  task automatic expect_register(logic [AXI_ADDR_W-1:0] address, logic [AXI_DATA_W-1:0] expected, string what);
    logic [AXI_DATA_W-1:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // arm the next cached fill of the target with this mask
  task automatic arm_injection(logic [1:0] target, logic [63:0] mask);
    write_register(REG_INJECT_MASK_LOW, mask[31:0]);
    write_register(REG_INJECT_MASK_HIGH, mask[63:32]);
    write_register(REG_INJECT_CONTROL, {29'd0, target, 1'b1});
  endtask

  task automatic start_block();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    rst_request = 4;
    axi_reset_request = 2;
    step(4);
    $asserton;
    wait_init();
  endtask

  task automatic wait_init();
    longint limit;
    limit = cycle + 2000;
    while (init_done_edge == NEVER && cycle < limit) step(1);
    if (init_done_edge == NEVER) fail("core ports never ready after reset");
    step(6);
  endtask

  // a 4 KB vpn of the bank, in the given set
  function automatic logic [VPN_W-1:0] small_vpn(int bank, int set);
    logic [VPN_W-1:0] vpn;
    vpn = {random32(), random32()};
    vpn[7:0] = set[7:0];
    return steer_vpn(vpn, bank, 3);
  endfunction

  // a vpn of the bank inside the 2 MB page of region
  function automatic logic [VPN_W-1:0] large_vpn(int bank, logic [26:0] region);
    logic [VPN_W-1:0] vpn;
    vpn = {region, 9'(random32())};
    return steer_vpn(vpn, bank, 0);
  endfunction

  function automatic logic [PPN_W-1:0] random_ppn(bit large_page);
    logic [PPN_W-1:0] ppn;
    ppn = PPN_W'(random32());
    if (large_page) ppn[8:0] = '0;
    return ppn;
  endfunction

  function automatic void map_small(logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn, logic [PPN_W-1:0] ppn,
                                    logic [PERM_W-1:0] perm, bit enclave);
    void'(set_mapping(page_key(1'b0, 1'b0, asid, vpn), 1'b1, 1'b0, 1'b0, enclave, perm, ppn));
  endfunction

  function automatic void map_large(logic [ASID_W-1:0] asid, logic [VPN_W-1:0] vpn, logic [PPN_W-1:0] ppn,
                                    logic [PERM_W-1:0] perm);
    void'(set_mapping(page_key(1'b1, 1'b0, asid, vpn), 1'b1, 1'b1, 1'b0, 1'b0, perm, ppn));
  endfunction

  function automatic void release_walks(logic [VPN_W-1:0] vpn, longint at);
    foreach (walks[w]) if (walks[w].request.vpn == vpn && walks[w].due == NEVER) walks[w].due = at;
  endfunction

  function automatic bit walk_waiting(logic [VPN_W-1:0] vpn);
    foreach (walks[w]) if (walks[w].request.vpn == vpn) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_walks_waiting(logic [VPN_W-1:0] vpn);
    int count;
    count = 0;
    foreach (walks[w]) if (walks[w].request.vpn == vpn) count++;
    return count;
  endfunction

  task automatic wait_walk(logic [VPN_W-1:0] vpn);
    longint limit;
    limit = cycle + 200;
    while (!walk_waiting(vpn) && cycle < limit) step(1);
    if (!walk_waiting(vpn)) fail($sformatf("no walk of vpn %h", vpn));
  endtask

  function automatic int walks_of(logic [VPN_W-1:0] vpn);
    return walks_by_vpn.exists(longint'(vpn)) ? walks_by_vpn[longint'(vpn)] : 0;
  endfunction

  function automatic void expect_status(completion_t completion, logic [1:0] status, string what);
    if (completion.response.status != status)
      fail($sformatf("%s: %s, expected %s", what, status_name(completion.response.status), status_name(status)));
  endfunction

  function automatic void expect_hit(completion_t completion, logic [PPN_W-1:0] ppn, string what);
    if (completion.response.status != STATUS_HIT || completion.response.ppn != ppn)
      fail($sformatf("%s: %s ppn %h, expected HIT ppn %h", what, status_name(completion.response.status),
                     completion.response.ppn, ppn));
  endfunction

  function automatic int hit_latency(completion_t completion);
    return int'(completion.lookup.first_seen - completion.lookup.accepted - 1);
  endfunction

  // -------------------------------------------------------------------------
  // end of run
  // -------------------------------------------------------------------------

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic drain_and_finish();
    wait_idle(6000);
    foreach (outstanding[k]) fail($sformatf("core%0d lookup of vpn %h still unanswered", outstanding[k].core,
                                             outstanding[k].request.vpn));
    if (walk_req_valid === 1'b1) fail("walk request left over at the end");
    $display("NOTE %0d lookups answered, %0d walks, %0d shootdowns, %0d retries, end at edge %0d",
             responses_taken, walk_total, shootdowns.size(), retry_responses, cycle);
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // workload: every core streams hits to its own sub-bank
  // -------------------------------------------------------------------------

  task automatic test_workload();
    logic [VPN_W-1:0] pages [CORES][16];
    logic [ASID_W-1:0] asid;
    logic [2:0] access;
    real rate;
    int window;

    // Twelve 4 KB and four 2 MB pages per core, all in bank c. Page 15 of
    // cores 2s and 2s+1 is one 2 MB page, so both sub-banks of slice s hit
    // the same large-page entry.
    asid = 16'h0011;
    for (int c = 0; c < CORES; c++) begin
      for (int p = 0; p < 16; p++) begin
        if (p == 15) begin
          pages[c][p] = large_vpn(c, 27'(24'h40_0000 + c / 2));
          if (c % 2 == 0) map_large(asid, pages[c][p], random_ppn(1'b1), 5'b01111);
        end else if (p % 4 == 3) begin
          pages[c][p] = large_vpn(c, 27'(24'h30_0000 + c * 16 + p));
          map_large(asid, pages[c][p], random_ppn(1'b1), 5'b01111);
        end else begin
          pages[c][p] = small_vpn(c, c * 24 + p);
          map_small(asid, pages[c][p], random_ppn(1'b0), 5'b01111, 1'b0);
        end
      end
    end

    // warm up with one miss per page
    for (int c = 0; c < CORES; c++)
      for (int p = 0; p < 16; p++) void'(issue(c, pages[c][p], asid, 8'd0, 3'b001, 1'b0, 0));
    wait_idle(3000);

    // stream, and count over a steady window
    window = 2500;
    window_start = cycle + 300;
    window_end = window_start + window;
    for (int c = 0; c < CORES; c++) begin
      for (int n = 0; n < window + 500; n++) begin
        access = (n % 3 == 0) ? 3'b011 : ((n % 3 == 1) ? 3'b001 : 3'b100);
        void'(issue(c, pages[c][(n * 7 + c) % 16], asid, 8'd0, access, n[0], 0));
      end
    end
    while (cycle < window_end) step(1);
    if (walks_in_window != 0) fail($sformatf("%0d walks during the window: cached pages were lost", walks_in_window));
    rate = real'(responses_in_window) / real'(window);
    $display("FIGURE lookups_per_cycle %0.2f", rate);
    $display("NOTE %0d lookups in %0d cycles from edge %0d", responses_in_window, window, window_start);
  endtask

  // -------------------------------------------------------------------------
  // hashed: random pages over all banks
  // -------------------------------------------------------------------------

  task automatic test_hashed();
    logic [VPN_W-1:0] pages [64];
    logic [ASID_W-1:0] asid;
    real rate;
    int window;

    asid = 16'h0012;
    for (int p = 0; p < 64; p++) begin
      if (p % 4 == 3) begin
        pages[p] = {27'(24'h50_0000 + p), 9'(random32())};
        map_large(asid, pages[p], random_ppn(1'b1), 5'b00111);
      end else begin
        pages[p] = {random32(), random32()};
        map_small(asid, pages[p], random_ppn(1'b0), 5'b00111, 1'b0);
      end
    end
    for (int p = 0; p < 64; p++) void'(issue(p % CORES, pages[p], asid, 8'd0, 3'b001, 1'b0, 0));
    wait_idle(3000);

    window = 2000;
    window_start = cycle + 200;
    window_end = window_start + window;
    for (int c = 0; c < CORES; c++)
      for (int n = 0; n < 2400; n++) void'(issue(c, pages[random_range(0, 63)], asid, 8'd0, 3'b001, 1'b0, 0));
    while (cycle < window_end) step(1);
    if (walks_in_window != 0) fail($sformatf("%0d walks during the window: cached pages were lost", walks_in_window));
    rate = real'(responses_in_window) / real'(window);
    $display("FIGURE hashed_lookups_per_cycle %0.2f", rate);
  endtask

  // -------------------------------------------------------------------------
  // latency: uncontended hits and invalidations, with injected errors
  // -------------------------------------------------------------------------

  task automatic note_hit(completion_t completion, string what, inout int worst);
    int latency;
    latency = hit_latency(completion);
    $display("NOTE %s: %s after %0d cycles", what, status_name(completion.response.status), latency);
    if (latency > worst) worst = latency;
  endtask

  task automatic test_latency();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] small_page;
    logic [VPN_W-1:0] large_base;
    logic [PPN_W-1:0] ppn;
    logic [26:0] region;
    longint seq;
    int walks_before;
    int hit_worst;

    asid = 16'h0022;
    hit_worst = -1;
    measure_latency = 1'b1;

    // 4 KB hit
    small_page = small_vpn(3, 17);
    vpn = small_page;
    ppn = random_ppn(1'b0);
    map_small(asid, vpn, ppn, 5'b00111, 1'b0);
    lookup(0, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "4 KB miss");
    step(8);
    lookup(0, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "4 KB hit");
    if (completion.response.corrected || completion.response.large_page) fail("4 KB hit flagged corrected or large");
    note_hit(completion, "4 KB hit", hit_worst);

    // 2 MB hit in each slice, which leaves one copy per slice
    region = 27'h12_3456;
    ppn = random_ppn(1'b1);
    large_base = large_vpn(0, region);
    map_large(asid, large_base, ppn, 5'b00111);
    for (int s = 0; s < SLICES; s++) begin
      vpn = large_vpn(2 * s + s % 2, region);
      lookup(1, vpn, asid, 8'd0, completion);
      expect_hit(completion, {ppn[27:9], vpn[8:0]}, "2 MB miss");
      step(8);
      lookup(1, vpn, asid, 8'd0, completion);
      expect_hit(completion, {ppn[27:9], vpn[8:0]}, "2 MB hit");
      if (!completion.response.large_page) fail("2 MB hit not flagged large");
      note_hit(completion, "2 MB hit", hit_worst);
    end

    // corrected tag word, low and high half
    for (int half = 0; half < 2; half++) begin
      arm_injection(TARGET_TAG, 64'h1 << (half ? 50 : 9));
      expect_register(REG_STATUS, 32'h3, "armed");
      expect_register(REG_INJECT_CONTROL, 32'h1, "armed");
      vpn = small_vpn(6 - half, 33);
      ppn = random_ppn(1'b0);
      map_small(asid, vpn, ppn, 5'b00011, 1'b0);
      corrected_allowed[(6 - half) * 256 + 33] = 1'b1;
      lookup(2, vpn, asid, 8'd0, completion);
      expect_hit(completion, ppn, "miss with injected tag error");
      step(4);
      expect_register(REG_STATUS, 32'h1, "injection used");
      expect_register(REG_INJECT_CONTROL, 32'h0, "injection used");
      step(8);
      lookup(2, vpn, asid, 8'd0, completion);
      expect_hit(completion, ppn, "hit on a corrected tag word");
      if (!completion.response.corrected) fail("hit on an injected tag error not flagged corrected");
      note_hit(completion, "corrected 4 KB hit", hit_worst);
      expect_register(REG_COUNT_CORRECTED, 32'(half + 1), "one corrected word");
      step(20);
      lookup(2, vpn, asid, 8'd0, completion);
      expect_hit(completion, ppn, "hit after write-back");
      if (completion.response.corrected) fail("corrected word was not written back in an idle cycle");
      expect_register(REG_COUNT_CORRECTED, 32'(half + 1), "after write-back");
    end

    // address invalidation with one copy
    vpn = small_page;
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 0);
    wait_shootdown(seq);
    walks_before = walks_of(vpn);
    lookup(0, vpn, asid, 8'd0, completion);
    if (walks_of(vpn) != walks_before + 1) fail("4 KB page still cached after its invalidation");

    // address invalidation of a 2 MB page held by all four slices
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, large_base, SLICES, 0);
    wait_shootdown(seq);

    // address invalidation of a word with a corrected error
    arm_injection(TARGET_TAG, 64'h1 << 20);
    vpn = small_vpn(1, 70);
    ppn = random_ppn(1'b0);
    map_small(asid, vpn, ppn, 5'b00011, 1'b0);
    corrected_allowed[1 * 256 + 70] = 1'b1;
    lookup(3, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "miss with injected tag error");
    step(8);
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 0);
    wait_shootdown(seq);

    // block of an enclave page, plain and with a corrected error
    for (int corrupt = 0; corrupt < 2; corrupt++) begin
      if (corrupt) arm_injection(TARGET_TAG, 64'h1 << 3);
      vpn = small_vpn(4 + corrupt, 90);
      ppn = random_ppn(1'b0);
      map_small(asid, vpn, ppn, 5'b00011, 1'b1);
      corrected_allowed[(4 + corrupt) * 256 + 90] = 1'b1;
      lookup(3, vpn, asid, 8'd5, completion);
      expect_hit(completion, ppn, "enclave miss");
      step(8);
      seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(ppn), 1, 0);
      remap(page_key(1'b0, 1'b0, asid, vpn), 1'b0, '0, '0, seq);
      wait_shootdown(seq);
      walks_before = walks_of(vpn);
      lookup(3, vpn, asid, 8'd5, completion);
      expect_status(completion, STATUS_FAULT, "blocked enclave page");
      if (walks_of(vpn) != walks_before + 1) fail("blocked enclave page still cached");
    end
    measure_latency = 1'b0;

    // data parity error answers ERROR
    arm_injection(TARGET_DATA, 64'h1 << 4);
    vpn = small_vpn(2, 120);
    ppn = random_ppn(1'b0);
    map_small(asid, vpn, ppn, 5'b00011, 1'b0);
    lookup(4, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "miss with injected data error");
    error_page[longint'(vpn)] = 1'b1;
    step(8);
    lookup(4, vpn, asid, 8'd0, completion);
    expect_status(completion, STATUS_ERROR, "data word with a parity error");

    // double-bit tag error answers ERROR and is counted
    write_register(REG_COUNT_UNCORRECTABLE, 32'h0);
    arm_injection(TARGET_TAG, 64'h3 << 30);
    vpn = small_vpn(5, 140);
    ppn = random_ppn(1'b0);
    map_small(asid, vpn, ppn, 5'b00011, 1'b0);
    lookup(5, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "miss with injected double error");
    error_set[5 * 256 + 140] = 1'b1;
    step(8);
    lookup(5, vpn, asid, 8'd0, completion);
    expect_status(completion, STATUS_ERROR, "tag word with a double error");
    expect_register(REG_COUNT_UNCORRECTABLE, 32'h1, "one uncorrectable word");

    // a full invalidation clears the damaged words
    seq = send_shootdown(SD_INV_ALL, 8'd0, 16'd0, 36'd0, 0, 0);
    wait_shootdown(seq);
    error_set.delete(5 * 256 + 140);
    error_page.delete(longint'(vpn));
    lookup(5, vpn, asid, 8'd0, completion);
    expect_hit(completion, ppn, "after the full invalidation");

    $display("FIGURE hit_latency_cycles %0d", hit_worst);
    $display("FIGURE invalidation_ack_cycles %0d", invalidation_latency_max);
    if (hit_worst > 10) fail($sformatf("hit latency %0d cycles is over the limit of 10", hit_worst));
    if (invalidation_latency_max > 12)
      fail($sformatf("invalidation acknowledged after %0d cycles, over the limit of 12", invalidation_latency_max));
  endtask

  // -------------------------------------------------------------------------
  // races of lookups and fills against invalidations
  // -------------------------------------------------------------------------

  // background hits that keep a sub-bank busy
  task automatic start_noise(int bank, int count, bit gaps, output logic [VPN_W-1:0] pages [4]);
    logic [ASID_W-1:0] asid;
    completion_t completion;
    asid = 16'h0077;
    for (int p = 0; p < 4; p++) begin
      pages[p] = small_vpn(bank, 240 + p);
      if (current_valid(page_key(1'b0, 1'b0, asid, pages[p])) < 0) begin
        map_small(asid, pages[p], random_ppn(1'b0), 5'b00011, 1'b0);
        lookup(6, pages[p], asid, 8'd0, completion);
      end
    end
    for (int n = 0; n < count; n++) begin
      void'(issue(6, pages[n % 4], asid, 8'd0, 3'b001, 1'b0, gaps ? n * 2 + random_range(0, 2) : 0));
      void'(issue(7, pages[(n + 2) % 4], asid, 8'd0, 3'b001, 1'b0, gaps ? n * 2 + random_range(0, 2) : 0));
    end
  endtask

  task automatic stop_noise();
    core_queue[6].delete();
    core_queue[7].delete();
  endtask

  // Hits of a page that wait in the response queues or in a core's buffer
  // when the slices acknowledge its invalidation must reach the core before
  // sd_ack_valid rises. The FAULT answers of a merged group in another bank
  // meet a burst of those hits at the response crossbar, so that the last
  // hits queue until the marks are set. A fault fill leaves its slice's
  // command engine at once, so the invalidation is not held up there.
  task automatic held_trial(int c, int variant, int offset, int padding);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] other;
    longint tags [$];
    longint seq;
    longint base;

    asid = 16'h0D44;
    vpn = small_vpn(c, 20 + offset);
    other = small_vpn((c + 3) % BANKS, 40 + offset);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    lookup(c, vpn, asid, 8'd0, completion);

    // answers held for a while move the buffer's write pointer on
    if (padding > 0) begin
      rsp_hold_until[c] = cycle + 16;
      for (int n = 0; n < padding; n++) tags.push_back(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, 0));
      foreach (tags[t]) wait_lookup(tags[t], completion);
      tags.delete();
    end

    walk_manual = 1'b1;
    for (int n = 0; n < 5; n++) tags.push_back(issue(c, other, asid, 8'd0, 3'b001, 1'b0, 0));
    wait_walk(other);
    walk_manual = 1'b0;
    base = cycle + 10;
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 10);
    remap(page_key(1'b0, 1'b0, asid, vpn), 1'b1, 5'b00011, random_ppn(1'b0), seq);
    for (int n = 0; n < 5; n++) tags.push_back(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, 3 + n));
    release_walks(other, base + offset);
    if (variant == 1) begin
      rsp_hold_until[c] = base + 12;
      rsp_ready_percent[c] = 40;
    end
    foreach (tags[t]) wait_lookup(tags[t], completion);
    wait_shootdown(seq);
    rsp_hold_until[c] = 0;
    rsp_ready_percent[c] = 100;
    wait_idle(200);
  endtask

  // The offsets sweep the group's answers across the marks. The last hit of
  // the burst reaches a held buffer as the marks are set, and the padding
  // puts it into each of the buffer's storage slots in turn.
  task automatic race_held_answers();
    for (int c = 0; c < CORES; c++)
      for (int variant = 0; variant < 2; variant++)
        for (int offset = -12; offset <= -3; offset++) held_trial(c, variant, offset, 0);
    for (int c = 0; c < CORES; c++)
      for (int padding = 1; padding <= 9; padding++) held_trial(c, 1, -6, padding);
  endtask

  // Old hits of one page wait in its bank's response queue when the marks are
  // set, behind the miss answers of three other banks for the same core. The
  // acknowledge must wait until the core has taken them, also when the core
  // holds rsp_ready low while they move into its buffer.
  task automatic queued_trial(int c, int held, int offset);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] others [3];
    longint tags [$];
    longint seq;
    longint base;

    asid = 16'h0D55;
    vpn = small_vpn(c, 60 + offset);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    lookup(c, vpn, asid, 8'd0, completion);

    walk_manual = 1'b1;
    for (int b = 0; b < 3; b++) begin
      others[b] = small_vpn((c + 1 + b) % BANKS, 80 + offset);
      map_small(asid, others[b], random_ppn(1'b0), 5'b00011, 1'b0);
      for (int n = 0; n < ((b == 0) ? 3 : 2); n++) tags.push_back(issue(c, others[b], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    for (int b = 0; b < 3; b++) wait_walk(others[b]);
    walk_manual = 1'b0;

    base = cycle + 10;
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 10);
    remap(page_key(1'b0, 1'b0, asid, vpn), 1'b1, 5'b00011, random_ppn(1'b0), seq);
    for (int n = 0; n < 3; n++) tags.push_back(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, 5 + n));
    for (int b = 0; b < 3; b++) release_walks(others[b], base + offset);
    if (held) begin
      while (cycle < base + 4) step(1);
      rsp_hold_until[c] = base + 30;
      rsp_ready_percent[c] = 30;
    end
    foreach (tags[t]) wait_lookup(tags[t], completion);
    wait_shootdown(seq);
    rsp_hold_until[c] = 0;
    rsp_ready_percent[c] = 100;
    wait_idle(200);
  endtask

  task automatic race_queued_answers();
    for (int held = 0; held < 2; held++)
      for (int offset = -16; offset <= 2; offset++) queued_trial(4, held, offset);
  endtask

  // Five hits of a page in bank 4 meet the fault answers of a group of
  // misses at core 4's arbiter, so the last hits that read the old entry
  // still wait in response queue 4 when the marks are set. After a hold,
  // such a hit lands in the storage slot that the padding selects. A late
  // hit of bank 5 keeps it in queue 4 while nothing else is marked, and a
  // pause of core 4 keeps it in the buffer past the acknowledge's edge.
  task automatic marked_queue_trial(int bank, int group, int padding, int hits_at, int fill_at, int hold,
                                    int late, int pause);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] other;
    logic [VPN_W-1:0] extra;
    longint tags [$];
    longint seq;
    longint base;

    asid = 16'h0D88;
    vpn = small_vpn(4, random_range(0, 255));
    other = small_vpn(bank, random_range(0, 255));
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    lookup(4, vpn, asid, 8'd0, completion);
    if (late != 0) begin
      extra = small_vpn(5, random_range(0, 255));
      map_small(asid, extra, random_ppn(1'b0), 5'b00011, 1'b0);
      lookup(4, extra, asid, 8'd0, completion);
    end

    // padding + 1 answers held in the buffer, all but the first stored
    if (padding > 0) begin
      rsp_hold_until[4] = cycle + 24;
      for (int n = 0; n <= padding; n++) tags.push_back(issue(4, vpn, asid, 8'd0, 3'b001, 1'b0, 0));
      foreach (tags[t]) wait_lookup(tags[t], completion);
      tags.delete();
    end

    walk_manual = 1'b1;
    for (int n = 0; n < group; n++) tags.push_back(issue(4, other, asid, 8'd0, 3'b001, 1'b0, 0));
    wait_walk(other);
    walk_manual = 1'b0;

    base = cycle + 10;
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 10);
    remap(page_key(1'b0, 1'b0, asid, vpn), 1'b1, 5'b00011, random_ppn(1'b0), seq);
    for (int n = 0; n < 5; n++) tags.push_back(issue(4, vpn, asid, 8'd0, 3'b001, 1'b0, hits_at + n));
    if (late != 0) tags.push_back(issue(4, extra, asid, 8'd0, 3'b001, 1'b0, 10 + late));
    release_walks(other, base + fill_at);
    if (hold > 0) begin
      rsp_hold_until[4] = base + hold;
      rsp_ready_period[4] = 4;
    end else begin
      rsp_hold_from[4] = base + pause;
      rsp_hold_until[4] = base + pause + 3;
    end

    foreach (tags[t]) wait_lookup(tags[t], completion);
    wait_shootdown(seq);
    rsp_hold_from[4] = 0;
    rsp_hold_until[4] = 0;
    rsp_ready_period[4] = 1;
    wait_idle(200);
  endtask

  // Interface specification, Requests that meet: no old HIT after the acknowledge
  task automatic race_marked_queue();
    for (int padding = 0; padding < 9; padding++) begin
      start_block();
      marked_queue_trial(7, 4, padding, 3, -4, 12, 0, 0);
      start_block();
      marked_queue_trial(1, 5, padding, 3, -4, 14, 0, 0);
    end
    for (int fill_at = -4; fill_at <= -3; fill_at++)
      for (int late = 1; late <= 3; late++)
        for (int pause = 13; pause <= 15; pause++) marked_queue_trial(7, 4, 0, 4, fill_at, 0, late, pause);
  endtask

  task automatic test_race_invalidate();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] other;
    logic [VPN_W-1:0] noise [4];
    logic [PPN_W-1:0] ppn;
    logic [PPN_W-1:0] new_ppn;
    longint key;
    longint seq;
    longint tag;
    longint base;
    int bank;
    bit large_page;

    asid = 16'h0033;

    // miss, invalidation and fill at every offset of the fill against the
    // accepted invalidation (4 KB, then 2 MB invalidated through another vpn)
    for (int variant = 0; variant < 2; variant++) begin
      large_page = variant[0];
      for (int offset = -4; offset <= 16; offset++) begin
        bank = (offset + 8) % 8;
        ppn = random_ppn(large_page);
        new_ppn = random_ppn(large_page);
        if (large_page) begin
          vpn = large_vpn(bank, 27'(24'h60_0000 + offset + 8));
          other = large_vpn((bank + 3) % 8, vpn[35:9]);
          map_large(asid, vpn, ppn, 5'b00011);
        end else begin
          vpn = small_vpn(bank, 100 + offset);
          other = vpn;
          map_small(asid, vpn, ppn, 5'b00011, 1'b0);
        end
        key = page_key(large_page, 1'b0, asid, vpn);
        walk_manual = 1'b1;
        tag = issue(0, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
        wait_walk(vpn);
        walk_manual = 1'b0;
        base = cycle + 6;
        seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, other, -1, 6);
        remap(key, 1'b1, 5'b00011, new_ppn, seq);
        release_walks(vpn, base + offset);
        wait_lookup(tag, completion);
        wait_shootdown(seq);
        if (shootdowns[seq].accepted != base) $display("NOTE invalidation accepted at %0d, planned %0d", shootdowns[seq].accepted, base);
        lookup(1, vpn, asid, 8'd0, completion);
        expect_hit(completion, large_page ? {new_ppn[27:9], vpn[8:0]} : new_ppn, "lookup after miss-invalidate-fill race");
      end
    end

    // lookup against invalidation at every offset, with responses held
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -12; offset <= 14; offset++) begin
        bank = (offset + 12) % 8;
        large_page = (variant == 1);
        eid = (variant == 2) ? 8'd6 : 8'd0;
        ppn = random_ppn(large_page);
        new_ppn = random_ppn(large_page);
        if (large_page) begin
          vpn = large_vpn(bank, 27'(24'h61_0000 + offset + 12));
          map_large(asid, vpn, ppn, 5'b00011);
        end else begin
          vpn = small_vpn(bank, 140 + offset);
          map_small(asid, vpn, ppn, 5'b00011, variant == 2);
        end
        key = page_key(large_page, 1'b0, asid, vpn);
        lookup(2, vpn, asid, eid, completion);
        if (offset % 3 == 0) start_noise(bank, 60, offset % 2 != 0, noise);
        base = cycle + 16;
        if (variant == 2) seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(ppn), 1, 16);
        else seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 16);
        remap(key, variant != 2, 5'b00011, new_ppn, seq);
        if (offset % 2 == 0) rsp_hold_until[3] = base + offset + 16;
        else rsp_ready_percent[3] = 30;
        tag = issue(3, vpn, asid, eid, 3'b001, 1'b0, 16 + offset);
        wait_lookup(tag, completion);
        wait_shootdown(seq);
        rsp_hold_until[3] = 0;
        rsp_ready_percent[3] = 100;
        stop_noise();
        wait_idle(500);
        lookup(1, vpn, asid, eid, completion);
        if (variant == 2) expect_status(completion, STATUS_FAULT, "lookup after block race");
        else expect_hit(completion, large_page ? {new_ppn[27:9], vpn[8:0]} : new_ppn, "lookup after invalidation race");
      end
    end

    race_held_answers();
    race_queued_answers();
    race_marked_queue();
  endtask

  // -------------------------------------------------------------------------
  // block against an in-flight enclave fill, and corrected write-back
  // -------------------------------------------------------------------------

  task automatic test_race_block();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] other;
    logic [VPN_W-1:0] noise [4];
    logic [VPN_W-1:0] fillers [4];
    logic [PPN_W-1:0] ppn;
    logic [PPN_W-1:0] other_ppn;
    longint key;
    longint seq;
    longint tag;
    longint second;
    longint base;
    int bank;
    int walks_before;

    asid = 16'h0044;

    // block at every offset of an enclave fill, with a second walk of the
    // same page for another enclave on odd offsets
    for (int offset = -8; offset <= 12; offset++) begin
      bank = (offset + 8) % 8;
      vpn = small_vpn(bank, 40 + offset);
      ppn = random_ppn(1'b0);
      map_small(asid, vpn, ppn, 5'b00011, 1'b1);
      key = page_key(1'b0, 1'b0, asid, vpn);
      walk_manual = 1'b1;
      base = cycle;
      tag = issue(0, vpn, asid, 8'd4, 3'b001, 1'b0, 0);
      second = (offset % 2 != 0) ? issue(1, vpn, asid, 8'd6, 3'b001, 1'b0, 1) : 0;
      wait_walk(vpn);
      if (second != 0) begin
        while (count_walks_waiting(vpn) < 2 && cycle < base + 200) step(1);
        if (count_walks_waiting(vpn) < 2) fail("second enclave miss made no walk");
      end
      walk_manual = 1'b0;
      base = cycle + 6;
      seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(ppn), -1, 6);
      remap(key, 1'b0, '0, '0, seq);
      foreach (walks[w]) begin
        if (walks[w].request.vpn == vpn && walks[w].due == NEVER) begin
          walks[w].due = base + offset + ((walks[w].request.eid == 8'd6) ? 3 : 0);
        end
      end
      wait_lookup(tag, completion);
      if (second != 0) wait_lookup(second, completion);
      wait_shootdown(seq);
      if (shootdown_removed[seq] > 2) fail($sformatf("block removed %0d copies of one page", shootdown_removed[seq]));
      walks_before = walks_of(vpn);
      lookup(2, vpn, asid, 8'd4, completion);
      expect_status(completion, STATUS_FAULT, "enclave page after block race");
      if (second != 0) begin
        lookup(2, vpn, asid, 8'd6, completion);
        expect_status(completion, STATUS_FAULT, "second enclave after block race");
      end
      if (walks_of(vpn) != walks_before + ((second != 0) ? 2 : 1)) fail("enclave page still cached after block race");
    end

    // A corrected tag word waits for its write-back while the sub-bank is
    // busy. A block of the page, or an invalidation and a fill of another
    // page into the same way, must win over the late write-back.
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -2; offset <= 10; offset++) begin
        bank = (offset + 2 + variant) % 8;
        vpn = small_vpn(bank, 180 + offset + 16 * variant);
        ppn = random_ppn(1'b0);
        key = page_key(1'b0, 1'b0, asid, vpn);
        map_small(asid, vpn, ppn, 5'b00011, 1'b1);
        if (variant == 1) begin
          for (int f = 0; f < 4; f++) begin
            fillers[f] = small_vpn(bank, vpn[7:0]);
            map_small(asid, fillers[f], random_ppn(1'b0), 5'b00011, 1'b0);
          end
          for (int f = 0; f < 3; f++) lookup(3, fillers[f], asid, 8'd0, completion);
        end
        arm_injection(TARGET_TAG, 64'h1 << (12 + offset));
        corrected_allowed[bank * 256 + int'(vpn[7:0])] = 1'b1;
        lookup(0, vpn, asid, 8'd9, completion);
        expect_hit(completion, ppn, "enclave miss with injected tag error");
        start_noise(bank, 200, offset % 4 == 3, noise);
        step(12);
        tag = issue(0, vpn, asid, 8'd9, 3'b001, 1'b0, 0);
        if (variant == 0) begin
          seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(ppn), -1, offset + 2);
        end else begin
          seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, -1, offset + 2);
        end
        remap(key, 1'b0, '0, '0, seq);
        wait_lookup(tag, completion);
        wait_shootdown(seq);
        if (variant == 1) begin
          lookup(3, fillers[3], asid, 8'd0, completion);
          walks_before = walks_of(fillers[3]);
        end
        step(20);
        stop_noise();
        wait_idle(800);
        lookup(1, vpn, asid, 8'd9, completion);
        expect_status(completion, STATUS_FAULT, "page after its invalidation raced a write-back");
        if (variant == 1) begin
          lookup(3, fillers[3], asid, 8'd0, completion);
          expect_status(completion, STATUS_HIT, "page filled into the way of a pending write-back");
          if (walks_of(fillers[3]) != walks_before) fail("page filled into the way of a write-back was overwritten");
        end
      end
    end

    race_block_victim();
  endtask

  // A block of enclave page A while the fill of X, another enclave page of
  // A's full reverse set, makes A the reverse victim. Four fills to A's slice
  // go just before X's, so that A's location invalidation waits for a credit.
  task automatic race_block_victim();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    logic [VPN_W-1:0] pages [REVERSE_WAYS];
    logic [VPN_W-1:0] busy [4];
    logic [VPN_W-1:0] victim;
    logic [VPN_W-1:0] vpn;
    logic [PPN_W-1:0] ppn;
    logic [PPN_W-1:0] victim_ppn;
    logic [AXI_DATA_W-1:0] evictions;
    logic [AXI_DATA_W-1:0] evictions_after;
    logic [7:0] reverse_set;
    longint tags [$];
    longint fill_tag;
    longint seq;
    longint fill_start;
    longint block_edge;
    int index;
    int way;
    int slice;
    int other_slice;
    int walks_before;
    int distance;
    int before_handover;
    int after_handover;

    asid = 16'h0044;
    eid = 8'd7;
    reverse_set = 8'h01;
    before_handover = 0;
    after_handover = 0;
    for (int offset = -6; offset <= 24; offset++) begin
      index = offset + 6;
      while (reverse_set_count.exists(int'(reverse_set))) reverse_set++;

      // Fill a fresh reverse set one page at a time, so page p takes way p.
      // The victim pointer is shared by all sets and steps once per
      // eviction, so the eviction count names the way that X will evict.
      for (int p = 0; p < REVERSE_WAYS; p++) begin
        pages[p] = small_vpn((index + p) % BANKS, 64 + 2 * index + p / 8);
        ppn = {20'(32'h9_0000 + index * 32 + p), reverse_set};
        map_small(asid, pages[p], ppn, 5'b00011, 1'b1);
        lookup(p % 4, pages[p], asid, eid, completion);
        expect_hit(completion, ppn, "enclave page of a reverse set");
        step(8);
      end
      read_register(REG_COUNT_REVERSE_EVICTIONS, evictions);
      way = int'(evictions % REVERSE_WAYS);
      victim = pages[way];
      victim_ppn = {20'(32'h9_0000 + index * 32 + way), reverse_set};
      slice = bank_of(victim) / 2;
      other_slice = (slice + 1 + index % 3) % SLICES;

      // walks of the four fills and of X held together
      walk_manual = 1'b1;
      tags.delete();
      for (int b = 0; b < 4; b++) begin
        busy[b] = small_vpn(2 * slice + b % 2, 128 + index);
        map_small(asid, busy[b], random_ppn(1'b0), 5'b00011, 1'b0);
        tags.push_back(issue(b, busy[b], asid, 8'd0, 3'b001, 1'b0, 0));
      end
      vpn = small_vpn(2 * other_slice + index % 2, 128 + index);
      ppn = {20'(32'h9_8000 + index), reverse_set};
      map_small(asid, vpn, ppn, 5'b00011, 1'b1);
      fill_tag = issue(4, vpn, asid, eid, 3'b001, 1'b0, 0);
      for (int b = 0; b < 4; b++) wait_walk(busy[b]);
      wait_walk(vpn);
      walk_manual = 1'b0;

      // X's fill is planned at fill_start + 4, the block at offset from it,
      // and A is looked up on every cycle from the block's request on
      fill_start = cycle + 8;
      block_edge = fill_start + 4 + offset;
      for (int b = 0; b < 4; b++) release_walks(busy[b], fill_start);
      release_walks(vpn, fill_start + 4);
      seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(victim_ppn), -1, int'(block_edge - cycle));
      remap(page_key(1'b0, 1'b0, asid, victim), 1'b0, '0, '0, seq);
      for (int n = 0; n < 48; n++) tags.push_back(issue(5, victim, asid, eid, 3'b001, 1'b0, int'(block_edge - cycle) + n));

      wait_lookup(fill_tag, completion);
      expect_hit(completion, ppn, "fill that evicts a reverse entry");
      foreach (tags[t]) wait_lookup(tags[t], completion);
      wait_shootdown(seq);
      wait_idle(2000);
      walks_before = walks_of(victim);
      lookup(6, victim, asid, eid, completion);
      expect_status(completion, STATUS_FAULT, "reverse victim after its block");
      if (walks_of(victim) != walks_before + 1) fail("reverse victim still cached after its block");

      // A block that reads the set first removes A's entry and leaves a free
      // way for X. A later block finds no entry of A and counts nothing, as
      // A's copy goes with the victim's own location invalidation.
      step(64);
      read_register(REG_COUNT_REVERSE_EVICTIONS, evictions_after);
      distance = int'(shootdowns[seq].accepted - fill_edge_by_vpn[longint'(vpn)]);
      if (evictions_after == evictions) before_handover++;
      else after_handover++;
      if (shootdown_removed[seq] != ((evictions_after == evictions) ? 1 : 0))
        fail($sformatf("block of a reverse victim removed %0d with %0d evictions", shootdown_removed[seq],
                       evictions_after - evictions));
      $display("NOTE victim block at X's fill %0d: evictions %0d, removed %0d, acknowledged after %0d cycles",
               distance, evictions_after - evictions, shootdown_removed[seq],
               shootdowns[seq].ack_seen - shootdowns[seq].accepted - 1);
    end
    if (before_handover < 6 || after_handover < 10)
      fail($sformatf("victim sweep has %0d blocks before the handover and %0d after, needs 6 and 10",
                     before_handover, after_handover));
  endtask

  // -------------------------------------------------------------------------
  // merges, second copies, and two sub-banks answering one core
  // -------------------------------------------------------------------------

  // Sixteen misses fill one bank's miss queue, two of each page, so the
  // group leaders sit in the even entries (or the odd ones, with a single
  // miss first). Invalidations of half of the pages while the walks are held
  // must turn exactly their lookups into RETRY and leave the rest cached.
  // Rounds 0 and 1 invalidate pages 0 to 3 and 4 to 7 by address, round 2
  // none, and rounds 3 and 4 pages 4 to 7 by an ASID and an enclave sweep.
  task automatic full_miss_queue(int round, int pass);
    logic [ASID_W-1:0] asid [9];
    logic [EID_W-1:0] eid [9];
    logic [VPN_W-1:0] pages [4][9];
    logic [PPN_W-1:0] new_ppn;
    longint tags [4][18];
    longint seq;
    bit covered [9];
    int page;
    int expected;
    int bank;
    int walks_before [4][9];

    for (int p = 0; p < 9; p++) begin
      asid[p] = (round == 3 && p >= 4 && p < 8) ? 16'h0EE6 : 16'h0EE2;
      eid[p] = (round == 4 && p >= 4 && p < 8) ? 8'h21 : 8'h00;
      covered[p] = (round == 0) ? p < 4 : (round != 2 && p >= 4 && p < 8);
    end
    for (int i = 0; i < 4; i++) begin
      bank = 4 * pass + i;
      for (int p = 0; p < 9; p++) begin
        pages[i][p] = small_vpn(bank, 16 * p + 3 * round + i);
        map_small(asid[p], pages[i][p], random_ppn(1'b0), 5'b00011, 1'b0);
      end
    end

    // entries 0 to 7 from one core, then 8 to 15 from another
    walk_manual = 1'b1;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 8; n++) begin
          if (round != 2) page = 4 * half + n / 2;
          else page = (8 * half + n + 1) / 2;
          tags[i][8 * half + n] = issue(i + 4 * half, pages[i][page], asid[page], eid[page], 3'b001, 1'b0, 0);
        end
      end
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < 9; p++)
          if ((round != 2 && p / 4 == half && p < 8) || (round == 2 && (half == 0 ? p < 4 : p >= 4))) wait_walk(pages[i][p]);
      step(4);
    end
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 9; p++)
        if (count_walks_waiting(pages[i][p]) > 1) fail($sformatf("page %0d of bank %0d walked twice from a full miss queue", p, 4 * pass + i));

    // invalidations while every walk waits
    if (round < 2) begin
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 8; p++) begin
          if (!covered[p]) continue;
          new_ppn = random_ppn(1'b0);
          seq = send_shootdown(SD_INV_PAGE, 8'd0, asid[p], pages[i][p], 0, 0);
          remap(page_key(1'b0, 1'b0, asid[p], pages[i][p]), 1'b1, 5'b00011, new_ppn, seq);
        end
      end
      wait_shootdown(seq);
    end else if (round == 3) begin
      seq = send_shootdown(SD_INV_ASID, 8'd0, 16'h0EE6, 36'd0, 0, 0);
      wait_shootdown(seq);
    end else if (round == 4) begin
      seq = send_shootdown(SD_INV_EID, 8'h21, 16'd0, 36'd0, 0, 0);
      wait_shootdown(seq);
    end
    walk_manual = 1'b0;
    foreach (walks[w]) if (walks[w].due == NEVER) walks[w].due = cycle + random_range(1, 12);

    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 16; n++) begin
        completion_t completion;
        wait_lookup(tags[i][n], completion);
        page = (round != 2) ? n / 2 : (n + 1) / 2;
        if (covered[page]) expect_status(completion, STATUS_RETRY, "lookup of a page invalidated while its walk waited");
        else expect_status(completion, STATUS_HIT, "lookup of a page that no invalidation covered");
      end
    end
    wait_idle(500);

    // invalidated pages walk again, the others are cached
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 9; p++) walks_before[i][p] = walks_of(pages[i][p]);
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 9; p++) batch.push_back(issue(i, pages[i][p], asid[p], eid[p], 3'b001, 1'b0, 0));
    wait_batch();
    finished.delete();
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 9; p++) begin
        expected = (covered[p] || (round != 2 && p == 8)) ? 1 : 0;
        if (walks_of(pages[i][p]) != walks_before[i][p] + expected)
          fail($sformatf("page %0d of bank %0d walked %0d times on its second lookup, expected %0d", p, 4 * pass + i,
                         walks_of(pages[i][p]) - walks_before[i][p], expected));
      end
    end
  endtask

  // Fifteen groups wait, one is answered, and new misses of two of the
  // others must still join them.
  task automatic leaders_after_fill(int pass);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [4][15];
    longint tags [$];
    int bank;

    asid = 16'h0EE4;
    walk_manual = 1'b1;
    for (int i = 0; i < 4; i++) begin
      bank = 4 * pass + i;
      for (int p = 0; p < 15; p++) begin
        pages[i][p] = small_vpn(bank, 16 * p + 15);
        map_small(asid, pages[i][p], random_ppn(1'b0), 5'b00011, 1'b0);
      end
      for (int p = 0; p < 8; p++) tags.push_back(issue(i, pages[i][p], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 8; p++) wait_walk(pages[i][p]);
    step(4);
    for (int i = 0; i < 4; i++)
      for (int p = 8; p < 15; p++) tags.push_back(issue(i + 4, pages[i][p], asid, 8'd0, 3'b001, 1'b0, 0));
    for (int i = 0; i < 4; i++)
      for (int p = 8; p < 15; p++) wait_walk(pages[i][p]);
    for (int i = 0; i < 4; i++) release_walks(pages[i][0], cycle + 1);
    step(30);
    for (int i = 0; i < 4; i++) begin
      tags.push_back(issue(i + 4, pages[i][14], asid, 8'd0, 3'b001, 1'b0, 0));
      tags.push_back(issue(i + 4, pages[i][7], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    step(30);
    walk_manual = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (walks_of(pages[i][14]) != 1 || walks_of(pages[i][7]) != 1)
        fail($sformatf("bank %0d: a new miss did not join its waiting group after another group's fill", 4 * pass + i));
      for (int p = 1; p < 15; p++) release_walks(pages[i][p], cycle + random_range(1, 12));
    end
    foreach (tags[t]) begin
      wait_lookup(tags[t], completion);
      expect_status(completion, STATUS_HIT, "lookup of a waiting group");
    end
  endtask

  // Misses of both sub-banks of a slice wait while the walker is not ready,
  // and the slice must then send them alternately.
  task automatic walk_alternation();
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    int last [SLICES];
    int switches [SLICES];
    int seen [SLICES];

    asid = 16'h0EE3;
    walk_ready_percent = 0;
    walk_log.delete();
    walk_logging = 1'b1;
    for (int c = 0; c < CORES; c++) begin
      for (int n = 0; n < 4; n++) begin
        vpn = small_vpn(c, 100 + 8 * n + c);
        map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
        void'(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, 0));
      end
    end
    step(40);
    walk_ready_percent = 100;
    wait_idle(1000);
    walk_logging = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      last[s] = -1;
      switches[s] = 0;
      seen[s] = 0;
    end
    foreach (walk_log[w]) begin
      int s;
      s = int'(walk_log[w].slice);
      if (last[s] >= 0 && last[s] != int'(walk_log[w].subbank)) switches[s]++;
      last[s] = int'(walk_log[w].subbank);
      seen[s]++;
    end
    for (int s = 0; s < SLICES; s++)
      if (seen[s] != 8 || switches[s] < 5)
        fail($sformatf("slice %0d sent %0d walks with %0d sub-bank changes while both sub-banks waited", s, seen[s],
                       switches[s]));
  endtask

  // Sixteen misses of distinct pages fill a bank's credits and its miss
  // queue, and each of them must reach the walker while every walk waits. A
  // seventeenth lookup of that bank waits for a credit until fills return.
  // One answered fill returns a credit but leaves the sub-bank holding 15
  // lookups, so the seventeenth only gets in after a second fill.
  task automatic outstanding_walks(int pass);
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [4][17];
    longint tags [$];
    longint extra [4];
    longint limit;
    bit [15:0] entries;
    completion_t completion;
    int bank;
    int count;

    asid = 16'h0EE8;
    walk_manual = 1'b1;
    for (int i = 0; i < 4; i++) begin
      bank = 4 * pass + i;
      for (int p = 0; p < 17; p++) begin
        pages[i][p] = small_vpn(bank, 16 * (p % 16) + 9 + p / 16);
        map_small(asid, pages[i][p], random_ppn(1'b0), 5'b00011, 1'b0);
      end
      for (int p = 0; p < 16; p++) tags.push_back(issue((p < 8) ? i : i + 4, pages[i][p], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    limit = cycle + 200;
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 16; p++)
        while (!walk_waiting(pages[i][p]) && cycle < limit) step(1);
    for (int i = 0; i < 4; i++) begin
      bank = 4 * pass + i;
      count = 0;
      entries = '0;
      foreach (walks[w]) begin
        if (int'({walks[w].request.slice, walks[w].request.subbank}) != bank) continue;
        count++;
        entries[walks[w].request.entry] = 1'b1;
      end
      if (count != 16 || entries != 16'hFFFF)
        fail($sformatf("bank %0d holds %0d walks on %0d miss entries with 16 lookups missing, expected 16", bank, count,
                       $countones(entries)));
    end

    // no credit left, so the next lookup waits for a fill
    for (int i = 0; i < 4; i++) extra[i] = issue(i, pages[i][16], asid, 8'd0, 3'b001, 1'b0, 0);
    step(40);
    for (int i = 0; i < 4; i++) begin
      if (walk_waiting(pages[i][16]) || completed.exists(extra[i]))
        fail($sformatf("bank %0d took a seventeenth lookup with every credit in use", 4 * pass + i));
    end

    // Interface specification, Slice handshakes: 15 held lookups keep lookup_ready low
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) release_walks(pages[i][round], cycle + 1);
      for (int i = 0; i < 4; i++) begin
        wait_lookup(tags[16 * i + round], completion);
        expect_status(completion, STATUS_HIT, "lookup from a full miss queue");
      end
      limit = cycle + 40;
      while (cycle < limit) begin
        count = 0;
        for (int i = 0; i < 4; i++) count += walk_waiting(pages[i][16]);
        if (round == 1 && count == 4) break;
        step(1);
      end
      for (int i = 0; i < 4; i++) begin
        if (round == 0 && (walk_waiting(pages[i][16]) || completed.exists(extra[i])))
          fail($sformatf("bank %0d took a lookup with one miss entry free", 4 * pass + i));
        if (round == 1 && !walk_waiting(pages[i][16]))
          fail($sformatf("bank %0d did not take its waiting lookup with two miss entries free", 4 * pass + i));
      end
    end

    walk_manual = 1'b0;
    foreach (walks[w]) if (walks[w].due == NEVER) walks[w].due = cycle + random_range(1, 12);
    for (int i = 3; i >= 0; i--) begin
      tags.delete(16 * i + 1);
      tags.delete(16 * i);
    end
    for (int i = 0; i < 4; i++) tags.push_back(extra[i]);
    foreach (tags[t]) begin
      wait_lookup(tags[t], completion);
      expect_status(completion, STATUS_HIT, "lookup from a full miss queue");
    end
  endtask

  task automatic test_race_merge();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] other;
    logic [PPN_W-1:0] ppn;
    logic [VPN_W-1:0] warm [CORES][8];
    longint seq;
    longint tag;
    longint second;
    longint base;
    int bank;

    asid = 16'h0066;

    // two misses in one 2 MB page, in one slice, at every offset
    for (int offset = 0; offset <= 10; offset++) begin
      bank = (offset * 3) % 8;
      ppn = random_ppn(1'b1);
      vpn = large_vpn(bank, 27'(24'h70_0000 + offset));
      other = large_vpn(bank ^ (offset % 2), vpn[35:9]);
      if (other == vpn) other[8:3] = other[8:3] + 6'd1;
      other = steer_vpn(other, bank ^ (offset % 2), 0);
      map_large(asid, vpn, ppn, 5'b00011);
      tag = issue(0, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
      second = issue(1, other, asid, 8'd0, 3'b001, 1'b0, offset);
      wait_lookup(tag, completion);
      expect_hit(completion, {ppn[27:9], vpn[8:0]}, "first miss in a 2 MB page");
      wait_lookup(second, completion);
      expect_hit(completion, {ppn[27:9], other[8:0]}, "second miss in a 2 MB page");
      step(4);
      seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 0);
      wait_shootdown(seq);
    end

    // two misses to one 4 KB page around its fill
    for (int offset = -3; offset <= 8; offset++) begin
      bank = (offset + 3) % 8;
      ppn = random_ppn(1'b0);
      vpn = small_vpn(bank, 60 + offset);
      map_small(asid, vpn, ppn, 5'b00011, 1'b0);
      walk_manual = 1'b1;
      tag = issue(0, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
      wait_walk(vpn);
      walk_manual = 1'b0;
      base = cycle + 4;
      release_walks(vpn, base);
      second = issue(1, vpn, asid, 8'd0, 3'b001, 1'b0, 4 + offset);
      wait_lookup(tag, completion);
      expect_hit(completion, ppn, "first miss of a 4 KB page");
      wait_lookup(second, completion);
      expect_hit(completion, ppn, "second miss of a 4 KB page");
      step(4);
      seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, vpn, 1, 0);
      wait_shootdown(seq);
    end

    // a global page missed from two ASIDs at once, then hit from a third
    for (int offset = 0; offset <= 4; offset++) begin
      bank = offset + 2;
      vpn = small_vpn(bank, 200 + offset);
      ppn = random_ppn(1'b0);
      void'(set_mapping(page_key(1'b0, 1'b1, 16'd0, vpn), 1'b1, 1'b0, 1'b1, 1'b0, 5'b00011, ppn));
      tag = issue(0, vpn, 16'h0A00, 8'd0, 3'b001, 1'b0, 0);
      second = issue(1, vpn, 16'h0A01, 8'd0, 3'b001, 1'b0, offset);
      wait_lookup(tag, completion);
      expect_hit(completion, ppn, "global page from the first ASID");
      wait_lookup(second, completion);
      expect_hit(completion, ppn, "global page from the second ASID");
      step(4);
      base = walks_of(vpn);
      lookup(2, vpn, 16'h0A02, 8'd0, completion);
      expect_hit(completion, ppn, "global page from a third ASID");
      if (walks_of(vpn) != base) fail("cached global page missed for another ASID");
      seq = send_shootdown(SD_INV_PAGE, 8'd0, 16'h0A03, vpn, 1, 0);
      wait_shootdown(seq);
    end

    // both sub-banks of a slice answer one core, with rsp_ready throttled
    walk_latency_min = 2;
    walk_latency_max = 14;
    for (int c = 0; c < CORES; c++) begin
      for (int p = 0; p < 8; p++) begin
        warm[c][p] = small_vpn(2 * (c / 2) + p % 2, 8 + c * 8 + p);
        map_small(asid, warm[c][p], random_ppn(1'b0), 5'b00011, 1'b0);
        void'(issue(c, warm[c][p], asid, 8'd0, 3'b001, 1'b0, 0));
      end
    end
    wait_idle(2000);
    for (int c = 0; c < CORES; c++) begin
      rsp_ready_percent[c] = (c == 0) ? 20 : 35 + 8 * c;
      for (int n = 0; n < 300; n++) begin
        if (n % 10 == 9) begin
          vpn = small_vpn(2 * (c / 2) + n % 2, random_range(100, 250));
          map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
          void'(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, 0));
        end else begin
          void'(issue(c, warm[c][n % 8], asid, 8'd0, 3'b001, 1'b0, 0));
        end
      end
    end
    wait_idle(8000);
    for (int c = 0; c < CORES; c++) rsp_ready_percent[c] = 100;

    // a full miss queue: leaders in even entries, twice, then in odd ones,
    // then marks of an ASID sweep and of an enclave sweep
    for (int round = 0; round < 3; round++)
      for (int pass = 0; pass < 2; pass++) full_miss_queue(round, pass);
    full_miss_queue(3, 0);
    full_miss_queue(4, 1);
    for (int pass = 0; pass < 2; pass++) leaders_after_fill(pass);
    for (int pass = 0; pass < 2; pass++) outstanding_walks(pass);
    walk_alternation();
  endtask

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------

  task automatic random_traffic(logic [VPN_W-1:0] pages [16], logic [ASID_W-1:0] asid, int count);
    for (int c = 0; c < CORES; c++)
      for (int n = 0; n < count; n++) void'(issue(c, pages[random_range(0, 15)], asid, 8'd0, 3'b001, 1'b0, 0));
  endtask

  task automatic queue_read(logic [AXI_ADDR_W-1:0] address, output longint seq);
    axi_item_t item;
    item.write = 1'b0;
    item.address = address;
    item.data = '0;
    item.strobe = '0;
    item.aw_delay = 0;
    item.w_delay = 0;
    item.seq = axi_seq++;
    axi_queue.push_back(item);
    seq = item.seq;
  endtask

  task automatic queue_write(logic [AXI_ADDR_W-1:0] address, logic [AXI_DATA_W-1:0] data, output longint seq);
    axi_item_t item;
    item.write = 1'b1;
    item.address = address;
    item.data = data;
    item.strobe = 4'hF;
    item.aw_delay = 0;
    item.w_delay = 0;
    item.seq = axi_seq++;
    axi_queue.push_back(item);
    seq = item.seq;
  endtask

  task automatic wait_axi(longint seq, output axi_result_t result);
    longint limit;
    limit = cycle + 600;
    while (!axi_results.exists(seq) && cycle < limit) step(1);
    if (!axi_results.exists(seq)) begin
      fail($sformatf("AXI transfer %0d never completed", seq));
      result.aborted = 1'b1;
      result.resp = 2'b11;
      result.data = '0;
    end else begin
      result = axi_results[seq];
      axi_results.delete(seq);
    end
  endtask

  task automatic wait_mark();
    step(1);
    while (!previous_mark) step(1);
  endtask

  task automatic core_reset();
    rst_request = 4;
    step(1);
  endtask

  task automatic test_resets();
    completion_t completion;
    axi_result_t result;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [16];
    logic [VPN_W-1:0] vpn;
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_DATA_W-1:0] status;
    int walks_before [16];
    longint seq;
    longint read_seq;
    longint tag;
    longint mark;
    longint dropped;

    asid = 16'h0055;
    for (int p = 0; p < 16; p++) begin
      pages[p] = small_vpn(p % 8, 20 + p);
      map_small(asid, pages[p], random_ppn(1'b0), 5'b00011, 1'b0);
      void'(issue(p % 8, pages[p], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    wait_idle(1000);

    // rst_n alone in mid-traffic, with accesses in the first cycle after it
    for (int trial = 0; trial < 2; trial++) begin
      for (int p = 0; p < 16; p++) void'(issue(p % 8, pages[p], asid, 8'd0, 3'b001, 1'b0, 0));
      random_traffic(pages, asid, 40);
      vpn = small_vpn(trial, 230);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      void'(issue(0, vpn, asid, 8'd0, 3'b001, 1'b0, 0));
      seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, pages[3], -1, 0);
      queue_read(REG_ID, read_seq);
      step(random_range(8, 30) + trial);
      core_reset();
      for (int p = 0; p < 16; p++) begin
        walks_before[p] = walks_of(pages[p]);
        void'(issue(p % 8, pages[p], asid, 8'd0, 3'b001, 1'b0, 0));
      end
      seq = send_shootdown(SD_INV_ASID, 8'd0, 16'h0999, 36'd0, 0, 0);
      queue_read(REG_STATUS, read_seq);
      step(3);
      wait_axi(read_seq, result);
      if (!result.aborted && (result.resp !== RESP_OKAY || result.data[0] !== 1'b0))
        fail($sformatf("STATUS reads %h resp %b during the init sweep", result.data, result.resp));
      wait_idle(12000);
      for (int p = 0; p < 16; p++)
        if (walks_of(pages[p]) != walks_before[p] + 1) fail($sformatf("vpn %h still cached after rst_n", pages[p]));
      expect_register(REG_COUNT_WALKS, 32'(walk_count), "walks after rst_n");
      expect_register(REG_COUNT_SHOOTDOWNS, 32'(shootdown_count), "shootdowns after rst_n");
      expect_register(REG_STATUS, 32'h1, "status after rst_n");
    end

    // s_axi_aresetn alone in mid-traffic: lookups go on, registers reset
    write_register(REG_INJECT_MASK_LOW, 32'hDEAD_BEEF);
    write_register(REG_INJECT_MASK_HIGH, 32'h0123_4567);
    dropped = dropped_lookups;
    for (int trial = 0; trial < 2; trial++) begin
      random_traffic(pages, asid, 60);
      queue_write(REG_INJECT_MASK_LOW, 32'h5555_AAAA, read_seq);
      queue_read(REG_INJECT_MASK_LOW, read_seq);
      step(random_range(3, 12) + trial);
      wait_mark();
      axi_reset_request = 2;
      step(1);
      queue_read(REG_INJECT_MASK_HIGH, read_seq);
      wait_axi(read_seq, result);
      if (result.aborted || result.resp !== RESP_OKAY || result.data !== 32'h0)
        fail($sformatf("INJECT_MASK_HIGH reads %h resp %b in the first transfer after s_axi_aresetn", result.data,
                       result.resp));
      wait_idle(2000);
      expect_register(REG_INJECT_MASK_LOW, 32'h0, "mask after s_axi_aresetn");
      expect_register(REG_COUNT_WALKS, 32'(walk_count), "walks after s_axi_aresetn");
      expect_register(REG_ID, ID_VALUE, "ID after s_axi_aresetn");
    end
    if (dropped_lookups != dropped) fail("s_axi_aresetn dropped lookups");

    // both together, both at their minimum length
    random_traffic(pages, asid, 30);
    queue_read(REG_ID, read_seq);
    step(7);
    wait_mark();
    axi_reset_request = 2;
    core_reset();
    for (int p = 0; p < 16; p++) begin
      walks_before[p] = walks_of(pages[p]);
      void'(issue(p % 8, pages[p], asid, 8'd0, 3'b001, 1'b0, 0));
    end
    queue_read(REG_ID, read_seq);
    wait_axi(read_seq, result);
    if (result.aborted || result.resp !== RESP_OKAY || result.data !== ID_VALUE)
      fail($sformatf("ID reads %h resp %b in the first transfer after both resets", result.data, result.resp));
    wait_idle(3000);
    for (int p = 0; p < 16; p++)
      if (walks_of(pages[p]) != walks_before[p] + 1) fail($sformatf("vpn %h still cached after both resets", pages[p]));

    // s_axi_aresetn at each cycle around a walk event crossing to axi_clk.
    // The reset goes low after mark m and is taken at marks m+2 and m+4, so
    // a walk at or before m is cleared and one from m+6 on is counted.
    for (int offset = -3; offset <= 7; offset++) begin
      wait_idle(200);
      write_register(REG_COUNT_WALKS, 32'h0);
      walk_count = 0;
      vpn = small_vpn((offset + 3) % 8, 200 + offset);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      walk_ready_at = cycle + 100000;
      tag = issue(1, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
      while (!walk_req_waiting) step(1);
      wait_mark();
      mark = cycle + 3;
      walk_ready_at = mark + offset;
      while (cycle < mark + 1) step(1);
      axi_reset_request = 2;
      wait_lookup(tag, completion);
      walk_ready_at = NEVER;
      step(6);
      read_register(REG_COUNT_WALKS, data);
      if (data > 32'd1) fail($sformatf("COUNT_WALKS reads %0d after one walk", data));
      if (offset >= 6 && data != 32'd1) fail($sformatf("walk %0d cycles after the reset mark not counted", offset));
      if (offset <= 0 && data != 32'd0) fail($sformatf("walk %0d cycles before s_axi_aresetn still counted", -offset));
      vpn = small_vpn((offset + 4) % 8, 210 + offset);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      lookup(2, vpn, asid, 8'd0, completion);
      expect_register(REG_COUNT_WALKS, data + 32'd1, "walk counted after the reset");
    end

    // rst_n at each cycle of an injection arm crossing to clk
    for (int offset = 0; offset < 8; offset++) begin
      write_register(REG_INJECT_MASK_LOW, 32'h0000_0100);
      wait_mark();
      queue_write(REG_INJECT_CONTROL, 32'h1, read_seq);
      step(offset);
      core_reset();
      step(4);
      wait_init();
      expect_register(REG_STATUS, 32'h1, "not armed after rst_n");
      expect_register(REG_INJECT_CONTROL, 32'h0, "control after rst_n");
      vpn = small_vpn(offset, 90 + offset);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      lookup(3, vpn, asid, 8'd0, completion);
      lookup(3, vpn, asid, 8'd0, completion);
      expect_register(REG_COUNT_CORRECTED, 32'h0, "no corrected word after rst_n dropped the arm");
    end

    // s_axi_aresetn at each cycle of the same crossing: the registers and
    // the arm must agree afterwards
    for (int offset = 0; offset < 8; offset++) begin
      write_register(REG_INJECT_MASK_LOW, 32'h0000_0100);
      write_register(REG_COUNT_CORRECTED, 32'h0);
      corrected_responses = 0;
      wait_mark();
      queue_write(REG_INJECT_CONTROL, 32'h1, read_seq);
      step(offset);
      wait_mark();
      axi_reset_request = 2;
      wait_axi(read_seq, result);
      step(12);
      read_register(REG_INJECT_CONTROL, data);
      read_register(REG_STATUS, status);
      if (data !== 32'h0 || status !== 32'h1) fail($sformatf("INJECT_CONTROL %h STATUS %h after s_axi_aresetn", data, status));
      vpn = small_vpn(offset, 110 + offset);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      lookup(4, vpn, asid, 8'd0, completion);
      step(2);
      lookup(4, vpn, asid, 8'd0, completion);
      read_register(REG_COUNT_CORRECTED, data);
      if (data != 32'(corrected_responses))
        fail($sformatf("COUNT_CORRECTED %0d after %0d corrected responses", data, corrected_responses));
      write_register(REG_INJECT_MASK_LOW, 32'h0);
    end
  endtask

  // -------------------------------------------------------------------------
  // registers
  // -------------------------------------------------------------------------

  task automatic test_registers();
    completion_t completion;
    axi_result_t result;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [VPN_W-1:0] pages [17];
    logic [PPN_W-1:0] ppn;
    logic [AXI_DATA_W-1:0] data;
    logic [11:0] unmapped [8];
    longint seq;
    longint tags [$];
    int walks_before;
    int evictions;

    asid = 16'h0088;

    // fixed values and read-only registers
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    axi_transfer(1'b1, REG_ID, 32'hFFFF_FFFF, 4'hF, result);
    axi_transfer(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, result);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h1, "STATUS after a write");

    // byte strobes of the read-write registers, address and data apart
    axi_ready_percent = 60;
    write_register(REG_INJECT_MASK_LOW, 32'h1122_3344);
    expect_register(REG_INJECT_MASK_LOW, 32'h1122_3344, "mask low");
    axi_transfer(1'b1, REG_INJECT_MASK_LOW, 32'hAABB_CCDD, 4'b0101, result);
    expect_register(REG_INJECT_MASK_LOW, 32'h11BB_33DD, "mask low by bytes");
    axi_transfer(1'b1, REG_INJECT_MASK_LOW, 32'h0, 4'b0000, result);
    expect_register(REG_INJECT_MASK_LOW, 32'h11BB_33DD, "mask low with no strobe");
    begin
      axi_item_t item;
      item.write = 1'b1;
      item.address = REG_INJECT_MASK_HIGH;
      item.data = 32'hCAFE_F00D;
      item.strobe = 4'b1010;
      item.aw_delay = 3;
      item.w_delay = 0;
      item.seq = axi_seq++;
      axi_queue.push_back(item);
      wait_axi(item.seq, result);
      if (result.resp !== RESP_OKAY) fail("mask high write answered an error");
      item.data = 32'h1357_9BDF;
      item.strobe = 4'b0101;
      item.aw_delay = 0;
      item.w_delay = 2;
      item.seq = axi_seq++;
      axi_queue.push_back(item);
      wait_axi(item.seq, result);
    end
    expect_register(REG_INJECT_MASK_HIGH, 32'hCA57_F0DF, "mask high by bytes");
    write_register(REG_INJECT_CONTROL, 32'h4);
    expect_register(REG_INJECT_CONTROL, 32'h4, "control target");
    expect_register(REG_STATUS, 32'h1, "STATUS without arm");
    write_register(REG_INJECT_CONTROL, 32'h2);
    expect_register(REG_INJECT_CONTROL, 32'h2, "control target");
    axi_transfer(1'b1, REG_INJECT_CONTROL, 32'h5, 4'b0000, result);
    expect_register(REG_INJECT_CONTROL, 32'h2, "control with no strobe");
    axi_transfer(1'b1, REG_INJECT_CONTROL, 32'h7, 4'hF, result);
    if (result.resp !== RESP_SLVERR) fail($sformatf("arm with target 3 answered %b", result.resp));
    expect_register(REG_INJECT_CONTROL, 32'h2, "control after arm with target 3");
    expect_register(REG_STATUS, 32'h1, "not armed by target 3");
    write_register(REG_INJECT_CONTROL, 32'hFFFF_FFF8);
    expect_register(REG_INJECT_CONTROL, 32'h0, "unnamed control bits");
    axi_ready_percent = 100;

    // unused shootdown ops are acknowledged with nothing removed
    for (int op = 6; op < 16; op += 3) begin
      seq = send_shootdown(4'(op), 8'hFF, 16'hFFFF, {VPN_W{1'b1}}, 0, 0);
      wait_shootdown(seq);
    end

    // unmapped offsets
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[u]) begin
      axi_transfer(1'b0, unmapped[u], '0, 4'h0, result);
      if (result.resp !== RESP_SLVERR || result.data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %h resp %b", unmapped[u], result.data, result.resp));
      axi_transfer(1'b1, unmapped[u], 32'hFFFF_FFFF, 4'hF, result);
      if (result.resp !== RESP_SLVERR) fail($sformatf("write of unmapped %h answered %b", unmapped[u], result.resp));
    end
    expect_register(REG_INJECT_MASK_LOW, 32'h11BB_33DD, "mask low after unmapped writes");
    expect_register(REG_INJECT_MASK_HIGH, 32'hCA57_F0DF, "mask high after unmapped writes");
    expect_register(REG_INJECT_CONTROL, 32'h0, "control after unmapped writes");
    write_register(REG_INJECT_CONTROL, 32'h0);

    // an armed injection ignores writes of its registers
    write_register(REG_INJECT_MASK_LOW, 32'h0000_0040);
    write_register(REG_INJECT_MASK_HIGH, 32'h0);
    write_register(REG_INJECT_CONTROL, 32'h1);
    write_register(REG_INJECT_MASK_LOW, 32'hFFFF_FFFF);
    write_register(REG_INJECT_MASK_HIGH, 32'hFFFF_FFFF);
    write_register(REG_INJECT_CONTROL, 32'h4);
    expect_register(REG_INJECT_MASK_LOW, 32'h0000_0040, "mask low while armed");
    expect_register(REG_INJECT_MASK_HIGH, 32'h0, "mask high while armed");
    expect_register(REG_INJECT_CONTROL, 32'h1, "control while armed");
    expect_register(REG_STATUS, 32'h3, "STATUS while armed");
    vpn = small_vpn(7, 60);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    corrected_allowed[7 * 256 + 60] = 1'b1;
    lookup(7, vpn, asid, 8'd0, completion);
    step(4);
    expect_register(REG_STATUS, 32'h1, "STATUS after the injection");
    lookup(7, vpn, asid, 8'd0, completion);
    if (!completion.response.corrected) fail("one-bit mask armed before writes while armed was not injected");
    step(8);

    // walks counted exactly at both phases: eight misses at once leave on
    // consecutive cycles, then with a throttled walker
    for (int round = 0; round < 3; round++) begin
      write_register(REG_COUNT_WALKS, 32'h1234_5678);
      expect_register(REG_COUNT_WALKS, 32'h0, "walks cleared by a write");
      walk_count = 0;
      walk_ready_percent = (round == 0) ? 100 : 45;
      for (int c = 0; c < CORES; c++) begin
        vpn = small_vpn(c, 10 + round * 8 + c);
        map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
        void'(issue(c, vpn, asid, 8'd0, 3'b001, 1'b0, (round == 2) ? c : 0));
      end
      wait_idle(1000);
      expect_register(REG_COUNT_WALKS, 32'(walk_count), "walks counted");
    end
    walk_ready_percent = 100;

    // shootdowns counted exactly at both phases
    for (int round = 0; round < 2; round++) begin
      write_register(REG_COUNT_SHOOTDOWNS, 32'h0);
      shootdown_count = 0;
      sd_ack_ready_percent = (round == 0) ? 100 : 50;
      for (int s = 0; s < 5; s++) seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, 36'(s * 977), 0, 0);
      wait_idle(1000);
      expect_register(REG_COUNT_SHOOTDOWNS, 32'(shootdown_count), "shootdowns counted");
    end
    sd_ack_ready_percent = 100;

    // corrected words counted exactly, in the same and in adjacent cycles
    for (int p = 0; p < 4; p++) begin
      pages[p] = small_vpn(p, 50 + p);
      map_small(asid, pages[p], random_ppn(1'b0), 5'b00011, 1'b0);
      corrected_allowed[p * 256 + 50 + p] = 1'b1;
      arm_injection(TARGET_TAG, 64'h1 << (5 + 7 * p));
      lookup(0, pages[p], asid, 8'd0, completion);
    end
    write_register(REG_COUNT_CORRECTED, 32'h0);
    corrected_responses = 0;
    tags.delete();
    for (int p = 0; p < 4; p++) tags.push_back(issue(p, pages[p], asid, 8'd0, 3'b001, 1'b0, p / 2));
    for (int p = 0; p < 4; p++) tags.push_back(issue(4 + p, pages[p], asid, 8'd0, 3'b001, 1'b0, 1 + p));
    wait_idle(500);
    expect_register(REG_COUNT_CORRECTED, 32'(corrected_responses), "corrected words counted");
    if (corrected_responses < 4) fail($sformatf("only %0d corrected responses from four damaged words", corrected_responses));

    // uncorrectable words counted exactly
    vpn = small_vpn(6, 77);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    arm_injection(TARGET_TAG, 64'h5 << 40);
    lookup(6, vpn, asid, 8'd0, completion);
    error_set[6 * 256 + 77] = 1'b1;
    write_register(REG_COUNT_UNCORRECTABLE, 32'h0);
    error_responses = 0;
    for (int n = 0; n < 3; n++) void'(issue(6 + n % 2, vpn, asid, 8'd0, 3'b001, 1'b0, n));
    wait_idle(500);
    if (error_responses != 3) fail($sformatf("%0d of 3 lookups of a double error answered ERROR", error_responses));
    expect_register(REG_COUNT_UNCORRECTABLE, 32'(error_responses), "uncorrectable words counted");
    seq = send_shootdown(SD_INV_ALL, 8'd0, 16'd0, 36'd0, 0, 0);
    wait_shootdown(seq);
    error_set.delete(6 * 256 + 77);

    // seventeen enclave pages in one reverse set evict one reverse entry
    // and its forward copy
    write_register(REG_COUNT_REVERSE_EVICTIONS, 32'h0);
    for (int p = 0; p < 17; p++) begin
      pages[p] = small_vpn(p % 8, 120 + p);
      ppn = random_ppn(1'b0);
      ppn[7:0] = 8'h5A;
      ppn[27:8] = 20'(p * 4099 + 7);
      map_small(asid, pages[p], ppn, 5'b00011, 1'b1);
      lookup(p % 8, pages[p], asid, 8'd2, completion);
      expect_hit(completion, ppn, "enclave fill");
    end
    wait_idle(200);
    step(64);
    expect_register(REG_COUNT_REVERSE_EVICTIONS, 32'h1, "one reverse eviction");
    walks_before = int'(walk_total);
    for (int p = 0; p < 17; p++) lookup(p % 8, pages[p], asid, 8'd2, completion);
    wait_idle(200);
    step(64);
    evictions = int'(walk_total) - walks_before;
    if (evictions < 1) fail("forward copy of an evicted reverse entry still hits");
    expect_register(REG_COUNT_REVERSE_EVICTIONS, 32'(1 + evictions), "reverse evictions after refills");

    // reverse-index and data targets clear their arm on use
    arm_injection(TARGET_DATA, 64'h1);
    expect_register(REG_INJECT_CONTROL, 32'h3, "data target armed");
    vpn = small_vpn(5, 99);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    error_page[longint'(vpn)] = 1'b1;
    lookup(5, vpn, asid, 8'd0, completion);
    step(4);
    expect_register(REG_INJECT_CONTROL, 32'h2, "data target used");
    arm_injection(TARGET_REVERSE, 64'h1 << 33);
    expect_register(REG_STATUS, 32'h3, "reverse target armed");
    vpn = small_vpn(4, 98);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b1);
    lookup(4, vpn, asid, 8'd3, completion);
    step(4);
    expect_register(REG_STATUS, 32'h1, "reverse target used");
    expect_register(REG_INJECT_CONTROL, 32'h4, "reverse target used");
    seq = send_shootdown(SD_INV_ALL, 8'd0, 16'd0, 36'd0, 0, 0);
    wait_shootdown(seq);

    // Scan shift and capture have no defined function at the ports, so the
    // bench only checks that the block comes back after a reset. The
    // design's assertions are off until that reset has acted, because in a
    // routed slice the chains shift onto the functional outputs and the top's
    // RTL takes that data for reports and responses.
    wait_idle(200);
    $assertoff;
    test_mode = 1'b1;
    for (int n = 0; n < 40; n++) begin
      scan_en = (n % 10) < 8;
      scan_in = {random32(), random32()};
      step(1);
    end
    scan_en = 1'b0;
    rst_request = 8;
    step(2);
    test_mode = 1'b0;
    step(8);
    $asserton;
    wait_init();
    expect_register(REG_ID, ID_VALUE, "ID after scan");
    expect_register(REG_STATUS, 32'h1, "STATUS after scan");
    vpn = small_vpn(3, 3);
    map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
    lookup(3, vpn, asid, 8'd0, completion);
  endtask

  // -------------------------------------------------------------------------
  // replacement: pseudo-LRU order in every set, the large-page array
  // -------------------------------------------------------------------------

  longint batch[$];
  completion_t finished [longint];

  task automatic wait_batch();
    completion_t completion;
    foreach (batch[t]) begin
      wait_lookup(batch[t], completion);
      finished[batch[t]] = completion;
    end
    batch.delete();
  endtask

  // pages of the replacement sweep: A0 to A3 fill the set, E, F and G replace.
  // One bank per slice keeps the fills spread, and both sub-bank indices are
  // among them.
  logic [VPN_W-1:0] replace_pages [BANKS][SETS][7];
  int replace_banks [4] = '{1, 2, 4, 7};

  // page that is global in each set, one per final way (G, E, A2, F)
  function automatic int global_page_of(int set);
    int pick [4] = '{6, 4, 2, 5};
    return pick[set % 4];
  endfunction

  task automatic replace_step(int page, logic [ASID_W-1:0] asid, logic [2:0] access);
    foreach (replace_banks[j])
      for (int s = 0; s < SETS; s++)
        batch.push_back(issue(replace_banks[j], replace_pages[replace_banks[j]][s][page], asid, 8'd0, access, 1'b0, 0));
    wait_batch();
    wait_idle(500);
  endtask

  // Four fills leave the bits of a set at 0. Hits of ways 0 and 2 give
  // {b2, b1, b0} = 110, so E takes way 1, then 101, so F takes way 3. Hits
  // of ways 0 to 3 in order then give 000, so G takes way 0. A missing write
  // of any one bit moves one of the victims, and the third one also shows a
  // row that takes the bits of another set's write.
  task automatic replacement_order();
    logic [ASID_W-1:0] asid;
    logic [ASID_W-1:0] foreign;
    logic [VPN_W-1:0] vpn;
    int final_pages [4] = '{6, 4, 2, 5};
    int global_page;
    int other_page;
    int expected;

    asid = 16'h0321;
    foreign = 16'h0B22;
    foreach (replace_banks[j]) begin
      int b;
      b = replace_banks[j];
      for (int s = 0; s < SETS; s++) begin
        for (int k = 0; k < 7; k++) begin
          vpn = {random32(), random32()};
          vpn[7:0] = 8'(s);
          vpn[34:32] = 3'(k);
          vpn = steer_vpn(vpn, b, 3);
          replace_pages[b][s][k] = vpn;
          if (k == global_page_of(s))
            void'(set_mapping(page_key(1'b0, 1'b1, 16'd0, vpn), 1'b1, 1'b0, 1'b1, 1'b0, 5'b00011, random_ppn(1'b0)));
          else
            map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
        end
      end
    end

    // fill ways 0 to 3, touch ways 0 and 2 (a FAULT counts as a touch), replace three times
    for (int k = 0; k < 4; k++) replace_step(k, asid, 3'b001);
    replace_step(0, asid, 3'b001);
    replace_step(2, asid, 3'b100);
    replace_step(4, asid, 3'b001);
    replace_step(5, asid, 3'b001);

    // touching ways 0 to 3 in order checks them and sets the bits to 000 again
    replace_step(0, asid, 3'b001);
    replace_step(4, asid, 3'b001);
    replace_step(2, asid, 3'b001);
    replace_step(5, asid, 3'b001);
    replace_step(6, asid, 3'b001);

    // Every page that must still be cached, from its own ASID, then the
    // global one from another ASID, and in some sets a private page from
    // another ASID, which must miss.
    foreach (replace_banks[j]) begin
      int b;
      b = replace_banks[j];
      for (int s = 0; s < SETS; s++) begin
        global_page = global_page_of(s);
        other_page = final_pages[(s + 1) % 4];
        for (int w = 0; w < 4; w++)
          batch.push_back(issue(b, replace_pages[b][s][final_pages[w]], asid, 8'd0, 3'b001, 1'b0, 0));
        batch.push_back(issue(b, replace_pages[b][s][global_page], foreign, 8'd0, 3'b001, 1'b0, 0));
        if (s % 16 < 4) batch.push_back(issue(b, replace_pages[b][s][other_page], foreign, 8'd0, 3'b001, 1'b0, 0));
      end
    end
    wait_batch();
    wait_idle(500);
    finished.delete();

    foreach (replace_banks[j]) begin
      int b;
      b = replace_banks[j];
      for (int s = 0; s < SETS; s++) begin
        other_page = final_pages[(s + 1) % 4];
        for (int k = 0; k < 7; k++) begin
          expected = (s % 16 < 4 && k == other_page) ? 2 : 1;
          if (walks_of(replace_pages[b][s][k]) != expected)
            fail($sformatf("bank %0d set %h page %0d walked %0d times, expected %0d", b, s, k,
                           walks_of(replace_pages[b][s][k]), expected));
        end
      end
    end
  endtask

  // The large-page array of every slice takes 32 pages into its free entries
  // in order, and the next three fills replace entries 0, 1 and 2. Adjacent
  // entries get complementary keys, so an entry that takes key bits from
  // another write misses, and each is read through both sub-banks.
  task automatic large_page_capacity();
    logic [26:0] regions [SLICES][35];
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    logic [VPN_W-1:0] vpn;
    logic [PPN_W-1:0] ppn;
    longint walks_before;

    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 35; p++) begin
        regions[s][p] = {(p % 2 == 1) ? 16'hA5A5 : 16'h5A5A, 3'(s), 2'b10, 6'(p)};
        asid = (p % 2 == 1) ? 16'hA5C3 : 16'h5A3C;
        ppn = random_ppn(1'b1);
        map_large(asid, large_vpn(2 * s, regions[s][p]), ppn, 5'b00111);
      end
    end

    // one fill at a time per slice, so page p takes entry p
    for (int p = 0; p < 32; p++) begin
      large_page_lookups(regions, p, p + 1, p % 2, 1'b1);
    end
    walks_before = walk_total;
    large_page_lookups(regions, 0, 32, 0, 1'b0);
    large_page_lookups(regions, 0, 32, 1, 1'b0);
    if (walk_total != walks_before) fail($sformatf("%0d walks for pages of a full large-page array", walk_total - walks_before));

    for (int p = 32; p < 35; p++) large_page_lookups(regions, p, p + 1, p % 2, 1'b1);
    walks_before = walk_total;
    large_page_lookups(regions, 3, 35, 0, 1'b0);
    large_page_lookups(regions, 3, 35, 1, 1'b0);
    if (walk_total != walks_before)
      fail($sformatf("%0d walks for large pages that the replacement pointer did not name", walk_total - walks_before));
    for (int p = 0; p < 3; p++) begin
      walks_before = walk_total;
      large_page_lookups(regions, p, p + 1, 0, 1'b1);
      if (walk_total != walks_before + SLICES)
        fail($sformatf("large page of entry %0d still cached after three replacements (%0d walks)", p,
                       walk_total - walks_before));
    end
  endtask

  // lookups of pages first to last - 1 in every slice through one sub-bank
  task automatic large_page_lookups(logic [26:0] regions [SLICES][35], int first, int last, int subbank, bit serial);
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    for (int p = first; p < last; p++) begin
      asid = (p % 2 == 1) ? 16'hA5C3 : 16'h5A3C;
      eid = (p % 2 == 1) ? 8'hC3 : 8'h3C;
      for (int s = 0; s < SLICES; s++)
        batch.push_back(issue(s, large_vpn(2 * s + subbank, regions[s][p]), asid, eid, 3'b001, 1'b0, 0));
      if (serial) wait_batch();
    end
    wait_batch();
  endtask

  // A 2 MB fill into a free entry does not step the replacement pointer:
  // after 32 fills, an invalidation of entry 5 and a refill into it, the next
  // replacement takes entry 0 again.
  task automatic large_page_pointer();
    logic [26:0] regions [SLICES][35];
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0] ppn;
    longint walks_before;
    longint seq;

    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 35; p++) begin
        regions[s][p] = {(p % 2 == 1) ? 16'hC3C3 : 16'h3C3C, 3'(s), 2'b11, 6'(p)};
        asid = (p % 2 == 1) ? 16'hA5C3 : 16'h5A3C;
        ppn = random_ppn(1'b1);
        map_large(asid, large_vpn(2 * s, regions[s][p]), ppn, 5'b00111);
      end
    end
    for (int p = 0; p < 32; p++) large_page_lookups(regions, p, p + 1, p % 2, 1'b1);
    for (int s = 0; s < SLICES; s++) begin
      seq = send_shootdown(SD_INV_PAGE, 8'd0, 16'hA5C3, large_vpn(2 * s, regions[s][5]), 1, 0);
      remap(page_key(1'b1, 1'b0, 16'hA5C3, large_vpn(2 * s, regions[s][5])), 1'b1, 5'b00111, random_ppn(1'b1), seq);
    end
    wait_shootdown(seq);
    large_page_lookups(regions, 32, 33, 0, 1'b1);
    large_page_lookups(regions, 33, 34, 1, 1'b1);
    walks_before = walk_total;
    large_page_lookups(regions, 1, 5, 0, 1'b0);
    large_page_lookups(regions, 6, 34, 0, 1'b0);
    if (walk_total != walks_before)
      fail($sformatf("%0d walks for large pages that the replacement pointer did not name", walk_total - walks_before));
    walks_before = walk_total;
    large_page_lookups(regions, 0, 1, 0, 1'b0);
    if (walk_total != walks_before + SLICES)
      fail($sformatf("large page of entry 0 still cached after a replacement (%0d walks)", walk_total - walks_before));
  endtask

  task automatic test_replacement();
    replacement_order();
    large_page_capacity();
  endtask

  // -------------------------------------------------------------------------
  // errors: every tag and data bit flipped by injection, and the reports of
  // evictions and sweeps
  // -------------------------------------------------------------------------

  logic [63:0] armed_mask = '1;

  // Arm one injection. The mask halves are written only when they change,
  // and the previous injection must already have been used.
  task automatic arm_once(logic [1:0] target, logic [63:0] mask);
    if (mask[31:0] != armed_mask[31:0]) write_register(REG_INJECT_MASK_LOW, mask[31:0]);
    if (mask[63:32] != armed_mask[63:32]) write_register(REG_INJECT_MASK_HIGH, mask[63:32]);
    armed_mask = mask;
    write_register(REG_INJECT_CONTROL, {29'd0, target, 1'b1});
  endtask

  // One fill with the injection. The walk is held until the arm is written,
  // and the next arm waits until this one has been used.
  task automatic injected_fill(int core, logic [VPN_W-1:0] vpn, logic [ASID_W-1:0] asid, logic [1:0] target,
                               logic [63:0] mask, output completion_t completion);
    longint tag;
    walk_manual = 1'b1;
    tag = issue(core, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
    arm_once(target, mask);
    wait_walk(vpn);
    walk_manual = 1'b0;
    release_walks(vpn, cycle + 1);
    wait_lookup(tag, completion);
    step(4);
  endtask

  // Way w of set i of a bank gets tag bit positions[(i + wn/4) mod n]. The
  // misses that fill the later ways read the set and write back the
  // earlier ways, so a lookup of way 3 then finds only that way damaged, and
  // lookups of the other ways after a few idle cycles find nothing.
  logic [VPN_W-1:0] damaged_pages [BANKS][64][4];
  int damaged_positions [BANKS][$];

  task automatic tag_corrections(int first_set);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    longint tags [BANKS][64][4];
    int count;
    int position;

    asid = 16'h0F17;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 64; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          count = damaged_positions[b].size();
          if (i >= count) continue;
          position = damaged_positions[b][(i + w * count / 4) % count];
          vpn = small_vpn(b, first_set + i);
          damaged_pages[b][i][w] = vpn;
          map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
          corrected_allowed[b * 256 + first_set + i] = 1'b1;
          injected_fill(b, vpn, asid, TARGET_TAG, 64'h1 << position, completion);
          expect_hit(completion, versions[latest_version[page_key(1'b0, 1'b0, asid, vpn)]].ppn,
                     "fill with an injected tag bit");
        end
      end
    end

    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < damaged_positions[b].size(); i++)
        for (int n = 0; n < 4; n++)
          tags[b][i][n] = issue(b, damaged_pages[b][i][(n + 3) % 4], asid, 8'd0, 3'b001, 1'b0, 16 * i + ((n == 0) ? 0 : 7 + n));
    for (int b = 0; b < BANKS; b++) begin
      count = damaged_positions[b].size();
      for (int i = 0; i < count; i++) begin
        for (int n = 0; n < 4; n++) begin
          wait_lookup(tags[b][i][n], completion);
          if (completion.response.status != STATUS_HIT || completion.response.corrected != (n == 0))
            fail($sformatf("bank %0d set %h with tag bits %0d, %0d, %0d and %0d flipped: %s corrected %b on lookup %0d",
                           b, first_set + i, damaged_positions[b][i], damaged_positions[b][(i + count / 4) % count],
                           damaged_positions[b][(i + count / 2) % count], damaged_positions[b][(i + 3 * count / 4) % count],
                           status_name(completion.response.status), completion.response.corrected, n));
        end
        for (int w = 0; w < WAYS; w++)
          if (walks_of(damaged_pages[b][i][w]) != 1)
            fail($sformatf("bank %0d set %h way %0d with tag bit %0d flipped walked again", b, first_set + i, w,
                           damaged_positions[b][(i + w * count / 4) % count]));
      end
    end
  endtask

  // every data bit flipped once answers ERROR
  task automatic data_parity(int bank, int first_set);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;

    asid = 16'h0F18;
    for (int position = 0; position < DATA_WORD_W; position++) begin
      vpn = small_vpn(bank, first_set + position / 4);
      map_small(asid, vpn, random_ppn(1'b0), 5'b00011, 1'b0);
      injected_fill(bank, vpn, asid, TARGET_DATA, 64'h1 << position, completion);
      error_page[longint'(vpn)] = 1'b1;
      lookup(bank, vpn, asid, 8'd0, completion);
      if (completion.response.status != STATUS_ERROR)
        fail($sformatf("bank %0d data bit %0d flipped answered %s", bank, position, status_name(completion.response.status)));
    end
  endtask

  // An enclave fill into a full set of enclave pages reports the victim's
  // removal and its own write, so a block of the new page finds it and a
  // block of the victim finds nothing.
  task automatic eviction_reports();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [BANKS][5];
    longint seq;

    asid = 16'h0F19;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 5; k++) begin
        pages[b][k] = small_vpn(b, 160 + b);
        map_small(asid, pages[b][k], random_ppn(1'b0), 5'b00011, 1'b1);
      end
    end
    for (int k = 0; k < 5; k++) begin
      for (int b = 0; b < BANKS; b++) batch.push_back(issue(b, pages[b][k], asid, 8'd5, 3'b001, 1'b0, 0));
      wait_batch();
    end
    finished.delete();
    wait_idle(200);

    // four fills leave the bits at 0, so the fifth evicted way 0
    for (int b = 0; b < BANKS; b++) begin
      seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(versions[latest_version[page_key(1'b0, 1'b0, asid, pages[b][4])]].ppn), 1, 0);
      remap(page_key(1'b0, 1'b0, asid, pages[b][4]), 1'b0, '0, '0, seq);
      seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(versions[latest_version[page_key(1'b0, 1'b0, asid, pages[b][0])]].ppn), 0, 0);
      remap(page_key(1'b0, 1'b0, asid, pages[b][0]), 1'b0, '0, '0, seq);
    end
    wait_shootdown(seq);
    for (int b = 0; b < BANKS; b++) begin
      lookup(b, pages[b][4], asid, 8'd5, completion);
      expect_status(completion, STATUS_FAULT, "blocked page that evicted another enclave page");
    end
  endtask

  // An enclave sweep removes full sets of enclave pages in every slice at
  // once, so the reports queue, and every removal must reach the reverse
  // index: a block of each page afterwards finds nothing. Fault fills of a
  // group of another eid reach each bank just before the sweep command.
  task automatic sweep_reports();
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [BANKS][2][4];
    logic [VPN_W-1:0] waiting [BANKS];
    logic [VPN_W-1:0] noise [BANKS];
    logic [PPN_W-1:0] ppn;
    longint tags [$];
    longint seq;
    longint sweep_edge;
    int sweep_banks [SLICES] = '{0, 3, 5, 6};

    asid = 16'h0F1A;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          pages[b][s][w] = small_vpn(b, 200 + s);
          ppn = random_ppn(1'b0);
          ppn[25] = (w + s) % 2 == 1;
          map_small(asid, pages[b][s][w], ppn, 5'b00011, 1'b1);
        end
      end
      noise[b] = small_vpn(b, 220);
      map_small(asid, noise[b], random_ppn(1'b0), 5'b00011, 1'b0);
      waiting[b] = small_vpn(b, 230);
    end
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int b = 0; b < BANKS; b++) batch.push_back(issue(b, pages[b][s][w], asid, 8'h05, 3'b001, 1'b0, 0));
        wait_batch();
      end
    end
    for (int b = 0; b < BANKS; b++) batch.push_back(issue(b, noise[b], asid, 8'd0, 3'b001, 1'b0, 0));
    wait_batch();
    finished.delete();
    wait_idle(200);

    // A group of eid 85 in one bank of each slice waits for a fault fill that
    // arrives 1 to 4 cycles before the sweep, while hits keep that bank's
    // output busy, so the sweep's marks meet a staged answer of the group.
    walk_manual = 1'b1;
    for (int j = 0; j < SLICES; j++)
      for (int n = 0; n < 4; n++) tags.push_back(issue(2 * j, waiting[sweep_banks[j]], asid, 8'h85, 3'b001, 1'b0, 0));
    for (int j = 0; j < SLICES; j++) wait_walk(waiting[sweep_banks[j]]);
    walk_manual = 1'b0;
    sweep_edge = cycle + 30;
    for (int j = 0; j < SLICES; j++) begin
      release_walks(waiting[sweep_banks[j]], sweep_edge - 1 - j);
      for (int n = 0; n < 30; n++) begin
        tags.push_back(issue(2 * j + 1, noise[sweep_banks[j]], asid, 8'd0, 3'b001, 1'b0, 12 + n));
        if (n < 16) tags.push_back(issue(2 * j, noise[sweep_banks[j]], asid, 8'd0, 3'b001, 1'b0, 14 + n));
      end
    end
    seq = send_shootdown(SD_INV_EID, 8'h05, 16'd0, 36'd0, 0, 30);
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < WAYS; w++) remap(page_key(1'b0, 1'b0, asid, pages[b][s][w]), 1'b0, '0, '0, seq);
    foreach (tags[t]) wait_lookup(tags[t], completion);
    wait_shootdown(seq);

    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < WAYS; w++)
          seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0,
                               36'(versions[versions[latest_version[page_key(1'b0, 1'b0, asid, pages[b][s][w])]].previous].ppn),
                               0, 0);
    wait_shootdown(seq);
  endtask

  task automatic test_errors();
    int fields [8] = '{0, 1, 9, 25, 53, 54, 57, 63};

    // every position in every way of one bank of each sub-bank, and the
    // field edges, the valid bit and two check bits in the other banks
    for (int b = 0; b < BANKS; b++) begin
      damaged_positions[b].delete();
      if (b < 2) for (int k = 0; k < TAG_WORD_W; k++) damaged_positions[b].push_back(k);
      else foreach (fields[f]) damaged_positions[b].push_back(fields[f]);
    end
    tag_corrections(0);
    data_parity(0, 100);
    data_parity(1, 100);
    eviction_reports();
    sweep_reports();
  endtask

  // -------------------------------------------------------------------------
  // random: mixed traffic with shootdowns of every kind
  // -------------------------------------------------------------------------

  typedef struct {
    logic [VPN_W-1:0] vpn;
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    bit large_page;
    bit global_page;
    bit enclave;
  } random_page_t;

  function automatic logic [PERM_W-1:0] random_perm();
    logic [PERM_W-1:0] perm;
    perm = PERM_W'(random32());
    if (chance(70)) perm[0] = 1'b1;
    return perm;
  endfunction

  task automatic test_random();
    random_page_t pages [48];
    random_page_t page;
    longint key;
    longint seq;
    int pick;
    int length;
    logic [PPN_W-1:0] ppn;
    logic [AXI_DATA_W-1:0] data;
    longint read_seq;
    int kind;
    int sweeps;

    // Sweeps hold the walker port for thousands of cycles, so a run has
    // only two of them.
    sweeps = 2;
    walk_latency_min = 1;
    walk_latency_max = 30;
    walk_ready_percent = 70;
    sd_ack_ready_percent = 70;
    for (int c = 0; c < CORES; c++) rsp_ready_percent[c] = random_range(50, 100);

    for (int p = 0; p < 48; p++) begin
      pages[p].asid = 16'h0100 + 16'(p % 3);
      pages[p].large_page = (p % 6 == 5);
      pages[p].global_page = (p % 16 == 7);
      pages[p].enclave = (p % 5 == 1) && !pages[p].large_page && !pages[p].global_page;
      pages[p].eid = pages[p].enclave ? 8'(1 + p % 3) : 8'd0;
      pages[p].vpn = {random32(), random32()};
      if (p % 4 == 0) pages[p].vpn[7:0] = 8'h33;
      key = page_key(pages[p].large_page, pages[p].global_page, pages[p].asid, pages[p].vpn);
      void'(set_mapping(key, 1'b1, pages[p].large_page, pages[p].global_page, pages[p].enclave, random_perm(),
                        random_ppn(pages[p].large_page)));
    end

    length = 4000;
    for (int t = 0; t < length; t++) begin
      for (int c = 0; c < CORES; c++) begin
        if (core_queue[c].size() < 4 && chance(60)) begin
          page = pages[random_range(0, 47)];
          void'(issue(c, {page.vpn[35:9], page.large_page ? 9'(random32()) : page.vpn[8:0]},
                      page.global_page ? 16'h0100 + 16'(random_range(0, 2)) : page.asid, page.eid,
                      3'(random32()), chance(30), 0));
        end
      end
      if (t % 60 == 30 && shootdown_next == shootdowns.size()) begin
        pick = random_range(0, 47);
        page = pages[pick];
        key = page_key(page.large_page, page.global_page, page.asid, page.vpn);
        kind = random_range(0, 9);
        if (kind inside {[4:6]}) begin
          if (sweeps == 0 || t < 1500) kind = 0;
          else sweeps--;
        end
        case (kind)
          0, 1, 2, 3: begin
            seq = send_shootdown(SD_INV_PAGE, 8'd0, page.asid, page.vpn, -1, 0);
            remap(key, chance(85), random_perm(), random_ppn(page.large_page), seq);
          end
          4: begin
            seq = send_shootdown(SD_INV_ASID, 8'd0, page.asid, 36'd0, -1, 0);
            foreach (pages[q])
              if (pages[q].asid == page.asid && !pages[q].global_page)
                remap(page_key(pages[q].large_page, 1'b0, pages[q].asid, pages[q].vpn), 1'b1, random_perm(),
                      random_ppn(pages[q].large_page), seq);
          end
          5: begin
            seq = send_shootdown(SD_INV_EID, 8'(1 + t % 3), 16'd0, 36'd0, -1, 0);
            foreach (pages[q])
              if (pages[q].enclave && pages[q].eid == 8'(1 + t % 3))
                remap(page_key(1'b0, 1'b0, pages[q].asid, pages[q].vpn), 1'b1, random_perm(), random_ppn(1'b0), seq);
          end
          6: begin
            seq = send_shootdown(SD_INV_ALL, 8'd0, 16'd0, 36'd0, 0, 0);
            for (int n = 0; n < 4; n++) begin
              page = pages[random_range(0, 47)];
              remap(page_key(page.large_page, page.global_page, page.asid, page.vpn), 1'b1, random_perm(),
                    random_ppn(page.large_page), seq);
            end
          end
          default: begin
            foreach (pages[q]) begin
              if (pages[q].enclave && current_valid(page_key(1'b0, 1'b0, pages[q].asid, pages[q].vpn)) >= 0 &&
                  random_range(0, 3) == 0) begin
                key = page_key(1'b0, 1'b0, pages[q].asid, pages[q].vpn);
                ppn = versions[latest_version[key]].ppn;
                if (chance(70)) begin
                  seq = send_shootdown(SD_BLOCK, 8'd0, 16'd0, 36'(ppn), -1, 0);
                  remap(key, 1'b1, random_perm(), random_ppn(1'b0), seq);
                end else begin
                  seq = send_shootdown(SD_REMOVE, 8'd0, 16'd0, 36'(ppn), -1, 0);
                end
                break;
              end
            end
          end
        endcase
      end
      if (t % 400 == 200 && !axi_busy && axi_queue.size() == 0) queue_read(REG_COUNT_WALKS, read_seq);
      step(1);
    end
    for (int c = 0; c < CORES; c++) rsp_ready_percent[c] = 100;
    walk_ready_percent = 100;
    sd_ack_ready_percent = 100;
    wait_idle(5000);
    axi_results.delete();
    expect_register(REG_COUNT_WALKS, 32'(walk_count), "walks counted");
    expect_register(REG_COUNT_SHOOTDOWNS, 32'(shootdown_count), "shootdowns counted");
  endtask

  // -------------------------------------------------------------------------
  // shootdown_latency: acknowledge bounds under a stream of lookups, and with
  // one copy in each of several slices
  // -------------------------------------------------------------------------

  // The interface specification, Shootdowns: when nothing contends (no other
  // maintenance, every core taking answers at once, at most one copy per
  // slice) sd_ack_valid is high after edge 9 for INV_PAGE and after edge 8
  // for BLOCK and REMOVE when no answer waits in the top as the last slice
  // acknowledges, and three edges later when one does. Streams of lookups
  // are not contention by that definition: they only keep answers waiting.
  localparam int INV_PAGE_QUIET = 9;
  localparam int BLOCK_QUIET = 8;
  localparam int ANSWER_WAIT = 3;

  function automatic int ack_edge(longint seq);
    return int'(shootdowns[seq].ack_seen - shootdowns[seq].accepted - 1);
  endfunction

  // The acknowledge's edge, kept in worst when it is the largest so far.
  function automatic void note_ack(longint seq, longint planned, string what, inout int worst);
    if (shootdowns[seq].accepted != planned)
      $display("NOTE %s: request taken at edge %0d, planned %0d", what, shootdowns[seq].accepted, planned);
    if (shootdowns[seq].ack_seen != NEVER && ack_edge(seq) > worst) worst = ack_edge(seq);
  endfunction

  // the worst acknowledge of a sweep of trials against its bound
  function automatic void check_worst(int worst, int bound, string what);
    $display("NOTE %s: ack after edge %0d", what, worst);
    if (worst > bound)
      fail($sformatf("%s: sd_ack_valid high after edge %0d, expected after edge %0d at the latest", what, worst, bound));
  endfunction

  // Answers of the removed translation must all be taken before the
  // acknowledge rises: a HIT with the old ppn taken at or after the edge that
  // first shows sd_ack_valid high is too late (the scoreboard's live rule says
  // the same for every answer).
  function automatic void check_old_answers(longint tags [$], logic [PPN_W-1:0] old_ppn, longint seq, string what);
    foreach (tags[t]) begin
      if (!completed.exists(tags[t])) continue;
      if (completed[tags[t]].response.status == STATUS_HIT && completed[tags[t]].response.ppn == old_ppn &&
          completed[tags[t]].taken >= shootdowns[seq].ack_seen)
        fail($sformatf("%s: HIT of the removed translation accepted at %0d taken at edge %0d, acknowledge seen at %0d",
                       what, completed[tags[t]].lookup.accepted, completed[tags[t]].taken, shootdowns[seq].ack_seen));
    end
  endfunction

  task automatic wait_tags(longint tags [$]);
    completion_t completion;
    foreach (tags[t]) begin
      wait_lookup(tags[t], completion);
      completed[tags[t]] = completion;
    end
  endtask

  // Cores 0 to cores - 1 each keep one lookup presented in every cycle for
  // length cycles, alternating between two pages, while the shootdown that
  // was queued for this run is taken. Core 7 adds one lookup of probe at
  // probe_at (when probe_at >= 0), whose tag is returned.
  task automatic run_stream(int cores, logic [VPN_W-1:0] stream [2], logic [ASID_W-1:0] asid, int length,
                            logic [VPN_W-1:0] probe, logic [ASID_W-1:0] probe_asid, logic [EID_W-1:0] probe_eid,
                            int probe_at, output longint probe_tag);
    int sent [CORES];
    probe_tag = 0;
    for (int c = 0; c < CORES; c++) sent[c] = 0;
    for (int t = 0; t < length; t++) begin
      for (int c = 0; c < cores; c++) begin
        if (core_queue[c].size() < 2) begin
          void'(issue(c, stream[(sent[c] + c) % 2], asid, 8'd0, 3'b001, 1'b0, 0));
          sent[c]++;
        end
      end
      if (t == probe_at) probe_tag = issue(7, probe, probe_asid, probe_eid, 3'b001, 1'b0, 0);
      step(1);
    end
  endtask

  // Two pages of bank 0 (sets 200 and 201 of slice 0, sub-bank 0) for the
  // stream, cached.
  task automatic cache_stream_pages(logic [ASID_W-1:0] asid, output logic [VPN_W-1:0] stream [2]);
    completion_t completion;
    for (int p = 0; p < 2; p++) begin
      stream[p] = small_vpn(0, 200 + p);
      map_small(asid, stream[p], random_ppn(1'b0), 5'b00011, 1'b0);
      lookup(0, stream[p], asid, 8'd0, completion);
      expect_status(completion, STATUS_HIT, "stream page");
    end
  endtask

  // Core 7 holds rsp_ready low from edge 2 to edge 15 of the shootdown
  // planned at edge planned, so that an answer of the removed translation
  // waits in its buffer past the edge at which an acknowledge would rise if
  // nothing waited. The acknowledge must then wait for it (the interface
  // specification, Requests that meet); no bound applies.
  function automatic void hold_probe_answers(bit hold, longint planned);
    rsp_hold_from[7] = hold ? planned + 2 : 0;
    rsp_hold_until[7] = hold ? planned + 16 : 0;
  endfunction

  // INV_PAGE of a cached page, taken 20 cycles into a stream of
  // lookups from cores 0 to cores - 1 to bank 0. With probe_at >= 0, core 7
  // also looks the page up once, probe_at cycles into the stream, and holds
  // its answers when hold is set. With isolated > 0 there is no stream, and
  // cores 0 to isolated - 1 each look up a stream page isolated_at cycles
  // before the request is taken.
  task automatic inv_page_trial(int cores, logic [VPN_W-1:0] stream [2], logic [VPN_W-1:0] page, int probe_at, bit hold,
                                int isolated, int isolated_at, string what, inout int worst);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0] old_ppn;
    longint tags [$];
    longint probe_tag;
    longint seq;
    longint planned;
    string trial;

    asid = 16'h0A11;
    lookup(7, page, asid, 8'd0, completion);
    old_ppn = versions[current_valid(page_key(1'b0, 1'b0, asid, page))].ppn;
    expect_hit(completion, old_ppn, "page to invalidate");
    wait_idle(200);
    planned = cycle + 20;
    seq = send_shootdown(SD_INV_PAGE, 8'd0, asid, page, 1, 20);
    remap(page_key(1'b0, 1'b0, asid, page), 1'b1, 5'b00011, random_ppn(1'b0), seq);
    hold_probe_answers(hold, planned);
    if (isolated > 0) begin
      for (int c = 0; c < isolated; c++) tags.push_back(issue(c, stream[c % 2], 16'h0A10, 8'd0, 3'b001, 1'b0, 20 - isolated_at));
      trial = $sformatf("%s, %0d lookups %0d cycles before the request", what, isolated, isolated_at);
    end else begin
      run_stream(cores, stream, 16'h0A10, 48, page, asid, 8'd0, probe_at, probe_tag);
      if (probe_tag != 0) tags.push_back(probe_tag);
      trial = $sformatf("%s, %0d cores, page in bank %0d%s", what, cores, bank_of(page),
                        (probe_at >= 0) ? $sformatf(", lookup of the page at stream cycle %0d", probe_at) : "");
    end
    wait_shootdown(seq);
    wait_tags(tags);
    hold_probe_answers(1'b0, 0);
    check_old_answers(tags, old_ppn, seq, trial);
    foreach (tags[t]) completed.delete(tags[t]);
    note_ack(seq, planned, trial, worst);
    $display("NOTE %s: ack after edge %0d", trial, ack_edge(seq));
    wait_idle(1000);
  endtask

  // copies enclave pages of one new frame, one in sub-bank 1 of each of the
  // slices first_slice, first_slice + 1, ..., cached from cores 4 to 7
  task automatic cache_frame(int first_slice, int copies, int set, logic [ASID_W-1:0] asid,
                             output logic [VPN_W-1:0] pages [SLICES], output logic [PPN_W-1:0] ppn);
    completion_t completion;
    longint tags [$];
    ppn = random_ppn(1'b0);
    for (int k = 0; k < copies; k++) begin
      pages[k] = small_vpn(2 * ((first_slice + k) % SLICES) + 1, set);
      map_small(asid, pages[k], ppn, 5'b00011, 1'b1);
      tags.push_back(issue(4 + k, pages[k], asid, 8'd5, 3'b001, 1'b0, 0));
    end
    foreach (tags[t]) begin
      wait_lookup(tags[t], completion);
      expect_hit(completion, ppn, "enclave page of the frame to block");
    end
    // the fills' reverse inserts are done well within this, so that no fill
    // of the frame is in flight
    step(40);
    wait_idle(200);
  endtask

  // BLOCK or REMOVE of a frame with one copy in each of copies slices. A
  // BLOCK retires the pages' mappings at its acknowledge; a REMOVE leaves
  // them, so they walk again afterwards.
  function automatic longint send_block(logic [3:0] op, logic [ASID_W-1:0] asid, logic [VPN_W-1:0] pages [SLICES],
                                        int copies, logic [PPN_W-1:0] ppn, int delay);
    longint seq;
    seq = send_shootdown(op, 8'd0, 16'd0, 36'(ppn), copies, delay);
    if (op == SD_BLOCK)
      for (int k = 0; k < copies; k++) remap(page_key(1'b0, 1'b0, asid, pages[k]), 1'b0, '0, '0, seq);
    return seq;
  endfunction

  // BLOCK of a frame with copies in slices 1 to copies, 20 cycles
  // into the stream. With probe_at >= 0, core 7 also looks the first copy up,
  // and holds its answers when hold is set.
  task automatic block_stream_trial(int cores, int copies, logic [VPN_W-1:0] stream [2], int set, int probe_at, bit hold,
                                    string what, inout int worst);
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [SLICES];
    logic [PPN_W-1:0] ppn;
    longint tags [$];
    longint probe_tag;
    longint seq;
    longint planned;
    string trial;

    asid = 16'h0A12;
    cache_frame(1, copies, set, asid, pages, ppn);
    planned = cycle + 20;
    seq = send_block(SD_BLOCK, asid, pages, copies, ppn, 20);
    hold_probe_answers(hold, planned);
    run_stream(cores, stream, 16'h0A10, 48, pages[0], asid, 8'd5, probe_at, probe_tag);
    if (probe_tag != 0) tags.push_back(probe_tag);
    trial = $sformatf("%s, %0d cores, %0d copies%s", what, cores, copies,
                      (probe_at >= 0) ? $sformatf(", lookup of a copy at stream cycle %0d", probe_at) : "");
    wait_shootdown(seq);
    wait_tags(tags);
    hold_probe_answers(1'b0, 0);
    check_old_answers(tags, ppn, seq, trial);
    foreach (tags[t]) completed.delete(tags[t]);
    note_ack(seq, planned, trial, worst);
    $display("NOTE %s: ack after edge %0d", trial, ack_edge(seq));
    wait_idle(1000);
  endtask

  // BLOCK or REMOVE of a frame with one copy in each of slices 0
  // to copies - 1, nothing else running. With answer_at >= 0, core 3 looks up
  // a cached page of bank 6 answer_at cycles before the request is taken, so
  // that its answer can still wait in the top as the last slice acknowledges.
  task automatic block_copies_trial(logic [3:0] op, int copies, int set, logic [VPN_W-1:0] other, int answer_at,
                                    string what, inout int worst);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [SLICES];
    logic [PPN_W-1:0] ppn;
    longint tag;
    longint seq;
    longint planned;
    string trial;

    asid = 16'h0A13;
    cache_frame(0, copies, set, asid, pages, ppn);
    planned = cycle + 16;
    seq = send_block(op, asid, pages, copies, ppn, 16);
    tag = (answer_at >= 0) ? issue(3, other, 16'h0A10, 8'd0, 3'b001, 1'b0, 16 - answer_at) : 0;
    if (tag != 0) wait_lookup(tag, completion);
    wait_shootdown(seq);
    trial = (answer_at >= 0) ? $sformatf("%s, %0d copies, lookup %0d cycles before the request", what, copies, answer_at)
                             : $sformatf("%s, %0d copies, nothing else running", what, copies);
    note_ack(seq, planned, trial, worst);
    if (answer_at >= 0) $display("NOTE %s: ack after edge %0d", trial, ack_edge(seq));
    wait_idle(1000);
  endtask

  task automatic test_shootdown_latency();
    completion_t completion;
    logic [VPN_W-1:0] stream [2];
    logic [VPN_W-1:0] pages [BANKS];
    logic [VPN_W-1:0] other;
    int worst;
    int held;
    int set;
    string name;

    cache_stream_pages(16'h0A10, stream);
    other = small_vpn(6, 90);
    map_small(16'h0A10, other, random_ppn(1'b0), 5'b00011, 1'b0);
    lookup(3, other, 16'h0A10, 8'd0, completion);
    for (int b = 1; b < BANKS; b++) begin
      pages[b] = small_vpn(b, 57);
      map_small(16'h0A11, pages[b], random_ppn(1'b0), 5'b00011, 1'b0);
    end

    // INV_PAGE under a stream of 1 to 8 cores (the page in banks 1 to
    // 7 in turn), then with one lookup of the page at each cycle around the
    // request, then 1 to 3 isolated lookups without a stream. Last, the
    // lookup of the page again with its core holding the answer, where only
    // the rule that no old answer is taken after the acknowledge applies.
    worst = -1;
    for (int cores = 1; cores <= CORES; cores++)
      inv_page_trial(cores, stream, pages[1 + (cores + 1) % 7], -1, 1'b0, 0, 0, "shootdown_latency INV_PAGE under stream",
                     worst);
    check_worst(worst, INV_PAGE_QUIET + ANSWER_WAIT, "shootdown_latency INV_PAGE under stream (worst of 1 to 8 cores)");
    worst = -1;
    for (int probe_at = 6; probe_at <= 24; probe_at++)
      inv_page_trial(1 + probe_at % 4, stream, pages[3], probe_at, 1'b0, 0, 0,
                     "shootdown_latency INV_PAGE under stream with a lookup of the page", worst);
    check_worst(worst, INV_PAGE_QUIET + ANSWER_WAIT,
                "shootdown_latency INV_PAGE under stream with a lookup of the page (worst of its cycles)");
    worst = -1;
    for (int isolated = 1; isolated <= 3; isolated++)
      for (int isolated_at = 0; isolated_at <= 8; isolated_at++)
        inv_page_trial(0, stream, pages[3], -1, 1'b0, isolated, isolated_at, "shootdown_latency INV_PAGE", worst);
    check_worst(worst, INV_PAGE_QUIET + ANSWER_WAIT,
                "shootdown_latency INV_PAGE with 1 to 3 isolated lookups (worst of their cycles)");
    held = -1;
    for (int probe_at = 10; probe_at <= 20; probe_at++)
      inv_page_trial(1 + probe_at % 4, stream, pages[3], probe_at, 1'b1, 0, 0,
                     "shootdown_latency INV_PAGE under stream with a held lookup of the page", held);

    // BLOCK under the same stream, one copy in one slice and in two
    set = 0;
    for (int copies = 1; copies <= 2; copies++) begin
      worst = -1;
      for (int cores = 1; cores <= CORES; cores++) begin
        block_stream_trial(cores, copies, stream, set, -1, 1'b0, "shootdown_latency BLOCK under stream", worst);
        set++;
      end
      check_worst(worst, BLOCK_QUIET + ANSWER_WAIT,
                  $sformatf("shootdown_latency BLOCK under stream, %0d copies (worst of 1 to 8 cores)", copies));
    end
    worst = -1;
    for (int probe_at = 6; probe_at <= 24; probe_at++) begin
      block_stream_trial(1 + probe_at % 4, 1 + probe_at % 2, stream, set, probe_at, 1'b0,
                         "shootdown_latency BLOCK under stream with a lookup of a copy", worst);
      set++;
    end
    check_worst(worst, BLOCK_QUIET + ANSWER_WAIT,
                "shootdown_latency BLOCK under stream with a lookup of a copy (worst of its cycles)");
    for (int probe_at = 10; probe_at <= 20; probe_at++) begin
      block_stream_trial(1 + probe_at % 4, 1 + probe_at % 2, stream, set, probe_at, 1'b1,
                         "shootdown_latency BLOCK under stream with a held lookup of a copy", held);
      set++;
    end
    $display("NOTE shootdown_latency with a held answer of the removed translation (no bound): ack after edge %0d", held);

    // BLOCK and REMOVE with one copy in each of 1 to 4 slices, nothing else
    // running, then with one answer that may wait in the top
    for (int op = 0; op < 2; op++) begin
      if (op == 0) name = "shootdown_latency BLOCK";
      else name = "shootdown_latency REMOVE";
      for (int copies = 1; copies <= SLICES; copies++) begin
        worst = -1;
        block_copies_trial((op == 0) ? SD_BLOCK : SD_REMOVE, copies, set, other, -1, name, worst);
        set++;
        check_worst(worst, BLOCK_QUIET, $sformatf("%s, %0d copies, nothing else running", name, copies));
        worst = -1;
        for (int answer_at = 0; answer_at <= 8; answer_at++) begin
          block_copies_trial((op == 0) ? SD_BLOCK : SD_REMOVE, copies, set, other, answer_at, name, worst);
          set++;
        end
        check_worst(worst, BLOCK_QUIET + ANSWER_WAIT,
                    $sformatf("%s, %0d copies, with an answer waiting (worst of its lookup's cycles)", name, copies));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // plru_fill: a hit's pseudo-LRU update against a fill of another set
  // -------------------------------------------------------------------------

  // The design specification, Replacement: every lookup answered HIT or FAULT
  // from a 4 KB entry and every 4 KB fill that writes a way updates the bits.
  // Four fills leave the bits of set S at 000 (victim way 0). A hit of way 0
  // at edge t sets b0 = 1 and b1 = 1, so the next victim is way 2 + b2 = 2.
  // Fills of burst other sets of the same sub-bank are taken at the walker
  // port at consecutive edges, the last at edge t + offset (a burst queues in
  // the sequencer), and the fifth page of S must then replace way 2.
  task automatic plru_trial(int bank, int set, int burst, int offset);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] pages [5];
    logic [VPN_W-1:0] others [$];
    longint other_tags [$];
    longint tag;
    longint base;
    longint last_fill;
    int order [4] = '{1, 3, 0, 2};
    int replaced;
    int walks_before;

    asid = 16'h0B31;
    for (int k = 0; k < 5; k++) begin
      pages[k] = small_vpn(bank, set);
      map_small(asid, pages[k], random_ppn(1'b0), 5'b00011, 1'b0);
    end
    for (int k = 0; k < burst; k++) begin
      others.push_back(small_vpn(bank, (set + 1 + k) % SETS));
      map_small(asid, others[k], random_ppn(1'b0), 5'b00011, 1'b0);
    end

    // ways 0 to 3 in order
    for (int k = 0; k < 4; k++) begin
      lookup(0, pages[k], asid, 8'd0, completion);
      expect_status(completion, STATUS_HIT, "page filled into its way");
    end
    walk_manual = 1'b1;
    foreach (others[k]) other_tags.push_back(issue(1 + k % 7, others[k], asid, 8'd0, 3'b001, 1'b0, 0));
    foreach (others[k]) wait_walk(others[k]);
    walk_manual = 1'b0;
    wait_idle_but_walks(200);

    // the hit at edge base, the other sets' fills up to edge base + offset
    base = cycle + 12;
    tag = issue(0, pages[0], asid, 8'd0, 3'b001, 1'b0, 12);
    foreach (others[k]) release_walks(others[k], base + offset - (burst - 1) + k);
    wait_lookup(tag, completion);
    expect_status(completion, STATUS_HIT, "hit of way 0");
    foreach (other_tags[k]) begin
      completion_t other_completion;
      wait_lookup(other_tags[k], other_completion);
      expect_status(other_completion, STATUS_HIT, "fill of another set");
    end
    last_fill = fill_edge_by_vpn[longint'(others[burst - 1])];
    if (completion.lookup.accepted != base || (burst == 1 && last_fill != base + offset))
      $display("NOTE plru_fill offset %0d: hit accepted at %0d, fill taken at %0d, planned %0d and %0d", offset,
               completion.lookup.accepted, last_fill, base, base + offset);
    wait_idle(200);

    // fifth page, then the first of the four that walks again names its way
    lookup(0, pages[4], asid, 8'd0, completion);
    expect_status(completion, STATUS_HIT, "fifth page of the set");
    wait_idle(200);
    replaced = -1;
    foreach (order[n]) begin
      if (replaced >= 0) break;
      walks_before = walks_of(pages[order[n]]);
      lookup(0, pages[order[n]], asid, 8'd0, completion);
      expect_status(completion, STATUS_HIT, "page of the set after the fifth fill");
      if (walks_of(pages[order[n]]) != walks_before) replaced = order[n];
    end
    $display("NOTE plru_fill bank %0d, %0d fills, the last taken at hit + %0d: fifth page replaced way %0d", bank, burst,
             last_fill - base, replaced);
    if (replaced != 2)
      fail({$sformatf("plru_fill: hit of way 0 of bank %0d set %0d at edge %0d, %0d fills of other sets", bank, set, base, burst),
            $sformatf(" the last at edge %0d: the fifth page replaced way %0d, expected way 2", last_fill, replaced)});
    wait_idle(200);
  endtask

  // wait_idle that lets held walks wait
  task automatic wait_idle_but_walks(int limit);
    longint deadline;
    bit idle;
    deadline = cycle + limit;
    do begin
      idle = 1'b1;
      for (int c = 0; c < CORES; c++) if (core_queue[c].size() > 0) idle = 1'b0;
      foreach (outstanding[k]) if (!walk_waiting(outstanding[k].request.vpn)) idle = 1'b0;
      if (shootdown_next < shootdowns.size() || shootdown_active.size() > 0 || axi_busy || axi_queue.size() > 0) idle = 1'b0;
      if (!idle) step(1);
    end while (!idle && cycle < deadline);
    if (!idle) fail($sformatf("block not idle after %0d cycles", limit));
    step(4);
  endtask

  task automatic test_plru_fill();
    for (int offset = -4; offset <= 4; offset++) plru_trial(5, 100 + 2 * (offset + 4), 1, offset);
    for (int offset = -4; offset <= 4; offset++) plru_trial(2, 120 + 2 * (offset + 4), 1, offset);
    for (int offset = -4; offset <= 8; offset++) plru_trial(6, 20 + 8 * (offset + 4), 6, offset);
  endtask

  // -------------------------------------------------------------------------
  // inject_hold: an injection taken by a fill that waits behind a sweep
  // -------------------------------------------------------------------------

  // The interface specification, Error injection: bit i of the mask is XORed
  // into bit i of at most one word as it is written, and writes to the mask
  // take effect once inject_armed is 0; its section s_axi_aresetn: an
  // injection that a fill had already taken before a0 still happens. The fill
  // of V is taken ten cycles into an INV_ASID of an unrelated ASID and waits
  // in its slice behind the sweep. Then either the AXI domain is reset, which
  // clears the mask register, or software polls STATUS until inject_armed
  // reads 0 and writes a two-bit mask for its next test. The word of V must
  // carry the armed mask alone: one tag bit gives a corrected HIT and one
  // data bit a parity ERROR, where a cleared mask would give a plain HIT and
  // the later two-bit mask ERROR (tag) or a HIT with a flipped ppn (data).
  task automatic inject_hold_trial(logic [1:0] target, bit reset_axi, int bank, int set, int reset_at);
    completion_t completion;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
    logic [PPN_W-1:0] ppn;
    logic [63:0] armed;
    logic [63:0] later;
    logic [AXI_DATA_W-1:0] status;
    longint tag;
    longint seq;
    longint fill_edge;
    longint limit;
    string what;

    if (target == TARGET_TAG) what = "inject_hold tag word, ";
    else what = "inject_hold data word, ";
    if (reset_axi) what = {what, "s_axi_aresetn while the fill waits"};
    else what = {what, "mask written after inject_armed reads 0"};
    asid = 16'h0001;
    armed = (target == TARGET_TAG) ? 64'h1 << 12 : 64'h1 << 5;
    later = (target == TARGET_TAG) ? 64'h3 << 40 : 64'h3 << 2;
    vpn = small_vpn(bank, set);
    ppn = random_ppn(1'b0);
    map_small(asid, vpn, ppn, 5'b00011, 1'b0);
    if (target == TARGET_TAG) corrected_allowed[bank * 256 + set] = 1'b1;
    else error_page[longint'(vpn)] = 1'b1;

    arm_injection(target, armed);
    expect_register(REG_STATUS, 32'h3, "armed");
    walk_manual = 1'b1;
    tag = issue(0, vpn, asid, 8'd0, 3'b001, 1'b0, 0);
    wait_walk(vpn);
    walk_manual = 1'b0;

    // the fill is taken during the sweep of ASID 77
    seq = send_shootdown(SD_INV_ASID, 8'd0, 16'd77, 36'd0, 0, 0);
    limit = cycle + 200;
    while (shootdowns[seq].accepted == NEVER && cycle < limit) step(1);
    release_walks(vpn, shootdowns[seq].accepted + 10);
    while (walk_waiting(vpn) && cycle < limit) step(1);
    fill_edge = fill_edge_by_vpn.exists(longint'(vpn)) ? fill_edge_by_vpn[longint'(vpn)] : NEVER;
    if (fill_edge == NEVER || shootdowns[seq].ack_seen != NEVER) fail($sformatf("%s: fill not taken during the sweep", what));

    if (reset_axi) begin
      while (cycle < fill_edge + reset_at) step(1);
      wait_mark();
      axi_reset_request = 3;
      step(2);
      while (!s_axi_aresetn) step(1);
      step(4);
      expect_register(REG_STATUS, 32'h1, "after s_axi_aresetn");
    end else begin
      status = 32'h3;
      while (status[1] && cycle < fill_edge + 5000) read_register(REG_STATUS, status);
      if (status[1]) fail($sformatf("%s: inject_armed still 1 after its fill", what));
      $display("NOTE %s: inject_armed read 0 %0d cycles after the fill's transfer", what, cycle - fill_edge);
      write_register(REG_INJECT_MASK_LOW, later[31:0]);
      write_register(REG_INJECT_MASK_HIGH, later[63:32]);
      expect_register(REG_INJECT_MASK_LOW, later[31:0], "mask written once inject_armed reads 0");
      expect_register(REG_INJECT_MASK_HIGH, later[63:32], "mask written once inject_armed reads 0");
    end
    if (shootdowns[seq].ack_seen != NEVER) fail($sformatf("%s: the sweep ended before the mask was changed", what));

    wait_shootdown(seq);
    wait_lookup(tag, completion);
    expect_hit(completion, ppn, $sformatf("%s: answer of the fill", what));
    step(8);
    lookup(0, vpn, asid, 8'd0, completion);
    if (target == TARGET_TAG) begin
      if (completion.response.status != STATUS_HIT || completion.response.ppn != ppn || !completion.response.corrected)
        fail($sformatf("%s: lookup after the sweep answered %s ppn %h corrected %b, expected HIT ppn %h corrected 1",
                       what, status_name(completion.response.status), completion.response.ppn,
                       completion.response.corrected, ppn));
    end else if (completion.response.status != STATUS_ERROR) begin
      fail($sformatf("%s: lookup after the sweep answered %s ppn %h, expected ERROR from the armed data bit (ppn %h)",
                     what, status_name(completion.response.status), completion.response.ppn, ppn));
    end
    $display("NOTE %s: %s corrected %b after the sweep", what, status_name(completion.response.status),
             completion.response.corrected);
    write_register(REG_INJECT_MASK_LOW, 32'h0);
    write_register(REG_INJECT_MASK_HIGH, 32'h0);
    wait_idle(500);
  endtask

  task automatic test_inject_hold();
    for (int target = 0; target < 2; target++) begin
      for (int reset_axi = 1; reset_axi >= 0; reset_axi--) begin
        if (target != 0 || reset_axi != 1) start_block();
        inject_hold_trial(target[1:0], reset_axi[0], 2 + 2 * target + reset_axi, 60 + 10 * target + reset_axi,
                          reset_axi ? 20 + 40 * target : 0);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // The design's assertions wait until the first reset has acted, since a
    // gate-level run starts every register at a random value.
    $assertoff;
    start_block();
    case (test_name)
      "workload": test_workload();
      "hashed": test_hashed();
      "latency": begin
        test_latency();
        start_block();
        test_shootdown_latency();
      end
      "race_invalidate": test_race_invalidate();
      "race_block": test_race_block();
      "race_merge": test_race_merge();
      "resets": test_resets();
      "registers": test_registers();
      "random": test_random();
      "replacement": begin
        test_replacement();
        start_block();
        large_page_pointer();
        start_block();
        test_plru_fill();
      end
      "errors": begin
        test_errors();
        start_block();
        test_inject_hold();
      end
      "large_pointer": large_page_pointer();
      "shootdown_latency": test_shootdown_latency();
      "plru_fill": test_plru_fill();
      "inject_hold": test_inject_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_and_finish();
  end

endmodule
