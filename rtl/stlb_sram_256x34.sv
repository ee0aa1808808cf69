// Single-port 256x34 SRAM; read data is valid the cycle after a read
// The memory's clock passes a clock gate only in cycles in which the memory is
// read or written, with the chip enable itself as the gate's enable: the
// memory's view charges its access energy on every clock edge, enabled or
// not. test_enable holds the gate open in the scan modes. Without an edge the
// read data holds the last word read.
module stlb_sram_256x34 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic memory_clk;

  stlb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(memory_clk)
  );

  fakeram7_256x34 u_macro (
    .clk(memory_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
