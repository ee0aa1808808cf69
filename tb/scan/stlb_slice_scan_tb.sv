// Scan shift bench of the slice netlist
module stlb_slice_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = !clk;

  stlb_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_driver #(.CHAINS(8)) u_driver (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
