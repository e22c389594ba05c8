// First-octant cos and sin magnitudes with their residues
module twiddle_rom #(
  parameter int WIDTH = 18
) (
  input  logic [5:0]       index,
  output logic [WIDTH-2:0] cosine,
  output logic [WIDTH-2:0] sine,
  output logic [1:0]       cosine_residue,
  output logic [1:0]       sine_residue
);

  import residue_pkg::*;
  import twiddle_pkg::*;

  localparam int ENTRIES = 33;
  localparam int VALUE_WIDTH = WIDTH - 1;

  function automatic logic [ENTRIES*VALUE_WIDTH-1:0] value_table(input bit is_sine);
    logic [ENTRIES*VALUE_WIDTH-1:0] table_bits;
    for (int i = 0; i < ENTRIES; i++) begin
      table_bits[i*VALUE_WIDTH +: VALUE_WIDTH] = VALUE_WIDTH'(is_sine ? twiddle_sine(i, WIDTH) : twiddle_cosine(i, WIDTH));
    end
    return table_bits;
  endfunction

  function automatic logic [2*ENTRIES-1:0] residue_table(input bit is_sine);
    logic [2*ENTRIES-1:0] table_bits;
    for (int i = 0; i < ENTRIES; i++) begin
      table_bits[2*i +: 2] = residue_of(is_sine ? twiddle_sine(i, WIDTH) : twiddle_cosine(i, WIDTH));
    end
    return table_bits;
  endfunction

  localparam logic [ENTRIES*VALUE_WIDTH-1:0] COSINE_TABLE = value_table(1'b0);
  localparam logic [ENTRIES*VALUE_WIDTH-1:0] SINE_TABLE = value_table(1'b1);
  localparam logic [2*ENTRIES-1:0] COSINE_RESIDUE_TABLE = residue_table(1'b0);
  localparam logic [2*ENTRIES-1:0] SINE_RESIDUE_TABLE = residue_table(1'b1);

  always_comb begin
    cosine = '0;
    sine = '0;
    cosine_residue = '0;
    sine_residue = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (index == 6'(i)) begin
        cosine = COSINE_TABLE[i*VALUE_WIDTH +: VALUE_WIDTH];
        sine = SINE_TABLE[i*VALUE_WIDTH +: VALUE_WIDTH];
        cosine_residue = COSINE_RESIDUE_TABLE[2*i +: 2];
        sine_residue = SINE_RESIDUE_TABLE[2*i +: 2];
      end
    end
  end

endmodule
