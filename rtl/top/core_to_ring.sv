// Event counts, lane status and fault code from clk to the ring's status nodes.
// Counts cross Gray-coded and flags cross as sticky levels, each bit through
// its own synchronizer, so a ring read returns a value the count has held.
module core_to_ring (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][4:0]       lane_class,
  input  logic [3:0]            top_class,
  input  logic [3:0]            lane_overflow,
  input  logic [3:0]            lane_underflow,
  input  logic [3:0]            lane_framing,
  input  logic [7:0]            fault_code,

  input  logic                  ring_clk,
  output logic [3:0][5:0][15:0] lane_values,
  output logic [4:0][15:0]      fault_values
);

  logic [3:0][4:0][3:0] lane_gray;
  logic [3:0][3:0]      top_gray;
  logic [3:0][2:0]      lane_status;
  logic [3:0][4:0][3:0] lane_gray_ring;
  logic [3:0][3:0]      top_gray_ring;
  logic [3:0][2:0]      lane_status_ring;
  logic [7:0]           fault_code_ring;
  logic [3:0][4:0][3:0] lane_count_ring;
  logic [3:0][3:0]      top_count_ring;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  // Counts in clk
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar class_index = 0; class_index < 5; class_index++) begin : g_class
      event_counter u_count (
        .clk         (clk),
        .rst         (rst),
        .event_strobe(lane_class[lane][class_index]),
        .gray        (lane_gray[lane][class_index])
      );
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_top
    event_counter u_count (
      .clk         (clk),
      .rst         (rst),
      .event_strobe(top_class[group]),
      .gray        (top_gray[group])
    );
  end

  // Sticky lane status
  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_status[lane] <= '0;
      end else begin
        lane_status[lane] <= lane_status[lane] | {lane_framing[lane], lane_underflow[lane], lane_overflow[lane]};
      end
    end
  end

  // Into ring_clk
  sync_2ff #(
    .WIDTH(80)
  ) u_lane_count_sync (
    .clk(ring_clk),
    .d  (lane_gray),
    .q  (lane_gray_ring)
  );

  sync_2ff #(
    .WIDTH(16)
  ) u_top_count_sync (
    .clk(ring_clk),
    .d  (top_gray),
    .q  (top_gray_ring)
  );

  sync_2ff #(
    .WIDTH(12)
  ) u_status_sync (
    .clk(ring_clk),
    .d  (lane_status),
    .q  (lane_status_ring)
  );

  sync_2ff #(
    .WIDTH(8)
  ) u_fault_sync (
    .clk(ring_clk),
    .d  (fault_code),
    .q  (fault_code_ring)
  );

  // Gray to binary, and the node register values
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_value
    for (genvar class_index = 0; class_index < 5; class_index++) begin : g_class_value
      assign lane_count_ring[lane][class_index] = gray_to_binary(lane_gray_ring[lane][class_index]);
      assign lane_values[lane][class_index]     = {12'd0, lane_count_ring[lane][class_index]};
    end
    assign lane_values[lane][5] = {13'd0, lane_status_ring[lane]};
  end

  for (genvar group = 0; group < 4; group++) begin : g_top_value
    assign top_count_ring[group]   = gray_to_binary(top_gray_ring[group]);
    assign fault_values[group + 1] = {12'd0, top_count_ring[group]};
  end

  assign fault_values[0] = {8'd0, fault_code_ring};

endmodule
