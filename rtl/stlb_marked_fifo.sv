// Response queue with a registered head word, and a mark bit and an age per
// entry. The age counts the edges since the word entered the top, up to three.
// A mark strobe marks every word that is three edges old after its edge, and
// the marked output stays high until the last marked word has been popped,
// which lets an invalidation wait for every older response without counting them.
// The pop comes late from the per-core arbiters at the other end of the band,
// so every next state is worked out for both values of pop first, and pop
// only picks one. The marked output is a register of its own, loaded with the
// value that the entry marks will have after the edge, so the wide OR of the
// marks stays inside the queue.
module stlb_marked_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic push_mark,
  input  logic [1:0] push_age,
  input  logic pop,
  input  logic mark_all,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic head_mark,
  output logic [1:0] head_age,
  output logic marked
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [1:0] older(logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

  logic [WIDTH-1:0] storage [STORE];
  logic [STORE-1:0] slot_valid;
  logic [STORE-1:0] slot_mark;
  logic [STORE-1:0][1:0] slot_age;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer_step;
  logic [POINTER_W-1:0] read_pointer_step;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] stored_up;
  logic [COUNT_W-1:0] stored_down;
  logic [WIDTH-1:0] storage_head;
  logic storage_head_mark;

  assign storage_head = storage[read_pointer];
  assign stored_up = stored + COUNT_W'(1);
  assign stored_down = stored - COUNT_W'(1);
  assign storage_head_mark = slot_mark[read_pointer];
  assign write_pointer_step = (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + POINTER_W'(1);
  assign read_pointer_step = (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + POINTER_W'(1);

  // next state without and with a pop
  // The marks are worked out here without the mark strobe, which is added
  // last because it also comes from far away.
  (* keep *) logic [1:0] next_head_valid;
  (* keep *) logic [1:0] next_head_mark;
  // The candidates are kept as nets, so that pop stays the last select of
  // each register and does not move into the storage read or the counts.
  (* keep *) logic [1:0][WIDTH-1:0] next_head_data;
  logic [1:0] next_store_push;
  logic [1:0] next_from_storage;
  (* keep *) logic [1:0][COUNT_W-1:0] next_stored;
  (* keep *) logic [1:0][STORE-1:0] next_slot_valid;
  (* keep *) logic [1:0][STORE-1:0] next_slot_mark;
  logic [1:0][1:0] next_head_age;
  logic [1:0][STORE-1:0][1:0] next_slot_age;
  logic [1:0] next_head_old;
  logic [1:0][STORE-1:0] next_slot_old;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic refill;
    logic from_storage;
    logic bypass;
    logic store_push;

    assign refill = (outcome == 1) || !head_valid;
    assign from_storage = refill && (stored != '0);
    assign bypass = refill && (stored == '0) && push;
    assign store_push = push && !bypass;

    assign next_store_push[outcome] = store_push;
    assign next_from_storage[outcome] = from_storage;
    assign next_stored[outcome] = (store_push == from_storage) ? stored : store_push ? stored_up : stored_down;

    always_comb begin
      if (!refill) begin
        next_head_valid[outcome] = head_valid;
        next_head_mark[outcome] = head_mark;
        next_head_data[outcome] = head_data;
      end else if (from_storage) begin
        next_head_valid[outcome] = 1'b1;
        next_head_mark[outcome] = storage_head_mark;
        next_head_data[outcome] = storage_head;
      end else begin
        next_head_valid[outcome] = push;
        next_head_mark[outcome] = push && push_mark;
        next_head_data[outcome] = push_data;
      end
    end

    // A slot's mark is cleared when the slot is read, so only held words can be marked.
    always_comb begin
      for (int slot = 0; slot < STORE; slot++) begin
        if (store_push && write_pointer == POINTER_W'(slot)) begin
          next_slot_valid[outcome][slot] = 1'b1;
          next_slot_mark[outcome][slot] = push_mark;
        end else if (from_storage && read_pointer == POINTER_W'(slot)) begin
          next_slot_valid[outcome][slot] = 1'b0;
          next_slot_mark[outcome][slot] = 1'b0;
        end else begin
          next_slot_valid[outcome][slot] = slot_valid[slot];
          next_slot_mark[outcome][slot] = slot_mark[slot];
        end
      end
    end

    // Ages, worked out apart from the valid bits: a word that is kept grows
    // older, and only a pushed word takes push_age. The response queues push
    // new words of age 0, so there the push reaches no age and no old flag,
    // which keeps the late push input at its old load.
    always_comb begin
      if (!refill) begin
        next_head_age[outcome] = older(head_age);
        next_head_old[outcome] = head_valid && head_age >= 2'd2;
      end else if (from_storage) begin
        next_head_age[outcome] = older(slot_age[read_pointer]);
        next_head_old[outcome] = slot_age[read_pointer] >= 2'd2;
      end else begin
        next_head_age[outcome] = push_age;
        next_head_old[outcome] = push && push_age == 2'd3;
      end
      for (int slot = 0; slot < STORE; slot++) begin
        if (slot_valid[slot] && !(from_storage && read_pointer == POINTER_W'(slot))) begin
          next_slot_age[outcome][slot] = older(slot_age[slot]);
          next_slot_old[outcome][slot] = slot_age[slot] >= 2'd2;
        end else begin
          next_slot_age[outcome][slot] = (store_push && write_pointer == POINTER_W'(slot)) ? push_age : '0;
          next_slot_old[outcome][slot] = store_push && write_pointer == POINTER_W'(slot) && push_age == 2'd3;
        end
      end
    end
  end

  // Marks after the edge: a pop takes the head word's mark away and a push
  // adds its own, so pop and push pass through one gate each. Under the strobe
  // every word that has been in the top for three edges or more after this
  // edge is marked as well.
  logic slots_marked;
  logic marked_after;
  logic [1:0] old_after;

  assign slots_marked = slot_mark != '0;
  assign marked_after = (pop ? slots_marked : marked) || (push && push_mark);

  assign old_after[0] = next_head_old[0] || next_slot_old[0] != '0;
  assign old_after[1] = next_head_old[1] || next_slot_old[1] != '0;

  // state, picked by pop, with the mark strobe applied last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
      marked <= 1'b0;
      stored <= '0;
      slot_valid <= '0;
      slot_mark <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= next_head_valid[pop];
      stored <= next_stored[pop];
      slot_valid <= next_slot_valid[pop];
      if (mark_all) begin
        head_mark <= next_head_mark[pop] || next_head_old[pop];
        slot_mark <= next_slot_mark[pop] | next_slot_old[pop];
        marked <= marked_after || old_after[pop];
      end else begin
        head_mark <= next_head_mark[pop];
        slot_mark <= next_slot_mark[pop];
        marked <= marked_after;
      end
      if (next_store_push[pop]) begin
        write_pointer <= write_pointer_step;
      end
      if (next_from_storage[pop]) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  // The head word is loaded in every cycle, so that pop only selects it.
  always_ff @(posedge clk) begin
    head_data <= next_head_data[pop];
    head_age <= next_head_age[pop];
    slot_age <= next_slot_age[pop];
  end

  always_ff @(posedge clk) begin
    if (next_store_push[pop]) begin
      storage[write_pointer] <= push_data;
    end
  end

  marked_register : assert property (@(posedge clk) disable iff (!rst_n)
    marked == ((head_valid && head_mark) || slot_mark != '0));

endmodule
