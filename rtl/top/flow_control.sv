// Lane advance and cube ready from counted transfers.
// We count the words taken at each cube port register and the real advances
// we have issued, so the occupancy of every 12-entry lane FIFO is known and
// fc_adv goes out only when all four hold a word. A range bin starts only into
// a bank that CFAR has released. After the last range bin of a cube we fill
// in dummy frames, at most two, only while the next cube's samples are not
// there at a frame boundary, so back-to-back cubes keep the full rate.
module flow_control #(
  parameter int FIFO_DEPTH = 12,
  parameter int POP_LATENCY = 5,
  parameter int DRAIN_FRAMES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       config_loaded,
  input  logic [3:0] transfer,
  input  logic       transfer_last,
  input  logic       cfar_done,
  input  logic       cfar_done_bank,
  output logic [3:0] ready_next,
  output logic       fc_adv,
  output logic       fc_zero,
  output logic       range_start,
  output logic       range_bank,
  output logic [9:0] range_index
);

  logic [3:0]            counted;
  logic                  counted_last;
  logic [3:0][3:0]       held;
  logic [3:0][4:0]       available;
  logic [3:0][4:0]       held_after;
  logic [3:0][3:0]       held_next;
  logic [3:0]            lane_has_word;
  logic [9:0]            advance_count;
  logic [1:0]            bank_busy;
  logic [1:0]            drain_frames;
  logic                  dummy_active;
  logic [7:0]            dummy_left;
  logic                  last_pending;
  logic [POP_LATENCY-1:0] recent_advances;
  logic [3:0]            recent_count;
  logic                  draining;
  logic                  dummy_start;
  logic                  at_boundary;
  logic                  issue;
  logic                  issue_dummy;
  logic                  range_end;
  logic                  cube_end;
  logic [3:0]            ready_decision;
  logic [3:0]            ready_at_port;
  logic [3:0]            ready_before;

  // Transfers reach us one cycle after the port register
  always_ff @(posedge clk) begin
    if (rst) begin
      counted      <= '0;
      counted_last <= 1'b0;
    end else begin
      counted      <= transfer;
      counted_last <= transfer_last;
    end
  end

  // Advance decision
  for (genvar lane = 0; lane < 4; lane++) begin : g_available
    assign available[lane]     = {1'b0, held[lane]} + {4'd0, counted[lane]};
    assign lane_has_word[lane] = available[lane] != 5'd0;
    assign held_after[lane]    = available[lane] - {4'd0, issue};
    assign held_next[lane]     = held_after[lane][3:0];
  end

  // While draining we are always at a frame boundary outside a dummy frame,
  // because a cube ends with a range bin and dummy frames are whole.
  assign draining    = drain_frames != '0;
  assign at_boundary = advance_count == '0;
  assign issue       = ~rst & ~dummy_active & (&lane_has_word) & (~at_boundary | ~bank_busy[range_bank]);
  assign dummy_start = ~rst & draining & ~dummy_active & ~(&lane_has_word);
  assign issue_dummy = ~rst & (dummy_active | dummy_start);
  assign range_start = issue & at_boundary;
  assign range_end   = issue & (&advance_count);
  assign cube_end    = range_end & (last_pending | counted_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      fc_adv  <= 1'b0;
      fc_zero <= 1'b0;
    end else begin
      fc_adv  <= issue | issue_dummy;
      fc_zero <= issue_dummy;
    end
  end

  // Words held per lane
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // Range bins, banks and drain
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_count <= '0;
      range_bank    <= 1'b0;
      range_index   <= '0;
      bank_busy     <= '0;
      drain_frames  <= '0;
      dummy_active  <= 1'b0;
      dummy_left    <= '0;
      last_pending  <= 1'b0;
    end else begin
      if (issue) begin
        advance_count <= advance_count + 10'd1;
      end
      if (range_end) begin
        range_bank <= ~range_bank;
      end
      if (cube_end) begin
        range_index <= '0;
      end else if (range_end) begin
        range_index <= range_index + 10'd1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (range_start && range_bank == bank[0]) begin
          bank_busy[bank] <= 1'b1;
        end else if (cfar_done && cfar_done_bank == bank[0]) begin
          bank_busy[bank] <= 1'b0;
        end
      end
      if (cube_end) begin
        drain_frames <= 2'(DRAIN_FRAMES);
      end else if (issue) begin
        drain_frames <= '0;
      end else if (dummy_start) begin
        drain_frames <= drain_frames - 2'd1;
      end
      if (dummy_start) begin
        dummy_active <= 1'b1;
        dummy_left   <= 8'd255;
      end else if (dummy_active) begin
        dummy_active <= dummy_left != 8'd1;
        dummy_left   <= dummy_left - 8'd1;
      end
      last_pending <= (last_pending | counted_last) & ~cube_end;
    end
  end

  // Ready from the worst-case FIFO occupancy
  // An advance frees its FIFO entry only POP_LATENCY cycles after we issue it,
  // so recent advances still count as occupied. An advance issued now moves
  // one word from held to recent, so the bound does not depend on it.
  //
  // A decision made now opens the port two cycles later, through ready_next
  // and the port register. Besides the counted words, a word can still come
  // from each of the three cycles before that: the one whose transfer is in
  // the port register now, and the two that the port's ready allows now and
  // in the next cycle. We keep our own copies of the port's ready, so the
  // decision never waits for a signal from the west pins. In a steady stream
  // the bound is 1 counted + 3 + 1 + 5 recent = 10 words of the 12.
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_advances <= '0;
    end else begin
      recent_advances <= {recent_advances[POP_LATENCY-2:0], issue};
    end
  end

  always_comb begin
    recent_count = '0;
    for (int stage = 0; stage < POP_LATENCY; stage++) begin
      recent_count = recent_count + {3'd0, recent_advances[stage]};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    assign ready_decision[lane] = ~rst & config_loaded
                                & ({1'b0, available[lane]} + {5'd0, ready_before[lane]} + {5'd0, ready_at_port[lane]}
                                   + {5'd0, ready_next[lane]} + 6'd1 + {2'd0, recent_count}
                                   <= 6'(FIFO_DEPTH));
  end

  // ready_next is the pipeline register towards the west port register, and
  // ready_at_port is an exact copy of that port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_next    <= '0;
      ready_at_port <= '0;
      ready_before  <= '0;
    end else begin
      ready_next    <= ready_decision;
      ready_at_port <= ready_next;
      ready_before  <= ready_at_port;
    end
  end

endmodule
