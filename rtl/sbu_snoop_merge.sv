// Merges the slices' snoop responses onto the snoop response link.
module sbu_snoop_merge
  import sbu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SLICES
  input  logic [SLICES-1:0]           srsp_valid,
  input  logic [SLICES*SRSP_BITS-1:0] srsp_payload,
  output logic [SLICES-1:0]           srsp_credit,

  // PINS
  output logic                        snp_rsp_valid,
  input  logic                        snp_rsp_ready,
  output logic [SRSP_BITS-1:0]        snp_rsp_payload,

  output logic                        idle
);

  // SLICE QUEUES
  logic [SLICES-1:0]    head_valid;
  logic [SRSP_BITS-1:0] head_payload [SLICES];
  logic [SLICES-1:0]    pop;
  logic [SLICES-1:0]    queue_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    sbu_channel_queue #(
      .WIDTH (SRSP_BITS),
      .DEPTH (TOP_SRSP_DEPTH),
      .GATED (1'b0)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (srsp_valid[s]),
      .in_data    (srsp_payload[s*SRSP_BITS +: SRSP_BITS]),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_payload[s]),
      .credit     (srsp_credit[s]),
      .empty      (queue_empty[s])
    );
  end

  // ARBITRATION
  logic [SLICES-1:0]    grant;
  logic                 space;
  logic                 take;
  logic [SRSP_BITS-1:0] selected;
  logic                 out_empty;

  assign take = (head_valid != '0) && space;

  sbu_round_robin #(
    .REQUESTERS (SLICES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (take),
    .grant   (grant)
  );

  assign pop = grant & {SLICES{take}};

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (head_payload[s] & {SRSP_BITS{grant[s]}});
    end
  end

  // PIN STAGE
  sbu_link_out #(
    .WIDTH (SRSP_BITS)
  ) u_link_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (take),
    .din         (selected),
    .space       (space),
    .out_valid   (snp_rsp_valid),
    .out_payload (snp_rsp_payload),
    .out_ready   (snp_rsp_ready),
    .empty       (out_empty)
  );

  assign idle = (queue_empty == '1) && out_empty;

endmodule
