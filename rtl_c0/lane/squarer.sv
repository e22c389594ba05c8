// Square of a signed value, reduced by columns, registered as two rows and
// resolved by one adder after the register. Each cross product is taken once,
// one place higher, and the sign bit's products enter inverted with a constant
// that takes their weight back. Full and half adders then bring every column
// down to two bits, level by level. We work on columns rather than on whole
// rows, so an adder exists only where variable bits meet.
module squarer #(
  parameter int WIDTH = 17
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-2:0] square
);

  // The square of a signed WIDTH-bit value is at most 2**(2*WIDTH-2), so it
  // is exact modulo 2**(2*WIDTH-1). The constant of the inverted sign
  // products is 2**WIDTH - 2**(2*WIDTH-1), which leaves only 2**WIDTH there.
  localparam int COLUMNS = 2 * WIDTH - 1;
  localparam int SIGN = WIDTH - 1;

  // Bits in each column before reduction
  function automatic int cross_low(input int column);
    return (column > SIGN) ? column - SIGN : 0;
  endfunction

  function automatic int cross_count(input int column);
    int count;
    count = 0;
    for (int i = cross_low(column); 2 * i < column - 1; i++) begin
      count++;
    end
    return count;
  endfunction

  function automatic int start_height(input int column);
    int count;
    count = cross_count(column);
    if (column % 2 == 0 && column / 2 < SIGN) begin
      count++;
    end
    if (column >= WIDTH) begin
      count++;
    end
    if (column == 2 * SIGN) begin
      count++;
    end
    if (column == WIDTH) begin
      count++;
    end
    return count;
  endfunction

  // Reduction plan
  // Each level brings every column down to the next height of the series
  // 2, 3, 4, 6, 9, 13 and so on, with as many full adders as that needs and at
  // most one half adder, counting the carries that arrive from the column
  // below in the same level.
  localparam int MOST_LEVELS = 8;

  // The plan is one packed vector of 8-bit fields, because Icarus cannot
  // index an array of structs by a loop variable in a constant function.
  localparam int FIELD_BITS = 8;
  localparam int HEIGHT_FIELD = 0;
  localparam int FULLS_FIELD = 1;
  localparam int HALVES_FIELD = 2;
  localparam int PLAN_BITS = 3 * FIELD_BITS * (MOST_LEVELS + 1) * COLUMNS;

  function automatic int slot(input int level, input int column, input int field);
    return ((level * COLUMNS + column) * 3 + field) * FIELD_BITS;
  endfunction

  function automatic int level_count();
    int most;
    int target;
    int levels;
    most = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (start_height(c) > most) begin
        most = start_height(c);
      end
    end
    target = 2;
    levels = 0;
    while (target < most) begin
      target = target * 3 / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic int target_height(input int level);
    int target;
    target = 2;
    for (int l = level; l < LEVELS; l++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  function automatic logic [PLAN_BITS-1:0] reduction_plan();
    logic [PLAN_BITS-1:0] plan;
    int carries;
    int excess;
    int fulls;
    int halves;
    int below;
    plan = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      plan[slot(0, c, HEIGHT_FIELD) +: FIELD_BITS] = FIELD_BITS'(start_height(c));
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        carries = 0;
        if (c > 0) begin
          carries = int'(plan[slot(l, c - 1, FULLS_FIELD) +: FIELD_BITS]) + int'(plan[slot(l, c - 1, HALVES_FIELD) +: FIELD_BITS]);
        end
        below = int'(plan[slot(l - 1, c, HEIGHT_FIELD) +: FIELD_BITS]);
        excess = below + carries - target_height(l);
        fulls = 0;
        halves = 0;
        if (excess > 0) begin
          fulls = excess / 2;
          halves = excess % 2;
        end
        plan[slot(l, c, FULLS_FIELD) +: FIELD_BITS] = FIELD_BITS'(fulls);
        plan[slot(l, c, HALVES_FIELD) +: FIELD_BITS] = FIELD_BITS'(halves);
        plan[slot(l, c, HEIGHT_FIELD) +: FIELD_BITS] = FIELD_BITS'(below + carries - 2 * fulls - halves);
      end
    end
    return plan;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = reduction_plan();

  function automatic int planned(input int level, input int column, input int field);
    return int'(PLAN[slot(level, column, field) +: FIELD_BITS]);
  endfunction

  function automatic int tallest();
    int most;
    most = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (planned(0, c, HEIGHT_FIELD) > most) begin
        most = planned(0, c, HEIGHT_FIELD);
      end
    end
    return most;
  endfunction

  localparam int HEIGHT = tallest();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [COLUMNS-1:0][HEIGHT-1:0] bits;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int COUNT = planned(level, column, HEIGHT_FIELD);

      if (level == 0) begin : g_start
        localparam int LOW = cross_low(column);
        localparam int CROSS = cross_count(column);
        localparam bit HAS_SQUARE = (column % 2 == 0) && (column / 2 < SIGN);
        localparam int SQUARE_AT = CROSS;
        localparam int SIGN_AT = CROSS + int'(HAS_SQUARE);

        // Cross products a[i]*a[j] for i < j below the sign bit
        for (genvar k = 0; k < CROSS; k++) begin : g_cross
          assign bits[column][k] = value[LOW+k] & value[column-1-LOW-k];
        end

        if (HAS_SQUARE) begin : g_square
          assign bits[column][SQUARE_AT] = value[column/2];
        end

        if (column >= WIDTH) begin : g_sign
          assign bits[column][SIGN_AT] = ~(value[SIGN] & value[column-WIDTH]);
        end

        if (column == 2 * SIGN) begin : g_sign_square
          assign bits[column][SIGN_AT+1] = value[SIGN];
        end

        if (column == WIDTH) begin : g_constant
          assign bits[column][SIGN_AT+1] = 1'b1;
        end
      end else begin : g_reduce
        localparam int FULLS = planned(level, column, FULLS_FIELD);
        localparam int HALVES = planned(level, column, HALVES_FIELD);
        localparam int PASSED = planned(level-1, column, HEIGHT_FIELD) - 3 * FULLS - 2 * HALVES;
        localparam int HALF_AT = 3 * FULLS;
        localparam int PASS_AT = HALF_AT + 2 * HALVES;
        localparam int CARRY_AT = FULLS + HALVES + PASSED;
        localparam int FULL_CARRIES = (column > 0) ? planned(level, column-1, FULLS_FIELD) : 0;
        localparam int HALF_CARRIES = (column > 0) ? planned(level, column-1, HALVES_FIELD) : 0;

        // Sums stay in the column
        for (genvar k = 0; k < FULLS; k++) begin : g_full_sum
          assign bits[column][k] = ^g_level[level-1].bits[column][3*k +: 3];
        end

        for (genvar k = 0; k < HALVES; k++) begin : g_half_sum
          assign bits[column][FULLS+k] = ^g_level[level-1].bits[column][HALF_AT+2*k +: 2];
        end

        for (genvar k = 0; k < PASSED; k++) begin : g_pass
          assign bits[column][FULLS+HALVES+k] = g_level[level-1].bits[column][PASS_AT+k];
        end

        // Carries from the column below
        for (genvar k = 0; k < FULL_CARRIES; k++) begin : g_full_carry
          logic [2:0] inputs;

          assign inputs = g_level[level-1].bits[column-1][3*k +: 3];
          assign bits[column][CARRY_AT+k] = (inputs[0] & inputs[1]) | (inputs[0] & inputs[2]) | (inputs[1] & inputs[2]);
        end

        for (genvar k = 0; k < HALF_CARRIES; k++) begin : g_half_carry
          assign bits[column][CARRY_AT+FULL_CARRIES+k] = &g_level[level-1].bits[column-1][3*FULL_CARRIES+2*k +: 2];
        end
      end

      if (COUNT < HEIGHT) begin : g_empty
        assign bits[column][HEIGHT-1:COUNT] = '0;
      end
    end
  end

  // Row register and final adder
  logic [COLUMNS-1:0] first_row;
  logic [COLUMNS-1:0] second_row;
  logic [COLUMNS-1:0] first_row_q;
  logic [COLUMNS-1:0] second_row_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_row
    assign first_row[column] = g_level[LEVELS].bits[column][0];
    assign second_row[column] = g_level[LEVELS].bits[column][1];
  end

  always_ff @(posedge clk) begin
    first_row_q <= first_row;
    second_row_q <= second_row;
  end

  assign square = first_row_q + second_row_q;

endmodule
