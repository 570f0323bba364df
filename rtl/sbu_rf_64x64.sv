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

  // COLLAR
  assign ren_in = bist_mode ? bist_re : re;
  assign raddr_in = bist_mode ? bist_addr : raddr;
  assign wen_in = bist_mode ? bist_we : we;
  assign waddr_in = bist_mode ? bist_addr : waddr;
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
