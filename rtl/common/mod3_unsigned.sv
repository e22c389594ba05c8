// Residue modulo 3 of an unsigned vector
module mod3_unsigned #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  // Every bit pair weighs 4**k, which is 1 modulo 3, so we split the vector
  // at an even bit and add the two halves' residues. The low half takes a
  // power of two of pairs, which keeps the tree balanced.
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam int LEVELS = (PAIRS > 1) ? $clog2(PAIRS) : 0;
  localparam int LOW_WIDTH = (LEVELS > 0) ? (2 << (LEVELS - 1)) : WIDTH;

  if (WIDTH == 1) begin : g_bit
    assign residue = {1'b0, value[0]};
  end else if (WIDTH == 2) begin : g_pair
    assign residue = {value[1] & ~value[0], value[0] & ~value[1]};
  end else begin : g_split
    logic [1:0] low_residue;
    logic [1:0] high_residue;
    logic [2:0] sum;

    mod3_unsigned #(
      .WIDTH(LOW_WIDTH)
    ) u_low (
      .value  (value[LOW_WIDTH-1:0]),
      .residue(low_residue)
    );

    mod3_unsigned #(
      .WIDTH(WIDTH - LOW_WIDTH)
    ) u_high (
      .value  (value[WIDTH-1:LOW_WIDTH]),
      .residue(high_residue)
    );

    assign sum = {1'b0, low_residue} + {1'b0, high_residue};
    assign residue = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  end

endmodule
