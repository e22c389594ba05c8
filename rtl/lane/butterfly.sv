// One radix-2 SDF butterfly stage with feedback delay DELAY.
// In the first half of every block of 2*DELAY words the input goes into the
// delay and the stage outputs what the delay returns. In the second half the
// stage adds and subtracts the delayed word and the input, outputs the rounded
// sum and sends the rounded difference back into the delay. Every adder,
// rounding and memory word is checked against its residue prediction.
module butterfly #(
  parameter int WIDTH = 18,
  parameter int DELAY = 128,
  parameter int OFFSET = 0,
  parameter int THRESHOLD = 129
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_enable,
  input  logic                  test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  advance,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  loaded,
  input  logic [7:0]            position,
  input  logic [8:0]            startup_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]            inject,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][WIDTH-1:0] in_value,
  input  logic [1:0][1:0]       in_residue,
  output logic [1:0][WIDTH-1:0] out_value,
  output logic [1:0][1:0]       out_residue,
  output logic [4:0]            mismatch,
  output logic [4:0]            checked
);

  import residue_pkg::*;

  // Registers inside the feedback loop: read register, adder and rounding for
  // the register files, adder and rounding for long flop delays, and one
  // register for the shortest delays, where add and round share a cycle.
  localparam int LOOP_REGISTERS = (DELAY >= 32) ? 3 : (DELAY >= 4) ? 2 : 1;
  localparam int STORED_WORDS = DELAY - LOOP_REGISTERS;
  localparam int HALF_BIT = $clog2(DELAY);
  localparam int WORD_WIDTH = 2 * WIDTH + 4;
  localparam int ROUND_DEPTH = (LOOP_REGISTERS == 1) ? 1 : 2;

  logic                  gated_clk;
  logic [7:0]            in_position;
  logic                  first_half;
  logic [1:0][WIDTH-1:0] delayed_value;
  logic [1:0][1:0]       delayed_residue;
  logic [1:0][WIDTH:0]   sum;
  logic [1:0][WIDTH:0]   difference;
  logic [1:0][1:0]       sum_residue;
  logic [1:0][1:0]       difference_residue;
  logic [1:0][WIDTH:0]   round_sum_in;
  logic [1:0][WIDTH:0]   round_difference_in;
  logic [1:0][1:0]       round_sum_residue_in;
  logic [1:0][1:0]       round_difference_residue_in;
  logic [1:0][WIDTH-1:0] rounded_sum;
  logic [1:0][WIDTH-1:0] rounded_difference;
  logic [1:0][1:0]       rounded_sum_residue;
  logic [1:0][1:0]       rounded_difference_residue;
  logic [1:0][WIDTH-1:0] feedback_value;
  logic [1:0][1:0]       feedback_residue;
  logic [WORD_WIDTH-1:0] feedback_word;
  logic [WORD_WIDTH-1:0] delayed_word;
  logic                  adder_check_enable;
  logic                  round_check_enable;
  logic                  memory_check_enable;
  logic [3:0]            adder_mismatch;
  logic [3:0]            round_mismatch;
  logic                  memory_mismatch;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Block half of the next input word
  assign in_position = position - 8'(OFFSET);

  always_ff @(posedge gated_clk) begin
    first_half <= ~in_position[HALF_BIT];
  end

  // Adders
  // In the first half both paths double a word, which the rounding halves
  // again exactly. New words thus reach the delay through the same registers
  // as the differences, and the delay's output leaves through the sum path.
  for (genvar part = 0; part < 2; part++) begin : g_adder
    logic [WIDTH:0] a;
    logic [WIDTH:0] b;

    assign a = {delayed_value[part][WIDTH-1], delayed_value[part]};
    assign b = {in_value[part][WIDTH-1], in_value[part]};

    assign sum[part] = first_half ? {delayed_value[part], 1'b0} : a + b;
    assign difference[part] = first_half ? {in_value[part], 1'b0} : a - b;
    assign sum_residue[part] = first_half ? residue_add(delayed_residue[part], delayed_residue[part])
                                          : residue_add(delayed_residue[part], in_residue[part]);
    assign difference_residue[part] = first_half ? residue_add(in_residue[part], in_residue[part])
                                                 : residue_sub(delayed_residue[part], in_residue[part]);
  end

  if (LOOP_REGISTERS >= 2) begin : g_adder_register
    logic [1:0][WIDTH:0] sum_q;
    logic [1:0][WIDTH:0] difference_q;
    logic [1:0][1:0]     sum_residue_q;
    logic [1:0][1:0]     difference_residue_q;

    always_ff @(posedge gated_clk) begin
      sum_q <= sum;
      difference_q <= difference;
      sum_residue_q <= sum_residue;
      difference_residue_q <= difference_residue;
    end

    assign round_sum_in = sum_q;
    assign round_difference_in = difference_q;
    assign round_sum_residue_in = sum_residue_q;
    assign round_difference_residue_in = difference_residue_q;

    // Adder checks
    for (genvar part = 0; part < 2; part++) begin : g_check
      residue_check #(
        .WIDTH(WIDTH + 1)
      ) u_check_sum (
        .clk      (clk),
        .reset    (reset),
        .enable   (adder_check_enable),
        .inject   (inject[1]),
        .value    (sum_q[part]),
        .predicted(sum_residue_q[part]),
        .mismatch (adder_mismatch[2*part])
      );

      residue_check #(
        .WIDTH(WIDTH + 1)
      ) u_check_difference (
        .clk      (clk),
        .reset    (reset),
        .enable   (adder_check_enable),
        .inject   (inject[1]),
        .value    (difference_q[part]),
        .predicted(difference_residue_q[part]),
        .mismatch (adder_mismatch[2*part+1])
      );
    end
  end else begin : g_adder_direct
    assign round_sum_in = sum;
    assign round_difference_in = difference;
    assign round_sum_residue_in = sum_residue;
    assign round_difference_residue_in = difference_residue;
    assign adder_mismatch = '0;
  end

  // Roundings
  for (genvar part = 0; part < 2; part++) begin : g_round
    round_half #(
      .INPUT_WIDTH (WIDTH + 1),
      .SHIFT       (1),
      .OUTPUT_WIDTH(WIDTH)
    ) u_round_sum (
      .value         (round_sum_in[part]),
      .value_residue (round_sum_residue_in[part]),
      .result        (rounded_sum[part]),
      .result_residue(rounded_sum_residue[part])
    );

    round_half #(
      .INPUT_WIDTH (WIDTH + 1),
      .SHIFT       (1),
      .OUTPUT_WIDTH(WIDTH)
    ) u_round_difference (
      .value         (round_difference_in[part]),
      .value_residue (round_difference_residue_in[part]),
      .result        (rounded_difference[part]),
      .result_residue(rounded_difference_residue[part])
    );
  end

  always_ff @(posedge gated_clk) begin
    out_value <= rounded_sum;
    out_residue <= rounded_sum_residue;
    feedback_value <= rounded_difference;
    feedback_residue <= rounded_difference_residue;
  end

  // Rounding checks
  for (genvar part = 0; part < 2; part++) begin : g_round_check
    residue_check #(
      .WIDTH(WIDTH)
    ) u_check_sum (
      .clk      (clk),
      .reset    (reset),
      .enable   (round_check_enable),
      .inject   (inject[2]),
      .value    (out_value[part]),
      .predicted(out_residue[part]),
      .mismatch (round_mismatch[2*part])
    );

    residue_check #(
      .WIDTH(WIDTH)
    ) u_check_difference (
      .clk      (clk),
      .reset    (reset),
      .enable   (round_check_enable),
      .inject   (inject[2]),
      .value    (feedback_value[part]),
      .predicted(feedback_residue[part]),
      .mismatch (round_mismatch[2*part+1])
    );
  end

  // Feedback delay
  assign feedback_word = {feedback_value[0], feedback_residue[0], feedback_value[1], feedback_residue[1]};

  if (LOOP_REGISTERS == 3) begin : g_memory
    delay_memory #(
      .WIDTH(WIDTH),
      .DEPTH(STORED_WORDS)
    ) u_delay (
      .clk         (clk),
      .gated_clk   (gated_clk),
      .reset       (reset),
      .advance     (advance),
      .write_word  (feedback_word),
      .read_word   (delayed_word),
      .check_enable(memory_check_enable),
      .inject      (inject[4]),
      .mismatch    (memory_mismatch)
    );
  end else begin : g_flops
    delay_flops #(
      .WORD_WIDTH(WORD_WIDTH),
      .DEPTH     (STORED_WORDS)
    ) u_delay (
      .gated_clk (gated_clk),
      .write_word(feedback_word),
      .read_word (delayed_word)
    );

    assign memory_mismatch = 1'b0;
  end

  assign delayed_value[0] = delayed_word[2*WIDTH+3:WIDTH+4];
  assign delayed_residue[0] = delayed_word[WIDTH+3:WIDTH+2];
  assign delayed_value[1] = delayed_word[WIDTH+1:2];
  assign delayed_residue[1] = delayed_word[1:0];

  // Check enables
  assign memory_check_enable = loaded && (startup_count >= 9'(THRESHOLD)) && (LOOP_REGISTERS == 3);
  assign adder_check_enable = loaded && (startup_count >= 9'(THRESHOLD + 1)) && (LOOP_REGISTERS >= 2);
  assign round_check_enable = loaded && (startup_count >= 9'(THRESHOLD + ROUND_DEPTH));

  assign mismatch = {memory_mismatch, 1'b0, |round_mismatch, |adder_mismatch, 1'b0};
  assign checked = {memory_check_enable, 1'b0, round_check_enable, adder_check_enable, 1'b0};

endmodule
