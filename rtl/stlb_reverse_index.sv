// Reverse index: sixteen ways of 256 sets that map an enclave physical page
// to its forward location. One engine reads all ways of a set, decides in the
// next cycle and writes in the third, for the inserts and removals queued from
// slice reports and for the block lookups of the sequencer, which go first. A
// full set gives up the way under a rotating pointer, and the sequencer
// invalidates that victim in its slice.
module stlb_reverse_index
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweep_done,

  // queued inserts and removals
  input  logic job_push,
  input  logic job_insert,
  input  logic [2:0] job_index,
  input  logic [PPN_W-1:0] job_ppn,
  input  logic [LOCATION_W-1:0] job_location,
  output logic job_space,

  // block lookup
  input  logic lookup_start,
  input  logic [PPN_W-1:0] lookup_ppn,
  input  logic lookup_abort,
  output logic idle,
  output logic lookup_done,
  output logic [REVERSE_WAYS-1:0] lookup_hits,
  output logic [REVERSE_WAYS-1:0][LOCATION_W-1:0] lookup_locations,

  // results for the fill table
  output logic insert_done,
  output logic [2:0] insert_index,
  output logic victim_valid,
  output logic [2:0] victim_index,
  output logic [PPN_W-1:0] victim_ppn,
  output logic [LOCATION_W-1:0] victim_location,

  // error injection and events
  input  logic inject_ready,
  input  logic [REVERSE_WORD_W-1:0] inject_mask,
  output logic inject_used,
  output logic eviction_event
);

  localparam int JOB_W = 1 + 3 + PPN_W + LOCATION_W;
  localparam int WAY_INDEX_W = $clog2(REVERSE_WAYS);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_COMPARE,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t state;
  logic sweeping;
  logic [SET_W-1:0] sweep_set;

  logic queue_valid;
  logic queue_insert;
  logic [2:0] queue_index;
  logic [PPN_W-1:0] queue_ppn;
  logic [LOCATION_W-1:0] queue_location;
  logic [2:0] queue_occupancy_next;
  logic take_lookup;
  logic take_job;

  logic current_lookup;
  logic current_insert;
  logic [2:0] current_index;
  logic [PPN_W-1:0] current_ppn;
  logic [LOCATION_W-1:0] current_location;

  logic [REVERSE_WAYS-1:0] ram_enable;
  logic [REVERSE_WAYS-1:0] ram_write;
  logic [SET_W-1:0] ram_address;
  logic [REVERSE_WORD_W-1:0] ram_write_data;
  logic [REVERSE_WAYS-1:0][REVERSE_WORD_W-1:0] ram_read_data;

  reverse_entry_t [REVERSE_WAYS-1:0] words;
  logic [REVERSE_WAYS-1:0] tag_match;
  logic [REVERSE_WAYS-1:0] location_match;
  logic [REVERSE_WAYS-1:0] free_way;
  logic [REVERSE_WAYS-1:0] insert_way;
  logic [REVERSE_WAYS-1:0] victim_way;
  logic [WAY_INDEX_W-1:0] victim_pointer;
  logic evict;
  logic apply_inject;
  reverse_entry_t new_word;

  logic [REVERSE_WAYS-1:0] write_enable;
  logic [REVERSE_WAYS-1:0] write_direct;
  logic write_insert;
  logic [REVERSE_WAYS-1:0] own_way;
  logic [REVERSE_WAYS-1:0] empty_way;
  logic [REVERSE_WAYS-1:0] spare_way;
  logic [REVERSE_WORD_W-1:0] write_word;

  // job queue
  stlb_fifo #(
    .WIDTH(JOB_W),
    .DEPTH(4)
  ) u_job_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(job_push),
    .push_data({job_insert, job_index, job_ppn, job_location}),
    .pop(take_job),
    .head_valid(queue_valid),
    .head_data({queue_insert, queue_index, queue_ppn, queue_location}),
    .occupancy_next(queue_occupancy_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_space <= 1'b0;
    end else begin
      job_space <= queue_occupancy_next < 3'd4;
    end
  end

  // engine start
  assign idle = state == ENGINE_IDLE && !sweeping;
  assign take_lookup = idle && lookup_start;
  assign take_job = idle && !lookup_start && queue_valid;

  always_ff @(posedge clk) begin
    if (take_lookup || take_job) begin
      current_lookup <= take_lookup;
      current_insert <= take_job && queue_insert;
      current_index <= queue_index;
      current_ppn <= take_lookup ? lookup_ppn : queue_ppn;
      current_location <= queue_location;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (take_lookup || take_job) begin
            state <= ENGINE_COMPARE;
          end
        end
        ENGINE_COMPARE: begin
          state <= ENGINE_WRITE;
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // init sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + SET_W'(1);
      if (sweep_set == SET_W'(SETS - 1)) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // memory port
  always_comb begin
    ram_enable = '0;
    ram_write = '0;
    ram_address = current_ppn[SET_W-1:0];
    ram_write_data = write_word;
    if (sweeping) begin
      ram_enable = '1;
      ram_write = '1;
      ram_address = sweep_set;
      ram_write_data = '0;
    end else if (state == ENGINE_IDLE) begin
      ram_enable = {REVERSE_WAYS{take_lookup || take_job}};
      ram_address = take_lookup ? lookup_ppn[SET_W-1:0] : queue_ppn[SET_W-1:0];
    end else if (state == ENGINE_WRITE) begin
      ram_enable = write_enable;
      ram_write = write_enable;
    end
  end

  for (genvar way = 0; way < REVERSE_WAYS; way++) begin : g_way
    stlb_sram_256x34 u_ram (
      .clk(clk),
      .enable(ram_enable[way]),
      .write(ram_write[way]),
      .address(ram_address),
      .write_data(ram_write_data),
      .read_data(ram_read_data[way])
    );

    assign words[way] = reverse_entry_t'(ram_read_data[way]);
    assign tag_match[way] = words[way].valid && words[way].tag == current_ppn[PPN_W-1:SET_W];
    assign location_match[way] = tag_match[way] && {words[way].slice, words[way].subbank, words[way].set, words[way].way} == current_location;
    assign free_way[way] = !words[way].valid;
  end

  // An insert takes its own entry, else the first free way, else the victim.
  // The choice is made in the write cycle from registered match vectors,
  // because the compare cycle is filled by the macro access and the compare.
  always_comb begin
    victim_way = '0;
    victim_way[victim_pointer] = 1'b1;
  end

  assign evict = write_insert && own_way == '0 && empty_way == '0;

  always_comb begin
    if (own_way != '0) begin
      insert_way = own_way & (~own_way + REVERSE_WAYS'(1));
    end else if (empty_way != '0) begin
      insert_way = empty_way & (~empty_way + REVERSE_WAYS'(1));
    end else begin
      insert_way = spare_way;
    end
  end

  assign write_enable = write_direct | (write_insert ? insert_way : '0);

  assign apply_inject = state == ENGINE_COMPARE && current_insert && inject_ready;
  assign inject_used = apply_inject;

  always_comb begin
    new_word.valid = 1'b1;
    new_word.tag = current_ppn[PPN_W-1:SET_W];
    {new_word.slice, new_word.subbank, new_word.set, new_word.way} = current_location;
    if (apply_inject) begin
      new_word = new_word ^ reverse_entry_t'(inject_mask);
    end
  end

  // decision; an insert reports its end and its victim after the write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_direct <= '0;
      write_insert <= 1'b0;
      lookup_done <= 1'b0;
      insert_done <= 1'b0;
      victim_valid <= 1'b0;
      eviction_event <= 1'b0;
      victim_pointer <= '0;
    end else begin
      write_direct <= '0;
      write_insert <= 1'b0;
      lookup_done <= 1'b0;
      insert_done <= write_insert;
      victim_valid <= evict;
      eviction_event <= evict;
      if (evict) begin
        victim_pointer <= victim_pointer + WAY_INDEX_W'(1);
      end
      if (state == ENGINE_COMPARE) begin
        if (current_lookup) begin
          if (!lookup_abort) begin
            write_direct <= tag_match;
            lookup_done <= 1'b1;
          end
        end else if (current_insert) begin
          write_insert <= 1'b1;
        end else begin
          write_direct <= location_match;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_COMPARE) begin
      write_word <= current_insert ? REVERSE_WORD_W'(new_word) : '0;
      own_way <= location_match;
      empty_way <= free_way;
      spare_way <= victim_way;
      victim_ppn <= {words[victim_pointer].tag, current_ppn[SET_W-1:0]};
      victim_location <= {words[victim_pointer].slice, words[victim_pointer].subbank, words[victim_pointer].set,
        words[victim_pointer].way};
    end
  end

  assign insert_index = current_index;
  assign victim_index = current_index;

  // block lookup result, held until the next lookup
  always_ff @(posedge clk) begin
    if (state == ENGINE_COMPARE && current_lookup) begin
      lookup_hits <= tag_match;
      for (int way = 0; way < REVERSE_WAYS; way++) begin
        lookup_locations[way] <= {words[way].slice, words[way].subbank, words[way].set, words[way].way};
      end
    end
  end

endmodule
