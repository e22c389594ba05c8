// Commit, injection and fault clear from the ring into clk, and the core's pending settings
module ring_to_core (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [1:0] ring_guard,
  input  logic [1:0] ring_train,
  input  logic [7:0] ring_alpha,
  input  logic       commit_start,
  input  logic       inject_start,
  input  logic [5:0] inject_target_class,
  input  logic       clear_start,
  input  logic [7:0] clear_mask_ring,
  output logic       commit_busy,
  output logic       inject_busy,
  output logic       clear_busy,

  input  logic       clk,
  input  logic       rst,
  output logic       config_loaded,
  output logic [1:0] pending_guard,
  output logic [1:0] pending_train,
  output logic [7:0] pending_alpha,
  output logic       inject_valid,
  output logic [2:0] inject_target,
  output logic [2:0] inject_class,
  output logic       clear_valid,
  output logic [7:0] clear_mask
);

  localparam logic [11:0] SETTINGS_RESET = {2'd2, 2'd1, 8'h16};

  logic        commit_take;
  logic [11:0] commit_data;
  logic        inject_take;
  logic [5:0]  inject_data;
  logic [1:0]  lane_reset_delay;
  logic        lanes_in_reset;

  // Commit, and the reload after a core reset
  request_crossing #(
    .WIDTH      (12),
    .RESET_VALUE(SETTINGS_RESET),
    .RELOAD     (1'b1)
  ) u_commit (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .start         (commit_start),
    .start_data    ({ring_guard, ring_train, ring_alpha}),
    .busy          (commit_busy),
    .clk           (clk),
    .rst           (rst),
    .reload_request(~config_loaded),
    .take          (commit_take),
    .data          (commit_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_loaded <= 1'b0;
      pending_guard <= SETTINGS_RESET[11:10];
      pending_train <= SETTINGS_RESET[9:8];
      pending_alpha <= SETTINGS_RESET[7:0];
    end else if (commit_take) begin
      config_loaded <= 1'b1;
      pending_guard <= commit_data[11:10];
      pending_train <= commit_data[9:8];
      pending_alpha <= commit_data[7:0];
    end
  end

  // Injection
  // The lanes leave reset two cycles after the core (channel register and the
  // lane's own reset register), so an injection that waited through a core
  // reset is taken only then. Taken earlier, a lane would drop it in reset.
  always_ff @(posedge clk) begin
    lane_reset_delay <= {lane_reset_delay[0], rst};
  end

  assign lanes_in_reset = rst | (|lane_reset_delay);

  request_crossing #(
    .WIDTH(6)
  ) u_inject (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .start         (inject_start),
    .start_data    (inject_target_class),
    .busy          (inject_busy),
    .clk           (clk),
    .rst           (lanes_in_reset),
    .reload_request(1'b0),
    .take          (inject_take),
    .data          (inject_data)
  );

  assign inject_valid = inject_take & ~lanes_in_reset;

  assign inject_target = inject_data[5:3];
  assign inject_class  = inject_data[2:0];

  // Fault clear
  request_crossing #(
    .WIDTH(8)
  ) u_clear (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .start         (clear_start),
    .start_data    (clear_mask_ring),
    .busy          (clear_busy),
    .clk           (clk),
    .rst           (rst),
    .reload_request(1'b0),
    .take          (clear_valid),
    .data          (clear_mask)
  );

endmodule
