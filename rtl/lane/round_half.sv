// Rounding by SHIFT bits, half up, with its residue prediction
(* keep_hierarchy *)
module round_half #(
  parameter int INPUT_WIDTH = 19,
  parameter int SHIFT = 1,
  parameter int OUTPUT_WIDTH = 18
) (
  input  logic [INPUT_WIDTH-1:0]  value,
  input  logic [1:0]              value_residue,
  output logic [OUTPUT_WIDTH-1:0] result,
  output logic [1:0]              result_residue
);

  import residue_pkg::*;

  localparam int KEPT_WIDTH = INPUT_WIDTH - SHIFT;

  logic                  increment;
  logic [KEPT_WIDTH-1:0] kept;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [KEPT_WIDTH-1:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]            low_residue;

  assign increment = value[SHIFT-1];

  assign kept = value[INPUT_WIDTH-1:SHIFT];
  assign rounded = kept + KEPT_WIDTH'(increment);

  // The result keeps its low bits only. A value that does not fit then
  // differs from its prediction, which is made for the exact quotient.
  assign result = rounded[OUTPUT_WIDTH-1:0];

  mod3_unsigned #(
    .WIDTH(SHIFT)
  ) u_low_residue (
    .value  (value[SHIFT-1:0]),
    .residue(low_residue)
  );

  assign result_residue = residue_add(residue_scale(residue_sub(value_residue, low_residue), SHIFT),
                                      {1'b0, increment});

endmodule
