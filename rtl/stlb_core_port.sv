// Core port: a request queue of three words, the input register's included,
// the 10-slot response buffer and the slot count that keeps every lookup in
// flight sure of a place to answer. A slot is taken when the request leaves
// for the crossbar and freed when the core takes the response, so a core that
// takes every answer at once can stream one lookup per cycle with a registered
// req_ready.
module stlb_core_port
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ports_open,

  // core
  input  logic req_valid,
  output logic req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [RSP_W-1:0] rsp_data,

  // request crossbar
  output logic lookup_valid,
  output logic [7:0] lookup_bank,
  output logic [REQ_W-1:0] lookup_request,
  input  logic lookup_taken,

  // response crossbar
  input  logic response_push,
  input  logic [RSP_W-1:0] response_data,
  input  logic response_mark,
  input  logic [1:0] response_age,
  input  logic mark_all,
  output logic response_held,
  output logic response_marked
);

  localparam int SLOTS = 10;
  localparam int QUEUE_DEPTH = 3;

  logic request_accept;
  logic input_valid;
  logic [REQ_W-1:0] input_data;
  logic [2:0] request_bank;
  logic [7:0] request_bank_select;
  logic queue_valid;
  logic [1:0] queue_occupancy_next;
  logic [3:0] slots_used;
  logic [3:0] slots_up;
  logic [3:0] slots_down;
  logic slot_free;
  logic response_taken;

  // input register
  assign request_accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= request_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      input_data <= req_data;
    end
  end

  // request queue
  stlb_hash u_hash (
    .vpn(input_data[VPN_W-1:0]),
    .bank(request_bank)
  );

  // the sub-bank travels one-hot, to keep a decoder off the arbitration path
  assign request_bank_select = 8'(1) << request_bank;

  stlb_fifo #(
    .WIDTH(8 + REQ_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(input_valid),
    .push_data({request_bank_select, input_data}),
    .pop(lookup_taken),
    .head_valid(queue_valid),
    .head_data({lookup_bank, lookup_request}),
    .occupancy_next(queue_occupancy_next)
  );

  // The input register always empties into the queue, so req_ready counts it
  // with the queue. req_valid only selects between two precomputed values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else if (request_accept) begin
      req_ready <= ports_open && (queue_occupancy_next < 2'd2);
    end else begin
      req_ready <= ports_open && (queue_occupancy_next < 2'd3);
    end
  end

  // response slots
  assign response_taken = rsp_valid && rsp_ready;

  // rsp_ready arrives late from the core and lookup_taken from the crossbar's
  // grant, so every outcome is computed from the count first and they only
  // pick one.
  assign slots_up = slots_used + 4'd1;
  assign slots_down = slots_used - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      slot_free <= 1'b0;
    end else begin
      case ({lookup_taken, response_taken})
        2'b10: begin
          slots_used <= slots_up;
          slot_free <= slots_used < 4'(SLOTS - 1);
        end
        2'b01: begin
          slots_used <= slots_down;
          slot_free <= slots_used < 4'(SLOTS + 1);
        end
        default: begin
          slots_used <= slots_used;
          slot_free <= slots_used < 4'(SLOTS);
        end
      endcase
    end
  end

  assign lookup_valid = queue_valid && slot_free;

  // response buffer
  stlb_response_buffer #(
    .WIDTH(RSP_W),
    .DEPTH(SLOTS)
  ) u_response_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(response_push),
    .push_data(response_data),
    .push_mark(response_mark),
    .push_age(response_age),
    .pop(rsp_ready),
    .mark_all(mark_all),
    .head_valid(rsp_valid),
    .head_data(rsp_data),
    .marked(response_marked)
  );

  assign response_held = rsp_valid;

  slot_bound : assert property (@(posedge clk) disable iff (!rst_n) slots_used <= 4'(SLOTS));

endmodule
