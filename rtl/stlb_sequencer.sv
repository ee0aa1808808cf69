// Fill and invalidation sequencer: walker misses out, fills in, one shootdown
// at a time, and the only master of the slices' maintenance channels, where
// each slice has four credits that its acknowledge reports return. A block reads
// the reverse index once no fill or victim of its page is in flight,
// invalidates every location found, and stays remembered until the walks
// outstanding at that time have been sent their fills, which then go uncached.
// Every acknowledge waits until no response that left a slice before the last
// slice report is still in the top. The flags that say so come from across the
// band and are registered here first.
module stlb_sequencer
  import stlb_pkg::*;
#(
  parameter int WAY_GROUPS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // walker
  output logic walk_req_valid,
  input  logic walk_req_ready,
  output logic [WALK_REQ_W-1:0] walk_req_data,
  input  logic walk_fill_valid,
  output logic walk_fill_ready,
  input  logic [WALK_FILL_W-1:0] walk_fill_data,

  // shootdown
  input  logic sd_req_valid,
  output logic sd_req_ready,
  input  logic [SD_REQ_W-1:0] sd_req_data,
  output logic sd_ack_valid,
  input  logic sd_ack_ready,
  output logic [SD_ACK_W-1:0] sd_ack_data,

  // slices
  input  logic [SLICES-1:0] slice_walk_valid,
  output logic [SLICES-1:0] slice_walk_ready,
  input  logic [SLICES-1:0][SLICE_WALK_W-1:0] slice_walk_data,
  output logic [SLICES-1:0] maint_valid,
  output logic [SLICES-1:0][MAINT_W-1:0] maint_data,
  input  logic [SLICES-1:0] report_valid,
  output logic [SLICES-1:0] report_ready,
  input  logic [SLICES-1:0][REPORT_W-1:0] report_data,
  input  logic [SLICES-1:0] slice_init_done,
  output logic ports_open,

  // reverse index
  input  logic reverse_sweep_done,
  output logic job_push,
  output logic job_insert,
  output logic [2:0] job_index,
  output logic [PPN_W-1:0] job_ppn,
  output logic [LOCATION_W-1:0] job_location,
  input  logic job_space,
  output logic lookup_start,
  output logic [WAY_GROUPS-1:0] block_ready,
  output logic [PPN_W-1:0] lookup_ppn,
  output logic lookup_abort,
  input  logic reverse_idle,
  input  logic lookup_done,
  input  logic [REVERSE_WAYS-1:0] lookup_hits,
  input  logic [REVERSE_WAYS-1:0][LOCATION_W-1:0] lookup_locations,
  input  logic insert_done,
  input  logic [2:0] insert_index,
  input  logic victim_valid,
  input  logic [2:0] victim_index,
  input  logic [PPN_W-1:0] victim_ppn,
  input  logic [LOCATION_W-1:0] victim_location,

  // responses still in the top
  input  logic responses_held,
  input  logic responses_marked,
  output logic mark_responses,

  // registers
  input  logic inject_ready,
  input  logic [1:0] inject_target,
  output logic inject_used,
  output logic inject_busy,
  output logic walk_event,
  output logic shootdown_event
);

  localparam int REMEMBERED = 4;
  localparam int WALKS = 2**WALK_ID_W;

  // command tags, one queue per slice in command order
  localparam logic [1:0] TAG_FILL = 2'd0;
  localparam logic [1:0] TAG_TABLE = 2'd1;
  localparam logic [1:0] TAG_EVICT = 2'd2;
  localparam logic [1:0] TAG_SHOOTDOWN = 2'd3;

  typedef enum logic [2:0] {
    SD_IDLE,
    SD_DECODE,
    SD_LOOKUP,
    SD_ISSUE,
    SD_WAIT,
    SD_MARK,
    SD_DRAIN,
    SD_ACK
  } sd_state_t;

  // init
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= (slice_init_done == '1) && reverse_sweep_done;
    end
  end

  // walker requests
  logic [WALKS-1:0] outstanding;
  logic walk_clear;
  logic [WALK_ID_W-1:0] walk_clear_id;

  stlb_walk_arbiter u_walk_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .slice_walk_valid(slice_walk_valid),
    .slice_walk_ready(slice_walk_ready),
    .slice_walk_data(slice_walk_data),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_data(walk_req_data),
    .walk_clear(walk_clear),
    .walk_clear_id(walk_clear_id),
    .outstanding(outstanding),
    .walk_event(walk_event)
  );

  // fill queue
  logic fill_valid;
  walk_fill_t fill;
  logic [1:0] fill_occupancy_next;
  logic fill_go;

  stlb_fifo #(
    .WIDTH(WALK_FILL_W),
    .DEPTH(2)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(walk_fill_valid && walk_fill_ready),
    .push_data(walk_fill_data),
    .pop(fill_go),
    .head_valid(fill_valid),
    .head_data(fill),
    .occupancy_next(fill_occupancy_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fill_ready <= 1'b0;
    end else begin
      walk_fill_ready <= ports_open && fill_occupancy_next < 2'd2;
    end
  end

  // shootdown register
  sd_state_t sd_state;
  shootdown_t sd;
  logic sd_accept;
  shootdown_t sd_request;
  logic accept_block;
  logic sd_broadcast;
  logic sd_block;
  logic [PPN_W-1:0] block_ppn;
  logic block_active;

  assign sd_accept = sd_req_valid && sd_req_ready;
  assign sd_request = shootdown_t'(sd_req_data);
  assign accept_block = sd_request.op == SD_BLOCK || sd_request.op == SD_REMOVE;
  assign sd_broadcast = sd.op == SD_INV_PAGE || sd.op == SD_INV_ASID || sd.op == SD_INV_EID || sd.op == SD_INV_ALL;
  assign sd_block = sd.op == SD_BLOCK || sd.op == SD_REMOVE;
  assign block_ppn = sd.addr[PPN_W-1:0];
  assign block_active = sd_state != SD_IDLE && sd_block;

  always_ff @(posedge clk) begin
    if (sd_accept) begin
      sd <= shootdown_t'(sd_req_data);
    end
  end

  // remembered blocks
  logic [REMEMBERED-1:0] remembered_valid;
  logic [REMEMBERED-1:0][PPN_W-1:0] remembered_ppn;
  logic [WALKS-1:0] snapshot;
  logic remember;
  logic remembered_full;
  logic [WAY_GROUPS-1:0] remembered_full_group;
  logic [REMEMBERED-1:0] remembered_slot;
  logic fill_blocked;

  always_comb begin
    remembered_slot = '0;
    for (int slot = REMEMBERED - 1; slot >= 0; slot--) begin
      if (!remembered_valid[slot]) begin
        remembered_slot = '0;
        remembered_slot[slot] = 1'b1;
      end
    end
  end

  assign remembered_full = remembered_valid == '1;

  always_comb begin
    fill_blocked = block_active && block_ppn == fill.ppn;
    for (int slot = 0; slot < REMEMBERED; slot++) begin
      fill_blocked = fill_blocked || (remembered_valid[slot] && remembered_ppn[slot] == fill.ppn);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remembered_valid <= '0;
      remembered_full_group <= '0;
      snapshot <= '0;
    end else begin
      if (remember) begin
        remembered_valid <= remembered_valid | remembered_slot;
        remembered_full_group <= {WAY_GROUPS{(remembered_valid | remembered_slot) == '1}};
      end else if (snapshot == '0) begin
        remembered_valid <= '0;
        remembered_full_group <= '0;
      end
      snapshot <= (snapshot | (remember ? outstanding : '0)) & ~(WALKS'(walk_clear) << walk_clear_id);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < REMEMBERED; slot++) begin
      if (remember && remembered_slot[slot]) begin
        remembered_ppn[slot] <= block_ppn;
      end
    end
  end

  // report intake and command tags
  logic [SLICES-1:0] intake_valid;
  report_t [SLICES-1:0] intake_report;
  logic [SLICES-1:0] intake_pop;
  logic [SLICES-1:0][1:0] intake_occupancy_next;
  logic [SLICES-1:0] tag_valid;
  logic [SLICES-1:0][5:0] tag_head;
  logic [SLICES-1:0] tag_push;
  logic [5:0] tag_pushed;
  logic [SLICES-1:0][2:0] tag_occupancy_next;
  logic [SLICES-1:0] credit;
  logic [SLICES-1:0] is_ack;
  logic [SLICES-1:0] job_request;
  logic [SLICES-1:0] job_grant;
  logic [SLICES-1:0] sd_acked;
  logic [SLICES-1:0] sd_done;
  logic [SLICES-1:0][3:0] sd_removed;
  logic [7:0] table_acked;
  logic [7:0] victim_acked;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_intake
    logic [1:0] tag_kind;

    stlb_fifo #(
      .WIDTH(REPORT_W),
      .DEPTH(2)
    ) u_report_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(report_valid[slice] && report_ready[slice]),
      .push_data(report_data[slice]),
      .pop(intake_pop[slice]),
      .head_valid(intake_valid[slice]),
      .head_data(intake_report[slice]),
      .occupancy_next(intake_occupancy_next[slice])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        report_ready[slice] <= 1'b0;
      end else begin
        report_ready[slice] <= intake_occupancy_next[slice] < 2'd2;
      end
    end

    stlb_fifo #(
      .WIDTH(6),
      .DEPTH(MAINT_DEPTH)
    ) u_tag_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(tag_push[slice]),
      .push_data(tag_pushed),
      .pop(is_ack[slice]),
      .head_valid(tag_valid[slice]),
      .head_data(tag_head[slice]),
      .occupancy_next(tag_occupancy_next[slice])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= 1'b1;
      end else begin
        credit[slice] <= tag_occupancy_next[slice] != 3'(MAINT_DEPTH);
      end
    end
    assign tag_kind = tag_head[slice][4:3];

    // An acknowledge retires the oldest command. A fill report belongs to the
    // oldest command too, because a slice reports in command order.
    assign is_ack[slice] = intake_valid[slice] && intake_report[slice].kind == REPORT_ACK;
    assign job_request[slice] = intake_valid[slice] && intake_report[slice].enclave && !intake_report[slice].large_page && (
      (intake_report[slice].kind == REPORT_FILLED && tag_kind == TAG_TABLE) || intake_report[slice].kind == REPORT_REMOVED);
    assign intake_pop[slice] = intake_valid[slice] && (!job_request[slice] || job_grant[slice]);
    assign sd_acked[slice] = is_ack[slice] && tag_kind == TAG_SHOOTDOWN;
    assign sd_done[slice] = sd_acked[slice];

    // A location invalidation is not read in its slice and acknowledges with
    // removed 0, so each one that a block sent counts as one removal.
    logic location_command;

    assign location_command = tag_kind == TAG_SHOOTDOWN && tag_head[slice][0];
    assign sd_removed[slice] = !sd_done[slice] ? 4'd0 : location_command ? 4'd1 : intake_report[slice].removed;

    tag_present : assert property (@(posedge clk) disable iff (!rst_n) intake_valid[slice] |-> tag_valid[slice]);
  end

  always_comb begin
    table_acked = '0;
    victim_acked = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (is_ack[slice] && tag_head[slice][4:3] == TAG_TABLE) begin
        table_acked[tag_head[slice][2:0]] = 1'b1;
      end
      if (is_ack[slice] && tag_head[slice][4:3] == TAG_EVICT) begin
        victim_acked[tag_head[slice][2:0]] = 1'b1;
      end
    end
  end

  // reverse jobs, one a cycle
  stlb_round_robin #(
    .N(SLICES)
  ) u_job_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(job_request & {SLICES{job_space}}),
    .advance(1'b1),
    .grant(job_grant)
  );

  always_comb begin
    job_location = '0;
    job_index = '0;
    job_insert = 1'b0;
    job_ppn = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (job_grant[slice]) begin
        job_location = {2'(slice), intake_report[slice].subbank, intake_report[slice].set, intake_report[slice].way};
        job_index = tag_head[slice][2:0];
        job_insert = intake_report[slice].kind == REPORT_FILLED;
        job_ppn = intake_report[slice].ppn;
      end
    end
    job_push = job_grant != '0;
  end

  // fill table
  logic table_free;
  logic [2:0] table_index;
  logic evict_valid;
  logic [2:0] evict_index;
  logic [PPN_W-1:0] evict_ppn;
  logic [LOCATION_W-1:0] evict_location;
  logic evict_go;
  logic block_wait;
  logic fill_fault;
  logic fill_cache;
  logic fill_tracked;
  logic fill_inject;

  stlb_fill_table u_fill_table (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(fill_go && fill_tracked),
    .allocate_ppn(fill.ppn),
    .free_available(table_free),
    .free_index(table_index),
    .fill_acked(table_acked),
    .insert_queued(job_push && job_insert),
    .insert_queued_index(job_index),
    .insert_done(insert_done),
    .insert_index(insert_index),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .victim_ppn(victim_ppn),
    .victim_location(victim_location),
    .victim_acked(victim_acked),
    .evict_valid(evict_valid),
    .evict_index(evict_index),
    .evict_ppn(evict_ppn),
    .evict_location(evict_location),
    .evict_sent(evict_go),
    .block_ppn(block_ppn),
    .block_wait(block_wait)
  );

  // Every enclave fill takes a table entry, even one sent uncached or as a
  // fault, to keep the page compare off the send decision. A 2 MB enclave
  // fill is answered as a fault.
  assign fill_fault = fill.fault || (fill.large_page && fill.enclave);
  assign fill_cache = !fill_blocked;
  assign fill_tracked = fill.enclave;
  assign fill_inject = inject_ready && !inject_busy && fill_cache && !fill_fault && !fill.large_page
    && inject_target[1] == 1'b0;

  maint_fill_t fill_payload;

  always_comb begin
    fill_payload.cache = fill_cache;
    fill_payload.inject_tag = fill_inject && inject_target[0] == 1'b0;
    fill_payload.inject_data = fill_inject && inject_target[0] == 1'b1;
    fill_payload.subbank = fill.subbank;
    fill_payload.entry = fill.entry;
    fill_payload.fault = fill_fault;
    fill_payload.large_page = fill.large_page;
    fill_payload.global_page = fill.global_page;
    fill_payload.enclave = fill.enclave;
    fill_payload.perm = fill.perm;
    fill_payload.ppn = fill.ppn;
  end

  assign walk_clear = fill_go;
  assign walk_clear_id = {fill.slice, fill.subbank, fill.entry};

  // shootdown commands
  // A block sends its location invalidations to every slice that holds a copy
  // in one cycle, so that its acknowledge does not grow with the number of
  // slices. A second copy in one slice goes a cycle later.
  logic sd_command_valid;
  logic [SLICES-1:0] sd_command_slices;
  logic [SLICES-1:0][MAINT_W-1:0] sd_command;
  logic [2:0] sd_command_count;
  logic sd_go;
  logic [3:0] broadcast_op;
  logic [REVERSE_WAYS-1:0] issued;
  logic [REVERSE_WAYS-1:0] remaining;
  logic [REVERSE_WAYS-1:0] picks;
  logic [SLICES-1:0][REVERSE_WAYS-1:0] slice_remaining;
  logic [SLICES-1:0][REVERSE_WAYS-1:0] slice_pick;
  maint_invalidate_t invalidate_payload;
  maint_location_t [SLICES-1:0] location_payload;
  maint_location_t evict_payload;

  always_comb begin
    case (sd.op)
      SD_INV_ASID: broadcast_op = MAINT_INV_ASID;
      SD_INV_EID: broadcast_op = MAINT_INV_EID;
      SD_INV_ALL: broadcast_op = MAINT_INV_ALL;
      default: broadcast_op = MAINT_INV_PAGE;
    endcase
  end

  assign invalidate_payload.eid = sd.eid;
  assign invalidate_payload.asid = sd.asid;
  assign invalidate_payload.vpn = sd.addr;

  assign remaining = lookup_hits & ~issued;

  // lowest remaining copy of each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick
    logic [LOCATION_W-1:0] pick_location;

    for (genvar way = 0; way < REVERSE_WAYS; way++) begin : g_way
      assign slice_remaining[slice][way] = remaining[way] && lookup_locations[way][LOCATION_W-1 -: 2] == 2'(slice);
    end

    assign slice_pick[slice] = slice_remaining[slice] & (~slice_remaining[slice] + REVERSE_WAYS'(1));

    always_comb begin
      pick_location = '0;
      for (int way = 0; way < REVERSE_WAYS; way++) begin
        if (slice_pick[slice][way]) begin
          pick_location = lookup_locations[way];
        end
      end
    end

    assign {location_payload[slice].subbank, location_payload[slice].set, location_payload[slice].way}
      = pick_location[LOCATION_W-3:0];
    assign location_payload[slice].ppn = block_ppn;
  end

  always_comb begin
    picks = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      picks = picks | slice_pick[slice];
    end
  end

  always_comb begin
    sd_command_valid = 1'b0;
    sd_command_slices = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      sd_command[slice] = {broadcast_op, (MAINT_W-4)'(invalidate_payload)};
    end
    if (sd_state == SD_DECODE && sd_broadcast) begin
      sd_command_valid = 1'b1;
      sd_command_slices = '1;
    end else if (sd_state == SD_ISSUE && remaining != '0) begin
      sd_command_valid = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        sd_command_slices[slice] = slice_remaining[slice] != '0;
        sd_command[slice] = {MAINT_INV_LOCATION, (MAINT_W-4)'(location_payload[slice])};
      end
    end
  end

  always_comb begin
    sd_command_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      sd_command_count = sd_command_count + 3'(sd_command_slices[slice]);
    end
  end

  // maintenance bus, strict priority: shootdown, victim, fill
  assign {evict_payload.subbank, evict_payload.set, evict_payload.way} = evict_location[LOCATION_W-3:0];
  assign evict_payload.ppn = evict_ppn;

  assign sd_go = sd_command_valid && (sd_command_slices & ~credit) == '0;
  assign evict_go = !sd_command_valid && evict_valid && credit[evict_location[LOCATION_W-1 -: 2]];
  assign fill_go = !sd_command_valid && !evict_valid && fill_valid && credit[fill.slice] && (!fill_tracked || table_free);
  assign inject_used = fill_go && fill_inject;

  // The top bit of a command's tag says that the fill took the injection.
  always_comb begin
    tag_push = '0;
    tag_pushed = {1'b0, TAG_SHOOTDOWN, 2'd0, sd_state == SD_ISSUE};
    if (sd_go) begin
      tag_push = sd_command_slices;
    end else if (evict_go) begin
      tag_push[evict_location[LOCATION_W-1 -: 2]] = 1'b1;
      tag_pushed = {1'b0, TAG_EVICT, evict_index};
    end else if (fill_go) begin
      tag_push[fill.slice] = 1'b1;
      tag_pushed = {fill_inject, fill_tracked ? {TAG_TABLE, table_index} : {TAG_FILL, 3'd0}};
    end
  end

  // The injected word is written before its fill is acknowledged. Until then
  // the top holds the mask for the slices and gives no further injection.
  logic injected_acked;

  always_comb begin
    injected_acked = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      injected_acked = injected_acked || (is_ack[slice] && tag_head[slice][5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_busy <= 1'b0;
    end else begin
      inject_busy <= inject_used || (inject_busy && !injected_acked);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_valid <= '0;
    end else begin
      maint_valid <= tag_push;
    end
  end

  logic [MAINT_W-1:0] maint_next;

  // The word is chosen by the same priority as the go signals but from the
  // valid flags alone, which keeps the credit checks off the data path. It is
  // only loaded with a go, and then the two choices agree.
  always_comb begin
    if (evict_valid) begin
      maint_next = {MAINT_INV_LOCATION, (MAINT_W-4)'(evict_payload)};
    end else begin
      maint_next = {MAINT_FILL, (MAINT_W-4)'(fill_payload)};
    end
  end

  // Each slice has a command register of its own, which can stand beside its
  // pins (the east slices are mirrored, so theirs sit at the far east end of
  // the die), and a block can send each slice a different location.
  always_ff @(posedge clk) begin
    if (sd_go || evict_go || fill_go) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        maint_data[slice] <= sd_command_valid ? sd_command[slice] : maint_next;
      end
    end
  end

  // responses still in the top, as seen one cycle late
  // The final slice report reaches the sequencer at least one cycle after the
  // last response that read before the writes has entered the top, so the
  // held flag of the cycle before is enough to decide whether to mark. The
  // strobe reaches the queues two edges after that cycle, and they mark only
  // the words that have been in the top for three edges by then, which are the
  // ones that the held flag saw. The marked flag can only be trusted from the
  // second cycle after the strobe, and marks are only ever removed after that,
  // so a late flag only waits longer.
  logic held_seen;
  logic marked_seen;
  logic marks_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_seen <= 1'b0;
      marked_seen <= 1'b0;
    end else begin
      held_seen <= responses_held;
      marked_seen <= responses_marked;
    end
  end

  // shootdown engine
  logic [4:0] pending;
  logic [2:0] acks;
  logic [3:0] removed;
  logic [5:0] removed_step;
  logic [6:0] removed_sum;
  logic [3:0] removed_next;
  logic block_remembered;
  logic block_pending;
  logic block_retry;
  logic [WAY_GROUPS-1:0] block_decode_group;
  logic [WAY_GROUPS-1:0] block_pending_group;
  logic [WAY_GROUPS-1:0] block_remembered_group;
  logic all_acked;
  logic [4:0] sd_commands;
  logic [4:0] sd_commands_next;

  // acknowledges of this cycle
  always_comb begin
    acks = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      acks = acks + 3'(sd_done[slice]);
    end
  end

  // A shootdown is taken only when every command of the one before has been
  // acknowledged, so that any shootdown acknowledge belongs to the current one.
  always_comb begin
    sd_commands_next = sd_commands - 5'(acks);
    if (sd_go) begin
      sd_commands_next = sd_commands_next + 5'(sd_command_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_commands <= '0;
    end else begin
      sd_commands <= sd_commands_next;
    end
  end

  // Removals are summed in one step and limited once, which gives the same
  // count as limiting after each slice, because no term is negative.
  always_comb begin
    removed_step = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      removed_step = removed_step + 6'(sd_removed[slice]);
    end
  end

  assign removed_sum = 7'(removed) + 7'(removed_step);
  assign removed_next = (removed_sum > 7'd15) ? 4'd15 : removed_sum[3:0];

  // pending counts the shootdown's commands not yet acknowledged
  assign all_acked = pending == 5'(acks);

  // The lookup starts before the wait check of its own cycle is known, and is
  // dropped in its compare cycle when a fill or victim of the page was still
  // in flight. After a drop it starts again only once a cycle has seen no
  // wait, so the reverse inserts that it waits for can use the engine.
  assign lookup_start = sd_state == SD_DECODE && sd_block && reverse_idle && !block_pending
    && (block_remembered || !remembered_full);

  // The reverse index enables its memories from block_ready in the same
  // cycle, and one decision driven along the whole row missed setup at SS in
  // top_route_06. Each group of ways therefore gets its own copy of the
  // registers behind lookup_start, so that the copy can be placed beside it.
  // The reverse index adds its own idle term.
  assign block_ready = block_decode_group & ~block_pending_group & (block_remembered_group | ~remembered_full_group);
  assign remember = lookup_start && !block_remembered;
  assign lookup_ppn = block_ppn;
  assign lookup_abort = sd_state == SD_LOOKUP && block_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_state <= SD_IDLE;
      sd_req_ready <= 1'b0;
      sd_ack_valid <= 1'b0;
      pending <= '0;
      removed <= '0;
      issued <= '0;
      block_remembered <= 1'b0;
      block_pending <= 1'b0;
      block_retry <= 1'b0;
      block_decode_group <= '0;
      block_pending_group <= '0;
      block_remembered_group <= '0;
      mark_responses <= 1'b0;
      marks_settled <= 1'b0;
    end else begin
      pending <= pending - 5'(acks);
      removed <= removed_next;
      mark_responses <= 1'b0;
      sd_req_ready <= 1'b0;
      case (sd_state)
        SD_IDLE: begin
          sd_req_ready <= ports_open && !sd_accept && sd_commands_next == '0 && !remembered_full;
          if (sd_accept) begin
            sd_state <= SD_DECODE;
            pending <= '0;
            removed <= '0;
            issued <= '0;
            block_remembered <= 1'b0;
            block_pending <= 1'b0;
            block_retry <= 1'b0;
            block_decode_group <= {WAY_GROUPS{accept_block}};
            block_pending_group <= '0;
            block_remembered_group <= '0;
          end
        end
        SD_DECODE: begin
          if (sd_broadcast) begin
            if (sd_go) begin
              pending <= 5'(SLICES) - 5'(acks);
              sd_state <= SD_WAIT;
            end
          end else if (sd_block) begin
            block_pending <= block_wait;
            block_pending_group <= {WAY_GROUPS{block_wait}};
            if (lookup_start) begin
              block_remembered <= 1'b1;
              block_remembered_group <= '1;
              block_decode_group <= '0;
              block_retry <= block_wait;
              sd_state <= SD_LOOKUP;
            end
          end else begin
            sd_state <= SD_WAIT;
          end
        end
        SD_LOOKUP: begin
          block_pending <= block_retry;
          block_pending_group <= {WAY_GROUPS{block_retry}};
          block_decode_group <= {WAY_GROUPS{block_retry}};
          sd_state <= block_retry ? SD_DECODE : SD_ISSUE;
        end
        SD_ISSUE: begin
          if (sd_go) begin
            issued <= issued | picks;
            pending <= pending + 5'(sd_command_count) - 5'(acks);
          end
          if ((remaining & ~(sd_go ? picks : '0)) == '0) begin
            sd_state <= SD_WAIT;
          end
        end
        SD_WAIT: begin
          if (all_acked) begin
            if (held_seen) begin
              mark_responses <= 1'b1;
              sd_state <= SD_MARK;
            end else begin
              sd_ack_valid <= 1'b1;
              sd_state <= SD_ACK;
            end
          end
        end
        // the marks are set at the end of this cycle
        SD_MARK: begin
          marks_settled <= 1'b0;
          sd_state <= SD_DRAIN;
        end
        SD_DRAIN: begin
          marks_settled <= 1'b1;
          if (marks_settled && !marked_seen) begin
            sd_ack_valid <= 1'b1;
            sd_state <= SD_ACK;
          end
        end
        default: begin
          if (sd_ack_ready) begin
            sd_ack_valid <= 1'b0;
            sd_state <= SD_IDLE;
            sd_req_ready <= ports_open && sd_commands_next == '0 && !remembered_full;
          end
        end
      endcase
    end
  end

  // the sweeps report no count
  assign sd_ack_data = {(sd.op == SD_INV_PAGE || sd_block) ? removed : 4'd0, sd.op};
  assign shootdown_event = sd_ack_valid && sd_ack_ready;

  lookup_result : assert property (@(posedge clk) disable iff (!rst_n) sd_state == SD_LOOKUP && !block_retry |=> lookup_done);
  lookup_copies : assert property (@(posedge clk) disable iff (!rst_n) block_ready == {WAY_GROUPS{sd_state == SD_DECODE
    && sd_block && !block_pending && (block_remembered || !remembered_full)}});

endmodule
