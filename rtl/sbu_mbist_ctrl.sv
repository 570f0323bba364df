// Runs March C- over the bias-table macros and then over every slice macro.
module sbu_mbist_ctrl
  import sbu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,   // synchronized, synchronous
  input  logic                     start,
  input  logic                     walk_busy,
  input  logic                     flip_busy,
  input  logic                     unit_idle,
  input  logic [7:0]               bias_fail,
  input  logic [19:0]              slice_fail,   // slice s at [5s+4:5s]
  output logic                     hold,
  output logic                     walk_request,
  output logic                     busy,
  output logic                     accepted,
  output logic                     done,
  output logic                     refused,
  output logic [27:0]              fail,
  output logic [BIST_CMD_BITS-1:0] bias_bist_cmd,
  output logic [BIST_CMD_BITS-1:0] slice_bist_cmd
);

  localparam int DRAIN_CYCLES = 16;    // last compare to the fail bits, slice path
  localparam int SETTLE_CYCLES = 4;    // collars back to functional before the walk
  localparam logic [7:0] BIAS_LAST = 8'd255;
  localparam logic [7:0] SLICE_LAST = 8'd63;

  typedef enum logic [3:0] {
    IDLE,
    QUIESCE,
    CHECK,
    CLEAR,
    MARCH,
    DRAIN,
    SETTLE,
    WALK_START,
    WALK
  } state_t;

  state_t     state;
  logic [5:0] timer;
  logic       slice_phase;         // 0 bias macros, 1 slice macros
  logic [2:0] element;             // March C- element 0 to 5
  logic       second_op;           // the write of an r,w element
  logic [7:0] address;
  logic [7:0] last_address;
  logic       down;
  logic       element_end;
  logic       march_end;
  logic       op_write;
  logic       op_data;
  logic       two_ops;
  logic       next_down;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign last_address = slice_phase ? SLICE_LAST : BIAS_LAST;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign op_write = (element == 3'd0) || second_op;
  assign element_end = (two_ops ? second_op : 1'b1) && (down ? (address == '0) : (address == last_address));
  assign march_end = element_end && (element == 3'd5);

  always_comb begin
    case (element)
      3'd1, 3'd3: op_data = second_op;
      3'd2, 3'd4: op_data = !second_op;
      default: op_data = 1'b0;
    endcase
  end

  // SEQUENCE
  assign accepted = start && (state == IDLE) && !walk_busy && !flip_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      timer <= '0;
      slice_phase <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      hold <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      walk_request <= 1'b0;
      fail <= '0;
    end else begin
      done <= 1'b0;
      refused <= 1'b0;
      walk_request <= 1'b0;

      case (state)
        IDLE: begin
          if (accepted) begin
            hold <= 1'b1;
            busy <= 1'b1;
            timer <= 6'(QUIESCE_CYCLES - 1);
            state <= QUIESCE;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        QUIESCE: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (unit_idle) begin
            fail <= '0;
            state <= CLEAR;
          end else begin
            refused <= 1'b1;
            hold <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        CLEAR: begin
          slice_phase <= 1'b0;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
          state <= MARCH;
        end

        MARCH: begin
          if (march_end) begin
            timer <= 6'(DRAIN_CYCLES - 1);
            state <= DRAIN;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              element <= element + 1'b1;
              address <= next_down ? last_address : '0;
            end else if (down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        DRAIN: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            if (slice_phase) begin
              fail[27:8] <= slice_fail;
              timer <= 6'(SETTLE_CYCLES - 1);
              state <= SETTLE;
            end else begin
              fail[7:0] <= bias_fail;
              slice_phase <= 1'b1;
              element <= '0;
              address <= '0;
              state <= MARCH;
            end
          end
        end

        SETTLE: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            walk_request <= 1'b1;
            state <= WALK_START;
          end
        end

        // The walk raises its busy some cycles after the request, so it is seen high first.
        WALK_START: begin
          if (walk_busy) begin
            state <= WALK;
          end
        end

        default: begin
          if (!walk_busy) begin
            hold <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase

      if (start && state != IDLE) begin
        refused <= 1'b1;
      end
    end
  end

  // COMMAND REGISTERS
  // The collars select the test inputs on both buses from the clear to the end of the
  // last drain, so no functional access reaches a macro between the two phases.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bias_bist_cmd <= '0;
      slice_bist_cmd <= '0;
    end else begin
      bias_bist_cmd <= '0;
      slice_bist_cmd <= '0;

      if (state == CLEAR || state == MARCH || state == DRAIN) begin
        bias_bist_cmd[BIST_MODE] <= 1'b1;
        slice_bist_cmd[BIST_MODE] <= 1'b1;
      end

      if (state == CLEAR) begin
        bias_bist_cmd[BIST_CLEAR] <= 1'b1;
        slice_bist_cmd[BIST_CLEAR] <= 1'b1;
      end

      if (state == MARCH && !slice_phase) begin
        bias_bist_cmd[BIST_ENABLE] <= 1'b1;
        bias_bist_cmd[BIST_WRITE] <= op_write;
        bias_bist_cmd[BIST_DATA] <= op_data;
        bias_bist_cmd[BIST_COMPARE] <= !op_write;
        bias_bist_cmd[BIST_ADDR_LO +: 8] <= address;
      end

      if (state == MARCH && slice_phase) begin
        slice_bist_cmd[BIST_ENABLE] <= 1'b1;
        slice_bist_cmd[BIST_WRITE] <= op_write;
        slice_bist_cmd[BIST_DATA] <= op_data;
        slice_bist_cmd[BIST_COMPARE] <= !op_write;
        slice_bist_cmd[BIST_ADDR_LO +: 8] <= {2'b00, address[5:0]};
      end
    end
  end

endmodule
