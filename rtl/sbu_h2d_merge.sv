// Merges the slices' H2D responses and the unsupported-request responses onto the H2D link.
module sbu_h2d_merge
  import sbu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SLICES
  input  logic [SLICES-1:0]          h2d_valid,
  input  logic [SLICES*H2D_BITS-1:0] h2d_payload,
  output logic [SLICES-1:0]          h2d_credit,

  // UNSUPPORTED REQUESTS
  input  logic                       reject_valid,
  input  logic [H2D_BITS-1:0]        reject_payload,
  output logic                       reject_pop,

  // PINS
  output logic                       h2d_rsp_valid,
  input  logic                       h2d_rsp_ready,
  output logic [H2D_BITS-1:0]        h2d_rsp_payload,

  // EPOCH COUNT
  output logic                       retire,          // a write's response left its slice queue
  output logic                       retire_epoch,

  output logic                       idle
);

  localparam int SOURCES = SLICES + 1;

  // SLICE QUEUES
  logic [SLICES-1:0]   head_valid;
  logic [H2D_BITS-1:0] head_payload [SLICES];
  logic [SLICES-1:0]   pop;
  logic [SLICES-1:0]   queue_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    sbu_channel_queue #(
      .WIDTH (H2D_BITS),
      .DEPTH (TOP_H2D_DEPTH),
      .GATED (1'b0)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (h2d_valid[s]),
      .in_data    (h2d_payload[s*H2D_BITS +: H2D_BITS]),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_payload[s]),
      .credit     (h2d_credit[s]),
      .empty      (queue_empty[s])
    );
  end

  // ARBITRATION
  logic [SOURCES-1:0]  request;
  logic [SOURCES-1:0]  grant;
  logic                space;
  logic                take;
  logic [H2D_BITS-1:0] selected;
  logic                out_empty;

  assign request = {reject_valid, head_valid};
  assign take = (request != '0) && space;

  sbu_round_robin #(
    .REQUESTERS (SOURCES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (take),
    .grant   (grant)
  );

  assign pop = grant[SLICES-1:0] & {SLICES{take}};
  assign reject_pop = grant[SLICES] && take;

  always_comb begin
    selected = reject_payload & {H2D_BITS{grant[SLICES]}};
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (head_payload[s] & {H2D_BITS{grant[s]}});
    end
  end

  // EPOCH COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
      retire_epoch <= 1'b0;
    end else begin
      retire <= (pop != '0);
      retire_epoch <= selected[H2D_EPOCH];
    end
  end

  // PIN STAGE
  sbu_link_out #(
    .WIDTH (H2D_BITS)
  ) u_link_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (take),
    .din         (selected),
    .space       (space),
    .out_valid   (h2d_rsp_valid),
    .out_payload (h2d_rsp_payload),
    .out_ready   (h2d_rsp_ready),
    .empty       (out_empty)
  );

  assign idle = (queue_empty == '1) && out_empty && !retire;

endmodule
