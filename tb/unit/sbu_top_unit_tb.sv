// Unit bench of the top's own datapath: latency, unsupported requests, flips each way and credit stalls.
`timescale 1ns/1ps
module sbu_top_unit_tb;
  import sbu_pkg::*;

  localparam real CORE_HALF_NS = 0.4165;
  localparam logic [11:0] BASE = 12'h012;
  localparam logic [15:0] REGION = 16'h1235;
  localparam logic [15:0] OTHER_REGION = 16'h0a42;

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
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5 apb_clk = !apb_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // EXPECTED WRITES, BY CQID
  logic [3:0]   exp_opcode [4096];
  logic [39:0]  exp_line [4096];
  logic [7:0]   exp_core [4096];
  logic [511:0] exp_data [4096];
  logic         exp_flit [4096];
  logic         exp_rsp [4096];
  logic [1:0]   exp_status [4096];
  logic         exp_epoch [4096];
  logic         exp_epoch_known [4096];
  longint       accept_cycle [4096];
  longint       flit_cycle [4096];
  logic         seen_flit [4096];
  logic         seen_rsp [4096];
  logic         got_epoch [4096];

  // D2H DRIVER
  logic [REQ_BITS-1:0]  req_queue [$];
  logic [LINE_BITS-1:0] data_queue [$];
  int                   req_ready_low = 0;

  always @(posedge core_clk) begin
    logic [REQ_BITS-1:0] taken;
    if (d2h_req_valid && d2h_req_ready) begin
      taken = req_queue.pop_front();
      accept_cycle[taken[11:0]] = cycle;
    end
    if (d2h_data_valid && d2h_data_ready) begin
      void'(data_queue.pop_front());
    end
    if (!d2h_req_ready && (req_queue.size() != 0)) begin
      req_ready_low++;
    end
    d2h_req_valid <= (req_queue.size() != 0);
    d2h_req_payload <= (req_queue.size() != 0) ? req_queue[0] : '0;
    d2h_data_valid <= (data_queue.size() != 0);
    d2h_data_payload <= (data_queue.size() != 0) ? data_queue[0] : '0;
  end

  function automatic logic [39:0] line_in(input logic [11:0] base, input logic [15:0] region,
                                          input logic [11:0] index);
    return {base, region, index};
  endfunction

  task automatic send_write(input logic [11:0] cqid, input logic [3:0] opcode, input logic stash,
                            input logic [7:0] core, input logic [39:0] line, input logic [3:0] expect_opcode,
                            input logic epoch_known, input logic epoch);
    logic [REQ_BITS-1:0]  request;
    logic [LINE_BITS-1:0] data;
    request = '0;
    request[REQ_CQID_LO +: 12] = cqid;
    request[REQ_OPCODE_LO +: 4] = opcode;
    request[REQ_STASH] = stash;
    request[REQ_CORE_LO +: 8] = core;
    request[REQ_ADDR_LO +: ADDR_BITS] = line;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = $urandom();
    end
    exp_opcode[cqid] = expect_opcode;
    exp_line[cqid] = line;
    exp_core[cqid] = (expect_opcode == MESH_PUSH) ? core : 8'd0;
    exp_data[cqid] = data;
    exp_flit[cqid] = (opcode == D2H_WR_LINE);
    exp_rsp[cqid] = 1'b1;
    exp_status[cqid] = (opcode == D2H_WR_LINE) ? H2D_OK : H2D_UNSUPPORTED;
    exp_epoch_known[cqid] = epoch_known;
    exp_epoch[cqid] = (opcode == D2H_WR_LINE) ? epoch : 1'b0;
    seen_flit[cqid] = 1'b0;
    seen_rsp[cqid] = 1'b0;
    req_queue.push_back(request);
    data_queue.push_back(data);
  endtask

  // MESH MODEL
  // Credits come back two cycles after each flit and completions after a few
  // cycles; either can be held.
  logic                credit_hold = 1'b0;
  logic                cpl_hold = 1'b0;
  longint              credit_due [$];
  logic [TAG_BITS-1:0] cpl_tag [$];
  longint              cpl_due [$];
  int                  tb_credits = MESH_CREDITS;
  int                  flits_seen = 0;
  int                  cleaninv_seen = 0;
  logic                cleaninv_line [4096];
  logic [39:0]         cleaninv_expect_base;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      mesh_tx_credit <= 1'b0;
      mesh_cpl_valid <= 1'b0;
      credit_due.delete();
      cpl_tag.delete();
      cpl_due.delete();
      tb_credits = MESH_CREDITS;
    end else begin
      if (mesh_tx_credit) begin
        tb_credits++;
      end
      if (mesh_tx_valid) begin
        logic [3:0]          opcode;
        logic [TAG_BITS-1:0] tag;
        logic [39:0]         line;
        opcode = mesh_tx_flit[FLIT_OPCODE_LO +: 4];
        tag = mesh_tx_flit[FLIT_TAG_LO +: TAG_BITS];
        line = mesh_tx_flit[FLIT_ADDR_LO +: ADDR_BITS];
        flits_seen++;
        if (tb_credits == 0) begin
          fail("flit sent without a mesh credit");
        end
        tb_credits--;
        credit_due.push_back(cycle + 2);
        cpl_tag.push_back(tag);
        cpl_due.push_back(cycle + 3 + ($urandom() % 4));
        if (tag[TAG_SOURCE]) begin
          cleaninv_seen++;
          if (opcode != MESH_CLEANINV) begin
            fail("flip-engine flit is not CLEANINV");
          end
          if (line != {cleaninv_expect_base[39:12], tag[11:0]}) begin
            fail($sformatf("CLEANINV line %h, tag %h", line, tag));
          end
          if (mesh_tx_flit[FLIT_BITS-1:FLIT_HEADER_BITS-11] != '0) begin
            fail("CLEANINV carries data");
          end
          if (cleaninv_line[tag[11:0]]) begin
            fail("CLEANINV line sent twice");
          end
          cleaninv_line[tag[11:0]] = 1'b1;
        end else begin
          logic [11:0] cqid;
          cqid = tag[11:0];
          flit_cycle[cqid] = cycle;
          if (!exp_flit[cqid] || seen_flit[cqid]) begin
            fail($sformatf("unexpected flit for cqid %h", cqid));
          end
          seen_flit[cqid] = 1'b1;
          if (opcode != exp_opcode[cqid]) begin
            fail($sformatf("cqid %h opcode %0d, expected %0d", cqid, opcode, exp_opcode[cqid]));
          end
          if (line != exp_line[cqid]) begin
            fail($sformatf("cqid %h line %h", cqid, line));
          end
          if (mesh_tx_flit[FLIT_CORE_LO +: 8] != exp_core[cqid]) begin
            fail($sformatf("cqid %h core field", cqid));
          end
          if (mesh_tx_flit[FLIT_DATA_LO +: DATA_BITS] != exp_data[cqid]) begin
            fail($sformatf("cqid %h data differs", cqid));
          end
          if (tag[TAG_SLICE_LO +: 2] != slice_of(line)) begin
            fail($sformatf("cqid %h went to slice %0d", cqid, tag[TAG_SLICE_LO +: 2]));
          end
        end
      end

      mesh_tx_credit <= 1'b0;
      if (!credit_hold && (credit_due.size() != 0) && (credit_due[0] <= cycle)) begin
        void'(credit_due.pop_front());
        mesh_tx_credit <= 1'b1;
      end

      if (mesh_cpl_valid && mesh_cpl_ready) begin
        void'(cpl_tag.pop_front());
        void'(cpl_due.pop_front());
      end
      if (mesh_cpl_valid && !mesh_cpl_ready) begin
        mesh_cpl_valid <= 1'b1;
      end else begin
        if (!cpl_hold && (cpl_tag.size() != 0) && (cpl_due[0] <= cycle)) begin
          mesh_cpl_valid <= 1'b1;
          mesh_cpl_payload <= cpl_tag[0];
        end else begin
          mesh_cpl_valid <= 1'b0;
        end
      end
    end
  end

  // H2D SINK
  int responses = 0;

  always @(posedge core_clk) begin
    h2d_rsp_ready <= ($urandom() % 8) != 0;
    if (h2d_rsp_valid && h2d_rsp_ready) begin
      logic [11:0] cqid;
      cqid = h2d_rsp_payload[11:0];
      responses++;
      if (!exp_rsp[cqid] || seen_rsp[cqid]) begin
        fail($sformatf("unexpected H2D response for cqid %h", cqid));
      end
      seen_rsp[cqid] = 1'b1;
      got_epoch[cqid] = h2d_rsp_payload[H2D_EPOCH];
      if (h2d_rsp_payload[13:12] != exp_status[cqid]) begin
        fail($sformatf("cqid %h status %0d", cqid, h2d_rsp_payload[13:12]));
      end
      if (exp_epoch_known[cqid] && (h2d_rsp_payload[H2D_EPOCH] != exp_epoch[cqid])) begin
        fail($sformatf("cqid %h epoch %0d", cqid, h2d_rsp_payload[H2D_EPOCH]));
      end
      if (h2d_rsp_payload[31:15] != '0) begin
        fail("H2D response upper bits set");
      end
      if (exp_flit[cqid] && !seen_flit[cqid]) begin
        fail($sformatf("cqid %h answered before its flit", cqid));
      end
    end
  end

  // SNOOP SINK
  logic [SRSP_BITS-1:0] snoop_answers [$];

  always @(posedge core_clk) begin
    snp_rsp_ready <= 1'b1;
    if (snp_rsp_valid && snp_rsp_ready) begin
      snoop_answers.push_back(snp_rsp_payload);
    end
  end

  // APB
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= addr;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    if (apb_pslverr) begin
      fail($sformatf("APB write %h failed", addr));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= addr;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((req_queue.size() != 0) && (waited < limit)) begin
      @(posedge core_clk);
      waited++;
    end
    // The idle flag trails the pin registers by two cycles.
    wait_cycles(4);
    while (((cpl_tag.size() != 0) || !dut.unit_idle) && (waited < limit)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("unit did not drain");
    end
    wait_cycles(10);
  endtask

  task automatic wait_flip_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h014, status);
      polls++;
    end while (status[0] && (polls < 2000));
    if (status[0]) begin
      fail("flip did not finish");
    end
  endtask

  // SEQUENCE
  logic [31:0] value;
  int          flits_before;
  int          cleaninv_before;
  logic [11:0] next_cqid;
  longint      start_cycle;
  int          stream_lines;
  int          polls;
  logic [31:0] fail_bits;
  logic [31:0] expect_fail;
  string       fault_path;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    snp_req_valid = 1'b0;
    snp_req_payload = '0;
    d2h_req_valid = 1'b0;
    d2h_data_valid = 1'b0;
    for (int i = 0; i < 4096; i++) begin
      exp_flit[i] = 1'b0;
      exp_rsp[i] = 1'b0;
      seen_flit[i] = 1'b0;
      seen_rsp[i] = 1'b0;
      cleaninv_line[i] = 1'b0;
    end
    cleaninv_expect_base = '0;
    expect_fail = '0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      for (int m = 0; m < 8; m++) begin
        if (fault_path == $sformatf("g_macro[%0d].u_ram.u_macro", m)) begin
          expect_fail[m] = 1'b1;
        end
      end
    end

    #40 apb_rst_n = 1'b1;
    #60 core_rst_n = 1'b1;

    // Inputs stay not ready through the walk.
    wait_cycles(20);
    if (d2h_req_ready || d2h_data_ready || mesh_cpl_ready || snp_req_ready) begin
      fail("an input is ready during the walk");
    end
    wait (d2h_req_ready);
    @(posedge core_clk);
    $display("walk ended at cycle %0d", cycle);

    // LATENCY
    send_write(12'h001, D2H_WR_LINE, 1'b0, 8'h00, 40'h12_3456_789a, MESH_WRINV, 1'b1, 1'b0);
    wait_quiet(200);
    $display("FIGURE latency_cycles %0d", flit_cycle[1] - accept_cycle[1]);
    if (flit_cycle[1] - accept_cycle[1] != 11) begin
      fail($sformatf("latency %0d cycles, expected 11", flit_cycle[1] - accept_cycle[1]));
    end
    send_write(12'h002, D2H_WR_LINE, 1'b1, 8'h5c, 40'h00_0000_0101, MESH_PUSH, 1'b1, 1'b0);
    wait_quiet(200);
    if (flit_cycle[2] - accept_cycle[2] != 11) begin
      fail("stashed write latency");
    end

    // UNSUPPORTED REQUEST
    flits_before = flits_seen;
    send_write(12'h0ab, 4'h2, 1'b1, 8'h01, 40'h00_0000_0202, MESH_WRINV, 1'b1, 1'b0);
    send_write(12'h0ac, D2H_WR_LINE, 1'b0, 8'h00, 40'h00_0000_0303, MESH_WRINV, 1'b1, 1'b0);
    wait_quiet(200);
    if (flits_seen != flits_before + 1) begin
      fail("unsupported request made a flit");
    end
    if (!seen_rsp[12'h0ab]) begin
      fail("no response to the unsupported request");
    end
    apb_read(12'h040, value);
    if (value[15:0] != 16'd1) begin
      fail($sformatf("UNSUPPORTED count %0d", value[15:0]));
    end

    // FLIP TO DEVICE
    // A stashed write in the region is held at the mesh, so the flip must wait for it
    // before the sweep; a write during the flip takes WRINV in the new epoch.
    apb_write(12'h008, 32'h8000_0000 | 32'(BASE));
    send_write(12'h010, D2H_WR_LINE, 1'b1, 8'h21, line_in(BASE, REGION, 12'h003), MESH_PUSH, 1'b1, 1'b0);
    wait_quiet(200);
    cpl_hold = 1'b1;
    send_write(12'h011, D2H_WR_LINE, 1'b1, 8'h22, line_in(BASE, REGION, 12'h044), MESH_PUSH, 1'b1, 1'b0);
    wait_cycles(30);
    cleaninv_expect_base = line_in(BASE, REGION, 12'h000);
    apb_write(12'h010, 32'h8001_0000 | 32'(REGION));
    wait_cycles(20);
    send_write(12'h012, D2H_WR_LINE, 1'b1, 8'h23, line_in(BASE, REGION, 12'h0f0), MESH_WRINV, 1'b1, 1'b1);
    send_write(12'h013, D2H_WR_LINE, 1'b1, 8'h24, line_in(BASE, OTHER_REGION, 12'h001), MESH_PUSH, 1'b1, 1'b1);
    apb_write(12'h010, 32'h8000_0000 | 32'(OTHER_REGION));
    apb_read(12'h014, value);
    if (!value[1] || !value[0]) begin
      fail($sformatf("second flip not refused, FLIP_STATUS %h", value));
    end
    wait_cycles(300);
    if (cleaninv_seen != 0) begin
      fail("sweep started before the old epoch drained");
    end
    cpl_hold = 1'b0;
    wait_flip_done();
    $display("flip to device done at cycle %0d, %0d CLEANINV", cycle, cleaninv_seen);
    if (cleaninv_seen != REGION_LINES) begin
      fail($sformatf("%0d CLEANINV flits, expected %0d", cleaninv_seen, REGION_LINES));
    end
    send_write(12'h014, D2H_WR_LINE, 1'b1, 8'h25, line_in(BASE, REGION, 12'h7ff), MESH_WRINV, 1'b1, 1'b1);
    send_write(12'h015, D2H_WR_LINE, 1'b1, 8'h26, line_in(BASE, REGION ^ 16'h0004, 12'h000), MESH_PUSH, 1'b1, 1'b1);
    wait_quiet(400);
    apb_read(12'h014, value);
    if ((value[31:16] != 16'd1) || value[0]) begin
      fail($sformatf("FLIP_STATUS %h after the first flip", value));
    end

    // FLIP TO HOST
    cleaninv_before = cleaninv_seen;
    apb_write(12'h010, 32'h8000_0000 | 32'(REGION));
    wait_flip_done();
    if (cleaninv_seen != cleaninv_before) begin
      fail("flip to host sent CLEANINV");
    end
    send_write(12'h016, D2H_WR_LINE, 1'b1, 8'h27, line_in(BASE, REGION, 12'h123), MESH_PUSH, 1'b1, 1'b0);
    send_write(12'h017, D2H_WR_LINE, 1'b0, 8'h28, line_in(BASE, REGION, 12'h124), MESH_WRINV, 1'b1, 1'b0);
    wait_quiet(400);
    apb_read(12'h004, value);
    if (value[4] != 1'b0) begin
      fail("epoch not back to 0");
    end

    // MESH CREDITS EXHAUSTED
    // With no credit returned exactly 16 flits leave, the queues back up to the D2H
    // ready, and everything follows once credits return.
    credit_hold = 1'b1;
    flits_before = flits_seen;
    req_ready_low = 0;
    for (int i = 0; i < 120; i++) begin
      send_write(12'h100 + 12'(i), D2H_WR_LINE, 1'(i % 3 == 0), 8'(i), {28'h0000abc, 12'(i * 37)}, 4'h0,
                 1'b1, 1'b0);
      exp_opcode[12'h100 + 12'(i)] = (i % 3 == 0) ? MESH_PUSH : MESH_WRINV;
      exp_core[12'h100 + 12'(i)] = (i % 3 == 0) ? 8'(i) : 8'd0;
    end
    wait_cycles(300);
    if (flits_seen - flits_before != MESH_CREDITS) begin
      fail($sformatf("%0d flits without credit return", flits_seen - flits_before));
    end
    apb_read(12'h004, value);
    if (value[12:8] != 5'd0) begin
      fail($sformatf("STATUS mesh credits %0d while exhausted", value[12:8]));
    end
    if (req_ready_low == 0) begin
      fail("D2H request ready never dropped");
    end
    credit_hold = 1'b0;
    wait_quiet(2000);
    if (flits_seen - flits_before != 120) begin
      fail($sformatf("%0d of 120 flits after the credit stall", flits_seen - flits_before));
    end
    apb_read(12'h004, value);
    if (value[12:8] != 5'(MESH_CREDITS)) begin
      fail($sformatf("STATUS mesh credits %0d after drain", value[12:8]));
    end

    // SNOOP
    @(posedge core_clk);
    snp_req_payload <= {4'h7, 40'h00_0000_0505, 12'h3c1};
    snp_req_valid <= 1'b1;
    do @(posedge core_clk); while (!snp_req_ready);
    snp_req_valid <= 1'b0;
    wait_cycles(30);
    if ((snoop_answers.size() != 1) || (snoop_answers[0][17:0] != {4'h7, RSP_MISS, 12'h3c1})) begin
      fail("snoop response");
    end

    // SUSTAINED STREAM
    // One line a cycle offered; the stand-in slices are never the bottleneck.
    flits_before = flits_seen;
    start_cycle = cycle;
    stream_lines = 2000;
    for (int i = 0; i < stream_lines; i++) begin
      next_cqid = 12'h400 + 12'(i);
      send_write(next_cqid, D2H_WR_LINE, 1'b0, 8'h00, {28'h0000777, 12'(i)}, MESH_WRINV, 1'b1, 1'b0);
    end
    while (req_queue.size() != 0) begin
      @(posedge core_clk);
    end
    $display("FIGURE stream_lines_per_kcycle %0d", (stream_lines * 1000) / (cycle - start_cycle));
    if ((cycle - start_cycle) > stream_lines + stream_lines / 20) begin
      fail($sformatf("stream of %0d lines took %0d cycles", stream_lines, cycle - start_cycle));
    end
    wait_quiet(5000);
    start_cycle = cycle;

    // MBIST
    // With +sram_fault naming a bias macro, exactly its fail bit is expected.
    apb_write(12'h020, 32'h0000_0001);
    polls = 0;
    do begin
      wait_cycles(200);
      apb_read(12'h020, value);
      polls++;
    end while (!value[1] && !value[2] && (polls < 400));
    apb_read(12'h024, fail_bits);
    $display("MBIST_CTRL %h, MBIST_FAIL %h after %0d cycles", value, fail_bits, cycle - start_cycle);
    if (!value[1] || value[2]) begin
      fail("MBIST did not run to its end");
    end
    if (fail_bits != expect_fail) begin
      fail($sformatf("MBIST_FAIL %h, expected %h", fail_bits, expect_fail));
    end
    send_write(12'hf00, D2H_WR_LINE, 1'b1, 8'h31, line_in(BASE, OTHER_REGION, 12'h002), MESH_PUSH, 1'b0, 1'b0);
    wait_quiet(1000);

    // EVERY WRITE ANSWERED
    for (int i = 0; i < 4096; i++) begin
      if (exp_rsp[i] && !seen_rsp[i]) begin
        fail($sformatf("cqid %h has no H2D response", i));
      end
      if (exp_flit[i] && !seen_flit[i]) begin
        fail($sformatf("cqid %h has no flit", i));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

endmodule
