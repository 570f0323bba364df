// Unit testbench of the MBIST controller, with every macro behind its collar.
module sbu_mbist_tb;
  import sbu_pkg::*;

  localparam int SLICE_STAGES = 2;     // top register stages on the way to each slice

  typedef struct packed {
    logic       write;
    logic       data;
    logic [7:0] address;
  } op_t;

  logic                     clk;
  logic                     rst_n;
  logic                     start;
  logic                     walk_busy;
  logic                     flip_busy;
  logic                     unit_idle;
  logic [7:0]               bias_fail;
  logic [19:0]              slice_fail;
  logic                     hold;
  logic                     walk_request;
  logic                     busy;
  logic                     accepted;
  logic                     done;
  logic                     refused;
  logic [27:0]              fail;
  logic [BIST_CMD_BITS-1:0] bias_bist_cmd;
  logic [BIST_CMD_BITS-1:0] slice_bist_cmd;
  logic                     preset_fail;
  logic                     walk_stuck;        // holds the walk busy without a request
  logic                     late_fault;        // fails the last read of each phase

  int  errors;
  int  cycle;
  op_t bias_expected[$];
  op_t slice_expected[$];

  // CLOCK AND DUT
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  sbu_mbist_ctrl u_dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .start          (start),
    .walk_busy      (walk_busy || walk_stuck),
    .flip_busy      (flip_busy),
    .unit_idle      (unit_idle),
    .bias_fail      (bias_fail),
    .slice_fail     (slice_fail),
    .hold           (hold),
    .walk_request   (walk_request),
    .busy           (busy),
    .accepted       (accepted),
    .done           (done),
    .refused        (refused),
    .fail           (fail),
    .bias_bist_cmd  (bias_bist_cmd),
    .slice_bist_cmd (slice_bist_cmd)
  );

  // BIAS TABLE PORT
  logic [BIST_CMD_BITS-1:0] bias_cmd;
  logic [BIST_CMD_BITS-1:0] bias_cmd_1;
  logic [BIST_CMD_BITS-1:0] bias_cmd_2;

  always_ff @(posedge clk) begin
    bias_cmd <= bias_bist_cmd;
    bias_cmd_1 <= bias_cmd;
    bias_cmd_2 <= bias_cmd_1;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bias
    logic [63:0] read_data;
    logic [63:0] read_flop;
    logic        sticky;
    logic        late;
    int          reads;

    sbu_ram_256x64 u_ram (
      .clk       (clk),
      .ce        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wd        (64'd0),
      .rd        (read_data),
      .bist_mode (bias_cmd[BIST_MODE]),
      .bist_ce   (bias_cmd[BIST_ENABLE]),
      .bist_we   (bias_cmd[BIST_WRITE]),
      .bist_addr (bias_cmd[BIST_ADDR_LO +: 8]),
      .bist_data (bias_cmd[BIST_DATA])
    );

    // The last of the 1280 reads fails in macro 0 when late_fault is set.
    assign late = late_fault && (b == 0) && (reads == 1279);

    always_ff @(posedge clk) begin
      read_flop <= read_data;
      if (bias_cmd[BIST_CLEAR]) begin
        reads <= 0;
      end else if (bias_cmd_2[BIST_ENABLE] && bias_cmd_2[BIST_COMPARE]) begin
        reads <= reads + 1;
      end
      if (preset_fail) begin
        sticky <= 1'b1;
      end else if (bias_cmd[BIST_CLEAR]) begin
        sticky <= 1'b0;
      end else if (bias_cmd_2[BIST_ENABLE] && bias_cmd_2[BIST_COMPARE]
                   && (read_flop != {64{bias_cmd_2[BIST_DATA]}} || late)) begin
        sticky <= 1'b1;
      end
    end

    assign bias_fail[b] = sticky;
  end

  // SLICE PORTS
  logic [BIST_CMD_BITS-1:0] slice_stage [SLICE_STAGES];

  always_ff @(posedge clk) begin
    slice_stage[0] <= slice_bist_cmd;
    for (int i = 1; i < SLICE_STAGES; i++) begin
      slice_stage[i] <= slice_stage[i-1];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [BIST_CMD_BITS-1:0] cmd;
    logic [BIST_CMD_BITS-1:0] cmd_1;
    logic [BIST_CMD_BITS-1:0] cmd_2;
    logic [4:0]               sticky;
    logic [4:0]               mismatch;
    logic [4:0]               fail_out;
    logic [4:0]               fail_top;
    logic [63:0]              check_data;
    logic [63:0]              check_flop;
    int                       reads;

    always_ff @(posedge clk) begin
      cmd <= slice_stage[SLICE_STAGES-1];
      cmd_1 <= cmd;
      cmd_2 <= cmd_1;
    end

    for (genvar k = 0; k < 4; k++) begin : g_wide
      logic [255:0] read_data;
      logic [255:0] read_flop;

      sbu_ram_64x256 u_ram (
        .clk       (clk),
        .ce        (1'b0),
        .we        (1'b0),
        .addr      (6'd0),
        .wd        (256'd0),
        .rd        (read_data),
        .bist_mode (cmd[BIST_MODE]),
        .bist_ce   (cmd[BIST_ENABLE]),
        .bist_we   (cmd[BIST_WRITE]),
        .bist_addr (cmd[BIST_ADDR_LO +: 6]),
        .bist_data (cmd[BIST_DATA])
      );

      always_ff @(posedge clk) begin
        read_flop <= read_data;
      end

      assign mismatch[k] = (read_flop != {256{cmd_2[BIST_DATA]}});
    end

    sbu_rf_64x64 u_check (
      .clk       (clk),
      .re        (1'b0),
      .raddr     (6'd0),
      .rd        (check_data),
      .we        (1'b0),
      .waddr     (6'd0),
      .wd        (64'd0),
      .bist_mode (cmd[BIST_MODE]),
      .bist_re   (cmd[BIST_ENABLE] && !cmd[BIST_WRITE]),
      .bist_we   (cmd[BIST_ENABLE] && cmd[BIST_WRITE]),
      .bist_addr (cmd[BIST_ADDR_LO +: 6]),
      .bist_data (cmd[BIST_DATA])
    );

    always_ff @(posedge clk) begin
      check_flop <= check_data;
    end

    // The last of the 320 reads fails in the check bits of slice 3 when late_fault is set.
    assign mismatch[4] = (check_flop != {64{cmd_2[BIST_DATA]}}) || (late_fault && s == 3 && reads == 319);

    always_ff @(posedge clk) begin
      if (preset_fail) begin
        sticky <= '1;
      end else if (cmd[BIST_CLEAR]) begin
        sticky <= '0;
      end else if (cmd_2[BIST_ENABLE] && cmd_2[BIST_COMPARE]) begin
        sticky <= sticky | mismatch;
      end
      if (cmd[BIST_CLEAR]) begin
        reads <= 0;
      end else if (cmd_2[BIST_ENABLE] && cmd_2[BIST_COMPARE]) begin
        reads <= reads + 1;
      end
      fail_out <= sticky;
      fail_top <= fail_out;
    end

    assign slice_fail[5*s +: 5] = fail_top;
  end

  // Stimulus moves and samples just after the clock edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // BIAS-TABLE WALK
  initial begin
    walk_busy = 1'b0;
    forever begin
      tick();
      if (walk_request) begin
        repeat (3) tick();
        walk_busy = 1'b1;
        repeat (256) tick();
        walk_busy = 1'b0;
      end
    end
  end

  // EXPECTED MARCH C- OPERATIONS
  task automatic march(input int depth, ref op_t queue[$]);
    int  operations [6] = '{1, 2, 2, 2, 2, 1};
    bit  descending [6] = '{0, 0, 0, 1, 1, 0};
    bit  writes [6][2] = '{'{1, 0}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 0}};
    bit  values [6][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 1}, '{1, 0}, '{0, 0}};
    op_t op;
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < depth; i++) begin
        for (int o = 0; o < operations[e]; o++) begin
          op.write = writes[e][o];
          op.data = values[e][o];
          op.address = 8'(descending[e] ? depth - 1 - i : i);
          queue.push_back(op);
        end
      end
    end
  endtask

  // COMMAND MONITOR
  task automatic check_op(input string bus, input logic [BIST_CMD_BITS-1:0] cmd, ref op_t queue[$]);
    op_t want;
    if (queue.size() == 0) begin
      errors++;
      $error("%s: unexpected operation at cycle %0d", bus, cycle);
      return;
    end
    want = queue.pop_front();
    if (cmd[BIST_WRITE] !== want.write || cmd[BIST_DATA] !== want.data
        || cmd[BIST_ADDR_LO +: 8] !== want.address || cmd[BIST_COMPARE] !== !want.write
        || cmd[BIST_MODE] !== 1'b1) begin
      errors++;
      if (errors < 10) begin
        $error("%s: got w%b d%b c%b a%0d, want w%b d%b a%0d at cycle %0d", bus, cmd[BIST_WRITE], cmd[BIST_DATA],
               cmd[BIST_COMPARE], cmd[BIST_ADDR_LO +: 8], want.write, want.data, want.address, cycle);
      end
    end
  endtask

  int hold_cycles;
  int mode_edges;
  int walk_requests;
  logic mode_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      hold_cycles <= hold ? hold_cycles + 1 : 0;

      if (bias_bist_cmd[BIST_ENABLE]) begin
        check_op("bias", bias_bist_cmd, bias_expected);
        if (slice_expected.size() != 640) begin
          errors++;
          $error("bias operation after the slice phase began at cycle %0d", cycle);
        end
      end
      if (slice_bist_cmd[BIST_ENABLE]) begin
        check_op("slice", slice_bist_cmd, slice_expected);
        if (bias_expected.size() != 0) begin
          errors++;
          $error("slice operation before the bias phase ended at cycle %0d", cycle);
        end
      end

      // Both buses carry the same mode, held from the clear to the end of the last phase.
      if (bias_bist_cmd[BIST_MODE] !== slice_bist_cmd[BIST_MODE]) begin
        errors++;
        $error("mode differs between buses at cycle %0d", cycle);
      end
      if (bias_bist_cmd[BIST_MODE] !== mode_seen) begin
        mode_edges <= mode_edges + 1;
      end
      mode_seen <= bias_bist_cmd[BIST_MODE];
      if (bias_bist_cmd[BIST_MODE] && !mode_seen && hold_cycles < 32) begin
        errors++;
        $error("mode raised %0d cycles after hold", hold_cycles);
      end
      if ((bias_bist_cmd[BIST_MODE] || slice_bist_cmd[BIST_MODE]) && !hold) begin
        errors++;
        $error("mode without hold at cycle %0d", cycle);
      end
      if ((bias_bist_cmd[BIST_ENABLE] || slice_bist_cmd[BIST_ENABLE]
           || bias_bist_cmd[BIST_CLEAR]) && !busy) begin
        errors++;
        $error("command while not busy at cycle %0d", cycle);
      end
      if (walk_request) begin
        walk_requests <= walk_requests + 1;
        if (bias_cmd[BIST_MODE] || g_slice[0].cmd[BIST_MODE]) begin
          errors++;
          $error("walk requested with the collars in test mode");
        end
      end
      if (hold === 1'bx || busy === 1'bx || done === 1'bx || refused === 1'bx || walk_request === 1'bx) begin
        errors++;
        $error("unknown control output at cycle %0d", cycle);
      end
    end
  end

  // ACCEPTANCE
  // A command is accepted in the cycle before busy rises, and at no other time.
  logic accepted_before;
  logic busy_before;

  always @(posedge clk) begin
    accepted_before <= accepted;
    busy_before <= busy;
    if (rst_n && cycle > 1 && accepted_before !== (busy && !busy_before)) begin
      errors++;
      $error("accepted %b in the cycle before busy went from %b to %b, at cycle %0d", accepted_before, busy_before,
             busy, cycle);
    end
  end

  // STIMULUS TASKS
  task automatic pulse_start();
    start = 1'b1;
    tick();
    start = 1'b0;
  endtask

  task automatic expect_refusal(input string what, input int latency);
    int seen;
    seen = -1;
    for (int i = 0; i <= latency + 2; i++) begin
      if (refused && seen < 0) begin
        seen = i;
      end
      tick();
    end
    if (seen < 0) begin
      errors++;
      $error("%s: no refusal", what);
    end else begin
      $display("%s: refused after %0d cycles", what, seen + 1);
    end
  endtask

  task automatic run_mbist(input string what, input logic [27:0] want_fail, input int idle_delay);
    int started;
    int refusals;
    started = cycle;
    refusals = 0;
    bias_expected.delete();
    slice_expected.delete();
    march(256, bias_expected);
    march(64, slice_expected);
    mode_edges = 0;
    walk_requests = 0;
    if (idle_delay > 0) begin
      unit_idle = 1'b0;
    end
    pulse_start();
    fork
      begin
        repeat (idle_delay) tick();
        unit_idle = 1'b1;
      end
      begin
        // A second start in the middle of the run is refused and changes nothing.
        repeat (1000) tick();
        start = 1'b1;
        tick();
        start = 1'b0;
      end
      begin
        while (!done) begin
          tick();
          if (refused) begin
            refusals++;
          end
          if (cycle - started > 50000) begin
            errors++;
            $error("%s: no end after 50000 cycles", what);
            break;
          end
        end
      end
    join
    if (refusals != 1) begin
      errors++;
      $error("%s: %0d refusals during the run, want 1", what, refusals);
    end
    if (bias_expected.size() != 0 || slice_expected.size() != 0) begin
      errors++;
      $error("%s: %0d bias and %0d slice operations missing", what, bias_expected.size(), slice_expected.size());
    end
    if (fail !== want_fail) begin
      errors++;
      $error("%s: fail %h, want %h", what, fail, want_fail);
    end
    if (mode_edges != 2 || walk_requests != 1) begin
      errors++;
      $error("%s: %0d mode edges and %0d walk requests, want 2 and 1", what, mode_edges, walk_requests);
    end
    tick();
    if (hold || busy || walk_busy) begin
      errors++;
      $error("%s: hold %b busy %b walk %b after done", what, hold, busy, walk_busy);
    end
    $display("%s: mbist cycles %0d, fail %h", what, cycle - started, fail);
  endtask

  // TEST SEQUENCE
  initial begin
    logic [27:0] want_fail;
    logic [4:0]  fault_bit;

    errors = 0;
    cycle = 0;
    mode_seen = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    flip_busy = 1'b0;
    unit_idle = 1'b1;
    preset_fail = 1'b0;
    walk_stuck = 1'b0;
    want_fail = '0;
    if ($value$plusargs("expect_fail=%d", fault_bit)) begin
      want_fail[fault_bit] = 1'b1;
    end
    late_fault = $test$plusargs("late_fault");
    if (late_fault) begin
      want_fail[0] = 1'b1;
      want_fail[27] = 1'b1;
    end
    repeat (10) tick();
    rst_n = 1'b1;
    repeat (5) tick();

    // REFUSED FOR BUSY
    walk_stuck = 1'b1;
    pulse_start();
    expect_refusal("walk busy", 0);
    walk_stuck = 1'b0;
    flip_busy = 1'b1;
    pulse_start();
    expect_refusal("flip busy", 0);
    flip_busy = 1'b0;
    if (hold || busy) begin
      errors++;
      $error("hold or busy after a refusal for busy");
    end

    // REFUSED FOR NOT IDLE
    // The unit turns busy just before the sample, so the sample is taken after the quiesce time.
    pulse_start();
    repeat (28) tick();
    unit_idle = 1'b0;
    expect_refusal("not idle", 6);
    unit_idle = 1'b1;
    repeat (2) tick();
    if (hold || busy || fail !== '0 || mode_edges != 0 || walk_requests != 0) begin
      errors++;
      $error("not idle: hold %b busy %b fail %h mode edges %0d walk %0d", hold, busy, fail, mode_edges,
             walk_requests);
    end

    // RUNS
    // Every sticky fail bit is set before the first run, which must clear it.
    preset_fail = 1'b1;
    tick();
    preset_fail = 1'b0;
    run_mbist("first run", want_fail, 20);
    run_mbist("second run", want_fail, 0);

    if (errors == 0) begin
      $display("PASS sbu_mbist_tb");
    end else begin
      $error("FAIL sbu_mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
