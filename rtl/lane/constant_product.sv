// Signed value times a positive constant, by shift and add, in carry-save form
module constant_product #(
  parameter int     WIDTH = 18,
  parameter longint CONSTANT = 1
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int DIGITS = WIDTH + 1;

  // Canonical signed digit of the constant at one position (-1, 0 or 1)
  function automatic int digit(input int place);
    longint rest;
    int     result;
    rest = CONSTANT;
    result = 0;
    for (int i = 0; i <= place; i++) begin
      result = 0;
      if (rest[0]) begin
        result = (rest[1:0] == 2'b01) ? 1 : -1;
        rest = rest - longint'(result);
      end
      rest = rest >>> 1;
    end
    return result;
  endfunction

  function automatic int rows_below(input int place);
    int count;
    count = 0;
    for (int i = 0; i < place; i++) begin
      if (digit(i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Each row holds the value with its sign bit inverted, and the constant row
  // takes back the sign weights, plus 2**j for each negated row.
  function automatic longint correction();
    longint total;
    total = 0;
    for (int j = 0; j < DIGITS; j++) begin
      if (digit(j) != 0) begin
        total = total - (64'd1 << (j + WIDTH - 1));
      end
      if (digit(j) < 0) begin
        total = total + (64'd1 << j);
      end
    end
    return total;
  endfunction

  localparam int ROWS = rows_below(DIGITS) + 1;

  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    if (digit(j) > 0) begin : g_add
      assign rows[rows_below(j)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
          PRODUCT_WIDTH'({{WIDTH{1'b0}}, ~value[WIDTH-1], value[WIDTH-2:0]} << j);
    end else if (digit(j) < 0) begin : g_subtract
      assign rows[rows_below(j)*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
          PRODUCT_WIDTH'({{WIDTH{1'b0}}, value[WIDTH-1], ~value[WIDTH-2:0]} << j);
    end
  end

  assign rows[(ROWS-1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(correction());

  carry_save_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
