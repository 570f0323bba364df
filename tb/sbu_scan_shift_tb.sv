// Shifts a known pattern through every scan chain of a stitched netlist and checks it at each scan output.
`timescale 1ns/1ps
module sbu_scan_shift_tb;
  import sbu_pkg::*;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = SLICE_SCAN_CHAINS;
`endif
  localparam real HALF_PERIOD_NS = 5.0;        // both clocks at the tester's 10 ns
  localparam int MARGIN = 8;                    // pattern bits beyond the chain's length
  localparam int SHOWN = 4;                     // mismatches printed for each chain
  localparam logic [4:0] PREAMBLE = 5'b01101;   // first bits of every pattern, in shift order from bit 0

  // DUT
  logic              core_clk;
  logic              apb_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  sbu_top u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .apb_clk          (apb_clk),
    .apb_rst_n        (1'b1),
    .d2h_req_valid    (1'b0),
    .d2h_req_ready    (),
    .d2h_req_payload  ('0),
    .d2h_data_valid   (1'b0),
    .d2h_data_ready   (),
    .d2h_data_payload ('0),
    .h2d_rsp_valid    (),
    .h2d_rsp_ready    (1'b0),
    .h2d_rsp_payload  (),
    .snp_req_valid    (1'b0),
    .snp_req_ready    (),
    .snp_req_payload  ('0),
    .snp_rsp_valid    (),
    .snp_rsp_ready    (1'b0),
    .snp_rsp_payload  (),
    .mesh_tx_valid    (),
    .mesh_tx_flit     (),
    .mesh_tx_credit   (1'b0),
    .mesh_cpl_valid   (1'b0),
    .mesh_cpl_ready   (),
    .mesh_cpl_payload ('0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  sbu_slice u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .disp_valid      (1'b0),
    .disp_payload    ('0),
    .disp_credit     (),
    .snp_valid       (1'b0),
    .snp_payload     ('0),
    .snp_credit      (),
    .snp_rsp_valid   (),
    .snp_rsp_payload (),
    .snp_rsp_credit  (1'b0),
    .h2d_valid       (),
    .h2d_payload     (),
    .h2d_credit      (1'b0),
    .egr_valid       (),
    .egr_flit        (),
    .egr_credit      (1'b0),
    .cpl_valid       (1'b0),
    .cpl_payload     ('0),
    .cpl_credit      (),
    .slice_id        (2'd0),
    .ecc_inject      (2'd0),
    .ecc_corrected   (),
    .ecc_poisoned    (),
    .stray_cpl       (),
    .idle            (),
    .bist_cmd        ('0),
    .bist_fail       (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      core_clk = ~core_clk;
      apb_clk = ~apb_clk;
    end
  end

  // PATTERN
  // The first bits are a fixed preamble; the rest is a hash of chain and bit,
  // so that a chain fed from the wrong scan input shows a different sequence.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [31:0] hash;
    if (position < 5) begin
      return PREAMBLE[position];
    end
    hash = (chain * 32'h0001_0003) ^ position;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hc2b2_ae35;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  // CHAIN LIST
  // One line a chain from the trace: index, flop count, and 1 where the chain inverts.
  int   length [CHAINS];
  logic inverted [CHAINS];
  bit   listed [CHAINS];
  int   cycles;

  task automatic read_chains();
    string path;
    int    handle;
    int    index;
    int    count;
    int    flip;
    if (!$value$plusargs("scan_chains=%s", path)) begin
      $fatal(1, "FAIL scan_shift: no +scan_chains=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan_shift: cannot read %s", path);
    end
    while ($fscanf(handle, "%d %d %d", index, count, flip) == 3) begin
      if (index < 0 || index >= CHAINS || count < 0) begin
        $fatal(1, "FAIL scan_shift: chain %0d of %0d flops is outside the level's %0d chains", index, count, CHAINS);
      end
      length[index] = count;
      inverted[index] = (flip != 0);
      listed[index] = 1'b1;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $fatal(1, "FAIL scan_shift: chain %0d is not in %s", chain, path);
      end
    end
  endtask

  // SHIFT
  // scan_in takes bit m at the falling edge before rising edge m. Just before
  // the next rising edge a chain of L flops shows bit m - L at its scan_out.
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed;
  int longest;
  int shortest;
  int inverting;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    read_chains();

    cycles = 0;
    longest = 0;
    shortest = length[0];
    inverting = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (2 * length[chain] + MARGIN > cycles) ? 2 * length[chain] + MARGIN : cycles;
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      inverting += int'(inverted[chain]);
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(HALF_PERIOD_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   position;
        logic expected;
        position = cycle - length[chain];
        if (position >= 0 && position < length[chain] + MARGIN) begin
          expected = pattern_bit(chain, position) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < SHOWN) begin
              $display("MISMATCH scan_out[%0d] cycle %0d: %b, expected bit %0d of the pattern as %b", chain, cycle,
                       scan_out[chain], position, expected);
            end
            mismatches[chain]++;
            unknown[chain] += int'($isunknown(scan_out[chain]));
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown[chain] == length[chain] + MARGIN) begin
        $display("FAIL scan_shift: chain %0d of %0d flops never showed the pattern (scan_out unknown)", chain,
                 length[chain]);
        failed++;
      end else if (mismatches[chain] == length[chain] + MARGIN) begin
        $display("FAIL scan_shift: chain %0d of %0d flops never showed the pattern", chain, length[chain]);
        failed++;
      end else if (mismatches[chain] > 0) begin
        $display("FAIL scan_shift: chain %0d of %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], length[chain] + MARGIN);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("FAIL scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("PASS scan_shift: %0d chains of %0d to %0d flops, %0d inverting, %0d shift cycles", CHAINS, shortest,
               longest, inverting, cycles);
    end
    $finish;
  end

endmodule
