// Asserts each invariant of top_init_invariants.sv (read by read_verilog -formal,
// because read_slang must ignore the RTL's own concurrent assertions)
module top_init_checker(input [7:0] ok);
  always @* ports_same: assert (ok[0]);
  always @* maint_same: assert (ok[1]);
  always @* resets_equal: assert (ok[2]);
  always @* init_equal: assert (ok[3]);
  always @* sweeps_equal: assert (ok[4]);
  always @* init_after_sweep: assert (ok[5]);
  always @* mutant_later: assert (ok[6]);
  always @* quiet_in_sweep: assert (ok[7]);
endmodule
