// A 64x256 single-port SRAM with its MBIST collar.
module sbu_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd,             // to the first functional flop, no logic between
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data
);

  logic         ce_in;
  logic         we_in;
  logic [5:0]   addr_in;
  logic [255:0] wd_in;

  (* keep *) logic [7:0] test_term;
  (* keep *) logic [7:0] func_term;

  // COLLAR
  // The control and address pins take their test and functional terms from kept nets. Synthesis
  // otherwise folds the select into a wider gate (an AO32 with a repeated input), and the collar
  // then no longer reads as one 2:1 mux at the macro pin.
  assign test_term = {bist_ce, bist_we, bist_addr} & {8{bist_mode}};
  assign func_term = {ce, we, addr} & {8{~bist_mode}};
  assign {ce_in, we_in, addr_in} = test_term | func_term;
  assign wd_in = bist_mode ? {256{bist_data}} : wd;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd)
  );

endmodule
