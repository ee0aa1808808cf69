// Slice maintenance: runs the sequencer's fill and invalidation commands in order,
// sends the reports, and merges the sub-banks' walk requests. A command that
// touches a sub-bank set reserves a lookup slot two cycles ahead, sends a probe
// through the sub-bank pipeline, and takes the probe result in the compare stage,
// when the sub-bank also writes the set. Sweeps repeat this for every set, and a
// location invalidation writes its way directly in its first cycle.
module stlb_slice_maintenance
  import stlb_pkg::*;
#(
  parameter int SUB_BANKS = 2,
  localparam int WALK_KEY_W = EID_W + ASID_W + VPN_W,
  localparam int LARGE_KEY_W = VPN_W - 9 + ASID_W + EID_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  // commands and reports
  input  logic maint_valid,
  input  logic [MAINT_W-1:0] maint_data,
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,
  input  logic [TAG_WORD_W-1:0] inject_mask,

  // walk requests
  output logic walk_valid,
  input  logic walk_ready,
  output logic [SLICE_WALK_W-1:0] walk_data,

  // sub-bank probes
  output logic [SUB_BANKS-1:0] reserve,
  output logic [SUB_BANKS-1:0] clear_valid,
  output logic [SET_W-1:0] clear_set,
  output logic [WAY_W-1:0] clear_way,
  output logic [SUB_BANKS-1:0] probe_valid,
  output logic [3:0] probe_op,
  output logic [REQ_W-1:0] probe_request,
  output logic [TAG_WORD_W-1:0] fill_tag_word,
  output logic [DATA_WORD_W-1:0] fill_data_word,
  input  logic [SUB_BANKS-1:0] probe_done,
  input  logic [SUB_BANKS*WAYS-1:0] probe_removed,
  input  logic [SUB_BANKS*WAYS*PPN_W-1:0] probe_ppn,
  input  logic [SUB_BANKS*3-1:0] probe_count,
  input  logic [SUB_BANKS-1:0] probe_filled,
  input  logic [SUB_BANKS*WAY_W-1:0] probe_fill_way,

  // miss queues
  output logic [MISS_W-1:0] read_entry,
  input  logic [SUB_BANKS-1:0] read_valid,
  input  logic [SUB_BANKS-1:0] read_marked,
  input  logic [SUB_BANKS*REQ_W-1:0] read_request,
  output logic [SUB_BANKS-1:0] answer_start,
  output logic answer_retry,
  output logic answer_fault,
  output logic answer_large,
  output logic answer_enclave,
  output logic [PERM_W-1:0] answer_perm,
  output logic [PPN_W-1:0] answer_ppn,
  input  logic [SUB_BANKS-1:0] answer_busy,
  output logic mark_valid,
  output logic [3:0] mark_op,
  output logic [MAINT_W-5:0] mark_payload,
  input  logic [SUB_BANKS-1:0] queue_walk_valid,
  input  logic [SUB_BANKS*MISS_W-1:0] queue_walk_entry,
  input  logic [SUB_BANKS*WALK_KEY_W-1:0] queue_walk_key,
  output logic [SUB_BANKS-1:0] queue_walk_taken,

  // large-page array
  output logic [LARGE_KEY_W-1:0] large_key,
  input  logic large_check_duplicate,
  input  logic [LARGE_W-1:0] large_check_victim,
  output logic large_write_valid,
  output logic [LARGE_W-1:0] large_write_index,
  output logic [LARGE_KEY_W-1:0] large_write_key,
  output logic large_write_global,
  output logic [PERM_W-1:0] large_write_perm,
  output logic [PPN_W-10:0] large_write_ppn,
  output logic large_clear_valid,
  output logic [3:0] large_clear_op,
  input  logic [LARGE_W:0] large_clear_count
);

  localparam int PAYLOAD_W = MAINT_W - 4;

  typedef enum logic [3:0] {
    IDLE,
    START,
    WAIT,
    RESULT,
    DRAIN,
    SWEEP_RESERVE,
    SWEEP_PROBE,
    LARGE_CHECK,
    LARGE_WRITE
  } state_t;

  // sub-bank that holds a 4 KB page, from bit 2 of the slice hash
  function automatic logic hash_subbank(input logic [VPN_W-1:0] vpn);
    logic h;
    h = 1'b0;
    for (int group = 0; group < VPN_W / 3; group++) begin
      h = h ^ vpn[3 * group + 2];
    end
    return (SUB_BANKS > 1) ? h : 1'b0;
  endfunction

  function automatic logic bank_of(input logic subbank);
    return (SUB_BANKS > 1) ? subbank : 1'b0;
  endfunction

  function automatic logic [3:0] saturate(input logic [6:0] sum);
    return (sum > 7'd15) ? 4'd15 : sum[3:0];
  endfunction

  // command FIFO, bypassed when the engine is idle
  logic [MAINT_W-1:0] fifo [MAINT_DEPTH];
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_count;
  logic [MAINT_W-1:0] next_command;
  logic next_valid;
  logic [3:0] next_op;
  // only a few fields of the next command decide its start slot
  /* verilator lint_off UNUSEDSIGNAL */
  maint_fill_t next_fill;
  maint_invalidate_t next_invalidate;
  maint_location_t next_location;
  /* verilator lint_on UNUSEDSIGNAL */
  logic next_fill_bank;
  logic start;
  logic fifo_push;
  logic fifo_pop;
  state_t state;
  logic [1:0] wait_count;

  assign next_command = (fifo_count != 3'd0) ? fifo[fifo_head] : maint_data;
  assign next_valid = (fifo_count != 3'd0) || maint_valid;
  assign next_op = next_command[MAINT_W-1 -: 4];
  assign next_fill = maint_fill_t'(next_command[$bits(maint_fill_t)-1:0]);
  assign next_invalidate = maint_invalidate_t'(next_command[$bits(maint_invalidate_t)-1:0]);
  assign next_location = maint_location_t'(next_command[$bits(maint_location_t)-1:0]);
  assign next_fill_bank = bank_of(next_fill.subbank);

  // a fill waits until its miss queue has answered the previous group
  assign start = state == IDLE && init_done && next_valid
              && !(next_op == MAINT_FILL && answer_busy[next_fill_bank]);
  assign fifo_pop = start && fifo_count != 3'd0;
  assign fifo_push = maint_valid && !(start && fifo_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_tail] <= maint_data;
    end
  end

  // slot for the first probe, or for the large-page macro write in sub-bank 0
  logic next_cacheable;
  logic [SUB_BANKS-1:0] start_slot;
  logic [SUB_BANKS-1:0] sweep_slot;
  logic sweep_subbank;

  assign next_cacheable = next_fill.cache && !next_fill.fault && !(next_fill.large_page && next_fill.enclave);

  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_slot
    always_comb begin
      case (next_op)
        MAINT_FILL: start_slot[b] = next_cacheable && (next_fill.large_page ? b == 0 : next_fill_bank == 1'(b));
        MAINT_INV_PAGE: start_slot[b] = hash_subbank(next_invalidate.vpn) == 1'(b);
        MAINT_INV_LOCATION: start_slot[b] = bank_of(next_location.subbank) == 1'(b);
        default: start_slot[b] = 1'b0;
      endcase
    end
    assign sweep_slot[b] = state == SWEEP_RESERVE && sweep_subbank == 1'(b);
  end

  // A command that arrives at an idle engine reserves a slot in every sub-bank,
  // which keeps the decode of maint_data off the lookup_ready path.
  logic arrival_slot;

  assign arrival_slot = state == IDLE && init_done && fifo_count == 3'd0 && maint_valid;
  assign reserve = (start && fifo_count != 3'd0 ? start_slot : '0) | {SUB_BANKS{arrival_slot}} | sweep_slot;

  // command in progress
  logic [MAINT_W-1:0] command;
  logic [3:0] op;
  maint_fill_t fill;
  maint_invalidate_t invalidate;
  logic location_subbank;
  logic fill_bank;
  logic sweep;

  assign op = command[MAINT_W-1 -: 4];
  assign fill = maint_fill_t'(command[$bits(maint_fill_t)-1:0]);
  assign invalidate = maint_invalidate_t'(command[$bits(maint_invalidate_t)-1:0]);
  assign {location_subbank, clear_set, clear_way} = command[$bits(maint_location_t)-1:PPN_W];
  assign fill_bank = bank_of(fill.subbank);
  assign sweep = op == MAINT_INV_ASID || op == MAINT_INV_EID || op == MAINT_INV_ALL;

  always_ff @(posedge clk) begin
    if (start) begin
      command <= next_command;
    end
  end

  // fill key from the leader of the named miss-queue group
  request_t fill_key_next;
  logic fill_entry_valid;
  logic fill_entry_marked;
  logic fill_cacheable;
  tag_entry_t fill_entry;
  logic [TAG_WORD_W-1:0] fill_code;
  data_entry_t fill_data;
  logic [TAG_W-1:0] fill_tag;
  logic [ASID_W-1:0] fill_asid;
  logic [EID_W-1:0] fill_eid;
  logic [LARGE_KEY_W-1:0] fill_large_key;

  assign read_entry = fill.entry;
  assign fill_key_next = request_t'(read_request[fill_bank*REQ_W +: REQ_W]);
  assign fill_entry_valid = read_valid[fill_bank];
  assign fill_entry_marked = read_marked[fill_bank];
  assign fill_cacheable = fill.cache && !fill.fault && !(fill.large_page && fill.enclave)
                       && fill_entry_valid && !fill_entry_marked;

  always_comb begin
    fill_entry.reserved = 2'b00;
    fill_entry.valid = 1'b1;
    fill_entry.tag = fill_tag;
    fill_entry.asid = fill_asid;
    fill_entry.eid = fill_eid;
    fill_entry.global_page = fill.global_page;
    fill_entry.enclave = fill.enclave;
    fill_data.parity = ^{fill.perm, fill.ppn};
    fill_data.perm = fill.perm;
    fill_data.ppn = fill.ppn;
  end

  stlb_secded_encode u_encode (
    .data(fill_entry),
    .word(fill_code)
  );

  // the key is held first and encoded in the next cycle, well before the probe writes
  always_ff @(posedge clk) begin
    if (state == START && op == MAINT_FILL) begin
      fill_tag <= fill_key_next.vpn[VPN_W-1:SET_W];
      fill_asid <= fill_key_next.asid;
      fill_eid <= fill_key_next.eid;
    end
  end

  assign fill_large_key = {fill_tag[TAG_W-1:1], fill_asid, fill_eid};

  always_ff @(posedge clk) begin
    if (state == WAIT && wait_count == 2'd2 && op == MAINT_FILL) begin
      fill_tag_word <= fill_code ^ (fill.inject_tag ? inject_mask : '0);
      fill_data_word <= fill_data ^ (fill.inject_data ? inject_mask[DATA_WORD_W-1:0] : '0);
    end
  end

  // answers of the fill group
  assign answer_retry = !fill.cache;
  assign answer_fault = fill.fault || (fill.large_page && fill.enclave);
  assign answer_large = fill.large_page;
  assign answer_enclave = fill.enclave;
  assign answer_perm = fill.perm;
  assign answer_ppn = fill.ppn;

  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_answer
    assign answer_start[b] = state == START && op == MAINT_FILL && fill_bank == 1'(b);
  end

  // A location invalidation writes its way in the first cycle, unread, so that
  // a block is acknowledged within its bound.
  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_clear
    assign clear_valid[b] = state == START && op == MAINT_INV_LOCATION && bank_of(location_subbank) == 1'(b);
  end

  // marks and large-page clears at the start of an invalidation
  assign mark_valid = state == START && (op == MAINT_INV_PAGE || op == MAINT_INV_LOCATION || sweep);
  assign mark_op = op;
  assign mark_payload = command[PAYLOAD_W-1:0];
  assign large_clear_valid = state == START && (op == MAINT_INV_PAGE || sweep);
  assign large_clear_op = op;

  // probes
  logic [7:0] sweep_set;
  logic probe_bank;
  logic [SET_W-1:0] probe_set;
  logic sweep_last;
  request_t probe_key;

  assign sweep_last = sweep_set == 8'(SETS - 1) && sweep_subbank == 1'(SUB_BANKS - 1);

  always_comb begin
    probe_valid = '0;
    probe_op = op;
    probe_key = '0;
    probe_key.asid = invalidate.asid;
    probe_key.eid = invalidate.eid;
    probe_key.vpn = invalidate.vpn;
    if (state == START) begin
      case (op)
        MAINT_FILL: begin
          probe_key = fill_key_next;
          probe_valid[fill_bank] = fill_cacheable && !fill.large_page;
        end
        MAINT_INV_PAGE: begin
          probe_valid[hash_subbank(invalidate.vpn)] = 1'b1;
        end
        default: begin
          probe_valid = '0;
        end
      endcase
    end else if (state == SWEEP_PROBE) begin
      probe_key.vpn = {{(VPN_W - SET_W){1'b0}}, sweep_set};
      probe_valid[sweep_subbank] = 1'b1;
    end
  end

  assign probe_request = probe_key;

  always_ff @(posedge clk) begin
    if (|probe_valid) begin
      probe_bank <= (SUB_BANKS > 1) && probe_valid[SUB_BANKS-1];
      probe_set <= probe_key.vpn[SET_W-1:0];
    end
  end

  // report list of the current probe or command
  logic [WAYS-1:0] list_removed;
  logic [PPN_W-1:0] list_ppn [WAYS];
  logic list_filled;
  logic list_ack;
  logic list_large;
  logic [SET_W-1:0] list_set;
  logic [WAY_W-1:0] list_way;
  logic [3:0] removed_count;

  // source of the next report: the probe result in RESULT, else the list
  logic [WAYS-1:0] source_removed;
  logic [PPN_W-1:0] source_ppn [WAYS];
  logic source_filled;
  logic source_ack;
  logic [WAY_W-1:0] source_way;
  logic [3:0] source_count;
  logic result;

  // RESULT selects some 150 source bits, so it gets a flop of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= 1'b0;
    end else begin
      result <= state == WAIT && wait_count == 2'd0;
    end
  end

  always_comb begin
    source_removed = list_removed;
    source_ppn = list_ppn;
    source_filled = list_filled;
    source_ack = list_ack;
    source_way = list_way;
    source_count = removed_count;
    if (result) begin
      source_removed = probe_removed[probe_bank*WAYS +: WAYS];
      for (int w = 0; w < WAYS; w++) begin
        source_ppn[w] = probe_ppn[(probe_bank*WAYS + w)*PPN_W +: PPN_W];
      end
      source_filled = probe_filled[probe_bank];
      source_ack = !sweep || sweep_last;
      source_way = probe_fill_way[probe_bank*WAY_W +: WAY_W];
      source_count = saturate(7'(removed_count) + 7'(probe_count[probe_bank*3 +: 3]));
    end
  end

  logic [WAYS-1:0] first_removed;
  logic [WAY_W-1:0] first_way;
  logic has_report;
  logic report_free;
  logic report_spare_valid;
  report_t report_spare;
  logic report_move;
  logic emit;
  report_t next_report;
  logic [WAYS-1:0] left_removed;
  logic left_filled;
  logic left_ack;
  logic done;

  assign first_removed = source_removed & ~(source_removed - 1'b1);

  always_comb begin
    first_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (first_removed[w]) begin
        first_way = WAY_W'(w);
      end
    end
  end

  assign has_report = (|source_removed) || source_filled || source_ack;

  // Two report registers: the engine only looks at the spare one, so report_ready
  // selects the load of the output register and goes no deeper.
  assign report_free = !report_spare_valid;
  assign emit = (result || state == DRAIN) && report_free && has_report;

  always_comb begin
    next_report = '0;
    next_report.subbank = probe_bank;
    next_report.set = result ? probe_set : list_set;
    if (|source_removed) begin
      next_report.kind = REPORT_REMOVED;
      next_report.enclave = 1'b1;
      next_report.way = first_way;
      next_report.ppn = source_ppn[first_way];
    end else if (source_filled) begin
      next_report.kind = REPORT_FILLED;
      next_report.enclave = fill.enclave;
      next_report.large_page = list_large && !result;
      next_report.way = source_way;
      next_report.ppn = fill.ppn;
      if (list_large && !result) begin
        next_report.subbank = 1'b0;
      end
    end else begin
      next_report.kind = REPORT_ACK;
      next_report.removed = source_count;
      next_report.subbank = 1'b0;
      next_report.set = '0;
    end
  end

  assign left_removed = source_removed & ~(emit ? first_removed : '0);
  assign left_filled = source_filled && !(emit && !(|source_removed));
  assign left_ack = source_ack && !(emit && !(|source_removed) && !source_filled);
  assign done = !(|left_removed) && !left_filled && !left_ack;

  assign report_move = !report_valid || report_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_spare_valid <= 1'b0;
    end else if (report_move) begin
      report_valid <= report_spare_valid || emit;
      report_spare_valid <= 1'b0;
    end else begin
      report_spare_valid <= report_spare_valid || emit;
    end
  end

  always_ff @(posedge clk) begin
    if (report_move && (report_spare_valid || emit)) begin
      report_data <= report_spare_valid ? report_spare : next_report;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !report_move) begin
      report_spare <= next_report;
    end
  end

  // large-page fill
  logic large_duplicate;
  logic [LARGE_W-1:0] large_victim;

  assign large_key = (op == MAINT_FILL) ? fill_large_key
                   : {invalidate.vpn[VPN_W-1:9], invalidate.asid, invalidate.eid};
  assign large_write_valid = state == LARGE_WRITE && !large_duplicate;
  assign large_write_index = large_victim;
  assign large_write_key = fill_large_key;
  assign large_write_global = fill.global_page;
  assign large_write_perm = fill.perm;
  assign large_write_ppn = fill.ppn[PPN_W-1:9];

  always_ff @(posedge clk) begin
    if (state == LARGE_CHECK) begin
      large_duplicate <= large_check_duplicate;
      large_victim <= large_check_victim;
    end
  end

  // engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= START;
          end
        end
        START: begin
          case (op)
            MAINT_FILL: begin
              if (!fill_cacheable) begin
                state <= DRAIN;
              end else if (fill.large_page) begin
                state <= LARGE_CHECK;
              end else begin
                state <= WAIT;
              end
            end
            MAINT_INV_PAGE: state <= WAIT;
            MAINT_INV_LOCATION: state <= DRAIN;
            MAINT_INV_ASID: state <= SWEEP_RESERVE;
            MAINT_INV_EID: state <= SWEEP_RESERVE;
            MAINT_INV_ALL: state <= SWEEP_RESERVE;
            default: state <= DRAIN;
          endcase
        end
        SWEEP_RESERVE: state <= SWEEP_PROBE;
        SWEEP_PROBE: state <= WAIT;
        WAIT: begin
          if (wait_count == 2'd0) begin
            state <= RESULT;
          end
        end
        RESULT, DRAIN: begin
          if (done) begin
            state <= (sweep && !sweep_last) ? SWEEP_RESERVE : IDLE;
          end else begin
            state <= DRAIN;
          end
        end
        LARGE_CHECK: state <= LARGE_WRITE;
        LARGE_WRITE: state <= DRAIN;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == START || state == SWEEP_PROBE) begin
      wait_count <= 2'd2;
    end else if (state == WAIT) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // sweep position
  always_ff @(posedge clk) begin
    if (state == START) begin
      sweep_set <= '0;
      sweep_subbank <= 1'b0;
    end else if ((state == RESULT || state == DRAIN) && done && sweep && !sweep_last) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'(SETS - 1)) begin
        sweep_subbank <= 1'b1;
      end
    end
  end

  // list and removed count
  always_ff @(posedge clk) begin
    if (state == START) begin
      list_removed <= '0;
      list_filled <= 1'b0;
      list_ack <= !(op == MAINT_FILL && fill_cacheable) && op != MAINT_INV_PAGE && !sweep;
      list_large <= 1'b0;
      removed_count <= '0;
    end else if (result || state == DRAIN) begin
      list_removed <= left_removed;
      list_filled <= left_filled;
      list_ack <= left_ack;
      if (result) begin
        list_ppn <= source_ppn;
        list_set <= probe_set;
        list_way <= source_way;
        removed_count <= source_count;
      end
    end else if (state == WAIT || state == SWEEP_RESERVE) begin
      // large-page entries cleared at the start of the command, counted a cycle later
      removed_count <= saturate(7'(removed_count) + 7'(large_clear_count));
    end else if (state == LARGE_WRITE) begin
      list_filled <= !large_duplicate;
      list_ack <= 1'b1;
      list_large <= 1'b1;
      list_set <= SET_W'(large_victim);
      list_way <= '0;
    end
  end

  // Walk requests, round-robin between the sub-banks. A request is loaded only
  // into an empty register, which keeps walk_ready off the miss queues.
  logic walk_load;
  logic walk_pick;

  assign walk_load = !walk_valid && (|queue_walk_valid);

  if (SUB_BANKS > 1) begin : g_walk_two
    logic walk_last;

    assign walk_pick = queue_walk_valid[1] && (!queue_walk_valid[0] || !walk_last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_last <= 1'b0;
      end else if (walk_load) begin
        walk_last <= walk_pick;
      end
    end
  end else begin : g_walk_one
    assign walk_pick = 1'b0;
  end

  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_walk_taken
    assign queue_walk_taken[b] = walk_load && walk_pick == 1'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_data <= {walk_pick, queue_walk_entry[walk_pick*MISS_W +: MISS_W], queue_walk_key[walk_pick*WALK_KEY_W +: WALK_KEY_W]};
    end
  end

  // the sequencer keeps at most MAINT_DEPTH commands without their acknowledge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_push && !fifo_pop && fifo_count == 3'(MAINT_DEPTH)));
      assert (!result || probe_done[probe_bank]);
    end
  end

endmodule
