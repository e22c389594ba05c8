// Lane advance and cube ready from counted transfers.
// We count the words taken at each cube port register and the real advances
// we have issued, so the occupancy of every 12-entry lane FIFO is known and
// fc_adv goes out only when all four hold a word. A range bin starts only into
// a bank that CFAR has released, and a cube_last is followed by two dummy
// frames that carry the last range bin out of the lanes.
module flow_control #(
  parameter int FIFO_DEPTH = 12,
  parameter int POP_LATENCY = 5,
  parameter int DRAIN_ADVANCES = 512
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       config_loaded,
  input  logic [3:0] transfer,
  input  logic       transfer_last,
  input  logic [3:0] cube_ready,
  input  logic       cfar_done,
  input  logic       cfar_done_bank,
  output logic [3:0] ready_next,
  output logic       fc_adv,
  output logic       fc_zero,
  output logic       range_start,
  output logic       range_bank,
  output logic [9:0] range_index
);

  logic [3:0][3:0]       held;
  logic [3:0][4:0]       available;
  logic [3:0][4:0]       held_after;
  logic [3:0][3:0]       held_next;
  logic [3:0]            lane_has_word;
  logic [9:0]            advance_count;
  logic [1:0]            bank_busy;
  logic [9:0]            drain_count;
  logic                  last_pending;
  logic [POP_LATENCY-1:0] recent_advances;
  logic [3:0]            recent_count;
  logic                  draining;
  logic                  at_boundary;
  logic                  issue;
  logic                  issue_dummy;
  logic                  range_end;
  logic                  cube_end;

  // Advance decision
  for (genvar lane = 0; lane < 4; lane++) begin : g_available
    assign available[lane]     = {1'b0, held[lane]} + {4'd0, transfer[lane]};
    assign lane_has_word[lane] = available[lane] != 5'd0;
    assign held_after[lane]    = available[lane] - {4'd0, issue};
    assign held_next[lane]     = held_after[lane][3:0];
  end

  assign draining    = drain_count != '0;
  assign at_boundary = advance_count == '0;
  assign issue       = ~rst & ~draining & (&lane_has_word) & (~at_boundary | ~bank_busy[range_bank]);
  assign issue_dummy = ~rst & draining;
  assign range_start = issue & at_boundary;
  assign range_end   = issue & (&advance_count);
  assign cube_end    = range_end & (last_pending | transfer_last);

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
      drain_count   <= '0;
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
        drain_count <= 10'(DRAIN_ADVANCES);
      end else if (draining) begin
        drain_count <= drain_count - 10'd1;
      end
      last_pending <= (last_pending | transfer_last) & ~cube_end;
    end
  end

  // Ready from the worst-case FIFO occupancy
  // An advance frees its FIFO entry only POP_LATENCY cycles after we issue it,
  // so recent advances still count as occupied, and a word can be on its way
  // from the pins in this cycle and the next. An advance issued now moves one
  // word from held to recent, so the bound does not depend on it.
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
    assign ready_next[lane] = ~rst & config_loaded
                            & ({1'b0, available[lane]} + {5'd0, cube_ready[lane]} + 6'd1 + {2'd0, recent_count}
                               <= 6'(FIFO_DEPTH));
  end

endmodule
