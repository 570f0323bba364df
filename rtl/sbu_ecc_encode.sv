// Computes the check bits of eight (72,64) SEC-DED lanes.
module sbu_ecc_encode (
  input  logic [511:0] data,
  output logic [63:0]  check           // lane i in [8i+7:8i]
);

  // Hsiao code. Data column j is the j-th three-of-eight pattern in lexicographic order for j < 56 and
  // 8'h1F rotated left by j - 56 above, so every row holds 26 data bits; check bit i has column 1 << i.
  localparam logic [7:0][63:0] ROW = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar i = 0; i < 8; i++) begin : g_check
      assign check[8*lane+i] = ^(data[64*lane +: 64] & ROW[i]);
    end
  end

endmodule
