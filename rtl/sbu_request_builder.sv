// Request builder of one slice: corrects the line, forms the flit and drives the slice's outgoing links.
module sbu_request_builder
  import sbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           slice_id,

  // flit header and line
  input  logic                 flit_valid,
  input  logic [ADDR_BITS-1:0] flit_line,
  input  logic [8:0]           flit_entry,
  input  logic [11:0]          flit_cqid,
  input  logic [7:0]           flit_core,
  input  logic                 flit_push,
  input  logic [DATA_BITS-1:0] read_data,
  input  logic [63:0]          read_check,

  // responses
  input  logic                 h2d_send,
  input  logic [11:0]          h2d_cqid,
  input  logic                 h2d_epoch,
  input  logic                 srsp_send,
  input  logic [11:0]          srsp_id,
  input  logic [1:0]           srsp_code,
  input  logic [3:0]           srsp_opcode,

  // slice ports
  output logic                 egr_valid,
  output logic [FLIT_BITS-1:0] egr_flit,
  input  logic                 egr_credit,
  output logic                 h2d_valid,
  output logic [H2D_BITS-1:0]  h2d_payload,
  input  logic                 h2d_credit,
  output logic                 snp_rsp_valid,
  output logic [SRSP_BITS-1:0] snp_rsp_payload,
  input  logic                 snp_rsp_credit,
  output logic                 ecc_corrected,
  output logic                 ecc_poisoned,

  // credits as registered at the slice edge
  output logic                 egr_credit_return,
  output logic                 h2d_credit_return,
  output logic                 srsp_credit_return,

  output logic                 busy
);

  // CREDIT INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_credit_return <= 1'b0;
      h2d_credit_return <= 1'b0;
      srsp_credit_return <= 1'b0;
    end else begin
      egr_credit_return <= egr_credit;
      h2d_credit_return <= h2d_credit;
      srsp_credit_return <= snp_rsp_credit;
    end
  end

  // CORRECT
  logic [DATA_BITS-1:0] corrected;
  logic                 single_error;
  logic                 double_error;

  sbu_ecc_correct u_correct (
    .data      (read_data),
    .check     (read_check),
    .corrected (corrected),
    .single    (single_error),
    .double    (double_error)
  );

  // FLIT
  logic [FLIT_BITS-1:0] flit;
  logic [TAG_BITS-1:0]  tag;

  always_comb begin
    tag = '0;
    tag[TAG_CQID_LO +: 12] = flit_cqid;
    tag[TAG_ENTRY_LO +: 9] = flit_entry;
    tag[TAG_SLICE_LO +: 2] = slice_id;
    tag[TAG_SOURCE] = 1'b0;
  end

  always_comb begin
    flit = '0;
    flit[FLIT_OPCODE_LO +: 4] = flit_push ? MESH_PUSH : MESH_WRINV;
    flit[FLIT_POISON] = double_error;
    flit[FLIT_TAG_LO +: TAG_BITS] = tag;
    flit[FLIT_ADDR_LO +: ADDR_BITS] = flit_line;
    flit[FLIT_CORE_LO +: 8] = flit_push ? flit_core : 8'h00;
    flit[FLIT_DATA_LO +: DATA_BITS] = corrected;
  end

  // EGRESS REGISTER
  logic flit_clock;

  sbu_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gclk        (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    egr_flit <= flit;
  end

  // A poisoned line counts as poisoned only, even if another lane was corrected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_poisoned <= 1'b0;
    end else begin
      egr_valid <= flit_valid;
      ecc_corrected <= flit_valid && single_error && !double_error;
      ecc_poisoned <= flit_valid && double_error;
    end
  end

  // H2D RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_valid <= 1'b0;
    end else begin
      h2d_valid <= h2d_send;
    end
  end

  always_ff @(posedge clk) begin
    if (h2d_send) begin
      h2d_payload <= '0;
      h2d_payload[H2D_CQID_LO +: 12] <= h2d_cqid;
      h2d_payload[H2D_STATUS_LO +: 2] <= H2D_OK;
      h2d_payload[H2D_EPOCH] <= h2d_epoch;
    end
  end

  // SNOOP RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= 1'b0;
    end else begin
      snp_rsp_valid <= srsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (srsp_send) begin
      snp_rsp_payload <= '0;
      snp_rsp_payload[SRSP_ID_LO +: 12] <= srsp_id;
      snp_rsp_payload[SRSP_CODE_LO +: 2] <= srsp_code;
      snp_rsp_payload[SRSP_OPCODE_LO +: 4] <= srsp_opcode;
    end
  end

  assign busy = egr_valid || h2d_valid || snp_rsp_valid;

endmodule
