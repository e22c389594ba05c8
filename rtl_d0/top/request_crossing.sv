// Four-phase request from ring_clk to clk with a held payload.
// The ring side holds the payload while its request is up, and the core copies
// it in the first cycle it sees the request. A ring reset drops the request at
// once but clears the payload one cycle later, which is more than the three
// clk cycles the core needs to copy, so a copy is never torn. That later clear
// falls in the first cycle that serves commands after the reset, and a command
// started in that cycle loads its payload over it.
module request_crossing #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RELOAD = 1'b0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             start,
  input  logic [WIDTH-1:0] start_data,
  output logic             busy,

  input  logic             clk,
  input  logic             rst,
  input  logic             reload_request,
  output logic             take,
  output logic [WIDTH-1:0] data
);

  logic             request;
  logic             request_synchronized;
  logic             acknowledge;
  logic             acknowledge_synchronized;
  logic             reload_synchronized;
  logic             ring_rst_late;
  logic             launch;
  logic [WIDTH-1:0] buffer;

  // Ring side
  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_synchronized)
  );

  if (RELOAD) begin : g_reload
    sync_2ff #(
      .WIDTH(1)
    ) u_reload_sync (
      .clk(ring_clk),
      .d  (reload_request),
      .q  (reload_synchronized)
    );
  end else begin : g_no_reload
    logic unused_reload;
    assign unused_reload       = reload_request;
    assign reload_synchronized = 1'b0;
  end

  assign busy   = request | acknowledge_synchronized;
  assign launch = ~busy & (start | reload_synchronized);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (acknowledge_synchronized) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_late <= ring_rst;
  end

  always_ff @(posedge ring_clk) begin
    if (start && !busy) begin
      buffer <= start_data;
    end else if (ring_rst_late) begin
      buffer <= RESET_VALUE;
    end
  end

  // Core side
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synchronized)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synchronized;
    end
  end

  assign take = request_synchronized & ~acknowledge;
  assign data = buffer;

endmodule
