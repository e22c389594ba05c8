// C0 rotation output against B0's, cycle for cycle
module rotation_output_tb;

  localparam int WIDTH = 17;
  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int THRESHOLD = 12;
  localparam int FILL_EDGES = 3;
  localparam int PATTERNS = 10;

  logic                            clk = 1'b0;
  logic                            gated_clk;
  logic                            reset;
  logic                            advance;
  logic                            gate_enable;
  logic                            test_enable;
  logic                            loaded;
  logic [8:0]                      startup_count;
  logic [4:0]                      inject;
  logic [3:0][PRODUCT_WIDTH-1:0]   product;
  logic [3:0][1:0]                 product_residue;
  logic                            negate_cosine;
  logic                            negate_sine;

  logic [1:0][WIDTH-1:0]           b0_value;
  logic [1:0][1:0]                 b0_residue;
  logic [4:0]                      b0_mismatch;
  logic [4:0]                      b0_checked;
  logic [1:0][WIDTH-1:0]           c0_value;
  logic [1:0][1:0]                 c0_residue;
  logic [4:0]                      c0_mismatch;
  logic [4:0]                      c0_checked;

  int                              cycle = 0;
  int                              gated_edges = 0;
  bit                              control_valid = 1'b0;
  bit                              failed = 1'b0;
  int                              data_compared = 0;
  int                              mismatch_cycles[5] = '{default: 0};
  int                              sign_cases[4] = '{default: 0};

  always #1 clk = ~clk;

  assign gate_enable = advance | reset;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  rotation_output_b0 #(
    .WIDTH(WIDTH), .THRESHOLD(THRESHOLD)
  ) u_b0 (
    .clk(clk), .gated_clk(gated_clk), .reset(reset), .loaded(loaded),
    .startup_count(startup_count), .inject(inject),
    .product(product), .product_residue(product_residue),
    .negate_cosine(negate_cosine), .negate_sine(negate_sine),
    .out_value(b0_value), .out_residue(b0_residue),
    .mismatch(b0_mismatch), .checked(b0_checked)
  );

  rotation_output #(
    .WIDTH(WIDTH), .THRESHOLD(THRESHOLD)
  ) u_c0 (
    .clk(clk), .gated_clk(gated_clk), .reset(reset), .loaded(loaded),
    .startup_count(startup_count), .inject(inject),
    .product(product), .product_residue(product_residue),
    .negate_cosine(negate_cosine), .negate_sine(negate_sine),
    .out_value(c0_value), .out_residue(c0_residue),
    .mismatch(c0_mismatch), .checked(c0_checked)
  );

  // Advance control as in the lane
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      startup_count <= '0;
    end else begin
      loaded <= advance;
      if (advance && startup_count != '1) begin
        startup_count <= startup_count + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (gate_enable || test_enable) begin
      gated_edges <= gated_edges + 1;
    end
    if (reset) begin
      control_valid <= 1'b1;
    end
  end

  function automatic logic [1:0] residue(input logic [PRODUCT_WIDTH-1:0] value);
    longint number;
    number = longint'(signed'(value));
    return 2'(((number % 3) + 3) % 3);
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] random_product();
    return {2'($urandom), 32'($urandom)};
  endfunction

  // Most cycles keep all four products in the range that a rotation
  // produces, so that the rounding check is also seen quiet.
  function automatic logic [3:0][PRODUCT_WIDTH-1:0] random_products();
    logic [3:0][PRODUCT_WIDTH-1:0] values;
    bit                            in_range;

    in_range = $urandom_range(3) != 0;
    for (int slot = 0; slot < 4; slot++) begin
      values[slot] = random_product();
      if (in_range) begin
        values[slot] = PRODUCT_WIDTH'(signed'(values[slot][31:0]));
      end
    end
    return values;
  endfunction

  // Full-scale corners, carry chains of every length and rounding ties
  function automatic logic [PRODUCT_WIDTH-1:0] pattern(input int index);
    logic [PRODUCT_WIDTH-1:0] value;
    int                       length;

    length = int'($urandom_range(PRODUCT_WIDTH - 1));
    case (index)
      0: value = {1'b0, {(PRODUCT_WIDTH - 1){1'b1}}};
      1: value = {1'b1, {(PRODUCT_WIDTH - 1){1'b0}}};
      2: value = {1'b1, {(PRODUCT_WIDTH - 2){1'b0}}, 1'b1};
      3: value = '0;
      4: value = '1;
      5: value = (PRODUCT_WIDTH'(1) << length) - PRODUCT_WIDTH'(1);
      6: value = PRODUCT_WIDTH'(1) << length;
      7: value = ~((PRODUCT_WIDTH'(1) << length) - PRODUCT_WIDTH'(1));
      8: value = ((random_product() >> (WIDTH - 1)) << (WIDTH - 1)) | (PRODUCT_WIDTH'(1) << (WIDTH - 2));
      default: value = random_product();
    endcase
    return value;
  endfunction

  // One cycle of stimulus, set up after the falling edge
  task automatic drive(input logic [3:0][PRODUCT_WIDTH-1:0] values, input int gap_percent,
                       input int bad_residue_percent);
    product = values;
    for (int slot = 0; slot < 4; slot++) begin
      product_residue[slot] = residue(values[slot]);
    end
    if (int'($urandom_range(99)) < bad_residue_percent) begin
      product_residue[$urandom_range(3)] = 2'($urandom);
    end
    negate_cosine = 1'($urandom);
    negate_sine = 1'($urandom);
    advance = int'($urandom_range(99)) >= gap_percent;
    test_enable = !advance && $urandom_range(15) == 0;
    inject = ($urandom_range(31) == 0) ? 5'(1 << $urandom_range(4)) : 5'b0;
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    if (control_valid && (b0_mismatch !== c0_mismatch || b0_checked !== c0_checked)) begin
      $display("COMPARE FAIL cycle %0d mismatch b0 %b c0 %b checked b0 %b c0 %b",
               cycle, b0_mismatch, c0_mismatch, b0_checked, c0_checked);
      failed = 1'b1;
    end
    if (gated_edges >= FILL_EDGES && (b0_value !== c0_value || b0_residue !== c0_residue)) begin
      $display("COMPARE FAIL cycle %0d value b0 %h %h c0 %h %h residue b0 %h c0 %h",
               cycle, b0_value[0], b0_value[1], c0_value[0], c0_value[1], b0_residue, c0_residue);
      failed = 1'b1;
    end
    if (failed) begin
      $finish;
    end
    if (gated_edges >= FILL_EDGES) begin
      data_compared++;
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      mismatch_cycles[bit_index] += int'(b0_mismatch[bit_index]);
    end
    sign_cases[{negate_cosine, negate_sine}]++;
  endtask

  task automatic run_random(input int cycles, input int gap_percent);
    for (int i = 0; i < cycles; i++) begin
      step();
      drive(random_products(), gap_percent, 3);
      reset = 1'b0;
    end
  endtask

  task automatic pulse_reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
      drive(random_products(), 50, 0);
      reset = 1'b1;
    end
  endtask

  // Every pair of patterns in each combining adder, under random signs
  task automatic sweep_patterns(input int gap_percent);
    logic [3:0][PRODUCT_WIDTH-1:0] values;

    for (int first = 0; first < PATTERNS; first++) begin
      for (int second = 0; second < PATTERNS; second++) begin
        for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
          step();
          values[0] = pattern(first);
          values[1] = pattern(second);
          values[2] = pattern(second);
          values[3] = pattern(first);
          drive(values, gap_percent, 1);
          reset = 1'b0;
        end
      end
    end
  endtask

  // Every inject bit in turn
  task automatic pulse_injects();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        step();
        drive(random_products(), 0, 0);
        inject = 5'(1 << bit_index);
        reset = 1'b0;
        for (int wait_index = 0; wait_index < 3; wait_index++) begin
          step();
          drive(random_products(), 20, 0);
        end
      end
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    drive('0, 0, 0);

    pulse_reset(3);
    run_random(600, 20);
    pulse_injects();
    sweep_patterns(10);
    run_random(400, 0);
    pulse_reset(1);
    run_random(300, 30);
    pulse_injects();
    pulse_reset(2);
    run_random(320, 5);
    sweep_patterns(25);
    pulse_injects();
    run_random(20000, 0);
    sweep_patterns(0);
    run_random(200, 60);
    step();

    $display("data compared on %0d cycles, sign cases %0d %0d %0d %0d, mismatch cycles by bit %0d %0d %0d %0d %0d",
             data_compared, sign_cases[0], sign_cases[1], sign_cases[2], sign_cases[3],
             mismatch_cycles[0], mismatch_cycles[1], mismatch_cycles[2], mismatch_cycles[3],
             mismatch_cycles[4]);
    $display("COMPARE PASS cycles %0d", cycle);
    $finish;
  end

endmodule
