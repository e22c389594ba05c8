// Power integration over four passes into the filling bank.
// Word p of a pass belongs to bin bitrev8(p). Pass 0 writes the lane sum, and
// passes 1 to 3 read the bin as the word is captured. The bank returns the
// word three cycles later, one cycle after the lane sum, so the sum waits a
// cycle before the adder. After the last write of pass 3 the bank goes to CFAR
// and the other bank fills.
module integration #(
  parameter int TOTAL_WIDTH = 38,
  parameter int INTEGRATED_WIDTH = 40
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          captured_valid,
  input  logic                          captured_first,
  input  logic                          total_valid,
  input  logic [TOTAL_WIDTH-1:0]        total,
  input  logic [1:0]                    total_res,

  // Bank ports
  output logic                          read_enable,
  output logic                          read_bank,
  output logic [7:0]                    read_bin,
  input  logic [INTEGRATED_WIDTH+1:0]   read_data,
  output logic                          write_enable,
  output logic                          write_bank,
  output logic [7:0]                    write_bin,
  output logic [INTEGRATED_WIDTH+1:0]   write_data,
  output logic                          bank_complete,
  output logic                          bank_complete_bank,

  // Checks
  input  logic                          read_inject,
  input  logic                          adder_inject,
  output logic                          read_load,
  output logic                          adder_load,
  output logic                          read_mismatch,
  output logic                          adder_mismatch
);

  import residue_pkg::*;

  logic [1:0]                  pass;
  logic [7:0]                  position;
  logic                        fill_bank;
  logic [7:0]                  bin;
  logic [1:0]                  tag_valid;
  logic [2:0][1:0]             tag_pass;
  logic [2:0][7:0]             tag_bin;
  logic [2:0]                  tag_bank;
  logic                        aligned_valid;
  logic [TOTAL_WIDTH-1:0]      aligned_total;
  logic [1:0]                  aligned_res;
  logic                        last_write;
  logic [INTEGRATED_WIDTH-1:0] stored_value;
  logic [1:0]                  stored_res;
  logic [INTEGRATED_WIDTH-1:0] addend;
  logic [1:0]                  addend_res;
  logic [INTEGRATED_WIDTH-1:0] sum;
  logic [1:0]                  sum_res;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bin[bit_index] = position[7 - bit_index];
    end
  end

  // Pass and position of the captured word
  always_ff @(posedge clk) begin
    if (rst) begin
      pass      <= '0;
      position  <= '0;
      fill_bank <= 1'b0;
    end else if (captured_valid) begin
      position <= position + 8'd1;
      if (&position) begin
        pass <= pass + 2'd1;
      end
      if ((&position) && (&pass)) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // Read ahead for passes 1 to 3
  assign read_enable = captured_valid & (pass != 2'd0);
  assign read_bank   = fill_bank;
  assign read_bin    = bin;

  // Word tags alongside the power sum
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], captured_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass <= {tag_pass[1:0], pass};
    tag_bin  <= {tag_bin[1:0], bin};
    tag_bank <= {tag_bank[1:0], fill_bank};
  end

  // Read data check
  assign stored_value = read_data[INTEGRATED_WIDTH+1:2];
  assign stored_res   = read_data[1:0];
  assign read_load    = tag_valid[1] & (tag_pass[1] != 2'd0);

  residue_checker #(
    .WIDTH(INTEGRATED_WIDTH)
  ) u_check_read (
    .clk      (clk),
    .rst      (rst),
    .load     (read_load),
    .inject   (read_inject),
    .value    (stored_value),
    .predicted(stored_res),
    .mismatch (read_mismatch)
  );

  // Lane sum aligned with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_total <= total;
    aligned_res   <= total_res;
  end

  // Read-modify-write
  assign addend     = (tag_pass[2] == 2'd0) ? '0 : stored_value;
  assign addend_res = (tag_pass[2] == 2'd0) ? 2'd0 : stored_res;
  assign adder_load = aligned_valid;

  always_ff @(posedge clk) begin
    sum        <= addend + {{(INTEGRATED_WIDTH - TOTAL_WIDTH){1'b0}}, aligned_total};
    sum_res    <= residue_add(addend_res, aligned_res);
    write_bin  <= tag_bin[2];
    write_bank <= tag_bank[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      last_write   <= 1'b0;
    end else begin
      write_enable <= aligned_valid;
      last_write   <= aligned_valid & (&tag_pass[2]) & (&tag_bin[2]);
    end
  end

  assign write_data = {sum, sum_res};

  residue_checker #(
    .WIDTH(INTEGRATED_WIDTH)
  ) u_check_adder (
    .clk      (clk),
    .rst      (rst),
    .load     (adder_load),
    .inject   (adder_inject),
    .value    (sum),
    .predicted(sum_res),
    .mismatch (adder_mismatch)
  );

  // Bank complete one cycle after its last write
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_complete <= 1'b0;
    end else begin
      bank_complete <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_complete_bank <= write_bank;
  end

  // Position 0 of every lane frame must meet our own position 0
  // The check waits for the first reset, because before it every register
  // holds its power-up value and the frame flags mean nothing.
  logic before_first_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      before_first_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !before_first_reset && captured_valid) begin
      assert (captured_first == (position == 8'd0));
    end
  end

endmodule
