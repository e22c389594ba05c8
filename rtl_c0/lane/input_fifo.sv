// Input FIFO of DEPTH words, with a word accepted when full only if one leaves.
// Entries are written and read through one-hot pointers that rotate on each
// push and pop, so the head word is an AND-OR of the entries with the read
// pointer. A count of the words held gives empty and full.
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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WORD_WIDTH-1:0]  storage [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic                   full;
  logic                   do_pop;
  logic                   do_push;
  logic                   write_open;

  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign do_pop = pop && !empty;
  assign do_push = push && (!full || do_pop);
  assign lost = push && !do_push;

  // Storage
  // The entry under the write pointer is free unless the FIFO is full, so we
  // write push_word into it whether or not a word is pushed. Only a push
  // moves the pointer, and the enable leaves out push and the pointer decode.
  assign write_open = !full || pop;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_open && write_select[entry]) begin
        storage[entry] <= push_word;
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (do_push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (do_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head word
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | (storage[entry] & {WORD_WIDTH{read_select[entry]}});
    end
  end

endmodule
