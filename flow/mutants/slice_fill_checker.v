// Asserts the invariants of slice_fill_invariants.sv as one property (read by
// read_verilog -formal, because read_slang must ignore the RTL's own assertions)
module slice_fill_checker(input [23:0] ok);
  always @* invariants: assert (&ok);
endmodule
