ECO A, revision B0: every butterfly rounding rounds half to even, with its residue prediction
--- a/rtl/lane/round_half.sv
+++ b/rtl/lane/round_half.sv
@@ -1,9 +1,10 @@
-// Rounding by SHIFT bits, half up, with its residue prediction
+// Rounding by SHIFT bits, half up or half to even, with its residue prediction
 (* keep_hierarchy *)
 module round_half #(
   parameter int INPUT_WIDTH = 19,
   parameter int SHIFT = 1,
-  parameter int OUTPUT_WIDTH = 18
+  parameter int OUTPUT_WIDTH = 18,
+  parameter bit TIES_TO_EVEN = 1'b0
 ) (
   input  logic [INPUT_WIDTH-1:0]  value,
   input  logic [1:0]              value_residue,
@@ -14,15 +15,19 @@
   import residue_pkg::*;
 
   localparam int KEPT_WIDTH = INPUT_WIDTH - SHIFT;
+  localparam logic [INPUT_WIDTH-1:0] BELOW_HALF = (INPUT_WIDTH'(1) << (SHIFT - 1)) - INPUT_WIDTH'(1);
 
   logic                  increment;
+  logic                  above_tie;
   logic [KEPT_WIDTH-1:0] kept;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [KEPT_WIDTH-1:0] rounded;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0]            low_residue;
 
-  assign increment = value[SHIFT-1];
+  // With TIES_TO_EVEN a tie is incremented only when the kept part is odd
+  assign above_tie = |(value & BELOW_HALF);
+  assign increment = value[SHIFT-1] & (~TIES_TO_EVEN | value[SHIFT] | above_tie);
 
   assign kept = value[INPUT_WIDTH-1:SHIFT];
   assign rounded = kept + KEPT_WIDTH'(increment);
--- a/rtl/lane/butterfly.sv
+++ b/rtl/lane/butterfly.sv
@@ -160,7 +160,8 @@
     round_half #(
       .INPUT_WIDTH (WIDTH + 1),
       .SHIFT       (1),
-      .OUTPUT_WIDTH(WIDTH)
+      .OUTPUT_WIDTH(WIDTH),
+      .TIES_TO_EVEN(1'b1)
     ) u_round_sum (
       .value         (round_sum_in[part]),
       .value_residue (round_sum_residue_in[part]),
@@ -171,7 +172,8 @@
     round_half #(
       .INPUT_WIDTH (WIDTH + 1),
       .SHIFT       (1),
-      .OUTPUT_WIDTH(WIDTH)
+      .OUTPUT_WIDTH(WIDTH),
+      .TIES_TO_EVEN(1'b1)
     ) u_round_difference (
       .value         (round_difference_in[part]),
       .value_residue (round_difference_residue_in[part]),
