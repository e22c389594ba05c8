// Ring node 0: CFAR settings, commit, injection and fault clear
module ring_node_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  output logic [1:0]  guard,
  output logic [1:0]  train,
  output logic [7:0]  alpha,
  output logic        commit_start,
  output logic        inject_start,
  output logic [5:0]  inject_target_class,
  output logic        clear_start,
  output logic [7:0]  clear_mask,
  input  logic        commit_busy,
  input  logic        inject_busy,
  input  logic        clear_busy
);

  logic        served;
  logic        refused;
  logic        write;
  logic [3:0]  register_index;
  logic [15:0] write_value;
  logic [15:0] read_value;

  assign write          = in_data[31];
  assign register_index = in_data[27:24];
  assign write_value    = in_data[15:0];
  assign served         = in_valid & ~rst & (in_data[30:28] == 3'd0) & (register_index <= 4'd5);

  // A write to a busy handshake register goes back refused, so the master repeats it
  always_comb begin
    case (register_index)
      4'd3:    refused = served & write & commit_busy;
      4'd4:    refused = served & write & inject_busy;
      4'd5:    refused = served & write & clear_busy;
      default: refused = 1'b0;
    endcase
  end

  always_comb begin
    case (register_index)
      4'd0:    read_value = {14'd0, guard};
      4'd1:    read_value = {14'd0, train};
      4'd2:    read_value = {8'd0, alpha};
      4'd3:    read_value = {15'd0, commit_busy};
      4'd4:    read_value = {8'd0, inject_busy, 7'd0};
      default: read_value = {15'd0, clear_busy};
    endcase
  end

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= 2'd2;
      train <= 2'd1;
      alpha <= 8'h16;
    end else if (served && write) begin
      case (register_index)
        4'd0:    guard <= write_value[1:0];
        4'd1:    train <= write_value[1:0];
        4'd2:    alpha <= write_value[7:0];
        default: ;
      endcase
    end
  end

  // Requests to the core
  assign commit_start        = served & write & (register_index == 4'd3) & write_value[0];
  assign inject_start        = served & write & (register_index == 4'd4) & write_value[7];
  assign inject_target_class = {write_value[6:4], write_value[2:0]};
  assign clear_start         = served & write & (register_index == 4'd5) & (write_value[7:0] != 8'd0);
  assign clear_mask          = write_value[7:0];

  // Ring stage
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (refused) begin
      out_data <= {in_data[31:18], 2'b10, write_value};
    end else if (served) begin
      out_data <= {in_data[31:18], 2'b01, write ? write_value : read_value};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
