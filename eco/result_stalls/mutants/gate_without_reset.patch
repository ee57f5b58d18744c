--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -292,7 +292,7 @@
 
   clock_gate u_stall_gate (
     .clk         (clk),
-    .enable      (stalled || !rst_n),
+    .enable      (stalled),
     .test_enable (scan_en),
     .gated_clk   (stall_clk)
   );
