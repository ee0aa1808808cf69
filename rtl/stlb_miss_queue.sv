// Miss-merge queue of one sub-bank: 16 waiting lookups, one walk per page.
// A miss joins the group of a waiting entry with the same vpn, ASID and enclave
// ID, or becomes the leader of a new group and queues a walk. A fill names the
// leader, and the whole group is answered one response per free output slot,
// leader last, through a staging register.
module stlb_miss_queue
  import stlb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  // misses from the select stage
  input  logic miss_valid,
  input  logic [LOOKUP_W-1:0] miss_lookup,
  output logic [MISS_W:0] free_count,

  // walk requests
  output logic walk_valid,
  output logic [MISS_W-1:0] walk_entry,
  output logic [EID_W+ASID_W+VPN_W-1:0] walk_key,
  input  logic walk_taken,

  // leader read by a fill
  input  logic [MISS_W-1:0] read_entry,
  output logic read_valid,
  output logic read_marked,
  output logic [REQ_W-1:0] read_request,

  // fill answers for the group of read_entry
  input  logic answer_start,
  input  logic answer_retry,
  input  logic answer_fault,
  input  logic answer_large,
  input  logic answer_enclave,
  input  logic [PERM_W-1:0] answer_perm,
  input  logic [PPN_W-1:0] answer_ppn,
  output logic answer_busy,
  output logic answer_pending,
  output logic answer_valid,
  output logic [RESPONSE_W-5:0] answer_data,
  input  logic answer_taken,

  // invalidation marks
  input  logic mark_valid,
  input  logic [3:0] mark_op,
  input  logic [MAINT_W-5:0] mark_payload
);

  maint_invalidate_t mark_key;

  assign mark_key = maint_invalidate_t'(mark_payload);

  // entries
  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_leader;
  logic [MISS_ENTRIES-1:0] entry_marked;
  logic [MISS_W-1:0] entry_group [MISS_ENTRIES];
  request_t entry_request [MISS_ENTRIES];
  logic [CORE_W-1:0] entry_core [MISS_ENTRIES];

  request_t miss_request;

  assign miss_request = request_t'(miss_lookup[REQ_W-1:0]);

  // merge with an open group, else allocate the lowest free entry as a leader
  logic [MISS_ENTRIES-1:0] merge_hits;
  logic merge;
  logic [MISS_W-1:0] merge_group;
  logic [MISS_ENTRIES-1:0] free_entries;
  logic [MISS_W-1:0] free_index;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_merge
    assign merge_hits[i] = entry_valid[i] && entry_leader[i] && !entry_marked[i]
                        && entry_request[i].vpn == miss_request.vpn
                        && entry_request[i].asid == miss_request.asid
                        && entry_request[i].eid == miss_request.eid;
  end

  assign merge = |merge_hits;
  assign free_entries = ~entry_valid;

  always_comb begin
    merge_group = '0;
    free_index = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (merge_hits[i]) begin
        merge_group = MISS_W'(i);
      end
      if (free_entries[i]) begin
        free_index = MISS_W'(i);
      end
    end
  end

  // invalidation marks
  logic [MISS_ENTRIES-1:0] mark_hits;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_mark
    always_comb begin
      case (mark_op)
        MAINT_INV_PAGE: mark_hits[i] = entry_request[i].vpn[VPN_W-1:9] == mark_key.vpn[VPN_W-1:9];
        MAINT_INV_ASID: mark_hits[i] = entry_request[i].asid == mark_key.asid;
        MAINT_INV_EID: mark_hits[i] = entry_request[i].eid == mark_key.eid;
        MAINT_INV_ALL: mark_hits[i] = 1'b1;
        default: mark_hits[i] = 1'b0;
      endcase
    end
  end

  // answer selection: members other than the leader first
  logic answer_active;
  logic [MISS_W-1:0] answer_group;
  logic answer_retry_all;
  logic answer_fault_held;
  logic answer_large_held;
  logic answer_enclave_held;
  logic [PERM_W-1:0] answer_perm_held;
  logic [PPN_W-1:0] answer_ppn_held;
  logic [MISS_ENTRIES-1:0] members;
  logic [MISS_ENTRIES-1:0] others;
  logic location_hit;
  logic [MISS_W-1:0] pick;
  logic staging_free;
  logic answer_load;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_member
    assign members[i] = entry_valid[i] && entry_group[i] == answer_group;
  end

  assign others = members & ~(MISS_ENTRIES'(1) << answer_group);

  always_comb begin
    pick = answer_group;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (others[i]) begin
        pick = MISS_W'(i);
      end
    end
  end

  assign staging_free = !answer_valid || answer_taken;
  assign answer_load = answer_active && staging_free && (|members);

  // response for the picked entry
  logic [2:0] pick_access;
  logic pick_user;
  logic [EID_W-1:0] pick_eid;
  logic [ID_W-1:0] pick_id;
  logic [8:0] pick_offset;
  logic pick_retry;
  logic pick_denied;
  logic [1:0] pick_status;
  logic pick_hit;
  logic [PPN_W-1:0] pick_ppn;

  assign pick_access = entry_request[pick].access;
  assign pick_user = entry_request[pick].user;
  assign pick_eid = entry_request[pick].eid;
  assign pick_id = entry_request[pick].id;
  assign pick_offset = entry_request[pick].vpn[8:0];
  assign pick_retry = answer_retry_all || entry_marked[pick] || entry_marked[answer_group]
                   || (mark_valid && (mark_hits[pick] || location_hit));
  assign pick_denied = ((pick_access & ~answer_perm_held[2:0]) != 3'b000)
                    || (pick_user && !answer_perm_held[PERM_USER])
                    || (answer_enclave_held && pick_eid == '0);

  always_comb begin
    if (pick_retry) begin
      pick_status = STATUS_RETRY;
    end else if (answer_fault_held || pick_denied) begin
      pick_status = STATUS_FAULT;
    end else begin
      pick_status = STATUS_HIT;
    end
  end

  assign pick_hit = pick_status == STATUS_HIT;

  always_comb begin
    pick_ppn = '0;
    if (pick_hit) begin
      pick_ppn = answer_large_held ? {answer_ppn_held[PPN_W-1:9], pick_offset} : answer_ppn_held;
    end
  end

  // answer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_active <= 1'b0;
    end else if (answer_start) begin
      answer_active <= 1'b1;
    end else if (answer_active && (!(|members) || (answer_load && !(|others)))) begin
      answer_active <= 1'b0;
    end
  end

  // a block of the page that the group is being answered with
  assign location_hit = mark_valid && mark_op == MAINT_INV_LOCATION && !answer_large_held
                     && answer_ppn_held == mark_payload[PPN_W-1:0];

  always_ff @(posedge clk) begin
    if (answer_start) begin
      answer_group <= read_entry;
      answer_retry_all <= answer_retry;
      answer_fault_held <= answer_fault;
      answer_large_held <= answer_large;
      answer_enclave_held <= answer_enclave;
      answer_perm_held <= answer_perm;
      answer_ppn_held <= answer_ppn;
    end else if (location_hit) begin
      answer_retry_all <= 1'b1;
    end
  end

  // Staged answer, without the bank and corrected fields, which are constant.
  // An invalidation that matches it turns it into a retry, because its fill may
  // carry a translation that the invalidation has just removed.
  logic [VPN_W-10:0] staged_page;
  logic [ASID_W-1:0] staged_asid;
  logic [EID_W-1:0] staged_eid;
  logic staged_mark_hit;
  logic [CORE_W-1:0] staged_core;
  logic [1:0] staged_status;
  logic staged_large;
  logic [PERM_W-1:0] staged_perm;
  logic [PPN_W-1:0] staged_ppn;
  logic [ID_W-1:0] staged_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (answer_taken) begin
      answer_valid <= 1'b0;
    end
  end

  always_comb begin
    case (mark_op)
      MAINT_INV_PAGE: staged_mark_hit = staged_page == mark_key.vpn[VPN_W-1:9];
      MAINT_INV_ASID: staged_mark_hit = staged_asid == mark_key.asid;
      MAINT_INV_EID: staged_mark_hit = staged_eid == mark_key.eid;
      MAINT_INV_ALL: staged_mark_hit = 1'b1;
      MAINT_INV_LOCATION: staged_mark_hit = staged_status == STATUS_HIT && !staged_large
                                         && staged_ppn == mark_payload[PPN_W-1:0];
      default: staged_mark_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      staged_page <= entry_request[pick].vpn[VPN_W-1:9];
      staged_asid <= entry_request[pick].asid;
      staged_eid <= entry_request[pick].eid;
      staged_core <= entry_core[pick];
      staged_status <= pick_status;
      staged_large <= answer_large_held && !pick_retry;
      staged_perm <= pick_hit ? answer_perm_held : '0;
      staged_ppn <= pick_ppn;
      staged_id <= pick_id;
    end else if (mark_valid && staged_mark_hit && answer_valid && !answer_taken) begin
      staged_status <= STATUS_RETRY;
      staged_large <= 1'b0;
      staged_perm <= '0;
      staged_ppn <= '0;
    end
  end

  assign answer_data = {staged_core, staged_status, staged_large, staged_perm, staged_ppn, staged_id};

  assign answer_busy = answer_active;
  assign answer_pending = answer_active || answer_valid;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_leader <= '0;
      entry_marked <= '0;
    end else begin
      if (mark_valid) begin
        entry_marked <= entry_marked | (mark_hits & entry_valid);
      end
      if (answer_start) begin
        entry_leader[read_entry] <= 1'b0;
      end
      if (answer_load) begin
        entry_valid[pick] <= 1'b0;
      end
      if (miss_valid) begin
        entry_valid[free_index] <= 1'b1;
        entry_leader[free_index] <= !merge;
        entry_marked[free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      entry_group[free_index] <= merge ? merge_group : free_index;
      entry_request[free_index] <= miss_request;
      entry_core[free_index] <= miss_lookup[LOOKUP_W-1 -: CORE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (MISS_W + 1)'(MISS_ENTRIES);
    end else begin
      free_count <= free_count - (MISS_W + 1)'(miss_valid) + (MISS_W + 1)'(answer_load);
    end
  end

  // walk order
  logic [MISS_W-1:0] walk_fifo [MISS_ENTRIES];
  logic [MISS_W-1:0] walk_head;
  logic [MISS_W-1:0] walk_tail;
  logic [MISS_W:0] walk_count;
  logic walk_push;
  logic [MISS_W-1:0] walk_new_entry;
  logic [MISS_W:0] walk_count_next;

  assign walk_count_next = walk_count + (MISS_W + 1)'(walk_push) - (MISS_W + 1)'(walk_taken);

  // a new leader joins the walk order a cycle after it is allocated, to keep the
  // merge compare off the walk counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_push <= 1'b0;
    end else begin
      walk_push <= miss_valid && !merge;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      walk_new_entry <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_head <= '0;
      walk_tail <= '0;
      walk_count <= '0;
      walk_valid <= 1'b0;
    end else begin
      if (walk_push) begin
        walk_tail <= walk_tail + 1'b1;
      end
      if (walk_taken) begin
        walk_head <= walk_head + 1'b1;
      end
      walk_count <= walk_count_next;
      walk_valid <= walk_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      walk_fifo[walk_tail] <= walk_new_entry;
    end
  end

  assign walk_entry = walk_fifo[walk_head];
  assign walk_key = {entry_request[walk_entry].eid, entry_request[walk_entry].asid, entry_request[walk_entry].vpn};

  // fill read port
  assign read_valid = entry_valid[read_entry];
  assign read_marked = entry_marked[read_entry];
  assign read_request = entry_request[read_entry];

  // the sub-bank keeps room for every lookup in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(miss_valid && entry_valid == '1));
    end
  end

endmodule
