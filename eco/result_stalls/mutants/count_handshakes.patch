--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -287,7 +287,7 @@
     if (!rst_n)
       stalled <= 1'b0;
     else
-      stalled <= res_tvalid && !res_tready;
+      stalled <= res_tvalid && res_tready;
   end
 
   clock_gate u_stall_gate (
