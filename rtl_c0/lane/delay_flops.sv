// Flop delay line of DEPTH words
module delay_flops #(
  parameter int WORD_WIDTH = 40,
  parameter int DEPTH = 1
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  gated_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_WIDTH-1:0] write_word,
  output logic [WORD_WIDTH-1:0] read_word
);

  if (DEPTH == 0) begin : g_wire
    assign read_word = write_word;
  end else begin : g_line
    logic [WORD_WIDTH-1:0] line [DEPTH];

    // Every word is inverted on its way to the next flop, so even entries hold
    // the word inverted. The only flop that mapping may use has an inverted
    // output (DFFHQNx1), so a true copy at every step costs one inverter per
    // bit, while this way each flop takes the previous one's QN directly.
    always_ff @(posedge gated_clk) begin
      line[0] <= ~write_word;
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= ~line[i-1];
      end
    end

    if (DEPTH % 2 == 1) begin : g_inverted_end
      assign read_word = ~line[DEPTH-1];
    end else begin : g_true_end
      assign read_word = line[DEPTH-1];
    end
  end

endmodule
