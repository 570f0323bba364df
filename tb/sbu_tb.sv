module sbu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sbu_pkg::*;
  import sbu_ref_model_pkg::*;
  import sbu_scoreboard_pkg::*;
  import sbu_tb_random_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 100.0;          // minimum core_rst_n low time
  localparam real APB_RESET_NS = 40.0;            // minimum apb_rst_n low time
  localparam int  WALK_CYCLES = 256;
  localparam int  DONE_BOUND_CYCLES = 31;         // mesh_cpl to RSP_DONE, nothing ahead
  localparam int  RESET_SETTLE = 6;               // synchronizer, reset register and pin register
  localparam int  TEST_RESET_SETTLE = 2;          // test mode, the pin resets the top at its first edge

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real  core_period_ns;
  real  core_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.833;
    end
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // apb_clk is asynchronous: it starts at an odd offset and its period is not
  // a multiple of core_clk's, so its edges sweep through the core cycle.
  // A test may set apb_delay_ns to move the next rising edge later, once.
  real apb_delay_ns = 0.0;

  initial begin
    #3.1;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      if (!apb_clk && apb_delay_ns > 0.0) begin
        #(apb_delay_ns);
        apb_delay_ns = 0.0;
      end
      apb_clk = ~apb_clk;
    end
  end

  // PINS
  logic                       d2h_req_valid;
  logic                       d2h_req_ready;
  logic [REQ_BITS-1:0]        d2h_req_payload;
  logic                       d2h_data_valid;
  logic                       d2h_data_ready;
  logic [LINE_BITS-1:0]       d2h_data_payload;
  logic                       h2d_rsp_valid;
  logic                       h2d_rsp_ready;
  logic [H2D_BITS-1:0]        h2d_rsp_payload;
  logic                       snp_req_valid;
  logic                       snp_req_ready;
  logic [SNP_BITS-1:0]        snp_req_payload;
  logic                       snp_rsp_valid;
  logic                       snp_rsp_ready;
  logic [SRSP_BITS-1:0]       snp_rsp_payload;
  logic                       mesh_tx_valid;
  logic [FLIT_BITS-1:0]       mesh_tx_flit;
  logic                       mesh_tx_credit;
  logic                       mesh_cpl_valid;
  logic                       mesh_cpl_ready;
  logic [TAG_BITS-1:0]        mesh_cpl_payload;
  logic                       apb_psel;
  logic                       apb_penable;
  logic                       apb_pwrite;
  logic [11:0]                apb_paddr;
  logic [31:0]                apb_pwdata;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;
  logic                       test_mode = 1'b0;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // DESIGN
  sbu_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_ready    (d2h_req_ready),
    .d2h_req_payload  (d2h_req_payload),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_ready   (d2h_data_ready),
    .d2h_data_payload (d2h_data_payload),
    .h2d_rsp_valid    (h2d_rsp_valid),
    .h2d_rsp_ready    (h2d_rsp_ready),
    .h2d_rsp_payload  (h2d_rsp_payload),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_payload  (snp_req_payload),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_payload  (snp_rsp_payload),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_credit   (mesh_tx_credit),
    .mesh_cpl_valid   (mesh_cpl_valid),
    .mesh_cpl_ready   (mesh_cpl_ready),
    .mesh_cpl_payload (mesh_cpl_payload),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // NEIGHBOURS, all reset with core_rst_n as the integration rule asks
  sbu_tb_link u_link (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .req_valid    (d2h_req_valid),
    .req_ready    (d2h_req_ready),
    .req_payload  (d2h_req_payload),
    .data_valid   (d2h_data_valid),
    .data_ready   (d2h_data_ready),
    .data_payload (d2h_data_payload),
    .rsp_valid    (h2d_rsp_valid),
    .rsp_ready    (h2d_rsp_ready),
    .rsp_payload  (h2d_rsp_payload)
  );

  sbu_tb_coherence u_coherence (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .snp_valid   (snp_req_valid),
    .snp_ready   (snp_req_ready),
    .snp_payload (snp_req_payload),
    .rsp_valid   (snp_rsp_valid),
    .rsp_ready   (snp_rsp_ready),
    .rsp_payload (snp_rsp_payload)
  );

  sbu_tb_mesh u_mesh (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tx_valid    (mesh_tx_valid),
    .tx_flit     (mesh_tx_flit),
    .tx_credit   (mesh_tx_credit),
    .cpl_valid   (mesh_cpl_valid),
    .cpl_ready   (mesh_cpl_ready),
    .cpl_payload (mesh_cpl_payload)
  );

  sbu_tb_apb u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // CHECKING
  sbu_ref_model  model;
  sbu_scoreboard scoreboard;
  sbu_tb_random  random;

  longint cycle = 0;
  longint request_accepts = 0;
  longint since_core_fall = 0;
  longint since_core_rise = 0;
  longint d2h_ready_rise = -1;
  longint d2h_ready_fall = -1;
  longint mbist_cycles = 0;
  logic   previous_h2d_stalled = 1'b0;
  logic   previous_snp_stalled = 1'b0;
  logic [H2D_BITS-1:0]  previous_h2d;
  logic [SRSP_BITS-1:0] previous_snp;
  logic   previous_d2h_ready = 1'b0;
  bit     log_accepts = 1'b0;
  longint accept_log [$];
  bit     log_flits = 1'b0;
  int     flit_sources [$];                  // slice of each flit, 4 for the flip engine
  logic [LINE_BITS-1:0] host_read_data [int];  // by snoop id, the line as the host access behind it read it

  initial begin
    model = new();
    scoreboard = new(model);
    random = new(1);
  end

  function automatic void fail(string text);
    scoreboard.fail(text);
  endfunction

  // PIN MONITORS
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    scoreboard.now = cycle;
    if (!core_rst_n) begin
      since_core_fall++;
      since_core_rise = 0;
      if (since_core_fall == 1) begin
        scoreboard.core_reset();
      end
      if (since_core_fall >= (test_mode ? TEST_RESET_SETTLE : RESET_SETTLE)) begin
        if (d2h_req_ready !== 1'b0 || d2h_data_ready !== 1'b0 || snp_req_ready !== 1'b0 || mesh_cpl_ready !== 1'b0) begin
          fail($sformatf("an input port is ready %0d cycles into core reset (ready d2h %b %b snoop %b completion %b)",
                         since_core_fall, d2h_req_ready, d2h_data_ready, snp_req_ready, mesh_cpl_ready));
        end
        if (h2d_rsp_valid !== 1'b0 || snp_rsp_valid !== 1'b0 || mesh_tx_valid !== 1'b0) begin
          fail($sformatf("an output is valid %0d cycles into core reset (valid H2D %b snoop %b mesh %b)",
                         since_core_fall, h2d_rsp_valid, snp_rsp_valid, mesh_tx_valid));
        end
      end
      previous_h2d_stalled = 1'b0;
      previous_snp_stalled = 1'b0;
      previous_d2h_ready = 1'b0;
    end else begin
      since_core_fall = 0;
      since_core_rise++;
      if ($isunknown({d2h_req_ready, d2h_data_ready, snp_req_ready, mesh_cpl_ready, h2d_rsp_valid, snp_rsp_valid,
                      mesh_tx_valid})) begin
        fail("a handshake output is unknown after reset");
      end

      // the walk runs for 256 cycles after the reset ends, with the inputs held
      if (since_core_rise <= WALK_CYCLES &&
          (d2h_req_ready === 1'b1 || d2h_data_ready === 1'b1 || snp_req_ready === 1'b1 || mesh_cpl_ready === 1'b1)) begin
        fail($sformatf("an input port is ready %0d cycles after core reset, before the bias walk can end",
                       since_core_rise));
      end
      if (d2h_req_ready === 1'b1 && !previous_d2h_ready) begin
        d2h_ready_rise = cycle;
      end
      if (d2h_req_ready !== 1'b1 && previous_d2h_ready) begin
        d2h_ready_fall = cycle;
      end
      previous_d2h_ready = (d2h_req_ready === 1'b1);

      // a valid that is not taken holds with its payload
      if (previous_h2d_stalled && (h2d_rsp_valid !== 1'b1 || h2d_rsp_payload !== previous_h2d)) begin
        fail("H2D response changed or was withdrawn before it was taken");
      end
      if (previous_snp_stalled && (snp_rsp_valid !== 1'b1 || snp_rsp_payload !== previous_snp)) begin
        fail("snoop response changed or was withdrawn before it was taken");
      end
      previous_h2d_stalled = h2d_rsp_valid && !h2d_rsp_ready;
      previous_h2d = h2d_rsp_payload;
      previous_snp_stalled = snp_rsp_valid && !snp_rsp_ready;
      previous_snp = snp_rsp_payload;

      // transfers, in the order in which they can depend on each other
      if (log_accepts && ((d2h_req_valid && d2h_req_ready) || (d2h_data_valid && d2h_data_ready) ||
                          (snp_req_valid && snp_req_ready) || (mesh_cpl_valid && mesh_cpl_ready))) begin
        accept_log.push_back(cycle);
      end
      if (d2h_req_valid && d2h_req_ready) begin
        request_accepts++;
        scoreboard.request(d2h_req_payload);
      end
      if (d2h_data_valid && d2h_data_ready) begin
        scoreboard.data(d2h_data_payload);
      end
      if (mesh_tx_valid) begin
        scoreboard.flit(mesh_tx_flit);
        if (log_flits) begin
          flit_sources.push_back(mesh_tx_flit[FLIT_TAG_LO + TAG_SOURCE] ? SLICES :
                                 int'(mesh_tx_flit[FLIT_TAG_LO + TAG_SLICE_LO +: 2]));
        end
      end
      if (mesh_cpl_valid && mesh_cpl_ready) begin
        scoreboard.completion(mesh_cpl_payload);
      end
      if (h2d_rsp_valid && h2d_rsp_ready) begin
        scoreboard.response(h2d_rsp_payload);
      end
      if (snp_req_valid && snp_req_ready) begin
        scoreboard.snoop(snp_req_payload);
      end
      if (snp_rsp_valid && snp_rsp_ready) begin
        scoreboard.snoop_response(snp_rsp_payload);
        finish_host_access(snp_rsp_payload);
      end
    end
  end

  // HOST ACCESSES
  // The home agent finishes the host access behind a snoop at the snoop's last
  // response (RSP_MISS, or the RSP_DONE after RSP_CONFLICT) and reads the line then.
  function automatic void finish_host_access(logic [SRSP_BITS-1:0] payload);
    int id;
    id = int'(payload[SRSP_ID_LO +: 12]);
    if (payload[SRSP_CODE_LO +: 2] != RSP_CONFLICT && scoreboard.last_snoop.exists(id) &&
        scoreboard.last_snoop[id] != null) begin
      host_read_data[id] = u_mesh.host_read(scoreboard.last_snoop[id].line);
    end
  endfunction

  // PIN TRACE, for +trace_from=CYCLE +trace_to=CYCLE
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("%0d req %b%b slice %0d data %b%b snoop %b%b slice %0d | flit %b op %0d slice %0d credit %b | cpl %b%b slice %0d | h2d %b%b srsp %b%b",
               cycle, d2h_req_valid, d2h_req_ready, slice_of(d2h_req_payload[REQ_ADDR_LO +: ADDR_BITS]),
               d2h_data_valid, d2h_data_ready, snp_req_valid, snp_req_ready,
               slice_of(snp_req_payload[SNP_ADDR_LO +: ADDR_BITS]), mesh_tx_valid, mesh_tx_flit[3:0],
               mesh_tx_flit[FLIT_TAG_LO + TAG_SLICE_LO +: 2], mesh_tx_credit, mesh_cpl_valid, mesh_cpl_ready,
               mesh_cpl_payload[TAG_SLICE_LO +: 2], h2d_rsp_valid, h2d_rsp_ready, snp_rsp_valid, snp_rsp_ready);
    end
  end

  int since_apb_fall = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      since_apb_fall++;
      // the pin reaches the bridge through a two-flop synchronizer, or directly in test mode
      if (since_apb_fall >= (test_mode ? TEST_RESET_SETTLE : 4) && apb_pready !== 1'b0) begin
        fail("apb_pready is high while apb_rst_n is low");
      end
    end else begin
      since_apb_fall = 0;
    end
  end

  // WATCHDOG
  // The fault sweep takes 85 of its slots.
  initial begin
    longint limit_us;
    real slot_ns;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 200;
      if ($test$plusargs("test=mbist_sweep") && $value$plusargs("sram_fault_sweep=%f", slot_ns)) begin
        limit_us = longint'(slot_ns * 86.0 / 1000.0) + 50;
      end
    end
    #(real'(limit_us) * 1000.0);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // BASIC STEPS
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_d2h_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (d2h_req_ready !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("D2H request port never became ready");
        return;
      end
    end
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    u_apb.access(write, address, write_data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("APB access to %h aborted", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    reg_access(1'b1, address, value, ignored, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h got PSLVERR", value, address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error) begin
      fail($sformatf("APB read of %h got PSLVERR", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic set_window(logic [11:0] base, bit enable);
    reg_write(REG_WINDOW, {enable, 19'd0, base});
    model.window_base = base;
    model.window_enable = enable;
  endtask

  task automatic set_ecc(logic [31:0] value);
    reg_write(REG_ECC_INJECT, value);
    model.ecc_written(value);
  endtask

  task automatic drain(int limit = 8000);
    int waited;
    waited = 0;
    while (u_link.busy() > 0 || u_link.queued() > 0 || u_coherence.busy() > 0 || u_coherence.queued() > 0 ||
           scoreboard.outstanding() > 0 || u_mesh.pending() > 0 || u_mesh.buffered() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d writes and %0d snoops outstanding, %0d completions in the mesh",
                       scoreboard.writes.size(), scoreboard.snoops.size(), u_mesh.pending()));
        finish_run();
      end
    end
  endtask

  // Core reset of the given length, with every neighbour reset alongside.
  task automatic core_reset(real length_ns = CORE_RESET_NS);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns = APB_RESET_NS);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // TRAFFIC
  function automatic logic [ADDR_BITS-1:0] window_line();
    return {model.window_base, 28'(random.next())};
  endfunction

  function automatic logic [ADDR_BITS-1:0] outside_line();
    logic [11:0] window;
    window = 12'(random.next());
    if (window == model.window_base) begin
      window = window ^ 12'h001;
    end
    return {window, 28'(random.next())};
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_region_line(logic [15:0] region);
    return model.region_line(region, 12'(random.next()));
  endfunction

  function automatic int send_write(logic [ADDR_BITS-1:0] line, bit stash = 1'b1, logic [3:0] opcode = D2H_WR_LINE);
    int cqid;
    cqid = u_link.send(line, random.line_data(), stash, 8'(random.next()), opcode);
    if (cqid >= 0) begin
      scoreboard.last_write.delete(cqid);
    end else begin
      abort_run("the link model has no free CQID: writes are not being answered");
    end
    return cqid;
  endfunction

  function automatic int send_snoop(logic [ADDR_BITS-1:0] line);
    int id;
    id = u_coherence.send(line, 4'(random.next()));
    if (id >= 0) begin
      scoreboard.last_snoop.delete(id);
      host_read_data.delete(id);
    end else begin
      abort_run("the coherence model has no free snoop id: snoops are not being answered");
    end
    return id;
  endfunction

  // Waits until the write has reached the step: 1 issued, 2 completed, 3 answered.
  task automatic wait_write(int cqid, int step, int limit = 2000);
    int waited;
    waited = 0;
    forever begin
      if (scoreboard.write_at(cqid, step) >= 0) begin
        break;
      end
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("write cqid %0d did not reach step %0d in %0d cycles", cqid, step, limit));
        return;
      end
    end
  endtask

  // Waits until the snoop has its first answer (step 1) or its last (step 2).
  task automatic wait_snoop(int id, int step, int limit = 2000);
    int waited;
    waited = 0;
    forever begin
      if (scoreboard.snoop_at(id, step) >= 0) begin
        break;
      end
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("snoop id %0d did not reach step %0d in %0d cycles", id, step, limit));
        return;
      end
    end
  endtask

  function automatic logic [LINE_BITS-1:0] written_data(int cqid);
    if (!scoreboard.has_write(cqid, "its data")) begin
      return 'x;
    end
    return scoreboard.last_write[cqid].data;
  endfunction

  // The host access behind the snoop must have read the data of the write,
  // or of a later write to the line, which the home agent may take first.
  task automatic check_host_read(int id, int cqid, string case_name, int later = -1);
    if (!host_read_data.exists(id)) begin
      fail($sformatf("%s: the host access behind snoop id %0d never finished", case_name, id));
    end else if (host_read_data[id] !== written_data(cqid) &&
                 (later < 0 || host_read_data[id] !== written_data(later))) begin
      fail($sformatf("%s: the host access behind snoop id %0d did not read the data of write cqid %0d", case_name,
                     id, cqid));
    end
  endtask

  // Mixed traffic for the given number of cycles: one write offered in every
  // cycle the knobs allow, snoops among them.
  int mix_hot_percent = 20;
  int mix_outside_percent = 10;
  int mix_stash_percent = 60;
  int mix_snoop_percent = 12;
  int mix_unsupported_percent = 0;
  logic [ADDR_BITS-1:0] hot_lines [$];
  logic [ADDR_BITS-1:0] recent_lines [$];
  bit traffic_stop = 1'b0;

  function automatic logic [ADDR_BITS-1:0] mix_line();
    int pick;
    pick = int'(random.below(100));
    if (pick < mix_hot_percent && hot_lines.size() > 0) begin
      return hot_lines[random.below(hot_lines.size())];
    end
    if (pick < mix_hot_percent + mix_outside_percent) begin
      return outside_line();
    end
    return window_line();
  endfunction

  task automatic make_hot_lines(int count);
    hot_lines.delete();
    for (int k = 0; k < count; k++) begin
      hot_lines.push_back(window_line());
    end
  endtask

  task automatic mixed_traffic(int cycles, int depth = 6);
    logic [ADDR_BITS-1:0] line;
    int pick;
    for (int k = 0; k < cycles && !traffic_stop; k++) begin
      while (core_rst_n && u_link.queued() < 2 * depth) begin
        line = mix_line();
        if (random.chance(mix_unsupported_percent)) begin
          void'(send_write(line, random.chance(mix_stash_percent), 4'(random.range(2, 15))));
        end else begin
          void'(send_write(line, random.chance(mix_stash_percent)));
        end
        recent_lines.push_back(line);
        if (recent_lines.size() > 64) begin
          void'(recent_lines.pop_front());
        end
      end
      if (core_rst_n && random.chance(mix_snoop_percent)) begin
        pick = int'(random.below(100));
        if (pick < 40 && hot_lines.size() > 0) begin
          line = hot_lines[random.below(hot_lines.size())];
        end else if (pick < 70 && recent_lines.size() > 0) begin
          line = recent_lines[random.below(recent_lines.size())];
        end else begin
          line = window_line();
        end
        void'(send_snoop(line));
      end
      tick();
    end
  endtask

  // FLIPS
  int flips_done = 0;

  task automatic flip_start(logic [15:0] region, bit to_device);
    logic [31:0] value;
    bit epoch_before;
    int polls;
    reg_read(REG_STATUS, value);
    epoch_before = value[STATUS_EPOCH];
    if (epoch_before != model.epoch_now()) begin
      fail($sformatf("STATUS epoch is %0d, expected %0d", epoch_before, model.epoch_now()));
    end
    if (to_device) begin
      scoreboard.sweep_begin(model.window_base, region);
    end
    model.flip_issued(region, to_device, cycle);
    reg_write(REG_FLIP_CTRL, {1'b1, 14'd0, to_device, region});
    polls = 0;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_EPOCH] != epoch_before) begin
        break;
      end
      polls++;
      if (polls > 40) begin
        fail($sformatf("epoch did not toggle after the flip of region %h", region));
        break;
      end
    end
    model.flip_epoch_seen(cycle);
    reg_read(REG_FLIP_STATUS, value);
    if (value[FLIP_REFUSED]) begin
      fail($sformatf("flip of region %h refused with the unit free", region));
    end
  endtask

  task automatic flip_finish(int limit_cycles = 40000);
    logic [31:0] value;
    longint started;
    started = cycle;
    forever begin
      reg_read(REG_FLIP_STATUS, value);
      if (!value[FLIP_BUSY]) begin
        break;
      end
      if (cycle - started > limit_cycles) begin
        fail("flip did not finish");
        break;
      end
    end
    scoreboard.flip_done();
    flips_done++;
    if (value[FLIP_COUNT_LO +: 16] != 16'(flips_done)) begin
      fail($sformatf("FLIP_STATUS counts %0d flips, expected %0d", value[FLIP_COUNT_LO +: 16], flips_done));
    end
  endtask

  task automatic flip(logic [15:0] region, bit to_device);
    flip_start(region, to_device);
    flip_finish();
  endtask

  // After a host-to-device flip the memory holds the last data of every line
  // of the region, from the device or from a core's store, and no L2 holds
  // any of them.
  task automatic check_region_clean(logic [15:0] region, output int stored_checked, output int lines_checked);
    lines_checked = 0;
    stored_checked = 0;
    foreach (scoreboard.lines[line]) begin
      if (line[ADDR_BITS-1:12] == {model.window_base, region} && scoreboard.lines[line].written) begin
        lines_checked++;
        if (u_mesh.stored_by_core(line)) begin
          stored_checked++;
          if (!u_mesh.memory_holds(line, u_mesh.last_core_store(line))) begin
            fail($sformatf("after the flip of region %h memory does not hold the data a core stored into line %h",
                           region, line));
          end
        end else if (!u_mesh.memory_holds(line, scoreboard.line_state(line).last_data)) begin
          fail($sformatf("after the flip of region %h memory does not hold the last data of line %h", region, line));
        end
      end
    end
    if (u_mesh.cached_in_region(model.window_base, region) != 0) begin
      fail($sformatf("after the flip of region %h an L2 still holds %0d of its lines", region,
                     u_mesh.cached_in_region(model.window_base, region)));
    end
    $display("region %h: %0d written lines in memory (%0d stored by a core), none cached", region, lines_checked,
             stored_checked);
  endtask

  // RUNS
  task automatic report_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic measure_throughput(string figure, int warmup, int window, bit stream);
    longint first;
    longint last;
    logic [ADDR_BITS-1:0] line;
    longint measured;
    int stalls_shown;
    stalls_shown = 0;
    line = model.region_line(16'h0100, 12'h000);
    first = 0;
    for (int k = 0; k < warmup + window; k++) begin
      if (k == warmup) begin
        first = request_accepts;
      end
      if (k > warmup && d2h_req_valid && !d2h_req_ready && stalls_shown < 4) begin
        $display("request offered and not taken at cycle %0d", cycle);
        stalls_shown++;
      end
      while (u_link.queued() < 12) begin
        if (stream) begin
          void'(send_write(line, 1'b1));
          line = line + 1;
        end else begin
          line = mix_line();
          void'(send_write(line, random.chance(mix_stash_percent)));
          recent_lines.push_back(line);
          if (recent_lines.size() > 64) begin
            void'(recent_lines.pop_front());
          end
        end
      end
      if (!stream && random.chance(mix_snoop_percent)) begin
        if (random.chance(50) && recent_lines.size() > 0) begin
          void'(send_snoop(recent_lines[random.below(recent_lines.size())]));
        end else begin
          void'(send_snoop(window_line()));
        end
      end
      tick();
    end
    last = request_accepts;
    measured = ((last - first) * 1000 + window / 2) / window;
    report_figure(figure, measured);
    if (measured < 1000) begin
      $display("NOTE: %s %0d is below the target of 1000", figure, measured);
    end
  endtask

  task automatic test_workload();
    set_window(12'h0A5, 1'b1);
    make_hot_lines(48);
    mix_hot_percent = 0;
    mix_outside_percent = 10;
    mix_stash_percent = 60;
    mix_snoop_percent = 12;
    u_mesh.delay_low = 8;
    u_mesh.delay_high = 90;
    measure_throughput("lines_per_kcycle", 600, 2400, 1'b0);
    drain();
  endtask

  task automatic test_stream();
    set_window(12'h0A5, 1'b1);
    u_mesh.delay_low = 8;
    u_mesh.delay_high = 90;
    measure_throughput("stream_lines_per_kcycle", 400, 2400, 1'b1);
    drain();
  endtask

  // One line offered every cycle to random addresses, with no snoop and no
  // flip. The warm-up of four mean completion delays lets the pending table
  // settle. Near the longest delay that still keeps one line a cycle, a full
  // set stalls the unit only now and then, so the window is long enough to
  // hold many such stalls.
  task automatic test_rate();
    logic [31:0] value;
    int credits;
    int warmup;
    set_window(12'h0A5, 1'b1);
    reg_read(REG_STATUS, value);
    credits = int'(value[STATUS_CREDITS_LO +: 5]);
    if (credits != u_mesh.depth) begin
      fail($sformatf("the unit starts with %0d mesh credits for %0d stop buffers", credits, u_mesh.depth));
    end
    hot_lines.delete();
    mix_hot_percent = 0;
    mix_outside_percent = 10;
    mix_stash_percent = 60;
    mix_snoop_percent = 0;
    u_mesh.delay_low = 8;
    u_mesh.delay_high = 90;
    warmup = 4 * u_mesh.mean_delay();
    if (warmup < 600) begin
      warmup = 600;
    end
    $display("%0d mesh credits, credit delay %0d, mean completion delay %0d, warm-up %0d cycles", credits,
             u_mesh.credit_delay, u_mesh.mean_delay(), warmup);
    measure_throughput("random_lines_per_kcycle", warmup, 40000, 1'b0);
    $display("at most %0d flits waited for their credit", u_mesh.most_owed);
    drain();
  endtask

  // A write does not enter stage 1 while an operation to its set is in
  // stages 2 to 4, and a snoop goes first when both could enter. A snoop and
  // a write to another line of the same set of slice 0 are sent at a sweep of
  // offsets. Where the snoop takes stage 1 in the cycle the write would have
  // taken, the write enters four cycles later, so its latency grows by exactly
  // 4 there and by no more anywhere.
  task automatic latency_same_set_snoop(int alone);
    int cqid;
    int longest;
    int latency;
    int worst_offset;
    longest = -1;
    worst_offset = 0;
    for (int offset = -8; offset <= 6; offset++) begin
      tick(20);
      if (offset < 0) begin
        void'(send_snoop(model.region_line_at(16'h0020, 2'd0, 6'd12, 4'd15)));
        tick(-offset);
      end
      cqid = send_write(model.region_line_at(16'h0020, 2'd0, 6'd12, 4'(offset + 8)), 1'b1);
      if (offset >= 0) begin
        tick(offset);
        void'(send_snoop(model.region_line_at(16'h0020, 2'd0, 6'd12, 4'd15)));
      end
      wait_write(cqid, 3);
      drain();
      if (scoreboard.write_at(cqid, 1) >= 0) begin
        latency = int'(scoreboard.write_at(cqid, 1) - scoreboard.write_at(cqid, 0));
        if (latency > longest) begin
          longest = latency;
          worst_offset = offset;
        end
      end
    end
    $display("write latency behind a snoop to its set: %0d cycles at most, with the snoop sent %0d cycles before the write",
             longest, -worst_offset);
    if (longest != alone + 4) begin
      fail($sformatf("a snoop to its set delayed a write by %0d cycles at most, expected 4", longest - alone));
    end
  endtask

  task automatic test_latency();
    int cqid;
    int id;
    longint latency;
    set_window(12'h0A5, 1'b1);
    tick(20);

    // one write to an idle unit
    cqid = send_write(model.region_line(16'h0020, 12'h015), 1'b1);
    wait_write(cqid, 3);
    if (scoreboard.has_write(cqid, "the latency") && scoreboard.write_at(cqid, 3) >= 0) begin
      latency = scoreboard.write_at(cqid, 1) - scoreboard.write_at(cqid, 0);
      report_figure("latency_cycles", latency);
      if (latency > 12) begin
        $display("NOTE: latency of %0d cycles is above the limit of 12", latency);
      end
      $display("H2D response %0d cycles after the completion", scoreboard.write_at(cqid, 3) - scoreboard.write_at(cqid, 2));
    end
    drain();

    // one snoop to an idle unit
    id = send_snoop(model.region_line(16'h0020, 12'h016));
    wait_snoop(id, 2);
    if (scoreboard.snoop_code(id) != RSP_MISS) begin
      fail("a snoop to an idle line was not answered MISS");
    end else begin
      report_figure("snoop_latency_cycles", scoreboard.snoop_at(id, 1) - scoreboard.snoop_at(id, 0));
    end
    drain();

    latency_same_set_snoop(int'(latency));

    // a few more write and snoop pairs at random gaps
    for (int k = 0; k < 8; k++) begin
      void'(send_write(window_line(), random.chance(50)));
      tick(random.range(0, 12));
      void'(send_snoop(window_line()));
      tick(random.range(0, 30));
    end
    drain();
  endtask

  // MBIST
  int march_before [string];

  function automatic void march_mark();
    march_before = macro_march_pkg::complete;
  endfunction

  // Each of the 28 macros has seen exactly runs more whole March C- runs at its pins.
  function automatic void march_expect(int runs);
    string stop;
    if (macro_march_pkg::complete.num() != 8 + 4 * SLICE_MACROS) begin
      fail($sformatf("%0d macros have a March checker, expected %0d", macro_march_pkg::complete.num(),
                     8 + 4 * SLICE_MACROS));
    end
    foreach (macro_march_pkg::complete[path]) begin
      if (macro_march_pkg::complete[path] != march_before[path] + runs) begin
        stop = macro_march_pkg::broken.exists(path) ? macro_march_pkg::broken[path] : "never started";
        fail($sformatf("%s saw %0d whole March C- runs, expected %0d (last partial run %s)", path,
                       macro_march_pkg::complete[path] - march_before[path], runs, stop));
      end
    end
  endfunction

  task automatic mbist_poll(output logic [31:0] value);
    longint started;
    started = cycle;
    forever begin
      reg_read(REG_MBIST_CTRL, value);
      if (value[MBIST_DONE] || value[MBIST_REFUSED]) begin
        break;
      end
      if (cycle - started > 60000) begin
        fail("MBIST neither finished nor was refused");
        break;
      end
    end
  endtask

  // expected_fail is the MBIST_FAIL value the run must leave, 0 for a pass.
  task automatic mbist_run(logic [31:0] expected_fail, bit traffic, bit report = 1'b1);
    logic [31:0] value;
    longint started;
    longint written;
    if (traffic) begin
      // Writes and snoops are offered in every cycle around the start. The
      // controller holds the completion input too, so a write that got in
      // before the hold keeps the unit busy and the start is refused; either
      // way every write that was taken completes normally.
      u_mesh.delay_low = 1;
      u_mesh.delay_high = 3;
      march_mark();
      fork
        mixed_traffic(300, 2);
        begin
          tick(200);
          reg_write(REG_MBIST_CTRL, 32'h1);
        end
      join
      mbist_poll(value);
      drain();
      $display("MBIST started under traffic: %s", value[MBIST_REFUSED] ? "refused" : "ran");
      march_expect(value[MBIST_REFUSED] ? 0 : 1);
      if (!value[MBIST_REFUSED]) begin
        reg_read(REG_MBIST_CTRL, value);
        if (!value[MBIST_PASS]) begin
          fail($sformatf("MBIST_CTRL reads %h after a run under traffic", value));
        end
      end
      tick(20);
    end

    // On an idle unit the start is taken. A write and a snoop offered once
    // the start has been written wait until the run and its walk are over.
    started = cycle;
    accept_log.delete();
    log_accepts = 1'b1;
    march_mark();
    reg_write(REG_MBIST_CTRL, 32'h1);
    written = cycle;
    if (traffic) begin
      void'(send_write(window_line(), 1'b1));
      void'(send_snoop(window_line()));
    end
    mbist_poll(value);
    if (value[MBIST_REFUSED]) begin
      fail("MBIST refused on an idle unit");
      return;
    end

    // the run, seen at the pins as the time the inputs were held
    wait_d2h_ready();
    if (d2h_ready_rise <= written) begin
      fail("D2H ready did not drop while MBIST ran");
    end
    log_accepts = 1'b0;
    mbist_cycles = d2h_ready_rise - started;
    if (report) begin
      report_figure("mbist_cycles", mbist_cycles);
    end

    // Once the start has had time to cross and quiesce, no input is taken
    // until the run and its walk end.
    foreach (accept_log[k]) begin
      if (accept_log[k] > written + 40 && accept_log[k] < d2h_ready_rise - 4) begin
        fail($sformatf("an input was taken at cycle %0d while MBIST ran (cycles %0d to %0d)", accept_log[k],
                       written, d2h_ready_rise));
        break;
      end
    end

    reg_read(REG_MBIST_CTRL, value);
    if (!value[MBIST_DONE] || value[MBIST_REFUSED] || value[MBIST_START]) begin
      fail($sformatf("MBIST_CTRL reads %h after the run", value));
    end
    if (value[MBIST_PASS] != (expected_fail == 32'h0)) begin
      fail($sformatf("MBIST pass bit is %0d", value[MBIST_PASS]));
    end
    reg_read(REG_MBIST_FAIL, value);
    if (value != expected_fail) begin
      fail($sformatf("MBIST_FAIL reads %h, expected %h", value, expected_fail));
    end
    march_expect(1);
    drain();
  endtask

  // On an idle unit, a write and a snoop are offered together in each cycle
  // around the one in which the controller takes the start command. Each
  // start is aligned to apb_clk, whose phase against core_clk drifts only
  // slowly, and the write's place is measured from the first cycle in which
  // D2H ready is low. A write taken before that cycle is in the unit when the
  // idle check comes, so the start is refused, and one taken after it waits
  // for the run. A second write to the same line follows the first. When
  // both are taken, the second waits blocked behind the first, whose
  // completion the hold keeps out, so a run started in error would overwrite
  // its line in the write buffer and its entry before it issues. Either way
  // the last line reaches the L2 intact.
  task automatic mbist_start_sweep();
    logic [31:0] value;
    logic [ADDR_BITS-1:0] line;
    longint begun;
    longint taken;
    longint answered;
    int to_close;
    int cqid;
    int second;
    int place;
    int ran;
    int refused;
    bit placed [int];

    drain();
    tick(20);
    @(posedge apb_clk);
    @(negedge core_clk);
    begun = cycle;
    reg_write(REG_MBIST_CTRL, 32'h1);
    mbist_poll(value);
    to_close = int'(d2h_ready_fall - begun);
    wait_d2h_ready();
    ran = 0;
    refused = 0;

    for (int offset = to_close - 8; offset <= to_close + 1; offset++) begin
      drain();
      tick(20);
      line = window_line();
      @(posedge apb_clk);
      @(negedge core_clk);
      begun = cycle;
      march_mark();
      fork
        reg_write(REG_MBIST_CTRL, 32'h1);
        begin
          // an item queued at the falling edge of cycle n is taken at n + 2
          tick(offset - 2);
          cqid = send_write(line, 1'b1);
          second = send_write(line, 1'b1);
          void'(send_snoop(window_line()));
        end
      join
      mbist_poll(value);
      wait_d2h_ready();
      drain();
      march_expect(value[MBIST_REFUSED] ? 0 : 1);
      taken = scoreboard.write_at(cqid, 0);
      answered = scoreboard.write_at(cqid, 3);
      place = int'(taken - d2h_ready_fall);
      placed[place] = 1'b1;
      if (value[MBIST_REFUSED]) begin
        refused++;
        if (taken > d2h_ready_fall) begin
          fail($sformatf("MBIST refused with the unit idle: the write came %0d cycles after the inputs closed", place));
        end
      end else begin
        ran++;
        if (!value[MBIST_PASS]) begin
          fail($sformatf("MBIST_CTRL reads %h after a run with a write offered at the start", value));
        end
        if (taken < d2h_ready_fall && (answered < 0 || answered >= d2h_ready_fall)) begin
          fail($sformatf("MBIST ran with write cqid %0d in the unit, taken %0d cycles before the inputs closed", cqid,
                         -place));
        end
      end
      if (u_mesh.host_read(line) !== written_data(second)) begin
        fail($sformatf("the line written %0d cycles from the closing of the inputs for MBIST is not in the L2 intact",
                       place));
      end
    end

    for (int k = -3; k <= -1; k++) begin
      if (!placed.exists(k)) begin
        fail($sformatf("no write was taken %0d cycles before the inputs closed for MBIST", -k));
      end
    end
    $display("MBIST start with a write offered around it: %0d refused, %0d ran", refused, ran);
  endtask

  // +part=NAME runs one part alone, for debugging
  task automatic test_mbist();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    set_window(12'h3C1, 1'b1);
    if (part == "all" || part == "runs") mbist_runs();
    if (part == "all" || part == "start_sweep") mbist_start_sweep();
    if (part == "all" || part == "refused") mbist_refused_keeps_result();
    if (part == "all" || part == "end_reads") mbist_end_reads();
    mixed_traffic(600);
    drain();
  endtask

  task automatic mbist_runs();
    int cqid;

    // traffic before, and a device-bias region for the walk to clear
    make_hot_lines(16);
    mixed_traffic(300);
    drain();
    flip(16'h7707, 1'b1);
    drain();
    mbist_run(32'h0, 1'b1);

    // the walk left host bias everywhere and the window as it was
    reg_expect(REG_WINDOW, {1'b1, 19'd0, 12'h3C1});
    model.bias_walk();
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F0F);
    cqid = send_write(model.region_line(16'h7707, 12'h0AB), 1'b1);
    wait_write(cqid, 3);
    if (scoreboard.write_opcode(cqid) != MESH_PUSH) begin
      fail("a stashed write to the flipped region was not a push after MBIST and the walk");
    end
  endtask

  // A refused MBIST command leaves done and pass of the run before it. The
  // refusal comes from a device-to-host flip that waits in its drain for a
  // write whose completion is held, so the command raises no hold.
  task automatic mbist_refused_keeps_result();
    logic [31:0] value;
    int cqid;
    drain();
    mbist_run(32'h0, 1'b0, 1'b0);
    reg_expect(REG_MBIST_CTRL, 32'hA);

    cqid = send_write(window_line(), 1'b1);
    u_mesh.hold(cqid);
    wait_write(cqid, 1);
    flip_start(16'h2468, 1'b0);
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_read(REG_MBIST_CTRL, value);
    if (value != 32'hE) begin
      fail($sformatf("MBIST_CTRL reads %h after a refused command, expected 0000000e", value));
    end
    reg_expect(REG_MBIST_FAIL, 32'h0);
    if (d2h_req_ready !== 1'b1) begin
      fail("the refused MBIST command closed the inputs");
    end

    // the next accepted command clears refused and done
    u_mesh.release_hold(cqid);
    flip_finish();
    drain();
    mbist_run(32'h0, 1'b0, 1'b0);
  endtask

  // MBIST RUN END
  // A run's end is placed by reads launched at half-cycle steps of delay from
  // its start. Each run starts from an apb_clk edge moved to one point of the
  // core cycle, so a read with a given delay reaches the register file in the
  // same cycle of every run, and one more step moves it by at most a cycle.
  real aligned_at;

  task automatic apb_align();
    real core_edge;
    real next_edge;
    real shift;
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge apb_clk);
    next_edge = $realtime + APB_PERIOD_NS;
    shift = core_edge + 0.25 * core_period_ns - next_edge;
    while (shift < 0.0) begin
      shift += core_period_ns;
    end
    apb_delay_ns = shift;
    aligned_at = next_edge + shift;
  endtask

  // The next access starts at the apb_clk edge delay_ns after the aligned one.
  task automatic apb_place(real delay_ns);
    int periods;
    periods = int'($floor(delay_ns / APB_PERIOD_NS));
    if ($realtime > aligned_at + real'(periods - 1) * APB_PERIOD_NS + 0.001) begin
      fail($sformatf("an access cannot start %0.3f ns after the aligned edge", delay_ns));
      return;
    end
    while ($realtime < aligned_at + real'(periods - 1) * APB_PERIOD_NS - 0.001) begin
      @(posedge apb_clk);
    end
    apb_delay_ns = delay_ns - real'(periods) * APB_PERIOD_NS;
  endtask

  // One run on the idle unit with one read launched half_cycles half core
  // cycles after the start command's.
  task automatic mbist_run_with_read(logic [11:0] address, int half_cycles, output logic [31:0] read_value);
    logic [31:0] value;
    drain();
    tick(20);
    apb_align();
    reg_write(REG_MBIST_CTRL, 32'h1);
    apb_place(real'(half_cycles) * core_period_ns / 2.0);
    reg_read(address, read_value);
    mbist_poll(value);
    wait_d2h_ready();
    if (value != 32'hA) begin
      fail($sformatf("MBIST_CTRL reads %h after a run on the idle unit", value));
    end
  endtask

  // Busy may fall only once done can be read, in MBIST_CTRL and in STATUS.
  task automatic mbist_end_reads();
    logic [31:0] value;
    logic [31:0] last_busy;
    logic [31:0] first_done;
    longint begun;
    int low;
    int high;
    int middle;

    // a read soon after the start sees busy, and the pins give the run's length
    begun = cycle;
    mbist_run_with_read(REG_MBIST_CTRL, 480, value);
    if (value != 32'h1) begin
      fail($sformatf("MBIST_CTRL reads %h early in a run", value));
    end
    low = 2 * int'(d2h_ready_rise - begun) - 240;
    high = low + 320;
    mbist_run_with_read(REG_MBIST_CTRL, low, last_busy);
    mbist_run_with_read(REG_MBIST_CTRL, high, first_done);
    if (last_busy[MBIST_DONE] || !first_done[MBIST_DONE]) begin
      fail($sformatf("reads %0d and %0d half cycles after the start give %h and %h, which do not bracket done", low,
                     high, last_busy, first_done));
      return;
    end

    // the last read without done and the first with it
    while (high - low > 1) begin
      middle = (low + high) / 2;
      mbist_run_with_read(REG_MBIST_CTRL, middle, value);
      if (value[MBIST_DONE]) begin
        high = middle;
        first_done = value;
      end else begin
        low = middle;
        last_busy = value;
      end
    end
    if (last_busy != 32'h1 || first_done != 32'hA) begin
      fail($sformatf("MBIST_CTRL reads %h, then %h half a cycle later, at the end of a run", last_busy, first_done));
    end
    mbist_run_with_read(REG_STATUS, low, value);
    if (!value[STATUS_MBIST]) begin
      fail($sformatf("STATUS reads %h where MBIST_CTRL does not yet show done", value));
    end
    $display("MBIST run end: done first read %0d half cycles after the start", high);
  endtask

  // +sram_fault=PATH[:KIND][,PATH[:KIND]...] as the macro models read it,
  // with one fault in each macro named.
  task automatic test_mbist_fault();
    string list;
    string item;
    string path;
    logic [31:0] expected;
    int start;
    int fail_bit;
    if (!$value$plusargs("sram_fault=%s", list)) begin
      fail("test=mbist_fault needs +sram_fault=PATH[:KIND],...");
      return;
    end
    expected = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        item = list.substr(start, i - 1);
        path = item;
        for (int k = 0; k < item.len(); k++) begin
          if (item[k] == ":") begin
            path = item.substr(0, k - 1);
            if (!(item.substr(k + 1, item.len() - 1) inside {"stuck", "coupling", "decoder"})) begin
              fail($sformatf("+sram_fault item %s names no fault kind", item));
            end
          end
        end
        fail_bit = model.fail_bit(path);
        if (fail_bit < 0) begin
          fail($sformatf("+sram_fault item %s names no macro of the fail-bit map", item));
          return;
        end
        if (expected[fail_bit]) begin
          fail($sformatf("+sram_fault names macro %s twice", path));
        end
        expected[fail_bit] = 1'b1;
        $display("fault planted by %s, expecting MBIST_FAIL bit %0d", item, fail_bit);
        start = i + 1;
      end
    end
    mbist_run(expected, 1'b0);
  endtask

  // One MBIST run for each fault kind in each of the 28 macros, each run in
  // its own time slot of +sram_fault_sweep=NS nanoseconds, in which the macro
  // models plant that fault alone (slot k >= 1: kind (k - 1) % 3 in the macro
  // of fail bit (k - 1) / 3). Each run must flag that macro alone.
  task automatic test_mbist_sweep();
    string kinds [3];
    real slot_ns;
    longint longest;
    int flagged;
    int errors_before;
    kinds = '{"stuck", "coupling", "decoder"};
    if (!$value$plusargs("sram_fault_sweep=%f", slot_ns)) begin
      fail("test=mbist_sweep needs +sram_fault_sweep=NS");
      return;
    end
    longest = 0;
    flagged = 0;
    for (int slot = 1; slot <= 3 * MBIST_MACROS; slot++) begin
      if ($realtime > real'(slot) * slot_ns) begin
        fail($sformatf("slot %0d of %0.0f ns began before the run ahead of it ended", slot, slot_ns));
        return;
      end
      #(real'(slot) * slot_ns - $realtime + 20.0);
      tick();
      errors_before = scoreboard.errors;
      mbist_run(32'h1 << ((slot - 1) / 3), 1'b0, 1'b0);
      if (mbist_cycles > longest) begin
        longest = mbist_cycles;
      end
      if (scoreboard.errors == errors_before) begin
        flagged++;
      end
      $display("MBIST_FAIL bit %0d, %s fault: %0s, %0d cycles, checked %0.0f ns into its slot", (slot - 1) / 3,
               kinds[(slot - 1) % 3], (scoreboard.errors == errors_before) ? "flagged alone" : "failed", mbist_cycles,
               $realtime - real'(slot) * slot_ns);
    end
    if ($realtime > real'(3 * MBIST_MACROS + 1) * slot_ns) begin
      fail($sformatf("the last run ended after its slot of %0.0f ns", slot_ns));
    end
    report_figure("mbist_cycles", longest);
    $display("MBIST fault sweep: %0d of %0d runs flagged their macro alone", flagged, 3 * MBIST_MACROS);
  endtask

  // ORDERING
  task automatic ordering_credits();
    int cqids [$];
    logic [31:0] value;
    longint flits_before;

    // The stop sends no initial grants, so the unit may send exactly its
    // preset 16 flits before the first credit returns.
    u_mesh.stall = 1'b1;
    flits_before = scoreboard.flit_count;
    for (int k = 0; k < 24; k++) begin
      cqids.push_back(send_write(window_line(), random.chance(50)));
    end
    tick(400);
    if (scoreboard.flit_count - flits_before != MESH_CREDITS) begin
      fail($sformatf("%0d flits sent with no credit returned, expected %0d", scoreboard.flit_count - flits_before,
                     MESH_CREDITS));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h1F << STATUS_CREDITS_LO);
    u_mesh.stall = 1'b0;
    drain();
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F0F);
  endtask

  task automatic ordering_same_line();
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] pushed;
    line = window_line();
    pushed = window_line();
    u_link.request_gap_percent = 30;
    u_link.data_gap_percent = 30;
    for (int k = 0; k < 24; k++) begin
      void'(send_write(line, 1'b0));
      void'(send_write(pushed, 1'b1));
    end
    drain();
    u_link.request_gap_percent = 0;
    u_link.data_gap_percent = 0;
    if (!u_mesh.memory_holds(line, scoreboard.line_state(line).last_data)) begin
      fail("memory does not hold the last of 24 writes to one line");
    end
    if (u_mesh.cached(line)) begin
      fail("a line written by WRINV is still cached");
    end
    if (!u_mesh.cached(pushed)) begin
      fail("a line pushed 24 times is not cached");
    end

    // In every slice a chain of eight writes fills a set, so that blocked
    // entries sit in every way and are woken in turn; the head is held a while.
    for (int slice = 0; slice < SLICES; slice++) begin
      int head;
      line = model.region_line_at(16'h0321, 2'(slice), 6'(7 * slice + 3), 4'(slice));
      head = send_write(line, random.chance(50));
      u_mesh.hold(head);
      for (int k = 1; k < WAYS; k++) begin
        void'(send_write(line, random.chance(50)));
      end
      void'(send_write(model.region_line_at(16'h0321, 2'(slice), 6'(7 * slice + 3), 4'(slice + 4)), 1'b1));
      tick(60);
      u_mesh.release_hold(head);
    end
    drain();
  endtask

  task automatic ordering_snoops();
    int cqid;
    int id;
    int chain [4];
    logic [ADDR_BITS-1:0] line;

    // snoop to an idle line
    id = send_snoop(window_line());
    wait_snoop(id, 2);
    if (scoreboard.snoop_code(id) != RSP_MISS) begin
      fail("snoop to an idle line not answered MISS");
    end

    // A snoop hitting an issued write that the home agent has already carried
    // out while its completion is held back on the mesh. The snoop is answered
    // at once, DONE follows the completion, and the host access then reads
    // the write's data without waiting for another write.
    line = window_line();
    cqid = send_write(line, 1'b1);
    u_mesh.hold(cqid);
    wait_write(cqid, 1);
    tick(5);
    if (u_mesh.host_read(line) !== written_data(cqid)) begin
      fail("the home agent has not carried out the write before the snoop");
    end
    id = send_snoop(line);
    wait_snoop(id, 1, 1000);
    if (scoreboard.snoop_code(id) != RSP_CONFLICT) begin
      fail("snoop to a line with an issued write not answered CONFLICT");
    end
    tick(200);
    if (scoreboard.snoop_at(id, 2) >= 0) begin
      fail("RSP_DONE came while the write ahead of the snoop was not complete");
    end
    u_mesh.release_hold(cqid);
    wait_snoop(id, 2);
    check_host_read(id, cqid, "snoop ahead of a completion");
    drain();

    // Writes W0..W2 to one line with W0's completion held, so W1 and W2 wait
    // blocked. A snoop then conflicts and must see DONE only when W2 (the
    // youngest ahead of it) completes, and not wait for W3, which came after.
    // A host access finished on CONFLICT would read W0's data here. A later
    // write to the same slice has issued before the snoop, so the scoreboard
    // too knows that W1 and W2 hold entries ahead of it.
    line = window_line();
    for (int k = 0; k < 3; k++) begin
      chain[k] = send_write(line, 1'b1);
    end
    u_mesh.hold(chain[0]);
    chain[3] = send_write(model.region_line_at(line[27:12], slice_of(line), set_of(line) ^ 6'd1, 4'd5), 1'b1);
    wait_write(chain[0], 1);
    wait_write(chain[3], 1);
    tick(60);
    id = send_snoop(line);
    wait_snoop(id, 1, 1000);
    if (scoreboard.snoop_code(id) != RSP_CONFLICT) begin
      fail("snoop behind a chain of writes not answered CONFLICT");
    end
    chain[3] = send_write(line, 1'b0);
    u_mesh.hold(chain[3]);
    u_mesh.delay_low = 30;
    u_mesh.delay_high = 60;
    u_mesh.release_hold(chain[0]);
    wait_snoop(id, 2, 3000);
    wait_write(chain[2], 2);
    if (scoreboard.write_at(chain[2], 2) < 0 || scoreboard.snoop_at(id, 2) <= scoreboard.write_at(chain[2], 2)) begin
      fail("RSP_DONE came before the youngest write ahead of the snoop completed");
    end
    check_host_read(id, chain[2], "snoop behind blocked writes", chain[3]);
    u_mesh.release_hold(chain[3]);
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
    drain();

    // More conflicting snoops than the snoop-wait table holds.
    line = window_line();
    cqid = send_write(line, 1'b1);
    u_mesh.hold(cqid);
    wait_write(cqid, 1);
    for (int k = 0; k < 14; k++) begin
      void'(send_snoop(line));
    end
    void'(send_write(window_line(), 1'b1));
    tick(300);
    u_mesh.release_hold(cqid);
    drain();

    // completions late enough that snoops overtake them
    u_mesh.delay_low = 60;
    u_mesh.delay_high = 120;
    make_hot_lines(4);
    mix_hot_percent = 80;
    mix_snoop_percent = 40;
    mixed_traffic(400, 1);
    drain();
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
  endtask

  // A snoop conflicts with a write whose completion is held, and 6,000 snoops
  // to other lines are then offered every cycle: to one line of the same slice
  // (at the same-set rate), to every other set of that slice in turn (at the
  // rate of its response credits), or to every slice in turn (so the response
  // merge is busy). The completion comes 300 cycles in, and RSP_DONE must leave
  // within its bound with snp_rsp_ready high.
  task automatic done_under_snoops(string stream);
    int cqid;
    int id;
    int sent;
    longint completed;
    longint done;
    logic [ADDR_BITS-1:0] line;
    logic [5:0] set;
    logic [1:0] slice;

    line = window_line();
    cqid = send_write(line, 1'b1);
    u_mesh.hold(cqid);
    wait_write(cqid, 1);
    id = send_snoop(line);
    wait_snoop(id, 1, 1000);
    if (scoreboard.snoop_code(id) != RSP_CONFLICT) begin
      fail("snoop to a line with an issued write not answered CONFLICT");
    end

    // Ids and CQIDs are used again once free, so both times are taken as they come.
    sent = 0;
    completed = -1;
    done = -1;
    for (int k = 0; sent < 6000 || done < 0; k++) begin
      while (u_coherence.queued() < 4 && sent < 6000) begin
        set = (stream == "one line") ? set_of(line) ^ 6'd1 : 6'(set_of(line) + 1 + sent % 63);
        slice = (stream == "every slice") ? 2'(sent) : slice_of(line);
        void'(send_snoop(model.region_line_at(line[27:12], slice, set, 4'd5)));
        sent++;
      end
      if (k == 300) begin
        u_mesh.release_hold(cqid);
      end
      tick();
      if (completed < 0) begin
        completed = scoreboard.write_at(cqid, 2);
      end
      if (done < 0) begin
        done = scoreboard.snoop_at(id, 2);
      end
      if (k > 40000) begin
        break;
      end
    end
    if (completed < 0 || done < 0) begin
      fail($sformatf("no RSP_DONE after a stream of 6000 snoops to %0s", stream));
    end else begin
      $display("ordering: completion at cycle %0d, RSP_DONE %0d cycles later, under a stream of snoops to %0s",
               completed, done - completed, stream);
      if (done - completed > DONE_BOUND_CYCLES) begin
        fail($sformatf("RSP_DONE came %0d cycles after its completion, over the bound of %0d",
                       done - completed, DONE_BOUND_CYCLES));
      end
    end
    drain();
  endtask

  task automatic ordering_done_under_snoops();
    done_under_snoops("one line");
    done_under_snoops("every set");
    done_under_snoops("every slice");
  endtask

  // A completion meets stage 3 in the cycle a write to the same line is
  // there (or a snoop). The second operation is sent at a sweep of offsets
  // around the completion, which the mesh gives after a fixed delay.
  task automatic ordering_completion_meets_stage3();
    int first;
    int second;
    int id;
    longint completes;
    logic [ADDR_BITS-1:0] line;
    int low_seen;
    int high_seen;
    low_seen = 1000;
    high_seen = -1000;
    u_mesh.delay_low = 20;
    u_mesh.delay_high = 20;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -16; offset <= 6; offset++) begin
        line = window_line();
        first = send_write(line, 1'b1);
        wait_write(first, 1);

        // the completion is taken 21 cycles after the flit; an item pushed
        // at the falling edge of cycle n is taken at cycle n + 2
        completes = scoreboard.write_at(first, 1) + 21;
        while (cycle < completes + offset - 2) begin
          tick();
        end
        if (kind == 0) begin
          second = send_write(line, 1'b0);
          wait_write(second, 3, 600);
          if (scoreboard.write_at(second, 0) >= 0 && scoreboard.write_at(first, 2) >= 0) begin
            if (scoreboard.write_at(second, 0) - scoreboard.write_at(first, 2) < low_seen) begin
              low_seen = int'(scoreboard.write_at(second, 0) - scoreboard.write_at(first, 2));
            end
            if (scoreboard.write_at(second, 0) - scoreboard.write_at(first, 2) > high_seen) begin
              high_seen = int'(scoreboard.write_at(second, 0) - scoreboard.write_at(first, 2));
            end
          end
        end else begin
          id = send_snoop(line);
          wait_snoop(id, 2, 600);
        end
        drain();
      end
    end
    $display("second write taken from %0d to %0d cycles after the completion of the first", low_seen, high_seen);
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
  endtask

  // The same sweep with the first write in way 7 of a set of slice 0 whose
  // ways 1 to 6 stay held. Way 0 is held by another line until the first
  // write has issued and is then freed, so the second operation finds a free
  // way and reaches stages 2 and 3 as the completion of way 7 is applied.
  task automatic ordering_completion_meets_high_way();
    int holders [$];
    int low;
    int first;
    int second;
    int id;
    longint completes;
    logic [ADDR_BITS-1:0] line;
    u_mesh.delay_low = 40;
    u_mesh.delay_high = 40;
    for (int way = 1; way < WAYS - 1; way++) begin
      holders.push_back(send_write(model.region_line_at(16'h0F3A, 2'd0, 6'd37, 4'(way)), 1'b1));
      u_mesh.hold(holders[$]);
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -20; offset <= 6; offset++) begin
        low = send_write(model.region_line_at(16'h0F3A, 2'd0, 6'd37, 4'd0), 1'b1);
        u_mesh.hold(low);
        wait_write(low, 1);
        tick(45);
        line = model.region_line_at(16'h0F3A, 2'd0, 6'd37, 4'(8 + kind));
        first = send_write(line, 1'b1);
        wait_write(first, 1);
        u_mesh.release_hold(low);

        // the completion is taken 41 cycles after the flit
        completes = scoreboard.write_at(first, 1) + 41;
        while (cycle < completes + offset - 2) begin
          tick();
        end
        if (kind == 0) begin
          second = send_write(line, 1'b0);
          wait_write(second, 3, 600);
        end else begin
          id = send_snoop(line);
          wait_snoop(id, 2, 600);
        end
        wait_write(first, 3, 600);
        wait_write(low, 3, 600);
        tick(60);
      end
    end
    foreach (holders[k]) begin
      u_mesh.release_hold(holders[k]);
    end
    drain();
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
  endtask

  // A wake-up changes only its own set. Every set of slice 0 in a group holds
  // a held head and a write blocked behind it in way 1. The heads of the sets
  // with bit b clear are released first, which wakes way 1 of those sets while
  // way 1 of each partner set (bit b set) is still blocked. A wake that leaked
  // into the partner would leave its write unwoken when its own head completes.
  task automatic ordering_wake_sets();
    int head [SETS];
    int blocked [SETS];
    logic [ADDR_BITS-1:0] line;
    int group_bit;
    for (int b = 0; b < $clog2(SETS); b++) begin
      group_bit = (b + 1) % $clog2(SETS);
      for (int half = 0; half < 2; half++) begin
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0]) begin
            line = model.region_line_at(16'h0D1E, 2'd0, 6'(set), 4'(b));
            head[set] = send_write(line, random.chance(50));
            u_mesh.hold(head[set]);
          end
        end
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0]) begin
            line = model.region_line_at(16'h0D1E, 2'd0, 6'(set), 4'(b));
            blocked[set] = send_write(line, random.chance(50));
          end
        end
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0]) begin
            wait_write(head[set], 1, 1000);
          end
        end
        tick(100);
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0] && scoreboard.write_at(blocked[set], 1) >= 0) begin
            fail($sformatf("a write to set %0d issued while the head of its line was held", set));
          end
        end

        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0] && !set[b]) begin
            u_mesh.release_hold(head[set]);
          end
        end
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0] && !set[b]) begin
            wait_write(blocked[set], 1, 400);
          end
        end
        tick(20);
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0] && set[b]) begin
            u_mesh.release_hold(head[set]);
          end
        end
        for (int set = 0; set < SETS; set++) begin
          if (set[group_bit] == half[0] && set[b]) begin
            wait_write(blocked[set], 1, 400);
          end
        end
        drain();
      end
    end
  endtask

  // A write blocked in a low way behind its line's youngest entry in a high
  // way (4 to 7) is woken by that entry's completion alone. The other ways
  // below the predecessor hold other lines and stay held until the woken
  // write has issued. Four rounds put the blocked write in each low way of
  // every set of slice 0.
  task automatic ordering_predecessor_way();
    int holders [$];
    int first [SETS];
    int second [SETS];
    int low_way [SETS];
    int high_way [SETS];
    int first_holder [SETS];
    logic [ADDR_BITS-1:0] line;
    for (int round = 0; round < 4; round++) begin
      for (int half = 0; half < 2; half++) begin
        holders.delete();
        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          low_way[set] = (set + round) % 4;
          high_way[set] = 4 + ((set / 4) + round) % 4;
          first_holder[set] = holders.size();
          for (int way = 0; way < high_way[set]; way++) begin
            holders.push_back(send_write(model.region_line_at(16'h0E2F, 2'd0, 6'(set), 4'(way)), 1'b1));
            u_mesh.hold(holders[$]);
          end
          line = model.region_line_at(16'h0E2F, 2'd0, 6'(set), 4'(8 + round));
          first[set] = send_write(line, random.chance(50));
          u_mesh.hold(first[set]);
        end
        foreach (holders[k]) begin
          wait_write(holders[k], 1, 2000);
        end
        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          wait_write(first[set], 1, 2000);
        end

        // free the low way, then chain the second write of the line into it
        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          u_mesh.release_hold(holders[first_holder[set] + low_way[set]]);
        end
        tick(100);
        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          line = model.region_line_at(16'h0E2F, 2'd0, 6'(set), 4'(8 + round));
          second[set] = send_write(line, random.chance(50));
        end
        tick(200);

        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          if (scoreboard.write_at(second[set], 1) >= 0) begin
            fail($sformatf("a write to set %0d issued before the write ahead of it completed", set));
          end
          u_mesh.release_hold(first[set]);
        end
        for (int set = half * SETS / 2; set < (half + 1) * SETS / 2; set++) begin
          wait_write(second[set], 1, 600);
        end
        foreach (holders[k]) begin
          u_mesh.release_hold(holders[k]);
        end
        drain();
      end
    end
  endtask

  task automatic ordering_full_set();
    int cqids [$];
    int other;
    int id;
    longint first_completion;
    logic [15:0] region;
    region = 16'h0BEE;

    // twelve lines of one set of slice 1, completions held
    for (int k = 0; k < 12; k++) begin
      cqids.push_back(send_write(model.region_line_at(region, 2'd1, 6'd9, 4'(k)), 1'b1));
      u_mesh.hold(cqids[k]);
    end
    tick(300);
    for (int k = 0; k < 12; k++) begin
      if (scoreboard.write_at(cqids[k], 1) >= 0 && k >= WAYS) begin
        fail($sformatf("write %0d to a full set issued while its set was full", k));
      end
      if (k < WAYS && scoreboard.write_at(cqids[k], 1) < 0) begin
        fail($sformatf("write %0d to a set with a free way did not issue", k));
      end
    end

    // snoops, and writes to other slices, pass the waiting write
    id = send_snoop(model.region_line_at(region, 2'd1, 6'd10, 4'd0));
    wait_snoop(id, 2, 400);
    id = send_snoop(model.region_line_at(region, 2'd1, 6'd9, 4'd0));
    wait_snoop(id, 1, 400);
    other = send_write(model.region_line_at(region, 2'd2, 6'd9, 4'd0), 1'b1);
    wait_write(other, 3, 400);

    // release one at a time
    for (int k = 0; k < 12; k++) begin
      u_mesh.release_hold(cqids[k]);
      tick(30);
    end
    drain();
    first_completion = scoreboard.write_at(cqids[0], 2);
    for (int k = WAYS; k < 12; k++) begin
      if (first_completion < 0 || scoreboard.write_at(cqids[k], 1) <= first_completion) begin
        fail($sformatf("write %0d issued before any way of its full set was freed", k));
      end
    end
  endtask

  task automatic ordering_full_buffer();
    int cqids [$];
    int other;
    int id;
    int issued;
    logic [15:0] region;
    region = 16'h0C0D;

    // ten lines of slice 0, each with eight writes: the first issues and is
    // held, and the seven behind it hold write-buffer slots while blocked
    for (int round = 0; round < 8; round++) begin
      for (int set = 0; set < 10; set++) begin
        cqids.push_back(send_write(model.region_line_at(region, 2'd0, 6'(set), 4'd3), 1'b1));
      end
    end
    for (int k = 0; k < 10; k++) begin
      u_mesh.hold(cqids[k]);
    end
    tick(400);
    issued = 0;
    foreach (cqids[k]) begin
      if (scoreboard.write_at(cqids[k], 1) >= 0) begin
        issued++;
      end
    end
    if (issued != 10) begin
      fail($sformatf("%0d writes issued with the write buffer full, expected 10", issued));
    end
    id = send_snoop(model.region_line_at(region, 2'd0, 6'd40, 4'd0));
    wait_snoop(id, 2, 600);
    other = send_write(model.region_line_at(region, 2'd3, 6'd40, 4'd0), 1'b1);
    wait_write(other, 3, 600);
    for (int k = 0; k < 10; k++) begin
      u_mesh.release_hold(cqids[k]);
    end
    drain();
  endtask

  task automatic ordering_backpressure();
    longint responses;

    // H2D responses held back
    u_link.response_hold = 1'b1;
    responses = scoreboard.response_count;
    for (int k = 0; k < 60; k++) begin
      void'(send_write(window_line(), random.chance(50)));
    end
    tick(600);
    if (scoreboard.response_count != responses) begin
      fail("an H2D response was taken while the sink was not ready");
    end
    u_link.response_hold = 1'b0;
    u_link.response_stall_percent = 60;
    drain();
    u_link.response_stall_percent = 0;

    // H2D responses held back until each slice's queue at the top is full, once
    // with its read pointer at each entry: every round sends one response more
    // than the queue holds from each slice, so the pointers move on by one.
    for (int round = 0; round < TOP_H2D_DEPTH; round++) begin
      u_link.response_hold = 1'b1;
      responses = scoreboard.response_count;
      for (int k = 0; k <= TOP_H2D_DEPTH; k++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          void'(send_write(model.region_line_at(16'h0ACE, 2'(slice), 6'(40 + k), 4'(round)), random.chance(50)));
        end
      end
      tick(300);
      if (scoreboard.response_count != responses) begin
        fail("an H2D response was taken while the sink was not ready");
      end
      u_link.response_hold = 1'b0;
      drain();
    end

    // snoop responses held back
    u_coherence.response_hold = 1'b1;
    for (int k = 0; k < 24; k++) begin
      void'(send_snoop(window_line()));
    end
    tick(300);
    u_coherence.response_hold = 1'b0;
    u_coherence.response_stall_percent = 50;
    drain();
    u_coherence.response_stall_percent = 0;

    // mesh credits exhausted in mid-traffic
    make_hot_lines(16);
    mix_snoop_percent = 10;
    fork
      mixed_traffic(500, 4);
      begin
        tick(100);
        u_mesh.stall = 1'b1;
        tick(200);
        u_mesh.stall = 1'b0;
        u_mesh.stall_percent = 40;
      end
    join
    drain();
    u_mesh.stall_percent = 0;
  endtask

  task automatic ordering_requests();
    logic [31:0] count_before;
    logic [TAG_BITS-1:0] stray_write;
    logic [TAG_BITS-1:0] stray_flip;
    logic [31:0] stray_before;
    int cqid;

    // unsupported opcodes between writes, with data beats lagging
    reg_read(REG_UNSUPPORTED, count_before);
    u_link.data_gap_percent = 50;
    void'(send_write(window_line(), 1'b1));
    void'(send_write(window_line(), 1'b1, 4'h0));
    void'(send_write(window_line(), 1'b0));
    void'(send_write(window_line(), 1'b1, 4'h2));
    void'(send_write(window_line(), 1'b1, 4'hF));
    void'(send_write(window_line(), 1'b1));
    drain();
    u_link.data_gap_percent = 0;
    reg_expect(REG_UNSUPPORTED, count_before + 3);

    // outside the window, and with the window off, every write is host bias
    for (int k = 0; k < 8; k++) begin
      void'(send_write(outside_line(), 1'b1));
    end
    drain();
    set_window(model.window_base, 1'b0);
    for (int k = 0; k < 8; k++) begin
      cqid = send_write(window_line(), 1'b1);
    end
    drain();
    if (scoreboard.write_opcode(cqid) != MESH_PUSH) begin
      fail("stashed write with the window off was not a push");
    end
    set_window(model.window_base, 1'b1);

    // stray completions change nothing and are counted
    reg_read(REG_STRAY_CPL, stray_before);
    stray_write = '0;
    stray_write[TAG_CQID_LO +: 12] = 12'h7AB;
    stray_write[TAG_ENTRY_LO +: 9] = 9'h155;
    stray_write[TAG_SLICE_LO +: 2] = 2'd2;
    stray_flip = '0;
    stray_flip[TAG_SOURCE] = 1'b1;
    stray_flip[11:0] = 12'h123;
    scoreboard.expect_stray(stray_write);
    scoreboard.expect_stray(stray_flip);
    u_mesh.inject(stray_write);
    u_mesh.inject(stray_flip);
    tick(100);
    drain();
    reg_expect(REG_STRAY_CPL, stray_before + 2);
  endtask

  // The egress arbiter is a round robin. With the mesh stop stalled every
  // slice fills its arbiter queue, and once the stop drains, the flits leave
  // in slice order 0, 1, 2, 3 while every queue still holds one.
  task automatic ordering_round_robin();
    u_mesh.stall = 1'b1;
    for (int k = 0; k < 12; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        void'(send_write(model.region_line_at(16'h0456, 2'(slice), 6'(k + 20), 4'(slice)), random.chance(50)));
      end
    end
    tick(500);
    flit_sources.delete();
    log_flits = 1'b1;
    u_mesh.stall = 1'b0;
    tick(40);
    log_flits = 1'b0;
    if (flit_sources.size() < 4 * TOP_EGR_DEPTH) begin
      fail($sformatf("only %0d flits left in the 40 cycles after the mesh stop drained", flit_sources.size()));
    end else begin
      for (int k = 1; k < 4 * TOP_EGR_DEPTH; k++) begin
        if (flit_sources[k] != (flit_sources[k-1] + 1) % SLICES) begin
          fail($sformatf("egress flit %0d after the stall came from slice %0d, after slice %0d: not round robin", k,
                         flit_sources[k], flit_sources[k-1]));
          break;
        end
      end
    end
    drain();
  endtask

  // The flit of a write must name the way that the write took in its set.
  task automatic expect_entry(int cqid, logic [5:0] set, int way, string case_name);
    logic [8:0] entry;
    if (!scoreboard.has_write(cqid, case_name) || scoreboard.write_at(cqid, 1) < 0) begin
      return;
    end
    entry = scoreboard.last_write[cqid].tag[TAG_ENTRY_LO +: 9];
    if (entry !== {set, 3'(way)}) begin
      fail($sformatf("%s: write cqid %0d to set %0d took way %0d, expected way %0d", case_name, cqid, set, entry[2:0],
                     way));
    end
  endtask

  // Eight sets of every slice at a time, so that the blocked writes fit the
  // write buffer. In the first round a bystander write is issued in way 0 and
  // a chain of seven writes to one line fills ways 1 to 7, blocked behind its
  // head in way 1. Both are held, then the head is released and the chain is
  // woken way by way while the bystander stays issued beside it. The
  // bystander must still be answered once it is released. In the second
  // round ways 0 and 1 are freed under a held head in way 2, two more writes
  // of the head's line are blocked there, and the bystander sits in way 3.
  localparam int ENTRY_BATCH = 8;

  task automatic every_entry_first_round(int first_set);
    int bystander [SLICES][ENTRY_BATCH];
    int chain [SLICES][ENTRY_BATCH][WAYS-1];
    logic [5:0] set;
    logic [1:0] slice;
    for (int k = 0; k < WAYS; k++) begin
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          if (k == 0) begin
            bystander[slice][b] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'd0), random.chance(50));
            u_mesh.hold(bystander[slice][b]);
          end else begin
            chain[slice][b][k-1] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'd1), random.chance(50));
            if (k == 1) begin
              u_mesh.hold(chain[slice][b][0]);
            end
          end
        end
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(chain[slice][b][WAYS-2], 0, 2000);
        wait_write(chain[slice][b][0], 1, 2000);
      end
    end
    tick(30);
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        expect_entry(bystander[slice][b], set, 0, "every entry");
        expect_entry(chain[slice][b][0], set, 1, "every entry");
        for (int k = 1; k < WAYS - 1; k++) begin
          if (scoreboard.write_at(chain[slice][b][k], 1) >= 0) begin
            fail($sformatf("write %0d of a line in set %0d of slice %0d issued while the head was held", k, set,
                           slice));
          end
        end
        u_mesh.release_hold(chain[slice][b][0]);
      end
    end

    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(chain[slice][b][WAYS-2], 3, 2000);
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        for (int k = 1; k < WAYS - 1; k++) begin
          expect_entry(chain[slice][b][k], set, k + 1, "every entry");
        end
        u_mesh.release_hold(bystander[slice][b]);
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(bystander[slice][b], 3, 1000);
      end
    end
    drain();
  endtask

  task automatic every_entry_second_round(int first_set);
    int low [SLICES][ENTRY_BATCH][2];
    int head [SLICES][ENTRY_BATCH];
    int blocked [SLICES][ENTRY_BATCH][2];
    int bystander [SLICES][ENTRY_BATCH];
    logic [5:0] set;
    logic [1:0] slice;
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          if (k < 2) begin
            low[slice][b][k] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'(k + 2)), 1'b1);
            u_mesh.hold(low[slice][b][k]);
          end else begin
            head[slice][b] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'd4), random.chance(50));
            u_mesh.hold(head[slice][b]);
          end
        end
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        wait_write(head[slice][b], 1, 2000);
        expect_entry(low[slice][b][0], set, 0, "every entry");
        expect_entry(low[slice][b][1], set, 1, "every entry");
        expect_entry(head[slice][b], set, 2, "every entry");
        u_mesh.release_hold(low[slice][b][0]);
        u_mesh.release_hold(low[slice][b][1]);
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(low[slice][b][0], 3, 1000);
        wait_write(low[slice][b][1], 3, 1000);
      end
    end

    // two writes of the head's line in the freed ways, then the bystander
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          if (k < 2) begin
            blocked[slice][b][k] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'd4),
                                              random.chance(50));
          end else begin
            bystander[slice][b] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'd5), random.chance(50));
            u_mesh.hold(bystander[slice][b]);
          end
        end
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(bystander[slice][b], 1, 2000);
      end
    end
    tick(20);
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        expect_entry(bystander[slice][b], set, 3, "every entry");
        if (scoreboard.write_at(blocked[slice][b][0], 1) >= 0 ||
            scoreboard.write_at(blocked[slice][b][1], 1) >= 0) begin
          fail($sformatf("a write in set %0d of slice %0d issued while the head of its line was held", set, slice));
        end
        u_mesh.release_hold(head[slice][b]);
      end
    end

    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(blocked[slice][b][1], 3, 2000);
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        expect_entry(blocked[slice][b][0], set, 0, "every entry");
        expect_entry(blocked[slice][b][1], set, 1, "every entry");
        u_mesh.release_hold(bystander[slice][b]);
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(bystander[slice][b], 3, 1000);
      end
    end
    drain();
  endtask

  // In the third round the two lines of a set are held at their heads in ways
  // 0 and 1, and their writes alternate over ways 2 to 7, so that each is
  // blocked behind the way two below it. One line is released and its chain
  // must issue while the other stays blocked, then the other follows. The
  // rounds before have left every entry issued and freed, and ways 0 and 1
  // blocked again, so every entry is taken blocked at least once over an
  // issued state, with a predecessor other than in the first round.
  task automatic every_entry_third_round(int first_set);
    int chain [SLICES][ENTRY_BATCH][2][WAYS/2];
    logic [5:0] set;
    logic [1:0] slice;
    for (int k = 0; k < WAYS; k++) begin
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          chain[slice][b][k % 2][k / 2] = send_write(model.region_line_at(16'h0ACE, 2'(slice), set, 4'(6 + k % 2)),
                                                     random.chance(50));
          if (k < 2) begin
            u_mesh.hold(chain[slice][b][k][0]);
          end
        end
      end
    end
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_write(chain[slice][b][1][WAYS/2-1], 0, 2000);
        wait_write(chain[slice][b][0][0], 1, 2000);
        wait_write(chain[slice][b][1][0], 1, 2000);
      end
    end
    tick(30);
    for (int b = 0; b < ENTRY_BATCH; b++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        set = 6'(first_set + b);
        expect_entry(chain[slice][b][0][0], set, 0, "every entry");
        expect_entry(chain[slice][b][1][0], set, 1, "every entry");
      end
    end

    // the line in way 1 first, while the other stays blocked
    for (int line = 1; line >= 0; line--) begin
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          for (int k = 2; k < WAYS; k++) begin
            if (k % 2 <= line && scoreboard.write_at(chain[slice][b][k % 2][k / 2], 1) >= 0) begin
              fail($sformatf("the write in way %0d of set %0d of slice %0d issued while the head of its line was held",
                             k, set, slice));
            end
          end
          u_mesh.release_hold(chain[slice][b][line][0]);
        end
      end
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          wait_write(chain[slice][b][line][WAYS/2-1], 3, 2000);
        end
      end
      for (int b = 0; b < ENTRY_BATCH; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          set = 6'(first_set + b);
          for (int k = 2 + line; k < WAYS; k += 2) begin
            expect_entry(chain[slice][b][line][k / 2], set, k, "every entry");
          end
        end
      end
    end
    drain();
  endtask

  // Every pending-table entry of every slice is allocated blocked, woken,
  // issued and freed, and sits issued or blocked while another way of its set
  // is woken.
  task automatic ordering_every_entry();
    for (int first_set = 0; first_set < SETS; first_set += ENTRY_BATCH) begin
      every_entry_first_round(first_set);
    end
    for (int first_set = 0; first_set < SETS; first_set += ENTRY_BATCH) begin
      every_entry_second_round(first_set);
    end
    for (int first_set = 0; first_set < SETS; first_set += ENTRY_BATCH) begin
      every_entry_third_round(first_set);
    end
  endtask

  // Two completions for one entry, where another write to the same set takes
  // the entry and issues between them. The first completion frees write A
  // (first) in way 0 of an empty set of slice 0 and wakes write B, blocked
  // behind A in way 1. Write C (taker) enters stage 1 in the next cycle, so
  // it takes way 0 while B waits for its issue-read behind C's same-set
  // stall. The repeated completion of A then frees C and answers A's CQID,
  // and must not wake B a second time. Offsets count cycles from the release
  // of A's first completion. C's own completion is held until the repeated
  // one has been answered or counted, so each round gives exactly one stray
  // completion: the repeated one, or C's own when the repeated one freed C.
  task automatic repeated_completion_round(logic [5:0] set, int taker_at, int repeat_at, inout int retired);
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] other;
    logic [TAG_BITS-1:0] tag;
    int first;
    int taker;
    line = model.region_line_at(16'h0C1C, 2'd0, set, 4'(taker_at + 4));
    other = model.region_line_at(16'h0C1C, 2'd0, set, 4'(repeat_at + 4));
    first = send_write(line, 1'b1);
    u_mesh.hold(first);
    wait_write(first, 1);
    void'(send_write(line, 1'b0));
    tick(20);
    if (!scoreboard.has_write(first, "a repeated completion")) begin
      return;
    end
    tag = scoreboard.last_write[first].tag;
    for (int t = -1; t <= 10; t++) begin
      if (t == 0) begin
        u_mesh.release_hold(first);
      end
      if (t == taker_at) begin
        taker = send_write(other, 1'b1);
        u_mesh.hold(taker);
        scoreboard.expect_repeat(tag, taker);
      end
      if (t == repeat_at) begin
        u_mesh.inject(tag);
      end
      tick();
    end
    tick(40);
    if (scoreboard.write_at(taker, 3) >= 0) begin
      u_link.forget(taker);
      retired++;
    end
    u_mesh.release_hold(taker);
    drain();
  endtask

  // The offsets are swept in one set, and the offsets at which C frees its
  // way in time are then used in way 1 of every set.
  task automatic ordering_repeated_completion();
    logic [31:0] strays_before;
    int rounds;
    int retired;
    reg_read(REG_STRAY_CPL, strays_before);
    rounds = 0;
    retired = 0;
    u_mesh.delay_low = 2;
    u_mesh.delay_high = 2;
    for (int taker_at = -1; taker_at <= 3; taker_at++) begin
      for (int repeat_at = taker_at + 2; repeat_at <= taker_at + 7; repeat_at++) begin
        repeated_completion_round(6'd41, taker_at, repeat_at, retired);
        rounds++;
      end
    end
    for (int set = 0; set < SETS; set++) begin
      for (int repeat_at = 5; repeat_at <= 6; repeat_at++) begin
        repeated_completion_round(6'(set), 1, repeat_at, retired);
        rounds++;
      end
    end
    reg_expect(REG_STRAY_CPL, strays_before + 32'(rounds));
    $display("repeated completions: %0d rounds, %0d freed the write that had taken the entry", rounds, retired);
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
  endtask

  // +part=NAME runs one part alone, for debugging
  task automatic test_ordering();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    set_window(12'h155, 1'b1);
    if (part == "all" || part == "credits") ordering_credits();
    if (part == "all" || part == "round_robin") ordering_round_robin();
    if (part == "all" || part == "every_entry") ordering_every_entry();
    if (part == "all" || part == "same_line") ordering_same_line();
    if (part == "all" || part == "snoops") ordering_snoops();
    if (part == "all" || part == "done_under_snoops") ordering_done_under_snoops();
    if (part == "all" || part == "stage3") ordering_completion_meets_stage3();
    if (part == "all" || part == "high_way") ordering_completion_meets_high_way();
    if (part == "all" || part == "wake_sets") ordering_wake_sets();
    if (part == "all" || part == "repeated") ordering_repeated_completion();
    if (part == "all" || part == "predecessor_way") ordering_predecessor_way();
    if (part == "all" || part == "full_set") ordering_full_set();
    if (part == "all" || part == "full_buffer") ordering_full_buffer();
    if (part == "all" || part == "backpressure") ordering_backpressure();
    if (part == "all" || part == "requests") ordering_requests();
  endtask

  // FLIP
  task automatic stash_stream(logic [15:0] region, int cycles);
    for (int k = 0; k < cycles; k++) begin
      while (u_link.queued() < 4) begin
        if (random.chance(85)) begin
          void'(send_write(random_region_line(region), 1'b1));
        end else begin
          void'(send_write(window_line(), random.chance(50)));
        end
      end
      tick();
    end
  endtask

  // Fills one set of slice 1 with held stashed writes to the region, queues a
  // ninth behind it, then more writes to slice 1 until the slice queue and
  // the dispatch register hold some.
  int held [$];

  task automatic stage_blocked_writes(logic [15:0] region);
    held.delete();
    for (int k = 0; k < WAYS; k++) begin
      held.push_back(send_write(model.region_line_at(region, 2'd1, 6'd5, 4'(k)), 1'b1));
      u_mesh.hold(held[k]);
    end
    tick(100);
    void'(send_write(model.region_line_at(region, 2'd1, 6'd5, 4'd8), 1'b1));
    for (int k = 0; k < SLICE_DISP_DEPTH + 4; k++) begin
      void'(send_write(model.region_line_at(region, 2'd1, 6'(10 + k), 4'(k)), 1'b1));
    end
    tick(100);
  endtask

  // More than 1,024 writes of one epoch are outstanding with their
  // completions held, five in every set of every slice, and the last of the
  // five is to the region that is flipped. The flip to the device must wait for
  // all of them, and its sweep then shares the egress with other writes while
  // the mesh stop stalls now and then. Cores modify some of the region's
  // pushed lines while the completions are held, so the sweep must write
  // those back.
  task automatic flip_many_outstanding(logic [15:0] region);
    logic [31:0] value;
    longint flits_before;
    int count;
    int stored;
    int modified;
    int written;
    count = 0;
    u_mesh.hold_all = 1'b1;
    flits_before = scoreboard.flit_count;
    for (int k = 0; k < 5; k++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          void'(send_write(model.region_line_at((k == 4) ? region : region ^ 16'h0100, 2'(slice), 6'(set), 4'(k)),
                           random.chance(50)));
          count++;
        end
      end
    end
    while (scoreboard.flit_count - flits_before < count && cycle < 200000) begin
      tick();
      if (u_link.queued() == 0 && scoreboard.flit_count - flits_before < count) begin
        tick(200);
        if (scoreboard.flit_count - flits_before < count) begin
          fail($sformatf("%0d of %0d writes issued with their completions held", scoreboard.flit_count - flits_before,
                         count));
          break;
        end
      end
    end
    modified = 0;
    for (int set = 0; set < SETS; set += 3) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        modified += int'(u_mesh.core_store(model.region_line_at(region, 2'(slice), 6'(set), 4'd4), random.line_data()));
      end
    end
    flip_start(region, 1'b1);
    tick(300);
    reg_read(REG_FLIP_STATUS, value);
    if (!value[FLIP_BUSY] || scoreboard.sweep_flits != 0) begin
      fail($sformatf("flip went on with %0d writes of the old epoch held (FLIP_STATUS %h, %0d clean-invalidates)", count,
                     value, scoreboard.sweep_flits));
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_IDLE]) begin
      fail($sformatf("STATUS reads idle with %0d writes outstanding", count));
    end
    u_mesh.hold_all = 1'b0;
    u_mesh.stall_percent = 30;
    make_hot_lines(8);
    fork
      mixed_traffic(3000, 3);
      flip_finish();
    join
    u_mesh.stall_percent = 0;
    drain();
    check_region_clean(region, stored, written);
    if (written < SETS * SLICES || stored == 0) begin
      fail($sformatf("the clean check of region %h covered %0d written lines and %0d of the %0d modified by a core",
                     region, written, stored, modified));
    end
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F0F);
  endtask

  // The load of the part above, sampled in epoch 1, so that the other counter
  // passes 1,024 too. The last write of each slice is held longest, and the
  // sweep must wait for those four. The completions of the sweep's last lines
  // are then held, and the flip must wait for them and count none as stray.
  task automatic flip_sweep_held(logic [15:0] region);
    logic [31:0] value;
    logic [31:0] strays_before;
    longint flits_before;
    longint responses_before;
    longint waited;
    int last [$];
    int cqid;
    int count;
    int stored;
    int written;

    // writes below must sample epoch 1
    if (model.epoch_now() == 1'b0) begin
      flip(region, 1'b0);
    end
    reg_read(REG_STRAY_CPL, strays_before);

    // old epoch past 1,024
    u_mesh.hold_all = 1'b1;
    flits_before = scoreboard.flit_count;
    responses_before = scoreboard.response_count;
    count = 0;
    for (int k = 0; k < 5; k++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          cqid = send_write(model.region_line_at((k == 4) ? region : region ^ 16'h0200, 2'(slice), 6'(set), 4'(k)),
                            random.chance(50));
          count++;
          if (k == 4 && set == SETS - 1) begin
            last.push_back(cqid);
          end
        end
      end
    end
    waited = 0;
    while (scoreboard.flit_count - flits_before < count && waited < 4000) begin
      tick();
      waited++;
    end
    if (scoreboard.flit_count - flits_before < count) begin
      fail($sformatf("%0d of %0d writes issued with their completions held", scoreboard.flit_count - flits_before,
                     count));
    end

    // all but the last four complete
    flip_start(region, 1'b1);
    foreach (last[k]) begin
      u_mesh.hold(last[k]);
    end
    u_mesh.hold_all = 1'b0;
    waited = 0;
    while (scoreboard.response_count - responses_before < count - last.size() && waited < 6000) begin
      tick();
      waited++;
    end
    tick(100);
    reg_read(REG_FLIP_STATUS, value);
    if (scoreboard.response_count - responses_before != count - last.size() || !value[FLIP_BUSY] ||
        scoreboard.sweep_flits != 0) begin
      fail($sformatf("with %0d of %0d old-epoch writes answered the flip has FLIP_STATUS %h and %0d clean-invalidates",
                     scoreboard.response_count - responses_before, count, value, scoreboard.sweep_flits));
    end

    // completions of the sweep's last lines held
    foreach (last[k]) begin
      u_mesh.release_hold(last[k]);
    end
    waited = 0;
    while (scoreboard.sweep_flits < REGION_LINES - 64 && waited < 8000) begin
      tick();
      waited++;
    end
    u_mesh.hold_flip = 1'b1;
    while (scoreboard.sweep_flits < REGION_LINES && waited < 8000) begin
      tick();
      waited++;
    end
    tick(100);
    reg_read(REG_FLIP_STATUS, value);
    if (scoreboard.sweep_flits != REGION_LINES || !value[FLIP_BUSY]) begin
      fail($sformatf("with the last completions of its %0d clean-invalidates held the flip has FLIP_STATUS %h",
                     scoreboard.sweep_flits, value));
    end
    reg_expect(REG_STRAY_CPL, strays_before);

    u_mesh.hold_flip = 1'b0;
    flip_finish();
    drain();
    reg_expect(REG_STRAY_CPL, strays_before);
    check_region_clean(region, stored, written);
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F0F);
  endtask

  // FLIP_STATUS[31:16] counts completed flips modulo 65,536. Device-to-host
  // flips on the idle unit, each started once the one before has ended, take
  // it through 65,535 to 0 and 1. This part is too long for the regular runs
  // and is run alone with +watchdog_us=20000.
  task automatic flip_count_wrap(logic [15:0] region);
    logic [31:0] value;
    longint started;
    int polls;
    int flipped;
    started = cycle;
    flipped = 0;
    for (int n = flips_done + 1; n <= flips_done + 65537; n++) begin
      model.absorb(scoreboard.oldest_accept());
      model.flip_issued(region, 1'b0, cycle);
      reg_write(REG_FLIP_CTRL, {1'b1, 14'd0, 1'b0, region});
      polls = 0;
      do begin
        reg_read(REG_FLIP_STATUS, value);
        polls++;
      end while (value[FLIP_BUSY] && polls < 100);
      model.flip_epoch_seen(cycle);
      scoreboard.flip_done();
      if (value[FLIP_BUSY] || value[FLIP_REFUSED] || value[FLIP_COUNT_LO +: 16] != 16'(n)) begin
        fail($sformatf("FLIP_STATUS reads %h after flip %0d, expected count %0d", value, n, 16'(n)));
        break;
      end
      flipped++;
    end
    flips_done += flipped;
    $display("%0d flips in %0d cycles, FLIP_STATUS %h", flipped, cycle - started, value);
  endtask

  // +part=NAME runs one part alone, for debugging
  task automatic test_flip();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    set_window(12'h2C3, 1'b1);
    if (part == "all" || part == "regions") flip_regions();
    if (part == "all" || part == "many") flip_many_outstanding(16'h5A17);
    if (part == "all" || part == "held") flip_sweep_held(16'h3C81);
    if (part == "count_wrap") flip_count_wrap(16'h0C0C);
  endtask

  task automatic flip_regions();
    logic [31:0] value;
    logic [15:0] first;
    logic [15:0] second;
    logic [ADDR_BITS-1:0] modified [$];
    int cqid;
    int stored;
    int written;
    first = 16'h1234;
    second = 16'h0456;

    // pushes leave dirty lines in the L2s
    for (int k = 0; k < 64; k++) begin
      void'(send_write(random_region_line(first), 1'b1));
    end
    drain();
    if (u_mesh.cached_in_region(model.window_base, first) == 0) begin
      fail("no line of the region is cached after 64 pushes");
    end

    // Eight lines are written to memory, then pushed, and then modified by
    // the core that holds them, so memory keeps the old data and the L2 copy
    // is the only one with the new. The sweep's clean-invalidates must write
    // these copies back.
    for (int k = 0; k < 8; k++) begin
      modified.push_back(model.region_line(first, 12'(512 * k + 7)));
      void'(send_write(modified[k], 1'b0));
    end
    drain();
    foreach (modified[k]) begin
      void'(send_write(modified[k], 1'b1));
    end
    drain();
    foreach (modified[k]) begin
      if (!u_mesh.core_store(modified[k], random.line_data())) begin
        fail($sformatf("pushed line %h is in no L2", modified[k]));
      end else if (u_mesh.memory_holds(modified[k], u_mesh.host_read(modified[k]))) begin
        fail($sformatf("memory already holds the L2 copy of line %h", modified[k]));
      end
    end

    // Host to device with a stream of stashed writes, so that one is in the
    // dispatch register when the flip marks the region. Commands are refused
    // while the flip runs.
    fork
      stash_stream(first, 500);
      begin
        tick(80);
        flip_start(first, 1'b1);
        reg_write(REG_FLIP_CTRL, {1'b1, 14'd0, 1'b1, 16'h0999});
        reg_read(REG_FLIP_STATUS, value);
        if (!value[FLIP_REFUSED] || !value[FLIP_BUSY]) begin
          fail($sformatf("second flip command while busy: FLIP_STATUS %h", value));
        end
        reg_write(REG_MBIST_CTRL, 32'h1);
        reg_read(REG_MBIST_CTRL, value);
        if (!value[MBIST_REFUSED] || value[MBIST_START]) begin
          fail($sformatf("MBIST command during a flip: MBIST_CTRL %h", value));
        end
      end
    join
    flip_finish();
    drain();
    check_region_clean(first, stored, written);
    if (stored == 0) begin
      fail("no line modified by a core was left for the sweep to write back");
    end
    reg_expect(REG_STATUS, 32'h0, 32'h7);

    // in device bias stashed writes are WRINV, outside the window and with
    // the window off they are pushes
    for (int k = 0; k < 16; k++) begin
      void'(send_write(random_region_line(first), 1'b1));
      void'(send_write({model.window_base ^ 12'h010, first, 12'(random.next())}, 1'b1));
    end
    drain();
    set_window(model.window_base, 1'b0);
    cqid = send_write({model.window_base, first, 12'h055}, 1'b1);
    drain();
    if (scoreboard.write_opcode(cqid) != MESH_PUSH) begin
      fail("stashed write to a device region with the window off was not a push");
    end
    set_window(model.window_base, 1'b1);

    // device to host with stashed writes in flight
    fork
      stash_stream(first, 400);
      begin
        tick(80);
        flip_start(first, 1'b0);
      end
    join
    flip_finish();
    stash_stream(first, 50);
    drain();

    // Host to device with stashed writes waiting on a full set, in the slice
    // queue and in the dispatch register; the sweep must wait for them.
    stage_blocked_writes(second);
    flip_start(second, 1'b1);
    tick(300);
    if (scoreboard.sweep_flits != 0) begin
      fail("sweep began while writes of the old epoch were held");
    end
    foreach (held[k]) begin
      u_mesh.release_hold(held[k]);
    end
    flip_finish();
    drain();
    check_region_clean(second, stored, written);

    // device to host in the same way
    stage_blocked_writes(second);
    flip_start(second, 1'b0);
    tick(200);
    foreach (held[k]) begin
      u_mesh.release_hold(held[k]);
    end
    flip_finish();
    drain();
    cqid = send_write(random_region_line(second), 1'b1);
    drain();
    if (scoreboard.write_opcode(cqid) != MESH_PUSH) begin
      fail("stashed write after the flip back to host bias was not a push");
    end
  endtask

  // ECC
  task automatic test_ecc();
    logic [31:0] corrected;
    logic [31:0] poisoned;
    longint corrected_expected;
    longint poisoned_expected;
    set_window(12'h011, 1'b1);
    reg_read(REG_ECC_CORRECTED, corrected);
    reg_read(REG_ECC_POISONED, poisoned);
    if (corrected != 0 || poisoned != 0) begin
      fail("ECC counters are not zero after reset");
    end

    // single-bit errors in every slice are corrected
    set_ecc(32'h1F);
    for (int k = 0; k < 48; k++) begin
      void'(send_write(window_line(), random.chance(50)));
    end
    drain();
    set_ecc(32'h0);
    corrected_expected = scoreboard.corrected_count;
    reg_expect(REG_ECC_CORRECTED, 32'(corrected_expected));
    reg_expect(REG_ECC_POISONED, 32'h0);

    // double-bit errors in slices 0 and 2 poison their flits
    set_ecc(32'h25);
    for (int k = 0; k < 48; k++) begin
      void'(send_write(window_line(), random.chance(50)));
    end
    drain();
    set_ecc(32'h0);
    poisoned_expected = scoreboard.poisoned_count;
    reg_expect(REG_ECC_POISONED, 32'(poisoned_expected));
    reg_expect(REG_ECC_CORRECTED, 32'(corrected_expected));
    if (poisoned_expected == 0 || poisoned_expected == 48) begin
      fail("double-bit run did not mix slices with and without injection");
    end

    // single-bit errors in slice 3 only, mixed traffic
    set_ecc(32'h18);
    for (int k = 0; k < 48; k++) begin
      void'(send_write(window_line(), random.chance(50)));
    end
    drain();
    set_ecc(32'h0);
    reg_expect(REG_ECC_CORRECTED, 32'(scoreboard.corrected_count));

    ecc_check_bit_flips();

    // and clean again
    for (int k = 0; k < 32; k++) begin
      void'(send_write(window_line(), random.chance(50)));
    end
    drain();
    reg_expect(REG_ECC_CORRECTED, 32'(scoreboard.corrected_count));
    reg_expect(REG_ECC_POISONED, 32'(scoreboard.poisoned_count));
  endtask

  // Two flipped check bits in one lane poison the flit, and one is corrected,
  // in each lane of each slice. ECC_INJECT reaches lane 0 alone, so the flips
  // are planted in the register-file models, which return them with every read.
  task automatic ecc_check_bit_flips();
    logic [63:0] flip;
    logic [3:0]  single_slices;
    logic [3:0]  double_slices;
    int          lane;
    int          first;
    int          second;
    for (int round = 0; round < 16; round++) begin
      lane = round % 8;
      single_slices = '0;
      double_slices = '0;
      for (int slice = 0; slice < 4; slice++) begin
        first = int'(random.below(8));
        second = (first + 1 + int'(random.below(7))) % 8;
        flip = '0;
        flip[8 * lane + first] = 1'b1;
        if ((slice + round / 8) % 2 == 0) begin
          flip[8 * lane + second] = 1'b1;
          double_slices[slice] = 1'b1;
        end else begin
          single_slices[slice] = 1'b1;
        end
        fakeregfile_64x64_flip_pkg::read_flip[$sformatf("u_slice_%0d.u_buffer.u_check.u_macro", slice)] = flip;
      end
      model.check_flips_planted(single_slices, double_slices);

      for (int k = 0; k < 12; k++) begin
        void'(send_write(model.region_line_at(16'(random.next()), 2'(k % 4), 6'(random.next()), 4'(random.next())),
                         random.chance(50)));
      end
      drain();
      fakeregfile_64x64_flip_pkg::read_flip.delete();
      model.check_flips_planted('0, '0);
    end
    reg_expect(REG_ECC_CORRECTED, 32'(scoreboard.corrected_count));
    reg_expect(REG_ECC_POISONED, 32'(scoreboard.poisoned_count));
  endtask

  // RESETS
  task automatic after_core_reset_checks();
    reg_expect(REG_WINDOW, 32'h0);
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F1F);
    reg_expect(REG_FLIP_STATUS, 32'h0);
    reg_expect(REG_MBIST_FAIL, 32'h0);
    reg_expect(REG_UNSUPPORTED, 32'h0);
    reg_expect(REG_STRAY_CPL, 32'h0);
    flips_done = 0;
  endtask

  // Core reset in mid-traffic at its minimum length, with a write and a
  // snoop offered from the first cycle after it ends.
  task automatic resets_core_alone();
    int cqid;
    int id;
    longint released;
    set_window(12'h0F0, 1'b1);
    make_hot_lines(16);
    u_mesh.delay_low = 20;
    u_mesh.delay_high = 200;
    traffic_stop = 1'b0;
    fork
      mixed_traffic(2000, 4);
      begin
        tick(random.range(300, 500));
        traffic_stop = 1'b1;
        core_reset();
      end
    join
    traffic_stop = 1'b0;
    @(negedge core_clk);
    released = cycle;
    cqid = send_write(window_line(), 1'b1);
    id = send_snoop(window_line());
    wait_d2h_ready(1000);
    if (d2h_ready_rise - released > WALK_CYCLES + 40) begin
      fail($sformatf("D2H ready rose %0d cycles after core reset", d2h_ready_rise - released));
    end
    wait_write(cqid, 3);
    if (scoreboard.write_at(cqid, 0) >= 0 && scoreboard.write_at(cqid, 0) != d2h_ready_rise) begin
      fail("the write offered since the reset was not taken in the first ready cycle");
    end
    wait_snoop(id, 2);
    u_mesh.delay_low = 4;
    u_mesh.delay_high = 40;
    drain();
    after_core_reset_checks();
    model.reset();
    set_window(12'h0F0, 1'b1);
    ordering_credits();
  endtask

  // Write A sits in set 5, way 0 of slice 0 with its completion held at the
  // home agent, and six more flits wait in the mesh stop's buffer, when the
  // core reset comes. The mesh stop drops all of them, so the unit must send
  // exactly its preset 16 flits before a credit returns. Write B then takes
  // A's entry and issues, with C blocked behind it in way 1. A's completion
  // would now free B's entry and answer A's CQID, so it must not come. A
  // completion naming C's blocked entry, and A's completion once the entry is
  // free, are stray: counted, and nothing else changes.
  task automatic resets_stale_completion();
    logic [ADDR_BITS-1:0] line;
    logic [TAG_BITS-1:0] stale;
    logic [TAG_BITS-1:0] blocked;
    longint flits_before;
    longint responses;
    int credited [$];
    int waited;
    int first;
    int second;
    int third;
    int later;
    set_window(12'h0F0, 1'b1);
    drain();
    line = model.region_line_at(16'h0505, 2'd0, 6'd5, 4'd0);

    // The link restarts its CQIDs at 0 after the reset, so A takes one far
    // from those, and its held completion cannot stall a write after the reset.
    u_link.next_cqid = 2048;
    first = send_write(line, 1'b1);
    u_mesh.hold(first);
    wait_write(first, 1);
    if (!scoreboard.has_write(first, "the completion from before the reset")) begin
      return;
    end
    stale = scoreboard.last_write[first].tag;
    if (stale[TAG_ENTRY_LO +: 9] != 9'd40 || stale[TAG_SLICE_LO +: 2] != 2'd0) begin
      fail($sformatf("the first write to an empty set has tag %h, not slice 0 entry 40", stale));
    end

    u_mesh.stall = 1'b1;
    flits_before = scoreboard.flit_count;
    for (int k = 0; k < 6; k++) begin
      void'(send_write(model.region_line_at(16'h0505, 2'(1 + k % 3), 6'(20 + k), 4'd0), random.chance(50)));
    end
    waited = 0;
    while (scoreboard.flit_count - flits_before < 6 && waited < 200) begin
      tick();
      waited++;
    end
    reg_expect(REG_STATUS, 32'(MESH_CREDITS - 6) << STATUS_CREDITS_LO, 32'h1F << STATUS_CREDITS_LO);

    core_reset();
    wait_d2h_ready(1000);
    after_core_reset_checks();
    model.reset();
    set_window(12'h0F0, 1'b1);

    // The stop is still stalled, so no credit returns. These writes are waited
    // for one by one rather than drained, so that a completion kept from
    // before the reset shows further down as the fault it causes.
    flits_before = scoreboard.flit_count;
    for (int k = 0; k < 24; k++) begin
      credited.push_back(send_write(model.region_line_at(16'h0505, 2'(1 + k % 3), 6'(k), 4'd1), random.chance(50)));
    end
    tick(400);
    if (scoreboard.flit_count - flits_before != MESH_CREDITS) begin
      fail($sformatf("%0d flits sent after a core reset with no credit returned, expected %0d",
                     scoreboard.flit_count - flits_before, MESH_CREDITS));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h1F << STATUS_CREDITS_LO);
    u_mesh.stall = 1'b0;
    foreach (credited[k]) begin
      wait_write(credited[k], 3);
    end
    reg_expect(REG_STATUS, 32'(MESH_CREDITS) << STATUS_CREDITS_LO, 32'h1F << STATUS_CREDITS_LO);

    second = send_write(line, 1'b1);
    u_mesh.hold(second);
    third = send_write(line, 1'b0);
    if (second == first || third == first) begin
      fail("the writes after the reset took the CQID of the write from before it");
    end
    wait_write(second, 1);
    tick(40);
    if (scoreboard.has_write(second, "the entry after the reset") &&
        scoreboard.last_write[second].tag[TAG_ENTRY_LO +: 11] != stale[TAG_ENTRY_LO +: 11]) begin
      fail("the write after the reset did not take the entry of the write from before it");
    end
    if (scoreboard.write_at(third, 1) >= 0) begin
      fail("a write issued while the write ahead of it on its line was held");
    end

    responses = scoreboard.response_count;
    u_mesh.release_hold(first);
    tick(100);
    if (scoreboard.write_at(second, 2) >= 0 || scoreboard.write_at(third, 1) >= 0 ||
        scoreboard.response_count != responses) begin
      fail("a completion from before the core reset freed the entry of a write after it");
    end

    blocked = stale;
    blocked[TAG_ENTRY_LO +: 9] = 9'd41;
    scoreboard.expect_stray(blocked);
    u_mesh.inject(blocked);
    tick(60);
    if (scoreboard.write_at(third, 1) >= 0 || scoreboard.response_count != responses) begin
      fail("a completion naming a blocked entry woke or answered a write");
    end
    reg_expect(REG_STRAY_CPL, 32'd1);

    u_mesh.release_hold(second);
    wait_write(third, 3);
    if (scoreboard.has_write(third, "its entry") && scoreboard.last_write[third].tag[TAG_ENTRY_LO +: 9] != 9'd41) begin
      fail("the blocked write was not in way 1 of set 5, so the stray completion named another entry");
    end
    responses = scoreboard.response_count;
    scoreboard.expect_stray(stale);
    u_mesh.inject(stale);
    tick(60);
    if (scoreboard.response_count != responses) begin
      fail("a completion naming a free entry was answered");
    end
    reg_expect(REG_STRAY_CPL, 32'd2);
    later = send_write(line, 1'b1);
    wait_write(later, 3);
    drain();
  endtask

  // Flip and MBIST commands during the walk are refused.
  task automatic resets_walk_commands();
    logic [31:0] value;
    longint released;
    core_reset();
    released = cycle;
    #(APB_RESET_NS);
    reg_write(REG_FLIP_CTRL, {1'b1, 14'd0, 1'b1, 16'h0042});
    reg_write(REG_MBIST_CTRL, 32'h1);
    if (d2h_req_ready === 1'b1) begin
      fail("the walk ended before the commands reached the unit");
    end
    wait_d2h_ready(1000);
    if (d2h_ready_rise - released > WALK_CYCLES + 40) begin
      fail("D2H ready rose late, as if MBIST had run after the walk");
    end
    reg_read(REG_FLIP_STATUS, value);
    if (!value[FLIP_REFUSED] || value[FLIP_BUSY] || value[FLIP_COUNT_LO +: 16] != 0) begin
      fail($sformatf("flip command during the walk: FLIP_STATUS %h", value));
    end
    reg_read(REG_MBIST_CTRL, value);
    if (!value[MBIST_REFUSED] || value[MBIST_DONE] || value[MBIST_START]) begin
      fail($sformatf("MBIST command during the walk: MBIST_CTRL %h", value));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0017);
  endtask

  // apb_rst_n alone, at its minimum length, in each APB cycle of a write,
  // with core traffic running; the next access starts in the first cycle
  // after the reset.
  task automatic resets_apb_alone();
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    bit aborted;
    set_window(12'h0F0, 1'b1);
    make_hot_lines(8);
    fork
      mixed_traffic(5000, 3);
      begin
        for (int offset = 0; offset < 12; offset++) begin
          reg_read(REG_WINDOW, earlier);
          fork
            u_apb.access(1'b1, REG_WINDOW, {1'b1, 19'd0, 12'h0F0}, ignored, error, aborted);
            begin
              @(posedge apb_clk);
              #(APB_PERIOD_NS * real'(offset / 2) + (offset % 2) * 3.7);
              apb_reset();
            end
          join
          reg_read(REG_WINDOW, value);
          if (value !== earlier && value !== {1'b1, 19'd0, 12'h0F0}) begin
            fail($sformatf("WINDOW reads %h after an APB reset during its write", value));
          end
          reg_write(REG_WINDOW, {1'b1, 19'd0, 12'h0F0});
          reg_expect(REG_WINDOW, {1'b1, 19'd0, 12'h0F0});
          reg_expect(REG_ID, ID_VALUE);
        end
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
  endtask

  // One APB access with apb_rst_n pulsed at its minimum length, starting the
  // given time after the edge that opens the setup phase.
  task automatic apb_access_with_reset(bit write, logic [11:0] address, logic [31:0] write_data, real delay_ns,
                                       output logic [31:0] read_data, output bit error, output bit aborted);
    fork
      u_apb.access(write, address, write_data, read_data, error, aborted);
      begin
        @(posedge apb_clk);
        #(delay_ns);
        apb_reset();
      end
    join
  endtask

  // apb_rst_n at its minimum length from each APB cycle of a FLIP_CTRL start,
  // at three phases of the cycle. The master either holds its transfer
  // through the reset or is reset too. A held start runs exactly one flip,
  // one cut short runs at most one, and a held read returns its data.
  task automatic resets_apb_held();
    real phases [3] = '{1.3, 4.9, 8.6};
    logic [15:0] region;
    logic [31:0] command;
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    bit aborted;
    real delay_ns;
    int count_before;
    int ran;
    int polls;
    int transfer_cycles;
    int aborted_count;
    realtime started;
    region = 16'h2B6D;
    command = {1'b1, 14'd0, 1'b0, region};

    // transfer length
    started = $realtime;
    reg_read(REG_FLIP_STATUS, value);
    transfer_cycles = int'(($realtime - started) / APB_PERIOD_NS);

    aborted_count = 0;
    for (int held = 1; held >= 0; held--) begin
      u_apb.hold_through_reset = held;
      for (int offset = 0; offset < 3 * (transfer_cycles + 2); offset++) begin
        delay_ns = APB_PERIOD_NS * real'(offset / 3) + phases[offset % 3];
        reg_read(REG_FLIP_STATUS, value);
        count_before = int'(value[FLIP_COUNT_LO +: 16]);
        apb_access_with_reset(1'b1, REG_FLIP_CTRL, command, delay_ns, ignored, error, aborted);
        aborted_count += int'(aborted);
        if (held && (aborted || error)) begin
          fail($sformatf("held FLIP_CTRL start with apb_rst_n at offset %0d ended with aborted %0d, PSLVERR %0d",
                         offset, aborted, error));
        end

        // flips run
        polls = 0;
        do begin
          reg_read(REG_FLIP_STATUS, value);
          polls++;
        end while (value[FLIP_BUSY] && polls < 40);
        ran = int'(16'(value[FLIP_COUNT_LO +: 16] - 16'(count_before)));
        for (int k = 0; k < ran; k++) begin
          model.flip_issued(region, 1'b0, cycle);
          model.flip_epoch_seen(cycle);
          scoreboard.flip_done();
          flips_done++;
        end
        if (value[FLIP_BUSY]) begin
          fail($sformatf("flip after an APB reset at offset %0d did not finish", offset));
        end
        if (ran > 1 || (held && ran != 1)) begin
          fail($sformatf("FLIP_CTRL start with apb_rst_n at offset %0d (master %s) ran %0d flips",
                         offset, held ? "holding" : "reset", ran));
        end
        if (value[FLIP_REFUSED]) begin
          fail($sformatf("FLIP_CTRL start with apb_rst_n at offset %0d was carried out again and refused", offset));
        end
        reg_expect(REG_STATUS, 32'(model.epoch_now()) << STATUS_EPOCH, 32'h1 << STATUS_EPOCH);

        // a read at the same offset
        apb_access_with_reset(1'b0, REG_ID, '0, delay_ns, value, error, aborted);
        if (held && aborted) begin
          fail($sformatf("held read with apb_rst_n at offset %0d aborted", offset));
        end
        if (!aborted && (error || value !== ID_VALUE)) begin
          fail($sformatf("read of ID with apb_rst_n at offset %0d gave %h with PSLVERR %0d", offset, value, error));
        end
      end
    end
    u_apb.hold_through_reset = 1'b0;
    $display("apb_rst_n swept over %0d offsets of a FLIP_CTRL start, %0d cut short with the master reset",
             3 * (transfer_cycles + 2), aborted_count);
  endtask

  // Both resets together at their minimum lengths, in mid-traffic and
  // mid-access.
  task automatic resets_together();
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int round = 0; round < 2; round++) begin
      set_window(12'h0F0, 1'b1);
      make_hot_lines(8);
      traffic_stop = 1'b0;
      fork
        mixed_traffic(3000, 3);
        begin
          tick(200);
          fork
            u_apb.access(1'b0, REG_STATUS, '0, value, error, aborted);
            begin
              #(real'(round) * 17.0);
              traffic_stop = 1'b1;
              fork
                core_reset();
                begin
                  logic [31:0] during;
                  bit during_error;
                  bit during_aborted;
                  #(real'(round) * 30.0);
                  apb_reset();
                  u_apb.access(1'b0, REG_ID, '0, during, during_error, during_aborted);
                  if (core_rst_n) begin
                    // the core reset ended first; either answer is legal
                  end else if (!during_error || during !== 32'h0) begin
                    fail($sformatf("read after APB reset with the core in reset gave %h, PSLVERR %0d", during,
                                   during_error));
                  end
                end
              join
            end
          join
        end
      join
      traffic_stop = 1'b0;
      wait_d2h_ready(1000);
      #(APB_RESET_NS);
      after_core_reset_checks();
      model.reset();
      set_window(12'h0F0, 1'b1);
      mixed_traffic(200, 3);
      drain();
    end
  endtask

  // Core reset at every core cycle of an APB transfer. The access ends with
  // the right data or with PSLVERR and zero data, and the next accesses see
  // no stale acknowledge.
  task automatic resets_core_during_apb();
    logic [31:0] value;
    logic [31:0] window_value;
    bit error;
    bit aborted;
    int errors_seen;
    int transfer_cycles;
    longint started;
    reg_write(REG_WINDOW, 32'h8000_0123);
    started = cycle;
    reg_read(REG_ID, value);
    transfer_cycles = int'(cycle - started);
    $display("an APB read takes %0d core cycles", transfer_cycles);
    errors_seen = 0;
    for (int offset = 0; offset <= transfer_cycles + 14; offset++) begin
      @(posedge apb_clk);
      fork
        begin
          if (offset % 2 == 0) begin
            u_apb.access(1'b0, REG_ID, '0, value, error, aborted);
            if (aborted) begin
              fail("APB read aborted by a core reset");
            end else if (error ? (value !== 32'h0) : (value !== ID_VALUE)) begin
              fail($sformatf("APB read at core-reset offset %0d returned %h with PSLVERR %0d", offset, value, error));
            end
          end else begin
            u_apb.access(1'b1, REG_WINDOW, 32'h8000_0456, value, error, aborted);
            if (aborted) begin
              fail("APB write aborted by a core reset");
            end
          end
          errors_seen += int'(error);
        end
        begin
          #(real'(offset) * core_period_ns);
          core_reset();
        end
      join

      // the first access after the reset ends may still see it
      u_apb.access(1'b0, REG_ID, '0, value, error, aborted);
      if (error ? (value !== 32'h0) : (value !== ID_VALUE)) begin
        fail($sformatf("APB read just after a core reset returned %h with PSLVERR %0d", value, error));
      end
      #(APB_RESET_NS);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_WINDOW, 32'h0);
      window_value = {1'b1, 19'd0, 12'(offset)};
      reg_write(REG_WINDOW, window_value);
      reg_expect(REG_WINDOW, window_value);
    end
    $display("core reset swept over %0d offsets of an APB transfer, %0d accesses ended with PSLVERR",
             transfer_cycles + 15, errors_seen);
    wait_d2h_ready(1000);
    model.reset();
  endtask

  // With test_mode at 1 and scan_en at 0 each reset pin acts on the top's
  // flops at the first edge that samples it low, and the pin monitors expect
  // the ports to fall there. The core reset comes in mid-traffic while the
  // D2H request port is ready, and apb_rst_n in each APB cycle of a read that
  // the master holds through it.
  task automatic resets_test_mode();
    logic [31:0] value;
    bit error;
    bit aborted;
    int transfer_cycles;
    int waited;
    realtime started;
    test_mode = 1'b1;

    // core reset
    set_window(12'h0F0, 1'b1);
    make_hot_lines(8);
    traffic_stop = 1'b0;
    fork
      mixed_traffic(2000, 4);
      begin
        tick(200);
        waited = 0;
        do begin
          @(posedge core_clk);
          #0.01;
          waited++;
        end while (d2h_req_ready !== 1'b1 && waited < 200);
        if (d2h_req_ready !== 1'b1) begin
          fail("the D2H request port was not ready in test mode");
        end
        traffic_stop = 1'b1;
        core_reset();
      end
    join
    traffic_stop = 1'b0;
    wait_d2h_ready(1000);
    drain();
    after_core_reset_checks();
    model.reset();
    set_window(12'h0F0, 1'b1);

    // APB reset
    u_apb.hold_through_reset = 1'b1;
    started = $realtime;
    reg_read(REG_ID, value);
    transfer_cycles = int'(($realtime - started) / APB_PERIOD_NS);
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      apb_access_with_reset(1'b0, REG_ID, '0, APB_PERIOD_NS * real'(offset) + 4.9, value, error, aborted);
      if (aborted || error || value !== ID_VALUE) begin
        fail($sformatf("read of ID held through apb_rst_n at offset %0d in test mode gave %h, PSLVERR %0d, aborted %0d",
                       offset, value, error, aborted));
      end
    end
    u_apb.hold_through_reset = 1'b0;
    test_mode = 1'b0;
    $display("test mode: core reset in traffic, apb_rst_n swept over %0d offsets of a held read", transfer_cycles + 1);
  endtask

  // +part=NAME runs one part alone, for debugging
  task automatic test_resets();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    if (part == "all" || part == "core_alone") resets_core_alone();
    if (part == "all" || part == "walk_commands") resets_walk_commands();
    if (part == "all" || part == "apb_alone") resets_apb_alone();
    if (part == "all" || part == "apb_held") resets_apb_held();
    if (part == "all" || part == "stale_completion") resets_stale_completion();
    if (part == "all" || part == "together") resets_together();
    if (part == "all" || part == "core_during_apb") resets_core_during_apb();
    if (part == "all" || part == "test_mode") resets_test_mode();
    set_window(12'h0F0, 1'b1);
    mixed_traffic(300, 3);
    drain();
  endtask

  // A snoop is in the unit from its acceptance to its response, so STATUS
  // must not read idle meanwhile. Snoops to one set of slice 0 are sent six
  // at a time whenever fewer than six are outstanding. The slice takes one
  // every four cycles (the same-set stall), so its snoop queue never empties,
  // while the top's dispatch and response paths are empty most of the time.
  // Snoops that each cross into the slice alone would not do: the slice's
  // idle output reaches STATUS through one more register than the top's own
  // terms, so STATUS can read idle for a cycle or two as a snoop crosses.
  task automatic apb_idle_under_snoops();
    logic [31:0] value;
    bit streaming;
    int idle_reads;
    idle_reads = 0;
    streaming = 1'b1;
    fork
      while (streaming) begin
        if (u_coherence.busy() < 6) begin
          for (int k = 0; k < 6; k++) begin
            void'(send_snoop(model.region_line_at(16'h0A0A, 2'd0, 6'd17, 4'(random.below(16)))));
          end
        end
        tick();
      end
      begin
        tick(60);
        for (int k = 0; k < 24; k++) begin
          reg_read(REG_STATUS, value);
          idle_reads += int'(value[STATUS_IDLE]);
        end
        streaming = 1'b0;
      end
    join
    drain();
    if (idle_reads != 0) begin
      fail($sformatf("STATUS read idle %0d times of 24 with snoops waiting in slice 0", idle_reads));
    end
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F0F);
  endtask

  // APB
  task automatic test_apb();
    logic [11:0] mapped [12];
    logic [11:0] unmapped [13];
    logic [31:0] patterns [4];
    logic [31:0] value;
    logic [31:0] stored;
    bit error;
    mapped = '{REG_ID, REG_STATUS, REG_WINDOW, REG_FLIP_CTRL, REG_FLIP_STATUS, REG_MBIST_CTRL, REG_MBIST_FAIL,
               REG_ECC_INJECT, REG_ECC_CORRECTED, REG_ECC_POISONED, REG_STRAY_CPL, REG_UNSUPPORTED};
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h100, 12'h400, 12'h800,
                 12'hFFC, 12'h002, 12'h009};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // reset values
    foreach (mapped[k]) begin
      reg_expect(mapped[k], model.reset_value(mapped[k]), (mapped[k] == REG_STATUS) ? 32'h0000_1F1F : '1);
    end

    // read-write registers keep their fields; start bits are left alone
    foreach (patterns[p]) begin
      reg_write(REG_WINDOW, patterns[p]);
      reg_expect(REG_WINDOW, patterns[p] & model.stored_mask(REG_WINDOW));
      reg_write(REG_FLIP_CTRL, patterns[p] & 32'h7FFF_FFFF);
      reg_expect(REG_FLIP_CTRL, patterns[p] & model.stored_mask(REG_FLIP_CTRL));
      reg_write(REG_ECC_INJECT, patterns[p]);
      reg_expect(REG_ECC_INJECT, patterns[p] & model.stored_mask(REG_ECC_INJECT));
    end
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_write(REG_MBIST_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_MBIST_CTRL, 32'h0);
    reg_write(REG_WINDOW, 32'h8000_0ABC);

    // read-only registers ignore writes without error
    foreach (mapped[k]) begin
      if (model.stored_mask(mapped[k]) == 0 && mapped[k] != REG_MBIST_CTRL) begin
        reg_write(mapped[k], 32'hFFFF_FFFF);
        reg_expect(mapped[k], model.reset_value(mapped[k]), (mapped[k] == REG_STATUS) ? 32'h0000_1F1F : '1);
      end
    end

    // unmapped addresses: PSLVERR, zero data, no effect
    foreach (unmapped[k]) begin
      reg_access(1'b0, unmapped[k], '0, value, error);
      if (!error || value !== 32'h0) begin
        fail($sformatf("read of unmapped %h gave %h with PSLVERR %0d", unmapped[k], value, error));
      end
      reg_access(1'b1, unmapped[k], 32'hFFFF_FFFF, value, error);
      if (!error) begin
        fail($sformatf("write to unmapped %h gave no PSLVERR", unmapped[k]));
      end
    end
    reg_expect(REG_WINDOW, 32'h8000_0ABC);
    reg_expect(REG_FLIP_CTRL, 32'h5A5A_5A5A & model.stored_mask(REG_FLIP_CTRL));
    reg_expect(REG_ECC_INJECT, 32'h0);
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F1F);

    // accesses while the core domain is in reset
    fork
      core_reset(1200.0);
      begin
        #(CORE_RESET_NS);
        reg_access(1'b0, REG_ID, '0, value, error);
        if (!error || value !== 32'h0) begin
          fail($sformatf("read during core reset gave %h with PSLVERR %0d", value, error));
        end
        reg_access(1'b1, REG_WINDOW, 32'h8000_0777, value, error);
        if (!error) begin
          fail("write during core reset gave no PSLVERR");
        end
        reg_access(1'b0, REG_WINDOW, '0, value, error);
        if (!error || value !== 32'h0) begin
          fail($sformatf("read during core reset gave %h with PSLVERR %0d", value, error));
        end
      end
    join
    #(APB_RESET_NS);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_d2h_ready(1000);
    reg_expect(REG_WINDOW, 32'h0);
    after_core_reset_checks();

    apb_idle_under_snoops();

    // traffic with the registers in use
    set_window(12'h0AA, 1'b1);
    make_hot_lines(8);
    fork
      mixed_traffic(800, 3);
      begin
        for (int k = 0; k < 10; k++) begin
          reg_expect(REG_ID, ID_VALUE);
          reg_expect(REG_WINDOW, {1'b1, 19'd0, 12'h0AA});
        end
      end
    join
    drain();
    reg_expect(REG_STATUS, model.reset_value(REG_STATUS), 32'h0000_1F1F);
  endtask

  // STRESS
  task automatic test_stress();
    set_window(12'h6E1, 1'b1);
    make_hot_lines(24);
    mix_hot_percent = 30;
    mix_outside_percent = 10;
    mix_stash_percent = 60;
    mix_snoop_percent = 25;
    mix_unsupported_percent = 2;
    u_link.request_gap_percent = 20;
    u_link.data_gap_percent = 20;
    u_link.response_stall_percent = 20;
    u_coherence.snoop_gap_percent = 30;
    u_coherence.response_stall_percent = 20;
    u_mesh.stall_percent = 10;
    u_mesh.delay_low = 1;
    u_mesh.delay_high = 150;
    for (int phase = 0; phase < 6; phase++) begin
      fork
        mixed_traffic(800, 4);
        begin
          int victim;
          tick(200);
          if (scoreboard.writes.size() > 0) begin
            foreach (scoreboard.writes[cqid]) begin
              victim = cqid;
              break;
            end
            u_mesh.hold(victim);
            tick(300);
            u_mesh.release_hold(victim);
          end
        end
      join
    end
    mix_unsupported_percent = 0;
    drain();
  endtask

  // MAIN
  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #1;
    random = new(seed);
    u_link.random = new(seed * 3 + 1);
    u_coherence.random = new(seed * 5 + 2);
    u_mesh.random = new(seed * 7 + 3);
    $display("test %s, seed %0d, core period %0.3f ns", test, seed, core_period_ns);
    if (u_mesh.credit_delay < 1) begin
      fail($sformatf("credit_delay %0d is below one cycle", u_mesh.credit_delay));
    end

    // power-on reset of both domains
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(2.0 * CORE_RESET_NS);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_d2h_ready(1000);
    tick(4);

    case (test)
      "workload": test_workload();
      "stream": test_stream();
      "rate": test_rate();
      "latency": test_latency();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_sweep": test_mbist_sweep();
      "ordering": test_ordering();
      "flip": test_flip();
      "ecc": test_ecc();
      "resets": test_resets();
      "apb": test_apb();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain();
    finish_run();
  end

  // Ends the run from inside a function, where no time may pass. Traffic
  // loops would otherwise spin in one time step once the models run dry.
  function automatic void abort_run(string text);
    fail(text);
    $display("BENCH FAIL: %0d errors", scoreboard.errors);
    $error("the bench found %0d errors", scoreboard.errors);
    $finish;
  endfunction

  task automatic finish_run();
    scoreboard.final_check();
    if (u_mesh.overflows != 0) begin
      fail($sformatf("%0d flits reached the mesh stop without a credit", u_mesh.overflows));
    end
    $display("cycles %0d: %0d lines, %0d push, %0d wrinv, %0d clean-invalidate, %0d snoops (%0d miss, %0d conflict, %0d done)",
             cycle, scoreboard.accepted_lines, scoreboard.push_count, scoreboard.wrinv_count,
             scoreboard.cleaninv_count, scoreboard.snoop_count, scoreboard.miss_count, scoreboard.conflict_count,
             scoreboard.done_count);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
      $error("the bench found %0d errors", scoreboard.errors);
    end
    $finish;
  endtask

endmodule
