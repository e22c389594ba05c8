// Port registers of one cube stream, beside its west pins
module cube_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        cube_valid,
  input  logic        cube_last,
  input  logic [15:0] cube_i,
  input  logic [15:0] cube_q,
  input  logic [1:0]  cube_i_res,
  input  logic [1:0]  cube_q_res,
  output logic        cube_ready,
  input  logic        ready_next,
  output logic        in_valid,
  output logic        in_last,
  output logic [15:0] in_i,
  output logic [15:0] in_q,
  output logic [1:0]  in_i_res,
  output logic [1:0]  in_q_res
);

  // A word moves when valid meets our own registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      cube_ready <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      cube_ready <= ready_next;
      in_valid   <= cube_valid & cube_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_last  <= cube_last;
    in_i     <= cube_i;
    in_q     <= cube_q;
    in_i_res <= cube_i_res;
    in_q_res <= cube_q_res;
  end

endmodule
