// Shift random bits through every scan chain of the stitched fft_lane netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED_BITS = 300;

  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  fft_lane dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .in_valid        (1'b0),
    .in_last         (1'b0),
    .in_i            (16'd0),
    .in_q            (16'd0),
    .in_i_res        (2'd0),
    .in_q_res        (2'd0),
    .fc_adv          (1'b0),
    .fc_zero         (1'b0),
    .cfg_inject      (1'b0),
    .cfg_inject_class(3'd0),
    .pwr_valid       (),
    .pwr_first       (),
    .pwr_data        (),
    .pwr_res         (),
    .flt_class       (),
    .st_overflow     (),
    .st_underflow    (),
    .st_framing      (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain lengths and polarity from the stitch report
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int value;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Shift and compare
  logic [CHAINS-1:0] sent [MAX_LENGTH + COMPARED_BITS];
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors = 0;
  int total_compared = 0;
  int first;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end
    #1;

    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge clk);

      // Bit that entered length cycles ago is at scan_out now
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = cycle - length[chain];
        if (first >= 0 && compared[chain] < COMPARED_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[first][chain] ^ inverted[chain][0])) begin
            if (errors[chain] < 4) begin
              $display("SCAN SHIFT: chain %0d bit %0d is %b, %b expected", chain, first,
                       scan_out[chain], sent[first][chain] ^ inverted[chain][0]);
            end
            errors[chain]++;
          end
        end
      end

      sent[cycle] = $urandom;
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN SHIFT: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], errors[chain]);
      total_errors += errors[chain];
      total_compared += compared[chain];
    end
    if (total_errors == 0 && total_compared == CHAINS * COMPARED_BITS) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
