// Queue with a registered head word; the head is loaded straight from the
// input when the queue is empty, so an idle queue adds one register stage.
module stlb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] occupancy_next
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] occupancy;
  logic refill;
  logic from_storage;
  logic bypass;
  logic store_push;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(STORE - 1)) begin
      return '0;
    end
    return pointer + POINTER_W'(1);
  endfunction

  // head refill
  assign refill = pop || !head_valid;
  assign from_storage = refill && (stored != '0);
  assign bypass = refill && (stored == '0) && push;
  assign store_push = push && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= from_storage || push;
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

  // occupancy
  assign occupancy_next = occupancy + COUNT_W'(push) - COUNT_W'(pop && head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  full_push : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && occupancy == COUNT_W'(DEPTH)));

endmodule
