// Write buffer of one slice: 64 lines in two data macros, their check bits and the slot allocator.
module sbu_write_buffer
  import sbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // write into slot_next, from stage 1
  input  logic                 write,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [63:0]          write_check,
  input  logic [1:0]           inject,        // [0] single, [1] double
  output logic                 slot_available,
  output logic [5:0]           slot_next,

  // read for a flit
  input  logic                 read,
  input  logic [5:0]           read_slot,
  output logic [DATA_BITS-1:0] read_data,     // functional read-data flops
  output logic [63:0]          read_check,

  input  logic                 release_slot,
  input  logic [5:0]           release_index,

  output logic                 empty,

  // MBIST
  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic                 bist_rf_re,
  input  logic                 bist_rf_we,
  input  logic [5:0]           bist_addr,
  input  logic                 bist_data
);

  localparam int HALF = DATA_BITS / 2;

  // SLOT ALLOCATOR
  // The next free slot is registered, so a write finds it one cycle after a take.
  // Writes are at least two cycles apart, so slot_available only has to drop for one.
  logic [WBUF_SLOTS-1:0] slot_free;
  logic [5:0]            lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int i = WBUF_SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        lowest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_available <= 1'b0;
      slot_next <= '0;
    end else begin
      for (int i = 0; i < WBUF_SLOTS; i++) begin
        if (write && (slot_next == 6'(i))) begin
          slot_free[i] <= 1'b0;
        end else if (release_slot && (release_index == 6'(i))) begin
          slot_free[i] <= 1'b1;
        end
      end
      slot_available <= (slot_free != '0) && !write;
      slot_next <= lowest_free;
    end
  end

  assign empty = &slot_free;

  // ERROR INJECTION
  // The check bits come from the line as dispatched, so the flipped bits are errors.
  logic [DATA_BITS-1:0] stored_data;

  always_comb begin
    stored_data = write_data;
    stored_data[0] = write_data[0] ^ (inject[0] || inject[1]);
    stored_data[1] = write_data[1] ^ inject[1];
  end

  // MACROS
  logic            data_ce;
  logic [5:0]      data_addr;
  logic [HALF-1:0] lo_rd;
  logic [HALF-1:0] hi_rd;
  logic [63:0]     check_rd;

  assign data_ce = write || read;
  assign data_addr = write ? slot_next : read_slot;

  sbu_ram_64x256 u_data_lo (
    .clk       (clk),
    .ce        (data_ce),
    .we        (write),
    .addr      (data_addr),
    .wd        (stored_data[HALF-1:0]),
    .rd        (lo_rd),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sbu_ram_64x256 u_data_hi (
    .clk       (clk),
    .ce        (data_ce),
    .we        (write),
    .addr      (data_addr),
    .wd        (stored_data[DATA_BITS-1:HALF]),
    .rd        (hi_rd),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sbu_rf_64x64 u_check (
    .clk       (clk),
    .re        (read),
    .raddr     (read_slot),
    .rd        (check_rd),
    .we        (write),
    .waddr     (slot_next),
    .wd        (write_check),
    .bist_mode (bist_mode),
    .bist_re   (bist_rf_re),
    .bist_we   (bist_rf_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // READ DATA
  // Loaded every cycle: the macros hold rd between reads, and MBIST reads land here too.
  always_ff @(posedge clk) begin
    read_data <= {hi_rd, lo_rd};
    read_check <= check_rd;
  end

endmodule
