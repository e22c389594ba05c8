// Combining adders and roundings of a complex rotation
//
// The four products get their signs here and are summed in pairs at 2W+1
// bits. Each sum is registered and checked, then rounded to W bits by
// round_half, registered and checked again.
module rotation_output #(
  parameter int WIDTH = 18,
  parameter int THRESHOLD = 0
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    reset,
  input  logic                    loaded,
  input  logic [8:0]              startup_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]              inject,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][2*WIDTH-1:0] product,
  input  logic [3:0][1:0]         product_residue,
  input  logic                    negate_cosine,
  input  logic                    negate_sine,
  output logic [1:0][WIDTH-1:0]   out_value,
  output logic [1:0][1:0]         out_residue,
  output logic [4:0]              mismatch,
  output logic [4:0]              checked
);

  import residue_pkg::*;

  localparam int SUM_WIDTH = 2 * WIDTH + 1;
  localparam int LEVELS = $clog2(SUM_WIDTH);

  logic [1:0][SUM_WIDTH-1:0] combined;
  logic [1:0][1:0]           combined_residue;
  logic [1:0][SUM_WIDTH-1:0] combined_q;
  logic [1:0][1:0]           combined_residue_q;
  logic [1:0][WIDTH-1:0]     rounded;
  logic [1:0][1:0]           rounded_residue;
  logic                      combine_check_enable;
  logic                      round_check_enable;
  logic [1:0]                combine_mismatch;
  logic [1:0]                round_mismatch;

  // Combining adders
  // re = a*c + b*s and im = b*c - a*s, with the products taken of the
  // coefficient magnitudes and the signs applied here. A negated term is
  // inverted and its +1 enters through the small third addend.
  for (genvar part = 0; part < 2; part++) begin : g_combine
    localparam int FIRST = (part == 0) ? 0 : 2;
    localparam int SECOND = (part == 0) ? 1 : 3;

    logic                 negate_first;
    logic                 negate_second;
    logic [SUM_WIDTH-1:0] first_term;
    logic [SUM_WIDTH-1:0] second_term;
    logic [1:0]           first_residue;
    logic [1:0]           second_residue;

    assign negate_first = negate_cosine;
    assign negate_second = (part == 0) ? negate_sine : ~negate_sine;

    logic [SUM_WIDTH-1:0] correction;
    logic [SUM_WIDTH-1:0] partial_sum;
    logic [SUM_WIDTH-1:0] partial_carry;

    assign first_term = {product[FIRST][2*WIDTH-1], product[FIRST]} ^ {SUM_WIDTH{negate_first}};
    assign second_term = {product[SECOND][2*WIDTH-1], product[SECOND]} ^ {SUM_WIDTH{negate_second}};
    assign correction = SUM_WIDTH'({negate_first & negate_second, negate_first ^ negate_second});

    carry_save_tree #(
      .ROWS (3),
      .WIDTH(SUM_WIDTH)
    ) u_rows (
      .rows ({correction, second_term, first_term}),
      .sum  (partial_sum),
      .carry(partial_carry)
    );

    // Final adder
    // Synthesis maps a + to a Kogge-Stone tree (147 merges at W = 17),
    // so we write out a Sklansky tree instead. It has 85 merges and the same
    // six levels, at the cost of a higher fanout on the upper levels.
    logic [LEVELS:0][SUM_WIDTH-1:0] group_generate;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS:0][SUM_WIDTH-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */

    assign group_generate[0] = partial_sum & partial_carry;
    assign group_propagate[0] = partial_sum ^ partial_carry;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      for (genvar i = 0; i < SUM_WIDTH; i++) begin : g_bit
        localparam int LOWER = ((i >> (level - 1)) << (level - 1)) - 1;

        if ((i >> (level - 1)) % 2 == 1) begin : g_merge
          assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][LOWER]);
          assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][LOWER];
        end else begin : g_pass
          assign group_generate[level][i] = group_generate[level-1][i];
          assign group_propagate[level][i] = group_propagate[level-1][i];
        end
      end
    end

    assign combined[part] = group_propagate[0] ^ {group_generate[LEVELS][SUM_WIDTH-2:0], 1'b0};

    assign first_residue = negate_first ? residue_negate(product_residue[FIRST]) : product_residue[FIRST];
    assign second_residue = negate_second ? residue_negate(product_residue[SECOND]) : product_residue[SECOND];
    assign combined_residue[part] = residue_add(first_residue, second_residue);
  end

  always_ff @(posedge gated_clk) begin
    combined_q <= combined;
    combined_residue_q <= combined_residue;
  end

  // Roundings
  for (genvar part = 0; part < 2; part++) begin : g_round
    round_half #(
      .INPUT_WIDTH (SUM_WIDTH),
      .SHIFT       (WIDTH - 1),
      .OUTPUT_WIDTH(WIDTH)
    ) u_round (
      .value         (combined_q[part]),
      .value_residue (combined_residue_q[part]),
      .result        (rounded[part]),
      .result_residue(rounded_residue[part])
    );
  end

  always_ff @(posedge gated_clk) begin
    out_value <= rounded;
    out_residue <= rounded_residue;
  end

  // Checks
  assign combine_check_enable = loaded && (startup_count >= 9'(THRESHOLD));
  assign round_check_enable = loaded && (startup_count >= 9'(THRESHOLD + 1));

  for (genvar part = 0; part < 2; part++) begin : g_check
    residue_check #(
      .WIDTH(SUM_WIDTH)
    ) u_check_combine (
      .clk      (clk),
      .reset    (reset),
      .enable   (combine_check_enable),
      .inject   (inject[1]),
      .value    (combined_q[part]),
      .predicted(combined_residue_q[part]),
      .mismatch (combine_mismatch[part])
    );

    residue_check #(
      .WIDTH(WIDTH)
    ) u_check_round (
      .clk      (clk),
      .reset    (reset),
      .enable   (round_check_enable),
      .inject   (inject[2]),
      .value    (out_value[part]),
      .predicted(out_residue[part]),
      .mismatch (round_mismatch[part])
    );
  end

  assign mismatch = {2'b00, |round_mismatch, |combine_mismatch, 1'b0};
  assign checked = {2'b00, round_check_enable, combine_check_enable, 1'b0};

endmodule
