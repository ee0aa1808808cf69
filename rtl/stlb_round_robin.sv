// Round-robin arbiter: the requesters above the last winner go first
module stlb_round_robin #(
  parameter int N = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  // The mask of requesters above the last winner is kept as a register, to
  // keep its decode off the grant path.
  logic [N-1:0] upper_q;
  logic [N-1:0] upper_request;
  logic [N-1:0] lower_seen;
  logic [N-1:0] upper_seen;

  assign upper_request = request & upper_q;

  // first requester from bit 0 up, in each group
  assign lower_seen[0] = 1'b0;
  assign upper_seen[0] = 1'b0;

  for (genvar index = 1; index < N; index++) begin : g_seen
    assign lower_seen[index] = request[index-1:0] != '0;
    assign upper_seen[index] = upper_request[index-1:0] != '0;
  end

  always_comb begin
    if (upper_request != '0) begin
      grant = upper_request & ~upper_seen;
    end else begin
      grant = request & ~lower_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '0;
    end else if (advance && request != '0) begin
      upper_q <= ~((grant << 1) - N'(1));
    end
  end

endmodule
