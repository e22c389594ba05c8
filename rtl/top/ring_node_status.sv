// Read-only ring node over up to six 16-bit status values
module ring_node_status #(
  parameter int NODE = 1,
  parameter int REGISTERS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [31:0]               in_data,
  output logic                      out_valid,
  output logic [31:0]               out_data,
  input  logic [REGISTERS-1:0][15:0] values
);

  logic        served;
  logic [3:0]  register_index;
  logic [15:0] read_value;

  assign register_index = in_data[27:24];
  assign served         = in_valid & (in_data[30:28] == 3'(NODE)) & (register_index < 4'(REGISTERS));

  always_comb begin
    read_value = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_index == 4'(index)) begin
        read_value = values[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // A write to a status register is acknowledged and changes nothing
  always_ff @(posedge clk) begin
    if (served) begin
      out_data <= {in_data[31:17], 1'b1, in_data[31] ? in_data[15:0] : read_value};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
