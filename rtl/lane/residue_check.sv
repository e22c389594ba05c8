// Compare stage of one residue checker
module residue_check #(
  parameter int WIDTH = 18,
  parameter bit SIGNED = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             inject,
  input  logic [WIDTH-1:0] value,
  input  logic [1:0]       predicted,
  output logic             mismatch
);

  logic [1:0] actual;
  logic [1:0] expected;

  if (SIGNED) begin : g_signed
    mod3_signed #(
      .WIDTH(WIDTH)
    ) u_residue (
      .value  (value),
      .residue(actual)
    );
  end else begin : g_unsigned
    mod3_unsigned #(
      .WIDTH(WIDTH)
    ) u_residue (
      .value  (value),
      .residue(actual)
    );
  end

  assign expected = {predicted[1], predicted[0] ^ inject};

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= enable && (actual != expected);
    end
  end

endmodule
