// input_fifo against input_fifo_b0, cycle for cycle
module input_fifo_tb;

  localparam int WORD_WIDTH = 36;
  localparam int DEPTH = 12;
  localparam int CYCLES = 300000;

  logic                  clk;
  logic                  reset;
  logic                  push;
  logic [WORD_WIDTH-1:0] push_word;
  logic                  pop;
  logic [WORD_WIDTH-1:0] head_word_c0;
  logic [WORD_WIDTH-1:0] head_word_b0;
  logic                  empty_c0;
  logic                  empty_b0;
  logic                  lost_c0;
  logic                  lost_b0;

  input_fifo #(
    .WORD_WIDTH(WORD_WIDTH), .DEPTH(DEPTH)
  ) u_c0 (
    .clk(clk), .reset(reset), .push(push), .push_word(push_word), .pop(pop),
    .head_word(head_word_c0), .empty(empty_c0), .lost(lost_c0)
  );

  input_fifo_b0 #(
    .WORD_WIDTH(WORD_WIDTH), .DEPTH(DEPTH)
  ) u_b0 (
    .clk(clk), .reset(reset), .push(push), .push_word(push_word), .pop(pop),
    .head_word(head_word_b0), .empty(empty_b0), .lost(lost_b0)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Coverage, by the occupancy before the edge
  int occupancy;
  int push_pop_at [DEPTH+1];
  int full_push_pop;
  int full_push_alone;
  int empty_pop;
  int empty_pop_push;
  int reset_held;

  int seed;
  int cycle;
  int compared;
  int push_percent;
  int pop_percent;
  int reset_left;
  bit started;
  bit failed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int level = 0; level <= DEPTH; level++) begin
      push_pop_at[level] = 0;
    end
    full_push_pop = 0;
    full_push_alone = 0;
    empty_pop = 0;
    empty_pop_push = 0;
    reset_held = 0;
    occupancy = 0;
    compared = 0;
    push_percent = 50;
    pop_percent = 50;
    reset_left = 2;
    started = 1'b0;
    failed = 1'b0;
    reset = 1'b1;
    push = 1'b0;
    pop = 1'b0;
    push_word = '0;

    for (cycle = 0; cycle < CYCLES && !failed; cycle++) begin
      @(negedge clk);

      // Phases that fill, drain or hold the occupancy
      if (cycle % 200 == 0) begin
        case ($urandom_range(3))
          0: begin
            push_percent = 90;
            pop_percent = 20;
          end
          1: begin
            push_percent = 20;
            pop_percent = 90;
          end
          2: begin
            push_percent = 100;
            pop_percent = 100;
          end
          default: begin
            push_percent = $urandom_range(100);
            pop_percent = $urandom_range(100);
          end
        endcase
      end

      // Reset, at the start and in mid-stream
      if (reset_left > 0) begin
        reset = 1'b1;
        reset_left--;
      end else begin
        reset = 1'b0;
        if ($urandom_range(2999) == 0) begin
          reset_left = $urandom_range(1, 3);
          reset = 1'b1;
          reset_left--;
          if (occupancy != 0) begin
            reset_held++;
          end
        end
      end

      push = ($urandom_range(99) < push_percent);
      pop = ($urandom_range(99) < pop_percent);
      push_word = {4'($urandom), 32'($urandom)};
      #1;

      // Outputs of this cycle
      if (started) begin
        compared++;
        if (empty_c0 !== empty_b0 || lost_c0 !== lost_b0) begin
          $display("COMPARE FAIL cycle %0d empty %b lost %b, B0 empty %b lost %b", cycle, empty_c0, lost_c0, empty_b0, lost_b0);
          failed = 1'b1;
        end
        if (!empty_b0 && head_word_c0 !== head_word_b0) begin
          $display("COMPARE FAIL cycle %0d head_word %h, B0 %h", cycle, head_word_c0, head_word_b0);
          failed = 1'b1;
        end
      end

      // Coverage and occupancy
      if (started && !reset) begin
        if (push && pop) begin
          push_pop_at[occupancy]++;
        end
        if (occupancy == DEPTH && push) begin
          if (pop) begin
            full_push_pop++;
          end else begin
            full_push_alone++;
          end
        end
        if (occupancy == 0 && pop) begin
          if (push) begin
            empty_pop_push++;
          end else begin
            empty_pop++;
          end
        end
      end
      if (reset) begin
        occupancy = 0;
        started = 1'b1;
      end else if (started) begin
        occupancy = occupancy + int'(push && (occupancy < DEPTH || (pop && occupancy > 0))) - int'(pop && occupancy > 0);
      end
    end

    // Every case the bench must reach
    if (!failed) begin
      for (int level = 0; level <= DEPTH; level++) begin
        if (push_pop_at[level] == 0) begin
          $display("COMPARE FAIL no push with pop at occupancy %0d", level);
          failed = 1'b1;
        end
      end
      if (full_push_pop == 0 || full_push_alone == 0 || empty_pop == 0 || empty_pop_push == 0 || reset_held == 0) begin
        $display("COMPARE FAIL cases missed: full push with pop %0d, without %0d, empty pop %0d, with push %0d, reset held %0d",
                 full_push_pop, full_push_alone, empty_pop, empty_pop_push, reset_held);
        failed = 1'b1;
      end
    end
    if (!failed) begin
      $display("COMPARE PASS cycles %0d compared %0d full push with pop %0d without %0d empty pop %0d resets with words %0d",
               cycle, compared, full_push_pop, full_push_alone, empty_pop, reset_held);
    end
    $finish;
  end

endmodule
