// Request crossbar: eight cores to eight sub-banks. Each sub-bank has its own
// round-robin arbiter and a two-word output buffer that holds lookups until
// the slice takes them. A lookup is sent only with one of the sub-bank's 16
// credits, which come back when its response leaves the top's response queue.
// The arbiter loads the buffer from a registered room flag, so the slice's
// lookup_ready only selects the buffer's next word.
module stlb_request_xbar
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // core ports
  input  logic [7:0] core_valid,
  input  logic [7:0][7:0] core_bank,
  input  logic [7:0][REQ_W-1:0] core_request,
  output logic [7:0] core_taken,

  // credits back from the response queues
  input  logic [7:0] credit_return,

  // sub-banks, index {slice, sub-bank}
  output logic [7:0] lookup_valid,
  input  logic [7:0] lookup_ready,
  output logic [7:0][LOOKUP_W-1:0] lookup_data
);

  localparam int CREDITS = 16;

  logic [7:0][7:0] grant;
  logic [7:0] load;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] request;
    logic advance;
    logic room;
    logic spare_valid;
    logic [LOOKUP_W-1:0] spare_data;
    logic [4:0] credits;
    logic credit_available;
    logic credits_nonzero;
    logic credits_not_one;
    logic [4:0] credits_up;
    logic [4:0] credits_down;
    logic [LOOKUP_W-1:0] selected;

    for (genvar core = 0; core < 8; core++) begin : g_request
      assign request[core] = core_valid[core] && core_bank[core][bank];
    end

    stlb_round_robin #(
      .N(8)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request & {8{room && credit_available}}),
      .advance(1'b1),
      .grant(grant[bank])
    );

    assign load[bank] = grant[bank] != '0;

    // selected lookup
    always_comb begin
      selected = '0;
      for (int core = 0; core < 8; core++) begin
        selected = selected | ({LOOKUP_W{grant[bank][core]}} & {3'(core), core_request[core]});
      end
    end

    // output buffer
    assign advance = !lookup_valid[bank] || lookup_ready[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid[bank] <= 1'b0;
        spare_valid <= 1'b0;
        room <= 1'b1;
      end else begin
        if (advance) begin
          lookup_valid[bank] <= spare_valid || load[bank];
          spare_valid <= 1'b0;
        end else begin
          spare_valid <= spare_valid || load[bank];
        end
        room <= advance || !(spare_valid || load[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (advance && spare_valid) begin
        lookup_data[bank] <= spare_data;
      end else if (advance && load[bank]) begin
        lookup_data[bank] <= selected;
      end
    end

    // A word loaded while the spare moves up waits in the spare.
    always_ff @(posedge clk) begin
      if (load[bank] && (spare_valid || !advance)) begin
        spare_data <= selected;
      end
    end

    // credits
    // The returned credit and this cycle's grant both come late, from the
    // response queues and the arbiter, so they only pick among flags of the count.
    assign credits_up = credits + 5'd1;
    assign credits_down = credits - 5'd1;
    assign credits_nonzero = credits != '0;
    assign credits_not_one = credits != 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 5'(CREDITS);
        credit_available <= 1'b1;
      end else begin
        if (load[bank] == credit_return[bank]) begin
          credits <= credits;
        end else if (load[bank]) begin
          credits <= credits_down;
        end else begin
          credits <= credits_up;
        end
        if (credit_return[bank]) begin
          credit_available <= !load[bank] || credits_nonzero;
        end else begin
          credit_available <= load[bank] ? credits_not_one : credits_nonzero;
        end
      end
    end

    credit_flag : assert property (@(posedge clk) disable iff (!rst_n) credit_available == (credits != '0));

    credit_bound : assert property (@(posedge clk) disable iff (!rst_n) credits <= 5'(CREDITS));
    spare_order : assert property (@(posedge clk) disable iff (!rst_n) spare_valid |-> lookup_valid[bank]);
  end

  // grants seen by each core
  always_comb begin
    core_taken = '0;
    for (int bank = 0; bank < 8; bank++) begin
      core_taken = core_taken | grant[bank];
    end
  end

endmodule
