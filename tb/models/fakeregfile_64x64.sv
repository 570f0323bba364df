// Behavioural model of the 64x64 register file (one read, one write port), with an optional planted fault.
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

  logic [63:0] mem [64];
  logic        faulty;
  string       fault_path;
  string       self_path;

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

  // A plusarg +sram_fault=PATH plants a stuck-at-one cell (word 5, bit 3) in
  // the macro whose instance path ends in PATH.
  initial begin
    faulty = 1'b0;
    self_path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      fault_path = plain_path(fault_path);
      if (fault_path.len() <= self_path.len()) begin
        if (self_path.substr(self_path.len() - fault_path.len(), self_path.len() - 1) == fault_path) begin
          faulty = 1'b1;
        end
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT: a read of the word written in the same cycle returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (faulty && raddr_in == 6'd5) begin
        rdata_out[3] <= 1'b1;
      end
    end
  end

endmodule
