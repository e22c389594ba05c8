// power_stage against power_stage_b0, cycle for cycle
module power_stage_tb;

  localparam int WIDTH = 17;
  localparam int THRESHOLD = 286;
  localparam int CYCLES = 400000;
  localparam int PRODUCT_WIDTH = 2 * WIDTH;

  logic                     clk;
  logic                     rst;
  logic                     reset;
  logic                     advance;
  logic                     fc_adv;
  logic                     gate_enable;
  logic                     test_enable;
  logic                     loaded;
  logic [8:0]               startup_count;
  logic [4:0]               inject;
  logic [1:0][WIDTH-1:0]    in_value;
  logic [1:0][1:0]          in_residue;
  logic [PRODUCT_WIDTH-1:0] power_c0;
  logic [PRODUCT_WIDTH-1:0] power_b0;
  logic [1:0]               power_residue_c0;
  logic [1:0]               power_residue_b0;
  logic [4:0]               mismatch_c0;
  logic [4:0]               mismatch_b0;
  logic [4:0]               checked_c0;
  logic [4:0]               checked_b0;

  power_stage #(
    .WIDTH(WIDTH), .THRESHOLD(THRESHOLD)
  ) u_c0 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .power(power_c0), .power_residue(power_residue_c0),
    .mismatch(mismatch_c0), .checked(checked_c0)
  );

  power_stage_b0 #(
    .WIDTH(WIDTH), .THRESHOLD(THRESHOLD)
  ) u_b0 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .power(power_b0), .power_residue(power_residue_b0),
    .mismatch(mismatch_b0), .checked(checked_b0)
  );

  // Lane control around the stage
  assign gate_enable = advance | reset;

  always_ff @(posedge clk) begin
    reset <= rst;
    if (reset) begin
      advance <= 1'b0;
      loaded <= 1'b0;
      startup_count <= '0;
    end else begin
      advance <= fc_adv;
      loaded <= advance;
      if (advance && startup_count != '1) begin
        startup_count <= startup_count + 1'b1;
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Stimulus
  function automatic logic [1:0] residue_of(input logic [WIDTH-1:0] value);
    int number;
    number = int'($signed(value));
    return 2'(((number % 3) + 3) % 3);
  endfunction

  function automatic logic [WIDTH-1:0] pick_value(input int mode);
    int position;
    position = $urandom_range(WIDTH - 1);
    case (mode)
      0: return WIDTH'($urandom);
      1: return {1'b0, {(WIDTH-1){1'b1}}};
      2: return {1'b1, {(WIDTH-1){1'b0}}};
      3: return {1'b1, {(WIDTH-2){1'b0}}, 1'b1};
      4: return '1;
      5: return '0;
      6: return WIDTH'(1) << position;
      7: return ~(WIDTH'(1) << position);
      8: return -(WIDTH'(1) << position);
      9: return {$urandom_range(1), {(WIDTH-1){1'b1}}} ^ (WIDTH'(1) << position);
      default: return WIDTH'($urandom) & WIDTH'($urandom);
    endcase
  endfunction

  int seed;
  int cycle;
  int compared;
  int checked_cycles;
  int mismatch_cycles;
  int reset_count;
  int advance_percent;
  int corner_percent;
  int reset_left;
  bit filled;
  bit reset_seen;
  bit failed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    compared = 0;
    checked_cycles = 0;
    mismatch_cycles = 0;
    reset_count = 0;
    advance_percent = 90;
    corner_percent = 20;
    reset_left = 4;
    filled = 1'b0;
    reset_seen = 1'b0;
    failed = 1'b0;
    rst = 1'b1;
    fc_adv = 1'b0;
    test_enable = 1'b0;
    inject = '0;
    in_value = '0;
    in_residue = '0;

    for (cycle = 0; cycle < CYCLES && !failed; cycle++) begin
      @(negedge clk);

      // Outputs of the previous edge
      if (filled) begin
        compared++;
        if (power_c0 !== power_b0 || power_residue_c0 !== power_residue_b0) begin
          $display("COMPARE FAIL cycle %0d power %h residue %0d, B0 %h residue %0d", cycle, power_c0, power_residue_c0,
                   power_b0, power_residue_b0);
          failed = 1'b1;
        end
      end
      if (reset_seen && (mismatch_c0 !== mismatch_b0 || checked_c0 !== checked_b0)) begin
        $display("COMPARE FAIL cycle %0d mismatch %b checked %b, B0 mismatch %b checked %b", cycle, mismatch_c0, checked_c0,
                 mismatch_b0, checked_b0);
        failed = 1'b1;
      end
      if (reset) begin
        reset_seen = 1'b1;
      end
      if (checked_b0 != '0) begin
        checked_cycles++;
      end
      if (mismatch_b0 != '0) begin
        mismatch_cycles++;
      end

      // Phases with a different advance rate and mix of corners
      if (cycle % 5000 == 0) begin
        advance_percent = (cycle % 20000 == 0) ? 100 : $urandom_range(5, 100);
        corner_percent = $urandom_range(0, 60);
      end

      // Reset, at the start and in mid-stream
      if (reset_left > 0) begin
        rst = 1'b1;
        reset_left--;
        if (reset_left == 0) begin
          reset_count++;
        end
      end else begin
        rst = 1'b0;
        if ($urandom_range(9999) == 0) begin
          reset_left = $urandom_range(1, 4);
        end
      end

      fc_adv = ($urandom_range(99) < advance_percent);
      test_enable = ($urandom_range(999) == 0);
      inject = ($urandom_range(15) == 0) ? 5'($urandom) : 5'd0;
      for (int part = 0; part < 2; part++) begin
        in_value[part] = pick_value(($urandom_range(99) < corner_percent) ? $urandom_range(1, 10) : 0);
        in_residue[part] = ($urandom_range(49) == 0) ? 2'($urandom) : residue_of(in_value[part]);
      end

      // Every register has loaded a driven value after the first reset
      if (cycle == 6) begin
        filled = 1'b1;
      end
    end

    if (!failed && (checked_cycles == 0 || mismatch_cycles == 0)) begin
      $display("COMPARE FAIL checks not exercised: %0d checked cycles, %0d with a mismatch", checked_cycles, mismatch_cycles);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("COMPARE PASS cycles %0d compared %0d checked %0d mismatch %0d resets %0d", cycle, compared, checked_cycles,
               mismatch_cycles, reset_count);
    end
    $finish;
  end

endmodule
