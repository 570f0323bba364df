// Corrects single-bit errors and flags double-bit errors in eight (72,64) SEC-DED lanes.
module sbu_ecc_correct (
  input  logic [511:0] data,
  input  logic [63:0]  check,
  output logic [511:0] corrected,
  output logic         single,         // a lane had one error, now corrected
  /* verilator lint_off SYMRSVDWORD */
  output logic         double          // a lane has an error it cannot correct
  /* verilator lint_on SYMRSVDWORD */
);

  // Same check matrix as the encoder.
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

  logic [63:0] expected;
  logic [7:0]  lane_fixed;
  logic [7:0]  lane_failed;

  sbu_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic [7:0]  check_hit;

    assign syndrome = expected[8*lane +: 8] ^ check[8*lane +: 8];

    // DATA BIT DECODE
    for (genvar j = 0; j < 64; j++) begin : g_data
      localparam logic [7:0] COLUMN = {ROW[7][j], ROW[6][j], ROW[5][j], ROW[4][j],
                                       ROW[3][j], ROW[2][j], ROW[1][j], ROW[0][j]};

      assign flip[j] = (syndrome == COLUMN);
    end

    // CHECK BIT DECODE
    for (genvar i = 0; i < 8; i++) begin : g_check
      assign check_hit[i] = (syndrome == 8'(1 << i));
    end

    // An unmatched syndrome flips nothing, so a double error passes unchanged.
    assign corrected[64*lane +: 64] = data[64*lane +: 64] ^ flip;
    assign lane_fixed[lane] = (|flip) | (|check_hit);
    assign lane_failed[lane] = (|syndrome) & ~lane_fixed[lane];
  end

  assign single = |lane_fixed;
  assign double = |lane_failed;

endmodule
