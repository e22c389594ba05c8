// Residue compare of a registered result, mismatch registered one cycle later
module residue_checker #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic             inject,
  input  logic [WIDTH-1:0] value,
  input  logic [1:0]       predicted,
  output logic             mismatch
);

  logic       checking;
  logic       injected;
  logic [1:0] actual;
  logic [1:0] expected;

  // Aligned with the result register
  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      injected <= 1'b0;
    end else begin
      checking <= load;
      injected <= load & inject;
    end
  end

  mod3_unsigned #(
    .WIDTH(WIDTH)
  ) u_residue (
    .value  (value),
    .residue(actual)
  );

  assign expected = predicted ^ {1'b0, injected};

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= checking & (actual != expected);
    end
  end

endmodule
