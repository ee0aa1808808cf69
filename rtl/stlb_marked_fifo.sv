// Response queue with a registered head word and a mark bit per entry.
// A mark strobe marks every word held or pushed in that cycle, and the
// marked output stays high until the last marked word has been popped, which
// lets an invalidation wait for every older response without counting them.
module stlb_marked_fifo #(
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
  output logic head_mark,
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
  logic [COUNT_W-1:0] stored;
  logic refill;
  logic from_storage;
  logic bypass;
  logic store_push;
  logic incoming_mark;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(STORE - 1)) begin
      return '0;
    end
    return pointer + POINTER_W'(1);
  endfunction

  assign refill = pop || !head_valid;
  assign from_storage = refill && (stored != '0);
  assign bypass = refill && (stored == '0) && push;
  assign store_push = push && !bypass;
  assign incoming_mark = push_mark || mark_all;

  // head word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
    end else if (refill) begin
      head_valid <= from_storage || push;
      if (from_storage) begin
        head_mark <= slot_mark[read_pointer] || mark_all;
      end else begin
        head_mark <= push && incoming_mark;
      end
    end else if (mark_all) begin
      head_mark <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head_data <= storage[read_pointer];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  // storage ring
  always_ff @(posedge clk) begin
    if (store_push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored + COUNT_W'(store_push) - COUNT_W'(from_storage);
    end
  end

  // A slot's mark is cleared when the slot is read, so only held words can be marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_mark <= '0;
    end else begin
      for (int slot = 0; slot < STORE; slot++) begin
        if (store_push && write_pointer == POINTER_W'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_mark[slot] <= incoming_mark;
        end else if (from_storage && read_pointer == POINTER_W'(slot)) begin
          slot_valid[slot] <= 1'b0;
          slot_mark[slot] <= 1'b0;
        end else if (mark_all && slot_valid[slot]) begin
          slot_mark[slot] <= 1'b1;
        end
      end
    end
  end

  assign marked = (head_valid && head_mark) || (slot_mark != '0);

endmodule
