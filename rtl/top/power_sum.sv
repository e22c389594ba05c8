// Four-lane power adder tree with residue prediction
module power_sum #(
  parameter int POWER_WIDTH = 36
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     captured_valid,
  input  logic [3:0][POWER_WIDTH-1:0] captured_data,
  input  logic [3:0][1:0]           captured_res,
  input  logic [2:0]               inject,
  output logic [2:0]               load,
  output logic                     total_valid,
  output logic [POWER_WIDTH+1:0]   total,
  output logic [1:0]               total_res,
  output logic [2:0]               mismatch
);

  import residue_pkg::*;

  logic                   pair_valid;
  logic [POWER_WIDTH:0]   pair_low;
  logic [POWER_WIDTH:0]   pair_high;
  logic [1:0]             pair_low_res;
  logic [1:0]             pair_high_res;

  assign load = {pair_valid, captured_valid, captured_valid};

  // Lanes 0+1 and 2+3
  always_ff @(posedge clk) begin
    pair_low      <= {1'b0, captured_data[0]} + {1'b0, captured_data[1]};
    pair_high     <= {1'b0, captured_data[2]} + {1'b0, captured_data[3]};
    pair_low_res  <= residue_add(captured_res[0], captured_res[1]);
    pair_high_res <= residue_add(captured_res[2], captured_res[3]);
    total         <= {1'b0, pair_low} + {1'b0, pair_high};
    total_res     <= residue_add(pair_low_res, pair_high_res);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid  <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      pair_valid  <= captured_valid;
      total_valid <= pair_valid;
    end
  end

  // Checks
  residue_checker #(
    .WIDTH(POWER_WIDTH + 1)
  ) u_check_pair_low (
    .clk      (clk),
    .rst      (rst),
    .load     (load[0]),
    .inject   (inject[0]),
    .value    (pair_low),
    .predicted(pair_low_res),
    .mismatch (mismatch[0])
  );

  residue_checker #(
    .WIDTH(POWER_WIDTH + 1)
  ) u_check_pair_high (
    .clk      (clk),
    .rst      (rst),
    .load     (load[1]),
    .inject   (inject[1]),
    .value    (pair_high),
    .predicted(pair_high_res),
    .mismatch (mismatch[1])
  );

  residue_checker #(
    .WIDTH(POWER_WIDTH + 2)
  ) u_check_total (
    .clk      (clk),
    .rst      (rst),
    .load     (load[2]),
    .inject   (inject[2]),
    .value    (total),
    .predicted(total_res),
    .mismatch (mismatch[2])
  );

endmodule
