// Behavioural model of the 64x256 single-port SRAM, with optional planted faults.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // FAULTS
  // A plusarg +sram_fault=PATH[:KIND][,PATH[:KIND]...] plants a fault in each
  // macro whose instance path ends in PATH, name by name. KIND is one of
  //   stuck     word 5 bit 3 reads as 1 (the default)
  //   coupling  a write that takes word 5 bit 3 from 0 to 1 clears word 6 bit 3
  //   decoder   address 9 selects word 10, so word 9 is never reached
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

  logic [255:0] mem [64];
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
  string slice_macros [4];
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
      slice_macros = '{"u_table.u_table_lo", "u_table.u_table_hi", "u_buffer.u_data_lo", "u_buffer.u_data_hi"};
      for (int slice = 0; slice < 4; slice++) begin
        foreach (slice_macros[k]) begin
          if (path_matches(self_path, $sformatf("u_slice_%0d.%s.u_macro", slice, slice_macros[k]))) begin
            fail_bit = 8 + 5 * slice + k;
          end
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
    .clk           (clk),
    .read          (ce_in && !we_in),
    .write         (ce_in && we_in),
    .read_address  (addr_in),
    .write_address (addr_in),
    .zeros         (wd_in == '0),
    .ones          (&wd_in)
  );

  // MEMORY
  // A write leaves rd_out as it was; a read updates it.
  always_ff @(posedge clk) begin
    int          fault;
    logic [5:0]  address;
    fault = fault_now();
    address = addr_in;
    if (fault == FAULT_DECODER && addr_in == 6'(DECODER_FROM)) begin
      address = 6'(DECODER_TO);
    end
    if (ce_in) begin
      if (we_in) begin
        mem[address] <= wd_in;
        if (fault == FAULT_COUPLING && address == 6'(FAULT_WORD) && !mem[FAULT_WORD][FAULT_BIT] && wd_in[FAULT_BIT]) begin
          mem[FAULT_WORD + 1][FAULT_BIT] <= 1'b0;
        end
      end else begin
        rd_out <= mem[address];
        if (fault == FAULT_STUCK && address == 6'(FAULT_WORD)) begin
          rd_out[FAULT_BIT] <= 1'b1;
        end
      end
    end
  end

endmodule
