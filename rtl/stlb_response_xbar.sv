// Response crossbar: a 16-entry queue per sub-bank takes every slice answer
// without back-pressure, and a round-robin arbiter per core picks one queue
// head a cycle for that core's response buffer. A popped head returns the
// sub-bank's credit to the request crossbar.
module stlb_response_xbar
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sub-banks, index {slice, sub-bank}
  input  logic [7:0] response_valid,
  input  logic [7:0][RESPONSE_W-1:0] response_data,
  output logic [7:0] credit_return,

  // core response buffers
  output logic [7:0] core_push,
  output logic [7:0][RSP_W-1:0] core_response,
  output logic [7:0] core_mark,
  output logic [7:0][1:0] core_age,

  // invalidation drain
  input  logic mark_all,
  output logic [7:0] queue_held,
  output logic [7:0] queue_marked
);

  localparam int QUEUE_DEPTH = 16;

  // The queue keeps the response without its bank field, which the top writes
  // from the queue index, and its core decoded to one bit per core, so that
  // the arbiters' requests come straight from the head register.
  localparam int QUEUE_W = 8 + RSP_W - 3;

  logic [7:0] head_valid;
  logic [7:0][QUEUE_W-1:0] head_data;
  logic [7:0] head_mark;
  logic [7:0][1:0] head_age;
  logic [7:0][7:0] grant;
  logic [7:0] pop;

  // response queues
  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    stlb_marked_fifo #(
      .WIDTH(QUEUE_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(response_valid[bank]),
      .push_data({8'(1) << response_data[bank][RESPONSE_W-1 -: CORE_W], response_data[bank][RSP_W-4:0]}),
      .push_mark(1'b0),
      .push_age(2'd0),
      .pop(pop[bank]),
      .mark_all(mark_all),
      .head_valid(head_valid[bank]),
      .head_data(head_data[bank]),
      .head_mark(head_mark[bank]),
      .head_age(head_age[bank]),
      .marked(queue_marked[bank])
    );
  end

  assign queue_held = head_valid;

  // per-core arbitration
  for (genvar core = 0; core < 8; core++) begin : g_core
    logic [7:0] request;
    logic [RSP_W-1:0] selected;
    logic selected_mark;
    logic [1:0] selected_age;

    for (genvar bank = 0; bank < 8; bank++) begin : g_request
      assign request[bank] = head_valid[bank] && head_data[bank][RSP_W-3+core];
    end

    stlb_round_robin #(
      .N(8)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(1'b1),
      .grant(grant[core])
    );

    always_comb begin
      selected = '0;
      selected_mark = 1'b0;
      selected_age = '0;
      for (int bank = 0; bank < 8; bank++) begin
        selected = selected | ({RSP_W{grant[core][bank]}} & {3'(bank), head_data[bank][RSP_W-4:0]});
        selected_mark = selected_mark | (grant[core][bank] & head_mark[bank]);
        selected_age = selected_age | ({2{grant[core][bank]}} & head_age[bank]);
      end
    end

    assign core_push[core] = request != '0;
    assign core_response[core] = selected;
    assign core_mark[core] = selected_mark;
    assign core_age[core] = (selected_age == 2'd3) ? selected_age : selected_age + 2'd1;
  end

  // queue pops
  always_comb begin
    pop = '0;
    for (int core = 0; core < 8; core++) begin
      pop = pop | grant[core];
    end
  end

  assign credit_return = pop;

endmodule
