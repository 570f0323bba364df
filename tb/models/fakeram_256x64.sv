// Behavioural model of the 256x64 single-port SRAM, with an optional planted fault.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  logic         faulty;
  string        fault_path;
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

  // A plusarg +sram_fault=PATH plants a stuck-at-one cell (word 5, bit 3) in
  // the macro whose instance path ends in PATH, name by name.
  initial begin
    faulty = 1'b0;
    self_path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      fault_path = plain_path(fault_path);
      if (path_matches(self_path, fault_path)) begin
        faulty = 1'b1;
      end
    end
  end

  // A write leaves rd_out as it was; a read updates it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (faulty && addr_in == 8'd5) begin
          rd_out[3] <= 1'b1;
        end
      end
    end
  end

endmodule
