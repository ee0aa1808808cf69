// Tree pseudo-LRU bits of one sub-bank, one row of three bits per set
module stlb_plru_table
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic [SET_W-1:0] read_set,
  output logic [2:0] read_bits,
  input  logic write_valid,
  input  logic [SET_W-1:0] write_set,
  input  logic [2:0] write_mask,
  input  logic [2:0] write_bits
);

  // Bit 0 picks the pair to evict next (1: ways 2 and 3), bit 1 the way in the
  // low pair and bit 2 the way in the high pair. An access writes only the bits
  // on its path, so no read is needed before the write.
  logic [2:0] rows [SETS];

  for (genvar set = 0; set < SETS; set++) begin : g_row
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      always_ff @(posedge clk) begin
        if (write_valid && write_set == SET_W'(set) && write_mask[bit_index]) begin
          rows[set][bit_index] <= write_bits[bit_index];
        end
      end
    end
  end

  assign read_bits = rows[read_set];

endmodule
