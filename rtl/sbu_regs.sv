// The APB register file of the unit, in the core domain.
module sbu_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,      // synchronized, synchronous

  // REGISTER BUS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Bits 30 to 17 of the write data fall in no writable field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // CONTROLS
  output logic [11:0] window_base,
  output logic        window_enable,
  output logic        flip_start,
  output logic [15:0] flip_region,
  output logic        flip_target,
  output logic        mbist_start,
  output logic [3:0]  ecc_inject_slices,
  output logic [1:0]  ecc_inject_mode,   // [0] single, [1] double

  // STATUS
  input  logic        walk_busy,
  input  logic        flip_busy,
  input  logic        flip_refused,
  input  logic        flip_done,
  input  logic        mbist_busy,
  input  logic        mbist_accepted,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [27:0] mbist_fail,
  input  logic        unit_idle,
  input  logic        epoch,
  input  logic [4:0]  mesh_credits,

  // EVENT PULSES
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_poisoned,
  input  logic [4:0]  stray_cpl,
  input  logic        unsupported
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_FLIP_CTRL = 12'h010;
  localparam logic [11:0] ADDR_FLIP_STATUS = 12'h014;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h024;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h030;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h034;
  localparam logic [11:0] ADDR_ECC_POISONED = 12'h038;
  localparam logic [11:0] ADDR_STRAY_CPL = 12'h03C;
  localparam logic [11:0] ADDR_UNSUPPORTED = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h53425531;

  logic        write_strobe;
  logic        mapped;
  logic [31:0] read_value;
  logic        flip_refused_sticky;
  logic [15:0] flips_completed;
  logic        mbist_done_sticky;
  logic        mbist_refused_sticky;
  logic [15:0] corrected_count;
  logic [15:0] poisoned_count;
  logic [15:0] stray_count;
  logic [15:0] unsupported_count;
  logic [2:0]  corrected_events;
  logic [2:0]  poisoned_events;
  logic [2:0]  stray_events;
  logic        unsupported_event;
  logic        flip_done_event;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // The completed count takes the done pulse two cycles after busy drops, so busy is
  // read as set until the count includes the flip.
  logic flip_busy_view;

  assign flip_busy_view = flip_busy || flip_done || flip_done_event;

  // MBIST busy drops with the done or refused pulse, a cycle before its sticky bit is
  // set, so the pulse is read as the bit in that cycle.
  logic mbist_done_view;
  logic mbist_refused_view;

  assign mbist_done_view = mbist_done_sticky || mbist_done;
  assign mbist_refused_view = mbist_refused_sticky || mbist_refused;

  // DECODE
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {19'd0, mesh_credits, 3'd0, epoch, unit_idle, mbist_busy, flip_busy_view,
                                 walk_busy};
      ADDR_WINDOW: read_value = {window_enable, 19'd0, window_base};
      ADDR_FLIP_CTRL: read_value = {15'd0, flip_target, flip_region};
      ADDR_FLIP_STATUS: read_value = {flips_completed, 14'd0, flip_refused_sticky, flip_busy_view};
      ADDR_MBIST_CTRL: read_value = {28'd0, mbist_done_view && (mbist_fail == '0), mbist_refused_view,
                                     mbist_done_view, mbist_busy};
      ADDR_MBIST_FAIL: read_value = {4'd0, mbist_fail};
      ADDR_ECC_INJECT: read_value = {26'd0, ecc_inject_mode, ecc_inject_slices};
      ADDR_ECC_CORRECTED: read_value = {16'd0, corrected_count};
      ADDR_ECC_POISONED: read_value = {16'd0, poisoned_count};
      ADDR_STRAY_CPL: read_value = {16'd0, stray_count};
      ADDR_UNSUPPORTED: read_value = {16'd0, unsupported_count};
      default: mapped = 1'b0;
    endcase
  end

  assign write_strobe = reg_valid && reg_write && mapped;

  // BUS RESPONSE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_valid;
      reg_error <= reg_valid && !mapped;
      reg_rdata <= (reg_valid && !reg_write) ? read_value : '0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_base <= '0;
      window_enable <= 1'b0;
      flip_region <= '0;
      flip_target <= 1'b0;
      flip_start <= 1'b0;
      mbist_start <= 1'b0;
      ecc_inject_slices <= '0;
      ecc_inject_mode <= '0;
    end else begin
      flip_start <= write_strobe && (reg_addr == ADDR_FLIP_CTRL) && reg_wdata[31];
      mbist_start <= write_strobe && (reg_addr == ADDR_MBIST_CTRL) && reg_wdata[0];

      if (write_strobe && reg_addr == ADDR_WINDOW) begin
        window_base <= reg_wdata[11:0];
        window_enable <= reg_wdata[31];
      end
      if (write_strobe && reg_addr == ADDR_FLIP_CTRL) begin
        flip_region <= reg_wdata[15:0];
        flip_target <= reg_wdata[16];
      end
      if (write_strobe && reg_addr == ADDR_ECC_INJECT) begin
        ecc_inject_slices <= reg_wdata[3:0];
        ecc_inject_mode <= reg_wdata[5:4];
      end
    end
  end

  // STICKY STATUS
  // A flip command clears its refused bit one cycle before the start pulse reaches the
  // engine, so a refusal that answers it is never lost. The MBIST bits are cleared when
  // the controller accepts a command, which wins over a pulse left by the one before.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flip_refused_sticky <= 1'b0;
      mbist_done_sticky <= 1'b0;
      mbist_refused_sticky <= 1'b0;
    end else begin
      if (flip_refused) begin
        flip_refused_sticky <= 1'b1;
      end else if (write_strobe && reg_addr == ADDR_FLIP_CTRL && reg_wdata[31]) begin
        flip_refused_sticky <= 1'b0;
      end

      if (mbist_accepted) begin
        mbist_done_sticky <= 1'b0;
        mbist_refused_sticky <= 1'b0;
      end else begin
        if (mbist_done) begin
          mbist_done_sticky <= 1'b1;
        end
        if (mbist_refused) begin
          mbist_refused_sticky <= 1'b1;
        end
      end
    end
  end

  // EVENT COUNTS
  // The pulses are summed into a register first to keep the adder off the source paths.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_events <= '0;
      poisoned_events <= '0;
      stray_events <= '0;
      unsupported_event <= 1'b0;
      flip_done_event <= 1'b0;
    end else begin
      corrected_events <= 3'(ecc_corrected[0]) + 3'(ecc_corrected[1]) + 3'(ecc_corrected[2])
                          + 3'(ecc_corrected[3]);
      poisoned_events <= 3'(ecc_poisoned[0]) + 3'(ecc_poisoned[1]) + 3'(ecc_poisoned[2])
                         + 3'(ecc_poisoned[3]);
      stray_events <= 3'(stray_cpl[0]) + 3'(stray_cpl[1]) + 3'(stray_cpl[2]) + 3'(stray_cpl[3])
                      + 3'(stray_cpl[4]);
      unsupported_event <= unsupported;
      flip_done_event <= flip_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_count <= '0;
      poisoned_count <= '0;
      stray_count <= '0;
      unsupported_count <= '0;
      flips_completed <= '0;
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_events);
      poisoned_count <= saturating_add(poisoned_count, poisoned_events);
      stray_count <= saturating_add(stray_count, stray_events);
      unsupported_count <= saturating_add(unsupported_count, 3'(unsupported_event));
      flips_completed <= flips_completed + 16'(flip_done_event);
    end
  end

endmodule
