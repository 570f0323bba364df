// MBIST port of one slice: the registered command that drives the collars, and one comparator per macro.
module sbu_slice_bist
  import sbu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,

  // collar inputs, straight from the command register
  output logic                     bist_mode,
  output logic                     bist_ce,
  output logic                     bist_we,
  output logic                     bist_rf_re,
  output logic                     bist_rf_we,
  output logic [5:0]               bist_addr,
  output logic                     bist_data,

  // functional read-data flops
  input  logic [255:0]             table_lo,
  input  logic [255:0]             table_hi,
  input  logic [255:0]             buffer_lo,
  input  logic [255:0]             buffer_hi,
  input  logic [63:0]              check,

  output logic [SLICE_MACROS-1:0]  bist_fail
);

  // COMMAND REGISTER
  // Address bits [7:6] are zero in the 64-deep phase and are not taken.
  logic bist_compare;
  logic bist_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_rf_re <= 1'b0;
      bist_rf_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= bist_cmd[BIST_MODE];
      bist_ce <= bist_cmd[BIST_ENABLE];
      bist_we <= bist_cmd[BIST_WRITE];
      bist_rf_re <= bist_cmd[BIST_ENABLE] && !bist_cmd[BIST_WRITE];
      bist_rf_we <= bist_cmd[BIST_ENABLE] && bist_cmd[BIST_WRITE];
      bist_addr <= bist_cmd[BIST_ADDR_LO +: 6];
      bist_data <= bist_cmd[BIST_DATA];
      bist_compare <= bist_cmd[BIST_ENABLE] && !bist_cmd[BIST_WRITE] && bist_cmd[BIST_COMPARE];
      bist_clear <= bist_cmd[BIST_CLEAR];
    end
  end

  // COMPARE
  // The read data reaches the functional flops two cycles after the command register.
  logic                    compare_late;
  logic                    compare_now;
  logic                    expect_late;
  logic                    expect_now;
  logic [SLICE_MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_late <= 1'b0;
      compare_now <= 1'b0;
      expect_late <= 1'b0;
      expect_now <= 1'b0;
    end else begin
      compare_late <= bist_compare;
      compare_now <= compare_late;
      expect_late <= bist_data;
      expect_now <= expect_late;
    end
  end

  assign mismatch[0] = (table_lo != {256{expect_now}});
  assign mismatch[1] = (table_hi != {256{expect_now}});
  assign mismatch[2] = (buffer_lo != {256{expect_now}});
  assign mismatch[3] = (buffer_hi != {256{expect_now}});
  assign mismatch[4] = (check != {64{expect_now}});

  // STICKY FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else if (compare_now) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
