// Unit testbench of the APB bridge and the register file, on their own clocks.
module sbu_apb_tb;

  localparam int CORE_HALF = 416;      // 1.2 GHz, delays in ps
  localparam int APB_HALF = 5000;      // 100 MHz
  localparam int CORE_RESET_TIME = 100000;
  localparam int APB_RESET_TIME = 40000;
  localparam logic [31:0] ID_VALUE = 32'h53425531;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } access_t;

  // PINS AND BUSES
  logic        apb_clk;
  logic        core_clk;
  logic        apb_rst_pin;
  logic        core_rst_pin;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // REGISTER FILE SIDE
  logic [11:0] window_base;
  logic        window_enable;
  logic        flip_start;
  logic [15:0] flip_region;
  logic        flip_target;
  logic        mbist_start;
  logic [3:0]  ecc_inject_slices;
  logic [1:0]  ecc_inject_mode;
  logic        walk_busy;
  logic        flip_busy;
  logic        flip_refused;
  logic        flip_done;
  logic        mbist_busy;
  logic        mbist_accepted;
  logic        mbist_done;
  logic        mbist_refused;
  logic [27:0] mbist_fail;
  logic        unit_idle;
  logic        epoch;
  logic [4:0]  mesh_credits;
  logic [3:0]  ecc_corrected;
  logic [3:0]  ecc_poisoned;
  logic [4:0]  stray_cpl;
  logic        unsupported;

  int      errors;
  int      flip_starts;
  int      mbist_starts;
  access_t executed[$];

  // CLOCKS
  initial begin
    apb_clk = 1'b0;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  initial begin
    core_clk = 1'b0;
    #137;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // DUT
  sbu_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_pin),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  sbu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  sbu_apb_bridge u_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  sbu_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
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
    .ecc_corrected     (ecc_corrected),
    .ecc_poisoned      (ecc_poisoned),
    .stray_cpl         (stray_cpl),
    .unsupported       (unsupported)
  );

  // CORE-SIDE MONITOR
  always @(posedge core_clk) begin
    if (core_rst_n && reg_valid) begin
      executed.push_back('{write: reg_write, addr: reg_addr, wdata: reg_wdata});
    end
    if (core_rst_n && flip_start) begin
      flip_starts++;
    end
    if (core_rst_n && mbist_start) begin
      mbist_starts++;
    end
  end

  // HANDSHAKE CHECKS
  // The qualified data must hold still while its handshake bit is up.
  logic [44:0] held_request;
  logic        request_before;
  logic [32:0] held_acknowledge;
  logic        acknowledge_before;
  int          apb_pin_high;

  always @(posedge apb_clk) begin
    if (apb_rst_n && u_bridge.request && request_before
        && held_request !== {u_bridge.hold_write, u_bridge.hold_addr, u_bridge.hold_wdata}) begin
      errors++;
      $error("access changed while the request was up: %h to %h state %0d", held_request, {u_bridge.hold_write, u_bridge.hold_addr, u_bridge.hold_wdata}, u_bridge.apb_state);
    end
    held_request <= {u_bridge.hold_write, u_bridge.hold_addr, u_bridge.hold_wdata};
    request_before <= apb_rst_n && u_bridge.request;

    // A master reset by the pin leaves a transfer that the bridge, two cycles behind, may still end.
    if (apb_rst_n && $isunknown({apb_pready, apb_pslverr, apb_prdata, u_bridge.request})) begin
      errors++;
      $error("unknown APB output after reset");
    end
    apb_pin_high <= apb_rst_pin ? apb_pin_high + 1 : 0;
    if (apb_pin_high > 3 && apb_pready && !(apb_psel && apb_penable)) begin
      errors++;
      $error("pready outside an access phase");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && u_bridge.acknowledge && acknowledge_before
        && held_acknowledge !== {u_bridge.hold_error, u_bridge.hold_rdata}) begin
      errors++;
      $error("read data changed while the acknowledge was up");
    end
    held_acknowledge <= {u_bridge.hold_error, u_bridge.hold_rdata};
    if (core_rst_n && $isunknown({reg_valid, reg_ready, reg_error, flip_start, mbist_start, u_bridge.acknowledge})) begin
      errors++;
      $error("unknown core control output after reset");
    end
    acknowledge_before <= core_rst_n && u_bridge.acknowledge;
  end

  // APB MASTER
  task automatic apb_tick();
    @(posedge apb_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  // Returns aborted when apb_rst_n falls during the transfer, as a reset master would.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic aborted);
    int waited;
    aborted = 1'b0;
    rdata = 'x;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_tick();
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      if (!apb_rst_pin) begin
        aborted = 1'b1;
        break;
      end
      apb_tick();
      waited++;
      if (waited > 200) begin
        errors++;
        $error("no pready after 200 cycles at %h", addr);
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_tick();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic want_error);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    apb_access(1'b1, addr, wdata, rdata, error, aborted);
    if (aborted || error !== want_error || rdata !== 32'd0) begin
      errors++;
      $error("write %h = %h: pslverr %b prdata %h, want pslverr %b", addr, wdata, error, rdata, want_error);
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic want_error);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    apb_access(1'b0, addr, 32'd0, rdata, error, aborted);
    if (aborted || error !== want_error || rdata !== (want_error ? 32'd0 : want)) begin
      errors++;
      $error("read %h: %h pslverr %b, want %h pslverr %b", addr, rdata, error, want, want_error);
    end
  endtask

  // CORE-SIDE STIMULUS
  task automatic core_pulse(ref logic signal);
    core_tick();
    signal = 1'b1;
    core_tick();
    signal = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_rst_pin = 1'b0;
    #(CORE_RESET_TIME);
    core_rst_pin = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_pin = 1'b0;
    #(APB_RESET_TIME);
    apb_rst_pin = 1'b1;
  endtask

  // Reads ID until it answers, and returns the number of refused reads.
  task automatic wait_core_ready(output int refusals);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    refusals = 0;
    forever begin
      apb_access(1'b0, 12'h000, 32'd0, rdata, error, aborted);
      if (!error && !aborted) begin
        break;
      end
      refusals++;
      if (refusals > 50) begin
        errors++;
        $error("core side never answered");
        break;
      end
    end
    if (rdata !== ID_VALUE) begin
      errors++;
      $error("ID read %h after core reset", rdata);
    end
  endtask

  // TESTS
  task automatic test_registers();
    apb_expect(12'h000, ID_VALUE, 1'b0);
    apb_expect(12'h008, 32'd0, 1'b0);
    apb_write(12'h008, 32'h8000_0ABC, 1'b0);
    apb_expect(12'h008, 32'h8000_0ABC, 1'b0);
    if (window_base !== 12'hABC || window_enable !== 1'b1) begin
      errors++;
      $error("window outputs %h %b", window_base, window_enable);
    end
    apb_write(12'h008, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h008, 32'h8000_0FFF, 1'b0);
    apb_write(12'h008, 32'h0000_0123, 1'b0);
    apb_expect(12'h008, 32'h0000_0123, 1'b0);

    // flip control
    flip_starts = 0;
    apb_write(12'h010, 32'h8001_1234, 1'b0);
    apb_expect(12'h010, 32'h0001_1234, 1'b0);
    apb_write(12'h010, 32'h0000_BEEF, 1'b0);
    apb_expect(12'h010, 32'h0000_BEEF, 1'b0);
    if (flip_starts != 1 || flip_region !== 16'hBEEF || flip_target !== 1'b0) begin
      errors++;
      $error("flip starts %0d region %h target %b", flip_starts, flip_region, flip_target);
    end

    // error injection
    apb_write(12'h030, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h030, 32'h0000_003F, 1'b0);
    if (ecc_inject_slices !== 4'hF || ecc_inject_mode !== 2'b11) begin
      errors++;
      $error("inject outputs %h %b", ecc_inject_slices, ecc_inject_mode);
    end
    apb_write(12'h030, 32'h0000_0015, 1'b0);
    apb_expect(12'h030, 32'h0000_0015, 1'b0);

    // read-only registers ignore writes without error
    for (int i = 0; i < 9; i++) begin
      logic [11:0] ro [9] = '{12'h000, 12'h004, 12'h014, 12'h024, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h020};
      apb_write(ro[i], (ro[i] == 12'h020) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, 1'b0);
    end
    apb_expect(12'h000, ID_VALUE, 1'b0);
    apb_expect(12'h034, 32'd0, 1'b0);
    apb_expect(12'h020, 32'd0, 1'b0);
    if (mbist_starts != 0) begin
      errors++;
      $error("MBIST started by a write without bit 0");
    end

    // unmapped addresses
    begin
      logic [11:0] holes [8] = '{12'h00C, 12'h018, 12'h01C, 12'h028, 12'h044, 12'hFFC, 12'h001, 12'h80A};
      int          executed_before;
      executed_before = executed.size();
      for (int i = 0; i < 8; i++) begin
        apb_expect(holes[i], 32'd0, 1'b1);
        apb_write(holes[i], 32'hFFFF_FFFF, 1'b1);
      end
      if (executed.size() != executed_before + 16) begin
        errors++;
        $error("unmapped accesses did not each reach the register file once");
      end
      apb_expect(12'h008, 32'h0000_0123, 1'b0);
      apb_expect(12'h010, 32'h0000_BEEF, 1'b0);
      apb_expect(12'h030, 32'h0000_0015, 1'b0);
    end
  endtask

  task automatic test_status();
    for (int n = 0; n < 20; n++) begin
      logic [31:0] want;
      core_tick();
      {walk_busy, flip_busy, mbist_busy, unit_idle, epoch} = 5'($urandom());
      mesh_credits = 5'($urandom_range(16));
      want = {19'd0, mesh_credits, 3'd0, epoch, unit_idle, mbist_busy, flip_busy, walk_busy};
      apb_expect(12'h004, want, 1'b0);
    end
    {walk_busy, flip_busy, mbist_busy, unit_idle, epoch} = 5'b00010;
    mesh_credits = 5'd16;

    // flip status
    flip_busy = 1'b1;
    core_pulse(flip_refused);
    apb_expect(12'h014, 32'h0000_0003, 1'b0);
    flip_busy = 1'b0;
    apb_write(12'h010, 32'h8000_0001, 1'b0);
    apb_expect(12'h014, 32'h0000_0000, 1'b0);
    for (int i = 0; i < 3; i++) begin
      core_pulse(flip_done);
    end
    apb_expect(12'h014, 32'h0003_0000, 1'b0);

    // MBIST control and result
    mbist_busy = 1'b1;
    apb_expect(12'h020, 32'h0000_0001, 1'b0);
    mbist_fail = 28'h0000000;
    mbist_busy = 1'b0;
    core_pulse(mbist_done);
    apb_expect(12'h020, 32'h0000_000A, 1'b0);
    mbist_fail = 28'h8000001;
    apb_expect(12'h020, 32'h0000_0002, 1'b0);
    apb_expect(12'h024, 32'h0800_0001, 1'b0);
    core_pulse(mbist_refused);
    apb_expect(12'h020, 32'h0000_0006, 1'b0);

    // a command leaves done and refused until the controller accepts it
    mbist_starts = 0;
    apb_write(12'h020, 32'h0000_0001, 1'b0);
    apb_expect(12'h020, 32'h0000_0006, 1'b0);
    if (mbist_starts != 1) begin
      errors++;
      $error("%0d MBIST starts, want 1", mbist_starts);
    end
    core_pulse(mbist_accepted);
    apb_expect(12'h020, 32'h0000_0000, 1'b0);
    mbist_fail = 28'h0;

    // reads in the cycle in which busy falls
    mbist_end_read(1'b0, 32'h0000_000A);
    mbist_end_read(1'b1, 32'h0000_0004);
  endtask

  // The controller's last edge is played at the edge that brings the read to the
  // register file: busy falls and the done or refused pulse rises with it.
  task automatic mbist_end_read(input logic refusal, input logic [31:0] want);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    mbist_busy = 1'b1;
    core_pulse(mbist_accepted);
    fork
      apb_access(1'b0, 12'h020, 32'd0, rdata, error, aborted);
      begin
        do begin
          core_tick();
        end while (!reg_valid);
        mbist_busy = 1'b0;
        if (refusal) begin
          mbist_refused = 1'b1;
        end else begin
          mbist_done = 1'b1;
        end
        core_tick();
        mbist_done = 1'b0;
        mbist_refused = 1'b0;
      end
    join
    if (aborted || error || rdata !== want) begin
      errors++;
      $error("MBIST_CTRL read as busy falls: %h, want %h", rdata, want);
    end
    apb_expect(12'h020, want, 1'b0);
  endtask

  task automatic test_counters();
    int corrected;
    int poisoned;
    int stray;
    int unsupported_seen;
    corrected = 0;
    poisoned = 0;
    stray = 0;
    unsupported_seen = 0;
    for (int n = 0; n < 3000; n++) begin
      core_tick();
      ecc_corrected = 4'($urandom());
      ecc_poisoned = 4'($urandom()) & 4'($urandom());
      stray_cpl = 5'($urandom()) & 5'($urandom());
      unsupported = 1'($urandom());
      corrected += $countones(ecc_corrected);
      poisoned += $countones(ecc_poisoned);
      stray += $countones(stray_cpl);
      unsupported_seen += int'(unsupported);
    end
    core_tick();
    {ecc_corrected, ecc_poisoned, stray_cpl, unsupported} = '0;
    repeat (4) core_tick();
    apb_expect(12'h034, 32'(corrected), 1'b0);
    apb_expect(12'h038, 32'(poisoned), 1'b0);
    apb_expect(12'h03C, 32'(stray), 1'b0);
    apb_expect(12'h040, 32'(unsupported_seen), 1'b0);

    // the flip count wraps at 65,536, from 3 to 2
    core_tick();
    flip_done = 1'b1;
    repeat (65535) core_tick();
    flip_done = 1'b0;
    repeat (4) core_tick();
    apb_expect(12'h014, 32'h0002_0000, 1'b0);

    // saturation
    core_tick();
    ecc_corrected = 4'hF;
    stray_cpl = 5'h1F;
    unsupported = 1'b1;
    repeat (17000) core_tick();
    ecc_poisoned = 4'hF;
    repeat (16500) core_tick();
    {ecc_corrected, ecc_poisoned, stray_cpl} = '0;
    repeat (49000) core_tick();
    unsupported = 1'b0;
    repeat (4) core_tick();
    apb_expect(12'h034, 32'h0000_FFFF, 1'b0);
    apb_expect(12'h038, 32'h0000_FFFF, 1'b0);
    apb_expect(12'h03C, 32'h0000_FFFF, 1'b0);
    apb_expect(12'h040, 32'h0000_FFFF, 1'b0);
  endtask

  task automatic test_core_reset();
    int executed_before;
    int refusals;

    // accesses during core reset
    apb_write(12'h008, 32'h8000_0555, 1'b0);
    apb_tick();
    core_rst_pin = 1'b0;
    repeat (6) apb_tick();
    executed_before = executed.size();
    apb_write(12'h008, 32'h8000_0AAA, 1'b1);
    apb_expect(12'h000, ID_VALUE, 1'b1);
    apb_write(12'h020, 32'h0000_0001, 1'b1);
    if (executed.size() != executed_before) begin
      errors++;
      $error("an access reached the core during its reset");
    end
    #(CORE_RESET_TIME);
    core_rst_pin = 1'b1;
    wait_core_ready(refusals);
    $display("core reset: %0d reads refused after the reset pin rose", refusals);
    if (executed.size() != executed_before + 1) begin
      errors++;
      $error("%0d accesses after core reset, want 1", executed.size() - executed_before);
    end
    apb_expect(12'h008, 32'd0, 1'b0);
    apb_expect(12'h020, 32'd0, 1'b0);

    // An access that starts four APB cycles after the pin rises is always answered.
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      logic [31:0] rdata;
      logic        error;
      logic        aborted;
      core_reset_pulse();
      repeat (wait_cycles) apb_tick();
      apb_access(1'b0, 12'h000, 32'd0, rdata, error, aborted);
      $display("core reset: read %0d APB cycles after the pin rose: pslverr %b", wait_cycles, error);
      if (aborted || (wait_cycles >= 4 && (error || rdata !== ID_VALUE))) begin
        errors++;
        $error("read %0d cycles after core reset: %h pslverr %b", wait_cycles, rdata, error);
      end
      repeat (4) apb_tick();
    end

    // core reset in each core cycle of a write
    for (int delay = 0; delay < 100; delay += 2) begin
      logic [31:0] rdata;
      logic        error;
      logic        aborted;
      fork
        apb_access(1'b1, 12'h008, 32'h8000_0000 | 32'(delay + 1), rdata, error, aborted);
        begin
          repeat (delay) core_tick();
          core_reset_pulse();
        end
      join
      if (aborted || rdata !== 32'd0) begin
        errors++;
        $error("delay %0d: write during core reset gave prdata %h pslverr %b", delay, rdata, error);
      end
      executed_before = executed.size();
      // Wait out the reset and its crossing before the next access.
      repeat (12) apb_tick();
      if (executed.size() != executed_before) begin
        errors++;
        $error("delay %0d: a request was executed after the core reset", delay);
      end
      wait_core_ready(refusals);
      apb_expect(12'h008, 32'd0, 1'b0);
      apb_write(12'h008, 32'h0000_0777, 1'b0);
      apb_expect(12'h008, 32'h0000_0777, 1'b0);
    end
  endtask

  task automatic test_apb_reset();
    int executed_before;
    for (int delay = 0; delay < 120; delay += 2) begin
      logic [31:0] rdata;
      logic        error;
      logic        aborted;
      logic [31:0] window;
      window = 32'h8000_0000 | 32'(delay);
      apb_write(12'h008, window, 1'b0);
      executed_before = executed.size();

      // An interrupted read of ID must not answer the next read.
      fork
        apb_access(1'b0, 12'h000, 32'd0, rdata, error, aborted);
        begin
          repeat (delay) core_tick();
          apb_reset_pulse();
        end
      join
      if (!aborted && (error || rdata !== ID_VALUE)) begin
        errors++;
        $error("delay %0d: read executed_before apb reset gave %h pslverr %b", delay, rdata, error);
      end

      // First cycle after the pin rises.
      wait (apb_rst_pin);
      apb_tick();
      apb_expect(12'h008, window, 1'b0);
      if (executed.size() > executed_before + 2) begin
        errors++;
        $error("delay %0d: %0d core accesses for two APB accesses", delay, executed.size() - executed_before);
      end

      // An interrupted write takes effect once or not at all.
      fork
        apb_access(1'b1, 12'h008, window ^ 32'h0000_0FFF, rdata, error, aborted);
        begin
          repeat (delay) core_tick();
          apb_reset_pulse();
        end
      join
      wait (apb_rst_pin);
      apb_tick();
      executed_before = executed.size();
      begin
        logic [31:0] now;
        logic        now_error;
        logic        now_aborted;
        apb_access(1'b0, 12'h008, 32'd0, now, now_error, now_aborted);
        if (now_aborted || now_error || (now !== window && now !== (window ^ 32'h0000_0FFF))) begin
          errors++;
          $error("delay %0d: window %h after an interrupted write", delay, now);
        end
        if (!aborted && now !== (window ^ 32'h0000_0FFF)) begin
          errors++;
          $error("delay %0d: a completed write was lost", delay);
        end
      end
    end
  endtask

  task automatic test_pready_in_reset();
    int high;
    high = 0;
    apb_rst_pin = 1'b0;
    repeat (2) apb_tick();
    // Two cycles of the synchronizer later pready must stay low while a master keeps selecting.
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    repeat (4) begin
      apb_tick();
      if (apb_pready !== 1'b0) begin
        high++;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_pin = 1'b1;
    if (high != 0) begin
      errors++;
      $error("pready high during apb reset");
    end
    repeat (4) apb_tick();
  endtask

  task automatic test_both_resets();
    int refusals;
    apb_write(12'h030, 32'h0000_0021, 1'b0);
    fork
      apb_reset_pulse();
      core_reset_pulse();
    join
    wait_core_ready(refusals);
    $display("both resets: %0d reads refused after the pins rose", refusals);
    apb_expect(12'h030, 32'd0, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    apb_rst_pin = 1'b0;
    core_rst_pin = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    {walk_busy, flip_busy, mbist_busy, epoch} = '0;
    unit_idle = 1'b1;
    mesh_credits = 5'd16;
    {flip_refused, flip_done, mbist_accepted, mbist_done, mbist_refused} = '0;
    mbist_fail = '0;
    {ecc_corrected, ecc_poisoned, stray_cpl, unsupported} = '0;
    flip_starts = 0;
    mbist_starts = 0;
    apb_pin_high = 0;
    #(CORE_RESET_TIME);
    apb_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    repeat (6) apb_tick();

    test_registers();
    test_status();
    test_counters();
    test_core_reset();
    test_apb_reset();
    test_pready_in_reset();
    test_both_resets();

    if (errors == 0) begin
      $display("PASS sbu_apb_tb: %0d register accesses", executed.size());
    end else begin
      $error("FAIL sbu_apb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
