// Twiddle multiplier between the two 16-point halves of the transform.
// The exponent of each position selects a first-octant ROM entry, which the
// octant logic turns into the magnitudes and signs of cos and sin, and each
// magnitude is recoded into radix-4 Booth digits ahead of its register. The
// four real products are formed in carry-save form, added out, combined and
// rounded, one register stage each. Exponents that are multiples of 64 shift
// the operand in place of the product, so those words pass exactly.
module twiddle_multiplier #(
  parameter int WIDTH = 18,
  parameter int OFFSET = 0,
  parameter int THRESHOLD = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_enable,
  input  logic                  test_enable,
  input  logic                  loaded,
  input  logic [7:0]            position,
  input  logic [8:0]            startup_count,
  input  logic [4:0]            inject,
  input  logic [1:0][WIDTH-1:0] in_value,
  input  logic [1:0][1:0]       in_residue,
  output logic [1:0][WIDTH-1:0] out_value,
  output logic [1:0][1:0]       out_residue,
  output logic [4:0]            mismatch,
  output logic [4:0]            checked
);

  import residue_pkg::*;

  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam logic [1:0] UNIT_RESIDUE = residue_scale(2'd1, WIDTH - 1);

  logic                            gated_clk;
  logic [7:0]                      next_position;
  logic [3:0]                      high_reversed;
  logic [7:0]                      exponent;
  logic [2:0]                      octant;
  logic [5:0]                      mirror;
  logic [5:0]                      index;
  logic                            swap;
  logic [WIDTH-2:0]                rom_cosine;
  logic [WIDTH-2:0]                rom_sine;
  logic [1:0]                      rom_cosine_residue;
  logic [1:0]                      rom_sine_residue;
  logic [1:0][WIDTH-2:0]           coefficient;
  logic [1:0][DIGITS-1:0]          recoded_one;
  logic [1:0][DIGITS-1:0]          recoded_two;
  logic [1:0][DIGITS-2:0]          recoded_negative;
  logic [1:0][DIGITS-1:0]          digit_one;
  logic [1:0][DIGITS-1:0]          digit_two;
  logic [1:0][DIGITS-2:0]          digit_negative;
  logic [1:0]                      unit;
  logic [1:0][1:0]                 magnitude_residue;
  logic [1:0]                      negate;
  logic [3:0][PRODUCT_WIDTH-1:0]   partial_sum;
  logic [3:0][PRODUCT_WIDTH-1:0]   partial_carry;
  logic [3:0][1:0]                 partial_residue;
  logic [3:0][PRODUCT_WIDTH-1:0]   partial_sum_q;
  logic [3:0][PRODUCT_WIDTH-1:0]   partial_carry_q;
  logic [3:0][1:0]                 partial_residue_q;
  logic [1:0]                      partial_negate_q;
  logic [3:0][PRODUCT_WIDTH-1:0]   product_q;
  logic [3:0][1:0]                 product_residue_q;
  logic [1:0]                      product_negate_q;
  logic                            product_check_enable;
  logic [3:0]                      product_mismatch;
  logic [4:0]                      output_mismatch;
  logic [4:0]                      output_checked;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Exponent, two words ahead of the data
  assign next_position = position - 8'(OFFSET) + 8'd1;
  assign high_reversed = {next_position[4], next_position[5], next_position[6], next_position[7]};

  always_ff @(posedge gated_clk) begin
    exponent <= next_position[3:0] * high_reversed;
  end

  // Octant logic and ROM, one word ahead
  assign octant = exponent[7:5];
  assign mirror = 6'd32 - {1'b0, exponent[4:0]};
  assign index = octant[0] ? mirror : {1'b0, exponent[4:0]};
  assign swap = octant[0] ^ octant[1];

  twiddle_rom #(
    .WIDTH(WIDTH)
  ) u_rom (
    .index         (index),
    .cosine        (rom_cosine),
    .sine          (rom_sine),
    .cosine_residue(rom_cosine_residue),
    .sine_residue  (rom_sine_residue)
  );

  assign coefficient[0] = swap ? rom_sine : rom_cosine;
  assign coefficient[1] = swap ? rom_cosine : rom_sine;

  // Booth recoding
  // A zero digit never has its negative flag set, which keeps its row all
  // zeros instead of all ones plus one.
  for (genvar part = 0; part < 2; part++) begin : g_recode
    logic [2*DIGITS:0] padded;

    assign padded = (2 * DIGITS + 1)'({coefficient[part], 1'b0});

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0] group;

      assign group = padded[2*i +: 3];
      assign recoded_one[part][i] = group[1] ^ group[0];
      assign recoded_two[part][i] = (group == 3'b011) || (group == 3'b100);

      if (i < DIGITS - 1) begin : g_negative
        assign recoded_negative[part][i] = group[2] & ~(group[1] & group[0]);
      end
    end
  end

  // Entry 0 of the cosine table would be 1.0, which does not fit, so that
  // case is marked as a unit coefficient instead.
  always_ff @(posedge gated_clk) begin
    digit_one <= recoded_one;
    digit_two <= recoded_two;
    digit_negative <= recoded_negative;
    magnitude_residue[0] <= (!swap && index == 6'd0) ? UNIT_RESIDUE : swap ? rom_sine_residue : rom_cosine_residue;
    magnitude_residue[1] <= (swap && index == 6'd0) ? UNIT_RESIDUE : swap ? rom_cosine_residue : rom_sine_residue;
    unit[0] <= !swap && index == 6'd0;
    unit[1] <= swap && index == 6'd0;
    negate[0] <= octant[2] ^ octant[1];
    negate[1] <= octant[2];
  end

  // Carry-save products a*c, b*s, b*c, a*s
  for (genvar slot = 0; slot < 4; slot++) begin : g_product
    localparam int OPERAND = (slot == 0 || slot == 3) ? 0 : 1;
    localparam int COEFFICIENT = (slot == 0 || slot == 2) ? 0 : 1;

    logic [PRODUCT_WIDTH-1:0] tree_sum;
    logic [PRODUCT_WIDTH-1:0] tree_carry;
    logic [PRODUCT_WIDTH-1:0] shifted;

    multiplier_booth #(
      .WIDTH(WIDTH)
    ) u_multiplier (
      .a       (in_value[OPERAND]),
      .one     (digit_one[COEFFICIENT]),
      .two     (digit_two[COEFFICIENT]),
      .negative(digit_negative[COEFFICIENT]),
      .sum     (tree_sum),
      .carry   (tree_carry)
    );

    assign shifted = PRODUCT_WIDTH'({{WIDTH{in_value[OPERAND][WIDTH-1]}}, in_value[OPERAND]} << (WIDTH - 1));

    assign partial_sum[slot] = unit[COEFFICIENT] ? shifted : tree_sum;
    assign partial_carry[slot] = unit[COEFFICIENT] ? '0 : tree_carry;
    assign partial_residue[slot] = residue_mul(in_residue[OPERAND], magnitude_residue[COEFFICIENT]);
  end

  always_ff @(posedge gated_clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
    partial_residue_q <= partial_residue;
    partial_negate_q <= negate;
  end

  // Final adders
  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      product_q[slot] <= partial_sum_q[slot] + partial_carry_q[slot];
    end
    product_residue_q <= partial_residue_q;
    product_negate_q <= partial_negate_q;
  end

  assign product_check_enable = loaded && (startup_count >= 9'(THRESHOLD + 2));

  for (genvar slot = 0; slot < 4; slot++) begin : g_product_check
    residue_check #(
      .WIDTH(PRODUCT_WIDTH)
    ) u_check (
      .clk      (clk),
      .reset    (reset),
      .enable   (product_check_enable),
      .inject   (inject[3]),
      .value    (product_q[slot]),
      .predicted(product_residue_q[slot]),
      .mismatch (product_mismatch[slot])
    );
  end

  // Combining adders and roundings
  rotation_output #(
    .WIDTH    (WIDTH),
    .THRESHOLD(THRESHOLD + 3)
  ) u_output (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .loaded         (loaded),
    .startup_count  (startup_count),
    .inject         (inject),
    .product        (product_q),
    .product_residue(product_residue_q),
    .negate_cosine  (product_negate_q[0]),
    .negate_sine    (product_negate_q[1]),
    .out_value      (out_value),
    .out_residue    (out_residue),
    .mismatch       (output_mismatch),
    .checked        (output_checked)
  );

  assign mismatch = output_mismatch | {1'b0, |product_mismatch, 3'b000};
  assign checked = output_checked | {1'b0, product_check_enable, 3'b000};

endmodule
