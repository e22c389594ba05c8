// Signed WIDTH x WIDTH product in carry-save form
module multiplier_carry_save #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  // Baugh-Wooley rows: the partial products that carry a sign weight are
  // inverted, and the constant row 2**WIDTH + 2**(2*WIDTH-1) corrects them.
  localparam int ROWS = WIDTH + 1;
  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  for (genvar j = 0; j < WIDTH; j++) begin : g_row
    logic [WIDTH-1:0] partial;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i == WIDTH - 1) != (j == WIDTH - 1)) begin : g_inverted
        assign partial[i] = ~(a[i] & b[j]);
      end else begin : g_plain
        assign partial[i] = a[i] & b[j];
      end
    end

    assign rows[j*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({{WIDTH{1'b0}}, partial} << j);
  end

  assign rows[WIDTH*PRODUCT_WIDTH +: PRODUCT_WIDTH] = (PRODUCT_WIDTH'(1) << WIDTH) | (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1));

  carry_save_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
