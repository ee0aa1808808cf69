// Retiming register on a slice scan chain between a top port and the slice.
// It has no reset and is no part of the function, so the layout's scan swap
// must leave it out of the top's own chains.
module stlb_scan_stage #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
