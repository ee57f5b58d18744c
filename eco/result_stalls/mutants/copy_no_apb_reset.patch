--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -269,7 +269,6 @@
       segments_copy <= '0;
       dropped_copy <= '0;
       length_copy <= '0;
-      stalls_copy <= '0;
       busy_copy <= 1'b0;
     end else if (capture) begin
       segments_copy <= held_segments;
