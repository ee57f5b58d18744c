--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -301,7 +301,7 @@
     if (!rst_n)
       stall_count <= '0;
     else if (stalled)
-      stall_count <= stall_count + 32'd1;
+      stall_count[15:0] <= stall_count[15:0] + 16'd1;
   end
 
   // BUFFERS FREE
