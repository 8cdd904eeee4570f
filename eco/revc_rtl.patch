diff -Nu a/rtl/rcal_output.sv b/rtl/rcal_output.sv
--- a/rtl/rcal_output.sv
+++ b/rtl/rcal_output.sv
@@ -116,12 +116,24 @@
 
   // bin exponent and saturation
   logic [33:0] scaled;
+  logic        truncated_clipped;
+  logic [7:0]  truncated;
   logic        clipped;
   logic [7:0]  reflectivity;
 
   assign scaled = 34'(({30'd0, stage12_product} << {stage12_range_bin, 1'b0}) >> 24);
-  assign clipped = |scaled[33:8];
-  assign reflectivity = clipped ? 8'd255 : scaled[7:0];
+  assign truncated_clipped = |scaled[33:8];
+  assign truncated = truncated_clipped ? 8'd255 : scaled[7:0];
+
+  // rounding to nearest
+  rcal_round u_round (
+    .product           (stage12_product),
+    .range_bin         (stage12_range_bin),
+    .truncated         (truncated),
+    .truncated_clipped (truncated_clipped),
+    .reflectivity      (reflectivity),
+    .clipped           (clipped)
+  );
 
   // record register
   always_ff @(posedge clk or negedge rst_n) begin
diff -Nu a/rtl/rcal_round.sv b/rtl/rcal_round.sv
--- a/rtl/rcal_round.sv
+++ b/rtl/rcal_round.sv
@@ -0,0 +1,21 @@
+module rcal_round (
+  input  logic [27:0] product,
+  input  logic [3:0]  range_bin,
+  input  logic [7:0]  truncated,
+  input  logic        truncated_clipped,
+  output logic [7:0]  reflectivity,
+  output logic        clipped
+);
+
+  // The rounding bit, bit 23 of the shifted product, is added to the
+  // truncated result. Adding 2^23 to the 28-bit product itself would wrap at
+  // small bins.
+  logic round_bit;
+
+  assign round_bit = 1'((52'(product) << {range_bin, 1'b0}) >> 23);
+
+  // a truncated 255 that rounds up is clipped
+  assign clipped = truncated_clipped | (&truncated & round_bit);
+  assign reflectivity = clipped ? 8'd255 : truncated + 8'(round_bit);
+
+endmodule
