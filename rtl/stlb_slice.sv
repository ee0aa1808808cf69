// Hardened slice: SUB_BANKS lookup sub-banks with their miss-merge queues,
// the shared large-page array and the maintenance port of the sequencer.
module stlb_slice
  import stlb_pkg::*;
#(
  parameter int SUB_BANKS = 2
) (
  input  logic clk,
  input  logic rst_n,

  // lookups from the request crossbar, one per sub-bank
  input  logic [SUB_BANKS-1:0] lookup_valid,
  output logic [SUB_BANKS-1:0] lookup_ready,
  input  logic [SUB_BANKS*LOOKUP_W-1:0] lookup_data,

  // responses to the response queues; the top always has room
  output logic [SUB_BANKS-1:0] response_valid,
  output logic [SUB_BANKS*RESPONSE_W-1:0] response_data,

  // merged walker misses
  output logic walk_valid,
  input  logic walk_ready,
  output logic [SLICE_WALK_W-1:0] walk_data,

  // ordered maintenance channel from the sequencer
  input  logic maint_valid,
  input  logic [MAINT_W-1:0] maint_data,

  // reports back to the sequencer, in command order
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,

  // error injection and events
  input  logic [TAG_WORD_W-1:0] inject_mask,
  output logic [SUB_BANKS-1:0] event_corrected,
  output logic [SUB_BANKS-1:0] event_uncorrectable,
  output logic init_done,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

endmodule
