// Sub-bank of a virtual page, as the index {slice, sub-bank}: the slice is
// h[1:0] and the sub-bank h[2] of the XOR fold of the twelve 3-bit vpn groups
module stlb_hash
  import stlb_pkg::*;
(
  input  logic [VPN_W-1:0] vpn,
  output logic [2:0] bank
);

  logic [2:0] fold;

  always_comb begin
    fold = '0;
    for (int group = 0; group < VPN_W / 3; group++) begin
      fold = fold ^ vpn[3*group +: 3];
    end
  end

  assign bank = {fold[1:0], fold[2]};

endmodule
