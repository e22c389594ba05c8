// Multiplication by W16**e with constant coefficients.
// The exponent comes from four position bits. The operands, three times each
// operand, their residues and the coefficient choice are registered first. In
// the next stage each operand is multiplied by cos(pi/8) or cos(pi/4) in one
// product and by sin(pi/8) or the unit in another, by shift and add, each
// resolved at full width by its own final adder, and every product slot picks
// one of its operand's two products, or zero. The combining adders and
// roundings follow in stages of their own, and the combining adders apply the
// signs.
module w16_multiplier #(
  parameter int WIDTH = 18,
  parameter int OFFSET = 0,
  parameter int LOW_BIT = 4,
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
  import twiddle_pkg::*;

  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  // Coefficient choices
  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] UNIT = 3'd1;
  localparam logic [2:0] COSINE_16 = 3'd2;
  localparam logic [2:0] SINE_16 = 3'd3;
  localparam logic [2:0] COSINE_32 = 3'd4;

  localparam longint COSINE_16_VALUE = twiddle_cosine(16, WIDTH);
  localparam longint SINE_16_VALUE = twiddle_sine(16, WIDTH);
  localparam longint COSINE_32_VALUE = twiddle_cosine(32, WIDTH);

  function automatic logic [1:0] choice_residue(input logic [2:0] choice);
    case (choice)
      UNIT:      return residue_scale(2'd1, WIDTH - 1);
      COSINE_16: return residue_of(COSINE_16_VALUE);
      SINE_16:   return residue_of(SINE_16_VALUE);
      COSINE_32: return residue_of(COSINE_32_VALUE);
      default:   return 2'd0;
    endcase
  endfunction

  // Products of each operand: cos(pi/8) or cos(pi/4), and sin(pi/8) or the unit
  localparam int COSINE = 0;
  localparam int SINE = 1;

  // The coefficient choice as the second stage uses it: which constant each
  // product takes, and which product (or none) each coefficient's slots take
  typedef struct packed {
    logic            use_cosine_32;
    logic            use_unit;
    logic [1:0]      from_cosine;
    logic [1:0]      from_sine;
  } select_t;

  logic                          gated_clk;
  logic [7:0]                    in_position;
  logic [1:0]                    row;
  logic [1:0]                    column;
  logic [3:0]                    exponent;
  logic [1:0][2:0]               choice;
  logic [1:0]                    choice_negate;
  select_t                       select;
  select_t                       select_q;
  logic [1:0]                    negate_q;
  logic [1:0][WIDTH-1:0]         value_q;
  logic [1:0][WIDTH+1:0]         triple;
  logic [1:0][WIDTH+1:0]         triple_q;
  logic [1:0][1:0]               residue_q;
  select_t                       operand_select_q;
  logic [1:0]                    cosine_32_q;
  logic [1:0]                    unit_q;
  logic [1:0]                    partial_negate_q;
  logic [1:0][1:0][PRODUCT_WIDTH-1:0] operand_product;
  logic [3:0][PRODUCT_WIDTH-1:0] product;
  logic [3:0][1:0]               product_residue;
  logic [3:0][PRODUCT_WIDTH-1:0] product_q;
  logic [3:0][1:0]               product_residue_q;
  logic [1:0]                    product_negate_q;
  logic                          product_check_enable;
  logic [3:0]                    product_mismatch;
  logic [4:0]                    output_mismatch;
  logic [4:0]                    output_checked;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Exponent e = (p[3] + 2*p[2]) * (2*p[1] + p[0]) of the nibble at LOW_BIT
  assign in_position = position - 8'(OFFSET);
  assign row = {in_position[LOW_BIT+2], in_position[LOW_BIT+3]};
  assign column = {in_position[LOW_BIT+1], in_position[LOW_BIT]};
  assign exponent = row * column;

  // Cosine and sine choices, and their signs
  always_comb begin
    choice = {ZERO, ZERO};
    choice_negate = 2'b00;
    case (exponent)
      4'd0: begin
        choice[0] = UNIT;
      end
      4'd1: begin
        choice = {SINE_16, COSINE_16};
      end
      4'd2: begin
        choice = {COSINE_32, COSINE_32};
      end
      4'd3: begin
        choice = {COSINE_16, SINE_16};
      end
      4'd4: begin
        choice[1] = UNIT;
      end
      4'd6: begin
        choice = {COSINE_32, COSINE_32};
        choice_negate = 2'b01;
      end
      default: begin
        choice = {SINE_16, COSINE_16};
        choice_negate = 2'b11;
      end
    endcase
  end

  // No choice pair holds both cos(pi/8) and cos(pi/4), nor both sin(pi/8) and
  // the unit, so each of an operand's two products serves every slot that
  // needs its constant.
  always_comb begin
    select.use_cosine_32 = (choice[0] == COSINE_32) || (choice[1] == COSINE_32);
    select.use_unit = (choice[0] == UNIT) || (choice[1] == UNIT);
    select.from_cosine = {(choice[1] == COSINE_16) || (choice[1] == COSINE_32),
                          (choice[0] == COSINE_16) || (choice[0] == COSINE_32)};
    select.from_sine = {(choice[1] == SINE_16) || (choice[1] == UNIT),
                        (choice[0] == SINE_16) || (choice[0] == UNIT)};
  end

  always_ff @(posedge gated_clk) begin
    select_q <= select;
    negate_q <= choice_negate;
  end

  // First stage: the operands, three times each operand, their residues and
  // the choice
  for (genvar operand = 0; operand < 2; operand++) begin : g_triple
    logic [WIDTH-1:0] operand_value;

    assign operand_value = in_value[operand];
    assign triple[operand] = {{2{operand_value[WIDTH-1]}}, operand_value}
                           + {operand_value[WIDTH-1], operand_value, 1'b0};
  end

  always_ff @(posedge gated_clk) begin
    value_q <= in_value;
    triple_q <= triple;
    residue_q <= in_residue;
    operand_select_q <= select_q;
    // Each operand's products take their constant choice from a register of
    // their own, since each choice fans out to every row of its tree. The
    // second operand's copy is held inverted, so that synthesis does not merge
    // it with the first's.
    cosine_32_q <= {~select_q.use_cosine_32, select_q.use_cosine_32};
    unit_q <= {~select_q.use_unit, select_q.use_unit};
    partial_negate_q <= negate_q;
  end

  // Second stage: each operand's two products, resolved at full width
  for (genvar operand = 0; operand < 2; operand++) begin : g_operand
    localparam bit INVERTED = (operand == 1);

    constant_product #(
      .WIDTH (WIDTH),
      .FIRST (COSINE_16_VALUE),
      .SECOND(COSINE_32_VALUE)
    ) u_cosine (
      .value        (value_q[operand]),
      .triple       (triple_q[operand]),
      .choose_second(cosine_32_q[operand] ^ INVERTED),
      .product      (operand_product[operand][COSINE])
    );

    constant_product #(
      .WIDTH (WIDTH),
      .FIRST (SINE_16_VALUE),
      .SECOND(longint'(1) << (WIDTH - 1))
    ) u_sine (
      .value        (value_q[operand]),
      .triple       (triple_q[operand]),
      .choose_second(unit_q[operand] ^ INVERTED),
      .product      (operand_product[operand][SINE])
    );
  end

  // Product slots a*c, b*s, b*c, a*s, with the residues r(operand) * r(constant)
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    localparam int OPERAND = (slot == 0 || slot == 3) ? 0 : 1;
    localparam int COEFFICIENT = (slot == 0 || slot == 2) ? 0 : 1;

    logic [1:0] constant_residue;

    assign product[slot] = ({PRODUCT_WIDTH{operand_select_q.from_cosine[COEFFICIENT]}} & operand_product[OPERAND][COSINE])
                         | ({PRODUCT_WIDTH{operand_select_q.from_sine[COEFFICIENT]}} & operand_product[OPERAND][SINE]);

    assign constant_residue = operand_select_q.from_cosine[COEFFICIENT]
                            ? choice_residue(operand_select_q.use_cosine_32 ? COSINE_32 : COSINE_16)
                            : operand_select_q.from_sine[COEFFICIENT]
                            ? choice_residue(operand_select_q.use_unit ? UNIT : SINE_16)
                            : choice_residue(ZERO);
    assign product_residue[slot] = residue_mul(residue_q[OPERAND], constant_residue);
  end

  always_ff @(posedge gated_clk) begin
    product_q <= product;
    product_residue_q <= product_residue;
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
