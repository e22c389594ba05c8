// Register-file models for the netlist simulation, the behaviour of rtl/macros from a cleared state
`timescale 1ns / 1ps

// Words and read data start at 0 instead of X. In a four-state gate-level
// simulation an X that enters the butterfly feedback loops stays there,
// because the gates cannot see that the selection masks it.
module netlist_regfile #(
  parameter WORDS = 128,
  parameter ADDRESS_WIDTH = 7,
  parameter WIDTH = 64
) (
  input  wire                     rclk,
  input  wire                     wclk,
  input  wire                     ren_in,
  input  wire [ADDRESS_WIDTH-1:0] raddr_in,
  output reg  [WIDTH-1:0]         rdata_out,
  input  wire                     wen_in,
  input  wire [ADDRESS_WIDTH-1:0] waddr_in,
  input  wire [WIDTH-1:0]         wdata_in,
  input  wire [WIDTH-1:0]         wmask_in
);

  reg [WIDTH-1:0] mem [0:WORDS-1];
  integer word;

  initial begin
    rdata_out = 0;
    for (word = 0; word < WORDS; word = word + 1) begin
      mem[word] = 0;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  netlist_regfile #(.WORDS(128), .ADDRESS_WIDTH(7), .WIDTH(64)) u_model (
    .rclk(rclk), .wclk(wclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  netlist_regfile #(.WORDS(64), .ADDRESS_WIDTH(6), .WIDTH(64)) u_model (
    .rclk(rclk), .wclk(wclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output wire [45:0] rdata_out,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  netlist_regfile #(.WORDS(32), .ADDRESS_WIDTH(5), .WIDTH(46)) u_model (
    .rclk(rclk), .wclk(wclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule
