// Port rules of stlb_slice that the proof of survivor 18 of the slice's draw
// takes as given. mutant_proofs.py includes this file in the body of its
// wrapper. Once a rule is broken, violated stays 1 and no invariant is judged,
// and nothing is judged before the first edge that samples rst_n low.
  logic [31:0] outstanding;
  logic [2:0] commands;
  logic violated;
  logic started;

  wire walk_taken = walk_valid && walk_ready;
  wire walk_bank = walk_data[64];
  wire [3:0] walk_entry = walk_data[63:60];
  wire fill_in = maint_valid && maint_data[63:60] == MAINT_FILL;
  wire fill_bank = maint_data[41];
  wire [3:0] fill_entry = maint_data[40:37];
  wire ack_out = report_valid && report_ready && report_data[46:45] == REPORT_ACK;

  // A fill names a walk that the top has taken and that has had no fill yet,
  // and the sequencer keeps at most four commands without their acknowledge.
  wire legal = !rst_n || ((!fill_in || outstanding[{fill_bank, fill_entry}])
                          && (!maint_valid || commands < 3'd4 || ack_out));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      commands <= '0;
    end else begin
      if (fill_in) outstanding[{fill_bank, fill_entry}] <= 1'b0;
      if (walk_taken) outstanding[{walk_bank, walk_entry}] <= 1'b1;
      commands <= commands + 3'(maint_valid) - 3'(ack_out);
    end
  end

  always_ff @(posedge clk) violated <= violated || !legal;
  always_ff @(posedge clk) started <= started || !rst_n;

  wire skip = violated || !started;
