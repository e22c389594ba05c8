// CFAR window over the bank words of one pass.
// Words shift into a flop delay line as they arrive. The trailing sum adds
// the newest word and drops the one T places back, and the leading sum adds
// the word 2G+T places back and drops the one 2G+2T places back, so after
// 2(G+T) words both belong to the bin G+T places behind the newest. A tap
// counts only once its place in the line has been filled in this pass.
module cfar_window #(
  parameter int VALUE_WIDTH = 40,
  parameter int SUM_WIDTH = 44
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   pass_start,
  input  logic                   read_enable,
  input  logic [VALUE_WIDTH+1:0] word,
  input  logic [1:0]             guard,
  input  logic [1:0]             train,

  output logic                   sums_valid,
  output logic                   output_valid,
  output logic [7:0]             bin,
  output logic [SUM_WIDTH-1:0]   lead,
  output logic [1:0]             lead_res,
  output logic [SUM_WIDTH-1:0]   trail,
  output logic [1:0]             trail_res,
  output logic [VALUE_WIDTH+1:0] center,

  // Checks
  input  logic                   read_inject,
  input  logic                   lead_inject,
  input  logic                   trail_inject,
  output logic                   read_load,
  output logic                   sums_load,
  output logic                   read_mismatch,
  output logic                   lead_mismatch,
  output logic                   trail_mismatch
);

  import residue_pkg::*;

  localparam int WORD_WIDTH = VALUE_WIDTH + 2;
  localparam int TRAIN_MAX = 16;
  localparam int GUARD_MAX = 3;

  logic                                  read_pending;
  logic                                  arrive;
  logic                                  line_clk;
  logic [TRAIN_MAX-1:0][WORD_WIDTH-1:0]  trail_line;
  logic [GUARD_MAX:0][WORD_WIDTH-1:0]    front_guard;
  logic [GUARD_MAX-1:0][WORD_WIDTH-1:0]  back_guard;
  logic [TRAIN_MAX-1:0][WORD_WIDTH-1:0]  lead_line;
  logic [TRAIN_MAX-1:0]                  trail_valid;
  logic [GUARD_MAX:0]                    front_guard_valid;
  logic [GUARD_MAX-1:0]                  back_guard_valid;
  logic [TRAIN_MAX-1:0]                  lead_valid;
  logic                                  center_valid;
  logic [1:0]                            train_select;
  logic [8:0]                            arrived;
  logic [5:0]                            warm_up;
  logic [WORD_WIDTH-1:0]                 trail_drop;
  logic [WORD_WIDTH-1:0]                 lead_add;
  logic [WORD_WIDTH-1:0]                 lead_drop;
  logic                                  trail_drop_valid;
  logic                                  lead_add_valid;
  logic                                  lead_drop_valid;
  logic [VALUE_WIDTH-1:0]                trail_drop_value;
  logic [VALUE_WIDTH-1:0]                lead_add_value;
  logic [VALUE_WIDTH-1:0]                lead_drop_value;
  logic [1:0]                            trail_drop_res;
  logic [1:0]                            lead_add_res;
  logic [1:0]                            lead_drop_res;

  // Word arrival, two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      arrive       <= 1'b0;
    end else begin
      read_pending <= read_enable;
      arrive       <= read_pending;
    end
  end

  assign read_load = read_pending;
  assign sums_load = arrive;

  residue_checker #(
    .WIDTH(VALUE_WIDTH)
  ) u_check_read (
    .clk      (clk),
    .rst      (rst),
    .load     (read_load),
    .inject   (read_inject),
    .value    (word[WORD_WIDTH-1:2]),
    .predicted(word[1:0]),
    .mismatch (read_mismatch)
  );

  // Delay line
  // The line is cut into four segments (trailing cells, guard, guard, leading
  // cells), and each segment feeds the next from its selected tap. That keeps
  // every tap a small mux and lines the window up for any G and T.
  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (arrive),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  assign train_select = (train == 2'd3) ? 2'd2 : train;

  always_ff @(posedge line_clk) begin
    trail_line  <= {trail_line[TRAIN_MAX-2:0], word};
    front_guard <= {front_guard[GUARD_MAX-1:0], trail_drop};
    back_guard  <= {back_guard[GUARD_MAX-2:0], center};
    lead_line   <= {lead_line[TRAIN_MAX-2:0], lead_add};
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      trail_valid       <= '0;
      front_guard_valid <= '0;
      back_guard_valid  <= '0;
      lead_valid        <= '0;
    end else if (arrive) begin
      trail_valid       <= {trail_valid[TRAIN_MAX-2:0], 1'b1};
      front_guard_valid <= {front_guard_valid[GUARD_MAX-1:0], trail_drop_valid};
      back_guard_valid  <= {back_guard_valid[GUARD_MAX-2:0], center_valid};
      lead_valid        <= {lead_valid[TRAIN_MAX-2:0], lead_add_valid};
    end
  end

  // Taps
  always_comb begin
    case (train_select)
      2'd0: begin
        trail_drop       = trail_line[3];
        trail_drop_valid = trail_valid[3];
        lead_drop        = lead_line[3];
        lead_drop_valid  = lead_valid[3];
      end
      2'd1: begin
        trail_drop       = trail_line[7];
        trail_drop_valid = trail_valid[7];
        lead_drop        = lead_line[7];
        lead_drop_valid  = lead_valid[7];
      end
      default: begin
        trail_drop       = trail_line[15];
        trail_drop_valid = trail_valid[15];
        lead_drop        = lead_line[15];
        lead_drop_valid  = lead_valid[15];
      end
    endcase
  end

  assign center       = front_guard[guard];
  assign center_valid = front_guard_valid[guard];

  always_comb begin
    if (guard == 2'd0) begin
      lead_add       = center;
      lead_add_valid = center_valid;
    end else begin
      lead_add       = back_guard[guard - 2'd1];
      lead_add_valid = back_guard_valid[guard - 2'd1];
    end
  end

  assign trail_drop_value = trail_drop_valid ? trail_drop[WORD_WIDTH-1:2] : '0;
  assign trail_drop_res   = trail_drop_valid ? trail_drop[1:0] : 2'd0;
  assign lead_add_value   = lead_add_valid ? lead_add[WORD_WIDTH-1:2] : '0;
  assign lead_add_res     = lead_add_valid ? lead_add[1:0] : 2'd0;
  assign lead_drop_value  = lead_drop_valid ? lead_drop[WORD_WIDTH-1:2] : '0;
  assign lead_drop_res    = lead_drop_valid ? lead_drop[1:0] : 2'd0;

  // Running sums
  localparam int PAD = SUM_WIDTH - VALUE_WIDTH;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      lead      <= '0;
      lead_res  <= 2'd0;
      trail     <= '0;
      trail_res <= 2'd0;
    end else if (arrive) begin
      trail     <= trail + {{PAD{1'b0}}, word[WORD_WIDTH-1:2]} - {{PAD{1'b0}}, trail_drop_value};
      trail_res <= residue_sub(residue_add(trail_res, word[1:0]), trail_drop_res);
      lead      <= lead + {{PAD{1'b0}}, lead_add_value} - {{PAD{1'b0}}, lead_drop_value};
      lead_res  <= residue_sub(residue_add(lead_res, lead_add_res), lead_drop_res);
    end
  end

  residue_checker #(
    .WIDTH(SUM_WIDTH)
  ) u_check_lead (
    .clk      (clk),
    .rst      (rst),
    .load     (sums_load),
    .inject   (lead_inject),
    .value    (lead),
    .predicted(lead_res),
    .mismatch (lead_mismatch)
  );

  residue_checker #(
    .WIDTH(SUM_WIDTH)
  ) u_check_trail (
    .clk      (clk),
    .rst      (rst),
    .load     (sums_load),
    .inject   (trail_inject),
    .value    (trail),
    .predicted(trail_res),
    .mismatch (trail_mismatch)
  );

  // Bin of the sums, valid once the window is full
  assign warm_up = ((train_select == 2'd0) ? 6'd8 : (train_select == 2'd1) ? 6'd16 : 6'd32)
                 + {3'd0, guard, 1'b0};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      arrived <= '0;
    end else if (arrive) begin
      arrived <= arrived + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid   <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      sums_valid   <= arrive;
      output_valid <= arrive & (arrived >= {3'd0, warm_up});
    end
  end

  always_ff @(posedge clk) begin
    bin <= arrived[7:0] - {2'd0, warm_up};
  end

endmodule
