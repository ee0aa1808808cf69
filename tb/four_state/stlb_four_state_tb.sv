// Control outputs of stlb_top after each reset, from an unknown start
module stlb_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import stlb_pkg::*;

  localparam int CORES = 8;
  localparam int CHECK_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;

  // Data inputs stay unknown throughout, so that a control output that
  // depends on data under a low valid shows up as well.
  logic [CORES-1:0] req_valid = '0;
  logic [CORES-1:0] req_ready;
  logic [REQ_W-1:0] req_data [CORES];
  logic [CORES-1:0] rsp_valid;
  logic [CORES-1:0] rsp_ready = '1;
  logic [RSP_W-1:0] rsp_data [CORES];
  logic walk_req_valid;
  logic walk_req_ready = 1'b1;
  logic [WALK_REQ_W-1:0] walk_req_data;
  logic walk_fill_valid = 1'b0;
  logic walk_fill_ready;
  logic [WALK_FILL_W-1:0] walk_fill_data = 'x;
  logic sd_req_valid = 1'b0;
  logic sd_req_ready;
  logic [SD_REQ_W-1:0] sd_req_data = 'x;
  logic sd_ack_valid;
  logic sd_ack_ready = 1'b1;
  logic [SD_ACK_W-1:0] sd_ack_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = 'x;
  logic [2:0] s_axi_awprot = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [AXI_DATA_W-1:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = 'x;
  logic [2:0] s_axi_arprot = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [AXI_DATA_W-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_clk_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = 'x;
  logic [39:0] scan_out;

  initial begin
    for (int core = 0; core < CORES; core++) begin
      req_data[core] = 'x;
    end
  end

  // core clock, 0.900 ns
  always #0.45 clk = !clk;

  stlb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_data(req_data[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_data(rsp_data[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_data(req_data[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_data(rsp_data[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_data(req_data[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_data(rsp_data[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_data(req_data[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_data(rsp_data[3]),
    .core4_req_valid(req_valid[4]),
    .core4_req_ready(req_ready[4]),
    .core4_req_data(req_data[4]),
    .core4_rsp_valid(rsp_valid[4]),
    .core4_rsp_ready(rsp_ready[4]),
    .core4_rsp_data(rsp_data[4]),
    .core5_req_valid(req_valid[5]),
    .core5_req_ready(req_ready[5]),
    .core5_req_data(req_data[5]),
    .core5_rsp_valid(rsp_valid[5]),
    .core5_rsp_ready(rsp_ready[5]),
    .core5_rsp_data(rsp_data[5]),
    .core6_req_valid(req_valid[6]),
    .core6_req_ready(req_ready[6]),
    .core6_req_data(req_data[6]),
    .core6_rsp_valid(rsp_valid[6]),
    .core6_rsp_ready(rsp_ready[6]),
    .core6_rsp_data(rsp_data[6]),
    .core7_req_valid(req_valid[7]),
    .core7_req_ready(req_ready[7]),
    .core7_req_data(req_data[7]),
    .core7_rsp_valid(rsp_valid[7]),
    .core7_rsp_ready(rsp_ready[7]),
    .core7_rsp_data(rsp_data[7]),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_data(walk_req_data),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_data(walk_fill_data),
    .sd_req_valid(sd_req_valid),
    .sd_req_ready(sd_req_ready),
    .sd_req_data(sd_req_data),
    .sd_ack_valid(sd_ack_valid),
    .sd_ack_ready(sd_ack_ready),
    .sd_ack_data(sd_ack_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_clk_phase(axi_clk_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown control outputs
  int unknown_count = 0;
  int checked_cycles = 0;
  int cycle = 0;
  int ready_cycle = -1;
  string phase = "reset";
  int unknown_cycles [string];
  int first_cycle [string];
  string first_phase [string];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_cycle[name] = cycle;
        first_phase[name] = phase;
      end
      unknown_cycles[name]++;
    end
  endfunction

  function automatic void check_controls();
    for (int core = 0; core < CORES; core++) begin
      check($sformatf("core%0d_req_ready", core), req_ready[core]);
      check($sformatf("core%0d_rsp_valid", core), rsp_valid[core]);
    end
    check("walk_req_valid", walk_req_valid);
    check("walk_fill_ready", walk_fill_ready);
    check("sd_req_ready", sd_req_ready);
    check("sd_ack_valid", sd_ack_valid);
    check("s_axi_awready", s_axi_awready);
    check("s_axi_wready", s_axi_wready);
    check("s_axi_bvalid", s_axi_bvalid);
    check("s_axi_arready", s_axi_arready);
    check("s_axi_rvalid", s_axi_rvalid);
    check("axi_clk_phase", axi_clk_phase);
    for (int scan_bit = 0; scan_bit < 40; scan_bit++) begin
      check($sformatf("scan_out[%0d]", scan_bit), scan_out[scan_bit]);
    end
    if (ready_cycle < 0 && req_ready === '1 && walk_fill_ready === 1'b1 && sd_req_ready === 1'b1) begin
      ready_cycle = cycle;
    end
    checked_cycles++;
  endfunction

  // Outputs are read at the falling edge, half a cycle after the edge that
  // set them.
  task automatic watch(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_controls();
    end
  endtask

  // Resets at their minimum lengths: 4 clk cycles for rst_n and 2 axi_clk
  // cycles (4 clk cycles) for s_axi_aresetn.
  initial begin
    string reset_name;
    if (!$value$plusargs("reset=%s", reset_name)) begin
      reset_name = "block";
    end
    if (reset_name != "block" && reset_name != "both") begin
      $fatal(1, "unknown +reset=%s", reset_name);
    end

    rst_n = 1'b0;
    s_axi_aresetn = reset_name == "both" ? 1'b0 : 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    @(posedge clk);

    phase = {"after ", reset_name == "both" ? "rst_n and s_axi_aresetn" : "rst_n"};
    watch(CHECK_CYCLES);

    phase = "in s_axi_aresetn";
    s_axi_aresetn = 1'b0;
    watch(4);
    s_axi_aresetn = 1'b1;
    phase = "after s_axi_aresetn";
    watch(CHECK_CYCLES / 4);

    foreach (unknown_cycles[name]) begin
      $display("UNKNOWN %s in %0d cycles, first at cycle %0d (%s)", name, unknown_cycles[name],
               first_cycle[name], first_phase[name]);
    end
    $display("NOTE core, walker and shootdown ports ready from cycle %0d", ready_cycle);
    $display("FOUR STATE %s: %0d unknown control outputs in %0d cycles after reset (+reset=%s)",
             unknown_count == 0 ? "PASS" : "FAIL", unknown_count, checked_cycles, reset_name);
    if (unknown_count != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "watchdog: the bench did not finish");
  end

endmodule
