// Residue modulo 3 of an unsigned vector
module mod3_unsigned #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  // Every bit pair weighs 4**k, which is 1 modulo 3, so the residue is the
  // sum of the pair values in a balanced tree of modulo-3 adders. Inside the
  // tree a residue is one-hot, which makes each adder one AND-OR level.
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam int LEVELS = (PAIRS > 1) ? $clog2(PAIRS) : 0;

  logic [2*PAIRS-1:0] padded;

  assign padded = (2 * PAIRS)'(value);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = (PAIRS + (1 << level) - 1) >> level;

    logic [COUNT-1:0][2:0] node;

    if (level == 0) begin : g_pair
      for (genvar k = 0; k < COUNT; k++) begin : g_node
        logic low;
        logic high;

        assign low = padded[2*k];
        assign high = padded[2*k+1];
        assign node[k] = {high & ~low, low & ~high, ~(low ^ high)};
      end
    end else begin : g_add
      localparam int PREVIOUS = (PAIRS + (1 << (level - 1)) - 1) >> (level - 1);

      for (genvar k = 0; k < COUNT; k++) begin : g_node
        if (2 * k + 1 < PREVIOUS) begin : g_sum
          logic [2:0] a;
          logic [2:0] b;

          assign a = g_level[level-1].node[2*k];
          assign b = g_level[level-1].node[2*k+1];
          assign node[k][0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
          assign node[k][1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
          assign node[k][2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
        end else begin : g_pass
          assign node[k] = g_level[level-1].node[2*k];
        end
      end
    end
  end

  assign residue = {g_level[LEVELS].node[0][2], g_level[LEVELS].node[0][1]};

endmodule
