// Saturating 4-bit event count with a Gray-coded copy for the ring
module event_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       event_strobe,
  output logic [3:0] gray
);

  logic [3:0] count;
  logic [3:0] count_next;

  assign count_next = (event_strobe && count != 4'd15) ? count + 4'd1 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray  <= '0;
    end else begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
