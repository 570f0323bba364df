// One slice of the unit: pending table, write buffer and request builder behind registered edges.
module sbu_slice
  import sbu_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // west
  input  logic                         disp_valid,
  input  logic [DISP_BITS-1:0]         disp_payload,
  output logic                         disp_credit,
  input  logic                         snp_valid,
  input  logic [SNP_BITS-1:0]          snp_payload,
  output logic                         snp_credit,
  output logic                         snp_rsp_valid,
  output logic [SRSP_BITS-1:0]         snp_rsp_payload,
  input  logic                         snp_rsp_credit,
  output logic                         h2d_valid,
  output logic [H2D_BITS-1:0]          h2d_payload,
  input  logic                         h2d_credit,

  // east
  output logic                         egr_valid,
  output logic [FLIT_BITS-1:0]         egr_flit,
  input  logic                         egr_credit,
  input  logic                         cpl_valid,
  input  logic [TAG_BITS-1:0]          cpl_payload,
  output logic                         cpl_credit,

  // south
  input  logic [1:0]                   slice_id,
  input  logic [1:0]                   ecc_inject,
  output logic                         ecc_corrected,
  output logic                         ecc_poisoned,
  output logic                         stray_cpl,
  output logic                         idle,
  input  logic [BIST_CMD_BITS-1:0]     bist_cmd,
  output logic [SLICE_MACROS-1:0]      bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,  // used by the top's reset synchronizer only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,    // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // RESET AND STATIC INPUTS
  // The top's synchronizer is bypassed in test mode, and the register here is on a scan
  // chain, so the slice needs no bypass of its own.
  logic       rst_n;
  logic [1:0] slice_id_q;
  logic [1:0] ecc_inject_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    slice_id_q <= slice_id;
    ecc_inject_q <= ecc_inject;
  end

  assign scan_out = '0;

  // MBIST PORT
  (* keep *) logic bist_mode;   // one net, so that synthesis leaves every collar a 2:1 mux
  logic         bist_ce;
  logic         bist_we;
  logic         bist_rf_re;
  logic         bist_rf_we;
  logic [5:0]   bist_addr;
  logic         bist_data;
  logic [255:0] table_lo;
  logic [255:0] table_hi;
  logic [DATA_BITS-1:0] buffer_data;
  logic [63:0]  buffer_check;

  sbu_slice_bist u_bist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_rf_re (bist_rf_re),
    .bist_rf_we (bist_rf_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .table_lo   (table_lo),
    .table_hi   (table_hi),
    .buffer_lo  (buffer_data[DATA_BITS/2-1:0]),
    .buffer_hi  (buffer_data[DATA_BITS-1:DATA_BITS/2]),
    .check      (buffer_check),
    .bist_fail  (bist_fail)
  );

  // SLICE INPUT
  logic                 write_valid;
  logic [DISP_BITS-1:0] write_payload;
  logic [63:0]          write_check;
  logic                 write_take;
  logic                 snoop_valid;
  logic [SNP_BITS-1:0]  snoop_payload;
  logic                 snoop_take;
  logic                 cpl_head_valid;
  logic [TAG_BITS-1:0]  cpl_head;
  logic                 cpl_take;
  logic                 input_empty;

  sbu_slice_input u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_payload   (disp_payload),
    .disp_credit    (disp_credit),
    .snp_valid      (snp_valid),
    .snp_payload    (snp_payload),
    .snp_credit     (snp_credit),
    .cpl_valid      (cpl_valid),
    .cpl_payload    (cpl_payload),
    .cpl_credit     (cpl_credit),
    .write_valid    (write_valid),
    .write_payload  (write_payload),
    .write_check    (write_check),
    .write_take     (write_take),
    .snoop_valid    (snoop_valid),
    .snoop_payload  (snoop_payload),
    .snoop_take     (snoop_take),
    .cpl_head_valid (cpl_head_valid),
    .cpl_head       (cpl_head),
    .cpl_take       (cpl_take),
    .empty          (input_empty)
  );

  // Dispatch bits [63:62], and the slice and source fields of a completion, are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DISP_BITS-1:0] write_fields;
  logic [TAG_BITS-1:0]  cpl_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_fields = write_payload;
  assign cpl_fields = cpl_head;

  // PENDING TABLE
  logic                 slot_available;
  logic [5:0]           slot_next;
  logic                 buffer_read;
  logic [5:0]           buffer_read_slot;
  logic                 buffer_release;
  logic [5:0]           buffer_release_slot;
  logic                 flit_valid;
  logic [ADDR_BITS-1:0] flit_line;
  logic [8:0]           flit_entry;
  logic [11:0]          flit_cqid;
  logic [7:0]           flit_core;
  logic                 flit_push;
  logic                 h2d_send;
  logic [11:0]          h2d_cqid;
  logic                 h2d_epoch;
  logic                 srsp_send;
  logic [11:0]          srsp_id;
  logic [1:0]           srsp_code;
  logic [3:0]           srsp_opcode;
  logic                 egr_credit_return;
  logic                 h2d_credit_return;
  logic                 srsp_credit_return;
  logic                 stray;
  logic                 table_busy;

  sbu_pending_table u_table (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .write_valid         (write_valid),
    .write_line          (write_fields[DISP_ADDR_LO +: ADDR_BITS]),
    .write_cqid          (write_fields[DISP_CQID_LO +: 12]),
    .write_core          (write_fields[DISP_CORE_LO +: 8]),
    .write_push          (write_fields[DISP_PUSH]),
    .write_epoch         (write_fields[DISP_EPOCH]),
    .write_take          (write_take),
    .snoop_valid         (snoop_valid),
    .snoop_line          (snoop_payload[SNP_ADDR_LO +: ADDR_BITS]),
    .snoop_id            (snoop_payload[SNP_ID_LO +: 12]),
    .snoop_opcode        (snoop_payload[SNP_OPCODE_LO +: 4]),
    .snoop_take          (snoop_take),
    .cpl_valid           (cpl_head_valid),
    .cpl_entry           (cpl_fields[TAG_ENTRY_LO +: 9]),
    .cpl_cqid            (cpl_fields[TAG_CQID_LO +: 12]),
    .cpl_take            (cpl_take),
    .slot_available      (slot_available),
    .slot_next           (slot_next),
    .buffer_read         (buffer_read),
    .buffer_read_slot    (buffer_read_slot),
    .buffer_release      (buffer_release),
    .buffer_release_slot (buffer_release_slot),
    .flit_valid          (flit_valid),
    .flit_line           (flit_line),
    .flit_entry          (flit_entry),
    .flit_cqid           (flit_cqid),
    .flit_core           (flit_core),
    .flit_push           (flit_push),
    .h2d_send            (h2d_send),
    .h2d_cqid            (h2d_cqid),
    .h2d_epoch           (h2d_epoch),
    .srsp_send           (srsp_send),
    .srsp_id             (srsp_id),
    .srsp_code           (srsp_code),
    .srsp_opcode         (srsp_opcode),
    .egr_credit_return   (egr_credit_return),
    .h2d_credit_return   (h2d_credit_return),
    .srsp_credit_return  (srsp_credit_return),
    .stray               (stray),
    .busy                (table_busy),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .read_lo             (table_lo),
    .read_hi             (table_hi)
  );

  // WRITE BUFFER
  logic buffer_empty;

  sbu_write_buffer u_buffer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .write          (write_take),
    .write_data     (write_fields[DISP_DATA_LO +: DATA_BITS]),
    .write_check    (write_check),
    .inject         (ecc_inject_q),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .read           (buffer_read),
    .read_slot      (buffer_read_slot),
    .read_data      (buffer_data),
    .read_check     (buffer_check),
    .release_slot   (buffer_release),
    .release_index  (buffer_release_slot),
    .empty          (buffer_empty),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_rf_re     (bist_rf_re),
    .bist_rf_we     (bist_rf_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data)
  );

  // REQUEST BUILDER
  logic builder_busy;

  sbu_request_builder u_builder (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slice_id           (slice_id_q),
    .flit_valid         (flit_valid),
    .flit_line          (flit_line),
    .flit_entry         (flit_entry),
    .flit_cqid          (flit_cqid),
    .flit_core          (flit_core),
    .flit_push          (flit_push),
    .read_data          (buffer_data),
    .read_check         (buffer_check),
    .h2d_send           (h2d_send),
    .h2d_cqid           (h2d_cqid),
    .h2d_epoch          (h2d_epoch),
    .srsp_send          (srsp_send),
    .srsp_id            (srsp_id),
    .srsp_code          (srsp_code),
    .srsp_opcode        (srsp_opcode),
    .egr_valid          (egr_valid),
    .egr_flit           (egr_flit),
    .egr_credit         (egr_credit),
    .h2d_valid          (h2d_valid),
    .h2d_payload        (h2d_payload),
    .h2d_credit         (h2d_credit),
    .snp_rsp_valid      (snp_rsp_valid),
    .snp_rsp_payload    (snp_rsp_payload),
    .snp_rsp_credit     (snp_rsp_credit),
    .ecc_corrected      (ecc_corrected),
    .ecc_poisoned       (ecc_poisoned),
    .egr_credit_return  (egr_credit_return),
    .h2d_credit_return  (h2d_credit_return),
    .srsp_credit_return (srsp_credit_return),
    .busy               (builder_busy)
  );

  // STATUS OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stray_cpl <= 1'b0;
      idle <= 1'b0;
    end else begin
      stray_cpl <= stray;
      idle <= input_empty && !table_busy && buffer_empty && !builder_busy;
    end
  end

endmodule
