// Synchronizes an asynchronous reset pin into a synchronous reset.
module sbu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  // No ASAP7 scan flop has an asynchronous reset, so both edges of the pin
  // are synchronized and the clock must run while the pin is low.
  always_ff @(posedge clk) begin
    first <= rst_n_pin;
    second <= first;
  end

  // In test mode the tester drives the reset directly.
  assign rst_n = test_mode ? rst_n_pin : second;

endmodule
