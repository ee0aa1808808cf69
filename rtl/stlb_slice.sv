// Hardened slice: SUB_BANKS lookup sub-banks with their miss-merge queues,
// the shared large-page array and the maintenance port of the sequencer.
module stlb_slice
  import stlb_pkg::*;
#(
  parameter int SUB_BANKS = 2
) (
  input  logic clk,
  input  logic rst_n,

  // lookups from the request crossbar, one per sub-bank
  input  logic [SUB_BANKS-1:0] lookup_valid,
  output logic [SUB_BANKS-1:0] lookup_ready,
  input  logic [SUB_BANKS*LOOKUP_W-1:0] lookup_data,

  // responses to the response queues; the top always has room
  output logic [SUB_BANKS-1:0] response_valid,
  output logic [SUB_BANKS*RESPONSE_W-1:0] response_data,

  // merged walker misses
  output logic walk_valid,
  input  logic walk_ready,
  output logic [SLICE_WALK_W-1:0] walk_data,

  // ordered maintenance channel from the sequencer
  input  logic maint_valid,
  input  logic [MAINT_W-1:0] maint_data,

  // reports back to the sequencer, in command order
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,

  // error injection and events
  input  logic [TAG_WORD_W-1:0] inject_mask,
  output logic [SUB_BANKS-1:0] event_corrected,
  output logic [SUB_BANKS-1:0] event_uncorrectable,
  output logic init_done,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int LARGE_PPN_W = PPN_W - 9;
  localparam int LARGE_KEY_W = VPN_W - 9 + ASID_W + EID_W;
  localparam int WALK_KEY_W = EID_W + ASID_W + VPN_W;

  // sub-bank and miss-queue connections
  logic [SUB_BANKS-1:0] subbank_init_done;
  logic [SUB_BANKS-1:0] large_compare_valid;
  logic [SUB_BANKS*LARGE_KEY_W-1:0] large_compare_key;
  logic [SUB_BANKS-1:0] large_hit;
  logic [SUB_BANKS*LARGE_W-1:0] large_index;
  logic [SUB_BANKS-1:0] large_killed;
  logic [SUB_BANKS*PERM_W-1:0] large_perm;
  logic [SUB_BANKS*LARGE_PPN_W-1:0] large_ppn;
  logic [LARGE_ENTRIES-1:0] large_change;

  logic [SUB_BANKS-1:0] reserve;
  logic [SUB_BANKS-1:0] probe_valid;
  logic [3:0] probe_op;
  logic [REQ_W-1:0] probe_request;
  logic [SUB_BANKS-1:0] clear_valid;
  logic [SET_W-1:0] clear_set;
  logic [WAY_W-1:0] clear_way;
  logic [TAG_WORD_W-1:0] fill_tag_word;
  logic [DATA_WORD_W-1:0] fill_data_word;
  logic [SUB_BANKS*WAYS-1:0] probe_removed;
  logic [SUB_BANKS*WAYS*PPN_W-1:0] probe_ppn;
  logic [SUB_BANKS*3-1:0] probe_count;
  logic [SUB_BANKS-1:0] probe_filled;
  logic [SUB_BANKS*WAY_W-1:0] probe_fill_way;
  logic [SUB_BANKS-1:0] probe_done;

  logic [SUB_BANKS-1:0] miss_valid;
  logic [SUB_BANKS*LOOKUP_W-1:0] miss_lookup;
  logic [SUB_BANKS*(MISS_W+1)-1:0] miss_free;
  logic [SUB_BANKS-1:0] answer_pending;
  logic [SUB_BANKS-1:0] answer_valid;
  logic [SUB_BANKS*(RESPONSE_W-4)-1:0] answer_data;
  logic [SUB_BANKS-1:0] answer_taken;
  logic [SUB_BANKS-1:0] answer_busy;
  logic [SUB_BANKS-1:0] answer_start;
  logic answer_retry;
  logic answer_fault;
  logic answer_large;
  logic answer_enclave;
  logic [PERM_W-1:0] answer_perm;
  logic [PPN_W-1:0] answer_ppn;

  logic [MISS_W-1:0] read_entry;
  logic [SUB_BANKS-1:0] read_valid;
  logic [SUB_BANKS-1:0] read_marked;
  logic [SUB_BANKS*REQ_W-1:0] read_request;
  logic mark_valid;
  logic [3:0] mark_op;
  logic [MAINT_W-5:0] mark_payload;
  logic [SUB_BANKS-1:0] queue_walk_valid;
  logic [SUB_BANKS*MISS_W-1:0] queue_walk_entry;
  logic [SUB_BANKS*WALK_KEY_W-1:0] queue_walk_key;
  logic [SUB_BANKS-1:0] queue_walk_taken;

  // large-page array maintenance
  logic [LARGE_KEY_W-1:0] large_key;
  logic large_check_duplicate;
  logic [LARGE_W-1:0] large_check_victim;
  logic large_write_valid;
  logic [LARGE_W-1:0] large_write_index;
  logic [LARGE_KEY_W-1:0] large_write_key;
  logic large_write_global;
  logic [PERM_W-1:0] large_write_perm;
  logic [LARGE_PPN_W-1:0] large_write_ppn;
  logic large_clear_valid;
  logic [3:0] large_clear_op;
  logic [LARGE_W:0] large_clear_count;

  // sub-banks and their miss-merge queues
  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_subbank
    stlb_subbank #(
      .INDEX(b)
    ) u_subbank (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .lookup_valid(lookup_valid[b]),
      .lookup_ready(lookup_ready[b]),
      .lookup_data(lookup_data[b*LOOKUP_W +: LOOKUP_W]),
      .response_valid(response_valid[b]),
      .response_data(response_data[b*RESPONSE_W +: RESPONSE_W]),
      .event_corrected(event_corrected[b]),
      .event_uncorrectable(event_uncorrectable[b]),
      .init_done(subbank_init_done[b]),
      .large_compare_valid(large_compare_valid[b]),
      .large_compare_key(large_compare_key[b*LARGE_KEY_W +: LARGE_KEY_W]),
      .large_hit(large_hit[b]),
      .large_index(large_index[b*LARGE_W +: LARGE_W]),
      .large_killed(large_killed[b]),
      .large_perm(large_perm[b*PERM_W +: PERM_W]),
      .large_ppn(large_ppn[b*LARGE_PPN_W +: LARGE_PPN_W]),
      .large_change(large_change),
      .reserve(reserve[b]),
      .probe_valid(probe_valid[b]),
      .probe_op(probe_op),
      .probe_request(probe_request),
      .clear_valid(clear_valid[b]),
      .clear_set(clear_set),
      .clear_way(clear_way),
      .fill_tag_word(fill_tag_word),
      .fill_data_word(fill_data_word),
      .probe_done(probe_done[b]),
      .probe_removed(probe_removed[b*WAYS +: WAYS]),
      .probe_ppn(probe_ppn[b*WAYS*PPN_W +: WAYS*PPN_W]),
      .probe_count(probe_count[b*3 +: 3]),
      .probe_filled(probe_filled[b]),
      .probe_fill_way(probe_fill_way[b*WAY_W +: WAY_W]),
      .miss_valid(miss_valid[b]),
      .miss_lookup(miss_lookup[b*LOOKUP_W +: LOOKUP_W]),
      .miss_free(miss_free[b*(MISS_W+1) +: MISS_W+1]),
      .answer_pending(answer_pending[b]),
      .answer_valid(answer_valid[b]),
      .answer_data(answer_data[b*(RESPONSE_W-4) +: RESPONSE_W-4]),
      .answer_taken(answer_taken[b])
    );

    stlb_miss_queue #(
      .INDEX(b)
    ) u_miss_queue (
      .clk(clk),
      .rst_n(rst_n),
      .miss_valid(miss_valid[b]),
      .miss_lookup(miss_lookup[b*LOOKUP_W +: LOOKUP_W]),
      .free_count(miss_free[b*(MISS_W+1) +: MISS_W+1]),
      .walk_valid(queue_walk_valid[b]),
      .walk_entry(queue_walk_entry[b*MISS_W +: MISS_W]),
      .walk_key(queue_walk_key[b*WALK_KEY_W +: WALK_KEY_W]),
      .walk_taken(queue_walk_taken[b]),
      .read_entry(read_entry),
      .read_valid(read_valid[b]),
      .read_marked(read_marked[b]),
      .read_request(read_request[b*REQ_W +: REQ_W]),
      .answer_start(answer_start[b]),
      .answer_retry(answer_retry),
      .answer_fault(answer_fault),
      .answer_large(answer_large),
      .answer_enclave(answer_enclave),
      .answer_perm(answer_perm),
      .answer_ppn(answer_ppn),
      .answer_busy(answer_busy[b]),
      .answer_pending(answer_pending[b]),
      .answer_valid(answer_valid[b]),
      .answer_data(answer_data[b*(RESPONSE_W-4) +: RESPONSE_W-4]),
      .answer_taken(answer_taken[b]),
      .mark_valid(mark_valid),
      .mark_op(mark_op),
      .mark_payload(mark_payload)
    );
  end

  stlb_large_page_array #(
    .SUB_BANKS(SUB_BANKS)
  ) u_large_page_array (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .compare_valid(large_compare_valid),
    .compare_key(large_compare_key),
    .hit(large_hit),
    .index(large_index),
    .killed(large_killed),
    .read_perm(large_perm),
    .read_ppn(large_ppn),
    .change(large_change),
    .maintenance_key(large_key),
    .check_duplicate(large_check_duplicate),
    .check_victim(large_check_victim),
    .write_valid(large_write_valid),
    .write_index(large_write_index),
    .write_key(large_write_key),
    .write_global(large_write_global),
    .write_perm(large_write_perm),
    .write_ppn(large_write_ppn),
    .clear_valid(large_clear_valid),
    .clear_op(large_clear_op),
    .clear_count(large_clear_count)
  );

  // init done when every sub-bank has swept its sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &subbank_init_done;
    end
  end

  stlb_slice_maintenance #(
    .SUB_BANKS(SUB_BANKS)
  ) u_maintenance (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .maint_valid(maint_valid),
    .maint_data(maint_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .inject_mask(inject_mask),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_data(walk_data),
    .reserve(reserve),
    .probe_valid(probe_valid),
    .probe_op(probe_op),
    .probe_request(probe_request),
    .clear_valid(clear_valid),
    .clear_set(clear_set),
    .clear_way(clear_way),
    .fill_tag_word(fill_tag_word),
    .fill_data_word(fill_data_word),
    .probe_done(probe_done),
    .probe_removed(probe_removed),
    .probe_ppn(probe_ppn),
    .probe_count(probe_count),
    .probe_filled(probe_filled),
    .probe_fill_way(probe_fill_way),
    .read_entry(read_entry),
    .read_valid(read_valid),
    .read_marked(read_marked),
    .read_request(read_request),
    .answer_start(answer_start),
    .answer_retry(answer_retry),
    .answer_fault(answer_fault),
    .answer_large(answer_large),
    .answer_enclave(answer_enclave),
    .answer_perm(answer_perm),
    .answer_ppn(answer_ppn),
    .answer_busy(answer_busy),
    .mark_valid(mark_valid),
    .mark_op(mark_op),
    .mark_payload(mark_payload),
    .queue_walk_valid(queue_walk_valid),
    .queue_walk_entry(queue_walk_entry),
    .queue_walk_key(queue_walk_key),
    .queue_walk_taken(queue_walk_taken),
    .large_key(large_key),
    .large_check_duplicate(large_check_duplicate),
    .large_check_victim(large_check_victim),
    .large_write_valid(large_write_valid),
    .large_write_index(large_write_index),
    .large_write_key(large_write_key),
    .large_write_global(large_write_global),
    .large_write_perm(large_write_perm),
    .large_write_ppn(large_write_ppn),
    .large_clear_valid(large_clear_valid),
    .large_clear_op(large_clear_op),
    .large_clear_count(large_clear_count)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
