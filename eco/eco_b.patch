ECO B, revision B0: the CFAR noise estimate is the greater training sum, with its residue
--- a/rtl/top/cfar_threshold.sv
+++ b/rtl/top/cfar_threshold.sv
@@ -1,9 +1,10 @@
 // CFAR noise sum, threshold product, decision and detection word.
-// The noise estimate is lead + trail in its own register. The product with
-// alpha takes three stages: four partial products with two bits of alpha
-// each, then two pair sums, then the product. A bin is detected when 16 x[k]
-// exceeds the product, and every word that entered the window retires at the
-// last stage, detected or not.
+// The noise estimate is the greater of lead and trail, with the residue of
+// the chosen sum, in its own register. The product with alpha takes three
+// stages: four partial products with two bits of alpha each, then two pair
+// sums, then the product. A bin is detected when 16 x[k] exceeds the product,
+// and every word that entered the window retires at the last stage, detected
+// or not.
 module cfar_threshold #(
   parameter int VALUE_WIDTH = 40,
   parameter int SUM_WIDTH = 44
@@ -50,6 +51,7 @@
   logic [STAGES-1:1][WORD_WIDTH-1:0] stage_center;
   logic [NOISE_WIDTH-1:0]            noise;
   logic [1:0]                        noise_res;
+  logic                              lead_chosen;
   logic [3:0][PARTIAL_WIDTH-1:0]     partial;
   logic [1:0]                        partial_res;
   logic [PAIR_WIDTH-1:0]             pair_low;
@@ -83,9 +85,11 @@
   // Noise estimate
   assign noise_load = sums_valid;
 
+  assign lead_chosen = lead >= trail;
+
   always_ff @(posedge clk) begin
-    noise     <= {1'b0, lead} + {1'b0, trail};
-    noise_res <= residue_add(lead_res, trail_res);
+    noise     <= {1'b0, lead_chosen ? lead : trail};
+    noise_res <= lead_chosen ? lead_res : trail_res;
   end
 
   residue_checker #(
