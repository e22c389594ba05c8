// Residue modulo 3 of a two's complement vector, in the range 0 to 2
module mod3_signed #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  // The sign bit weighs -2**(WIDTH-1), which is congruent to 2**WIDTH, so we
  // move it up one place and take the unsigned residue of the result.
  logic [WIDTH:0] moved;

  assign moved = {value[WIDTH-1], 1'b0, value[WIDTH-2:0]};

  mod3_unsigned #(
    .WIDTH(WIDTH + 1)
  ) u_unsigned (
    .value  (moved),
    .residue(residue)
  );

endmodule
