// Four-state run of fft_top: no control output may be X or Z after reset
`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  // Two synchronizer stages plus the registered outputs behind them, so
  // outputs are judged from the 4th rising edge after the reset pin rises
  localparam int SETTLE_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Idle inputs
  logic        cube_valid = 1'b0;
  logic        cube_last = 1'b0;
  logic [15:0] cube_word = 16'd0;
  logic [1:0]  cube_residue = 2'd0;
  logic        det_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;

  logic        cube0_ready;
  logic        cube1_ready;
  logic        cube2_ready;
  logic        cube3_ready;
  logic        det_valid;
  logic [63:0] det_data;
  logic [7:0]  fault_code;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [23:0] scan_out;

  fft_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cube0_valid   (cube_valid),
    .cube0_last    (cube_last),
    .cube0_i       (cube_word),
    .cube0_q       (cube_word),
    .cube0_i_res   (cube_residue),
    .cube0_q_res   (cube_residue),
    .cube0_ready   (cube0_ready),
    .cube1_valid   (cube_valid),
    .cube1_last    (cube_last),
    .cube1_i       (cube_word),
    .cube1_q       (cube_word),
    .cube1_i_res   (cube_residue),
    .cube1_q_res   (cube_residue),
    .cube1_ready   (cube1_ready),
    .cube2_valid   (cube_valid),
    .cube2_last    (cube_last),
    .cube2_i       (cube_word),
    .cube2_q       (cube_word),
    .cube2_i_res   (cube_residue),
    .cube2_q_res   (cube_residue),
    .cube2_ready   (cube2_ready),
    .cube3_valid   (cube_valid),
    .cube3_last    (cube_last),
    .cube3_i       (cube_word),
    .cube3_q       (cube_word),
    .cube3_i_res   (cube_residue),
    .cube3_q_res   (cube_residue),
    .cube3_ready   (cube3_ready),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .det_ready     (det_ready),
    .fault_code    (fault_code),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Judging windows
  logic core_judged = 1'b0;
  logic ring_judged = 1'b0;
  int   core_cycle = SETTLE_CYCLES;
  int   ring_cycle = SETTLE_CYCLES;
  int   failures = 0;

  // Core outputs, only the first few unknown samples printed
  always @(posedge clk) begin
    if (core_judged) begin
      core_cycle <= core_cycle + 1;
      if ((^{cube0_ready, cube1_ready, cube2_ready, cube3_ready}) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 8) begin
          $display("X CHECK: cube ready %b%b%b%b unknown at clk cycle %0d after release",
                   cube3_ready, cube2_ready, cube1_ready, cube0_ready, core_cycle);
        end
      end
      if ((^det_valid) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 8) begin
          $display("X CHECK: det_valid %b unknown at clk cycle %0d after release", det_valid, core_cycle);
        end
      end
      if ((^fault_code) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 8) begin
          $display("X CHECK: fault_code %b unknown at clk cycle %0d after release", fault_code, core_cycle);
        end
      end
    end
  end

  // Ring outputs
  always @(posedge ring_clk) begin
    if (ring_judged) begin
      ring_cycle <= ring_cycle + 1;
      if ((^ring_out_valid) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 8) begin
          $display("X CHECK: ring_out_valid %b unknown at ring_clk cycle %0d after release",
                   ring_out_valid, ring_cycle);
        end
      end
    end
  end

  // Ring reset
  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES - 1) @(negedge ring_clk);
    ring_judged = 1'b1;
  end

  // Core reset, then the idle run
  initial begin
    repeat (RESET_CYCLES * 12) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES - 1) @(negedge clk);
    core_judged = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    if (ring_cycle == SETTLE_CYCLES) begin
      $display("X CHECK: ring outputs were never judged");
      failures = failures + 1;
    end
    $display("X CHECK: judged clk cycles %0d to %0d and ring_clk cycles %0d to %0d",
             SETTLE_CYCLES, core_cycle - 1, SETTLE_CYCLES, ring_cycle - 1);
    $display("X CHECK: fault_code %b, cube ready %b%b%b%b, det_valid %b, ring_out_valid %b",
             fault_code, cube3_ready, cube2_ready, cube1_ready, cube0_ready, det_valid, ring_out_valid);
    if (failures == 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
