--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -281,7 +281,7 @@
 
   clock_gate u_stall_gate (
     .clk         (clk),
-    .enable      ((res_tvalid && !res_tready) || !rst_n),
+    .enable      (res_tvalid && !res_tready),
     .test_enable (scan_en),
     .gated_clk   (stall_clk)
   );
