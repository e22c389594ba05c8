// CFAR pass sequencing: one pass per completed bank, in bank order.
// A pass reads bins -(G+T) to 255+(G+T) with circular wrap. A read is issued
// only when the detection FIFO has room for every word still in the CFAR
// pipeline, so the pipeline itself never stalls. The room is judged one cycle
// ahead, with two words of margin for the read and the FIFO write that can
// come in between.
module cfar_control #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       bank_complete,
  input  logic       bank_complete_bank,
  input  logic [1:0] guard,
  input  logic [1:0] train,
  input  logic [6:0] fifo_count,
  input  logic       retire,
  output logic       cfar_bank,
  output logic       read_enable,
  output logic [7:0] read_bin,
  output logic       pass_start,
  output logic       done,
  output logic       done_bank
);

  logic       running;
  logic [1:0] bank_full;
  logic [8:0] read_count;
  logic [3:0] outstanding;
  logic [4:0] train_cells;
  logic [4:0] span;
  logic [8:0] total_reads;
  logic       room;
  logic       start;
  logic       issue;
  logic       finish;

  assign train_cells = (train == 2'd0) ? 5'd4 : (train == 2'd1) ? 5'd8 : 5'd16;
  assign span        = {3'd0, guard} + train_cells;
  assign total_reads = 9'd256 + {3'd0, span, 1'b0};

  assign start  = ~running & bank_full[cfar_bank];
  assign issue  = running & (read_count != total_reads) & room;
  assign finish = running & (read_count == total_reads) & (outstanding == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      bank_full   <= '0;
      cfar_bank   <= 1'b0;
      read_count  <= '0;
      outstanding <= '0;
      room        <= 1'b0;
      read_enable <= 1'b0;
      pass_start  <= 1'b0;
      done        <= 1'b0;
    end else begin
      if (start) begin
        running    <= 1'b1;
        read_count <= '0;
      end else if (finish) begin
        running   <= 1'b0;
        cfar_bank <= ~cfar_bank;
      end else if (issue) begin
        read_count <= read_count + 9'd1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_complete && bank_complete_bank == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (finish && cfar_bank == bank[0]) begin
          bank_full[bank] <= 1'b0;
        end
      end
      outstanding <= outstanding + {3'd0, issue} - {3'd0, retire};
      room        <= {1'b0, fifo_count} + {4'd0, outstanding} + 8'd2 < 8'(FIFO_DEPTH);
      read_enable <= issue;
      pass_start  <= start;
      done        <= finish;
    end
  end

  always_ff @(posedge clk) begin
    read_bin  <= read_count[7:0] - {3'd0, span};
    done_bank <= cfar_bank;
  end

endmodule
