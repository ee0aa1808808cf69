// In-flight table of enclave fills. An entry lives from the fill command
// until the slice has acknowledged it, its reverse insert is done, and the
// victim that the insert may have pushed out of a full reverse set has been
// invalidated in its slice. A block waits on every entry of its page, and on
// every victim of its page, before it reads the reverse index.
module stlb_fill_table
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // allocation when an enclave fill is sent
  input  logic allocate,
  input  logic [PPN_W-1:0] allocate_ppn,
  output logic free_available,
  output logic [2:0] free_index,

  // slice reports and reverse inserts
  input  logic [7:0] fill_acked,
  input  logic insert_queued,
  input  logic [2:0] insert_queued_index,
  input  logic insert_done,
  input  logic [2:0] insert_index,
  input  logic victim_valid,
  input  logic [2:0] victim_index,
  input  logic [PPN_W-1:0] victim_ppn,
  input  logic [LOCATION_W-1:0] victim_location,
  input  logic [7:0] victim_acked,

  // victim invalidations to send
  output logic evict_valid,
  output logic [2:0] evict_index,
  output logic [PPN_W-1:0] evict_ppn,
  output logic [LOCATION_W-1:0] evict_location,
  input  logic evict_sent,

  // block check
  input  logic [PPN_W-1:0] block_ppn,
  output logic block_wait
);

  localparam int ENTRIES = 8;

  typedef enum logic [1:0] {
    VICTIM_NONE,
    VICTIM_WAITING,
    VICTIM_SENT
  } victim_state_t;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][PPN_W-1:0] ppn;
  logic [ENTRIES-1:0] acked;
  logic [ENTRIES-1:0] insert_pending;
  victim_state_t [ENTRIES-1:0] victim_state;
  logic [ENTRIES-1:0][PPN_W-1:0] victim_page;
  logic [ENTRIES-1:0][LOCATION_W-1:0] victim_place;
  logic [ENTRIES-1:0] waiting_victim;
  logic [ENTRIES-1:0] block_match;
  logic [ENTRIES-1:0] retire;

  // free entry
  always_comb begin
    free_available = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_available = 1'b1;
        free_index = 3'(entry);
      end
    end
  end

  // victim to send
  always_comb begin
    evict_valid = 1'b0;
    evict_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      waiting_victim[entry] = valid[entry] && victim_state[entry] == VICTIM_WAITING;
      if (waiting_victim[entry]) begin
        evict_valid = 1'b1;
        evict_index = 3'(entry);
      end
    end
  end

  assign evict_ppn = victim_page[evict_index];
  assign evict_location = victim_place[evict_index];

  // block check
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      block_match[entry] = valid[entry] && (
        (ppn[entry] == block_ppn && (!acked[entry] || insert_pending[entry])) ||
        (victim_state[entry] != VICTIM_NONE && victim_page[entry] == block_ppn));
      retire[entry] = valid[entry] && acked[entry] && !insert_pending[entry] && victim_state[entry] == VICTIM_NONE;
    end
  end

  // A victim handed over in this cycle is in neither the table nor the reverse
  // set, so a block waits for any handover. The page is not compared, to keep
  // the block check short, and a block that meets an unrelated eviction only
  // retries its lookup.
  assign block_wait = block_match != '0 || victim_valid;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      acked <= '0;
      insert_pending <= '0;
      victim_state <= {ENTRIES{VICTIM_NONE}};
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_index == 3'(entry)) begin
          valid[entry] <= 1'b1;
          acked[entry] <= 1'b0;
          insert_pending[entry] <= 1'b0;
          victim_state[entry] <= VICTIM_NONE;
        end else begin
          if (retire[entry]) begin
            valid[entry] <= 1'b0;
          end
          if (fill_acked[entry]) begin
            acked[entry] <= 1'b1;
          end
          if (insert_queued && insert_queued_index == 3'(entry)) begin
            insert_pending[entry] <= 1'b1;
          end else if (insert_done && insert_index == 3'(entry)) begin
            insert_pending[entry] <= 1'b0;
          end
          if (victim_valid && victim_index == 3'(entry)) begin
            victim_state[entry] <= VICTIM_WAITING;
          end else if (evict_sent && evict_index == 3'(entry)) begin
            victim_state[entry] <= VICTIM_SENT;
          end else if (victim_acked[entry]) begin
            victim_state[entry] <= VICTIM_NONE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_index == 3'(entry)) begin
        ppn[entry] <= allocate_ppn;
      end
      if (victim_valid && victim_index == 3'(entry)) begin
        victim_page[entry] <= victim_ppn;
        victim_place[entry] <= victim_location;
      end
    end
  end

endmodule
