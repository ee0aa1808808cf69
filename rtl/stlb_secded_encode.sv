// (64,57) extended Hamming encoder for tag words
module stlb_secded_encode
  import stlb_pkg::*;
(
  input  logic [TAG_DATA_W-1:0] data,
  output logic [TAG_WORD_W-1:0] word
);

  logic [5:0] check;
  logic data_parity;

  // with the check bits at zero, the syndrome is the check bits themselves
  stlb_secded_syndrome u_syndrome (
    .word({7'b0, data}),
    .syndrome(check),
    .parity(data_parity)
  );

  assign word = {data_parity ^ (^check), check, data};

endmodule
