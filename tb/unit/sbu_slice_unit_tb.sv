`timescale 1ns/1ps
module sbu_slice_unit_tb;
  import sbu_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.4165 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic                         disp_valid = 1'b0;
  logic [DISP_BITS-1:0]         disp_payload = '0;
  logic                         disp_credit;
  logic                         snp_valid = 1'b0;
  logic [SNP_BITS-1:0]          snp_payload = '0;
  logic                         snp_credit;
  logic                         snp_rsp_valid;
  logic [SRSP_BITS-1:0]         snp_rsp_payload;
  logic                         snp_rsp_credit = 1'b0;
  logic                         h2d_valid;
  logic [H2D_BITS-1:0]          h2d_payload;
  logic                         h2d_credit = 1'b0;
  logic                         egr_valid;
  logic [FLIT_BITS-1:0]         egr_flit;
  logic                         egr_credit = 1'b0;
  logic                         cpl_valid = 1'b0;
  logic [TAG_BITS-1:0]          cpl_payload = '0;
  logic                         cpl_credit;
  logic [1:0]                   slice_id = 2'd2;
  logic [1:0]                   ecc_inject = 2'b00;
  logic                         ecc_corrected;
  logic                         ecc_poisoned;
  logic                         stray_cpl;
  logic                         idle;
  logic [BIST_CMD_BITS-1:0]     bist_cmd = '0;
  logic [SLICE_MACROS-1:0]      bist_fail;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  sbu_slice dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .disp_valid      (disp_valid),
    .disp_payload    (disp_payload),
    .disp_credit     (disp_credit),
    .snp_valid       (snp_valid),
    .snp_payload     (snp_payload),
    .snp_credit      (snp_credit),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_payload (snp_rsp_payload),
    .snp_rsp_credit  (snp_rsp_credit),
    .h2d_valid       (h2d_valid),
    .h2d_payload     (h2d_payload),
    .h2d_credit      (h2d_credit),
    .egr_valid       (egr_valid),
    .egr_flit        (egr_flit),
    .egr_credit      (egr_credit),
    .cpl_valid       (cpl_valid),
    .cpl_payload     (cpl_payload),
    .cpl_credit      (cpl_credit),
    .slice_id        (slice_id),
    .ecc_inject      (ecc_inject),
    .ecc_corrected   (ecc_corrected),
    .ecc_poisoned    (ecc_poisoned),
    .stray_cpl       (stray_cpl),
    .idle            (idle),
    .bist_cmd        (bist_cmd),
    .bist_fail       (bist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // EXPECTED WRITES, BY CQID
  logic [ADDR_BITS-1:0] write_line [4096];
  logic [DATA_BITS-1:0] write_data [4096];
  logic [7:0]           write_core [4096];
  logic                 write_push [4096];
  logic                 write_epoch [4096];
  logic                 write_poison [4096];
  logic                 write_open [4096];    // dispatched, no H2D response yet
  logic                 write_sent [4096];    // flit seen
  logic                 write_done [4096];    // completion sent
  int                   line_order [logic [ADDR_BITS-1:0]][$];
  int                   next_cqid = 1;
  int                   errors = 0;

  // LINK MODELS OF THE TOP
  logic [DISP_BITS-1:0] disp_pending [$];
  logic [SNP_BITS-1:0]  snp_pending [$];
  logic [TAG_BITS-1:0]  cpl_pending [$];
  int                   disp_credits = SLICE_DISP_DEPTH;
  int                   snp_credits = SLICE_SNP_DEPTH;
  int                   cpl_credits = SLICE_CPL_DEPTH;
  int                   disp_drive_cycle [4096];
  int                   egr_owed = 0;
  bit                   egr_hold = 1'b0;

  always @(posedge clk) begin
    disp_valid <= 1'b0;
    snp_valid <= 1'b0;
    cpl_valid <= 1'b0;
    if (disp_credit) disp_credits++;
    if (snp_credit) snp_credits++;
    if (cpl_credit) cpl_credits++;
    if (rst_n && disp_pending.size() > 0 && disp_credits > 0) begin
      disp_valid <= 1'b1;
      disp_payload <= disp_pending[0];
      disp_drive_cycle[disp_pending[0][DISP_CQID_LO +: 12]] = cycle;
      void'(disp_pending.pop_front());
      disp_credits--;
    end
    if (rst_n && snp_pending.size() > 0 && snp_credits > 0) begin
      snp_valid <= 1'b1;
      snp_payload <= snp_pending.pop_front();
      snp_credits--;
    end
    if (rst_n && cpl_pending.size() > 0 && cpl_credits > 0) begin
      cpl_valid <= 1'b1;
      cpl_payload <= cpl_pending.pop_front();
      cpl_credits--;
    end
  end

  // Egress credits come back one a cycle unless held; H2D and snoop-response credits
  // come back the cycle after each transfer.
  always @(posedge clk) begin
    egr_credit <= 1'b0;
    h2d_credit <= h2d_valid;
    snp_rsp_credit <= snp_rsp_valid;
    if (egr_valid) egr_owed++;
    if (!egr_hold && egr_owed > 0) begin
      egr_credit <= 1'b1;
      egr_owed--;
    end
  end

  // MONITORS
  logic [TAG_BITS-1:0]  flit_tags [$];          // flits not yet completed
  logic [SRSP_BITS-1:0] snoop_responses [$];
  int                   flit_count = 0;
  int                   h2d_count = 0;
  int                   stray_count = 0;
  int                   corrected_count = 0;
  int                   poisoned_count = 0;
  int                   last_latency = 0;
  int                   outstanding_egr = 0;

  always @(posedge clk) begin
    if (egr_valid) begin
      check_flit(egr_flit);
    end
    if (h2d_valid) begin
      check_h2d(h2d_payload);
    end
    if (snp_rsp_valid) begin
      snoop_responses.push_back(snp_rsp_payload);
    end
    if (stray_cpl) stray_count++;
    if (ecc_corrected) corrected_count++;
    if (ecc_poisoned) poisoned_count++;
  end

  // The slice sends only with a credit in hand.
  always @(posedge clk) begin
    if (rst_n) begin
      outstanding_egr = outstanding_egr + int'(egr_valid) - int'(egr_credit);
      if (outstanding_egr > TOP_EGR_DEPTH) begin
        $error("egress sent without a credit");
        errors++;
      end
    end
  end

  // Control outputs are never unknown once the reset has been seen.
  always @(posedge clk) begin
    if (rst_n && cycle > 8) begin
      if ($isunknown({disp_credit, snp_credit, cpl_credit, snp_rsp_valid, h2d_valid, egr_valid,
                      ecc_corrected, ecc_poisoned, stray_cpl, idle, bist_fail, scan_out})) begin
        $error("unknown control output");
        errors++;
      end
      if (scan_out != '0) begin
        $error("scan_out not tied low");
        errors++;
      end
    end
  end

  function automatic void fail(string what);
    $error("%0d: %s", cycle, what);
    errors++;
  endfunction

  function automatic void check_flit(logic [FLIT_BITS-1:0] flit);
    int cqid;
    logic [ADDR_BITS-1:0] line;
    cqid = int'(flit[FLIT_TAG_LO + TAG_CQID_LO +: 12]);
    line = flit[FLIT_ADDR_LO +: ADDR_BITS];
    flit_count++;
    last_latency = cycle - disp_drive_cycle[cqid] - 1;
    if (!write_open[cqid] || write_sent[cqid]) begin
      fail($sformatf("flit for cqid %0d that is not waiting", cqid));
      return;
    end
    write_sent[cqid] = 1'b1;
    if (line != write_line[cqid]) fail($sformatf("cqid %0d line %h, expected %h", cqid, line, write_line[cqid]));
    if (!line_order.exists(line) || line_order[line].size() == 0 || line_order[line][0] != cqid) begin
      fail($sformatf("cqid %0d issued out of order on line %h", cqid, line));
    end else begin
      void'(line_order[line].pop_front());
    end
    if (flit[FLIT_OPCODE_LO +: 4] != (write_push[cqid] ? MESH_PUSH : MESH_WRINV)) fail($sformatf("cqid %0d opcode", cqid));
    if (flit[FLIT_CORE_LO +: 8] != (write_push[cqid] ? write_core[cqid] : 8'h00)) fail($sformatf("cqid %0d core", cqid));
    if (flit[FLIT_TAG_LO + TAG_SLICE_LO +: 2] != slice_id) fail($sformatf("cqid %0d slice", cqid));
    if (flit[FLIT_TAG_LO + TAG_SOURCE] != 1'b0) fail($sformatf("cqid %0d source", cqid));
    if (flit[FLIT_TAG_LO + TAG_ENTRY_LO + 3 +: 6] != set_of(line)) fail($sformatf("cqid %0d entry set", cqid));
    if (flit[FLIT_HEADER_BITS - 11 +: 11] != '0) fail($sformatf("cqid %0d reserved bits", cqid));
    if (flit[FLIT_POISON] != write_poison[cqid]) fail($sformatf("cqid %0d poison %0b", cqid, flit[FLIT_POISON]));
    if (!write_poison[cqid] && flit[FLIT_DATA_LO +: DATA_BITS] != write_data[cqid]) fail($sformatf("cqid %0d data", cqid));
    flit_tags.push_back(flit[FLIT_TAG_LO +: TAG_BITS]);
  endfunction

  function automatic void check_h2d(logic [H2D_BITS-1:0] payload);
    int cqid;
    cqid = int'(payload[H2D_CQID_LO +: 12]);
    h2d_count++;
    if (!write_open[cqid] || !write_done[cqid]) begin
      fail($sformatf("H2D response for cqid %0d, which has no completion", cqid));
      return;
    end
    if (payload[H2D_STATUS_LO +: 2] != H2D_OK) fail("H2D status");
    if (payload[H2D_EPOCH] != write_epoch[cqid]) fail($sformatf("cqid %0d epoch", cqid));
    if (payload[31:15] != '0) fail("H2D reserved bits");
    write_open[cqid] = 1'b0;
  endfunction

  // STIMULUS TASKS
  function automatic logic [ADDR_BITS-1:0] make_line(int set, int tag);
    logic [ENT_TAG_BITS-1:0] t;
    t = ENT_TAG_BITS'(tag);
    make_line = {t[ENT_TAG_BITS-1:2], 6'(set), t[1:0]};
  endfunction

  function automatic int send_write(logic [ADDR_BITS-1:0] line, bit poison = 1'b0);
    logic [DISP_BITS-1:0] payload;
    int cqid;
    cqid = next_cqid;
    next_cqid = (next_cqid % 4095) + 1;
    write_line[cqid] = line;
    for (int i = 0; i < DATA_BITS / 32; i++) begin
      write_data[cqid][32 * i +: 32] = $urandom;
    end
    write_core[cqid] = 8'($urandom);
    write_push[cqid] = 1'($urandom);
    write_epoch[cqid] = 1'($urandom);
    write_poison[cqid] = poison;
    write_open[cqid] = 1'b1;
    write_sent[cqid] = 1'b0;
    write_done[cqid] = 1'b0;
    line_order[line].push_back(cqid);
    payload = '0;
    payload[DISP_ADDR_LO +: ADDR_BITS] = line;
    payload[DISP_CQID_LO +: 12] = 12'(cqid);
    payload[DISP_CORE_LO +: 8] = write_core[cqid];
    payload[DISP_PUSH] = write_push[cqid];
    payload[DISP_EPOCH] = write_epoch[cqid];
    payload[DISP_DATA_LO +: DATA_BITS] = write_data[cqid];
    disp_pending.push_back(payload);
    return cqid;
  endfunction

  function automatic void send_snoop(logic [ADDR_BITS-1:0] line, int id, int opcode);
    logic [SNP_BITS-1:0] payload;
    payload = '0;
    payload[SNP_ID_LO +: 12] = 12'(id);
    payload[SNP_ADDR_LO +: ADDR_BITS] = line;
    payload[SNP_OPCODE_LO +: 4] = 4'(opcode);
    snp_pending.push_back(payload);
  endfunction

  // Completes the flit of this cqid, which must have been seen.
  function automatic void complete(int cqid);
    int found;
    found = -1;
    for (int i = 0; i < flit_tags.size(); i++) begin
      if (int'(flit_tags[i][TAG_CQID_LO +: 12]) == cqid) found = i;
    end
    if (found < 0) begin
      fail($sformatf("no flit to complete for cqid %0d", cqid));
      return;
    end
    write_done[cqid] = 1'b1;
    cpl_pending.push_back(flit_tags[found]);
    flit_tags.delete(found);
  endfunction

  function automatic void raw_completion(int entry, int cqid);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    tag[TAG_CQID_LO +: 12] = 12'(cqid);
    tag[TAG_ENTRY_LO +: 9] = 9'(entry);
    tag[TAG_SLICE_LO +: 2] = slice_id;
    cpl_pending.push_back(tag);
  endfunction

  task automatic step(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent(int cqid, int limit = 200);
    int start;
    start = cycle;
    while (!write_sent[cqid] && cycle - start < limit) @(posedge clk);
    if (!write_sent[cqid]) fail($sformatf("flit of cqid %0d did not come", cqid));
  endtask

  task automatic wait_closed(int cqid, int limit = 200);
    int start;
    start = cycle;
    while (write_open[cqid] && cycle - start < limit) @(posedge clk);
    if (write_open[cqid]) fail($sformatf("H2D response of cqid %0d did not come", cqid));
  endtask

  task automatic expect_unsent(int cqid, int cycles);
    step(cycles);
    if (write_sent[cqid]) fail($sformatf("flit of cqid %0d came too early", cqid));
  endtask

  task automatic expect_response(int id, logic [1:0] code, int opcode, int limit = 100);
    int start;
    start = cycle;
    while (snoop_responses.size() == 0 && cycle - start < limit) @(posedge clk);
    if (snoop_responses.size() == 0) begin
      fail($sformatf("no response to snoop %0d", id));
      return;
    end
    if (snoop_responses[0][SRSP_ID_LO +: 12] != 12'(id)
        || snoop_responses[0][SRSP_CODE_LO +: 2] != code
        || snoop_responses[0][SRSP_OPCODE_LO +: 4] != 4'(opcode)
        || snoop_responses[0][SRSP_BITS-1:18] != '0) begin
      fail($sformatf("snoop %0d: got id %0d code %0d opcode %0d, expected code %0d", id,
                     snoop_responses[0][SRSP_ID_LO +: 12], snoop_responses[0][SRSP_CODE_LO +: 2],
                     snoop_responses[0][SRSP_OPCODE_LO +: 4], code));
    end
    void'(snoop_responses.pop_front());
  endtask

  task automatic expect_no_response(int cycles);
    step(cycles);
    if (snoop_responses.size() != 0) begin
      fail($sformatf("unexpected snoop response, code %0d", snoop_responses[0][SRSP_CODE_LO +: 2]));
      snoop_responses.delete();
    end
  endtask

  // Completes every flit as it comes until all writes are answered.
  task automatic drain(int limit = 5000);
    int start;
    bit open;
    start = cycle;
    do begin
      while (flit_tags.size() > 0) begin
        complete(int'(flit_tags[0][TAG_CQID_LO +: 12]));
      end
      @(posedge clk);
      open = 1'b0;
      for (int i = 0; i < 4096; i++) begin
        if (write_open[i]) open = 1'b1;
      end
    end while (open && cycle - start < limit);
    if (open) fail("writes left unanswered");
    step(20);
    if (!idle) fail("slice not idle after drain");
    if (snoop_responses.size() != 0) fail("snoop responses left over");
  endtask

  // COVERAGE OF THE COMPLETION RACE
  int race_same_cycle = 0;
  int race_forward = 0;

  always @(posedge clk) begin
    if (dut.u_table.s3_write && (dut.u_table.b_hit_s3 != '0)) race_same_cycle++;
    if (dut.u_table.b_free && dut.u_table.forward) race_forward++;
  end

  // MBIST
  task automatic bist(bit write_op, int address, bit background, bit compare, bit clear = 1'b0);
    @(posedge clk);
    bist_cmd <= '0;
    bist_cmd[BIST_MODE] <= 1'b1;
    bist_cmd[BIST_ENABLE] <= 1'b1;
    bist_cmd[BIST_WRITE] <= write_op;
    bist_cmd[BIST_DATA] <= background;
    bist_cmd[BIST_COMPARE] <= compare;
    bist_cmd[BIST_CLEAR] <= clear;
    bist_cmd[BIST_ADDR_LO +: 8] <= 8'(address);
  endtask

  // TESTS
  int a;
  int b;
  int c;
  int d;
  int cq [$];
  logic [ADDR_BITS-1:0] line;

  initial begin
    for (int i = 0; i < 4096; i++) begin
      write_open[i] = 1'b0;
      write_sent[i] = 1'b0;
      write_done[i] = 1'b0;
    end
    step(5);
    rst_n <= 1'b1;
    step(5);
    if (!idle) fail("not idle after reset");

    // one write, latency and response
    a = send_write(make_line(1, 100));
    wait_sent(a);
    if (last_latency != 5) fail($sformatf("dispatch to egress valid took %0d cycles, expected 5", last_latency));
    $display("latency from disp_valid to egr_valid: %0d cycles", last_latency);
    complete(a);
    wait_closed(a);
    drain();

    // same-line writes issue in order, another line passes them
    line = make_line(2, 200);
    a = send_write(line);
    b = send_write(line);
    c = send_write(line);
    d = send_write(make_line(3, 300));
    wait_sent(a);
    wait_sent(d);
    expect_unsent(b, 30);
    complete(a);
    wait_sent(b);
    expect_unsent(c, 30);
    complete(b);
    wait_sent(c);
    drain();

    // snoop with no entry
    send_snoop(make_line(4, 400), 11, 5);
    expect_response(11, RSP_MISS, 5);

    // snoop conflict, then done when the only entry completes
    line = make_line(5, 500);
    a = send_write(line);
    wait_sent(a);
    send_snoop(line, 12, 9);
    expect_response(12, RSP_CONFLICT, 9);
    expect_no_response(40);
    complete(a);
    expect_response(12, RSP_DONE, 9);
    drain();

    // with a chain the snoop waits for the youngest entry
    line = make_line(6, 600);
    a = send_write(line);
    b = send_write(line);
    wait_sent(a);
    step(10);
    send_snoop(line, 13, 3);
    expect_response(13, RSP_CONFLICT, 3);
    complete(a);
    wait_sent(b);
    expect_no_response(30);
    complete(b);
    expect_response(13, RSP_DONE, 3);
    drain();

    // once the line has drained a snoop misses
    send_snoop(line, 14, 1);
    expect_response(14, RSP_MISS, 1);

    // a full snoop-wait table holds the next snoop, and a write to its line stays behind it
    line = make_line(12, 1200);
    a = send_write(line);
    wait_sent(a);
    for (int i = 0; i < 8; i++) begin
      send_snoop(line, 200 + i, i);
      expect_response(200 + i, RSP_CONFLICT, i);
    end
    send_snoop(make_line(13, 1300), 208, 8);
    step(3);
    b = send_write(make_line(13, 1300));
    expect_no_response(40);
    if (write_sent[b]) fail("write passed a snoop held by the full wait table");
    complete(a);
    step(60);
    if (snoop_responses.size() != 9) fail($sformatf("%0d responses after the table drained, expected 9", snoop_responses.size()));
    c = 0;
    d = 0;
    foreach (snoop_responses[i]) begin
      if (snoop_responses[i][SRSP_CODE_LO +: 2] == RSP_DONE && snoop_responses[i][SRSP_ID_LO +: 12] >= 200
          && snoop_responses[i][SRSP_ID_LO +: 12] < 208) c++;
      if (snoop_responses[i][SRSP_CODE_LO +: 2] == RSP_MISS && snoop_responses[i][SRSP_ID_LO +: 12] == 208) d++;
    end
    if (c != 8 || d != 1) fail($sformatf("%0d RSP_DONE and %0d RSP_MISS after the table drained", c, d));
    snoop_responses.delete();
    wait_sent(b);
    drain();

    // completion meets a same-line write at stage 3, at every offset around it
    for (int offset = -4; offset <= 4; offset++) begin
      line = make_line(7, 700 + offset + 10);
      a = send_write(line);
      wait_sent(a);
      step(10);
      if (offset < 0) begin
        b = send_write(line);
        step(-offset);
        complete(a);
      end else begin
        complete(a);
        step(offset);
        b = send_write(line);
      end
      wait_sent(b);
      wait_closed(a);
      drain();
    end
    if (race_same_cycle == 0) fail("no completion met a write at stage 3 in the same cycle");
    if (race_forward == 0) fail("no completion woke a write chained in its lookup cycle");
    $display("completion race: same cycle %0d, chained in lookup cycle %0d", race_same_cycle, race_forward);

    // a full set holds the ninth write; snoops keep flowing
    cq.delete();
    for (int i = 0; i < WAYS; i++) begin
      cq.push_back(send_write(make_line(9, 900 + i)));
    end
    foreach (cq[i]) wait_sent(cq[i]);
    a = send_write(make_line(9, 999));
    b = send_write(make_line(10, 1000));
    send_snoop(make_line(11, 1100), 15, 2);
    expect_response(15, RSP_MISS, 2);
    expect_unsent(a, 40);
    if (write_sent[b]) fail("write behind the held write passed it");
    complete(cq[3]);
    wait_sent(a);
    wait_sent(b);
    drain();

    // a full write buffer holds the next write
    cq.delete();
    for (int s = 0; s < 10; s++) begin
      cq.push_back(send_write(make_line(20 + s, 2000 + s)));
    end
    foreach (cq[i]) wait_sent(cq[i]);
    for (int k = 0; k < 7; k++) begin
      for (int s = 0; s < 10; s++) begin
        c = send_write(make_line(20 + s, 2000 + s));
      end
    end
    step(400);
    if (dut.u_buffer.slot_free != '0) fail("write buffer not full");
    if (disp_pending.size() + int'(dut.u_input.u_disp_queue.count) != 6) begin
      fail($sformatf("%0d writes waiting, expected 6", disp_pending.size() + int'(dut.u_input.u_disp_queue.count)));
    end
    if (flit_tags.size() != 10) fail("a blocked write issued");
    drain();

    // stray completions: a free entry, a blocked entry, and a repeated completion
    stray_count = 0;
    raw_completion(9'h1ff, 77);
    line = make_line(30, 3000);
    a = send_write(line);
    b = send_write(line);
    wait_sent(a);
    step(10);
    raw_completion({6'd30, 3'd1}, b);
    step(20);
    if (stray_count != 2) fail($sformatf("%0d stray completions, expected 2", stray_count));
    complete(a);
    cpl_pending.push_back(cpl_pending[cpl_pending.size() - 1]);
    wait_sent(b);
    step(20);
    if (stray_count != 3) fail($sformatf("%0d stray completions, expected 3", stray_count));
    drain();

    // ECC: a single error is corrected, a double error poisons the line
    corrected_count = 0;
    poisoned_count = 0;
    ecc_inject <= 2'b01;
    a = send_write(make_line(31, 3100));
    wait_sent(a);
    ecc_inject <= 2'b10;
    step(2);
    b = send_write(make_line(32, 3200), 1'b1);
    wait_sent(b);
    ecc_inject <= 2'b00;
    step(2);
    drain();
    if (corrected_count != 1 || poisoned_count != 1) begin
      fail($sformatf("ECC pulses: %0d corrected, %0d poisoned", corrected_count, poisoned_count));
    end

    // egress credits held: writes allocate ready and issue later by issue-reads
    egr_hold = 1'b1;
    a = flit_count;
    cq.delete();
    for (int i = 0; i < 12; i++) begin
      cq.push_back(send_write(make_line(40 + (i % 6), 4000 + i)));
    end
    step(100);
    if (flit_count - a != TOP_EGR_DEPTH) fail($sformatf("%0d flits sent while credits were held", flit_count - a));
    egr_hold = 1'b0;
    foreach (cq[i]) wait_sent(cq[i], 400);
    drain();

    // sustained stream over every set, completed at once: one line every two cycles
    a = 0;
    b = flit_count;
    for (int i = 0; i < 1500; i++) begin
      while (disp_pending.size() > 2) begin
        @(posedge clk);
        while (flit_tags.size() > 0) complete(int'(flit_tags[0][TAG_CQID_LO +: 12]));
        if (i >= 200 && a == 0) begin
          a = cycle;
          b = flit_count;
        end
      end
      c = send_write(make_line(i % SETS, 8000 + i));
    end
    c = (flit_count - b) * 1000 / (cycle - a);
    $display("stream: %0d lines per 1000 cycles", c);
    if (c < 490) fail($sformatf("stream ran at %0d lines per 1000 cycles, expected 500", c));
    drain();

    // random traffic over a few lines, with snoops and late completions
    random_traffic(3000);
    drain(20000);

    // MBIST: write and read back one background, then the opposite background fails
    step(5);
    bist(1'b1, 5, 1'b1, 1'b0);
    bist(1'b0, 5, 1'b1, 1'b1);
    bist(1'b0, 5, 1'b1, 1'b0);
    @(posedge clk);
    bist_cmd <= '0;
    bist_cmd[BIST_MODE] <= 1'b1;
    step(4);
    if (bist_fail != '0) fail($sformatf("MBIST fail %b on a good read", bist_fail));
    bist(1'b0, 5, 1'b0, 1'b1);
    @(posedge clk);
    bist_cmd <= '0;
    bist_cmd[BIST_MODE] <= 1'b1;
    step(4);
    if (bist_fail != '1) fail($sformatf("MBIST fail %b on a wrong background", bist_fail));
    @(posedge clk);
    bist_cmd <= '0;
    bist_cmd[BIST_MODE] <= 1'b1;
    bist_cmd[BIST_CLEAR] <= 1'b1;
    @(posedge clk);
    bist_cmd <= '0;
    step(4);
    if (bist_fail != '0) fail("MBIST fail bits not cleared");

    // back to function after MBIST
    a = send_write(make_line(50, 5000));
    wait_sent(a);
    drain();

    $display("flits %0d, H2D responses %0d, cycles %0d", flit_count, h2d_count, cycle);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

  // RANDOM TRAFFIC
  // Every conflicting snoop must be answered once more with RSP_DONE.
  task automatic random_traffic(int cycles);
    int snoop_id;
    int owed [int];
    int done_seen;
    int conflict_seen;
    int miss_seen;
    int start;
    int sent;
    logic [ADDR_BITS-1:0] lines [8];
    for (int i = 0; i < 8; i++) begin
      lines[i] = make_line(60 + (i % 3), 6000 + i);
    end
    snoop_id = 100;
    done_seen = 0;
    conflict_seen = 0;
    miss_seen = 0;
    sent = 0;
    start = cycle;
    while (cycle - start < cycles || owed.size() > 0 || miss_seen + conflict_seen < sent) begin
      @(posedge clk);
      if (cycle - start < cycles) begin
        if ($urandom_range(0, 2) == 0 && disp_pending.size() < 4) begin
          void'(send_write(lines[$urandom_range(0, 7)]));
        end
        if ($urandom_range(0, 9) == 0 && snp_pending.size() < 2) begin
          send_snoop(lines[$urandom_range(0, 7)], snoop_id, snoop_id % 16);
          sent++;
          snoop_id = (snoop_id % 4000) + 100;
        end
        egr_hold = ($urandom_range(0, 19) == 0) ? ~egr_hold : egr_hold;
      end else begin
        egr_hold = 1'b0;
      end
      if (flit_tags.size() > 0 && $urandom_range(0, 3) == 0) begin
        complete(int'(flit_tags[$urandom_range(0, flit_tags.size() - 1)][TAG_CQID_LO +: 12]));
      end else if (cycle - start >= cycles) begin
        while (flit_tags.size() > 0) complete(int'(flit_tags[0][TAG_CQID_LO +: 12]));
      end
      while (snoop_responses.size() > 0) begin
        int id;
        id = int'(snoop_responses[0][SRSP_ID_LO +: 12]);
        case (snoop_responses[0][SRSP_CODE_LO +: 2])
          RSP_MISS: begin
            miss_seen++;
          end
          RSP_CONFLICT: begin
            conflict_seen++;
            if (owed.exists(id)) fail($sformatf("second CONFLICT for snoop %0d", id));
            owed[id] = 1;
          end
          RSP_DONE: begin
            done_seen++;
            if (!owed.exists(id)) fail($sformatf("RSP_DONE for snoop %0d without CONFLICT", id));
            owed.delete(id);
          end
          default: fail("bad snoop response code");
        endcase
        void'(snoop_responses.pop_front());
      end
      if (cycle - start > cycles + 20000) begin
        fail("random traffic did not finish");
        break;
      end
    end
    egr_hold = 1'b0;
    $display("random: %0d miss, %0d conflict, %0d done", miss_seen, conflict_seen, done_seen);
    if (conflict_seen == 0 || miss_seen == 0) fail("random traffic did not reach both snoop answers");
  endtask

endmodule
