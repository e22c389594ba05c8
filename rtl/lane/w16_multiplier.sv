// Multiplication by W16**e with constant coefficients.
// The exponent comes from four position bits. Each operand is multiplied by
// the three constants cos(pi/8), sin(pi/8) and cos(pi/4) by shift and add, and
// every product slot picks one of them in carry-save form, the operand shifted
// into place for a unit coefficient, or zero. Final adders, combining adders
// and roundings follow in stages of their own, and the combining adders apply
// the signs.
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

  logic                          gated_clk;
  logic [7:0]                    in_position;
  logic [1:0]                    row;
  logic [1:0]                    column;
  logic [3:0]                    exponent;
  logic [1:0][2:0]               choice;
  logic [1:0]                    choice_negate;
  logic [1:0][2:0]               choice_q;
  logic [1:0]                    negate_q;
  logic [1:0][2:0][PRODUCT_WIDTH-1:0] constant_sum;
  logic [1:0][2:0][PRODUCT_WIDTH-1:0] constant_carry;
  logic [3:0][PRODUCT_WIDTH-1:0] partial_sum;
  logic [3:0][PRODUCT_WIDTH-1:0] partial_carry;
  logic [3:0][1:0]               partial_residue;
  logic [3:0][PRODUCT_WIDTH-1:0] partial_sum_q;
  logic [3:0][PRODUCT_WIDTH-1:0] partial_carry_q;
  logic [3:0][1:0]               partial_residue_q;
  logic [1:0]                    partial_negate_q;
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

  always_ff @(posedge gated_clk) begin
    choice_q <= choice;
    negate_q <= choice_negate;
  end

  // Constant products of both operands
  for (genvar operand = 0; operand < 2; operand++) begin : g_operand
    constant_product #(
      .WIDTH   (WIDTH),
      .CONSTANT(COSINE_16_VALUE)
    ) u_cosine_16 (
      .value(in_value[operand]),
      .sum  (constant_sum[operand][0]),
      .carry(constant_carry[operand][0])
    );

    constant_product #(
      .WIDTH   (WIDTH),
      .CONSTANT(SINE_16_VALUE)
    ) u_sine_16 (
      .value(in_value[operand]),
      .sum  (constant_sum[operand][1]),
      .carry(constant_carry[operand][1])
    );

    constant_product #(
      .WIDTH   (WIDTH),
      .CONSTANT(COSINE_32_VALUE)
    ) u_cosine_32 (
      .value(in_value[operand]),
      .sum  (constant_sum[operand][2]),
      .carry(constant_carry[operand][2])
    );
  end

  // Product slots a*c, b*s, b*c, a*s
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    localparam int OPERAND = (slot == 0 || slot == 3) ? 0 : 1;
    localparam int COEFFICIENT = (slot == 0 || slot == 2) ? 0 : 1;

    logic [2:0]               slot_choice;
    logic [PRODUCT_WIDTH-1:0] shifted;
    logic [PRODUCT_WIDTH-1:0] selected_sum;
    logic [PRODUCT_WIDTH-1:0] selected_carry;

    assign slot_choice = choice_q[COEFFICIENT];
    assign shifted = PRODUCT_WIDTH'({{WIDTH{in_value[OPERAND][WIDTH-1]}}, in_value[OPERAND]} << (WIDTH - 1));

    assign selected_sum = (slot_choice == UNIT) ? shifted
                        : (slot_choice == COSINE_16) ? constant_sum[OPERAND][0]
                        : (slot_choice == SINE_16) ? constant_sum[OPERAND][1]
                        : (slot_choice == COSINE_32) ? constant_sum[OPERAND][2]
                        : '0;
    assign selected_carry = (slot_choice == COSINE_16) ? constant_carry[OPERAND][0]
                          : (slot_choice == SINE_16) ? constant_carry[OPERAND][1]
                          : (slot_choice == COSINE_32) ? constant_carry[OPERAND][2]
                          : '0;

    assign partial_sum[slot] = selected_sum;
    assign partial_carry[slot] = selected_carry;
    assign partial_residue[slot] = residue_mul(in_residue[OPERAND], choice_residue(slot_choice));
  end

  always_ff @(posedge gated_clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
    partial_residue_q <= partial_residue;
    partial_negate_q <= negate_q;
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
