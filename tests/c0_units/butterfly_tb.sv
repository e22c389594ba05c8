// butterfly against butterfly_b0, cycle for cycle
module butterfly_tb;

  localparam int WIDTH = 17;
  localparam int UNITS = 5;
  localparam int RANDOM_CYCLES = 600000;

  // Flop-delay stages of fft_lane (BF4 to BF8) with their offsets
  localparam int DELAYS[UNITS] = '{16, 8, 4, 2, 1};
  localparam int OFFSETS[UNITS] = '{236, 258, 269, 279, 283};

  // Gated clock edges from power-up after which no unit holds power-up data.
  // A second half feeds the delay's own words back, so stale words circulate
  // until a whole first half (DELAY words) has passed through the loop.
  localparam int FILL_ADVANCES = 48;

  logic                  clk = 1'b0;
  logic                  reset;
  logic                  advance;
  logic                  gate_enable;
  logic                  test_enable;
  logic                  loaded;
  logic [7:0]            position;
  logic [8:0]            startup_count;
  logic [4:0]            inject;
  logic [1:0][WIDTH-1:0] in_value;
  logic [1:0][1:0]       in_residue;

  logic [UNITS-1:0][1:0][WIDTH-1:0] c0_value;
  logic [UNITS-1:0][1:0][WIDTH-1:0] b0_value;
  logic [UNITS-1:0][1:0][1:0]       c0_residue;
  logic [UNITS-1:0][1:0][1:0]       b0_residue;
  logic [UNITS-1:0][4:0]            c0_mismatch;
  logic [UNITS-1:0][4:0]            b0_mismatch;
  logic [UNITS-1:0][4:0]            c0_checked;
  logic [UNITS-1:0][4:0]            b0_checked;

  // Adder registers as the checks see them (zero where a stage has none)
  logic [UNITS-1:0][1:0][WIDTH:0]   c0_sum;
  logic [UNITS-1:0][1:0][WIDTH:0]   b0_sum;
  logic [UNITS-1:0][1:0][WIDTH:0]   c0_difference;
  logic [UNITS-1:0][1:0][WIDTH:0]   b0_difference;
  logic [UNITS-1:0][1:0][1:0]       c0_sum_residue;
  logic [UNITS-1:0][1:0][1:0]       b0_sum_residue;
  logic [UNITS-1:0][1:0][1:0]       c0_difference_residue;
  logic [UNITS-1:0][1:0][1:0]       b0_difference_residue;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    butterfly #(
      .WIDTH(WIDTH), .DELAY(DELAYS[unit]), .OFFSET(OFFSETS[unit]), .THRESHOLD(OFFSETS[unit] + DELAYS[unit] + 1)
    ) u_c0 (
      .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
      .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
      .inject(inject), .in_value(in_value), .in_residue(in_residue),
      .out_value(c0_value[unit]), .out_residue(c0_residue[unit]),
      .mismatch(c0_mismatch[unit]), .checked(c0_checked[unit])
    );

    butterfly_b0 #(
      .WIDTH(WIDTH), .DELAY(DELAYS[unit]), .OFFSET(OFFSETS[unit]), .THRESHOLD(OFFSETS[unit] + DELAYS[unit] + 1)
    ) u_b0 (
      .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
      .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
      .inject(inject), .in_value(in_value), .in_residue(in_residue),
      .out_value(b0_value[unit]), .out_residue(b0_residue[unit]),
      .mismatch(b0_mismatch[unit]), .checked(b0_checked[unit])
    );

    if (DELAYS[unit] >= 4) begin : g_adder_probe
      assign c0_sum[unit] = u_c0.g_adder_register.sum_q;
      assign b0_sum[unit] = u_b0.g_adder_register.sum_q;
      assign c0_difference[unit] = u_c0.g_adder_register.difference_q;
      assign b0_difference[unit] = u_b0.g_adder_register.difference_q;
      assign c0_sum_residue[unit] = u_c0.g_adder_register.sum_residue_q;
      assign b0_sum_residue[unit] = u_b0.g_adder_register.sum_residue_q;
      assign c0_difference_residue[unit] = u_c0.g_adder_register.difference_residue_q;
      assign b0_difference_residue[unit] = u_b0.g_adder_register.difference_residue_q;
    end else begin : g_no_adder_register
      assign c0_sum[unit] = '0;
      assign b0_sum[unit] = '0;
      assign c0_difference[unit] = '0;
      assign b0_difference[unit] = '0;
      assign c0_sum_residue[unit] = '0;
      assign b0_sum_residue[unit] = '0;
      assign c0_difference_residue[unit] = '0;
      assign b0_difference_residue[unit] = '0;
    end
  end

  always #5 clk = ~clk;

  int  errors = 0;
  int  compared = 0;
  int  compared_data = 0;
  int  advances = 0;
  bit  comparing = 1'b0;
  int  mismatch_seen[UNITS][5];
  int  checked_seen[UNITS][5];
  int  resets_seen = 0;
  int  injects_seen[5];

  function automatic logic [1:0] residue_of(input logic [WIDTH-1:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    return 2'(((signed_value % 3) + 3) % 3);
  endfunction

  // Data ports and adder registers once the flops have been loaded, control
  // ports from the first reset on. The delay flops have no reset, and C0
  // holds some of them inverted, so their power-up contents differ.
  task automatic compare_outputs();
    bit data_ready;
    data_ready = advances >= FILL_ADVANCES;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (c0_mismatch[unit] !== b0_mismatch[unit] || c0_checked[unit] !== b0_checked[unit]
          || (data_ready && (c0_value[unit] !== b0_value[unit] || c0_residue[unit] !== b0_residue[unit]
                             || c0_sum[unit] !== b0_sum[unit] || c0_difference[unit] !== b0_difference[unit]
                             || c0_sum_residue[unit] !== b0_sum_residue[unit]
                             || c0_difference_residue[unit] !== b0_difference_residue[unit]))) begin
        errors++;
        if (errors == 1) begin
          $display("COMPARE FAIL cycle %0d delay %0d: value %h/%h residue %h/%h mismatch %b/%b checked %b/%b sum %h/%h difference %h/%h",
                   compared, DELAYS[unit], c0_value[unit], b0_value[unit], c0_residue[unit], b0_residue[unit],
                   c0_mismatch[unit], b0_mismatch[unit], c0_checked[unit], b0_checked[unit],
                   c0_sum[unit], b0_sum[unit], c0_difference[unit], b0_difference[unit]);
        end
      end
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        mismatch_seen[unit][bit_index] += int'(c0_mismatch[unit][bit_index]);
        checked_seen[unit][bit_index] += int'(c0_checked[unit][bit_index]);
      end
    end
    compared++;
    compared_data += int'(data_ready);
  endtask

  always @(negedge clk) begin
    if (comparing) begin
      compare_outputs();
    end
  end

  // Lane control as fft_lane drives it: the gate opens on an advance or in
  // reset, loaded is the registered advance, and position and start-up count
  // step on an advance.
  always @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      position <= '0;
      startup_count <= '0;
    end else begin
      loaded <= advance;
      if (advance) begin
        position <= position + 1'b1;
      end
      if (advance && startup_count != '1) begin
        startup_count <= startup_count + 1'b1;
      end
    end
    if (gate_enable) begin
      advances++;
    end
  end

  assign gate_enable = advance | reset;

  task automatic drive_value(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    in_value[0] = a;
    in_value[1] = b;
    in_residue[0] = residue_of(a);
    in_residue[1] = residue_of(b);
  endtask

  function automatic logic [WIDTH-1:0] corner(input int kind);
    case (kind % 6)
      0: return {1'b1, {(WIDTH - 1){1'b0}}};
      1: return {1'b0, {(WIDTH - 1){1'b1}}};
      2: return '0;
      3: return '1;
      4: return WIDTH'(1);
      default: return {1'b1, {(WIDTH - 2){1'b0}}, 1'b1};
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] random_operand();
    int kind;
    kind = $urandom_range(0, 11);
    if (kind < 6) begin
      return corner(kind);
    end
    return WIDTH'($urandom);
  endfunction

  int seed = 1;
  int pick;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    advance = 1'b0;
    test_enable = 1'b0;
    inject = '0;
    drive_value('0, '0);

    repeat (8) @(posedge clk);
    #1;
    reset = 1'b0;
    comparing = 1'b1;

    // Full-scale corners: every pair of corner operands at every position
    // of a block, for both components
    for (int pass = 0; pass < 36; pass++) begin
      for (int at = 0; at < 256; at++) begin
        @(posedge clk);
        #1;
        advance = 1'b1;
        drive_value(corner(pass + at), corner(pass / 6 + at));
      end
    end

    // Random traffic with advance gaps, mid-stream resets, scan enable,
    // wrong residues (code 3 among them) and injections on every bit
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      pick = $urandom_range(0, 9999);
      reset = (pick < 2) || (reset && pick < 7000);
      resets_seen += int'(pick < 2);
      advance = ($urandom_range(0, 9) < 8);
      test_enable = ($urandom_range(0, 199) == 0);
      drive_value(random_operand(), random_operand());
      if ($urandom_range(0, 49) == 0) begin
        in_residue[$urandom_range(0, 1)] = 2'($urandom_range(0, 3));
      end
      inject = ($urandom_range(0, 19) == 0) ? 5'($urandom) : '0;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        injects_seen[bit_index] += int'(inject[bit_index]);
      end
    end
    reset = 1'b0;
    advance = 1'b1;
    repeat (8) @(posedge clk);
    #1;

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("delay %0d: mismatch bits 1, 2 set %0d, %0d cycles; checked bits 1, 2 set %0d, %0d cycles", DELAYS[unit],
               mismatch_seen[unit][1], mismatch_seen[unit][2], checked_seen[unit][1], checked_seen[unit][2]);
    end
    $display("%0d cycles compared (%0d with data), %0d resets, injections on bits 0 to 4: %0d %0d %0d %0d %0d, %0d differences",
             compared, compared_data, resets_seen, injects_seen[0], injects_seen[1], injects_seen[2], injects_seen[3],
             injects_seen[4], errors);
    if (errors == 0) begin
      $display("COMPARE PASS cycles %0d", compared);
    end else begin
      $display("COMPARE FAIL %0d differences", errors);
    end
    $finish;
  end

endmodule
