// Signed product of a and a non-negative multiplier in radix-4 Booth digits,
// in carry-save form. Each digit selects 0, a or 2a and may invert it, the
// rows go through one carry-save tree, and sum + carry is the exact product
// modulo 2**(2*WIDTH).
module multiplier_booth #(
  parameter int WIDTH = 18,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [DIGITS-1:0]  one,
  input  logic [DIGITS-1:0]  two,
  input  logic [DIGITS-2:0]  negative,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  // Every row's sign bit enters inverted, worth 2**WIDTH more than its
  // signed weight, and this constant takes those weights back out.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_correction();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (2 * i + WIDTH));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = sign_correction();

  logic [WIDTH:0]                  extended;
  logic [WIDTH:0]                  doubled;
  logic [DIGITS-1:0][WIDTH:0]      selected;
  logic [DIGITS*PRODUCT_WIDTH-1:0] rows;

  assign extended = {a[WIDTH-1], a};
  assign doubled = {a, 1'b0};

  // Digit selection
  // The multiplier is a magnitude, so its top digit is never negative and
  // that row has no inversion and no +1 to place.
  for (genvar i = 0; i < DIGITS; i++) begin : g_select
    logic [WIDTH:0] multiple;

    assign multiple = ({(WIDTH + 1){one[i]}} & extended) | ({(WIDTH + 1){two[i]}} & doubled);

    if (i < DIGITS - 1) begin : g_signed
      assign selected[i] = multiple ^ {(WIDTH + 1){negative[i]}};
    end else begin : g_top
      assign selected[i] = multiple;
    end
  end

  // Row 0 with the correction
  // The correction has ones at bits WIDTH and WIDTH+1. Added to the inverted
  // sign there, they leave the prefix ~s s s and the constant above it.
  assign rows[PRODUCT_WIDTH-1:0] = {CORRECTION[PRODUCT_WIDTH-1:WIDTH+3],
                                    ~selected[0][WIDTH],
                                    selected[0][WIDTH],
                                    selected[0][WIDTH],
                                    selected[0][WIDTH-1:0]};

  // Rows 1 and up
  // The +1 of a negated row sits in the two free bits below the next row.
  for (genvar i = 1; i < DIGITS; i++) begin : g_row
    logic [WIDTH+2:0] placed;

    assign placed = {~selected[i][WIDTH], selected[i][WIDTH-1:0], 1'b0, negative[i-1]};
    assign rows[i*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({{PRODUCT_WIDTH{1'b0}}, placed} << (2 * i - 2));
  end

  carry_save_tree #(
    .ROWS (DIGITS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
