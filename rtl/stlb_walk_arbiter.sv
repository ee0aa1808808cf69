// Walker requests: one slice at a time is offered a registered walk_ready in
// round-robin order, and the accepted walks leave through a two-word queue.
// Each slice's walk word is captured in a register of its own in every cycle,
// with no logic in front, because the east slices' walk pins are a full cycle
// of wire away at the far east end of the die. The queue takes an accepted
// walk from there one cycle after the transfer.
// The arbiter also keeps the set of walks accepted and not yet answered by a
// fill sent to its slice, which a block takes as its snapshot.
module stlb_walk_arbiter
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slices
  input  logic [SLICES-1:0] slice_walk_valid,
  output logic [SLICES-1:0] slice_walk_ready,
  input  logic [SLICES-1:0][SLICE_WALK_W-1:0] slice_walk_data,

  // walker
  output logic walk_req_valid,
  input  logic walk_req_ready,
  output logic [WALK_REQ_W-1:0] walk_req_data,

  // walks answered
  input  logic walk_clear,
  input  logic [WALK_ID_W-1:0] walk_clear_id,
  output logic [2**WALK_ID_W-1:0] outstanding,
  output logic walk_event
);

  logic [SLICES-1:0] transfer;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] captured;
  logic [SLICES-1:0][SLICE_WALK_W-1:0] captured_data;
  logic room;
  logic push;
  logic [WALK_REQ_W-1:0] push_data;
  logic [1:0] occupancy_next;
  logic [WALK_ID_W-1:0] pushed_id;

  assign transfer = slice_walk_valid & slice_walk_ready;

  // capture registers
  // A walk that was accepted and waits in its capture register counts against
  // the queue's room, so the queue never takes more than its two words.
  always_ff @(posedge clk) begin
    captured_data <= slice_walk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= transfer;
    end
  end

  assign push = captured != '0;
  assign room = (occupancy_next == 2'd0) || (occupancy_next == 2'd1 && transfer == '0);

  always_comb begin
    push_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (captured[slice]) begin
        push_data = push_data | {2'(slice), captured_data[slice]};
      end
    end
  end

  // The slice that transfers now is skipped for one cycle, because its next
  // walk_valid is not known until after this edge.
  stlb_round_robin #(
    .N(SLICES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(slice_walk_valid & ~transfer),
    .advance(room),
    .grant(grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_walk_ready <= '0;
    end else begin
      slice_walk_ready <= room ? grant : '0;
    end
  end

  stlb_fifo #(
    .WIDTH(WALK_REQ_W),
    .DEPTH(2)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .pop(walk_req_ready),
    .head_valid(walk_req_valid),
    .head_data(walk_req_data),
    .occupancy_next(occupancy_next)
  );

  assign walk_event = walk_req_valid && walk_req_ready;

  one_ready : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(slice_walk_ready));

  // outstanding walks by {slice, sub-bank, entry}
  assign pushed_id = push_data[WALK_REQ_W-1 -: WALK_ID_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int walk = 0; walk < 2**WALK_ID_W; walk++) begin
        if (push && pushed_id == WALK_ID_W'(walk)) begin
          outstanding[walk] <= 1'b1;
        end else if (walk_clear && walk_clear_id == WALK_ID_W'(walk)) begin
          outstanding[walk] <= 1'b0;
        end
      end
    end
  end

endmodule
