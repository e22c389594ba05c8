// Signed value times one of two positive constants, chosen at run time, by
// shift and add, resolved at full width.
//
// Each constant is written in signed digits of 1 and 3: its canonical signed
// digits, with every pair -1, +1 (or +1, -1) two places apart taken as one +3
// (or -3) at the lower place. The caller supplies the value and three times
// the value, so a digit of 3 is one row like a digit of 1. A digit of FIRST
// and a digit of SECOND share one row of the carry-save tree: the row is the
// value or its triple, shifted and signed for FIRST or for SECOND, as
// choose_second says, so the tree has as many rows as the constant with more
// digits. Digits at the same place pair first and the rest nearest first, so
// that a row's two shifts differ little. The constant that the rows' sign
// handling needs sits in the rows' free bits (see spread below). The product
// of a W-bit value and a constant of at most 2**(W-1) fits 2W-1 bits; the
// tree and the final adder work at that width and the top bit is extended, so
// no bit of the product is dropped.
//
// Every table of the elaboration is a flat vector, since Icarus, which runs
// the four-state check, takes no packed arrays as parameters.
module constant_product #(
  parameter int     WIDTH = 18,
  parameter longint FIRST = 1,
  parameter longint SECOND = 1
) (
  input  logic [WIDTH-1:0]   value,
  input  logic [WIDTH+1:0]   triple,
  input  logic               choose_second,
  output logic [2*WIDTH-1:0] product
);

  localparam int TREE_WIDTH = 2 * WIDTH - 1;
  localparam int DIGITS = WIDTH + 1;

  // Kinds of digit
  localparam int PLUS_ONE = 0;
  localparam int MINUS_ONE = 1;
  localparam int PLUS_THREE = 2;
  localparam int MINUS_THREE = 3;

  // Places of a constant's digits of one kind
  function automatic logic [DIGITS-1:0] digits_of(input longint constant, input int kind);
    longint            rest;
    logic [DIGITS+1:0] plus;
    logic [DIGITS+1:0] minus;
    logic [DIGITS-1:0] found;
    rest = constant;
    plus = '0;
    minus = '0;
    found = '0;
    // Canonical signed digits
    for (int place = 0; place < DIGITS + 2; place++) begin
      if (rest[0]) begin
        if (rest[1:0] == 2'b01) begin
          plus[place] = 1'b1;
          rest = rest - 1;
        end else begin
          minus[place] = 1'b1;
          rest = rest + 1;
        end
      end
      rest = rest >>> 1;
    end
    // Pairs of opposite digits two places apart become one digit of 3
    for (int place = 0; place < DIGITS; place++) begin
      if (minus[place] && plus[place+2]) begin
        found[place] = (kind == PLUS_THREE);
        minus[place] = 1'b0;
        plus[place+2] = 1'b0;
      end else if (plus[place] && minus[place+2]) begin
        found[place] = (kind == MINUS_THREE);
        plus[place] = 1'b0;
        minus[place+2] = 1'b0;
      end else if (plus[place]) begin
        found[place] = (kind == PLUS_ONE);
      end else if (minus[place]) begin
        found[place] = (kind == MINUS_ONE);
      end
    end
    return found;
  endfunction

  localparam logic [DIGITS-1:0] FIRST_PLUS_ONE = digits_of(FIRST, PLUS_ONE);
  localparam logic [DIGITS-1:0] FIRST_MINUS_ONE = digits_of(FIRST, MINUS_ONE);
  localparam logic [DIGITS-1:0] FIRST_PLUS_THREE = digits_of(FIRST, PLUS_THREE);
  localparam logic [DIGITS-1:0] FIRST_MINUS_THREE = digits_of(FIRST, MINUS_THREE);
  localparam logic [DIGITS-1:0] SECOND_PLUS_ONE = digits_of(SECOND, PLUS_ONE);
  localparam logic [DIGITS-1:0] SECOND_MINUS_ONE = digits_of(SECOND, MINUS_ONE);
  localparam logic [DIGITS-1:0] SECOND_PLUS_THREE = digits_of(SECOND, PLUS_THREE);
  localparam logic [DIGITS-1:0] SECOND_MINUS_THREE = digits_of(SECOND, MINUS_THREE);
  localparam logic [DIGITS-1:0] FIRST_PLACES = FIRST_PLUS_ONE | FIRST_MINUS_ONE | FIRST_PLUS_THREE | FIRST_MINUS_THREE;
  localparam logic [DIGITS-1:0] SECOND_PLACES = SECOND_PLUS_ONE | SECOND_MINUS_ONE | SECOND_PLUS_THREE | SECOND_MINUS_THREE;
  localparam logic [DIGITS-1:0] FIRST_THREES = FIRST_PLUS_THREE | FIRST_MINUS_THREE;
  localparam logic [DIGITS-1:0] SECOND_THREES = SECOND_PLUS_THREE | SECOND_MINUS_THREE;
  localparam logic [DIGITS-1:0] FIRST_MINUS = FIRST_MINUS_ONE | FIRST_MINUS_THREE;
  localparam logic [DIGITS-1:0] SECOND_MINUS = SECOND_MINUS_ONE | SECOND_MINUS_THREE;

  function automatic int count_of(input logic [DIGITS-1:0] places);
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      count += int'(places[place]);
    end
    return count;
  endfunction

  // Place of the k-th digit, from the bottom
  function automatic int place_of(input logic [DIGITS-1:0] places, input int k);
    int count;
    int found;
    count = 0;
    found = -1;
    for (int place = 0; place < DIGITS; place++) begin
      if (places[place]) begin
        if (count == k) begin
          found = place;
        end
        count++;
      end
    end
    return found;
  endfunction

  localparam int FIRST_COUNT = count_of(FIRST_PLACES);
  localparam int SECOND_COUNT = count_of(SECOND_PLACES);
  localparam int PAIRS = (FIRST_COUNT > SECOND_COUNT) ? FIRST_COUNT : SECOND_COUNT;

  // Row of each of SECOND's digits, 8 bits each. FIRST's k-th digit has row k.
  // Digits at the same place pair first, the others nearest first; SECOND's
  // digits left without a partner take the rows after FIRST's.
  function automatic logic [8*DIGITS-1:0] second_rows_of();
    logic [8*DIGITS-1:0] row_of;
    logic [DIGITS-1:0]   first_taken;
    logic [DIGITS-1:0]   second_taken;
    int best_first;
    int best_second;
    int best_distance;
    int distance;
    int spare;
    row_of = '0;
    first_taken = '0;
    second_taken = '0;
    for (int round = 0; round < DIGITS; round++) begin
      best_distance = 2 * DIGITS;
      best_first = -1;
      best_second = -1;
      for (int i = 0; i < FIRST_COUNT; i++) begin
        for (int j = 0; j < SECOND_COUNT; j++) begin
          distance = place_of(FIRST_PLACES, i) - place_of(SECOND_PLACES, j);
          distance = (distance < 0) ? -distance : distance;
          if (!first_taken[i] && !second_taken[j] && distance < best_distance) begin
            best_distance = distance;
            best_first = i;
            best_second = j;
          end
        end
      end
      if (best_first >= 0) begin
        first_taken[best_first] = 1'b1;
        second_taken[best_second] = 1'b1;
        row_of[8*best_second +: 8] = 8'(best_first);
      end
    end
    spare = FIRST_COUNT;
    for (int j = 0; j < SECOND_COUNT; j++) begin
      if (!second_taken[j]) begin
        row_of[8*j +: 8] = 8'(spare);
        spare++;
      end
    end
    return row_of;
  endfunction

  localparam logic [8*DIGITS-1:0] SECOND_ROW = second_rows_of();

  // The k-th digit of SECOND in a row, or -1
  function automatic int second_in_row(input int row);
    int found;
    found = -1;
    for (int j = 0; j < SECOND_COUNT; j++) begin
      if (int'(SECOND_ROW[8*j +: 8]) == row) begin
        found = j;
      end
    end
    return found;
  endfunction

  // A row holds its source with the sign bit inverted, u = source + 2**(S-1)
  // for an S-bit source, or the complement of u for a negative digit. A
  // constant takes back 2**(j+S-1) for each digit at place j and adds 2**j
  // for each negative one.
  function automatic longint correction(input logic [DIGITS-1:0] places, input logic [DIGITS-1:0] threes,
                                        input logic [DIGITS-1:0] minus);
    longint total;
    total = 0;
    for (int place = 0; place < DIGITS; place++) begin
      if (places[place]) begin
        total = total - (64'd1 << (place + (threes[place] ? WIDTH + 1 : WIDTH - 1)));
      end
      if (minus[place]) begin
        total = total + (64'd1 << place);
      end
    end
    return total;
  endfunction

  // Bits that a digit's row takes
  function automatic logic [TREE_WIDTH-1:0] span(input bit three, input int place);
    logic [TREE_WIDTH+WIDTH+1:0] bits;
    bits = '0;
    if (three) begin
      bits[WIDTH+1:0] = '1;
    end else begin
      bits[WIDTH-1:0] = '1;
    end
    return TREE_WIDTH'(bits << place);
  endfunction

  // Bits that each row takes for FIRST or for SECOND, TREE_WIDTH bits a row
  function automatic logic [PAIRS*TREE_WIDTH-1:0] taken_bits(input bit second);
    logic [PAIRS*TREE_WIDTH-1:0] taken;
    int                          place;
    taken = '0;
    for (int row = 0; row < PAIRS; row++) begin
      if (second && second_in_row(row) >= 0) begin
        place = place_of(SECOND_PLACES, second_in_row(row));
        taken[row*TREE_WIDTH +: TREE_WIDTH] = span(SECOND_THREES[place], place);
      end else if (!second && row < FIRST_COUNT) begin
        place = place_of(FIRST_PLACES, row);
        taken[row*TREE_WIDTH +: TREE_WIDTH] = span(FIRST_THREES[place], place);
      end
    end
    return taken;
  endfunction

  localparam logic [PAIRS*TREE_WIDTH-1:0] FIRST_TAKEN = taken_bits(1'b0);
  localparam logic [PAIRS*TREE_WIDTH-1:0] SECOND_TAKEN = taken_bits(1'b1);

  // The constant goes into the rows' free bits rather than a row of its own:
  // a row's bits outside its digit's span are free, and a one there costs no
  // row. Column by column from the bottom, a dynamic program picks how many
  // ones each column takes, with the carry into the next, so that the ones
  // add up to the constant modulo 2**(2W-1). A one that finds no free bit
  // goes into a spare row, which the program keeps as short as it can. Within
  // a column the ones go first into rows whose other digit takes that bit
  // anyway, so that they add no entry to the column. Row PAIRS of the result
  // is the spare row.
  localparam int CARRIES = PAIRS + 2;
  localparam int SPARE_COST = 4 * TREE_WIDTH;

  // Index of a column and a carry in the program's tables
  function automatic int at(input int column, input int carry);
    return column * CARRIES + carry;
  endfunction

  function automatic logic [(PAIRS+1)*TREE_WIDTH-1:0] spread(input logic [TREE_WIDTH-1:0] constant,
                                                             input logic [PAIRS*TREE_WIDTH-1:0] taken,
                                                             input logic [PAIRS*TREE_WIDTH-1:0] other);
    logic [(PAIRS+1)*TREE_WIDTH-1:0] placed;
    int cost  [(TREE_WIDTH + 1) * CARRIES];
    int from  [(TREE_WIDTH + 1) * CARRIES];
    int ones  [(TREE_WIDTH + 1) * CARRIES];
    int spare [(TREE_WIDTH + 1) * CARRIES];
    int free;
    int next;
    int total;
    int carry;
    int count;
    for (int column = 0; column <= TREE_WIDTH; column++) begin
      for (int k = 0; k < CARRIES; k++) begin
        cost[at(column, k)] = -1;
        from[at(column, k)] = 0;
        ones[at(column, k)] = 0;
        spare[at(column, k)] = 0;
      end
    end
    cost[at(0, 0)] = 0;
    for (int column = 0; column < TREE_WIDTH; column++) begin
      free = 0;
      for (int row = 0; row < PAIRS; row++) begin
        free += int'(!taken[row*TREE_WIDTH+column]);
      end
      for (int k = 0; k < CARRIES; k++) begin
        if (cost[at(column, k)] >= 0) begin
          for (int n = 0; n <= free; n++) begin
            for (int s = 0; s < 2; s++) begin
              next = (k + n + s) / 2;
              total = cost[at(column, k)] + n + s * SPARE_COST;
              if ((k + n + s) % 2 == int'(constant[column]) && next < CARRIES
                  && (cost[at(column + 1, next)] < 0 || total < cost[at(column + 1, next)])) begin
                cost[at(column + 1, next)] = total;
                from[at(column + 1, next)] = k;
                ones[at(column + 1, next)] = n;
                spare[at(column + 1, next)] = s;
              end
            end
          end
        end
      end
    end
    carry = 0;
    for (int k = 1; k < CARRIES; k++) begin
      if (cost[at(TREE_WIDTH, k)] >= 0
          && (cost[at(TREE_WIDTH, carry)] < 0 || cost[at(TREE_WIDTH, k)] < cost[at(TREE_WIDTH, carry)])) begin
        carry = k;
      end
    end
    placed = '0;
    for (int column = TREE_WIDTH; column > 0; column--) begin
      count = ones[at(column, carry)];
      placed[PAIRS*TREE_WIDTH+column-1] = (spare[at(column, carry)] != 0);
      for (int pass = 0; pass < 2; pass++) begin
        for (int row = 0; row < PAIRS; row++) begin
          if (count > 0 && !taken[row*TREE_WIDTH+column-1] && other[row*TREE_WIDTH+column-1] == (pass == 0)) begin
            placed[row*TREE_WIDTH+column-1] = 1'b1;
            count--;
          end
        end
      end
      carry = from[at(column, carry)];
    end
    return placed;
  endfunction

  localparam logic [(PAIRS+1)*TREE_WIDTH-1:0] FIRST_CONSTANT =
      spread(TREE_WIDTH'(correction(FIRST_PLACES, FIRST_THREES, FIRST_MINUS)), FIRST_TAKEN, SECOND_TAKEN);
  localparam logic [(PAIRS+1)*TREE_WIDTH-1:0] SECOND_CONSTANT =
      spread(TREE_WIDTH'(correction(SECOND_PLACES, SECOND_THREES, SECOND_MINUS)), SECOND_TAKEN, FIRST_TAKEN);
  localparam bit SPARE_ROW = (FIRST_CONSTANT[PAIRS*TREE_WIDTH +: TREE_WIDTH]
                              | SECOND_CONSTANT[PAIRS*TREE_WIDTH +: TREE_WIDTH]) != '0;
  localparam int ROWS = SPARE_ROW ? PAIRS + 1 : PAIRS;

  // The row of one digit
  function automatic logic [TREE_WIDTH-1:0] digit_row(input bit three, input bit minus, input int place,
                                                      input logic [WIDTH-1:0] one, input logic [WIDTH+1:0] tripled);
    logic [WIDTH+1:0] source;
    logic [WIDTH+1:0] width_mask;
    width_mask = three ? '1 : (WIDTH + 2)'({WIDTH{1'b1}});
    source = three ? tripled : (WIDTH + 2)'(one);
    source = (minus ? ~source : source) & width_mask;
    return TREE_WIDTH'({{(WIDTH - 2){1'b0}}, source} << place);
  endfunction

  logic [WIDTH-1:0]                one_offset;
  logic [WIDTH+1:0]                three_offset;
  logic [ROWS*TREE_WIDTH-1:0]      first_rows;
  logic [ROWS*TREE_WIDTH-1:0]      second_rows;
  logic [ROWS*TREE_WIDTH-1:0]      rows;
  logic [TREE_WIDTH-1:0]           resolved;

  assign one_offset = {~value[WIDTH-1], value[WIDTH-2:0]};
  assign three_offset = {~triple[WIDTH+1], triple[WIDTH:0]};

  for (genvar row = 0; row < PAIRS; row++) begin : g_row_terms
    localparam int FIRST_PLACE = (row < FIRST_COUNT) ? place_of(FIRST_PLACES, row) : 0;
    localparam int SECOND_DIGIT = second_in_row(row);
    localparam int SECOND_PLACE = (SECOND_DIGIT >= 0) ? place_of(SECOND_PLACES, SECOND_DIGIT) : 0;

    if (row < FIRST_COUNT) begin : g_first
      assign first_rows[row*TREE_WIDTH +: TREE_WIDTH] =
          digit_row(FIRST_THREES[FIRST_PLACE], FIRST_MINUS[FIRST_PLACE], FIRST_PLACE, one_offset, three_offset)
          | FIRST_CONSTANT[row*TREE_WIDTH +: TREE_WIDTH];
    end else begin : g_first_none
      assign first_rows[row*TREE_WIDTH +: TREE_WIDTH] = FIRST_CONSTANT[row*TREE_WIDTH +: TREE_WIDTH];
    end

    if (SECOND_DIGIT >= 0) begin : g_second
      assign second_rows[row*TREE_WIDTH +: TREE_WIDTH] =
          digit_row(SECOND_THREES[SECOND_PLACE], SECOND_MINUS[SECOND_PLACE], SECOND_PLACE, one_offset, three_offset)
          | SECOND_CONSTANT[row*TREE_WIDTH +: TREE_WIDTH];
    end else begin : g_second_none
      assign second_rows[row*TREE_WIDTH +: TREE_WIDTH] = SECOND_CONSTANT[row*TREE_WIDTH +: TREE_WIDTH];
    end
  end

  if (SPARE_ROW) begin : g_spare
    assign first_rows[PAIRS*TREE_WIDTH +: TREE_WIDTH] = FIRST_CONSTANT[PAIRS*TREE_WIDTH +: TREE_WIDTH];
    assign second_rows[PAIRS*TREE_WIDTH +: TREE_WIDTH] = SECOND_CONSTANT[PAIRS*TREE_WIDTH +: TREE_WIDTH];
  end

  assign rows = choose_second ? second_rows : first_rows;

  // Sum of the rows modulo 2**(2W-1), which holds the exact product
  always_comb begin
    resolved = '0;
    for (int row = 0; row < ROWS; row++) begin
      resolved = resolved + rows[row*TREE_WIDTH +: TREE_WIDTH];
    end
  end

  assign product = {resolved[TREE_WIDTH-1], resolved};

endmodule
