// In-order dispatch of writes and snoops to the slices by the line hash, against per-slice credits.
module sbu_dispatch
  import sbu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,          // out of reset, no walk, no hold

  // WRITE CREDITS, CYCLE 1
  input  logic                   issue,
  input  logic [1:0]             issue_slice,
  output logic [SLICES-1:0]      credit_ok,

  // WRITE, CYCLE 3
  input  logic                   write_valid,
  input  logic [ADDR_BITS-1:0]   write_line,
  input  logic [11:0]            write_cqid,
  input  logic [7:0]             write_core,
  input  logic                   write_stash,
  input  logic                   write_in_window,
  input  logic [1:0]             write_slice,
  input  logic                   write_epoch,
  input  logic [LINE_BITS-1:0]   write_data,
  input  logic [1:0]             write_bias,

  // DISPATCH BUS
  output logic [SLICES-1:0]      disp_valid,
  output logic [DISP_BITS-1:0]   disp_payload,
  input  logic [SLICES-1:0]      disp_credit,

  // SNOOP PINS
  input  logic                   snp_req_valid,
  output logic                   snp_req_ready,
  input  logic [SNP_BITS-1:0]    snp_req_payload,

  // SNOOP BUS
  output logic [SLICES-1:0]      snp_valid,
  output logic [SNP_BITS-1:0]    snp_payload,
  input  logic [SLICES-1:0]      snp_credit,

  output logic                   idle
);

  localparam int SNOOP_DEPTH = 4;
  localparam int CREDIT_BITS = 4;

  // WRITE CREDITS
  // A credit is taken when the write issues into the lookup, so nothing behind the
  // bias macros ever waits.
  logic [SLICES-1:0] disp_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit_q <= '0;
    end else begin
      disp_credit_q <= disp_credit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_write_credit
    logic [CREDIT_BITS-1:0] credits;
    logic                   take;

    assign take = issue && (issue_slice == 2'(s));
    assign credit_ok[s] = (credits != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(SLICE_DISP_DEPTH);
      end else begin
        credits <= credits - CREDIT_BITS'(take) + CREDIT_BITS'(disp_credit_q[s]);
      end
    end
  end

  // OPCODE CHOICE
  // PUSH only for a stashed write to host bias or outside the window.
  logic                 push;
  logic [DISP_BITS-1:0] next_payload;

  assign push = write_stash && (!write_in_window || (write_bias == BIAS_HOST));

  always_comb begin
    next_payload = '0;
    next_payload[DISP_ADDR_LO +: ADDR_BITS] = write_line;
    next_payload[DISP_CQID_LO +: 12] = write_cqid;
    next_payload[DISP_CORE_LO +: 8] = write_core;
    next_payload[DISP_PUSH] = push;
    next_payload[DISP_EPOCH] = write_epoch;
    next_payload[DISP_DATA_LO +: DATA_BITS] = write_data;
  end

  // DISPATCH REGISTER
  logic disp_clk;

  sbu_clock_gate u_disp_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_payload <= next_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        disp_valid[s] <= write_valid && (write_slice == 2'(s));
      end
    end
  end

  // SNOOP PIN REGISTERS
  logic                snp_pin_raw;
  logic                snp_ready_seen;
  logic [SNP_BITS-1:0] snp_pin;
  logic                snp_pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_pin_raw <= 1'b0;
      snp_ready_seen <= 1'b0;
    end else begin
      snp_pin_raw <= snp_req_valid;
      snp_ready_seen <= snp_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    snp_pin <= snp_req_payload;
  end

  assign snp_pin_valid = snp_pin_raw && snp_ready_seen;

  // SNOOP QUEUE
  logic [SNP_BITS+1:0]              snoop_head;
  logic                             snoop_empty;
  logic [$clog2(SNOOP_DEPTH+1)-1:0] snoop_count;
  logic                             snoop_send;
  logic [1:0]                       snoop_slice;
  logic [SLICES-1:0]                snoop_credit_ok;

  sbu_fifo #(
    .WIDTH (SNP_BITS + 2),
    .DEPTH (SNOOP_DEPTH),
    .GATED (1'b0)
  ) u_snoop_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (snp_pin_valid),
    .din     ({slice_of(snp_pin[SNP_ADDR_LO +: ADDR_BITS]), snp_pin}),
    .pop     (snoop_send),
    .dout    (snoop_head),
    .empty   (snoop_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count   (snoop_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_req_ready <= 1'b0;
    end else begin
      snp_req_ready <= accept && ((4'(snoop_count) + 4'(snp_pin_valid) + 4'(snp_req_ready)) < 4'(SNOOP_DEPTH));
    end
  end

  // SNOOP ROUTING
  // Snoops leave in arrival order; one whose slice has no credit holds the rest.
  logic [SLICES-1:0] snp_credit_q;

  assign snoop_slice = snoop_head[SNP_BITS +: 2];
  assign snoop_send = !snoop_empty && snoop_credit_ok[snoop_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credit_q <= '0;
    end else begin
      snp_credit_q <= snp_credit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_snoop_credit
    logic [CREDIT_BITS-1:0] credits;
    logic                   take;

    assign take = snoop_send && (snoop_slice == 2'(s));
    assign snoop_credit_ok[s] = (credits != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(SLICE_SNP_DEPTH);
      end else begin
        credits <= credits - CREDIT_BITS'(take) + CREDIT_BITS'(snp_credit_q[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        snp_valid[s] <= snoop_send && (snoop_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_send) begin
      snp_payload <= snoop_head[SNP_BITS-1:0];
    end
  end

  // IDLE
  assign idle = (disp_valid == '0) && !snp_pin_valid && snoop_empty && (snp_valid == '0);

endmodule
