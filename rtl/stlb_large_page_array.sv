// Large-page array of the slice: 32 entries for 2 MB pages, shared by the sub-banks.
// The tags sit in flops and every sub-bank compares its input-stage lookup against
// all of them in each cycle. The physical page and permissions sit in the 32x46
// macro, which sub-bank 0 reads, and in a flop copy that sub-bank 1 reads, both
// written together by a fill.
module stlb_large_page_array
  import stlb_pkg::*;
#(
  parameter int SUB_BANKS = 2,
  localparam int KEY_W = VPN_W - 9 + ASID_W + EID_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // lookup compare in the input stage, result in the read stage
  input  logic [SUB_BANKS-1:0] compare_valid,
  input  logic [SUB_BANKS*KEY_W-1:0] compare_key,
  output logic [SUB_BANKS-1:0] hit,
  output logic [SUB_BANKS*LARGE_W-1:0] index,
  output logic [SUB_BANKS-1:0] killed,

  // data for the lookup in the syndrome stage
  output logic [SUB_BANKS*PERM_W-1:0] read_perm,
  output logic [SUB_BANKS*(PPN_W-9)-1:0] read_ppn,

  // entries whose tag or data change at the next edge
  output logic [LARGE_ENTRIES-1:0] change,

  // maintenance key, compared for a fill check or an invalidation
  input  logic [KEY_W-1:0] maintenance_key,

  // fill: duplicate check, victim and write
  output logic check_duplicate,
  output logic [LARGE_W-1:0] check_victim,
  input  logic write_valid,
  input  logic [LARGE_W-1:0] write_index,
  input  logic [KEY_W-1:0] write_key,
  input  logic write_global,
  input  logic [PERM_W-1:0] write_perm,
  input  logic [PPN_W-10:0] write_ppn,

  // invalidation
  input  logic clear_valid,
  input  logic [3:0] clear_op,
  output logic [LARGE_W:0] clear_count
);

  localparam int LARGE_PPN_W = PPN_W - 9;
  localparam int LARGE_TAG_W = VPN_W - 9;

  // entries
  logic [LARGE_ENTRIES-1:0] entry_valid;
  logic [LARGE_TAG_W-1:0] entry_tag [LARGE_ENTRIES];
  logic [ASID_W-1:0] entry_asid [LARGE_ENTRIES];
  logic [EID_W-1:0] entry_eid [LARGE_ENTRIES];
  logic [LARGE_ENTRIES-1:0] entry_global;

  // one compare of the maintenance key serves the fill check and the invalidation
  logic [LARGE_TAG_W-1:0] key_tag;
  logic [ASID_W-1:0] key_asid;
  logic [EID_W-1:0] key_eid;
  logic [LARGE_ENTRIES-1:0] tag_equal;
  logic [LARGE_ENTRIES-1:0] asid_equal;
  logic [LARGE_ENTRIES-1:0] eid_equal;
  logic [LARGE_ENTRIES-1:0] clear_hits;

  assign {key_tag, key_asid, key_eid} = maintenance_key;

  for (genvar i = 0; i < LARGE_ENTRIES; i++) begin : g_key
    assign tag_equal[i] = entry_tag[i] == key_tag;
    assign asid_equal[i] = entry_asid[i] == key_asid;
    assign eid_equal[i] = entry_eid[i] == key_eid;

    always_comb begin
      case (clear_op)
        MAINT_INV_PAGE: clear_hits[i] = entry_valid[i] && tag_equal[i] && (entry_global[i] || asid_equal[i]);
        MAINT_INV_ASID: clear_hits[i] = entry_valid[i] && !entry_global[i] && asid_equal[i];
        MAINT_INV_EID: clear_hits[i] = entry_valid[i] && eid_equal[i];
        MAINT_INV_ALL: clear_hits[i] = entry_valid[i];
        default: clear_hits[i] = 1'b0;
      endcase
    end
  end

  // The matches are held for a cycle before they clear, to keep the compare off
  // the lookup kill paths. Commands run one at a time, so no fill writes meanwhile.
  logic [LARGE_ENTRIES-1:0] clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= clear_valid ? clear_hits : '0;
    end
  end

  always_comb begin
    clear_count = '0;
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      clear_count = clear_count + (LARGE_W + 1)'(clear_pending[i]);
    end
  end

  assign change = clear_pending | (write_valid ? (LARGE_ENTRIES'(1) << write_index) : '0);

  // fill check: an entry that already matches the fill's lookup, else a free entry
  logic [LARGE_ENTRIES-1:0] duplicate_hits;
  logic [LARGE_W-1:0] pointer;


  for (genvar i = 0; i < LARGE_ENTRIES; i++) begin : g_duplicate
    assign duplicate_hits[i] = entry_valid[i] && tag_equal[i] && eid_equal[i]
                            && (asid_equal[i] || entry_global[i]);
  end

  assign check_duplicate = |duplicate_hits;

  always_comb begin
    check_victim = pointer;
    for (int i = LARGE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        check_victim = LARGE_W'(i);
      end
    end
  end

  // entry writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pointer <= '0;
    end else begin
      entry_valid <= entry_valid & ~clear_pending;
      if (write_valid) begin
        entry_valid[write_index] <= 1'b1;
      end

      // the pointer moves only past an entry that a fill replaces
      if (write_valid && entry_valid[write_index]) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      {entry_tag[write_index], entry_asid[write_index], entry_eid[write_index]} <= write_key;
      entry_global[write_index] <= write_global;
    end
  end

  // lookup compare, one per sub-bank
  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_compare
    logic [LARGE_TAG_W-1:0] lookup_tag;
    logic [ASID_W-1:0] lookup_asid;
    logic [EID_W-1:0] lookup_eid;
    logic [LARGE_ENTRIES-1:0] match_vector;
    logic [LARGE_W-1:0] match_index;

    assign {lookup_tag, lookup_asid, lookup_eid} = compare_key[b*KEY_W +: KEY_W];

    for (genvar i = 0; i < LARGE_ENTRIES; i++) begin : g_entry
      assign match_vector[i] = entry_valid[i] && entry_tag[i] == lookup_tag
                            && (entry_global[i] || entry_asid[i] == lookup_asid)
                            && entry_eid[i] == lookup_eid;
    end

    // a global and a per-ASID entry of one page can both match: the lowest wins
    always_comb begin
      match_index = '0;
      for (int i = LARGE_ENTRIES - 1; i >= 0; i--) begin
        if (match_vector[i]) begin
          match_index = LARGE_W'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit[b] <= 1'b0;
      end else begin
        hit[b] <= compare_valid[b] && (|match_vector);
      end
    end

    // an entry that changes at this edge no longer holds what was compared
    always_ff @(posedge clk) begin
      if (compare_valid[b]) begin
        index[b*LARGE_W +: LARGE_W] <= match_index;
        killed[b] <= (match_vector & change) != '0;
      end
    end
  end

  // data macro, read by sub-bank 0 in the read stage
  logic macro_enable;
  logic [LARGE_W-1:0] macro_address;
  logic [LARGE_WORD_W-1:0] macro_read_data;

  assign macro_enable = write_valid || hit[0];
  assign macro_address = write_valid ? write_index : index[LARGE_W-1:0];

  stlb_sram_32x46 u_large_ram (
    .clk(clk),
    .test_enable(test_mode),
    .enable(macro_enable),
    .write(write_valid),
    .address(macro_address),
    .write_data({{(LARGE_WORD_W - PERM_W - LARGE_PPN_W){1'b0}}, write_perm, write_ppn}),
    .read_data(macro_read_data)
  );

  assign read_ppn[LARGE_PPN_W-1:0] = macro_read_data[LARGE_PPN_W-1:0];
  assign read_perm[PERM_W-1:0] = macro_read_data[LARGE_PPN_W +: PERM_W];

  // flop copy for the other sub-bank, read in the syndrome stage
  if (SUB_BANKS > 1) begin : g_copy
    logic [PERM_W-1:0] copy_perm [LARGE_ENTRIES];
    logic [LARGE_PPN_W-1:0] copy_ppn [LARGE_ENTRIES];
    logic [LARGE_W-1:0] copy_index;

    always_ff @(posedge clk) begin
      if (write_valid) begin
        copy_perm[write_index] <= write_perm;
        copy_ppn[write_index] <= write_ppn;
      end
    end

    always_ff @(posedge clk) begin
      if (hit[1]) begin
        copy_index <= index[LARGE_W +: LARGE_W];
      end
    end

    assign read_ppn[LARGE_PPN_W +: LARGE_PPN_W] = copy_ppn[copy_index];
    assign read_perm[PERM_W +: PERM_W] = copy_perm[copy_index];
  end

  // the sub-bank 0 slot before a fill write is kept free of lookups
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && hit[0]));
    end
  end

endmodule
