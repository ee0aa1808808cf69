// Invariants of stlb_slice that make survivor 18 of the slice's draw change no
// output. The mutant drops '!(|members)' from the clear of answer_active, which
// changes the next state only where answer_active is 1 and the group has no
// member. ok[0] and ok[1] say that an answering group's leader is valid and
// heads its own group, so such a state is never reached and the mutant steps
// exactly as the RTL does. The rest make the set inductive. Each walk from the
// allocation of its leader to the start of its fill has one place (place,
// ring_slot, fifo_slot), which the proof's wrapper updates from the slice's own
// signals. Since an entry has one place, no two walks can name it.
  localparam logic [2:0] NONE = 3'd0, PUSH = 3'd1, RING = 3'd2, HELD = 3'd3, OUT = 3'd4, QUEUED = 3'd5,
                         STARTED = 3'd6;
  localparam int PLACES = 1 + 16 + 1 + 16 + 4 + 1;

  wire [3:0] engine_state = dut.u_maintenance.state;
  wire [1:0] fifo_head = dut.u_maintenance.fifo_head;
  wire [2:0] fifo_count = dut.u_maintenance.fifo_count;
  wire [MAINT_W-1:0] head_command = dut.u_maintenance.fifo[fifo_head];
  wire bypass = dut.u_maintenance.start && fifo_count == '0;
  wire head_fill = dut.u_maintenance.fifo_pop && head_command[63:60] == MAINT_FILL;
  wire fill_started = engine_state == 4'd1 && dut.u_maintenance.command[63:60] == MAINT_FILL;

  logic [2:0] place [2][16];
  logic [3:0] ring_slot [2][16];
  logic [1:0] fifo_slot [2][16];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    wire [15:0] valid = dut.g_subbank[b].u_miss_queue.entry_valid;
    wire [15:0] leader = dut.g_subbank[b].u_miss_queue.entry_leader;
    wire [15:0] waiting_leader = valid & leader;
    wire active = dut.g_subbank[b].u_miss_queue.answer_active;
    wire [3:0] group = dut.g_subbank[b].u_miss_queue.answer_group;
    wire [3:0] walk_head = dut.g_subbank[b].u_miss_queue.walk_head;
    wire [3:0] walk_tail = dut.g_subbank[b].u_miss_queue.walk_tail;
    wire [4:0] walk_count = dut.g_subbank[b].u_miss_queue.walk_count;
    wire walk_push = dut.g_subbank[b].u_miss_queue.walk_push;
    wire [4:0] free = dut.g_subbank[b].u_miss_queue.free_count;
    wire [2:0] stages = 3'(dut.g_subbank[b].u_subbank.input_lookup) + 3'(dut.g_subbank[b].u_subbank.read_lookup)
      + 3'(dut.g_subbank[b].u_subbank.syndrome_lookup) + 3'(dut.g_subbank[b].u_subbank.compare_lookup)
      + 3'(dut.g_subbank[b].u_subbank.select_lookup);

    // place of each walk
    for (genvar e = 0; e < 16; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          place[b][e] <= NONE;
        end else begin
          if (dut.g_subbank[b].u_miss_queue.miss_valid && !dut.g_subbank[b].u_miss_queue.merge
              && dut.g_subbank[b].u_miss_queue.free_index == 4'(e)) begin
            place[b][e] <= PUSH;
          end
          if (walk_push && dut.g_subbank[b].u_miss_queue.walk_new_entry == 4'(e)) begin
            place[b][e] <= RING;
            ring_slot[b][e] <= walk_tail;
          end
          if (dut.u_maintenance.queue_walk_taken[b] && dut.g_subbank[b].u_miss_queue.walk_entry == 4'(e)) begin
            place[b][e] <= HELD;
          end
          if (walk_taken && walk_bank == 1'(b) && walk_entry == 4'(e)) begin
            place[b][e] <= OUT;
          end
          if (fill_in && fill_bank == 1'(b) && fill_entry == 4'(e)) begin
            place[b][e] <= bypass ? STARTED : QUEUED;
            fifo_slot[b][e] <= dut.u_maintenance.fifo_tail;
          end
          if (head_fill && head_command[41] == 1'(b) && head_command[40:37] == 4'(e)) begin
            place[b][e] <= STARTED;
          end
          if (fill_started && dut.u_maintenance.command[41] == 1'(b) && dut.u_maintenance.command[40:37] == 4'(e)) begin
            place[b][e] <= NONE;
          end
        end
      end
    end

    // where walks can be: push, ring, held request, walker, command FIFO, started fill
    logic [PLACES-1:0] here;
    logic [3:0] entry [PLACES];
    logic [2:0] kind [PLACES];
    logic [3:0] ring_offset [16];
    logic [1:0] fifo_offset [4];
    logic [4:0] used;
    logic [4:0] in_ring;

    always_comb begin
      here[0] = walk_push;
      entry[0] = dut.g_subbank[b].u_miss_queue.walk_new_entry;
      kind[0] = PUSH;
      for (int s = 0; s < 16; s++) begin
        ring_offset[s] = 4'(s) - walk_head;
        here[1 + s] = {1'b0, ring_offset[s]} < walk_count;
        entry[1 + s] = dut.g_subbank[b].u_miss_queue.walk_fifo[s];
        kind[1 + s] = RING;
      end
      here[17] = dut.u_maintenance.walk_valid && dut.u_maintenance.walk_data[64] == 1'(b);
      entry[17] = dut.u_maintenance.walk_data[63:60];
      kind[17] = HELD;
      for (int e = 0; e < 16; e++) begin
        here[18 + e] = outstanding[16 * b + e];
        entry[18 + e] = 4'(e);
        kind[18 + e] = OUT;
      end
      for (int s = 0; s < 4; s++) begin
        fifo_offset[s] = 2'(s) - fifo_head;
        here[34 + s] = {1'b0, fifo_offset[s]} < fifo_count && dut.u_maintenance.fifo[s][63:60] == MAINT_FILL
                       && dut.u_maintenance.fifo[s][41] == 1'(b);
        entry[34 + s] = dut.u_maintenance.fifo[s][40:37];
        kind[34 + s] = QUEUED;
      end
      here[38] = fill_started && dut.u_maintenance.command[41] == 1'(b);
      entry[38] = dut.u_maintenance.command[40:37];
      kind[38] = STARTED;

      used = '0;
      in_ring = '0;
      for (int e = 0; e < 16; e++) begin
        used = used + 5'(valid[e]);
        in_ring = in_ring + 5'(place[b][e] == PUSH || place[b][e] == RING);
      end
    end

    // every walk names a waiting leader whose place is that walk
    logic [PLACES-1:0] named;
    for (genvar p = 0; p < PLACES; p++) begin : g_place
      if (p >= 1 && p <= 16) begin : g_ring
        assign named[p] = !here[p] || (waiting_leader[entry[p]] && place[b][entry[p]] == RING
                                        && ring_slot[b][entry[p]] == 4'(p - 1));
      end else if (p >= 34 && p <= 37) begin : g_fifo
        assign named[p] = !here[p] || (waiting_leader[entry[p]] && place[b][entry[p]] == QUEUED
                                        && fifo_slot[b][entry[p]] == 2'(p - 34));
      end else begin : g_other
        assign named[p] = !here[p] || (waiting_leader[entry[p]] && place[b][entry[p]] == kind[p]);
      end
    end

    logic [15:0] placed;
    logic [15:0] own_group;
    for (genvar e = 0; e < 16; e++) begin : g_leader
      assign placed[e] = place[b][e] == NONE || waiting_leader[e];
      assign own_group[e] = !waiting_leader[e] || dut.g_subbank[b].u_miss_queue.entry_group[e] == 4'(e);
    end

    // the claim
    assign ok[0 + b] = skip || !active
      || (valid[group] && dut.g_subbank[b].u_miss_queue.entry_group[group] == group);

    assign ok[2 + b] = skip || !active || !leader[group];
    assign ok[4 + b] = skip || (&named && &placed);
    assign ok[6 + b] = skip || walk_count + 5'(walk_push) == in_ring;
    assign ok[8 + b] = skip || &own_group;
    assign ok[10 + b] = skip || (walk_count <= 5'd16 && walk_tail == walk_head + walk_count[3:0]
                                 && dut.g_subbank[b].u_miss_queue.walk_valid == (walk_count != '0));
    assign ok[12 + b] = skip || (free == 5'd16 - used && free >= 5'(stages));
    assign ok[14 + b] = skip || !dut.g_subbank[b].u_subbank.lookup_ready || free >= 5'(stages) + 5'd1;
    assign ok[16 + b] = skip || !(fill_started && dut.u_maintenance.command[41] == 1'(b)) || !active;
  end

  // maintenance engine and its commands
  wire [1:0] acks = 2'(dut.report_valid && dut.report_data[46:45] == REPORT_ACK)
                  + 2'(dut.u_maintenance.report_spare_valid && dut.u_maintenance.report_spare[46:45] == REPORT_ACK);

  assign ok[18] = skip || (engine_state <= 4'd8 && fifo_count <= 3'd4
                           && dut.u_maintenance.fifo_tail == fifo_head + fifo_count[1:0]);
  assign ok[19] = skip || (commands <= 3'd4 && commands == fifo_count + 3'(engine_state != 4'd0) + 3'(acks));
  assign ok[20] = skip || dut.u_maintenance.result == (engine_state == 4'd3);
  assign ok[21] = skip || engine_state != 4'd4
                  || dut.u_maintenance.list_ack == !(dut.u_maintenance.sweep && !dut.u_maintenance.sweep_last);
  assign ok[22] = skip || !dut.u_maintenance.report_spare_valid || dut.report_valid;
  assign ok[23] = skip || ((engine_state == 4'd7 || engine_state == 4'd8) ? dut.u_maintenance.op == MAINT_FILL
                           : (engine_state == 4'd5 || engine_state == 4'd6) ? dut.u_maintenance.sweep : 1'b1);
