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

endmodule
