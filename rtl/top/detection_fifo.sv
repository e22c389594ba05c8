// Detection FIFO, a 64x64 register file behind the det_valid/det_ready port.
// Reads run ahead of the port. A read word is registered and checked, then
// goes to the port register, or to a three-word queue while the port is held.
// A read is issued only when the queue has room for every word in flight,
// which lets a steady det_ready take one word a cycle.
module detection_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [6:0]  count,
  input  logic        det_ready,
  output logic        det_valid,
  output logic [63:0] det_data,

  // Check
  input  logic        read_inject,
  output logic        read_load,
  output logic        read_mismatch
);

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic             read_enable;
  logic [63:0]      read_data;
  logic             read_pending;
  logic             word_valid;
  logic [63:0]      word;
  logic [2:0][63:0] queue;
  logic [1:0]       queue_count;
  logic [2:0]       in_flight;
  logic             port_free;
  logic             from_queue;
  logic             from_word;
  logic             queue_push;
  logic [1:0]       queue_after_pop;

  assign count = write_pointer - read_pointer;

  // Memory
  assign in_flight   = {1'b0, queue_count} + {2'd0, read_pending} + {2'd0, word_valid};
  assign read_enable = (count != 7'd0) & (in_flight <= 3'd2);

  regfile_64x64 u_memory (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_pointer[5:0]),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_pointer[5:0]),
    .write_data   (write_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_enable};
      read_pointer  <= read_pointer + {6'd0, read_enable};
      read_pending  <= read_enable;
      word_valid    <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    word <= read_data;
  end

  assign read_load = read_pending;

  residue_checker #(
    .WIDTH(62)
  ) u_check_read (
    .clk      (clk),
    .rst      (rst),
    .load     (read_load),
    .inject   (read_inject),
    .value    (word[63:2]),
    .predicted(word[1:0]),
    .mismatch (read_mismatch)
  );

  // Port register and queue
  // The port register moves on det_ready from the pin in the same cycle,
  // because a registered ready would show the taken word a second time.
  assign port_free       = ~det_valid | det_ready;
  assign from_queue      = port_free & (queue_count != 2'd0);
  assign from_word       = port_free & (queue_count == 2'd0) & word_valid;
  assign queue_push      = word_valid & ~from_word;
  assign queue_after_pop = queue_count - {1'b0, from_queue};

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid   <= 1'b0;
      queue_count <= '0;
    end else begin
      if (port_free) begin
        det_valid <= (queue_count != 2'd0) | word_valid;
      end
      queue_count <= queue_after_pop + {1'b0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      det_data <= queue[0];
    end else if (from_word) begin
      det_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (from_queue && entry < 2) begin
        queue[entry] <= queue[entry + 1];
      end
      if (queue_push && queue_after_pop == 2'(entry)) begin
        queue[entry] <= word;
      end
    end
  end

endmodule
