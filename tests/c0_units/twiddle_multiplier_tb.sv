// C0 twiddle multiplier against B0's, cycle for cycle
module twiddle_multiplier_tb;

  localparam int WIDTH = 17;
  localparam int OFFSET = 254;
  localparam int THRESHOLD = 255;
  localparam int FILL_EDGES = 6;
  localparam int CORNERS = 6;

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

  logic [1:0][WIDTH-1:0] b0_value;
  logic [1:0][1:0]       b0_residue;
  logic [4:0]            b0_mismatch;
  logic [4:0]            b0_checked;
  logic [1:0][WIDTH-1:0] c0_value;
  logic [1:0][1:0]       c0_residue;
  logic [4:0]            c0_mismatch;
  logic [4:0]            c0_checked;

  int                    cycle = 0;
  int                    gated_edges = 0;
  bit                    control_valid = 1'b0;
  bit                    failed = 1'b0;
  int                    data_compared = 0;
  int                    mismatch_cycles[5] = '{default: 0};
  bit [255:0]            exponent_seen = '0;
  logic [7:0]            sweep_exponent;

  always #1 clk = ~clk;

  assign gate_enable = advance | reset;

  twiddle_multiplier_b0 #(
    .WIDTH(WIDTH), .OFFSET(OFFSET), .THRESHOLD(THRESHOLD)
  ) u_b0 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(inject), .in_value(in_value), .in_residue(in_residue),
    .out_value(b0_value), .out_residue(b0_residue),
    .mismatch(b0_mismatch), .checked(b0_checked)
  );

  twiddle_multiplier #(
    .WIDTH(WIDTH), .OFFSET(OFFSET), .THRESHOLD(THRESHOLD)
  ) u_c0 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(inject), .in_value(in_value), .in_residue(in_residue),
    .out_value(c0_value), .out_residue(c0_residue),
    .mismatch(c0_mismatch), .checked(c0_checked)
  );

  // Advance control as in the lane
  always_ff @(posedge clk) begin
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
  end

  always @(posedge clk) begin
    if (gate_enable || test_enable) begin
      gated_edges <= gated_edges + 1;
    end
    if (reset) begin
      control_valid <= 1'b1;
    end
  end

  function automatic logic [1:0] residue(input logic [WIDTH-1:0] value);
    int signed number;
    number = int'(signed'(value));
    return 2'(((number % 3) + 3) % 3);
  endfunction

  // Full-scale corners, zero, minus one and a random value
  function automatic logic [WIDTH-1:0] corner(input int index);
    case (index)
      0: return WIDTH'((1 << (WIDTH - 1)) - 1);
      1: return WIDTH'(-((1 << (WIDTH - 1)) - 1));
      2: return WIDTH'(-(1 << (WIDTH - 1)));
      3: return '0;
      4: return WIDTH'(-1);
      default: return WIDTH'($urandom);
    endcase
  endfunction

  // One cycle of stimulus, set up after the falling edge
  task automatic drive(input logic [WIDTH-1:0] real_part, input logic [WIDTH-1:0] imaginary_part,
                       input int gap_percent, input int bad_residue_percent);
    in_value[0] = real_part;
    in_value[1] = imaginary_part;
    in_residue[0] = residue(real_part);
    in_residue[1] = residue(imaginary_part);
    if (int'($urandom_range(99)) < bad_residue_percent) begin
      in_residue[$urandom_range(1)] = 2'($urandom);
    end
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
    exponent_seen[u_b0.exponent] = 1'b1;
  endtask

  task automatic run_random(input int cycles, input int gap_percent);
    for (int i = 0; i < cycles; i++) begin
      step();
      drive(WIDTH'($urandom), WIDTH'($urandom), gap_percent, 3);
      reset = 1'b0;
    end
  endtask

  task automatic pulse_reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
      drive(WIDTH'($urandom), WIDTH'($urandom), 50, 0);
      reset = 1'b1;
    end
  endtask

  // The exponent register is forced in both versions, because positions
  // reach only the products of two 4-bit numbers.
  task automatic sweep_exponents(input int gap_percent);
    force u_b0.exponent = sweep_exponent;
    force u_c0.exponent = sweep_exponent;
    for (int exponent = 0; exponent < 256; exponent++) begin
      for (int first = 0; first < CORNERS; first++) begin
        for (int second = 0; second < CORNERS; second++) begin
          step();
          sweep_exponent = 8'(exponent);
          drive(corner(first), corner(second), gap_percent, 1);
          reset = 1'b0;
        end
      end
    end
    step();
    release u_b0.exponent;
    release u_c0.exponent;
    drive(WIDTH'($urandom), WIDTH'($urandom), gap_percent, 0);
  endtask

  // Every inject bit in turn
  task automatic pulse_injects();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        step();
        drive(WIDTH'($urandom), WIDTH'($urandom), 0, 0);
        inject = 5'(1 << bit_index);
        reset = 1'b0;
        for (int wait_index = 0; wait_index < 3; wait_index++) begin
          step();
          drive(WIDTH'($urandom), WIDTH'($urandom), 20, 0);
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
    sweep_exponent = '0;
    reset = 1'b1;
    drive('0, '0, 0, 0);

    pulse_reset(3);
    run_random(600, 20);
    pulse_injects();
    sweep_exponents(10);
    run_random(400, 0);
    pulse_reset(1);
    run_random(300, 30);
    pulse_injects();
    pulse_reset(2);
    run_random(320, 5);
    sweep_exponents(25);
    pulse_injects();
    run_random(200, 60);
    step();

    $display("data compared on %0d cycles, %0d exponents, mismatch cycles by bit %0d %0d %0d %0d %0d",
             data_compared, $countones(exponent_seen), mismatch_cycles[0], mismatch_cycles[1],
             mismatch_cycles[2], mismatch_cycles[3], mismatch_cycles[4]);
    $display("COMPARE PASS cycles %0d", cycle);
    $finish;
  end

endmodule
