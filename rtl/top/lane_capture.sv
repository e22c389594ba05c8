// Capture of one lane's power word and recheck of its residue
module lane_capture #(
  parameter int POWER_WIDTH = 36
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pwr_valid,
  input  logic                   pwr_first,
  input  logic [POWER_WIDTH-1:0] pwr_data,
  input  logic [1:0]             pwr_res,
  input  logic                   inject,
  output logic                   captured_valid,
  output logic                   captured_first,
  output logic [POWER_WIDTH-1:0] captured_data,
  output logic [1:0]             captured_res,
  output logic                   mismatch
);

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= pwr_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_first <= pwr_first;
    captured_data  <= pwr_data;
    captured_res   <= pwr_res;
  end

  residue_checker #(
    .WIDTH(POWER_WIDTH)
  ) u_check (
    .clk      (clk),
    .rst      (rst),
    .load     (pwr_valid),
    .inject   (inject),
    .value    (captured_data),
    .predicted(captured_res),
    .mismatch (mismatch)
  );

endmodule
