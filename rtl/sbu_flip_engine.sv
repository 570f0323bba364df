// Flips one region's bias at a time, behind the epoch counts and, toward the device, a clean sweep.
module sbu_flip_engine
  import sbu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // COMMAND
  input  logic                        start,          // pulse
  input  logic [15:0]                 region,
  input  logic                        target,         // 1 device, 0 host
  input  logic [11:0]                 window_base,
  input  logic                        walk_busy,
  input  logic                        mbist_busy,
  output logic                        busy,
  output logic                        refused,        // pulse
  output logic                        done,           // pulse

  // EPOCHS
  output logic                        epoch,
  input  logic                        count_issue,    // a write sampled the epoch
  input  logic                        count_retire,   // an H2D response left a slice queue
  input  logic                        retire_epoch,
  output logic                        epochs_idle,

  // BIAS PORT
  output logic                        bias_read,
  output logic                        bias_write,
  output logic [15:0]                 bias_region,
  output logic [1:0]                  bias_code,

  // MESH
  output logic                        flit_valid,
  output logic [FLIT_HEADER_BITS-1:0] flit_header,
  input  logic                        flit_grant,
  input  logic                        cpl_valid,      // a completion with source 1
  output logic                        stray_cpl       // pulse
);

  localparam int COUNT_BITS = 12;
  localparam int LINE_COUNT_BITS = $clog2(REGION_LINES) + 1;

  typedef enum logic [3:0] {
    FLIP_IDLE,
    FLIP_READ_MARK,
    FLIP_WAIT_MARK,
    FLIP_MERGE_MARK,
    FLIP_MARK,
    FLIP_DRAIN,
    FLIP_SWEEP,
    FLIP_READ_FINAL,
    FLIP_WAIT_FINAL,
    FLIP_MERGE_FINAL,
    FLIP_FINAL
  } flip_state_t;

  flip_state_t                state;
  logic [15:0]                region_q;
  logic                       target_q;
  logic [11:0]                base_q;
  logic [LINE_COUNT_BITS-1:0] lines_sent;
  logic [LINE_COUNT_BITS-1:0] lines_open;      // completions still to come
  logic [COUNT_BITS-1:0]      count [2];
  logic                       sending;
  logic                       old_drained;

  assign busy = (state != FLIP_IDLE);

  // SEQUENCE
  // The bias table merges the read data two cycles after each bias read and writes
  // the merged word a cycle later; lookups may use the port in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLIP_IDLE;
      refused <= 1'b0;
      done <= 1'b0;
      epoch <= 1'b0;
      lines_sent <= '0;
      lines_open <= '0;
      sending <= 1'b0;
    end else begin
      refused <= 1'b0;
      done <= 1'b0;

      if (start && (busy || walk_busy || mbist_busy)) begin
        refused <= 1'b1;
      end

      if (flit_grant) begin
        lines_sent <= lines_sent + 1'b1;
        if (lines_sent == LINE_COUNT_BITS'(REGION_LINES - 1)) begin
          sending <= 1'b0;
        end
      end
      if (cpl_valid && (lines_open != '0)) begin
        lines_open <= lines_open - 1'b1;
      end

      case (state)
        FLIP_IDLE: begin
          if (start && !walk_busy && !mbist_busy) begin
            state <= FLIP_READ_MARK;
          end
        end
        FLIP_READ_MARK: begin
          state <= FLIP_WAIT_MARK;
        end
        FLIP_WAIT_MARK: begin
          state <= FLIP_MERGE_MARK;
        end
        FLIP_MERGE_MARK: begin
          state <= FLIP_MARK;
        end
        FLIP_MARK: begin
          // Writes that latch their lookup from the next cycle on see the flipping
          // code and carry the new epoch.
          epoch <= !epoch;
          state <= FLIP_DRAIN;
        end
        FLIP_DRAIN: begin
          if (old_drained) begin
            if (target_q) begin
              lines_sent <= '0;
              lines_open <= LINE_COUNT_BITS'(REGION_LINES);
              sending <= 1'b1;
              state <= FLIP_SWEEP;
            end else begin
              state <= FLIP_READ_FINAL;
            end
          end
        end
        FLIP_SWEEP: begin
          if (!sending && (lines_open == '0)) begin
            state <= FLIP_READ_FINAL;
          end
        end
        FLIP_READ_FINAL: begin
          state <= FLIP_WAIT_FINAL;
        end
        FLIP_WAIT_FINAL: begin
          state <= FLIP_MERGE_FINAL;
        end
        FLIP_MERGE_FINAL: begin
          state <= FLIP_FINAL;
        end
        default: begin
          done <= 1'b1;
          state <= FLIP_IDLE;
        end
      endcase
    end
  end

  // Once the old epoch's count reaches zero it stays there, so its flag may be a
  // cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_drained <= 1'b0;
    end else begin
      old_drained <= (state == FLIP_DRAIN) && (count[!epoch] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FLIP_IDLE) && start) begin
      region_q <= region;
      target_q <= target;
      base_q <= window_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_cpl <= 1'b0;
    end else begin
      stray_cpl <= cpl_valid && ((state != FLIP_SWEEP) || (lines_open == '0));
    end
  end

  // BIAS PORT
  assign bias_read = (state == FLIP_READ_MARK) || (state == FLIP_READ_FINAL);
  assign bias_write = (state == FLIP_MARK) || (state == FLIP_FINAL);
  assign bias_region = region_q;

  // The table merges the code into the word a cycle before the write, so the
  // flipping code is held from the mark read through the mark write.
  logic marking;

  assign marking = (state == FLIP_READ_MARK) || (state == FLIP_WAIT_MARK) || (state == FLIP_MERGE_MARK) ||
                   (state == FLIP_MARK);

  always_comb begin
    if (marking) begin
      bias_code = target_q ? BIAS_TO_DEVICE : BIAS_TO_HOST;
    end else begin
      bias_code = target_q ? BIAS_DEVICE : BIAS_HOST;
    end
  end

  // EPOCH COUNTS
  // A write is counted from the cycle its lookup latches to the cycle its H2D
  // response leaves the slice queue at the merge.
  for (genvar e = 0; e < 2; e++) begin : g_count
    logic up;
    logic down;

    assign up = count_issue && (epoch == 1'(e));
    assign down = count_retire && (retire_epoch == 1'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else if (up && !down) begin
        count[e] <= count[e] + 1'b1;
      end else if (down && !up) begin
        count[e] <= count[e] - 1'b1;
      end
    end
  end

  assign epochs_idle = (count[0] == '0) && (count[1] == '0);

  // CLEAN SWEEP FLIT
  // Header only: the line index within the region rides in the CQID field of the tag.
  logic [TAG_BITS-1:0]  sweep_tag;
  logic [ADDR_BITS-1:0] sweep_line;

  assign sweep_tag = {1'b1, 2'b00, 9'd0, lines_sent[11:0]};
  assign sweep_line = {base_q, region_q, lines_sent[11:0]};
  assign flit_valid = sending;

  always_comb begin
    flit_header = '0;
    flit_header[FLIT_OPCODE_LO +: 4] = MESH_CLEANINV;
    flit_header[FLIT_TAG_LO +: TAG_BITS] = sweep_tag;
    flit_header[FLIT_ADDR_LO +: ADDR_BITS] = sweep_line;
  end

endmodule
