--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -299,7 +299,7 @@
 
   always_ff @(posedge stall_clk) begin
     if (!rst_n)
-      stall_count <= '0;
+      stall_count <= stall_count;
     else if (stalled)
       stall_count <= stall_count + 32'd1;
   end
