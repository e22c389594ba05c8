// Scan shift through every chain of fft_top with the four fft_lane netlists inside
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int RING_CHAIN = 23;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED_BITS = 300;
  localparam int CYCLES = MAX_LENGTH + COMPARED_BITS;
  localparam int LONGEST_RUN = 32;

  // Shift clocks
  // ring_clk runs at 13 ns instead of 10 ns. A chain on the wrong clock, or one
  // that crosses between the clocks, then loses or repeats bits.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5.0 clk = ~clk;
  always #6.5 ring_clk = ~ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fft_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .cube0_valid   (1'b0),
    .cube0_ready   (),
    .cube0_last    (1'b0),
    .cube0_i       (16'd0),
    .cube0_q       (16'd0),
    .cube0_i_res   (2'd0),
    .cube0_q_res   (2'd0),
    .cube1_valid   (1'b0),
    .cube1_ready   (),
    .cube1_last    (1'b0),
    .cube1_i       (16'd0),
    .cube1_q       (16'd0),
    .cube1_i_res   (2'd0),
    .cube1_q_res   (2'd0),
    .cube2_valid   (1'b0),
    .cube2_ready   (),
    .cube2_last    (1'b0),
    .cube2_i       (16'd0),
    .cube2_q       (16'd0),
    .cube2_i_res   (2'd0),
    .cube2_q_res   (2'd0),
    .cube3_valid   (1'b0),
    .cube3_ready   (),
    .cube3_last    (1'b0),
    .cube3_i       (16'd0),
    .cube3_q       (16'd0),
    .cube3_i_res   (2'd0),
    .cube3_q_res   (2'd0),
    .det_valid     (),
    .det_ready     (1'b0),
    .det_data      (),
    .fault_code    (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Expected chains
  int length [CHAINS];
  int inverted [CHAINS];
  int longest [2];
  int value;

  // Pattern in and bits out, by cycle of the chain's clock
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int cycles [2];

  // Shift every chain of one clock until its longest chain has delivered COMPARED_BITS
  // The pattern holds each value for a random run of 1 to LONGEST_RUN cycles.
  // Random bits in every cycle toggle all the logic behind the flops and make
  // the run several times slower, while any wrong length still shows at every
  // change of value.
  int run_left [CHAINS];

  task automatic shift(input int ring);
    for (int cycle = 0; cycle < longest[ring] + COMPARED_BITS; cycle++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == (ring == 1)) begin
          seen[cycle][chain] = scan_out[chain];
          if (run_left[chain] == 0) begin
            scan_in[chain] = ~scan_in[chain];
            run_left[chain] = 1 + $urandom % LONGEST_RUN;
          end
          run_left[chain]--;
          sent[cycle][chain] = scan_in[chain];
        end
      end
      cycles[ring] = cycle + 1;
    end
  endtask

  // Shortest delay and polarity at which scan_out repeats scan_in, or 0
  // The loops end on a flag because Icarus 13 crashes on a return from inside them.
  int found_inverted;

  function automatic int delay_found(input int chain, input int count);
    int found = 0;
    int match;
    for (int delay = 1; delay + 64 <= count && found == 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
        match = 1;
        for (int cycle = delay; cycle < count && match; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) begin
            match = 0;
          end
        end
        if (match) begin
          found = delay;
          found_inverted = polarity;
        end
      end
    end
    return found;
  endfunction

  int errors [CHAINS];
  int compared [CHAINS];
  int failed = 0;
  int ring;
  int delay;
  logic expected;

  initial begin
    longest[0] = 0;
    longest[1] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      run_left[chain] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      ring = chain == RING_CHAIN;
      if (length[chain] > longest[ring]) begin
        longest[ring] = length[chain];
      end
    end
    #1;

    // Both clocks shift at once
    fork
      shift(0);
      shift(1);
    join

    // The bit sent in cycle n leaves in cycle n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      ring = chain == RING_CHAIN;
      errors[chain] = 0;
      compared[chain] = 0;
      for (int cycle = length[chain]; cycle < cycles[ring]; cycle++) begin
        expected = sent[cycle - length[chain]][chain] ^ inverted[chain][0];
        compared[chain]++;
        if (seen[cycle][chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("SCAN SHIFT: chain %0d bit %0d is %b, %b expected", chain,
                     cycle - length[chain], seen[cycle][chain], expected);
          end
          errors[chain]++;
        end
      end
      $display("SCAN SHIFT: chain %0d on %0s, %0d flops, %0s, %0d bits compared, %0d wrong", chain,
               ring ? "ring_clk" : "clk", length[chain], inverted[chain] ? "inverted" : "not inverted",
               compared[chain], errors[chain]);

      // Name what the broken chain does instead
      if (errors[chain] != 0 || compared[chain] < COMPARED_BITS) begin
        failed++;
        delay = delay_found(chain, cycles[ring]);
        if (delay == 0) begin
          $display("SCAN SHIFT: chain %0d does not pass the pattern at any length", chain);
        end else begin
          $display("SCAN SHIFT: chain %0d shifts like %0d flops, %0s", chain, delay,
                   found_inverted ? "inverted" : "not inverted");
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
