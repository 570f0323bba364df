// Behavioural model of the 64x64 register file (one read, one write port), with optional planted faults.

// READ FLIPS
// A testbench may plant bit flips at run time. Each key names macros as an
// +sram_fault path does, and every read of those macros returns its mask flipped.
package fakeregfile_64x64_flip_pkg;
  logic [63:0] read_flip [string];
endpackage

// MARCH C- AT THE MACRO PINS
// Each macro model holds a checker that counts the whole March C- runs at its
// pins, in the element and address order of the specification and one
// operation a cycle. A testbench reads the counts by instance path from the
// package, so it needs no reference into the design. The three models share
// the checker, which stands here once.
package macro_march_pkg;
  int    complete [string];                      // whole runs, by checker path
  string broken [string];                        // where the last partial run stopped
endpackage

module macro_march_check #(
  parameter int DEPTH = 64
) (
  input logic                     clk,
  input logic                     read,
  input logic                     write,
  input logic [$clog2(DEPTH)-1:0] read_address,
  input logic [$clog2(DEPTH)-1:0] write_address,
  input logic                     zeros,         // write data all 0
  input logic                     ones           // write data all 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STEPS = 10 * DEPTH;

  int    step;
  bit    first_down;                             // M0 and M5 may run either way
  bit    last_down;
  string path;

  initial begin
    step = 0;
    first_down = 1'b0;
    last_down = 1'b0;
    path = $sformatf("%m");
    macro_march_pkg::complete[path] = 0;
  end

  // Whether this cycle's access is operation number at of the run, for the
  // given directions of M0 and M5.
  function automatic bit fits(int at, bit down_first, bit down_last);
    int  element;
    int  index;
    bit  second;
    bit  down;
    bit  to_write;
    int  address;
    if (at < DEPTH) begin
      element = 0;
      index = at;
      second = 1'b1;
    end else if (at < 9 * DEPTH) begin
      element = 1 + (at - DEPTH) / (2 * DEPTH);
      index = ((at - DEPTH) % (2 * DEPTH)) / 2;
      second = ((at - DEPTH) % 2) == 1;
    end else begin
      element = 5;
      index = at - 9 * DEPTH;
      second = 1'b0;
    end
    case (element)
      0: down = down_first;
      3, 4: down = 1'b1;
      5: down = down_last;
      default: down = 1'b0;
    endcase
    address = down ? DEPTH - 1 - index : index;
    to_write = second && element != 5;
    if (to_write) begin
      return write && !read && int'(write_address) == address && ((element == 1 || element == 3) ? ones : zeros);
    end
    return read && !write && int'(read_address) == address;
  endfunction

  // M0 and M5 take the direction of their first access.
  function automatic bit accepts(int at);
    if (at == 0 || at == 9 * DEPTH) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (fits(at, direction[0], direction[0])) begin
          if (at == 0) begin
            first_down = direction[0];
          end else begin
            last_down = direction[0];
          end
          return 1'b1;
        end
      end
      return 1'b0;
    end
    return fits(at, first_down, last_down);
  endfunction

  always @(posedge clk) begin
    if (step > 0 && accepts(step)) begin
      step++;
    end else if (step > 0 || read || write) begin
      if (step > 1) begin
        macro_march_pkg::broken[path] = $sformatf("stopped at operation %0d of %0d at %0t", step, STEPS, $time);
      end
      step = accepts(0) ? 1 : 0;
    end
    if (step == STEPS) begin
      macro_march_pkg::complete[path]++;
      step = 0;
    end
  end

endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // FAULTS
  // A plusarg +sram_fault=PATH[:KIND][,PATH[:KIND]...] plants a fault in each
  // macro whose instance path ends in PATH, name by name. KIND is one of
  //   stuck     word 5 bit 3 reads as 1 (the default)
  //   coupling  a write that takes word 5 bit 3 from 0 to 1 clears word 6 bit 3
  //   decoder   address 9 selects word 10 on both ports, so word 9 is never reached
  // With +sram_fault_sweep=NS the faults are planted one at a time instead:
  // in time slot k >= 1 of NS nanoseconds, kind (k - 1) % 3 in the macro of
  // MBIST_FAIL bit (k - 1) / 3, the kinds in the order above.
  localparam int FAULT_NONE = -1;
  localparam int FAULT_STUCK = 0;
  localparam int FAULT_COUPLING = 1;
  localparam int FAULT_DECODER = 2;
  localparam int FAULT_WORD = 5;                 // stuck cell, and the coupling aggressor
  localparam int FAULT_BIT = 3;
  localparam int DECODER_FROM = 9;
  localparam int DECODER_TO = 10;

  logic [63:0]  mem [64];
  int           planted;
  int           fail_bit;                        // this macro's MBIST_FAIL bit, for the sweep
  real          sweep_ns;
  string        self_path;

  // A netlist names a flattened instance with an escaped identifier, so drop
  // the backslashes and spaces, and read brackets as underscores.
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[" || path[i] == "]") begin
        result = {result, "_"};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  // Each name of the wanted path must follow the last one in this instance's
  // path, and the last must end it. A flattened netlist may lengthen a name
  // (u_table becomes u_u_table), so a name may sit inside a longer one.
  function automatic bit path_matches(input string self, input string wanted);
    int    position;
    int    start;
    int    found;
    string name;
    position = 0;
    start = 0;
    for (int i = 0; i <= wanted.len(); i++) begin
      if (i == wanted.len() || wanted[i] == ".") begin
        name = wanted.substr(start, i - 1);
        found = -1;
        for (int j = position; j + name.len() <= self.len() && found < 0; j++) begin
          if (self.substr(j, j + name.len() - 1) == name) begin
            found = j;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        position = found + name.len();
        start = i + 1;
      end
    end
    return position == self.len();
  endfunction

  function automatic int kind_of(input string name);
    case (name)
      "", "stuck": return FAULT_STUCK;
      "coupling": return FAULT_COUPLING;
      "decoder": return FAULT_DECODER;
      default: begin
        $error("%m: unknown SRAM fault kind '%s'", name);
        return FAULT_NONE;
      end
    endcase
  endfunction

  // The fault planted for this macro by one item PATH[:KIND] of the list.
  function automatic int planted_by(input string item);
    int colon;
    colon = -1;
    for (int i = 0; i < item.len(); i++) begin
      if (item[i] == ":") begin
        colon = i;
      end
    end
    if (colon < 0) begin
      return path_matches(self_path, plain_path(item)) ? FAULT_STUCK : FAULT_NONE;
    end
    if (!path_matches(self_path, plain_path(item.substr(0, colon - 1)))) begin
      return FAULT_NONE;
    end
    return kind_of(item.substr(colon + 1, item.len() - 1));
  endfunction

  // Kept at module scope: a block with declarations of its own would give %m a name of its own.
  string fault_list;
  int    item_start;

  initial begin
    planted = FAULT_NONE;
    fail_bit = -1;
    sweep_ns = 0.0;
    self_path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      item_start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list[i] == ",") begin
          if (i > item_start && planted_by(fault_list.substr(item_start, i - 1)) != FAULT_NONE) begin
            planted = planted_by(fault_list.substr(item_start, i - 1));
          end
          item_start = i + 1;
        end
      end
    end
    if ($value$plusargs("sram_fault_sweep=%f", sweep_ns)) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (path_matches(self_path, $sformatf("u_slice_%0d.u_buffer.u_check.u_macro", slice))) begin
          fail_bit = 8 + 5 * slice + 4;
        end
      end
    end
  end

  function automatic int fault_now();
    int slot;
    if (sweep_ns <= 0.0) begin
      return planted;
    end
    slot = int'($floor($realtime / sweep_ns));
    if (fail_bit < 0 || slot < 1 || (slot - 1) / 3 != fail_bit) begin
      return FAULT_NONE;
    end
    return (slot - 1) % 3;
  endfunction

  // MARCH C- CHECK
  macro_march_check #(.DEPTH(64)) u_march_check (
    .clk           (rclk),
    .read          (ren_in),
    .write         (wen_in),
    .read_address  (raddr_in),
    .write_address (waddr_in),
    .zeros         (wdata_in == '0),
    .ones          (&wdata_in)
  );

  // WRITE PORT
  always_ff @(posedge wclk) begin
    int         fault;
    logic [5:0] address;
    logic [63:0] written;
    fault = fault_now();
    address = waddr_in;
    if (fault == FAULT_DECODER && waddr_in == 6'(DECODER_FROM)) begin
      address = 6'(DECODER_TO);
    end
    if (wen_in) begin
      written = (wdata_in & wmask_in) | (mem[address] & ~wmask_in);
      mem[address] <= written;
      if (fault == FAULT_COUPLING && address == 6'(FAULT_WORD) && !mem[FAULT_WORD][FAULT_BIT] && written[FAULT_BIT]) begin
        mem[FAULT_WORD + 1][FAULT_BIT] <= 1'b0;
      end
    end
  end

  function automatic logic [63:0] read_flip_now();
    logic [63:0] flip;
    flip = '0;
    foreach (fakeregfile_64x64_flip_pkg::read_flip[path]) begin
      if (path_matches(self_path, plain_path(path))) begin
        flip = flip | fakeregfile_64x64_flip_pkg::read_flip[path];
      end
    end
    return flip;
  endfunction

  // READ PORT: a read of the word written in the same cycle returns the old word
  always_ff @(posedge rclk) begin
    int         fault;
    logic [5:0] address;
    fault = fault_now();
    address = raddr_in;
    if (fault == FAULT_DECODER && raddr_in == 6'(DECODER_FROM)) begin
      address = 6'(DECODER_TO);
    end
    if (ren_in) begin
      rdata_out <= mem[address] ^ read_flip_now();
      if (fault == FAULT_STUCK && address == 6'(FAULT_WORD)) begin
        rdata_out[FAULT_BIT] <= 1'b1;
      end
    end
  end

endmodule
