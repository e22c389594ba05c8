// CFAR noise sum, threshold product, decision and detection word.
// The noise estimate is lead + trail in its own register. The product with
// alpha takes three stages: four partial products with two bits of alpha
// each, then two pair sums, then the product. A bin is detected when 16 x[k]
// exceeds the product, and every word that entered the window retires at the
// last stage, detected or not.
module cfar_threshold #(
  parameter int VALUE_WIDTH = 40,
  parameter int SUM_WIDTH = 44
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   sums_valid,
  input  logic                   output_valid,
  input  logic [7:0]             bin,
  input  logic [SUM_WIDTH-1:0]   lead,
  input  logic [1:0]             lead_res,
  input  logic [SUM_WIDTH-1:0]   trail,
  input  logic [1:0]             trail_res,
  input  logic [VALUE_WIDTH+1:0] center,
  input  logic [7:0]             alpha,
  input  logic [9:0]             range_index,

  output logic                   retire,
  output logic                   detection_valid,
  output logic [63:0]            detection,

  // Checks
  input  logic                   noise_inject,
  input  logic                   product_inject,
  output logic                   noise_load,
  output logic                   product_load,
  output logic                   noise_mismatch,
  output logic                   product_mismatch
);

  import residue_pkg::*;

  localparam int NOISE_WIDTH = SUM_WIDTH + 1;
  localparam int PARTIAL_WIDTH = NOISE_WIDTH + 2;
  localparam int PAIR_WIDTH = NOISE_WIDTH + 4;
  localparam int PRODUCT_WIDTH = NOISE_WIDTH + 8;
  localparam int STAGES = 5;
  localparam int WORD_WIDTH = VALUE_WIDTH + 2;
  localparam int POWER_FIELD = 44;

  logic [STAGES-1:1]                 stage_valid;
  logic [STAGES-1:1]                 stage_output;
  logic [STAGES-1:1][7:0]            stage_bin;
  logic [STAGES-1:1][WORD_WIDTH-1:0] stage_center;
  logic [NOISE_WIDTH-1:0]            noise;
  logic [1:0]                        noise_res;
  logic [3:0][PARTIAL_WIDTH-1:0]     partial;
  logic [1:0]                        partial_res;
  logic [PAIR_WIDTH-1:0]             pair_low;
  logic [PAIR_WIDTH-1:0]             pair_high;
  logic [1:0]                        pair_res;
  logic [PRODUCT_WIDTH-1:0]          product;
  logic [1:0]                        product_res;
  logic [1:0]                        alpha_res;
  logic [1:0]                        range_res;
  logic [1:0]                        bin_res;
  logic [1:0]                        fields_res;
  logic [PRODUCT_WIDTH-1:0]          scaled_center;
  logic [VALUE_WIDTH-1:0]            center_value;

  // Valid, bin and center alongside the arithmetic
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= '0;
      stage_output <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:1], sums_valid};
      stage_output <= {stage_output[STAGES-2:1], output_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_bin    <= {stage_bin[STAGES-2:1], bin};
    stage_center <= {stage_center[STAGES-2:1], center};
  end

  // Noise estimate
  assign noise_load = sums_valid;

  always_ff @(posedge clk) begin
    noise     <= {1'b0, lead} + {1'b0, trail};
    noise_res <= residue_add(lead_res, trail_res);
  end

  residue_checker #(
    .WIDTH(NOISE_WIDTH)
  ) u_check_noise (
    .clk      (clk),
    .rst      (rst),
    .load     (noise_load),
    .inject   (noise_inject),
    .value    (noise),
    .predicted(noise_res),
    .mismatch (noise_mismatch)
  );

  // Threshold product
  mod3_unsigned #(
    .WIDTH(8)
  ) u_alpha_residue (
    .value  (alpha),
    .residue(alpha_res)
  );

  for (genvar part = 0; part < 4; part++) begin : g_partial
    always_ff @(posedge clk) begin
      partial[part] <= PARTIAL_WIDTH'(noise) * PARTIAL_WIDTH'(alpha[2*part+1:2*part]);
    end
  end

  always_ff @(posedge clk) begin
    partial_res <= residue_mul(noise_res, alpha_res);
  end

  always_ff @(posedge clk) begin
    pair_low  <= {2'd0, partial[0]} + {partial[1], 2'd0};
    pair_high <= {2'd0, partial[2]} + {partial[3], 2'd0};
    pair_res  <= partial_res;
  end

  always_ff @(posedge clk) begin
    product     <= {4'd0, pair_low} + {pair_high, 4'd0};
    product_res <= pair_res;
  end

  assign product_load = stage_valid[3];

  residue_checker #(
    .WIDTH(PRODUCT_WIDTH)
  ) u_check_product (
    .clk      (clk),
    .rst      (rst),
    .load     (product_load),
    .inject   (product_inject),
    .value    (product),
    .predicted(product_res),
    .mismatch (product_mismatch)
  );

  // Decision and detection word
  assign center_value  = stage_center[STAGES-1][WORD_WIDTH-1:2];
  assign scaled_center = {{(PRODUCT_WIDTH - VALUE_WIDTH - 4){1'b0}}, center_value, 4'd0};

  mod3_unsigned #(
    .WIDTH(10)
  ) u_range_residue (
    .value  (range_index),
    .residue(range_res)
  );

  mod3_unsigned #(
    .WIDTH(8)
  ) u_bin_residue (
    .value  (stage_bin[STAGES-2]),
    .residue(bin_res)
  );

  // Residue of the range and bin fields, one stage ahead of the word
  always_ff @(posedge clk) begin
    fields_res <= residue_add(range_res, bin_res);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire          <= 1'b0;
      detection_valid <= 1'b0;
    end else begin
      retire          <= stage_valid[STAGES-1];
      detection_valid <= stage_output[STAGES-1] & (scaled_center > product);
    end
  end

  // Bits 63:2 weigh 4**n, so the word's residue is the sum of its fields' residues
  always_ff @(posedge clk) begin
    detection <= {range_index,
                  stage_bin[STAGES-1],
                  {(POWER_FIELD - VALUE_WIDTH){1'b0}},
                  center_value,
                  residue_add(fields_res, stage_center[STAGES-1][1:0])};
  end

endmodule
