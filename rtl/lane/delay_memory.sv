// Register-file delay line of DEPTH words with a checked read register
module delay_memory #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 125
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset,
  input  logic                 advance,
  input  logic [2*WIDTH+3:0]   write_word,
  output logic [2*WIDTH+3:0]   read_word,
  input  logic                 check_enable,
  input  logic                 inject,
  output logic                 mismatch
);

  localparam int WORD_WIDTH = 2 * WIDTH + 4;
  localparam int ADDRESS_WIDTH = (DEPTH > 64) ? 7 : (DEPTH > 32) ? 6 : 5;
  localparam int MACRO_WIDTH = (DEPTH > 32) ? 64 : 46;

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [MACRO_WIDTH-1:0]   write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_WIDTH-1:0]   read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     write_enable;
  logic [1:0]               mismatch_part;

  // Addresses
  // The read address runs one word ahead of the write address, so a word is
  // never read in the cycle in which it is written.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= ADDRESS_WIDTH'(1);
    end else if (advance) begin
      write_address <= (write_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : write_address + 1'b1;
      read_address <= (read_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : read_address + 1'b1;
    end
  end

  assign write_enable = ~reset;
  assign write_data = MACRO_WIDTH'(write_word);

  // Macro
  if (DEPTH > 64) begin : g_128x64
    regfile_128x64 u_regfile (
      .clk          (gated_clk),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end else if (DEPTH > 32) begin : g_64x64
    regfile_64x64 u_regfile (
      .clk          (gated_clk),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end else begin : g_32x46
    regfile_32x46 u_regfile (
      .clk          (gated_clk),
      .read_enable  (1'b1),
      .read_address (read_address),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

  // Read register
  // The macro's clock-to-output is slow, so its data is registered before
  // any logic, and this register is the checked result.
  always_ff @(posedge gated_clk) begin
    read_word <= read_data[WORD_WIDTH-1:0];
  end

  // Word check
  residue_check #(
    .WIDTH(WIDTH)
  ) u_check_re (
    .clk      (clk),
    .reset    (reset),
    .enable   (check_enable),
    .inject   (inject),
    .value    (read_word[2*WIDTH+3:WIDTH+4]),
    .predicted(read_word[WIDTH+3:WIDTH+2]),
    .mismatch (mismatch_part[0])
  );

  residue_check #(
    .WIDTH(WIDTH)
  ) u_check_im (
    .clk      (clk),
    .reset    (reset),
    .enable   (check_enable),
    .inject   (inject),
    .value    (read_word[WIDTH+1:2]),
    .predicted(read_word[1:0]),
    .mismatch (mismatch_part[1])
  );

  assign mismatch = |mismatch_part;

endmodule
