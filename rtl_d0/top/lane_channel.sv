// Channel 0-1 register stage between one lane and the top's logic.
// The lane takes its reset two cycles after the top (lane_rst_n here, then the lane's own register),
// and until then its outputs still carry words and strobes from before the reset. The registers that
// take them are held clear for those two cycles after the top's reset, whatever the reset's width.
module lane_channel #(
  parameter int POWER_WIDTH = 36
) (
  input  logic                   clk,
  input  logic                   rst,

  // Top to lane
  input  logic                   fc_adv_in,
  input  logic                   fc_zero_in,
  input  logic                   inject_in,
  input  logic [2:0]             inject_class_in,
  output logic                   lane_rst_n,
  output logic                   fc_adv,
  output logic                   fc_zero,
  output logic                   cfg_inject,
  output logic [2:0]             cfg_inject_class,

  // Lane to top
  input  logic                   pwr_valid_in,
  input  logic                   pwr_first_in,
  input  logic [POWER_WIDTH-1:0] pwr_data_in,
  input  logic [1:0]             pwr_res_in,
  input  logic [4:0]             flt_class_in,
  input  logic                   st_overflow_in,
  input  logic                   st_underflow_in,
  input  logic                   st_framing_in,
  output logic                   pwr_valid,
  output logic                   pwr_first,
  output logic [POWER_WIDTH-1:0] pwr_data,
  output logic [1:0]             pwr_res,
  output logic [4:0]             flt_class,
  output logic                   st_overflow,
  output logic                   st_underflow,
  output logic                   st_framing
);

  // The lane's reset input and its own reset register
  logic rst_late;
  logic lane_outputs_stale;

  always_ff @(posedge clk) begin
    lane_rst_n <= ~rst;
    rst_late   <= ~lane_rst_n;
  end

  assign lane_outputs_stale = rst | ~lane_rst_n | rst_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      fc_adv     <= 1'b0;
      fc_zero    <= 1'b0;
      cfg_inject <= 1'b0;
    end else begin
      fc_adv     <= fc_adv_in;
      fc_zero    <= fc_zero_in;
      cfg_inject <= inject_in;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_outputs_stale) begin
      pwr_valid    <= 1'b0;
      flt_class    <= '0;
      st_overflow  <= 1'b0;
      st_underflow <= 1'b0;
      st_framing   <= 1'b0;
    end else begin
      pwr_valid    <= pwr_valid_in;
      flt_class    <= flt_class_in;
      st_overflow  <= st_overflow_in;
      st_underflow <= st_underflow_in;
      st_framing   <= st_framing_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_inject_class <= inject_class_in;
    pwr_first        <= pwr_first_in;
    pwr_data         <= pwr_data_in;
    pwr_res          <= pwr_res_in;
  end

endmodule
