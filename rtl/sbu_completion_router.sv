// Routes mesh completions by their tag to the slices or to the flip engine.
module sbu_completion_router
  import sbu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                accept,          // out of reset, no walk, no hold

  // MESH PINS
  input  logic                mesh_cpl_valid,
  output logic                mesh_cpl_ready,
  input  logic [TAG_BITS-1:0] mesh_cpl_payload,

  // SLICES
  output logic [SLICES-1:0]   cpl_valid,
  output logic [TAG_BITS-1:0] cpl_payload,
  input  logic [SLICES-1:0]   cpl_credit,

  // FLIP ENGINE
  output logic                flip_cpl,

  output logic                idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = 4;

  // PIN REGISTERS
  logic                cpl_pin_raw;
  logic                cpl_ready_seen;
  logic [TAG_BITS-1:0] cpl_pin;
  logic                cpl_pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_pin_raw <= 1'b0;
      cpl_ready_seen <= 1'b0;
    end else begin
      cpl_pin_raw <= mesh_cpl_valid;
      cpl_ready_seen <= mesh_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    cpl_pin <= mesh_cpl_payload;
  end

  assign cpl_pin_valid = cpl_pin_raw && cpl_ready_seen;

  // QUEUE
  logic [TAG_BITS-1:0]              head;
  logic                             empty;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] count;
  logic                             pop;

  sbu_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (QUEUE_DEPTH),
    .GATED (1'b0)
  ) u_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (cpl_pin_valid),
    .din     (cpl_pin),
    .pop     (pop),
    .dout    (head),
    .empty   (empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count   (count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_cpl_ready <= 1'b0;
    end else begin
      mesh_cpl_ready <= accept && ((4'(count) + 4'(cpl_pin_valid) + 4'(mesh_cpl_ready)) < 4'(QUEUE_DEPTH));
    end
  end

  // ROUTING
  // A flip-engine completion is always taken; a slice completion waits for a credit
  // of its slice and holds those behind it.
  logic              to_flip;
  logic [1:0]        slice;
  logic [SLICES-1:0] credit_ok;
  logic [SLICES-1:0] cpl_credit_q;

  assign to_flip = head[TAG_SOURCE];
  assign slice = head[TAG_SLICE_LO +: 2];
  assign pop = !empty && (to_flip || credit_ok[slice]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credit_q <= '0;
    end else begin
      cpl_credit_q <= cpl_credit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [CREDIT_BITS-1:0] credits;
    logic                   take;

    assign take = pop && !to_flip && (slice == 2'(s));
    assign credit_ok[s] = (credits != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(SLICE_CPL_DEPTH);
      end else begin
        credits <= credits - CREDIT_BITS'(take) + CREDIT_BITS'(cpl_credit_q[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= '0;
      flip_cpl <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cpl_valid[s] <= pop && !to_flip && (slice == 2'(s));
      end
      flip_cpl <= pop && to_flip;
    end
  end

  // The payload follows the head every cycle; only the valids qualify it.
  always_ff @(posedge clk) begin
    cpl_payload <= head;
  end

  assign idle = !cpl_pin_valid && empty && (cpl_valid == '0) && !flip_cpl;

endmodule
