// Syndrome and overall parity of a (64,57) extended Hamming tag word
module stlb_secded_syndrome
  import stlb_pkg::*;
(
  input  logic [TAG_WORD_W-1:0] word,
  output logic [5:0] syndrome,
  output logic parity
);

  // Data bits sit at the code positions that are not powers of two, check bit j
  // at position 2**j, and the overall parity bit at position 0.
  function automatic int unsigned code_position(int unsigned bit_index);
    int unsigned count;
    count = 0;
    if (bit_index == TAG_WORD_W - 1) begin
      return 0;
    end
    if (bit_index >= TAG_DATA_W) begin
      return 1 << (bit_index - TAG_DATA_W);
    end
    for (int unsigned position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [TAG_WORD_W-1:0] check_mask(int unsigned check_bit);
    logic [TAG_WORD_W-1:0] mask;
    for (int unsigned bit_index = 0; bit_index < TAG_WORD_W; bit_index++) begin
      mask[bit_index] = ((code_position(bit_index) >> check_bit) & 1) != 0;
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [TAG_WORD_W-1:0] MASK = check_mask(j);
    assign syndrome[j] = ^(word & MASK);
  end

  assign parity = ^word;

endmodule
