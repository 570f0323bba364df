module sbu_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int timeout_cycles = 200;
  bit hold_through_reset = 1'b0;       // a master that apb_rst_n does not reset

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // One access. It ends early, with aborted set, when pready never comes, or
  // when apb_rst_n falls unless the transfer is held through the reset.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge clk);
    if (!rst_n && !hold_through_reset) begin
      aborted = 1'b1;
      return;
    end

    // SETUP PHASE
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? write_data : 32'h0;
    @(posedge clk);

    // ACCESS PHASE
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n && !hold_through_reset) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited >= timeout_cycles) begin
        $display("ERROR: APB access to %h got no pready in %0d cycles", address, timeout_cycles);
        aborted = 1'b1;
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
