// Active-low reset pin to an active-high reset in the local clock
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_n_synchronized;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (reset_n_in),
    .q  (reset_n_synchronized)
  );

  assign reset = ~reset_n_synchronized;

endmodule
