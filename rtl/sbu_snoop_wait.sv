// Snoops answered RSP_CONFLICT that still owe an RSP_DONE, each waiting on one pending-table entry.
module sbu_snoop_wait #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // new waiting snoop from stage 3
  input  logic        insert,
  input  logic [11:0] insert_id,
  input  logic [3:0]  insert_opcode,
  input  logic [8:0]  insert_entry,

  // completion of a pending-table entry
  input  logic        complete,
  input  logic [8:0]  complete_entry,

  // RSP_DONE to send
  output logic        done_valid,
  output logic [11:0] done_id,
  output logic [3:0]  done_opcode,
  input  logic        done_take,

  output logic        empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      done;
  logic [11:0]           id [DEPTH];
  logic [3:0]            opcode [DEPTH];
  logic [8:0]            entry [DEPTH];
  logic [DEPTH-1:0]      finished;
  logic [INDEX_BITS-1:0] free_index;
  logic [INDEX_BITS-1:0] done_index;

  // LOWEST FREE AND LOWEST DONE
  always_comb begin
    free_index = '0;
    done_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = INDEX_BITS'(i);
      end
      if (valid[i] && done[i]) begin
        done_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      finished[i] = complete && valid[i] && !done[i] && (entry[i] == complete_entry);
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (insert && (free_index == INDEX_BITS'(i))) begin
          valid[i] <= 1'b1;
          done[i] <= 1'b0;
        end else if (done_take && (done_index == INDEX_BITS'(i))) begin
          valid[i] <= 1'b0;
          done[i] <= 1'b0;
        end else if (finished[i]) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    if (insert) begin
      id[free_index] <= insert_id;
      opcode[free_index] <= insert_opcode;
      entry[free_index] <= insert_entry;
    end
  end

  assign done_valid = |(valid & done);
  assign done_id = id[done_index];
  assign done_opcode = opcode[done_index];
  assign empty = (valid == '0);

endmodule
