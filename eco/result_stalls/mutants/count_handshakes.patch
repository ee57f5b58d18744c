--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -289,7 +289,7 @@
   always_ff @(posedge stall_clk) begin
     if (!rst_n)
       stall_count <= '0;
-    else if (res_tvalid && !res_tready)
+    else if (res_tvalid && res_tready)
       stall_count <= stall_count + 32'd1;
   end
 
