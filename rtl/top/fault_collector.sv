// Fault code flags, top class events and injection arming.
// The top's fifteen checkers fall into four groups (classes 0, 5, 6 and 7),
// each ORed into a registered event. The sticky flags are the fault_code port
// registers, and a set wins over a clear in the same cycle. An armed top
// injection goes to the first checker of its group that loads a result.
module fault_collector (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][4:0] lane_class,
  input  logic [14:0]     check_load,
  input  logic [14:0]     check_mismatch,
  output logic [14:0]     check_inject,
  input  logic            inject_valid,
  input  logic [2:0]      inject_target,
  input  logic [2:0]      inject_class,
  input  logic            clear_valid,
  input  logic [7:0]      clear_mask,
  output logic [3:0]      lane_inject,
  output logic [2:0]      lane_inject_class,
  output logic [3:0]      top_class,
  output logic [7:0]      fault_code
);

  logic [3:0]       armed;
  logic [3:0]       arm;
  logic [3:0]       granted;
  logic [3:0][3:0]  group_load;
  logic [3:0][3:0]  group_mismatch;
  logic [3:0][3:0]  group_inject;
  logic [3:0][2:0]  group_class;
  logic [7:0]       set;
  logic [7:0]       clear;

  // Checker groups of classes 0, 5, 6 and 7
  assign group_load     = {check_load[14:11], 1'b0, check_load[10:8], check_load[7:4], check_load[3:0]};
  assign group_mismatch = {check_mismatch[14:11], 1'b0, check_mismatch[10:8], check_mismatch[7:4], check_mismatch[3:0]};
  assign group_class    = {3'd7, 3'd6, 3'd5, 3'd0};
  assign check_inject   = {group_inject[3], group_inject[2][2:0], group_inject[1], group_inject[0]};

  // Lane injection
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_inject
    assign lane_inject[lane] = inject_valid & (inject_target == 3'(lane));
  end

  assign lane_inject_class = inject_class;

  // Top injection, to the first checker of the group that loads
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign arm[group]             = inject_valid & (inject_target == 3'd4) & (inject_class == group_class[group]);
    assign granted[group]         = armed[group] & (|group_load[group]);
    assign group_inject[group][0] = armed[group] & group_load[group][0];
    assign group_inject[group][1] = armed[group] & group_load[group][1] & ~group_load[group][0];
    assign group_inject[group][2] = armed[group] & group_load[group][2] & ~(|group_load[group][1:0]);
    assign group_inject[group][3] = armed[group] & group_load[group][3] & ~(|group_load[group][2:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
    end else begin
      armed <= (armed & ~granted) | arm;
    end
  end

  // Class events
  for (genvar group = 0; group < 4; group++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst) begin
        top_class[group] <= 1'b0;
      end else begin
        top_class[group] <= |group_mismatch[group];
      end
    end
  end

  // Sticky flags
  assign set = {top_class[3:1], lane_class[0] | lane_class[1] | lane_class[2] | lane_class[3] | {4'd0, top_class[0]}};

  assign clear = clear_valid ? clear_mask : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_code <= '0;
    end else begin
      fault_code <= (fault_code & ~clear) | set;
    end
  end

endmodule
