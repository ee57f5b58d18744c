--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -288,7 +288,7 @@
 
   always_ff @(posedge stall_clk) begin
     if (!rst_n)
-      stall_count <= '0;
+      stall_count <= stall_count;
     else if (res_tvalid && !res_tready)
       stall_count <= stall_count + 32'd1;
   end
