// Types and helpers of the Naas-STLB testbench
package stlb_tb_pkg;
  import stlb_pkg::*;

  localparam int CORES = 8;
  localparam int BANKS = 8;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_INJECT_CONTROL = 12'h008;
  localparam logic [11:0] REG_INJECT_MASK_LOW = 12'h010;
  localparam logic [11:0] REG_INJECT_MASK_HIGH = 12'h014;
  localparam logic [11:0] REG_COUNT_CORRECTED = 12'h020;
  localparam logic [11:0] REG_COUNT_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_COUNT_WALKS = 12'h028;
  localparam logic [11:0] REG_COUNT_SHOOTDOWNS = 12'h02C;
  localparam logic [11:0] REG_COUNT_REVERSE_EVICTIONS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5354_4C42;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // injection targets
  localparam logic [1:0] TARGET_TAG = 2'd0;
  localparam logic [1:0] TARGET_DATA = 2'd1;
  localparam logic [1:0] TARGET_REVERSE = 2'd2;

  // One mapping of a page in the walker's table. It may be returned from
  // its creation up to the edge at which the shootdown that replaced it is
  // acknowledged.
  typedef struct {
    longint key;
    bit valid;
    bit large_page;
    bit global_page;
    bit enclave;
    bit [PERM_W-1:0] perm;
    bit [PPN_W-1:0] ppn;
    longint created;
    longint retired;
    longint retire_by;
    int previous;
  } version_t;

  // request waiting at a core port
  typedef struct {
    request_t request;
    longint not_before;
    longint tag;
    bit presented;
  } queued_request_t;

  // lookup accepted by the block
  typedef struct {
    request_t request;
    int core;
    longint tag;
    longint accepted;
    longint first_seen;
  } lookup_t;

  // walk seen on walk_req
  typedef struct {
    longint seq;
    walk_request_t request;
    walk_fill_t fill;
    longint requested;
    longint due;
  } walk_t;

  // shootdown, from request to acknowledge
  typedef struct {
    shootdown_t request;
    longint seq;
    int expect_removed;
    longint requested;
    longint accepted;
    longint ack_seen;
    longint walk_limit;
    longint walks_done;
    bit dropped;
  } shootdown_item_t;

  // AXI4-Lite transfer
  typedef struct {
    bit write;
    logic [AXI_ADDR_W-1:0] address;
    logic [AXI_DATA_W-1:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    longint seq;
  } axi_item_t;

  // completed transfer
  typedef struct {
    bit aborted;
    logic [1:0] resp;
    logic [AXI_DATA_W-1:0] data;
  } axi_result_t;

  function automatic logic [2:0] vpn_hash(logic [VPN_W-1:0] vpn);
    logic [2:0] h;
    h = '0;
    for (int i = 0; i < 12; i++) h ^= vpn[3*i +: 3];
    return h;
  endfunction

  // bank = {slice, sub-bank}
  function automatic int bank_of(logic [VPN_W-1:0] vpn);
    logic [2:0] h;
    h = vpn_hash(vpn);
    return int'({h[1:0], h[2]});
  endfunction

  // flip one 3-bit group of the vpn so that it hashes to the bank
  function automatic logic [VPN_W-1:0] steer_vpn(logic [VPN_W-1:0] vpn, int bank, int group);
    logic [2:0] want;
    logic [VPN_W-1:0] result;
    want = {bank[0], bank[2:1]};
    result = vpn;
    result[3*group +: 3] = result[3*group +: 3] ^ vpn_hash(vpn) ^ want;
    return result;
  endfunction

  function automatic longint page_key(bit large_page, bit global_page, logic [ASID_W-1:0] asid,
                                      logic [VPN_W-1:0] vpn);
    logic [VPN_W-1:0] page;
    page = large_page ? {9'd0, vpn[VPN_W-1:9]} : vpn;
    return longint'({large_page, global_page, (global_page ? 16'd0 : asid), page});
  endfunction

  function automatic longint context_key(logic [ASID_W-1:0] asid, logic [EID_W-1:0] eid,
                                         logic [VPN_W-1:0] vpn);
    return longint'({asid, eid, vpn});
  endfunction

  // checks that turn a matching entry into FAULT
  function automatic bit access_denied(request_t request, logic [PERM_W-1:0] perm, bit enclave);
    if ((request.access & ~perm[2:0]) != 3'd0) return 1'b1;
    if (request.user && !perm[PERM_USER]) return 1'b1;
    if (enclave && request.eid == '0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [PPN_W-1:0] answer_ppn(version_t version, logic [VPN_W-1:0] vpn);
    if (version.large_page) return {version.ppn[PPN_W-1:9], vpn[8:0]};
    return version.ppn;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_HIT: return "HIT";
      STATUS_FAULT: return "FAULT";
      STATUS_RETRY: return "RETRY";
      default: return "ERROR";
    endcase
  endfunction

endpackage
