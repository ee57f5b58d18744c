--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -281,7 +281,7 @@
 
   clock_gate u_stall_gate (
     .clk         (clk),
-    .enable      ((res_tvalid && !res_tready) || !rst_n),
+    .enable      (!res_tready || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (stall_clk)
   );
@@ -289,7 +289,7 @@
   always_ff @(posedge stall_clk) begin
     if (!rst_n)
       stall_count <= '0;
-    else if (res_tvalid && !res_tready)
+    else if (!res_tready)
       stall_count <= stall_count + 32'd1;
   end
 
