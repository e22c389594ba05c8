// Two ping-pong banks of two 128x64 register files, bins 0-127 and 128-255.
// The integration reads and writes the filling bank while CFAR reads the other
// one, so the two never meet on a macro. Every macro's read data is registered,
// then selected for each reader and registered again, so a read word reaches
// its reader three cycles after the read.
module bank_memory #(
  parameter int WORD_WIDTH = 42
) (
  input  logic                  clk,
  input  logic                  rst,

  // Integration
  input  logic                  integration_read_enable,
  input  logic                  integration_read_bank,
  input  logic [7:0]            integration_read_bin,
  output logic [WORD_WIDTH-1:0] integration_read_data,
  input  logic                  integration_write_enable,
  input  logic                  integration_write_bank,
  input  logic [7:0]            integration_write_bin,
  input  logic [WORD_WIDTH-1:0] integration_write_data,

  // CFAR
  input  logic                  cfar_read_enable,
  input  logic                  cfar_read_bank,
  input  logic [7:0]            cfar_read_bin,
  output logic [WORD_WIDTH-1:0] cfar_read_data
);

  logic [3:0]                  read_enable;
  logic [3:0][6:0]             read_address;
  logic [3:0][63:0]            read_data;
  logic [3:0]                  write_enable;
  logic [3:0][WORD_WIDTH-1:0]  read_register;
  logic [1:0]                  integration_macro;
  logic [1:0]                  integration_macro_read;
  logic [1:0]                  integration_macro_data;
  logic [1:0]                  cfar_macro;
  logic [1:0]                  cfar_macro_read;
  logic [1:0]                  cfar_macro_data;
  logic [63:0]                 write_word;

  assign integration_macro = {integration_read_bank, integration_read_bin[7]};
  assign cfar_macro        = {cfar_read_bank, cfar_read_bin[7]};
  assign write_word        = {{(64 - WORD_WIDTH){1'b0}}, integration_write_data};

  // Port selection per macro
  for (genvar macro = 0; macro < 4; macro++) begin : g_select
    assign read_enable[macro]  = (integration_read_enable & integration_macro == 2'(macro))
                               | (cfar_read_enable & cfar_macro == 2'(macro));
    assign read_address[macro] = (integration_read_enable & integration_read_bank == 1'(macro / 2))
                               ? integration_read_bin[6:0]
                               : cfar_read_bin[6:0];
    assign write_enable[macro] = integration_write_enable
                               & {integration_write_bank, integration_write_bin[7]} == 2'(macro);
  end

  regfile_128x64 u_bank0_low (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_address(integration_write_bin[6:0]),
    .write_data   (write_word)
  );

  regfile_128x64 u_bank0_high (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_address(integration_write_bin[6:0]),
    .write_data   (write_word)
  );

  regfile_128x64 u_bank1_low (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_address(integration_write_bin[6:0]),
    .write_data   (write_word)
  );

  regfile_128x64 u_bank1_high (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_address(integration_write_bin[6:0]),
    .write_data   (write_word)
  );

  // Read data registers
  for (genvar macro = 0; macro < 4; macro++) begin : g_read_register
    always_ff @(posedge clk) begin
      read_register[macro] <= read_data[macro][WORD_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integration_macro_read <= '0;
      integration_macro_data <= '0;
      cfar_macro_read        <= '0;
      cfar_macro_data        <= '0;
    end else begin
      integration_macro_read <= integration_macro;
      integration_macro_data <= integration_macro_read;
      cfar_macro_read        <= cfar_macro;
      cfar_macro_data        <= cfar_macro_read;
    end
  end

  // Reader registers
  always_ff @(posedge clk) begin
    integration_read_data <= read_register[integration_macro_data];
    cfar_read_data        <= read_register[cfar_macro_data];
  end

endmodule
