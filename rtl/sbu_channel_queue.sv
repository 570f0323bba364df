// A credited queue that takes a slice output channel straight into its entries.
module sbu_channel_queue #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 4,             // a power of two, the sender's credits
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,    // opens the entry gates in shift; unused when not GATED
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit,     // one entry freed, registered
  output logic             empty
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] land_ptr;
  logic                arrived;        // in_valid of the last cycle
  logic [PTR_BITS:0]   stored;
  logic [PTR_BITS:0]   occupancy;
  logic                full;

  // The channel wire takes a whole cycle, so nothing but a flop sits behind it. The
  // landing entry is chosen from flops alone and loads whatever the wire carries; an
  // arrival is committed one cycle later from the registered valid.
  assign land_ptr = write_ptr + PTR_BITS'(arrived);
  assign occupancy = stored + (PTR_BITS+1)'(arrived);
  assign full = (stored == DEPTH[PTR_BITS:0]) || (arrived && (stored == (PTR_BITS+1)'(DEPTH - 1)));
  assign head_valid = arrived || (stored != '0);
  assign empty = !head_valid;
  assign head_data = entry[read_ptr];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      credit <= 1'b0;
    end else begin
      arrived <= in_valid;
      write_ptr <= land_ptr;
      credit <= pop;
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored <= occupancy - (PTR_BITS+1)'(pop);
    end
  end

  // STORAGE
  // A full queue holds its landing entry, which is then the head; the sender has no
  // credit left, so nothing valid is on the wire.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] value;

    // Both candidate slots are decoded from the write pointer, and the registered
    // valid only picks one of them.
    assign load = (arrived ? (write_ptr == PTR_BITS'(i - 1)) : (write_ptr == PTR_BITS'(i))) && !full;

    if (GATED) begin : g_gated
      logic gclk;

      sbu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= in_data;
        end
      end
    end

    assign entry[i] = value;
  end

endmodule
