// A 64x64 register file with one read and one write port, and its MBIST collar.
module sbu_rf_64x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rd,              // to the first functional flop, no logic between
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wd,
  input  logic        bist_mode,
  input  logic        bist_re,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data
);

  logic        ren_in;
  logic [5:0]  raddr_in;
  logic        wen_in;
  logic [5:0]  waddr_in;
  logic [63:0] wdata_in;

  (* keep *) logic [13:0] test_term;
  (* keep *) logic [13:0] func_term;

  // COLLAR
  // The control and address pins take their test and functional terms from kept nets. Synthesis
  // otherwise folds the select into a wider gate (an AO32 with a repeated input), and the collar
  // then no longer reads as one 2:1 mux at the macro pin.
  assign test_term = {bist_re, bist_addr, bist_we, bist_addr} & {14{bist_mode}};
  assign func_term = {re, raddr, we, waddr} & {14{~bist_mode}};
  assign {ren_in, raddr_in, wen_in, waddr_in} = test_term | func_term;
  assign wdata_in = bist_mode ? {64{bist_data}} : wd;

  // Every write is a whole word, so the mask is tied high.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rd),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}})
  );

endmodule
