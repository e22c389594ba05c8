// Unit compare bench: the C0 W16 multiplier against B0's, cycle for cycle.
//
// Both units take the same inputs and run at BF_WIDTH 17 with the parameters
// of u_w16_2 and u_w16_6 in fft_lane. Every cycle after the first reset the
// bench compares the ports (values, residues, mismatch and checked) and the
// registers that the product checks read (product_q and its predicted
// residues), which C0 keeps at B0's cycle. Directed vectors come first: the
// review's case C1, re = a*C + b*S at pi/8 with a = 16,384 and b = 2,048,
// whose products each hold 16,384 below bit 15, so that cutting them there
// turns the rounded 15,920.5 from 15,921 into 15,920, and its mirror with
// negative operands (-15,920.5 to -15,920, or -15,921 when cut). Every
// operand value at every exponent follows (both operands run through all
// 2**17 values), then full-scale operands at every position, then random
// traffic with stalls, resets, scan enable, wrong input residues and
// injections.
module w16_multiplier_tb;

  localparam int WIDTH = 17;
  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int UNITS = 2;
  localparam int RANDOM_CYCLES = 400000;

  // fft_lane's offsets at BF_WIDTH 17 (W16_2_AT and W16_6_AT) and nibbles
  localparam int OFFSET_2 = 195;
  localparam int OFFSET_6 = 273;
  localparam int LOW_BIT_2 = 4;
  localparam int LOW_BIT_6 = 0;

  // The exponents of the table, four bits each
  localparam logic [27:0] EXPONENTS = {4'd9, 4'd6, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};

  localparam longint COSINE_16 = 60547;
  localparam longint SINE_16 = 25080;

  logic                  clk = 1'b0;
  logic                  reset;
  logic                  gate_enable;
  logic                  test_enable;
  logic                  loaded;
  logic [7:0]            position;
  logic [8:0]            startup_count;
  logic [4:0]            inject;
  logic [1:0][WIDTH-1:0] in_value;
  logic [1:0][1:0]       in_residue;

  logic [UNITS-1:0][1:0][WIDTH-1:0] c0_value;
  logic [UNITS-1:0][1:0][1:0]       c0_residue;
  logic [UNITS-1:0][4:0]            c0_mismatch;
  logic [UNITS-1:0][4:0]            c0_checked;
  logic [UNITS-1:0][1:0][WIDTH-1:0] b0_value;
  logic [UNITS-1:0][1:0][1:0]       b0_residue;
  logic [UNITS-1:0][4:0]            b0_mismatch;
  logic [UNITS-1:0][4:0]            b0_checked;
  logic [UNITS-1:0][3:0][PRODUCT_WIDTH-1:0] c0_product;
  logic [UNITS-1:0][3:0][PRODUCT_WIDTH-1:0] b0_product;
  logic [UNITS-1:0][3:0][1:0]       c0_product_residue;
  logic [UNITS-1:0][3:0][1:0]       b0_product_residue;

  w16_multiplier #(
    .WIDTH(WIDTH), .OFFSET(OFFSET_2), .LOW_BIT(LOW_BIT_2), .THRESHOLD(OFFSET_2 + 1)
  ) u_c0_2 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .out_value(c0_value[0]), .out_residue(c0_residue[0]), .mismatch(c0_mismatch[0]), .checked(c0_checked[0])
  );

  w16_multiplier_b0 #(
    .WIDTH(WIDTH), .OFFSET(OFFSET_2), .LOW_BIT(LOW_BIT_2), .THRESHOLD(OFFSET_2 + 1)
  ) u_b0_2 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .out_value(b0_value[0]), .out_residue(b0_residue[0]), .mismatch(b0_mismatch[0]), .checked(b0_checked[0])
  );

  w16_multiplier #(
    .WIDTH(WIDTH), .OFFSET(OFFSET_6), .LOW_BIT(LOW_BIT_6), .THRESHOLD(OFFSET_6 + 1)
  ) u_c0_6 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .out_value(c0_value[1]), .out_residue(c0_residue[1]), .mismatch(c0_mismatch[1]), .checked(c0_checked[1])
  );

  w16_multiplier_b0 #(
    .WIDTH(WIDTH), .OFFSET(OFFSET_6), .LOW_BIT(LOW_BIT_6), .THRESHOLD(OFFSET_6 + 1)
  ) u_b0_6 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(test_enable),
    .loaded(loaded), .position(position), .startup_count(startup_count), .inject(inject),
    .in_value(in_value), .in_residue(in_residue),
    .out_value(b0_value[1]), .out_residue(b0_residue[1]), .mismatch(b0_mismatch[1]), .checked(b0_checked[1])
  );

  assign c0_product[0] = u_c0_2.product_q;
  assign b0_product[0] = u_b0_2.product_q;
  assign c0_product[1] = u_c0_6.product_q;
  assign b0_product[1] = u_b0_6.product_q;
  assign c0_product_residue[0] = u_c0_2.product_residue_q;
  assign b0_product_residue[0] = u_b0_2.product_residue_q;
  assign c0_product_residue[1] = u_c0_6.product_residue_q;
  assign b0_product_residue[1] = u_b0_6.product_residue_q;

  always #5 clk = ~clk;

  int  errors = 0;
  int  compared = 0;
  int  directed = 0;
  int  swept = 0;
  bit  comparing = 1'b0;
  int  exponent_seen[UNITS][16];
  int  mismatch_seen[UNITS][5];

  // Residue of a signed W-bit value, encoded 0 to 2
  function automatic logic [1:0] residue_of(input logic [WIDTH-1:0] value);
    longint signed_value;
    signed_value = longint'($signed(value));
    return 2'(((signed_value % 3) + 3) % 3);
  endfunction

  // Exponent that a unit's choice register takes from a position
  function automatic int exponent_at(input logic [7:0] at, input int offset, input int low_bit);
    logic [7:0] in_position;
    int row;
    int column;
    in_position = at - 8'(offset);
    row = {in_position[low_bit+2], in_position[low_bit+3]};
    column = {in_position[low_bit+1], in_position[low_bit]};
    return row * column;
  endfunction

  // Position whose nibble (at both units' places) gives an exponent, once the
  // unit has registered it; both units see the same position, so their
  // nibbles are chosen together.
  function automatic logic [7:0] position_for(input int exponent_2, input int exponent_6);
    for (int at = 0; at < 256; at++) begin
      if (exponent_at(8'(at), OFFSET_2, LOW_BIT_2) == exponent_2 && exponent_at(8'(at), OFFSET_6, LOW_BIT_6) == exponent_6) begin
        return 8'(at);
      end
    end
    $fatal(1, "no position for exponents %0d and %0d", exponent_2, exponent_6);
    return 8'd0;
  endfunction

  task automatic compare_outputs();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (c0_value[unit] !== b0_value[unit] || c0_residue[unit] !== b0_residue[unit]
          || c0_mismatch[unit] !== b0_mismatch[unit] || c0_checked[unit] !== b0_checked[unit]
          || c0_product[unit] !== b0_product[unit] || c0_product_residue[unit] !== b0_product_residue[unit]) begin
        errors++;
        if (errors <= 20) begin
          $display("DIFF at %0t unit %0d: value %h/%h residue %h/%h mismatch %b/%b checked %b/%b product %h/%h residues %h/%h",
                   $time, unit, c0_value[unit], b0_value[unit], c0_residue[unit], b0_residue[unit],
                   c0_mismatch[unit], b0_mismatch[unit], c0_checked[unit], b0_checked[unit],
                   c0_product[unit], b0_product[unit], c0_product_residue[unit], b0_product_residue[unit]);
        end
      end
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        mismatch_seen[unit][bit_index] += int'(c0_mismatch[unit][bit_index]);
      end
    end
    compared++;
  endtask

  // Every cycle after the first reset, just before the rising edge
  always @(negedge clk) begin
    if (comparing) begin
      compare_outputs();
    end
  end

  // One cycle of the lane's control: position and start-up count advance on
  // an advance, and the clock gate opens on an advance or in reset.
  task automatic step(input bit advance, input bit in_reset);
    @(posedge clk);
    #1;
    reset = in_reset;
    gate_enable = advance | in_reset;
    loaded = advance;
  endtask

  task automatic advance_lane();
    if (reset) begin
      position = '0;
      startup_count = '0;
    end else if (gate_enable) begin
      position = position + 1'b1;
      if (startup_count != '1) begin
        startup_count = startup_count + 1'b1;
      end
    end
  endtask

  task automatic drive_value(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    in_value[0] = a;
    in_value[1] = b;
    in_residue[0] = residue_of(a);
    in_residue[1] = residue_of(b);
  endtask

  // Directed vector: hold the position so that both units register the wanted
  // exponent, present the operands in the next cycle with the clock gate open,
  // and read the rounded result three edges later.
  task automatic directed_vector(input int exponent, input longint a, input longint b,
                                 input longint expected_re, input longint cut_re, input string name);
    longint product_c;
    longint product_s;
    longint cut;
    @(posedge clk);
    #1;
    reset = 1'b0;
    gate_enable = 1'b1;
    loaded = 1'b1;
    test_enable = 1'b0;
    inject = '0;
    position = position_for(exponent, exponent);
    drive_value('0, '0);
    @(posedge clk);
    #1;
    position = position + 1'b1;
    drive_value(WIDTH'(a), WIDTH'(b));
    @(posedge clk);
    #1;
    drive_value('0, '0);
    repeat (3) @(posedge clk);
    #1;
    // The same sum with both products cut below bit 15, rounded the same way
    product_c = a * COSINE_16;
    product_s = b * SINE_16;
    cut = (((product_c >>> 15) + (product_s >>> 15)) <<< 15);
    cut = (cut + (longint'(1) << 15)) >>> 16;
    if (cut != cut_re) begin
      errors++;
      $display("DIRECTED %s: cut products give %0d, not %0d as stated", name, cut, cut_re);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (longint'($signed(c0_value[unit][0])) != expected_re || longint'($signed(b0_value[unit][0])) != expected_re) begin
        errors++;
        $display("DIRECTED %s unit %0d: re C0 %0d, B0 %0d, expected %0d", name, unit,
                 $signed(c0_value[unit][0]), $signed(b0_value[unit][0]), expected_re);
      end else begin
        $display("DIRECTED %s unit %0d: re %0d (B0 %0d), products cut at bit 15 would give %0d", name, unit,
                 $signed(c0_value[unit][0]), $signed(b0_value[unit][0]), cut);
      end
      if (c0_mismatch[unit] != '0) begin
        errors++;
        $display("DIRECTED %s unit %0d: mismatch %b", name, unit, c0_mismatch[unit]);
      end
    end
    directed++;
  endtask

  int seed = 1;
  int pick;

  function automatic logic [WIDTH-1:0] random_operand();
    int kind;
    kind = $urandom_range(0, 15);
    case (kind)
      0: return {1'b1, {(WIDTH - 1){1'b0}}};          // most negative
      1: return {1'b0, {(WIDTH - 1){1'b1}}};          // most positive
      2: return '0;
      3: return '1;                                  // -1
      4: return WIDTH'(1);
      5: return WIDTH'($urandom_range(0, 255)) << $urandom_range(0, WIDTH - 8);
      default: return WIDTH'($urandom);
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    gate_enable = 1'b1;
    test_enable = 1'b0;
    loaded = 1'b0;
    position = '0;
    startup_count = '0;
    inject = '0;
    drive_value('0, '0);

    // Reset with the clock gate open flushes every pipeline register.
    repeat (8) @(posedge clk);
    #1;
    reset = 1'b0;
    startup_count = '1;
    comparing = 1'b1;

    // C1 of the review and its mirror, at exponent 1 (re = a*C + b*S)
    directed_vector(1, 16384, 2048, 15921, 15920, "C1");
    directed_vector(1, -16384, -2048, -15920, -15921, "C1 mirror");

    // Every operand value at every exponent of the table: the position is held,
    // a runs through all 2**17 values and b through all of them in another
    // order (an odd multiple of a, modulo 2**17)
    for (int e = 0; e < 7; e++) begin
      @(posedge clk);
      #1;
      gate_enable = 1'b1;
      loaded = 1'b1;
      position = position_for(int'(EXPONENTS[4*e +: 4]), int'(EXPONENTS[4*e +: 4]));
      for (int a = 0; a < (1 << WIDTH); a++) begin
        drive_value(WIDTH'(a), WIDTH'(a * 40503));
        @(posedge clk);
        #1;
      end
      swept++;
    end

    // Full-scale, unit and C1 operands at every position, so at every exponent
    // of the table in both units
    for (int at = 0; at < 256; at++) begin
      for (int kind = 0; kind < 6; kind++) begin
        @(posedge clk);
        #1;
        gate_enable = 1'b1;
        loaded = 1'b1;
        position = 8'(at);
        case (kind)
          0: drive_value({1'b1, {(WIDTH - 1){1'b0}}}, {1'b1, {(WIDTH - 1){1'b0}}});
          1: drive_value({1'b0, {(WIDTH - 1){1'b1}}}, {1'b0, {(WIDTH - 1){1'b1}}});
          2: drive_value({1'b1, {(WIDTH - 1){1'b0}}}, {1'b0, {(WIDTH - 1){1'b1}}});
          3: drive_value({1'b0, {(WIDTH - 1){1'b1}}}, {1'b1, {(WIDTH - 1){1'b0}}});
          4: drive_value('1, WIDTH'(1));
          default: drive_value(WIDTH'(16384), WIDTH'(2048));
        endcase
      end
    end
    repeat (6) @(posedge clk);

    // Random traffic: the lane's position counter, stalls, resets, scan enable,
    // wrong residues (code 3 among them) and injections
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      advance_lane();
      pick = $urandom_range(0, 999);
      reset = (pick < 2) || (reset && pick < 600);
      gate_enable = reset || ($urandom_range(0, 9) < 8);
      loaded = gate_enable && !reset;
      test_enable = ($urandom_range(0, 199) == 0);
      drive_value(random_operand(), random_operand());
      if ($urandom_range(0, 49) == 0) begin
        in_residue[$urandom_range(0, 1)] = 2'($urandom_range(0, 3));
      end
      inject = ($urandom_range(0, 29) == 0) ? 5'($urandom) : '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        exponent_seen[unit][exponent_at(position, unit == 0 ? OFFSET_2 : OFFSET_6, unit == 0 ? LOW_BIT_2 : LOW_BIT_6)]++;
      end
    end
    repeat (6) @(posedge clk);
    #1;

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("unit %0d: exponents 0,1,2,3,4,6,9 seen %0d %0d %0d %0d %0d %0d %0d times; mismatch bits 1..4 set %0d %0d %0d %0d cycles",
               unit, exponent_seen[unit][0], exponent_seen[unit][1], exponent_seen[unit][2], exponent_seen[unit][3],
               exponent_seen[unit][4], exponent_seen[unit][6], exponent_seen[unit][9],
               mismatch_seen[unit][1], mismatch_seen[unit][2], mismatch_seen[unit][3], mismatch_seen[unit][4]);
    end
    $display("%0d cycles compared, %0d directed vectors, %0d exponents swept over every operand, %0d differences",
             compared, directed, swept, errors);
    if (errors == 0 && directed == 2 && swept == 7) begin
      $display("COMPARE PASS w16_multiplier: %0d cycles, 2 units, ports and product registers equal to B0", compared);
    end else begin
      $display("COMPARE FAIL w16_multiplier: %0d differences", errors);
    end
    $finish;
  end

endmodule
