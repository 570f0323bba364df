// Round-robin egress of the four slices and the flip engine into the credited mesh port.
module sbu_egress_arbiter
  import sbu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // SLICE EGRESS
  input  logic [SLICES-1:0]              egr_valid,
  input  logic [SLICES*FLIT_BITS-1:0]    egr_flit,
  output logic [SLICES-1:0]              egr_credit,

  // FLIP ENGINE
  input  logic                           flip_valid,
  input  logic [FLIT_HEADER_BITS-1:0]    flip_header,
  output logic                           flip_grant,

  // MESH PINS
  output logic                           mesh_tx_valid,
  output logic [FLIT_BITS-1:0]           mesh_tx_flit,
  input  logic                           mesh_tx_credit,

  output logic [4:0]                     mesh_credits,
  output logic                           idle
);

  localparam int REQUESTERS = SLICES + 1;

  // ARBITER INPUT QUEUES
  logic [SLICES-1:0]    head_valid;
  logic [FLIT_BITS-1:0] head_flit [SLICES];
  logic [SLICES-1:0]    pop;
  logic [SLICES-1:0]    queue_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    sbu_channel_queue #(
      .WIDTH (FLIT_BITS),
      .DEPTH (TOP_EGR_DEPTH),
      .GATED (1'b1)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (egr_valid[s]),
      .in_data    (egr_flit[s*FLIT_BITS +: FLIT_BITS]),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_flit[s]),
      .credit     (egr_credit[s]),
      .empty      (queue_empty[s])
    );
  end

  // MESH CREDITS
  logic credit_seen;
  logic credit_ok;
  logic send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      mesh_credits <= 5'(MESH_CREDITS);
    end else begin
      credit_seen <= mesh_tx_credit;
      mesh_credits <= mesh_credits + 5'(credit_seen) - 5'(send);
    end
  end

  assign credit_ok = (mesh_credits != '0);

  // ARBITRATION
  // The grant is formed from requests alone and the credit only qualifies the
  // valid, so the wide select does not wait on the credit count.
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;

  assign request = {flip_valid, head_valid};
  assign send = (request != '0) && credit_ok;

  sbu_round_robin #(
    .REQUESTERS (REQUESTERS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (send),
    .grant   (grant)
  );

  assign pop = grant[SLICES-1:0] & {SLICES{send}};
  assign flip_grant = grant[SLICES] && send;

  // FLIT SELECT
  // One-hot AND-OR; the flip engine drives only the header and zero data.
  logic [FLIT_BITS-1:0] selected;

  always_comb begin
    selected = {{(FLIT_BITS-FLIT_HEADER_BITS){1'b0}}, flip_header & {FLIT_HEADER_BITS{grant[SLICES]}}};
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (head_flit[s] & {FLIT_BITS{grant[s]}});
    end
  end

  // MESH TX PIN REGISTER
  // The flit register needs no reset: with no request the select is zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_tx_valid <= 1'b0;
    end else begin
      mesh_tx_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    mesh_tx_flit <= selected;
  end

  assign idle = (queue_empty == '1) && !flip_valid && !mesh_tx_valid;

endmodule
