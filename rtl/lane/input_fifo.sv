// Input FIFO of DEPTH words, with a word accepted when full only if one leaves
module input_fifo #(
  parameter int WORD_WIDTH = 36,
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [WORD_WIDTH-1:0] push_word,
  input  logic                  pop,
  output logic [WORD_WIDTH-1:0] head_word,
  output logic                  empty,
  output logic                  lost
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WORD_WIDTH-1:0]    storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     full;
  logic                     do_pop;
  logic                     do_push;

  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign do_pop = pop && !empty;
  assign do_push = push && (!full || do_pop);
  assign lost = push && !do_push;

  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_word = storage[read_pointer];

endmodule
