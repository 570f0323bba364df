// Slice input: edge registers and credited queues for dispatch, snoops and completions.
module sbu_slice_input
  import sbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // slice ports
  input  logic                 disp_valid,
  input  logic [DISP_BITS-1:0] disp_payload,
  output logic                 disp_credit,
  input  logic                 snp_valid,
  input  logic [SNP_BITS-1:0]  snp_payload,
  output logic                 snp_credit,
  input  logic                 cpl_valid,
  input  logic [TAG_BITS-1:0]  cpl_payload,
  output logic                 cpl_credit,

  // queue heads
  output logic                 write_valid,
  output logic [DISP_BITS-1:0] write_payload,
  output logic [63:0]          write_check,     // SEC-DED check bits of the line
  input  logic                 write_take,
  output logic                 snoop_valid,
  output logic [SNP_BITS-1:0]  snoop_payload,
  input  logic                 snoop_take,
  output logic                 cpl_head_valid,
  output logic [TAG_BITS-1:0]  cpl_head,
  input  logic                 cpl_take,

  output logic                 empty
);

  localparam int DISP_COUNT_BITS = $clog2(SLICE_DISP_DEPTH + 1);
  localparam int SNP_COUNT_BITS = $clog2(SLICE_SNP_DEPTH + 1);
  localparam int CPL_COUNT_BITS = $clog2(SLICE_CPL_DEPTH + 1);

  // EDGE REGISTERS
  logic                 disp_in_valid;
  logic [DISP_BITS-1:0] disp_in_payload;
  logic                 snp_in_valid;
  logic [SNP_BITS-1:0]  snp_in_payload;
  logic                 cpl_in_valid;
  logic [TAG_BITS-1:0]  cpl_in_payload;
  logic                 disp_in_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_in_valid <= 1'b0;
      snp_in_valid <= 1'b0;
      cpl_in_valid <= 1'b0;
    end else begin
      disp_in_valid <= disp_valid;
      snp_in_valid <= snp_valid;
      cpl_in_valid <= cpl_valid;
    end
  end

  sbu_clock_gate u_disp_gate (
    .clk         (clk),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gclk        (disp_in_clock)
  );

  always_ff @(posedge disp_in_clock) begin
    disp_in_payload <= disp_payload;
  end

  always_ff @(posedge clk) begin
    if (snp_valid) begin
      snp_in_payload <= snp_payload;
    end
    if (cpl_valid) begin
      cpl_in_payload <= cpl_payload;
    end
  end

  // CHECK BITS
  // The line is encoded as it leaves the edge register and queued with its check bits,
  // so that the path from a queue entry to the write-buffer pins holds no encoder.
  logic [63:0] disp_in_check;

  sbu_ecc_encode u_encode (
    .data  (disp_in_payload[DISP_DATA_LO +: DATA_BITS]),
    .check (disp_in_check)
  );

  // DISPATCH QUEUE
  // A write in the edge register goes straight to stage 1 when the queue is empty.
  logic                       disp_empty;
  logic                       disp_full_unused;
  logic [DISP_BITS+63:0]      disp_head;
  logic [DISP_COUNT_BITS-1:0] disp_count_unused;
  logic                       disp_push;
  logic                       disp_pop;

  assign disp_push = disp_in_valid && !(disp_empty && write_take);
  assign disp_pop = !disp_empty && write_take;

  sbu_fifo #(
    .WIDTH (DISP_BITS + 64),
    .DEPTH (SLICE_DISP_DEPTH),
    .GATED (1'b1)
  ) u_disp_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (disp_push),
    .din     ({disp_in_check, disp_in_payload}),
    .pop     (disp_pop),
    .dout    (disp_head),
    .empty   (disp_empty),
    .full    (disp_full_unused),
    .count   (disp_count_unused)
  );

  assign write_valid = disp_in_valid || !disp_empty;
  assign write_payload = disp_empty ? disp_in_payload : disp_head[DISP_BITS-1:0];
  assign write_check = disp_empty ? disp_in_check : disp_head[DISP_BITS +: 64];

  // SNOOP QUEUE
  // The head is registered to keep the queue's read multiplexer out of stage 1.
  logic                      snp_empty;
  logic                      snp_full_unused;
  logic [SNP_COUNT_BITS-1:0] snp_count_unused;
  logic [SNP_BITS-1:0]       snp_head;
  logic                      snp_load;
  logic                      snp_pop;

  assign snp_load = !snoop_valid || snoop_take;
  assign snp_pop = snp_load && !snp_empty;

  sbu_fifo #(
    .WIDTH (SNP_BITS),
    .DEPTH (SLICE_SNP_DEPTH),
    .GATED (1'b1)
  ) u_snoop_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (snp_in_valid),
    .din     (snp_in_payload),
    .pop     (snp_pop),
    .dout    (snp_head),
    .empty   (snp_empty),
    .full    (snp_full_unused),
    .count   (snp_count_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else if (snp_load) begin
      snoop_valid <= !snp_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_pop) begin
      snoop_payload <= snp_head;
    end
  end

  // COMPLETION QUEUE
  logic                      cpl_empty;
  logic                      cpl_full_unused;
  logic [CPL_COUNT_BITS-1:0] cpl_count_unused;

  sbu_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (SLICE_CPL_DEPTH),
    .GATED (1'b1)
  ) u_cpl_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (cpl_in_valid),
    .din     (cpl_in_payload),
    .pop     (cpl_take),
    .dout    (cpl_head),
    .empty   (cpl_empty),
    .full    (cpl_full_unused),
    .count   (cpl_count_unused)
  );

  assign cpl_head_valid = !cpl_empty;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
      snp_credit <= 1'b0;
      cpl_credit <= 1'b0;
    end else begin
      disp_credit <= write_take;
      snp_credit <= snp_pop;
      cpl_credit <= cpl_take;
    end
  end

  assign empty = disp_empty && snp_empty && cpl_empty && !disp_in_valid && !snp_in_valid && !cpl_in_valid && !snoop_valid;

endmodule
