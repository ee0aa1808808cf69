// Naas-STLB top level: core ports, crossbars, sequencer, reverse index,
// registers and the four placed slices.
module stlb_top
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // core 0
  input  logic core0_req_valid,
  output logic core0_req_ready,
  input  logic [REQ_W-1:0] core0_req_data,
  output logic core0_rsp_valid,
  input  logic core0_rsp_ready,
  output logic [RSP_W-1:0] core0_rsp_data,
  // core 1
  input  logic core1_req_valid,
  output logic core1_req_ready,
  input  logic [REQ_W-1:0] core1_req_data,
  output logic core1_rsp_valid,
  input  logic core1_rsp_ready,
  output logic [RSP_W-1:0] core1_rsp_data,
  // core 2
  input  logic core2_req_valid,
  output logic core2_req_ready,
  input  logic [REQ_W-1:0] core2_req_data,
  output logic core2_rsp_valid,
  input  logic core2_rsp_ready,
  output logic [RSP_W-1:0] core2_rsp_data,
  // core 3
  input  logic core3_req_valid,
  output logic core3_req_ready,
  input  logic [REQ_W-1:0] core3_req_data,
  output logic core3_rsp_valid,
  input  logic core3_rsp_ready,
  output logic [RSP_W-1:0] core3_rsp_data,
  // core 4
  input  logic core4_req_valid,
  output logic core4_req_ready,
  input  logic [REQ_W-1:0] core4_req_data,
  output logic core4_rsp_valid,
  input  logic core4_rsp_ready,
  output logic [RSP_W-1:0] core4_rsp_data,
  // core 5
  input  logic core5_req_valid,
  output logic core5_req_ready,
  input  logic [REQ_W-1:0] core5_req_data,
  output logic core5_rsp_valid,
  input  logic core5_rsp_ready,
  output logic [RSP_W-1:0] core5_rsp_data,
  // core 6
  input  logic core6_req_valid,
  output logic core6_req_ready,
  input  logic [REQ_W-1:0] core6_req_data,
  output logic core6_rsp_valid,
  input  logic core6_rsp_ready,
  output logic [RSP_W-1:0] core6_rsp_data,
  // core 7
  input  logic core7_req_valid,
  output logic core7_req_ready,
  input  logic [REQ_W-1:0] core7_req_data,
  output logic core7_rsp_valid,
  input  logic core7_rsp_ready,
  output logic [RSP_W-1:0] core7_rsp_data,
  // walker
  output logic walk_req_valid,
  input  logic walk_req_ready,
  output logic [WALK_REQ_W-1:0] walk_req_data,
  input  logic walk_fill_valid,
  output logic walk_fill_ready,
  input  logic [WALK_FILL_W-1:0] walk_fill_data,

  // shootdown
  input  logic sd_req_valid,
  output logic sd_req_ready,
  input  logic [SD_REQ_W-1:0] sd_req_data,
  output logic sd_ack_valid,
  input  logic sd_ack_ready,
  output logic [SD_ACK_W-1:0] sd_ack_data,

  // AXI4-Lite slave on axi_clk
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [AXI_DATA_W-1:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [AXI_DATA_W-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic axi_clk_phase,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Reset registers. Each samples rst_n at the pin, so the reset reaches the
  // top's logic and the slices one cycle later than the pin sees it. The
  // handshake outputs are gated by copies of their own, one per port group,
  // so they still drop after the first edge that samples rst_n low.
  logic reset_n;
  logic [SLICES-1:0] slice_reset_n;
  logic [7:0] core_output_enable;
  logic control_output_enable;
  logic phase_output_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_reset_n <= {SLICES{rst_n}};
    core_output_enable <= {8{rst_n}};
    control_output_enable <= rst_n;
    phase_output_enable <= rst_n;
  end

  // clocking
  logic axi_clk;
  logic axi_clk_phase_internal;
  logic axi_edge;

  stlb_clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_edge(axi_edge),
    .axi_clk_phase(axi_clk_phase_internal)
  );

  assign axi_clk_phase = axi_clk_phase_internal && phase_output_enable;

  // core ports
  logic ports_open;
  logic [7:0] core_req_valid;
  logic [7:0] core_req_ready;
  logic [7:0][REQ_W-1:0] core_req_data;
  logic [7:0] core_rsp_valid;
  logic [7:0] core_rsp_ready;
  logic [7:0][RSP_W-1:0] core_rsp_data;
  logic [7:0] core_lookup_valid;
  logic [7:0][7:0] core_lookup_bank;
  logic [7:0][REQ_W-1:0] core_lookup_request;
  logic [7:0] core_lookup_taken;
  logic [7:0] core_push;
  logic [7:0][RSP_W-1:0] core_response;
  logic [7:0] core_mark;
  logic [7:0][1:0] core_age;
  logic [7:0] core_held;
  logic [7:0] core_marked;
  logic mark_responses;

  assign core_req_valid[0] = core0_req_valid;
  assign core0_req_ready = core_req_ready[0] && core_output_enable[0];
  assign core_req_data[0] = core0_req_data;
  assign core0_rsp_valid = core_rsp_valid[0] && core_output_enable[0];
  assign core_rsp_ready[0] = core0_rsp_ready;
  assign core0_rsp_data = core_rsp_data[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core1_req_ready = core_req_ready[1] && core_output_enable[1];
  assign core_req_data[1] = core1_req_data;
  assign core1_rsp_valid = core_rsp_valid[1] && core_output_enable[1];
  assign core_rsp_ready[1] = core1_rsp_ready;
  assign core1_rsp_data = core_rsp_data[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core2_req_ready = core_req_ready[2] && core_output_enable[2];
  assign core_req_data[2] = core2_req_data;
  assign core2_rsp_valid = core_rsp_valid[2] && core_output_enable[2];
  assign core_rsp_ready[2] = core2_rsp_ready;
  assign core2_rsp_data = core_rsp_data[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core3_req_ready = core_req_ready[3] && core_output_enable[3];
  assign core_req_data[3] = core3_req_data;
  assign core3_rsp_valid = core_rsp_valid[3] && core_output_enable[3];
  assign core_rsp_ready[3] = core3_rsp_ready;
  assign core3_rsp_data = core_rsp_data[3];

  assign core_req_valid[4] = core4_req_valid;
  assign core4_req_ready = core_req_ready[4] && core_output_enable[4];
  assign core_req_data[4] = core4_req_data;
  assign core4_rsp_valid = core_rsp_valid[4] && core_output_enable[4];
  assign core_rsp_ready[4] = core4_rsp_ready;
  assign core4_rsp_data = core_rsp_data[4];

  assign core_req_valid[5] = core5_req_valid;
  assign core5_req_ready = core_req_ready[5] && core_output_enable[5];
  assign core_req_data[5] = core5_req_data;
  assign core5_rsp_valid = core_rsp_valid[5] && core_output_enable[5];
  assign core_rsp_ready[5] = core5_rsp_ready;
  assign core5_rsp_data = core_rsp_data[5];

  assign core_req_valid[6] = core6_req_valid;
  assign core6_req_ready = core_req_ready[6] && core_output_enable[6];
  assign core_req_data[6] = core6_req_data;
  assign core6_rsp_valid = core_rsp_valid[6] && core_output_enable[6];
  assign core_rsp_ready[6] = core6_rsp_ready;
  assign core6_rsp_data = core_rsp_data[6];

  assign core_req_valid[7] = core7_req_valid;
  assign core7_req_ready = core_req_ready[7] && core_output_enable[7];
  assign core_req_data[7] = core7_req_data;
  assign core7_rsp_valid = core_rsp_valid[7] && core_output_enable[7];
  assign core_rsp_ready[7] = core7_rsp_ready;
  assign core7_rsp_data = core_rsp_data[7];

  stlb_core_port u_core_port0 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[0]),
    .req_ready(core_req_ready[0]),
    .req_data(core_req_data[0]),
    .rsp_valid(core_rsp_valid[0]),
    .rsp_ready(core_rsp_ready[0]),
    .rsp_data(core_rsp_data[0]),
    .lookup_valid(core_lookup_valid[0]),
    .lookup_bank(core_lookup_bank[0]),
    .lookup_request(core_lookup_request[0]),
    .lookup_taken(core_lookup_taken[0]),
    .response_push(core_push[0]),
    .response_data(core_response[0]),
    .response_mark(core_mark[0]),
    .response_age(core_age[0]),
    .mark_all(mark_responses),
    .response_held(core_held[0]),
    .response_marked(core_marked[0])
  );

  stlb_core_port u_core_port1 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[1]),
    .req_ready(core_req_ready[1]),
    .req_data(core_req_data[1]),
    .rsp_valid(core_rsp_valid[1]),
    .rsp_ready(core_rsp_ready[1]),
    .rsp_data(core_rsp_data[1]),
    .lookup_valid(core_lookup_valid[1]),
    .lookup_bank(core_lookup_bank[1]),
    .lookup_request(core_lookup_request[1]),
    .lookup_taken(core_lookup_taken[1]),
    .response_push(core_push[1]),
    .response_data(core_response[1]),
    .response_mark(core_mark[1]),
    .response_age(core_age[1]),
    .mark_all(mark_responses),
    .response_held(core_held[1]),
    .response_marked(core_marked[1])
  );

  stlb_core_port u_core_port2 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[2]),
    .req_ready(core_req_ready[2]),
    .req_data(core_req_data[2]),
    .rsp_valid(core_rsp_valid[2]),
    .rsp_ready(core_rsp_ready[2]),
    .rsp_data(core_rsp_data[2]),
    .lookup_valid(core_lookup_valid[2]),
    .lookup_bank(core_lookup_bank[2]),
    .lookup_request(core_lookup_request[2]),
    .lookup_taken(core_lookup_taken[2]),
    .response_push(core_push[2]),
    .response_data(core_response[2]),
    .response_mark(core_mark[2]),
    .response_age(core_age[2]),
    .mark_all(mark_responses),
    .response_held(core_held[2]),
    .response_marked(core_marked[2])
  );

  stlb_core_port u_core_port3 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[3]),
    .req_ready(core_req_ready[3]),
    .req_data(core_req_data[3]),
    .rsp_valid(core_rsp_valid[3]),
    .rsp_ready(core_rsp_ready[3]),
    .rsp_data(core_rsp_data[3]),
    .lookup_valid(core_lookup_valid[3]),
    .lookup_bank(core_lookup_bank[3]),
    .lookup_request(core_lookup_request[3]),
    .lookup_taken(core_lookup_taken[3]),
    .response_push(core_push[3]),
    .response_data(core_response[3]),
    .response_mark(core_mark[3]),
    .response_age(core_age[3]),
    .mark_all(mark_responses),
    .response_held(core_held[3]),
    .response_marked(core_marked[3])
  );

  stlb_core_port u_core_port4 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[4]),
    .req_ready(core_req_ready[4]),
    .req_data(core_req_data[4]),
    .rsp_valid(core_rsp_valid[4]),
    .rsp_ready(core_rsp_ready[4]),
    .rsp_data(core_rsp_data[4]),
    .lookup_valid(core_lookup_valid[4]),
    .lookup_bank(core_lookup_bank[4]),
    .lookup_request(core_lookup_request[4]),
    .lookup_taken(core_lookup_taken[4]),
    .response_push(core_push[4]),
    .response_data(core_response[4]),
    .response_mark(core_mark[4]),
    .response_age(core_age[4]),
    .mark_all(mark_responses),
    .response_held(core_held[4]),
    .response_marked(core_marked[4])
  );

  stlb_core_port u_core_port5 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[5]),
    .req_ready(core_req_ready[5]),
    .req_data(core_req_data[5]),
    .rsp_valid(core_rsp_valid[5]),
    .rsp_ready(core_rsp_ready[5]),
    .rsp_data(core_rsp_data[5]),
    .lookup_valid(core_lookup_valid[5]),
    .lookup_bank(core_lookup_bank[5]),
    .lookup_request(core_lookup_request[5]),
    .lookup_taken(core_lookup_taken[5]),
    .response_push(core_push[5]),
    .response_data(core_response[5]),
    .response_mark(core_mark[5]),
    .response_age(core_age[5]),
    .mark_all(mark_responses),
    .response_held(core_held[5]),
    .response_marked(core_marked[5])
  );

  stlb_core_port u_core_port6 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[6]),
    .req_ready(core_req_ready[6]),
    .req_data(core_req_data[6]),
    .rsp_valid(core_rsp_valid[6]),
    .rsp_ready(core_rsp_ready[6]),
    .rsp_data(core_rsp_data[6]),
    .lookup_valid(core_lookup_valid[6]),
    .lookup_bank(core_lookup_bank[6]),
    .lookup_request(core_lookup_request[6]),
    .lookup_taken(core_lookup_taken[6]),
    .response_push(core_push[6]),
    .response_data(core_response[6]),
    .response_mark(core_mark[6]),
    .response_age(core_age[6]),
    .mark_all(mark_responses),
    .response_held(core_held[6]),
    .response_marked(core_marked[6])
  );

  stlb_core_port u_core_port7 (
    .clk(clk),
    .rst_n(reset_n),
    .ports_open(ports_open),
    .req_valid(core_req_valid[7]),
    .req_ready(core_req_ready[7]),
    .req_data(core_req_data[7]),
    .rsp_valid(core_rsp_valid[7]),
    .rsp_ready(core_rsp_ready[7]),
    .rsp_data(core_rsp_data[7]),
    .lookup_valid(core_lookup_valid[7]),
    .lookup_bank(core_lookup_bank[7]),
    .lookup_request(core_lookup_request[7]),
    .lookup_taken(core_lookup_taken[7]),
    .response_push(core_push[7]),
    .response_data(core_response[7]),
    .response_mark(core_mark[7]),
    .response_age(core_age[7]),
    .mark_all(mark_responses),
    .response_held(core_held[7]),
    .response_marked(core_marked[7])
  );

  // crossbars
  logic [7:0] lookup_valid;
  logic [7:0] lookup_ready;
  logic [7:0][LOOKUP_W-1:0] lookup_data;
  logic [7:0] response_valid;
  logic [7:0][RESPONSE_W-1:0] response_data;
  logic [7:0] credit_return;
  logic [7:0] queue_held;
  logic [7:0] queue_marked;

  stlb_request_xbar u_request_xbar (
    .clk(clk),
    .rst_n(reset_n),
    .core_valid(core_lookup_valid),
    .core_bank(core_lookup_bank),
    .core_request(core_lookup_request),
    .core_taken(core_lookup_taken),
    .credit_return(credit_return),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_data(lookup_data)
  );

  stlb_response_xbar u_response_xbar (
    .clk(clk),
    .rst_n(reset_n),
    .response_valid(response_valid),
    .response_data(response_data),
    .credit_return(credit_return),
    .core_push(core_push),
    .core_response(core_response),
    .core_mark(core_mark),
    .core_age(core_age),
    .mark_all(mark_responses),
    .queue_held(queue_held),
    .queue_marked(queue_marked)
  );

  // slices
  logic [SLICES-1:0] slice_walk_valid;
  logic [SLICES-1:0] slice_walk_ready;
  logic [SLICES-1:0][SLICE_WALK_W-1:0] slice_walk_data;
  logic [SLICES-1:0] maint_valid;
  logic [SLICES-1:0][MAINT_W-1:0] maint_data;
  logic [SLICES-1:0] report_valid;
  logic [SLICES-1:0] report_ready;
  logic [SLICES-1:0][REPORT_W-1:0] report_data;
  logic [TAG_WORD_W-1:0] inject_mask;
  logic [TAG_WORD_W-1:0] inject_mask_east;
  logic [TAG_WORD_W-1:0] fill_mask;
  logic [TAG_WORD_W-1:0] fill_mask_east;
  logic inject_busy;
  logic [2*SLICES-1:0] event_corrected;
  logic [2*SLICES-1:0] event_uncorrectable;
  logic [SLICES-1:0] slice_init_done;
  logic [SLICES-1:0][7:0] slice_scan_in;
  logic [SLICES-1:0][7:0] slice_scan_out;

  stlb_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .lookup_valid(lookup_valid[1:0]),
    .lookup_ready(lookup_ready[1:0]),
    .lookup_data(lookup_data[1:0]),
    .response_valid(response_valid[1:0]),
    .response_data(response_data[1:0]),
    .walk_valid(slice_walk_valid[0]),
    .walk_ready(slice_walk_ready[0]),
    .walk_data(slice_walk_data[0]),
    .maint_valid(maint_valid[0]),
    .maint_data(maint_data[0]),
    .report_valid(report_valid[0]),
    .report_ready(report_ready[0]),
    .report_data(report_data[0]),
    .inject_mask(fill_mask),
    .event_corrected(event_corrected[1:0]),
    .event_uncorrectable(event_uncorrectable[1:0]),
    .init_done(slice_init_done[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  stlb_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .lookup_valid(lookup_valid[3:2]),
    .lookup_ready(lookup_ready[3:2]),
    .lookup_data(lookup_data[3:2]),
    .response_valid(response_valid[3:2]),
    .response_data(response_data[3:2]),
    .walk_valid(slice_walk_valid[1]),
    .walk_ready(slice_walk_ready[1]),
    .walk_data(slice_walk_data[1]),
    .maint_valid(maint_valid[1]),
    .maint_data(maint_data[1]),
    .report_valid(report_valid[1]),
    .report_ready(report_ready[1]),
    .report_data(report_data[1]),
    .inject_mask(fill_mask_east),
    .event_corrected(event_corrected[3:2]),
    .event_uncorrectable(event_uncorrectable[3:2]),
    .init_done(slice_init_done[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  stlb_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .lookup_valid(lookup_valid[5:4]),
    .lookup_ready(lookup_ready[5:4]),
    .lookup_data(lookup_data[5:4]),
    .response_valid(response_valid[5:4]),
    .response_data(response_data[5:4]),
    .walk_valid(slice_walk_valid[2]),
    .walk_ready(slice_walk_ready[2]),
    .walk_data(slice_walk_data[2]),
    .maint_valid(maint_valid[2]),
    .maint_data(maint_data[2]),
    .report_valid(report_valid[2]),
    .report_ready(report_ready[2]),
    .report_data(report_data[2]),
    .inject_mask(fill_mask),
    .event_corrected(event_corrected[5:4]),
    .event_uncorrectable(event_uncorrectable[5:4]),
    .init_done(slice_init_done[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  stlb_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .lookup_valid(lookup_valid[7:6]),
    .lookup_ready(lookup_ready[7:6]),
    .lookup_data(lookup_data[7:6]),
    .response_valid(response_valid[7:6]),
    .response_data(response_data[7:6]),
    .walk_valid(slice_walk_valid[3]),
    .walk_ready(slice_walk_ready[3]),
    .walk_data(slice_walk_data[3]),
    .maint_valid(maint_valid[3]),
    .maint_data(maint_data[3]),
    .report_valid(report_valid[3]),
    .report_ready(report_ready[3]),
    .report_data(report_data[3]),
    .inject_mask(fill_mask_east),
    .event_corrected(event_corrected[7:6]),
    .event_uncorrectable(event_uncorrectable[7:6]),
    .init_done(slice_init_done[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  // Slice scan chains pass one register each way at the top, so a chain in
  // shift is two flops longer than the slice's own. These registers are not
  // part of the top's chains.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_scan
    stlb_scan_stage u_scan_stage_in (
      .clk(clk),
      .data_in(scan_in[8*slice +: 8]),
      .data_out(slice_scan_in[slice])
    );

    stlb_scan_stage u_scan_stage_out (
      .clk(clk),
      .data_in(slice_scan_out[slice]),
      .data_out(scan_out[8*slice +: 8])
    );
  end

  // The top's own chains are stitched in layout.
  assign scan_out[39:32] = '0;

  // AXI protection is not used
  logic unused_inputs;
  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, scan_in[39:32]};

  // sequencer and reverse index
  logic reverse_sweep_done;
  logic job_push;
  logic job_insert;
  logic [2:0] job_index;
  logic [PPN_W-1:0] job_ppn;
  logic [LOCATION_W-1:0] job_location;
  logic job_space;
  logic lookup_start;
  logic [3:0] block_ready;
  logic [PPN_W-1:0] lookup_ppn;
  logic lookup_abort;
  logic reverse_idle;
  logic lookup_done;
  logic [REVERSE_WAYS-1:0] lookup_hits;
  logic [REVERSE_WAYS-1:0][LOCATION_W-1:0] lookup_locations;
  logic insert_done;
  logic [2:0] insert_index;
  logic victim_valid;
  logic [2:0] victim_index;
  logic [PPN_W-1:0] victim_ppn;
  logic [LOCATION_W-1:0] victim_location;
  logic inject_ready;
  logic [1:0] inject_target;
  logic inject_used_fill;
  logic inject_used_reverse;
  logic walk_event;
  logic shootdown_event;
  logic eviction_event;

  logic walk_req_valid_internal;
  logic walk_fill_ready_internal;
  logic sd_req_ready_internal;
  logic sd_ack_valid_internal;

  assign walk_req_valid = walk_req_valid_internal && control_output_enable;
  assign walk_fill_ready = walk_fill_ready_internal && control_output_enable;
  assign sd_req_ready = sd_req_ready_internal && control_output_enable;
  assign sd_ack_valid = sd_ack_valid_internal && control_output_enable;

  stlb_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .walk_req_valid(walk_req_valid_internal),
    .walk_req_ready(walk_req_ready),
    .walk_req_data(walk_req_data),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready_internal),
    .walk_fill_data(walk_fill_data),
    .sd_req_valid(sd_req_valid),
    .sd_req_ready(sd_req_ready_internal),
    .sd_req_data(sd_req_data),
    .sd_ack_valid(sd_ack_valid_internal),
    .sd_ack_ready(sd_ack_ready),
    .sd_ack_data(sd_ack_data),
    .slice_walk_valid(slice_walk_valid),
    .slice_walk_ready(slice_walk_ready),
    .slice_walk_data(slice_walk_data),
    .maint_valid(maint_valid),
    .maint_data(maint_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .slice_init_done(slice_init_done),
    .ports_open(ports_open),
    .reverse_sweep_done(reverse_sweep_done),
    .job_push(job_push),
    .job_insert(job_insert),
    .job_index(job_index),
    .job_ppn(job_ppn),
    .job_location(job_location),
    .job_space(job_space),
    .lookup_start(lookup_start),
    .block_ready(block_ready),
    .lookup_ppn(lookup_ppn),
    .lookup_abort(lookup_abort),
    .reverse_idle(reverse_idle),
    .lookup_done(lookup_done),
    .lookup_hits(lookup_hits),
    .lookup_locations(lookup_locations),
    .insert_done(insert_done),
    .insert_index(insert_index),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .victim_ppn(victim_ppn),
    .victim_location(victim_location),
    .responses_held(queue_held != '0 || core_held != '0),
    .responses_marked(queue_marked != '0 || core_marked != '0),
    .mark_responses(mark_responses),
    .inject_ready(inject_ready),
    .inject_target(inject_target),
    .inject_used(inject_used_fill),
    .inject_busy(inject_busy),
    .walk_event(walk_event),
    .shootdown_event(shootdown_event)
  );

  stlb_reverse_index u_reverse_index (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .sweep_done(reverse_sweep_done),
    .job_push(job_push),
    .job_insert(job_insert),
    .job_index(job_index),
    .job_ppn(job_ppn),
    .job_location(job_location),
    .job_space(job_space),
    .lookup_start(lookup_start),
    .block_ready(block_ready),
    .lookup_ppn(lookup_ppn),
    .lookup_abort(lookup_abort),
    .idle(reverse_idle),
    .lookup_done(lookup_done),
    .lookup_hits(lookup_hits),
    .lookup_locations(lookup_locations),
    .insert_done(insert_done),
    .insert_index(insert_index),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .victim_ppn(victim_ppn),
    .victim_location(victim_location),
    .inject_ready(inject_ready && inject_target == 2'd2),
    .inject_mask(inject_mask[REVERSE_WORD_W-1:0]),
    .inject_used(inject_used_reverse),
    .eviction_event(eviction_event)
  );

  // registers
  stlb_registers u_registers (
    .clk(clk),
    .axi_clk(axi_clk),
    .axi_edge(axi_edge),
    .rst_n(reset_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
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
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .init_done(ports_open),
    .inject_ready(inject_ready),
    .inject_target(inject_target),
    .inject_mask(inject_mask),
    .inject_mask_east(inject_mask_east),
    .inject_busy(inject_busy),
    .fill_mask(fill_mask),
    .fill_mask_east(fill_mask_east),
    .inject_used_fill(inject_used_fill),
    .inject_used_reverse(inject_used_reverse),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .walk_event(walk_event),
    .shootdown_event(shootdown_event),
    .eviction_event(eviction_event)
  );

endmodule
