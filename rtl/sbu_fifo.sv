// A flop-based FIFO, with a clock gate on each entry when GATED is set.
module sbu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           din,
  input  logic                       pop,
  output logic [WIDTH-1:0]           dout,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] stored;

    assign load = push && (write_ptr == PTR_BITS'(i));
    assign entry[i] = stored;

    if (GATED) begin : g_gated
      logic gclk;

      sbu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        stored <= din;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          stored <= din;
        end
      end
    end
  end

  assign dout = entry[read_ptr];
  assign empty = (count == '0);
  assign full = (count == DEPTH[$clog2(DEPTH+1)-1:0]);

endmodule
