// The two-bit bias of every region in four banks of two 256x64 macros, with its walk and MBIST port.
module sbu_bias_table
  import sbu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // WALK
  input  logic                     walk_request,   // pulse, after MBIST
  output logic                     walk_busy,

  // LOOKUP
  input  logic                     lookup_valid,   // cycle 1, in the window
  input  logic [15:0]              lookup_region,
  output logic [1:0]               lookup_bias,    // cycle 3

  // FLIP ENGINE
  // A write stores the word merged from the flip read three cycles earlier, with
  // the code presented in the cycle before the write.
  input  logic                     flip_read,
  input  logic                     flip_write,
  input  logic [15:0]              flip_region,
  input  logic [1:0]               flip_code,

  // MBIST
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic [7:0]               bist_fail
);

  localparam int MACROS = 8;

  // REGION FIELDS
  // Bank region[1:0] and half region[15] give the macro, region[14:7] the word and
  // region[6:2] the bit pair.
  logic [2:0] lookup_macro;
  logic [7:0] lookup_word;
  logic [4:0] lookup_pair;
  logic [2:0] flip_macro;
  logic [7:0] flip_word_addr;
  logic [4:0] flip_pair;

  assign lookup_macro = {lookup_region[1:0], lookup_region[15]};
  assign lookup_word = lookup_region[14:7];
  assign lookup_pair = lookup_region[6:2];
  assign flip_macro = {flip_region[1:0], flip_region[15]};
  assign flip_word_addr = flip_region[14:7];
  assign flip_pair = flip_region[6:2];

  // WALK
  logic [7:0] walk_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b1;
      walk_addr <= '0;
    end else if (walk_request) begin
      walk_busy <= 1'b1;
      walk_addr <= '0;
    end else if (walk_busy) begin
      walk_addr <= walk_addr + 1'b1;
      if (walk_addr == 8'hff) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // MBIST COMMAND REGISTER
  // Each macro has its own copy of the command register, which keeps the collar
  // selects to one macro's fanout.
  logic [BIST_CMD_BITS-1:0] bist_q [MACROS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n) begin
        bist_q[m] <= '0;
      end else begin
        bist_q[m] <= bist_cmd;
      end
    end
  end

  // PORT SELECT
  // The walk writes every macro at once, ahead of the flip engine, ahead of lookups.
  logic              flip_access;
  logic [7:0]        port_addr;
  logic [63:0]       port_wdata;
  logic [MACROS-1:0] port_ce;
  logic [MACROS-1:0] port_we;
  logic [63:0]       read_data [MACROS];
  logic [63:0]       flip_word;
  logic [63:0]       flip_mask;
  logic [63:0]       flip_bits;
  logic [63:0]       flip_merged;

  assign flip_access = flip_read || flip_write;
  assign flip_word = read_data[flip_macro];

  // The mask is decoded bit by bit, since a variable part-select on the left came
  // out of the synthesis reader as a negative shift that simulates wrongly.
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      flip_mask[b] = (flip_pair == 5'(b / 2));
    end
  end

  assign flip_bits = {32{flip_code}};

  always_comb begin
    if (walk_busy) begin
      port_addr = walk_addr;
    end else if (flip_access) begin
      port_addr = flip_word_addr;
    end else begin
      port_addr = lookup_word;
    end
  end

  // The merged word is registered so that the read data select stays off the macro
  // input path; it follows the read data flops every cycle and holds zero for the
  // walk.
  always_ff @(posedge clk) begin
    if (!rst_n || walk_request || walk_busy) begin
      flip_merged <= '0;
    end else begin
      flip_merged <= (flip_word & ~flip_mask) | (flip_bits & flip_mask);
    end
  end

  assign port_wdata = flip_merged;

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    logic lookup_hit;
    logic flip_hit;

    assign lookup_hit = lookup_valid && (lookup_macro == 3'(m));
    assign flip_hit = flip_access && (flip_macro == 3'(m));
    assign port_ce[m] = walk_busy || flip_hit || (!flip_access && lookup_hit);
    assign port_we[m] = walk_busy || (flip_hit && flip_write);
  end

  // MACROS
  // Macro 2*bank+half; the read data flop takes rd straight from the macro.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [63:0] rd;

    // The MBIST mode constraints hold this net at 1 by its name.
    (* keep *) logic bist_mode;

    assign bist_mode = bist_q[m][BIST_MODE];

    sbu_ram_256x64 u_ram (
      .clk       (clk),
      .ce        (port_ce[m]),
      .we        (port_we[m]),
      .addr      (port_addr),
      .wd        (port_wdata),
      .rd        (rd),
      .bist_mode (bist_mode),
      .bist_ce   (bist_q[m][BIST_ENABLE]),
      .bist_we   (bist_q[m][BIST_WRITE]),
      .bist_addr (bist_q[m][BIST_ADDR_LO +: 8]),
      .bist_data (bist_q[m][BIST_DATA])
    );

    always_ff @(posedge clk) begin
      read_data[m] <= rd;
    end
  end

  // LOOKUP SELECT
  // The selects are decoded one-hot a cycle ahead, so the read data meets only an
  // AND-OR tree on its way to the opcode choice.
  logic [2:0]        select_macro;
  logic [4:0]        select_pair;
  logic [MACROS-1:0] macro_hot;
  logic [31:0]       pair_hot;

  always_ff @(posedge clk) begin
    select_macro <= lookup_macro;
    select_pair <= lookup_pair;
    for (int m = 0; m < MACROS; m++) begin
      macro_hot[m] <= (select_macro == 3'(m));
    end
    for (int p = 0; p < 32; p++) begin
      pair_hot[p] <= (select_pair == 5'(p));
    end
  end

  always_comb begin
    logic [63:0] word;
    word = '0;
    for (int m = 0; m < MACROS; m++) begin
      word = word | (read_data[m] & {64{macro_hot[m]}});
    end
    lookup_bias = '0;
    for (int p = 0; p < 32; p++) begin
      lookup_bias = lookup_bias | (word[2*p +: 2] & {2{pair_hot[p]}});
    end
  end

  // MBIST COMPARE
  // Reads are checked two cycles after the command register, on the read data flops.
  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic compare_1;
    logic compare_2;
    logic background_1;
    logic background_2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        compare_1 <= 1'b0;
        compare_2 <= 1'b0;
        background_1 <= 1'b0;
        background_2 <= 1'b0;
      end else begin
        compare_1 <= bist_q[m][BIST_MODE] && bist_q[m][BIST_ENABLE] && !bist_q[m][BIST_WRITE] &&
                     bist_q[m][BIST_COMPARE];
        compare_2 <= compare_1;
        background_1 <= bist_q[m][BIST_DATA];
        background_2 <= background_1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else if (bist_q[m][BIST_CLEAR]) begin
        bist_fail[m] <= 1'b0;
      end else if (compare_2 && (read_data[m] != {64{background_2}})) begin
        bist_fail[m] <= 1'b1;
      end
    end
  end

endmodule
