// axi_clk: the core clock gated open every other cycle by a toggle register.
// The gate stays open while rst_n is low, so the AXI domain takes its reset on
// clk edges, while the phase output stays low so that a master outside never
// sees a mark closer than two cycles to the one before.
module stlb_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_edge,
  output logic axi_clk_phase
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // The port has its own copy of the toggle, placed at the east edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_clk_phase <= 1'b0;
    end else begin
      axi_clk_phase <= !axi_clk_phase;
    end
  end

  stlb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(toggle || !rst_n),
    .test_enable(test_mode),
    .gated_clk(axi_clk)
  );

  assign axi_edge = toggle;

endmodule
