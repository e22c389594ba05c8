// Multiplication by -j on the positions where both SELECT_BIT bits are set
module minus_j #(
  parameter int WIDTH = 18,
  parameter int OFFSET = 0,
  parameter int SELECT_BIT = 6
) (
  input  logic                  clk,
  input  logic                  gate_enable,
  input  logic                  test_enable,
  input  logic [7:0]            position,
  input  logic [1:0][WIDTH-1:0] in_value,
  input  logic [1:0][1:0]       in_residue,
  output logic [1:0][WIDTH-1:0] out_value,
  output logic [1:0][1:0]       out_residue
);

  import residue_pkg::*;

  logic       gated_clk;
  logic [7:0] in_position;
  logic       rotate;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  assign in_position = position - 8'(OFFSET);

  always_ff @(posedge gated_clk) begin
    rotate <= in_position[SELECT_BIT+1] & in_position[SELECT_BIT];
  end

  // (a, b) becomes (b, -a)
  always_ff @(posedge gated_clk) begin
    if (rotate) begin
      out_value[0] <= in_value[1];
      out_value[1] <= -in_value[0];
      out_residue[0] <= in_residue[1];
      out_residue[1] <= residue_negate(in_residue[0]);
    end else begin
      out_value <= in_value;
      out_residue <= in_residue;
    end
  end

endmodule
