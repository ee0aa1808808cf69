// Core response buffer: a queue with a registered head word and a mark bit per
// entry, as the response queues have. The pop input is the core's rsp_ready,
// which arrives late, so every next state is worked out for both values of pop
// and pop only picks one of the two. A mark strobe marks every word held or
// pushed in that cycle, and marked stays high until the last marked word is gone.
module stlb_response_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic push_mark,
  input  logic pop,
  input  logic mark_all,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic marked
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [STORE];
  logic [STORE-1:0] slot_valid;
  logic [STORE-1:0] slot_mark;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer_step;
  logic [POINTER_W-1:0] read_pointer_step;
  logic [COUNT_W-1:0] stored;
  logic head_mark;
  logic incoming_mark;
  logic [WIDTH-1:0] storage_head;
  logic storage_head_mark;

  assign incoming_mark = push_mark || mark_all;
  assign storage_head = storage[read_pointer];
  assign storage_head_mark = slot_mark[read_pointer];
  assign write_pointer_step = (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + POINTER_W'(1);
  assign read_pointer_step = (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + POINTER_W'(1);

  // next state without and with a pop
  logic [1:0] next_head_valid;
  logic [1:0] next_head_mark;
  logic [1:0][WIDTH-1:0] next_head_data;
  logic [1:0] next_head_load;
  logic [1:0] next_store_push;
  logic [1:0] next_from_storage;
  logic [1:0][COUNT_W-1:0] next_stored;
  logic [1:0][STORE-1:0] next_slot_valid;
  logic [1:0][STORE-1:0] next_slot_mark;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic refill;
    logic from_storage;
    logic bypass;
    logic store_push;

    assign refill = (outcome == 1) || !head_valid;
    assign from_storage = refill && (stored != '0);
    assign bypass = refill && (stored == '0) && push;
    assign store_push = push && !bypass;

    assign next_head_load[outcome] = from_storage || bypass;
    assign next_store_push[outcome] = store_push;
    assign next_from_storage[outcome] = from_storage;
    assign next_stored[outcome] = stored + COUNT_W'(store_push) - COUNT_W'(from_storage);

    always_comb begin
      if (!refill) begin
        next_head_valid[outcome] = head_valid;
        next_head_mark[outcome] = head_mark || mark_all;
        next_head_data[outcome] = head_data;
      end else if (from_storage) begin
        next_head_valid[outcome] = 1'b1;
        next_head_mark[outcome] = storage_head_mark || mark_all;
        next_head_data[outcome] = storage_head;
      end else begin
        next_head_valid[outcome] = push;
        next_head_mark[outcome] = push && incoming_mark;
        next_head_data[outcome] = push_data;
      end
    end

    // A slot's mark is cleared when the slot is read, so only held words can be marked.
    always_comb begin
      for (int slot = 0; slot < STORE; slot++) begin
        if (store_push && write_pointer == POINTER_W'(slot)) begin
          next_slot_valid[outcome][slot] = 1'b1;
          next_slot_mark[outcome][slot] = incoming_mark;
        end else if (from_storage && read_pointer == POINTER_W'(slot)) begin
          next_slot_valid[outcome][slot] = 1'b0;
          next_slot_mark[outcome][slot] = 1'b0;
        end else begin
          next_slot_valid[outcome][slot] = slot_valid[slot];
          next_slot_mark[outcome][slot] = slot_mark[slot] || (mark_all && slot_valid[slot]);
        end
      end
    end
  end

  // state, picked by pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
      stored <= '0;
      slot_valid <= '0;
      slot_mark <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_valid <= next_head_valid[pop];
      head_mark <= next_head_mark[pop];
      stored <= next_stored[pop];
      slot_valid <= next_slot_valid[pop];
      slot_mark <= next_slot_mark[pop];
      if (next_store_push[pop]) begin
        write_pointer <= write_pointer_step;
      end
      if (next_from_storage[pop]) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_head_load[pop]) begin
      head_data <= next_head_data[pop];
    end
  end

  always_ff @(posedge clk) begin
    if (next_store_push[pop]) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign marked = (head_valid && head_mark) || (slot_mark != '0);

endmodule
