// Lookup sub-bank: four ways of 256 sets, tags in 256x64 SRAMs and physical pages
// in 256x34 SRAMs, with the lookup pipeline from the slice input register to the
// slice output register. Every tag word read is corrected in line before the
// compare, and a lookup's corrected word is written back later in a free SRAM
// cycle.
// Maintenance probes run through the same stations as lookups and write in the
// slot three cycles after their own, which the sub-bank keeps free of lookups.
// A location invalidation writes at once, and the lookup in the input stage
// waits a cycle for it.
module stlb_subbank
  import stlb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // lookups and responses
  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [LOOKUP_W-1:0] lookup_data,
  output logic response_valid,
  output logic [RESPONSE_W-1:0] response_data,
  output logic event_corrected,
  output logic event_uncorrectable,
  output logic init_done,

  // large-page array
  output logic large_compare_valid,
  output logic [VPN_W-9+ASID_W+EID_W-1:0] large_compare_key,
  input  logic large_hit,
  input  logic [LARGE_W-1:0] large_index,
  input  logic large_killed,
  input  logic [PERM_W-1:0] large_perm,
  input  logic [PPN_W-10:0] large_ppn,
  input  logic [LARGE_ENTRIES-1:0] large_change,

  // maintenance probes
  input  logic reserve,
  input  logic clear_valid,
  input  logic [SET_W-1:0] clear_set,
  input  logic [WAY_W-1:0] clear_way,
  input  logic probe_valid,
  input  logic [3:0] probe_op,
  input  logic [REQ_W-1:0] probe_request,
  input  logic [TAG_WORD_W-1:0] fill_tag_word,
  input  logic [DATA_WORD_W-1:0] fill_data_word,
  output logic probe_done,
  output logic [WAYS-1:0] probe_removed,
  output logic [WAYS*PPN_W-1:0] probe_ppn,
  output logic [2:0] probe_count,
  output logic probe_filled,
  output logic [WAY_W-1:0] probe_fill_way,

  // miss-merge queue
  output logic miss_valid,
  output logic [LOOKUP_W-1:0] miss_lookup,
  input  logic [MISS_W:0] miss_free,
  input  logic answer_pending,
  input  logic answer_valid,
  input  logic [RESPONSE_W-5:0] answer_data,
  output logic answer_taken
);

  localparam int LARGE_PPN_W = PPN_W - 9;

  // input stage (edge 2)
  logic input_lookup;
  logic input_probe;
  request_t input_request;
  logic [CORE_W-1:0] input_core;
  logic [3:0] input_op;
  logic accept;
  logic hold;

  assign accept = lookup_valid && lookup_ready;
  assign hold = clear_valid && input_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_lookup <= 1'b0;
      input_probe <= 1'b0;
    end else begin
      input_lookup <= accept || hold;
      input_probe <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_request <= request_t'(lookup_data[REQ_W-1:0]);
      input_core <= lookup_data[LOOKUP_W-1 -: CORE_W];
    end else if (probe_valid) begin
      input_request <= request_t'(probe_request);
      input_op <= probe_op;
    end
  end

  assign large_compare_valid = input_lookup && !hold;
  assign large_compare_key = {input_request.vpn[VPN_W-1:9], input_request.asid, input_request.eid};

  // read stage (edge 3): SRAM address registered
  logic read_lookup;
  logic read_probe;
  request_t read_request;
  logic [CORE_W-1:0] read_core;
  logic [3:0] read_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_probe <= 1'b0;
    end else begin
      read_lookup <= input_lookup && !hold;
      read_probe <= input_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (input_lookup || input_probe) begin
      read_request <= input_request;
      read_core <= input_core;
      read_op <= input_op;
    end
  end

  // probe or location write in this cycle, used by the port and the hazard checks
  logic compare_probe;
  request_t compare_request;
  logic [WAYS-1:0] probe_write_ways;
  logic [WAYS-1:0] write_ways;
  logic [SET_W-1:0] write_set;

  // SRAMs and port arbitration
  logic [SET_W-1:0] ram_set;
  logic [WAYS-1:0] tag_enable;
  logic [WAYS-1:0] tag_write;
  logic [TAG_WORD_W-1:0] tag_write_data;
  logic [WAYS-1:0] data_enable;
  logic [WAYS-1:0] data_write;
  logic [DATA_WORD_W-1:0] data_write_data;
  logic [TAG_WORD_W-1:0] tag_read_data [WAYS];
  logic [DATA_WORD_W-1:0] data_read_data [WAYS];

  logic [SET_W-1:0] init_set;
  logic writeback_valid;
  logic [SET_W-1:0] writeback_set;
  logic [WAY_W-1:0] writeback_way;
  logic [TAG_WORD_W-1:0] writeback_word;
  logic writeback_go;
  logic compare_fill;

  // Lookups and probes read, and a probe in the compare stage owns the port for
  // its write. The address and data selects use only stage valid bits, because
  // the probe decision is too late for them. The init sweep writes zero words
  // (invalid, with a valid code), and a corrected word is written back only in a
  // cycle that nothing else needs.
  assign writeback_go = writeback_valid && init_done && !clear_valid && !input_lookup && !input_probe && !compare_probe;

  always_comb begin
    if (clear_valid) begin
      ram_set = clear_set;
    end else if (input_lookup || input_probe) begin
      ram_set = input_request.vpn[SET_W-1:0];
    end else if (compare_probe) begin
      ram_set = compare_request.vpn[SET_W-1:0];
    end else if (!init_done) begin
      ram_set = init_set;
    end else begin
      ram_set = writeback_set;
    end
  end

  always_comb begin
    if (clear_valid) begin
      tag_write_data = '0;
    end else if (compare_probe) begin
      tag_write_data = compare_fill ? fill_tag_word : '0;
    end else if (!init_done) begin
      tag_write_data = '0;
    end else begin
      tag_write_data = writeback_word;
    end
  end

  assign data_write_data = init_done ? fill_data_word : '0;

  always_comb begin
    tag_enable = '0;
    tag_write = '0;
    data_enable = '0;
    data_write = '0;
    if (clear_valid) begin
      tag_enable = WAYS'(1) << clear_way;
      tag_write = WAYS'(1) << clear_way;
    end else if (input_lookup || input_probe) begin
      tag_enable = '1;
      data_enable = '1;
    end else if (compare_probe) begin
      tag_enable = probe_write_ways;
      tag_write = probe_write_ways;
      data_enable = compare_fill ? probe_write_ways : '0;
      data_write = compare_fill ? probe_write_ways : '0;
    end else if (!init_done) begin
      tag_enable = '1;
      tag_write = '1;
      data_enable = '1;
      data_write = '1;
    end else if (writeback_valid) begin
      tag_enable[writeback_way] = 1'b1;
      tag_write[writeback_way] = 1'b1;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    stlb_sram_256x64 u_tag_ram (
      .clk(clk),
      .test_enable(test_mode),
      .enable(tag_enable[w]),
      .write(tag_write[w]),
      .address(ram_set),
      .write_data(tag_write_data),
      .read_data(tag_read_data[w])
    );

    stlb_sram_256x34 u_data_ram (
      .clk(clk),
      .test_enable(test_mode),
      .enable(data_enable[w]),
      .write(data_write[w]),
      .address(ram_set),
      .write_data(data_write_data),
      .read_data(data_read_data[w])
    );
  end

  // init sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_W'(SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // ways that a probe write in this cycle takes from a lookup that read the set earlier
  function automatic logic [WAYS-1:0] written_ways(input logic [SET_W-1:0] set, input logic [SET_W-1:0] written_set,
                                                   input logic [WAYS-1:0] ways);
    return (written_set == set) ? ways : '0;
  endfunction

  // syndrome stage (edge 4): raw words and syndromes
  logic [5:0] raw_syndrome [WAYS];
  logic [WAYS-1:0] raw_parity;

  for (genvar w = 0; w < WAYS; w++) begin : g_syndrome
    stlb_secded_syndrome u_syndrome (
      .word(tag_read_data[w]),
      .syndrome(raw_syndrome[w]),
      .parity(raw_parity[w])
    );
  end

  logic syndrome_lookup;
  logic syndrome_probe;
  request_t syndrome_request;
  logic [CORE_W-1:0] syndrome_core;
  logic [3:0] syndrome_op;
  logic [TAG_WORD_W-1:0] syndrome_tag_word [WAYS];
  logic [DATA_WORD_W-1:0] syndrome_data_word [WAYS];
  logic [5:0] syndrome_bits [WAYS];
  logic [WAYS-1:0] syndrome_parity;
  logic [WAYS-1:0] syndrome_killed_ways;
  logic syndrome_large_hit;
  logic [LARGE_W-1:0] syndrome_large_index;
  logic syndrome_large_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_lookup <= 1'b0;
      syndrome_probe <= 1'b0;
    end else begin
      syndrome_lookup <= read_lookup;
      syndrome_probe <= read_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lookup || read_probe) begin
      syndrome_request <= read_request;
      syndrome_core <= read_core;
      syndrome_op <= read_op;
      syndrome_tag_word <= tag_read_data;
      syndrome_data_word <= data_read_data;
      syndrome_bits <= raw_syndrome;
      syndrome_parity <= raw_parity;
      syndrome_killed_ways <= written_ways(read_request.vpn[SET_W-1:0], write_set, write_ways);
      syndrome_large_hit <= large_hit;
      syndrome_large_index <= large_index;
      syndrome_large_killed <= large_killed || (large_hit && large_change[large_index]);
    end
  end

  // compare stage (edge 5): corrected words, compares, large-page data
  logic [TAG_WORD_W-1:0] corrected_word [WAYS];
  logic [WAYS-1:0] single_error;
  logic [WAYS-1:0] double_error;
  tag_entry_t corrected_entry [WAYS];
  data_entry_t raw_data_entry [WAYS];
  logic [WAYS-1:0] first_single;
  logic [TAG_WORD_W-1:0] candidate_word;
  logic [WAY_W-1:0] candidate_way;
  logic [2:0] plru_bits;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct
    stlb_secded_correct u_correct (
      .word(syndrome_tag_word[w]),
      .syndrome(syndrome_bits[w]),
      .parity(syndrome_parity[w]),
      .corrected(corrected_word[w]),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );
    assign corrected_entry[w] = tag_entry_t'(corrected_word[w][TAG_DATA_W-1:0]);
    assign raw_data_entry[w] = data_entry_t'(syndrome_data_word[w]);
  end

  // lowest corrected way is the write-back candidate
  assign first_single = single_error & ~(single_error - 1'b1);

  always_comb begin
    candidate_word = '0;
    candidate_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (first_single[w]) begin
        candidate_word = corrected_word[w];
        candidate_way = WAY_W'(w);
      end
    end
  end

  logic compare_lookup;
  logic [CORE_W-1:0] compare_core;
  logic [3:0] compare_op;
  logic [WAYS-1:0] compare_valid;
  logic [WAYS-1:0] compare_tag_equal;
  logic [WAYS-1:0] compare_asid_equal;
  logic [WAYS-1:0] compare_eid_equal;
  logic [WAYS-1:0] compare_global_page;
  logic [WAYS-1:0] compare_enclave;
  logic [WAYS-1:0] compare_single;
  logic [WAYS-1:0] compare_double;
  logic [WAYS-1:0] compare_data_error;
  data_entry_t compare_data [WAYS];
  logic [WAYS-1:0] compare_killed_ways;
  logic compare_candidate;
  logic [WAY_W-1:0] compare_candidate_way;
  logic [TAG_WORD_W-1:0] compare_candidate_word;
  logic [2:0] compare_plru;
  logic compare_large_hit;
  logic [LARGE_W-1:0] compare_large_index;
  logic compare_large_killed;
  logic [PERM_W-1:0] compare_large_perm;
  logic [LARGE_PPN_W-1:0] compare_large_ppn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
      compare_probe <= 1'b0;
    end else begin
      compare_lookup <= syndrome_lookup;
      compare_probe <= syndrome_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_lookup || syndrome_probe) begin
      compare_request <= syndrome_request;
      compare_core <= syndrome_core;
      compare_op <= syndrome_op;
      for (int w = 0; w < WAYS; w++) begin
        compare_valid[w] <= corrected_entry[w].valid;
        compare_tag_equal[w] <= corrected_entry[w].tag == syndrome_request.vpn[VPN_W-1:SET_W];
        compare_asid_equal[w] <= corrected_entry[w].asid == syndrome_request.asid;
        compare_eid_equal[w] <= corrected_entry[w].eid == syndrome_request.eid;
        compare_global_page[w] <= corrected_entry[w].global_page;
        compare_enclave[w] <= corrected_entry[w].enclave;
        compare_data_error[w] <= ^syndrome_data_word[w];
        compare_data[w] <= raw_data_entry[w];
      end
      compare_single <= single_error;
      compare_double <= double_error;
      compare_killed_ways <= syndrome_killed_ways | written_ways(syndrome_request.vpn[SET_W-1:0], write_set, write_ways);
      compare_candidate <= syndrome_lookup && (|single_error);
      compare_candidate_way <= candidate_way;
      compare_candidate_word <= candidate_word;
      compare_plru <= plru_bits;
      compare_large_hit <= syndrome_large_hit;
      compare_large_index <= syndrome_large_index;
      compare_large_killed <= syndrome_large_killed || (syndrome_large_hit && large_change[syndrome_large_index]);
      compare_large_perm <= large_perm;
      compare_large_ppn <= large_ppn;
    end
  end

  // probe decision, written in this cycle
  logic [WAYS-1:0] readable;
  logic [WAYS-1:0] removed_ways;
  logic [WAYS-1:0] destroyed_ways;
  logic [WAYS-1:0] duplicate_ways;
  logic [WAYS-1:0] free_ways;
  logic [WAY_W-1:0] plru_victim;
  logic [WAY_W-1:0] victim;
  logic [WAYS-1:0] victim_select;
  logic duplicate;

  assign readable = compare_valid & ~compare_double;
  assign compare_fill = compare_probe && compare_op == MAINT_FILL;
  assign duplicate_ways = readable & compare_tag_equal & compare_eid_equal & (compare_asid_equal | compare_global_page);
  assign duplicate = |duplicate_ways;
  assign free_ways = ~compare_valid | compare_double;
  assign plru_victim = compare_plru[0] ? {1'b1, compare_plru[2]} : {1'b0, compare_plru[1]};

  always_comb begin
    victim = plru_victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim = WAY_W'(w);
      end
    end
  end

  assign victim_select = WAYS'(1) << victim;

  // Unreadable words are cleared by every invalidation that reads them, because
  // they might hold the page that is being removed.
  always_comb begin
    removed_ways = '0;
    destroyed_ways = '0;
    case (compare_op)
      MAINT_INV_PAGE: begin
        removed_ways = readable & compare_tag_equal & (compare_asid_equal | compare_global_page);
        destroyed_ways = compare_double;
      end
      MAINT_INV_ASID: begin
        removed_ways = readable & compare_asid_equal & ~compare_global_page;
        destroyed_ways = compare_double;
      end
      MAINT_INV_EID: begin
        removed_ways = readable & compare_eid_equal;
        destroyed_ways = compare_double;
      end
      MAINT_INV_ALL: begin
        removed_ways = readable;
        destroyed_ways = compare_double;
      end
      default: begin
        removed_ways = '0;
        destroyed_ways = '0;
      end
    endcase
  end

  always_comb begin
    probe_write_ways = '0;
    if (compare_fill) begin
      probe_write_ways = duplicate ? '0 : victim_select;
    end else if (compare_probe) begin
      probe_write_ways = removed_ways | destroyed_ways;
    end
  end

  assign write_ways = clear_valid ? (WAYS'(1) << clear_way) : probe_write_ways;
  assign write_set = clear_valid ? clear_set : compare_request.vpn[SET_W-1:0];

  // probe results to the maintenance unit
  assign probe_done = compare_probe;
  assign probe_removed = compare_fill ? (probe_write_ways & readable & compare_enclave) : (removed_ways & compare_enclave);
  always_comb begin
    probe_count = '0;
    if (!compare_fill) begin
      for (int w = 0; w < WAYS; w++) begin
        probe_count = probe_count + 3'(removed_ways[w]);
      end
    end
  end
  assign probe_filled = compare_fill && !duplicate;
  assign probe_fill_way = victim;

  for (genvar w = 0; w < WAYS; w++) begin : g_probe_ppn
    assign probe_ppn[w*PPN_W +: PPN_W] = compare_data[w].ppn;
  end

  // A location clear can write the set while the lookup is in this stage, which
  // the killed ways, registered a stage earlier, do not show. Such a hit answers
  // RETRY from the select stage, and its corrected word is not taken.
  logic [WAYS-1:0] compare_cleared_ways;
  logic [WAYS-1:0] compare_stale_ways;

  assign compare_cleared_ways = (clear_valid && clear_set == compare_request.vpn[SET_W-1:0])
                              ? (WAYS'(1) << clear_way) : '0;
  assign compare_stale_ways = compare_killed_ways | compare_cleared_ways;

  // write-back of a corrected word (dropped when a probe writes that set and way)
  logic writeback_drop;
  logic writeback_load;

  assign writeback_drop = writeback_valid && (written_ways(writeback_set, write_set, write_ways) & (WAYS'(1) << writeback_way)) != '0;
  assign writeback_load = compare_lookup && compare_candidate
                        && !compare_stale_ways[compare_candidate_way]
                        && (!writeback_valid || writeback_go || writeback_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (writeback_load) begin
      writeback_valid <= 1'b1;
    end else if (writeback_go || writeback_drop) begin
      writeback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_load) begin
      writeback_set <= compare_request.vpn[SET_W-1:0];
      writeback_way <= compare_candidate_way;
      writeback_word <= compare_candidate_word;
    end
  end

  // select stage (edge 6): way select, permission and enclave checks
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] hit_first;
  logic hit_small;
  logic [WAY_W-1:0] hit_way;
  logic hit_large;
  logic [PERM_W-1:0] hit_small_perm;
  logic [PPN_W-1:0] hit_small_ppn;
  logic hit_data_error;
  logic hit_enclave;
  logic hit_killed;
  logic [PERM_W-1:0] hit_perm;
  logic [PPN_W-1:0] hit_ppn;
  logic denied;
  logic [1:0] status;
  logic is_miss;

  assign hit_ways = readable & compare_tag_equal & (compare_asid_equal | compare_global_page) & compare_eid_equal;
  assign hit_first = hit_ways & ~(hit_ways - 1'b1);
  assign hit_small = |hit_ways;
  assign hit_large = !hit_small && compare_large_hit;

  always_comb begin
    hit_way = '0;
    hit_small_perm = '0;
    hit_small_ppn = '0;
    hit_data_error = 1'b0;
    hit_enclave = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_first[w]) begin
        hit_way = WAY_W'(w);
        hit_small_perm = compare_data[w].perm;
        hit_small_ppn = compare_data[w].ppn;
        hit_data_error = compare_data_error[w];
        hit_enclave = compare_enclave[w];
      end
    end
  end

  assign hit_killed = hit_small ? (hit_first & compare_killed_ways) != '0 : (hit_large && compare_large_killed);
  assign hit_perm = hit_small ? hit_small_perm : compare_large_perm;
  assign hit_ppn = hit_small ? hit_small_ppn : {compare_large_ppn, compare_request.vpn[8:0]};
  assign denied = ((compare_request.access & ~hit_perm[2:0]) != 3'b000)
               || (compare_request.user && !hit_perm[PERM_USER])
               || (hit_small && hit_enclave && compare_request.eid == '0);

  always_comb begin
    is_miss = 1'b0;
    status = STATUS_HIT;
    if ((|compare_double) || (hit_small && hit_data_error)) begin
      status = STATUS_ERROR;
    end else if (hit_killed) begin
      status = STATUS_RETRY;
    end else if (!hit_small && !hit_large) begin
      is_miss = 1'b1;
    end else if (denied) begin
      status = STATUS_FAULT;
    end
  end

  // pseudo-LRU: init clears, a fill marks its way as used, and so does a 4 KB hit
  // Both updates are written from the compare stage, which holds one lookup or
  // one probe, so a hit's update and a fill's never fall in the same cycle on
  // the table's one write port.
  logic plru_write;
  logic [SET_W-1:0] plru_write_set;
  logic [2:0] plru_write_mask;
  logic [2:0] plru_write_bits;
  logic [WAY_W-1:0] plru_way;
  logic plru_hit;
  logic select_lookup;
  logic select_hit_small;
  logic [WAY_W-1:0] select_way;
  request_t select_request;

  assign plru_hit = hit_small && !hit_killed && status != STATUS_ERROR;
  assign plru_way = compare_fill ? victim : hit_way;

  always_comb begin
    plru_write = 1'b0;
    plru_write_set = compare_request.vpn[SET_W-1:0];
    plru_write_mask = {plru_way[1], !plru_way[1], 1'b1};
    plru_write_bits = {!plru_way[0], !plru_way[0], !plru_way[1]};
    if (!init_done) begin
      plru_write = 1'b1;
      plru_write_set = init_set;
      plru_write_mask = 3'b111;
      plru_write_bits = 3'b000;
    end else if (compare_fill) begin
      plru_write = !duplicate;
    end else if (compare_lookup) begin
      plru_write = plru_hit;
    end
  end

  stlb_plru_table u_plru (
    .clk(clk),
    .read_set(syndrome_request.vpn[SET_W-1:0]),
    .read_bits(plru_bits),
    .write_valid(plru_write),
    .write_set(plru_write_set),
    .write_mask(plru_write_mask),
    .write_bits(plru_write_bits)
  );

  logic select_miss;
  logic [1:0] select_status;
  logic select_corrected;
  logic select_large;
  logic [LARGE_W-1:0] select_large_index;
  logic [PERM_W-1:0] select_perm;
  logic [PPN_W-1:0] select_ppn;
  logic [CORE_W-1:0] select_core;
  logic select_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_lookup <= 1'b0;
    end else begin
      select_lookup <= compare_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_lookup) begin
      select_request <= compare_request;
      select_core <= compare_core;
      select_miss <= is_miss;
      select_status <= status;
      select_corrected <= |compare_single;
      select_hit_small <= plru_hit;
      select_way <= hit_way;
      select_large <= hit_large && !hit_killed && status != STATUS_ERROR;
      select_large_index <= compare_large_index;
      select_perm <= hit_perm;
      select_ppn <= hit_ppn;
      select_changed <= (hit_small && (hit_first & compare_cleared_ways) != '0)
                     || (hit_large && large_change[compare_large_index]);
    end
  end

  // output stage (edge 7)
  logic late_kill;
  logic [1:0] final_status;
  logic final_hit;
  logic [RSP_W-4:0] lookup_body;

  // a probe write in this cycle still takes the entry from a hit in the select stage
  assign late_kill = (select_hit_small && written_ways(select_request.vpn[SET_W-1:0], write_set, write_ways)[select_way])
                  || (select_large && large_change[select_large_index])
                  || ((select_hit_small || select_large) && select_changed);
  assign final_status = late_kill ? STATUS_RETRY : select_status;
  assign final_hit = final_status == STATUS_HIT;

  // response_t without its bank field, which is constant
  assign lookup_body = {select_corrected, final_status, select_large && !late_kill,
                        final_hit ? select_perm : {PERM_W{1'b0}}, final_hit ? select_ppn : {PPN_W{1'b0}},
                        select_request.id};

  assign answer_taken = answer_valid && !(select_lookup && !select_miss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      response_valid <= (select_lookup && !select_miss) || answer_valid;
      event_corrected <= select_lookup && !select_miss && select_corrected;
      event_uncorrectable <= select_lookup && !select_miss && select_status == STATUS_ERROR;
    end
  end

  logic [RESPONSE_W-4:0] response_hold;

  always_ff @(posedge clk) begin
    if (select_lookup && !select_miss) begin
      response_hold <= {select_core, lookup_body};
    end else if (answer_valid) begin
      response_hold <= {answer_data[RESPONSE_W-5 -: CORE_W], 1'b0, answer_data[RSP_W-5:0]};
    end
  end

  assign response_data = {response_hold[RESPONSE_W-4 -: CORE_W], 3'(INDEX), response_hold[RSP_W-4:0]};

  assign miss_valid = select_lookup && select_miss;
  assign miss_lookup = {select_core, select_request};

  // lookup_ready: low for a maintenance slot, the slot of a probe write, a
  // pending write-back, pending fill answers, or a miss queue that could not
  // take every lookup in flight. A lookup taken in this cycle is counted as
  // always there, to keep lookup_valid off this path.
  logic [2:0] in_flight;
  logic ready_next;

  assign in_flight = 3'(input_lookup) + 3'(read_lookup) + 3'(syndrome_lookup) + 3'(compare_lookup)
                   + 3'(select_lookup) + 3'd1;
  assign ready_next = init_done && !reserve && !read_probe && !writeback_valid && !answer_pending
                   && (miss_free > (MISS_W + 1)'(in_flight));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= ready_next;
    end
  end

  // a probe only ever gets a slot that no lookup took
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && probe_valid));
      assert (!(compare_probe && (input_lookup || input_probe)));
      assert (!(clear_valid && (accept || input_probe || compare_probe)));
    end
  end

endmodule
