// Pseudo-random shift pattern for every chain, with a log line per cycle
module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int cycles;
  logic [31:0] lfsr [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h7f4a_7c15 ^ (32'h9e37_79b9 * (chain + 1));
    end
    scan_in = '0;

    // The inputs change at the falling edge and the outputs are read there,
    // half a shift period away from every capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hd000_0001 : 32'h0);
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
