--- a/tests/units/unwrap_tb.sv
+++ b/tests/units/unwrap_tb.sv
@@ -60,7 +60,10 @@
     logic [7:0]  bin;
     logic [15:0] step;
     bin = {<<{8'(index)}};
-    if (reference_valid) begin
+    // Revision 1: a faded bin with a reference keeps its unwrapped phase
+    if (reference_valid && faded) begin
+      step = 16'd0;
+    end else if (reference_valid) begin
       step = difference - unwrapped[bin][15:0];
       unwrapped[bin] = unwrapped[bin] + {{16{step[15]}}, step};
     end else begin
