// Carries APB accesses into the core-domain register bus over a four-phase handshake.
module sbu_apb_bridge (
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_rst_n,       // synchronized in the apb_clk domain
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,      // synchronized in the core_clk domain
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  // APB domain
  apb_state_t  apb_state;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_apb;
  logic        core_running_apb;
  logic        access_start;
  logic        transfer_held;
  logic        handshake_rst_n;

  // core domain
  logic        request_core;
  logic        acknowledge;
  logic        access_pending;
  logic        core_running;
  logic        hold_error;
  logic [31:0] hold_rdata;

  // HELD TRANSFER
  // The core side cannot see apb_rst_n, so a request it may have carried out already is kept
  // through that reset while the master holds its transfer, and is answered after it. The
  // handshake synchronizers keep running with it, as the acknowledge's reset value would
  // complete it with old data.
  assign transfer_held = apb_psel && apb_penable && (apb_state == APB_REQUEST) && core_running_apb;
  assign handshake_rst_n = apb_rst_n || transfer_held;

  // CROSSINGS
  // The acknowledge resets to 1 so that after apb_rst_n alone no request starts until
  // the core side is seen to have dropped the acknowledge of an earlier one.
  sbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  sbu_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_running (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (core_running),
    .q     (core_running_apb)
  );

  sbu_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // An access starts in any cycle of a transfer but its last, so that one caught in its
  // access phase by apb_rst_n is still answered.
  assign access_start = (apb_state == APB_IDLE) && apb_psel && !(apb_penable && apb_pready);

  // APB HANDSHAKE
  // The reset state is APB_RELEASE, which waits for the acknowledge to be low. Both APB-side
  // synchronizers leave reset together, so the core-running flag is valid when it ends.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (!transfer_held) begin
        apb_state <= APB_RELEASE;
        request <= 1'b0;
      end
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      case (apb_state)
        APB_IDLE: begin
          if (access_start) begin
            if (!core_running_apb) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              request <= 1'b1;
              apb_state <= APB_REQUEST;
            end
          end
        end

        APB_REQUEST: begin
          if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= hold_error;
            if (!hold_write && !hold_error) begin
              apb_prdata <= hold_rdata;
            end
            apb_state <= APB_RELEASE;
          end else if (!core_running_apb) begin
            // The core domain went into reset, so the request is withdrawn before it ends.
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_RELEASE;
          end
        end

        default: begin
          if (!acknowledge_apb) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS HOLD
  always_ff @(posedge apb_clk) begin
    if (access_start) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // CORE HANDSHAKE
  // The register file answers within a few core cycles, well inside one apb_clk period,
  // so a request withdrawn by apb_rst_n is acknowledged and released before the APB side
  // can raise the next one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
      acknowledge <= 1'b0;
      access_pending <= 1'b0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      core_running <= 1'b1;
      reg_valid <= 1'b0;

      if (request_core && !acknowledge && !access_pending) begin
        reg_valid <= 1'b1;
        reg_write <= hold_write;
        access_pending <= 1'b1;
      end

      if (access_pending && reg_ready) begin
        access_pending <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CORE DATA
  // Address and write data are stable while the request is up, and the read data while
  // the acknowledge is up, so each is taken across in one flop.
  always_ff @(posedge core_clk) begin
    if (request_core && !acknowledge && !access_pending) begin
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
    if (access_pending && reg_ready) begin
      hold_rdata <= reg_rdata;
      hold_error <= reg_error;
    end
  end

endmodule
