// Reverse index: sixteen ways of 256 sets that map an enclave physical page
// to its forward location. One engine reads all ways of a set, decides in the
// next cycle and writes in the third, for the inserts and removals queued from
// slice reports and for the block lookups of the sequencer, which go first. A
// full set gives up the way under a rotating pointer, and the sequencer
// invalidates that victim in its slice. Each group of four ways drives its
// memories from its own copies of the engine state and the write decision.
module stlb_reverse_index
  import stlb_pkg::*;
#(
  parameter int WAY_GROUPS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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
  input  logic [WAY_GROUPS-1:0] block_ready,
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
  localparam int GROUP_WAYS = REVERSE_WAYS / WAY_GROUPS;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_COMPARE,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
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
  logic [WAY_GROUPS-1:0][SET_W-1:0] ram_address;
  logic [WAY_GROUPS-1:0][REVERSE_WORD_W-1:0] ram_write_data;
  logic [REVERSE_WAYS-1:0][REVERSE_WORD_W-1:0] ram_read_data;

  reverse_entry_t [REVERSE_WAYS-1:0] words;
  logic [REVERSE_WAYS-1:0] tag_match;
  logic [REVERSE_WAYS-1:0] location_match;
  logic [REVERSE_WAYS-1:0] free_way;
  logic [REVERSE_WAYS-1:0] victim_way;
  logic [WAY_INDEX_W-1:0] victim_pointer;
  logic evict;
  logic apply_inject;
  reverse_entry_t new_word;

  logic [REVERSE_WAYS-1:0] write_direct;
  logic write_insert;
  logic [REVERSE_WAYS-1:0] own_way;
  logic [REVERSE_WAYS-1:0] empty_way;
  logic [REVERSE_WAYS-1:0] spare_way;
  logic [REVERSE_WORD_W-1:0] write_word;

  // copies for each group of ways
  logic [WAY_GROUPS-1:0][1:0] state_group;
  logic [WAY_GROUPS-1:0] sweeping_group;
  logic [WAY_GROUPS-1:0] write_insert_group;
  logic [WAY_GROUPS-1:0][REVERSE_WAYS-1:0] own_way_group;
  logic [WAY_GROUPS-1:0][REVERSE_WAYS-1:0] empty_way_group;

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

  always_comb begin
    case (state)
      ENGINE_IDLE: begin
        state_next = (take_lookup || take_job) ? ENGINE_COMPARE : ENGINE_IDLE;
      end
      ENGINE_COMPARE: begin
        state_next = ENGINE_WRITE;
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      state_group <= {WAY_GROUPS{ENGINE_IDLE}};
    end else begin
      state <= state_next;
      state_group <= {WAY_GROUPS{state_next}};
    end
  end

  // init sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweeping_group <= '1;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + SET_W'(1);
      if (sweep_set == SET_W'(SETS - 1)) begin
        sweeping <= 1'b0;
        sweeping_group <= '0;
        sweep_done <= 1'b1;
      end
    end
  end

  // memory port
  // Each group of ways takes its enables, address and data from its own copies
  // of the engine registers and of the sequencer's lookup decision, so that no
  // control net runs along the whole row. From one set of registers, two paths
  // into way 9 missed setup at SS in top_route_06 (-12.2 and -10.6 ps).
  for (genvar group = 0; group < WAY_GROUPS; group++) begin : g_group
    logic engine_idle;
    logic engine_write;
    logic group_lookup;
    logic [REVERSE_WAYS-1:0] own_way_copy;
    logic [REVERSE_WAYS-1:0] empty_way_copy;
    logic [REVERSE_WAYS-1:0] chosen_way;
    logic [GROUP_WAYS-1:0] write_enable;
    logic [GROUP_WAYS-1:0] enable;
    logic [GROUP_WAYS-1:0] write;

    assign engine_idle = state_group[group] == ENGINE_IDLE && !sweeping_group[group];
    assign engine_write = state_group[group] == ENGINE_WRITE;
    assign group_lookup = engine_idle && block_ready[group];
    assign own_way_copy = own_way_group[group];
    assign empty_way_copy = empty_way_group[group];

    // An insert takes its own entry, else the first free way, else the
    // victim. The choice is made in the write cycle from registered match
    // vectors, because the compare cycle is filled by the macro access and the
    // compare.
    always_comb begin
      if (own_way_copy != '0) begin
        chosen_way = own_way_copy & (~own_way_copy + REVERSE_WAYS'(1));
      end else if (empty_way_copy != '0) begin
        chosen_way = empty_way_copy & (~empty_way_copy + REVERSE_WAYS'(1));
      end else begin
        chosen_way = spare_way;
      end
    end

    assign write_enable = write_direct[group*GROUP_WAYS +: GROUP_WAYS]
      | (write_insert_group[group] ? chosen_way[group*GROUP_WAYS +: GROUP_WAYS] : '0);

    always_comb begin
      enable = '0;
      write = '0;
      ram_address[group] = current_ppn[SET_W-1:0];
      ram_write_data[group] = write_word;
      if (sweeping_group[group]) begin
        enable = '1;
        write = '1;
        ram_address[group] = sweep_set;
        ram_write_data[group] = '0;
      end else if (state_group[group] == ENGINE_IDLE) begin
        enable = {GROUP_WAYS{group_lookup || (engine_idle && queue_valid)}};
        ram_address[group] = group_lookup ? lookup_ppn[SET_W-1:0] : queue_ppn[SET_W-1:0];
      end else if (engine_write) begin
        enable = write_enable;
        write = write_enable;
      end
    end

    assign ram_enable[group*GROUP_WAYS +: GROUP_WAYS] = enable;
    assign ram_write[group*GROUP_WAYS +: GROUP_WAYS] = write;
  end

  for (genvar way = 0; way < REVERSE_WAYS; way++) begin : g_way
    stlb_sram_256x34 u_ram (
      .clk(clk),
      .test_enable(test_mode),
      .enable(ram_enable[way]),
      .write(ram_write[way]),
      .address(ram_address[way / GROUP_WAYS]),
      .write_data(ram_write_data[way / GROUP_WAYS]),
      .read_data(ram_read_data[way])
    );

    assign words[way] = reverse_entry_t'(ram_read_data[way]);
    assign tag_match[way] = words[way].valid && words[way].tag == current_ppn[PPN_W-1:SET_W];
    assign location_match[way] = tag_match[way] && {words[way].slice, words[way].subbank, words[way].set, words[way].way} == current_location;
    assign free_way[way] = !words[way].valid;
  end

  // victim choice
  always_comb begin
    victim_way = '0;
    victim_way[victim_pointer] = 1'b1;
  end

  assign evict = write_insert && own_way == '0 && empty_way == '0;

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
      write_insert_group <= '0;
      lookup_done <= 1'b0;
      insert_done <= 1'b0;
      victim_valid <= 1'b0;
      eviction_event <= 1'b0;
      victim_pointer <= '0;
    end else begin
      write_direct <= '0;
      write_insert <= 1'b0;
      write_insert_group <= '0;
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
          write_insert_group <= '1;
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
      own_way_group <= {WAY_GROUPS{location_match}};
      empty_way_group <= {WAY_GROUPS{free_way}};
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

  // group copies
  copies_state : assert property (@(posedge clk) disable iff (!rst_n) state_group == {WAY_GROUPS{state}}
    && sweeping_group == {WAY_GROUPS{sweeping}} && write_insert_group == {WAY_GROUPS{write_insert}});
  copies_ways : assert property (@(posedge clk) disable iff (!rst_n) state == ENGINE_WRITE
    |-> own_way_group == {WAY_GROUPS{own_way}} && empty_way_group == {WAY_GROUPS{empty_way}});

endmodule
