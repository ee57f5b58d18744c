--- a/rtl/seq_control.sv
+++ b/rtl/seq_control.sv
@@ -337,7 +337,7 @@
     end
   end
 
-  assign busy = segments_in_flight != '0;
+  assign busy = segments_in_flight[1:0] != '0;
 
   property segments_within_bound;
     @(posedge clk) disable iff (rst_n !== 1'b1)
