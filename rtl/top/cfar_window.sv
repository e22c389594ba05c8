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

  logic [1:0]                            read_pending;
  logic                                  arrive;
  logic                                  line_clk;
  logic [TRAIN_MAX-2:0][WORD_WIDTH-1:0]  trail_line;
  logic [GUARD_MAX-1:0][WORD_WIDTH-1:0]  front_guard;
  logic [GUARD_MAX-2:0][WORD_WIDTH-1:0]  back_guard;
  logic [TRAIN_MAX-2:0][WORD_WIDTH-1:0]  lead_line;
  logic [TRAIN_MAX-2:0]                  trail_valid;
  logic [GUARD_MAX-1:0]                  front_guard_valid;
  logic [GUARD_MAX-2:0]                  back_guard_valid;
  logic [TRAIN_MAX-2:0]                  lead_valid;
  logic [1:0]                            train_select;
  logic [8:0]                            arrived;
  logic [5:0]                            warm_up;
  logic [WORD_WIDTH-1:0]                 trail_drop;
  logic [WORD_WIDTH-1:0]                 lead_add;
  logic [WORD_WIDTH-1:0]                 lead_drop;
  logic                                  trail_drop_valid;
  logic                                  center_valid;
  logic                                  lead_add_valid;
  logic [WORD_WIDTH-1:0]                 trail_drop_next;
  logic [WORD_WIDTH-1:0]                 center_next;
  logic [WORD_WIDTH-1:0]                 lead_add_next;
  logic [WORD_WIDTH-1:0]                 lead_drop_next;
  logic                                  trail_drop_next_valid;
  logic                                  center_next_valid;
  logic                                  lead_add_next_valid;
  logic                                  lead_drop_next_valid;

  // Word arrival, three cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      arrive       <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_enable};
      arrive       <= read_pending[1];
    end
  end

  assign read_load = read_pending[1];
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
  // cells), and each segment feeds the next from its selected tap. A tap is a
  // register of its own, zero while its cell is empty. On every arrival it
  // loads the cell one place before it, so no tap select sits in front of the
  // sums. The last cell of each segment is the tap itself.
  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (arrive),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  assign train_select = (train == 2'd3) ? 2'd2 : train;

  always_ff @(posedge line_clk) begin
    trail_line  <= {trail_line[TRAIN_MAX-3:0], word};
    front_guard <= {front_guard[GUARD_MAX-2:0], trail_drop};
    back_guard  <= {back_guard[GUARD_MAX-3:0], center};
    lead_line   <= {lead_line[TRAIN_MAX-3:0], lead_add};
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      trail_valid       <= '0;
      front_guard_valid <= '0;
      back_guard_valid  <= '0;
      lead_valid        <= '0;
    end else if (arrive) begin
      trail_valid       <= {trail_valid[TRAIN_MAX-3:0], 1'b1};
      front_guard_valid <= {front_guard_valid[GUARD_MAX-2:0], trail_drop_valid};
      back_guard_valid  <= {back_guard_valid[GUARD_MAX-3:0], center_valid};
      lead_valid        <= {lead_valid[TRAIN_MAX-3:0], lead_add_valid};
    end
  end

  // Cells before the taps
  always_comb begin
    case (train_select)
      2'd0: begin
        trail_drop_next       = trail_line[2];
        trail_drop_next_valid = trail_valid[2];
        lead_drop_next        = lead_line[2];
        lead_drop_next_valid  = lead_valid[2];
      end
      2'd1: begin
        trail_drop_next       = trail_line[6];
        trail_drop_next_valid = trail_valid[6];
        lead_drop_next        = lead_line[6];
        lead_drop_next_valid  = lead_valid[6];
      end
      default: begin
        trail_drop_next       = trail_line[14];
        trail_drop_next_valid = trail_valid[14];
        lead_drop_next        = lead_line[14];
        lead_drop_next_valid  = lead_valid[14];
      end
    endcase
  end

  always_comb begin
    if (guard == 2'd0) begin
      center_next       = trail_drop;
      center_next_valid = trail_drop_valid;
    end else begin
      center_next       = front_guard[guard - 2'd1];
      center_next_valid = front_guard_valid[guard - 2'd1];
    end
  end

  always_comb begin
    case (guard)
      2'd0: begin
        lead_add_next       = trail_drop;
        lead_add_next_valid = trail_drop_valid;
      end
      2'd1: begin
        lead_add_next       = center;
        lead_add_next_valid = center_valid;
      end
      2'd2: begin
        lead_add_next       = back_guard[0];
        lead_add_next_valid = back_guard_valid[0];
      end
      default: begin
        lead_add_next       = back_guard[1];
        lead_add_next_valid = back_guard_valid[1];
      end
    endcase
  end

  // Taps
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      trail_drop       <= '0;
      center           <= '0;
      lead_add         <= '0;
      lead_drop        <= '0;
      trail_drop_valid <= 1'b0;
      center_valid     <= 1'b0;
      lead_add_valid   <= 1'b0;
    end else if (arrive) begin
      trail_drop       <= trail_drop_next_valid ? trail_drop_next : '0;
      center           <= center_next_valid ? center_next : '0;
      lead_add         <= lead_add_next_valid ? lead_add_next : '0;
      lead_drop        <= lead_drop_next_valid ? lead_drop_next : '0;
      trail_drop_valid <= trail_drop_next_valid;
      center_valid     <= center_next_valid;
      lead_add_valid   <= lead_add_next_valid;
    end
  end

  // Running sums
  localparam int PAD = SUM_WIDTH - VALUE_WIDTH;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      lead      <= '0;
      lead_res  <= 2'd0;
      trail     <= '0;
      trail_res <= 2'd0;
    end else if (arrive) begin
      trail     <= trail + {{PAD{1'b0}}, word[WORD_WIDTH-1:2]} - {{PAD{1'b0}}, trail_drop[WORD_WIDTH-1:2]};
      trail_res <= residue_sub(residue_add(trail_res, word[1:0]), trail_drop[1:0]);
      lead      <= lead + {{PAD{1'b0}}, lead_add[WORD_WIDTH-1:2]} - {{PAD{1'b0}}, lead_drop[WORD_WIDTH-1:2]};
      lead_res  <= residue_sub(residue_add(lead_res, lead_add[1:0]), lead_drop[1:0]);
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
