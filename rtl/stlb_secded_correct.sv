// Single-error correction and double-error detection of a tag word from its syndrome
module stlb_secded_correct
  import stlb_pkg::*;
(
  input  logic [TAG_WORD_W-1:0] word,
  input  logic [5:0] syndrome,
  input  logic parity,
  output logic [TAG_WORD_W-1:0] corrected,
  output logic single_error,
  output logic double_error
);

  // same bit placement as stlb_secded_syndrome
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

  logic [TAG_WORD_W-1:0] flip;

  // an odd overall parity is a single error at the position the syndrome names
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

  for (genvar k = 0; k < TAG_WORD_W; k++) begin : g_bit
    localparam logic [5:0] POSITION = 6'(code_position(k));
    assign flip[k] = parity && (syndrome == POSITION);
  end

  assign corrected = word ^ flip;

endmodule
