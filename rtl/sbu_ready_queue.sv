// Queue of pending-table entries that wait for an issue-read, with two push ports.
module sbu_ready_queue #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8              // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_a,
  input  logic [WIDTH-1:0] data_a,
  input  logic             push_b,
  input  logic [WIDTH-1:0] data_b,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS-1:0] second_ptr;

  assign second_ptr = write_ptr + 1'b1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push_a) + PTR_BITS'(push_b);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push_a) + (PTR_BITS + 1)'(push_b) - (PTR_BITS + 1)'(pop);
    end
  end

  // STORAGE
  // Port a goes first when both push in one cycle.
  always_ff @(posedge clk) begin
    if (push_a) begin
      entry[write_ptr] <= data_a;
    end
    if (push_b && push_a) begin
      entry[second_ptr] <= data_b;
    end else if (push_b) begin
      entry[write_ptr] <= data_b;
    end
  end

  assign head_valid = (count != '0);
  assign head = entry[read_ptr];

endmodule
