// A two-entry output stage whose head is the pin register of a valid/ready link.
module sbu_link_out #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] din,
  output logic             space,      // a push would be taken this cycle
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload,
  input  logic             out_ready,  // the pin
  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             advance;

  // The ready pin reaches only this stage's hold selects. A registered copy would
  // come a cycle too late to move the head on at one transfer a cycle, and the
  // merge in front decides from flops alone.
  assign advance = !out_valid || out_ready;
  assign space = !spare_valid;
  assign empty = !out_valid && !spare_valid;

  // VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || push;
    end
  end

  // PAYLOADS
  // The ready pin drives only the final select of each entry. An entry may load a
  // value that its valid then ignores; in reset the head loads the merge's zero.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_payload <= spare_valid ? spare : din;
    end
  end

  // No push is taken while the spare is full, so an empty spare can follow the
  // merge every cycle and the ready pin stays off its enable.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= din;
    end
  end

endmodule
