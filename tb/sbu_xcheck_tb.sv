// Four-state check that no control output of the unit is unknown once reset has acted.
`timescale 1ns/1ps
module sbu_xcheck_tb;
  import sbu_pkg::*;

  localparam real CORE_HALF_NS = 0.4165;
  localparam real APB_HALF_NS = 5.0;
  localparam real CORE_RESET_NS = 100.0;       // minimum low time of core_rst_n
  localparam real APB_RESET_NS = 40.0;         // minimum low time of apb_rst_n
  localparam int CHECK_CYCLES = 2000;          // well past the 256-cycle bias walk
  localparam int APB_TIMEOUT = 200;

  // DUT
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   apb_clk;
  logic                   apb_rst_n;
  logic                   d2h_req_valid;
  logic                   d2h_req_ready;
  logic [REQ_BITS-1:0]    d2h_req_payload;
  logic                   d2h_data_valid;
  logic                   d2h_data_ready;
  logic [LINE_BITS-1:0]   d2h_data_payload;
  logic                   h2d_rsp_valid;
  logic                   h2d_rsp_ready;
  logic [H2D_BITS-1:0]    h2d_rsp_payload;
  logic                   snp_req_valid;
  logic                   snp_req_ready;
  logic [SNP_BITS-1:0]    snp_req_payload;
  logic                   snp_rsp_valid;
  logic                   snp_rsp_ready;
  logic [SRSP_BITS-1:0]   snp_rsp_payload;
  logic                   mesh_tx_valid;
  logic [FLIT_BITS-1:0]   mesh_tx_flit;
  logic                   mesh_tx_credit;
  logic                   mesh_cpl_valid;
  logic                   mesh_cpl_ready;
  logic [TAG_BITS-1:0]    mesh_cpl_payload;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sbu_top dut (.*);

  // CLOCKS
  // +xcheck_stop_clock=core or =apb leaves that clock undriven, which must fail.
  logic  core_clock;
  logic  apb_clock;
  logic  stop_core;
  logic  stop_apb;
  string stopped;

  initial begin
    stopped = "";
    void'($value$plusargs("xcheck_stop_clock=%s", stopped));
    stop_core = (stopped == "core");
    stop_apb = (stopped == "apb");
  end

  initial begin
    core_clock = 1'b0;
    forever #(CORE_HALF_NS) core_clock = !core_clock;
  end

  initial begin
    apb_clock = 1'b0;
    forever #(APB_HALF_NS) apb_clock = !apb_clock;
  end

  assign core_clk = stop_core ? 1'bz : core_clock;
  assign apb_clk = stop_apb ? 1'bz : apb_clock;

  // QUIET INPUTS
  // Payloads and APB address and data are unknown while nothing qualifies
  // them, so that none of them can make a control output known by accident.
  initial begin
    d2h_req_valid = 1'b0;
    d2h_req_payload = 'x;
    d2h_data_valid = 1'b0;
    d2h_data_payload = 'x;
    h2d_rsp_ready = 1'b1;
    snp_req_valid = 1'b0;
    snp_req_payload = 'x;
    snp_rsp_ready = 1'b1;
    mesh_tx_credit = 1'b0;
    mesh_cpl_valid = 1'b0;
    mesh_cpl_payload = 'x;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "d2h_req_ready", "d2h_data_ready", "h2d_rsp_valid", "snp_req_ready", "snp_rsp_valid",
    "mesh_tx_valid", "mesh_cpl_ready", "apb_pready", "apb_pslverr"
  };
  logic [CONTROLS-1:0] controls;

  assign controls = {apb_pslverr, apb_pready, mesh_cpl_ready, mesh_tx_valid, snp_rsp_valid,
                     snp_req_ready, h2d_rsp_valid, d2h_data_ready, d2h_req_ready};

  // Sampled on the bench's own core clock, which runs even when the
  // design's is stopped.
  logic checking;
  int   unknown_count [CONTROLS];
  real  first_unknown [CONTROLS];
  int   sampled;

  initial begin
    checking = 1'b0;
    sampled = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  always @(negedge core_clock) begin
    if (checking) begin
      sampled++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // SEQUENCE
  // Both resets go low together from the unknown start state and stay low
  // for their minimum length with both clocks running.
  logic apb_done;
  int   apb_wait;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_done = 1'b0;
    #(APB_RESET_NS);
    apb_rst_n = 1'b1;
    #(CORE_RESET_NS - APB_RESET_NS);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // one APB read of ID after the walk, to move the bridge through a whole access
    repeat (CHECK_CYCLES / 2) @(posedge core_clock);
    @(posedge apb_clock);
    apb_paddr <= 12'h000;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge apb_clock);
    apb_penable <= 1'b1;
    apb_wait = 0;
    do begin
      @(posedge apb_clock);
      apb_wait++;
    end while (apb_pready !== 1'b1 && apb_wait < APB_TIMEOUT);
    apb_done = (apb_pready === 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;

    repeat (CHECK_CYCLES / 2) @(posedge core_clock);
    checking = 1'b0;
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int failures;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("FAIL xcheck: %s unknown in %0d of %0d samples, first at %0.3f ns",
                 CONTROL_NAMES[i], unknown_count[i], sampled, first_unknown[i]);
        failures++;
      end
    end
    if (!apb_done) begin
      $display("FAIL xcheck: the APB read of ID did not complete in %0d cycles", APB_TIMEOUT);
      failures++;
    end
    if (failures > 0) begin
      $error("xcheck: %0d failures", failures);
    end else begin
      $display("PASS xcheck: %0d control outputs known in all %0d core-clock samples after reset", CONTROLS, sampled);
    end
  endtask

endmodule
