// Square of a signed WIDTH-bit value in carry-save form
module square_carry_save #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  // Each cross product a[i]*a[j] appears twice, so it is taken once, one
  // place higher. Row i holds a[i] at 2i, the cross products of a[i] with the
  // higher magnitude bits, and the inverted cross product with the sign bit,
  // whose weights the constant row takes back. The sign bit's own square
  // fills an unused place of row 0.
  localparam int ROWS = WIDTH;
  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_row
    logic [PRODUCT_WIDTH-1:0] row;

    for (genvar position = 0; position < PRODUCT_WIDTH; position++) begin : g_bit
      if (position == 2 * i) begin : g_square
        assign row[position] = value[i];
      end else if (position > 2 * i + 1 && position < i + WIDTH) begin : g_cross
        assign row[position] = value[i] & value[position - i - 1];
      end else if (position == i + WIDTH) begin : g_sign
        assign row[position] = ~(value[i] & value[WIDTH-1]);
      end else if (i == 0 && position == PRODUCT_WIDTH - 2) begin : g_sign_square
        assign row[position] = value[WIDTH-1];
      end else begin : g_zero
        assign row[position] = 1'b0;
      end
    end

    assign rows[i*PRODUCT_WIDTH +: PRODUCT_WIDTH] = row;
  end

  assign rows[(ROWS-1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = (PRODUCT_WIDTH'(1) << WIDTH) | (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1));

  carry_save_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
