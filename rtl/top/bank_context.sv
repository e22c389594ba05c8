// Range index and CFAR settings kept with each bank from the start of its range bin
module bank_context (
  input  logic       clk,
  input  logic       rst,
  input  logic       range_start,
  input  logic       range_bank,
  input  logic [9:0] range_index,
  input  logic [1:0] pending_guard,
  input  logic [1:0] pending_train,
  input  logic [7:0] pending_alpha,
  input  logic       cfar_bank,
  output logic [9:0] cfar_range_index,
  output logic [1:0] cfar_guard,
  output logic [1:0] cfar_train,
  output logic [7:0] cfar_alpha
);

  logic [1:0][9:0] bank_range_index;
  logic [1:0][1:0] bank_guard;
  logic [1:0][1:0] bank_train;
  logic [1:0][7:0] bank_alpha;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_range_index <= '0;
      bank_guard       <= '0;
      bank_train       <= '0;
      bank_alpha       <= '0;
    end else if (range_start) begin
      bank_range_index[range_bank] <= range_index;
      bank_guard[range_bank]       <= pending_guard;
      bank_train[range_bank]       <= pending_train;
      bank_alpha[range_bank]       <= pending_alpha;
    end
  end

  // The outputs are registered because they fan out across the whole CFAR.
  // They follow cfar_bank one cycle late. That is safe because the first read
  // of a pass comes at least one cycle after the pass starts, and CFAR keeps
  // its bank until every word of the pass has retired.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfar_range_index <= '0;
      cfar_guard       <= '0;
      cfar_train       <= '0;
      cfar_alpha       <= '0;
    end else begin
      cfar_range_index <= bank_range_index[cfar_bank];
      cfar_guard       <= bank_guard[cfar_bank];
      cfar_train       <= bank_train[cfar_bank];
      cfar_alpha       <= bank_alpha[cfar_bank];
    end
  end

endmodule
