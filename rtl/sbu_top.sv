// Top level of the device-write stash and bias-flip unit: ingress, bias table, dispatch, egress and four slices.
module sbu_top
  import sbu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // D2H REQUEST AND DATA, WEST
  input  logic                   d2h_req_valid,
  output logic                   d2h_req_ready,
  input  logic [REQ_BITS-1:0]    d2h_req_payload,
  input  logic                   d2h_data_valid,
  output logic                   d2h_data_ready,
  input  logic [LINE_BITS-1:0]   d2h_data_payload,

  // H2D RESPONSE, WEST
  output logic                   h2d_rsp_valid,
  input  logic                   h2d_rsp_ready,
  output logic [H2D_BITS-1:0]    h2d_rsp_payload,

  // SNOOP, NORTH
  input  logic                   snp_req_valid,
  output logic                   snp_req_ready,
  input  logic [SNP_BITS-1:0]    snp_req_payload,
  output logic                   snp_rsp_valid,
  input  logic                   snp_rsp_ready,
  output logic [SRSP_BITS-1:0]   snp_rsp_payload,

  // MESH, EAST
  output logic                   mesh_tx_valid,
  output logic [FLIT_BITS-1:0]   mesh_tx_flit,
  input  logic                   mesh_tx_credit,
  input  logic                   mesh_cpl_valid,
  output logic                   mesh_cpl_ready,
  input  logic [TAG_BITS-1:0]    mesh_cpl_payload,

  // APB, SOUTH
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // TEST, SOUTH
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top's own chains are stitched after placement, so their scan inputs
  // have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_SCAN_BITS = SLICES * SLICE_SCAN_CHAINS;

  // RESETS
  logic              core_reset_n;
  logic              apb_reset_n;
  logic [SLICES-1:0] slice_reset_q;

  sbu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  sbu_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  // One register per slice, placed at its south edge, carries the reset across the
  // channel. The slice registers it again, so it needs no test-mode path from the pin.
  always_ff @(posedge core_clk) begin
    slice_reset_q <= {SLICES{core_reset_n}};
  end

  // Each top unit takes the reset from its own copy of the same register stage, to
  // split the fanout of the synchronizer. In test mode the pin drives it directly.
  localparam int RESET_COPIES = 8;
  localparam int RESET_INGRESS = 0;
  localparam int RESET_BIAS = 1;
  localparam int RESET_FLIP = 2;
  localparam int RESET_DISPATCH = 3;
  localparam int RESET_EGRESS = 4;
  localparam int RESET_RESPONSE = 5;
  localparam int RESET_CONTROL = 6;
  localparam int RESET_SOUTH = 7;

  logic [RESET_COPIES-1:0] reset_q;
  logic [RESET_COPIES-1:0] unit_reset_n;

  always_ff @(posedge core_clk) begin
    reset_q <= {RESET_COPIES{core_reset_n}};
  end

  assign unit_reset_n = test_mode ? {RESET_COPIES{core_reset_n}} : reset_q;

  // REGISTERS AND APB
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [11:0] window_base;
  logic        window_enable;
  logic        flip_start;
  logic [15:0] flip_region;
  logic        flip_target;
  logic        mbist_start;
  logic [3:0]  ecc_inject_slices;
  logic [1:0]  ecc_inject_mode;

  sbu_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (unit_reset_n[RESET_CONTROL]),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // STATUS FROM THE SLICES
  // Every slice output lands in a top register before it is used.
  logic [SLICES-1:0]              slice_idle;
  logic [SLICES-1:0]              slice_ecc_corrected;
  logic [SLICES-1:0]              slice_ecc_poisoned;
  logic [SLICES-1:0]              slice_stray_cpl;
  logic [SLICES*SLICE_MACROS-1:0] slice_bist_fail;
  logic [SLICES-1:0]              slice_idle_q;
  logic [SLICES-1:0]              ecc_corrected_q;
  logic [SLICES-1:0]              ecc_poisoned_q;
  logic [SLICES-1:0]              stray_cpl_q;
  logic [SLICES*SLICE_MACROS-1:0] slice_fail_q;

  always_ff @(posedge core_clk) begin
    if (!unit_reset_n[RESET_SOUTH]) begin
      slice_idle_q <= '0;
      ecc_corrected_q <= '0;
      ecc_poisoned_q <= '0;
      stray_cpl_q <= '0;
      slice_fail_q <= '0;
    end else begin
      slice_idle_q <= slice_idle;
      ecc_corrected_q <= slice_ecc_corrected;
      ecc_poisoned_q <= slice_ecc_poisoned;
      stray_cpl_q <= slice_stray_cpl;
      slice_fail_q <= slice_bist_fail;
    end
  end

  // MBIST CONTROLLER
  logic                     hold;
  logic                     walk_request;
  logic                     mbist_busy;
  logic                     mbist_accepted;
  logic                     mbist_done;
  logic                     mbist_refused;
  logic [27:0]              mbist_fail;
  logic [BIST_CMD_BITS-1:0] bias_bist_cmd;
  logic [BIST_CMD_BITS-1:0] slice_bist_cmd;
  logic [7:0]               bias_fail;
  logic                     walk_busy;
  logic                     flip_busy;
  logic                     unit_idle;

  sbu_mbist_ctrl u_mbist_ctrl (
    .core_clk       (core_clk),
    .core_rst_n     (unit_reset_n[RESET_SOUTH]),
    .start          (mbist_start),
    .walk_busy      (walk_busy),
    .flip_busy      (flip_busy),
    .unit_idle      (unit_idle),
    .bias_fail      (bias_fail),
    .slice_fail     (slice_fail_q),
    .hold           (hold),
    .walk_request   (walk_request),
    .busy           (mbist_busy),
    .accepted       (mbist_accepted),
    .done           (mbist_done),
    .refused        (mbist_refused),
    .fail           (mbist_fail),
    .bias_bist_cmd  (bias_bist_cmd),
    .slice_bist_cmd (slice_bist_cmd)
  );

  // Inputs are accepted only out of reset (every ready register resets low), after
  // the walk and outside an MBIST hold.
  logic accept;

  assign accept = !walk_busy && !hold;

  // INGRESS
  logic                 issue;
  logic [1:0]           issue_slice;
  logic                 issue_in_window;
  logic [15:0]          issue_region;
  logic                 write_valid;
  logic [ADDR_BITS-1:0] write_line;
  logic [11:0]          write_cqid;
  logic [7:0]           write_core;
  logic                 write_stash;
  logic                 write_in_window;
  logic [1:0]           write_slice;
  logic                 write_epoch;
  logic [LINE_BITS-1:0] write_data;
  logic [1:0]           write_bias;
  logic                 reject_valid;
  logic [H2D_BITS-1:0]  reject_payload;
  logic                 reject_pop;
  logic                 unsupported;
  logic                 ingress_idle;
  logic [SLICES-1:0]    disp_credit_ok;
  logic                 epoch;
  logic                 bias_read;
  logic                 bias_write;
  logic [15:0]          bias_region;
  logic [1:0]           bias_code;

  sbu_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[RESET_INGRESS]),
    .scan_en          (scan_en),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_ready    (d2h_req_ready),
    .d2h_req_payload  (d2h_req_payload),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_ready   (d2h_data_ready),
    .d2h_data_payload (d2h_data_payload),
    .accept           (accept),
    .issue_block      (walk_busy || bias_read || bias_write),
    .credit_ok        (disp_credit_ok),
    .window_enable    (window_enable),
    .window_base      (window_base),
    .epoch            (epoch),
    .issue            (issue),
    .issue_slice      (issue_slice),
    .issue_in_window  (issue_in_window),
    .issue_region     (issue_region),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .write_cqid       (write_cqid),
    .write_core       (write_core),
    .write_stash      (write_stash),
    .write_in_window  (write_in_window),
    .write_slice      (write_slice),
    .write_epoch      (write_epoch),
    .write_data       (write_data),
    .reject_valid     (reject_valid),
    .reject_payload   (reject_payload),
    .reject_pop       (reject_pop),
    .unsupported      (unsupported),
    .idle             (ingress_idle)
  );

  // BIAS TABLE
  sbu_bias_table u_bias_table (
    .clk           (core_clk),
    .rst_n         (unit_reset_n[RESET_BIAS]),
    .walk_request  (walk_request),
    .walk_busy     (walk_busy),
    .lookup_valid  (issue && issue_in_window),
    .lookup_region (issue_region),
    .lookup_bias   (write_bias),
    .flip_read     (bias_read),
    .flip_write    (bias_write),
    .flip_region   (bias_region),
    .flip_code     (bias_code),
    .bist_cmd      (bias_bist_cmd),
    .bist_fail     (bias_fail)
  );

  // FLIP ENGINE
  logic                        flip_refused;
  logic                        flip_done;
  logic                        retire;
  logic                        retire_epoch;
  logic                        epochs_idle;
  logic                        flip_flit_valid;
  logic [FLIT_HEADER_BITS-1:0] flip_flit_header;
  logic                        flip_flit_grant;
  logic                        flip_cpl;
  logic                        flip_stray_cpl;

  sbu_flip_engine u_flip_engine (
    .clk          (core_clk),
    .rst_n        (unit_reset_n[RESET_FLIP]),
    .start        (flip_start),
    .region       (flip_region),
    .target       (flip_target),
    .window_base  (window_base),
    .walk_busy    (walk_busy),
    .mbist_busy   (mbist_busy),
    .busy         (flip_busy),
    .refused      (flip_refused),
    .done         (flip_done),
    .epoch        (epoch),
    .count_issue  (issue),
    .count_retire (retire),
    .retire_epoch (retire_epoch),
    .epochs_idle  (epochs_idle),
    .bias_read    (bias_read),
    .bias_write   (bias_write),
    .bias_region  (bias_region),
    .bias_code    (bias_code),
    .flit_valid   (flip_flit_valid),
    .flit_header  (flip_flit_header),
    .flit_grant   (flip_flit_grant),
    .cpl_valid    (flip_cpl),
    .stray_cpl    (flip_stray_cpl)
  );

  // DISPATCH
  logic [SLICES-1:0]    disp_valid;
  logic [DISP_BITS-1:0] disp_payload;
  logic [SLICES-1:0]    disp_credit;
  logic [SLICES-1:0]    snp_valid;
  logic [SNP_BITS-1:0]  snp_payload;
  logic [SLICES-1:0]    snp_credit;
  logic                 dispatch_idle;

  sbu_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (unit_reset_n[RESET_DISPATCH]),
    .scan_en         (scan_en),
    .accept          (accept),
    .issue           (issue),
    .issue_slice     (issue_slice),
    .credit_ok       (disp_credit_ok),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_cqid      (write_cqid),
    .write_core      (write_core),
    .write_stash     (write_stash),
    .write_in_window (write_in_window),
    .write_slice     (write_slice),
    .write_epoch     (write_epoch),
    .write_data      (write_data),
    .write_bias      (write_bias),
    .disp_valid      (disp_valid),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit),
    .snp_req_valid   (snp_req_valid),
    .snp_req_ready   (snp_req_ready),
    .snp_req_payload (snp_req_payload),
    .snp_valid       (snp_valid),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit),
    .idle            (dispatch_idle)
  );

  // EGRESS
  logic [SLICES-1:0]           egr_valid;
  logic [SLICES*FLIT_BITS-1:0] egr_flit;
  logic [SLICES-1:0]           egr_credit;
  logic [4:0]                  mesh_credits;
  logic                        egress_idle;

  sbu_egress_arbiter u_egress_arbiter (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[RESET_EGRESS]),
    .scan_en        (scan_en),
    .egr_valid      (egr_valid),
    .egr_flit       (egr_flit),
    .egr_credit     (egr_credit),
    .flip_valid     (flip_flit_valid),
    .flip_header    (flip_flit_header),
    .flip_grant     (flip_flit_grant),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_flit   (mesh_tx_flit),
    .mesh_tx_credit (mesh_tx_credit),
    .mesh_credits   (mesh_credits),
    .idle           (egress_idle)
  );

  // COMPLETIONS
  logic [SLICES-1:0]   cpl_valid;
  logic [TAG_BITS-1:0] cpl_payload;
  logic [SLICES-1:0]   cpl_credit;
  logic                completion_idle;

  sbu_completion_router u_completion_router (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[RESET_EGRESS]),
    .scan_en          (scan_en),
    .accept           (accept),
    .mesh_cpl_valid   (mesh_cpl_valid),
    .mesh_cpl_ready   (mesh_cpl_ready),
    .mesh_cpl_payload (mesh_cpl_payload),
    .cpl_valid        (cpl_valid),
    .cpl_payload      (cpl_payload),
    .cpl_credit       (cpl_credit),
    .flip_cpl         (flip_cpl),
    .idle             (completion_idle)
  );

  // RESPONSE MERGES
  logic [SLICES-1:0]           h2d_valid;
  logic [SLICES*H2D_BITS-1:0]  h2d_payload;
  logic [SLICES-1:0]           h2d_credit;
  logic                        h2d_idle;
  logic [SLICES-1:0]           srsp_valid;
  logic [SLICES*SRSP_BITS-1:0] srsp_payload;
  logic [SLICES-1:0]           srsp_credit;
  logic                        snoop_idle;

  sbu_h2d_merge u_h2d_merge (
    .clk             (core_clk),
    .rst_n           (unit_reset_n[RESET_RESPONSE]),
    .scan_en         (scan_en),
    .h2d_valid       (h2d_valid),
    .h2d_payload     (h2d_payload),
    .h2d_credit      (h2d_credit),
    .reject_valid    (reject_valid),
    .reject_payload  (reject_payload),
    .reject_pop      (reject_pop),
    .h2d_rsp_valid   (h2d_rsp_valid),
    .h2d_rsp_ready   (h2d_rsp_ready),
    .h2d_rsp_payload (h2d_rsp_payload),
    .retire          (retire),
    .retire_epoch    (retire_epoch),
    .idle            (h2d_idle)
  );

  sbu_snoop_merge u_snoop_merge (
    .clk             (core_clk),
    .rst_n           (unit_reset_n[RESET_RESPONSE]),
    .scan_en         (scan_en),
    .srsp_valid      (srsp_valid),
    .srsp_payload    (srsp_payload),
    .srsp_credit     (srsp_credit),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_ready   (snp_rsp_ready),
    .snp_rsp_payload (snp_rsp_payload),
    .idle            (snoop_idle)
  );

  // UNIT IDLE
  always_ff @(posedge core_clk) begin
    if (!unit_reset_n[RESET_CONTROL]) begin
      unit_idle <= 1'b0;
    end else begin
      unit_idle <= (slice_idle_q == '1) && ingress_idle && dispatch_idle && egress_idle &&
                   completion_idle && h2d_idle && snoop_idle && !flip_busy && epochs_idle;
    end
  end

  // REGISTER FILE
  sbu_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (unit_reset_n[RESET_CONTROL]),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .window_base       (window_base),
    .window_enable     (window_enable),
    .flip_start        (flip_start),
    .flip_region       (flip_region),
    .flip_target       (flip_target),
    .mbist_start       (mbist_start),
    .ecc_inject_slices (ecc_inject_slices),
    .ecc_inject_mode   (ecc_inject_mode),
    .walk_busy         (walk_busy),
    .flip_busy         (flip_busy),
    .flip_refused      (flip_refused),
    .flip_done         (flip_done),
    .mbist_busy        (mbist_busy),
    .mbist_accepted    (mbist_accepted),
    .mbist_done        (mbist_done),
    .mbist_refused     (mbist_refused),
    .mbist_fail        (mbist_fail),
    .unit_idle         (unit_idle),
    .epoch             (epoch),
    .mesh_credits      (mesh_credits),
    .ecc_corrected     (ecc_corrected_q),
    .ecc_poisoned      (ecc_poisoned_q),
    .stray_cpl         ({flip_stray_cpl, stray_cpl_q}),
    .unsupported       (unsupported)
  );

  // SLICES
  // Each slice gets its MBIST command and error injection through one register
  // stage at its south edge.
  logic [SLICE_SCAN_BITS-1:0] slice_scan_out;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BIST_CMD_BITS-1:0] bist_cmd_q;
    logic [1:0]               ecc_inject_q;

    always_ff @(posedge core_clk) begin
      if (!unit_reset_n[RESET_SOUTH]) begin
        bist_cmd_q <= '0;
        ecc_inject_q <= '0;
      end else begin
        bist_cmd_q <= slice_bist_cmd;
        ecc_inject_q <= ecc_inject_slices[s] ? ecc_inject_mode : 2'b00;
      end
    end
  end

  sbu_slice u_slice_0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_q[0]),
    .slice_id        (2'd0),
    .disp_valid      (disp_valid[0]),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit[0]),
    .snp_valid       (snp_valid[0]),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit[0]),
    .snp_rsp_valid   (srsp_valid[0]),
    .snp_rsp_payload (srsp_payload[0*SRSP_BITS +: SRSP_BITS]),
    .snp_rsp_credit  (srsp_credit[0]),
    .h2d_valid       (h2d_valid[0]),
    .h2d_payload     (h2d_payload[0*H2D_BITS +: H2D_BITS]),
    .h2d_credit      (h2d_credit[0]),
    .egr_valid       (egr_valid[0]),
    .egr_flit        (egr_flit[0*FLIT_BITS +: FLIT_BITS]),
    .egr_credit      (egr_credit[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_payload     (cpl_payload),
    .cpl_credit      (cpl_credit[0]),
    .ecc_inject      (g_slice[0].ecc_inject_q),
    .ecc_corrected   (slice_ecc_corrected[0]),
    .ecc_poisoned    (slice_ecc_poisoned[0]),
    .stray_cpl       (slice_stray_cpl[0]),
    .idle            (slice_idle[0]),
    .bist_cmd        (g_slice[0].bist_cmd_q),
    .bist_fail       (slice_bist_fail[0*SLICE_MACROS +: SLICE_MACROS]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (slice_scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  sbu_slice u_slice_1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_q[1]),
    .slice_id        (2'd1),
    .disp_valid      (disp_valid[1]),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit[1]),
    .snp_valid       (snp_valid[1]),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit[1]),
    .snp_rsp_valid   (srsp_valid[1]),
    .snp_rsp_payload (srsp_payload[1*SRSP_BITS +: SRSP_BITS]),
    .snp_rsp_credit  (srsp_credit[1]),
    .h2d_valid       (h2d_valid[1]),
    .h2d_payload     (h2d_payload[1*H2D_BITS +: H2D_BITS]),
    .h2d_credit      (h2d_credit[1]),
    .egr_valid       (egr_valid[1]),
    .egr_flit        (egr_flit[1*FLIT_BITS +: FLIT_BITS]),
    .egr_credit      (egr_credit[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_payload     (cpl_payload),
    .cpl_credit      (cpl_credit[1]),
    .ecc_inject      (g_slice[1].ecc_inject_q),
    .ecc_corrected   (slice_ecc_corrected[1]),
    .ecc_poisoned    (slice_ecc_poisoned[1]),
    .stray_cpl       (slice_stray_cpl[1]),
    .idle            (slice_idle[1]),
    .bist_cmd        (g_slice[1].bist_cmd_q),
    .bist_fail       (slice_bist_fail[1*SLICE_MACROS +: SLICE_MACROS]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (slice_scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  sbu_slice u_slice_2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_q[2]),
    .slice_id        (2'd2),
    .disp_valid      (disp_valid[2]),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit[2]),
    .snp_valid       (snp_valid[2]),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit[2]),
    .snp_rsp_valid   (srsp_valid[2]),
    .snp_rsp_payload (srsp_payload[2*SRSP_BITS +: SRSP_BITS]),
    .snp_rsp_credit  (srsp_credit[2]),
    .h2d_valid       (h2d_valid[2]),
    .h2d_payload     (h2d_payload[2*H2D_BITS +: H2D_BITS]),
    .h2d_credit      (h2d_credit[2]),
    .egr_valid       (egr_valid[2]),
    .egr_flit        (egr_flit[2*FLIT_BITS +: FLIT_BITS]),
    .egr_credit      (egr_credit[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_payload     (cpl_payload),
    .cpl_credit      (cpl_credit[2]),
    .ecc_inject      (g_slice[2].ecc_inject_q),
    .ecc_corrected   (slice_ecc_corrected[2]),
    .ecc_poisoned    (slice_ecc_poisoned[2]),
    .stray_cpl       (slice_stray_cpl[2]),
    .idle            (slice_idle[2]),
    .bist_cmd        (g_slice[2].bist_cmd_q),
    .bist_fail       (slice_bist_fail[2*SLICE_MACROS +: SLICE_MACROS]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (slice_scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  sbu_slice u_slice_3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_q[3]),
    .slice_id        (2'd3),
    .disp_valid      (disp_valid[3]),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit[3]),
    .snp_valid       (snp_valid[3]),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit[3]),
    .snp_rsp_valid   (srsp_valid[3]),
    .snp_rsp_payload (srsp_payload[3*SRSP_BITS +: SRSP_BITS]),
    .snp_rsp_credit  (srsp_credit[3]),
    .h2d_valid       (h2d_valid[3]),
    .h2d_payload     (h2d_payload[3*H2D_BITS +: H2D_BITS]),
    .h2d_credit      (h2d_credit[3]),
    .egr_valid       (egr_valid[3]),
    .egr_flit        (egr_flit[3*FLIT_BITS +: FLIT_BITS]),
    .egr_credit      (egr_credit[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_payload     (cpl_payload),
    .cpl_credit      (cpl_credit[3]),
    .ecc_inject      (g_slice[3].ecc_inject_q),
    .ecc_corrected   (slice_ecc_corrected[3]),
    .ecc_poisoned    (slice_ecc_poisoned[3]),
    .stray_cpl       (slice_stray_cpl[3]),
    .idle            (slice_idle[3]),
    .bist_cmd        (g_slice[3].bist_cmd_q),
    .bist_fail       (slice_bist_fail[3*SLICE_MACROS +: SLICE_MACROS]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (slice_scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // SCAN OUTPUTS
  assign scan_out = {{(SCAN_CHAINS - SLICE_SCAN_BITS){1'b0}}, slice_scan_out};

endmodule
