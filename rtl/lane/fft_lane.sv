// One lane of the Doppler datapath, a 256-point radix-2^4 SDF FFT and a power stage.
// Words enter from a 12-entry FIFO, and every stage moves one word on each
// registered fc_adv. The datapath registers and memories run on gated clocks
// that the advance or the lane's reset opens, while the FIFO, counters, valid
// flags and checkers run on the free-running clock, so faults and status still
// leave the lane during a stall.
module fft_lane #(
  parameter int BF_WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_last,
  input  logic [15:0]             in_i,
  input  logic [15:0]             in_q,
  input  logic [1:0]              in_i_res,
  input  logic [1:0]              in_q_res,
  input  logic                    fc_adv,
  input  logic                    fc_zero,
  input  logic                    cfg_inject,
  input  logic [2:0]              cfg_inject_class,
  output logic                    pwr_valid,
  output logic                    pwr_first,
  output logic [2*BF_WIDTH-1:0]   pwr_data,
  output logic [1:0]              pwr_res,
  output logic [4:0]              flt_class,
  output logic                    st_overflow,
  output logic                    st_underflow,
  output logic                    st_framing,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  import residue_pkg::*;

  localparam int W = BF_WIDTH;
  localparam int UNITS = 13;
  localparam int FIFO_WORD_WIDTH = 36;

  // Each unit's input word lags the lane input by this many advances, which
  // are the delays of the earlier stages plus the registers on the way.
  localparam int BF1_AT = 0;
  localparam int MINUS_J1_AT = BF1_AT + 128 + 2;
  localparam int BF2_AT = MINUS_J1_AT + 1;
  localparam int W16_2_AT = BF2_AT + 64 + 2;
  localparam int BF3_AT = W16_2_AT + 4;
  localparam int MINUS_J3_AT = BF3_AT + 32 + 2;
  localparam int BF4_AT = MINUS_J3_AT + 1;
  localparam int TWIDDLE_AT = BF4_AT + 16 + 2;
  localparam int BF5_AT = TWIDDLE_AT + 4;
  localparam int MINUS_J5_AT = BF5_AT + 8 + 2;
  localparam int BF6_AT = MINUS_J5_AT + 1;
  localparam int W16_6_AT = BF6_AT + 4 + 2;
  localparam int BF7_AT = W16_6_AT + 4;
  localparam int MINUS_J7_AT = BF7_AT + 2 + 1;
  localparam int BF8_AT = MINUS_J7_AT + 1;
  localparam int POWER_AT = BF8_AT + 1 + 1;
  localparam int OUTPUT_AT = POWER_AT + 3;

  // Input registers
  logic                    reset;
  logic                    in_valid_q;
  logic                    in_last_q;
  logic [15:0]             in_i_q;
  logic [15:0]             in_q_q;
  logic [1:0]              in_i_res_q;
  logic [1:0]              in_q_res_q;
  logic                    advance;
  logic                    zero_q;
  logic                    inject_q;
  logic [2:0]              inject_class_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
      advance <= 1'b0;
      zero_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_last_q <= in_last;
      advance <= fc_adv;
      zero_q <= fc_zero;
      inject_q <= cfg_inject;
    end
  end

  always_ff @(posedge clk) begin
    in_i_q <= in_i;
    in_q_q <= in_q;
    in_i_res_q <= in_i_res;
    in_q_res_q <= in_q_res;
    inject_class_q <= cfg_inject_class;
  end

  // Advance control
  logic       gate_enable;
  logic       loaded;
  logic [7:0] position;
  logic [8:0] startup_count;

  assign gate_enable = advance | reset;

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

  // Injection
  logic [4:0]            armed;
  logic [4:0]            arm;
  logic [4:0]            checked_any;
  logic [UNITS-1:0][4:0] unit_mismatch;
  logic [UNITS-1:0][4:0] unit_checked;
  logic [1:0]            input_mismatch;

  assign arm = inject_q ? 5'(6'd1 << inject_class_q) : 5'd0;

  always_comb begin
    checked_any = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      checked_any = checked_any | unit_checked[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= '0;
    end else begin
      armed <= (armed & ~checked_any) | arm;
    end
  end

  // Input residue checks
  // The FIFO stores the residues computed here, so a wrong residue field is
  // reported once, as an interface fault, and does not reach the datapath.
  logic [1:0][1:0] input_residue;
  logic [1:0][1:0] input_expected;

  mod3_signed #(
    .WIDTH(16)
  ) u_residue_in_i (
    .value  (in_i_q),
    .residue(input_residue[0])
  );

  mod3_signed #(
    .WIDTH(16)
  ) u_residue_in_q (
    .value  (in_q_q),
    .residue(input_residue[1])
  );

  assign input_expected[0] = {in_i_res_q[1], in_i_res_q[0] ^ armed[0]};
  assign input_expected[1] = {in_q_res_q[1], in_q_res_q[0] ^ armed[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      input_mismatch <= '0;
    end else begin
      input_mismatch[0] <= in_valid_q && (input_residue[0] != input_expected[0]);
      input_mismatch[1] <= in_valid_q && (input_residue[1] != input_expected[1]);
    end
  end

  // Input FIFO
  logic [FIFO_WORD_WIDTH-1:0] head_word;
  logic                       fifo_empty;
  logic                       fifo_lost;
  logic                       take;
  logic [7:0]                 word_count;

  assign take = advance & ~zero_q;

  input_fifo #(
    .WORD_WIDTH(FIFO_WORD_WIDTH),
    .DEPTH     (12)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .push     (in_valid_q),
    .push_word({in_i_q, input_residue[0], in_q_q, input_residue[1]}),
    .pop      (take),
    .head_word(head_word),
    .empty    (fifo_empty),
    .lost     (fifo_lost)
  );

  // Status strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
      st_overflow <= 1'b0;
      st_underflow <= 1'b0;
      st_framing <= 1'b0;
    end else begin
      if (in_valid_q) begin
        word_count <= word_count + 1'b1;
      end
      st_overflow <= fifo_lost;
      st_underflow <= take & fifo_empty;
      st_framing <= in_valid_q & in_last_q & (word_count != 8'hFF);
    end
  end

  // Datapath input register
  // The 16-bit sample enters as sample * 2**(W-17), with one guard bit.
  logic                  gated_clk;
  logic [1:0][15:0]      head_value;
  logic [1:0][1:0]       head_residue;
  logic [1:0][W-1:0]     x_value;
  logic [1:0][1:0]       x_residue;

  assign head_value[0] = head_word[35:20];
  assign head_residue[0] = head_word[19:18];
  assign head_value[1] = head_word[17:2];
  assign head_residue[1] = head_word[1:0];

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  for (genvar part = 0; part < 2; part++) begin : g_input
    logic [W-1:0] scaled;

    assign scaled = W'({{(W-16){head_value[part][15]}}, head_value[part]} << (W - 17));

    always_ff @(posedge gated_clk) begin
      if (zero_q || fifo_empty) begin
        x_value[part] <= '0;
        x_residue[part] <= '0;
      end else begin
        x_value[part] <= scaled;
        x_residue[part] <= residue_scale(head_residue[part], W - 17);
      end
    end
  end

  // Pipeline
  logic [1:0][W-1:0] bf1_value, minus_j1_value, bf2_value, w16_2_value;
  logic [1:0][W-1:0] bf3_value, minus_j3_value, bf4_value, twiddle_value;
  logic [1:0][W-1:0] bf5_value, minus_j5_value, bf6_value, w16_6_value;
  logic [1:0][W-1:0] bf7_value, minus_j7_value, bf8_value;
  logic [1:0][1:0]   bf1_residue, minus_j1_residue, bf2_residue, w16_2_residue;
  logic [1:0][1:0]   bf3_residue, minus_j3_residue, bf4_residue, twiddle_residue;
  logic [1:0][1:0]   bf5_residue, minus_j5_residue, bf6_residue, w16_6_residue;
  logic [1:0][1:0]   bf7_residue, minus_j7_residue, bf8_residue;

  butterfly #(
    .WIDTH(W), .DELAY(128), .OFFSET(BF1_AT), .THRESHOLD(BF1_AT + 128 + 1)
  ) u_bf1 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(x_value), .in_residue(x_residue),
    .out_value(bf1_value), .out_residue(bf1_residue),
    .mismatch(unit_mismatch[0]), .checked(unit_checked[0])
  );

  minus_j #(
    .WIDTH(W), .OFFSET(MINUS_J1_AT), .SELECT_BIT(6)
  ) u_minus_j1 (
    .clk(clk), .gate_enable(gate_enable), .test_enable(scan_en), .position(position),
    .in_value(bf1_value), .in_residue(bf1_residue),
    .out_value(minus_j1_value), .out_residue(minus_j1_residue)
  );

  butterfly #(
    .WIDTH(W), .DELAY(64), .OFFSET(BF2_AT), .THRESHOLD(BF2_AT + 64 + 1)
  ) u_bf2 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(minus_j1_value), .in_residue(minus_j1_residue),
    .out_value(bf2_value), .out_residue(bf2_residue),
    .mismatch(unit_mismatch[1]), .checked(unit_checked[1])
  );

  w16_multiplier #(
    .WIDTH(W), .OFFSET(W16_2_AT), .LOW_BIT(4), .THRESHOLD(W16_2_AT + 1)
  ) u_w16_2 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(bf2_value), .in_residue(bf2_residue),
    .out_value(w16_2_value), .out_residue(w16_2_residue),
    .mismatch(unit_mismatch[2]), .checked(unit_checked[2])
  );

  butterfly #(
    .WIDTH(W), .DELAY(32), .OFFSET(BF3_AT), .THRESHOLD(BF3_AT + 32 + 1)
  ) u_bf3 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(w16_2_value), .in_residue(w16_2_residue),
    .out_value(bf3_value), .out_residue(bf3_residue),
    .mismatch(unit_mismatch[3]), .checked(unit_checked[3])
  );

  minus_j #(
    .WIDTH(W), .OFFSET(MINUS_J3_AT), .SELECT_BIT(4)
  ) u_minus_j3 (
    .clk(clk), .gate_enable(gate_enable), .test_enable(scan_en), .position(position),
    .in_value(bf3_value), .in_residue(bf3_residue),
    .out_value(minus_j3_value), .out_residue(minus_j3_residue)
  );

  butterfly #(
    .WIDTH(W), .DELAY(16), .OFFSET(BF4_AT), .THRESHOLD(BF4_AT + 16 + 1)
  ) u_bf4 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(minus_j3_value), .in_residue(minus_j3_residue),
    .out_value(bf4_value), .out_residue(bf4_residue),
    .mismatch(unit_mismatch[4]), .checked(unit_checked[4])
  );

  twiddle_multiplier #(
    .WIDTH(W), .OFFSET(TWIDDLE_AT), .THRESHOLD(TWIDDLE_AT + 1)
  ) u_twiddle (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(bf4_value), .in_residue(bf4_residue),
    .out_value(twiddle_value), .out_residue(twiddle_residue),
    .mismatch(unit_mismatch[5]), .checked(unit_checked[5])
  );

  butterfly #(
    .WIDTH(W), .DELAY(8), .OFFSET(BF5_AT), .THRESHOLD(BF5_AT + 8 + 1)
  ) u_bf5 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(twiddle_value), .in_residue(twiddle_residue),
    .out_value(bf5_value), .out_residue(bf5_residue),
    .mismatch(unit_mismatch[6]), .checked(unit_checked[6])
  );

  minus_j #(
    .WIDTH(W), .OFFSET(MINUS_J5_AT), .SELECT_BIT(2)
  ) u_minus_j5 (
    .clk(clk), .gate_enable(gate_enable), .test_enable(scan_en), .position(position),
    .in_value(bf5_value), .in_residue(bf5_residue),
    .out_value(minus_j5_value), .out_residue(minus_j5_residue)
  );

  butterfly #(
    .WIDTH(W), .DELAY(4), .OFFSET(BF6_AT), .THRESHOLD(BF6_AT + 4 + 1)
  ) u_bf6 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(minus_j5_value), .in_residue(minus_j5_residue),
    .out_value(bf6_value), .out_residue(bf6_residue),
    .mismatch(unit_mismatch[7]), .checked(unit_checked[7])
  );

  w16_multiplier #(
    .WIDTH(W), .OFFSET(W16_6_AT), .LOW_BIT(0), .THRESHOLD(W16_6_AT + 1)
  ) u_w16_6 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(bf6_value), .in_residue(bf6_residue),
    .out_value(w16_6_value), .out_residue(w16_6_residue),
    .mismatch(unit_mismatch[8]), .checked(unit_checked[8])
  );

  butterfly #(
    .WIDTH(W), .DELAY(2), .OFFSET(BF7_AT), .THRESHOLD(BF7_AT + 2 + 1)
  ) u_bf7 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(w16_6_value), .in_residue(w16_6_residue),
    .out_value(bf7_value), .out_residue(bf7_residue),
    .mismatch(unit_mismatch[9]), .checked(unit_checked[9])
  );

  minus_j #(
    .WIDTH(W), .OFFSET(MINUS_J7_AT), .SELECT_BIT(0)
  ) u_minus_j7 (
    .clk(clk), .gate_enable(gate_enable), .test_enable(scan_en), .position(position),
    .in_value(bf7_value), .in_residue(bf7_residue),
    .out_value(minus_j7_value), .out_residue(minus_j7_residue)
  );

  butterfly #(
    .WIDTH(W), .DELAY(1), .OFFSET(BF8_AT), .THRESHOLD(BF8_AT + 1 + 1)
  ) u_bf8 (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .advance(advance), .loaded(loaded), .position(position), .startup_count(startup_count),
    .inject(armed), .in_value(minus_j7_value), .in_residue(minus_j7_residue),
    .out_value(bf8_value), .out_residue(bf8_residue),
    .mismatch(unit_mismatch[10]), .checked(unit_checked[10])
  );

  power_stage #(
    .WIDTH(W), .THRESHOLD(POWER_AT + 1)
  ) u_power (
    .clk(clk), .reset(reset), .gate_enable(gate_enable), .test_enable(scan_en),
    .loaded(loaded), .startup_count(startup_count),
    .inject(armed), .in_value(bf8_value), .in_residue(bf8_residue),
    .power(pwr_data), .power_residue(pwr_res),
    .mismatch(unit_mismatch[11]), .checked(unit_checked[11])
  );

  assign unit_mismatch[12] = {4'b0000, |input_mismatch};
  assign unit_checked[12] = {4'b0000, in_valid_q};

  // Frame tracking
  // A frame's flag is taken when its first word enters. Its output frame
  // starts OUTPUT_AT advances later, which falls within the next input frame,
  // so the flag is read from the previous frame's register at that point.
  logic [7:0] output_position;
  logic       current_real;
  logic       previous_real;
  logic       output_real;
  logic       next_output_real;

  assign output_position = position - 8'(OUTPUT_AT);
  assign next_output_real = (output_position == 8'd0) ? previous_real : output_real;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_real <= 1'b0;
      previous_real <= 1'b0;
      output_real <= 1'b0;
      pwr_valid <= 1'b0;
      pwr_first <= 1'b0;
    end else begin
      if (advance && position == 8'd0) begin
        current_real <= ~zero_q;
        previous_real <= current_real;
      end
      if (advance) begin
        output_real <= next_output_real;
      end
      pwr_valid <= advance & next_output_real;
      pwr_first <= advance & next_output_real & (output_position == 8'd0);
    end
  end

  // Class flags
  logic [4:0] class_mismatch;

  always_comb begin
    class_mismatch = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      class_mismatch = class_mismatch | unit_mismatch[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flt_class <= '0;
    end else begin
      flt_class <= class_mismatch;
    end
  end

  assign scan_out = '0;

endmodule
