// Squared magnitude of the transform output. Each part is squared over two
// stages into square_q, and the two squares are added into the power
// register, which is the lane's pwr_data. Each square and the power are
// checked against residues carried alongside.
module power_stage #(
  parameter int WIDTH = 18,
  parameter int THRESHOLD = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   gate_enable,
  input  logic                   test_enable,
  input  logic                   loaded,
  input  logic [8:0]             startup_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]             inject,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][WIDTH-1:0]  in_value,
  input  logic [1:0][1:0]        in_residue,
  output logic [2*WIDTH-1:0]     power,
  output logic [1:0]             power_residue,
  output logic [4:0]             mismatch,
  output logic [4:0]             checked
);

  import residue_pkg::*;

  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  logic                          gated_clk;
  logic [1:0][PRODUCT_WIDTH-2:0] square;
  logic [1:0][1:0]               partial_residue_q;
  logic [1:0][PRODUCT_WIDTH-1:0] square_q;
  logic [1:0][1:0]               square_residue_q;
  logic                          square_check_enable;
  logic                          power_check_enable;
  logic [1:0]                    square_mismatch;
  logic                          power_mismatch;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Squares, with their two rows registered inside
  for (genvar part = 0; part < 2; part++) begin : g_square
    squarer #(
      .WIDTH(WIDTH)
    ) u_square (
      .clk   (gated_clk),
      .value (in_value[part]),
      .square(square[part])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      partial_residue_q[part] <= residue_mul(in_residue[part], in_residue[part]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      square_q[part] <= PRODUCT_WIDTH'(square[part]);
    end
    square_residue_q <= partial_residue_q;
  end

  // Power adder, which is the lane's output register
  always_ff @(posedge gated_clk) begin
    power <= square_q[0] + square_q[1];
    power_residue <= residue_add(square_residue_q[0], square_residue_q[1]);
  end

  // Checks
  assign square_check_enable = loaded && (startup_count >= 9'(THRESHOLD + 2));
  assign power_check_enable = loaded && (startup_count >= 9'(THRESHOLD + 3));

  for (genvar part = 0; part < 2; part++) begin : g_square_check
    residue_check #(
      .WIDTH(PRODUCT_WIDTH)
    ) u_check (
      .clk      (clk),
      .reset    (reset),
      .enable   (square_check_enable),
      .inject   (inject[3]),
      .value    (square_q[part]),
      .predicted(square_residue_q[part]),
      .mismatch (square_mismatch[part])
    );
  end

  residue_check #(
    .WIDTH (PRODUCT_WIDTH),
    .SIGNED(1'b0)
  ) u_check_power (
    .clk      (clk),
    .reset    (reset),
    .enable   (power_check_enable),
    .inject   (inject[1]),
    .value    (power),
    .predicted(power_residue),
    .mismatch (power_mismatch)
  );

  assign mismatch = {1'b0, |square_mismatch, 1'b0, power_mismatch, 1'b0};
  assign checked = {1'b0, square_check_enable, 1'b0, power_check_enable, 1'b0};

endmodule
