// Naas-STLB shared widths, encodings and word formats
package stlb_pkg;

  // address and context fields
  localparam int VPN_W = 36;
  localparam int PPN_W = 28;
  localparam int ASID_W = 16;
  localparam int EID_W = 8;
  localparam int ID_W = 8;
  localparam int CORE_W = 3;
  localparam int PERM_W = 5;

  // core request and response
  localparam int REQ_W = 72;
  localparam int RSP_W = 48;

  // slice geometry
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int TAG_W = 28;
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_W = 4;
  localparam int LARGE_ENTRIES = 32;
  localparam int LARGE_W = 5;

  // memory words
  localparam int TAG_WORD_W = 64;
  localparam int TAG_DATA_W = 57;
  localparam int DATA_WORD_W = 34;
  localparam int LARGE_WORD_W = 46;
  localparam int REVERSE_WORD_W = 34;
  localparam int REVERSE_WAYS = 16;
  localparam int REVERSE_TAG_W = 20;
  localparam int LOCATION_W = 13;

  // slice ports
  localparam int LOOKUP_W = CORE_W + REQ_W;
  localparam int RESPONSE_W = CORE_W + RSP_W;
  localparam int SLICE_WALK_W = 1 + MISS_W + EID_W + ASID_W + VPN_W;
  localparam int MAINT_W = 64;
  localparam int REPORT_W = 47;
  localparam int MAINT_DEPTH = 4;

  // top ports
  localparam int WALK_ID_W = 2 + 1 + MISS_W;
  localparam int WALK_REQ_W = WALK_ID_W + EID_W + ASID_W + VPN_W;
  localparam int WALK_FILL_W = 44;
  localparam int SD_REQ_W = 64;
  localparam int SD_ACK_W = 8;
  localparam int AXI_ADDR_W = 12;
  localparam int AXI_DATA_W = 32;

  // request: {user, access[2:0], id, eid, asid, vpn}
  typedef struct packed {
    logic user;
    logic [2:0] access;
    logic [ID_W-1:0] id;
    logic [EID_W-1:0] eid;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
  } request_t;

  // access bits in a request, and the low three permission bits
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_EXECUTE = 2;
  localparam int PERM_USER = 3;
  localparam int PERM_DIRTY = 4;

  // response status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // response: {bank, corrected, status, large, perm, ppn, id}
  typedef struct packed {
    logic [2:0] bank;
    logic corrected;
    logic [1:0] status;
    logic large_page;
    logic [PERM_W-1:0] perm;
    logic [PPN_W-1:0] ppn;
    logic [ID_W-1:0] id;
  } response_t;

  // tag word payload, protected by a (64,57) SEC-DED code
  typedef struct packed {
    logic [1:0] reserved;
    logic valid;
    logic [TAG_W-1:0] tag;
    logic [ASID_W-1:0] asid;
    logic [EID_W-1:0] eid;
    logic global_page;
    logic enclave;
  } tag_entry_t;

  // data word: {parity, perm, ppn}
  typedef struct packed {
    logic parity;
    logic [PERM_W-1:0] perm;
    logic [PPN_W-1:0] ppn;
  } data_entry_t;

  // reverse-index word: {valid, ppn[27:8], slice, sub-bank, set, way}
  typedef struct packed {
    logic valid;
    logic [REVERSE_TAG_W-1:0] tag;
    logic [1:0] slice;
    logic subbank;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } reverse_entry_t;

  // walker miss: {slice, sub-bank, entry, eid, asid, vpn}
  typedef struct packed {
    logic [1:0] slice;
    logic subbank;
    logic [MISS_W-1:0] entry;
    logic [EID_W-1:0] eid;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
  } walk_request_t;

  // walker fill: {slice, sub-bank, entry, fault, large, global, enclave, perm, ppn}
  typedef struct packed {
    logic [1:0] slice;
    logic subbank;
    logic [MISS_W-1:0] entry;
    logic fault;
    logic large_page;
    logic global_page;
    logic enclave;
    logic [PERM_W-1:0] perm;
    logic [PPN_W-1:0] ppn;
  } walk_fill_t;

  // shootdown operations
  localparam logic [3:0] SD_INV_PAGE = 4'd0;
  localparam logic [3:0] SD_INV_ASID = 4'd1;
  localparam logic [3:0] SD_INV_EID = 4'd2;
  localparam logic [3:0] SD_INV_ALL = 4'd3;
  localparam logic [3:0] SD_BLOCK = 4'd4;
  localparam logic [3:0] SD_REMOVE = 4'd5;

  // shootdown request: {op, eid, asid, addr}; addr is a vpn, or a ppn in its low bits
  typedef struct packed {
    logic [3:0] op;
    logic [EID_W-1:0] eid;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] addr;
  } shootdown_t;

  // shootdown acknowledge: {copies removed, saturating; op}
  typedef struct packed {
    logic [3:0] removed;
    logic [3:0] op;
  } shootdown_ack_t;

  // maintenance commands, sequencer to slice
  localparam logic [3:0] MAINT_FILL = 4'd0;
  localparam logic [3:0] MAINT_INV_PAGE = 4'd1;
  localparam logic [3:0] MAINT_INV_ASID = 4'd2;
  localparam logic [3:0] MAINT_INV_EID = 4'd3;
  localparam logic [3:0] MAINT_INV_ALL = 4'd4;
  localparam logic [3:0] MAINT_INV_LOCATION = 4'd5;

  // fill payload, in the low bits of a command
  typedef struct packed {
    logic cache;
    logic inject_tag;
    logic inject_data;
    logic subbank;
    logic [MISS_W-1:0] entry;
    logic fault;
    logic large_page;
    logic global_page;
    logic enclave;
    logic [PERM_W-1:0] perm;
    logic [PPN_W-1:0] ppn;
  } maint_fill_t;

  // address, ASID, enclave or whole-slice invalidation payload
  typedef struct packed {
    logic [EID_W-1:0] eid;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0] vpn;
  } maint_invalidate_t;

  // invalidation at a forward location, checked against the entry's ppn
  typedef struct packed {
    logic subbank;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [PPN_W-1:0] ppn;
  } maint_location_t;

  // slice reports, in order, over one channel
  localparam logic [1:0] REPORT_ACK = 2'd0;
  localparam logic [1:0] REPORT_FILLED = 2'd1;
  localparam logic [1:0] REPORT_REMOVED = 2'd2;

  // report: {kind, removed count, large, sub-bank, set, way, ppn}
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] removed;
    logic enclave;
    logic large_page;
    logic subbank;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [PPN_W-1:0] ppn;
  } report_t;

endpackage
