--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -275,7 +275,7 @@
       segments_copy <= held_segments;
       dropped_copy <= held_dropped;
       length_copy <= held_length;
-      stalls_copy <= held_stalls;
+      stalls_copy <= stall_count;
       busy_copy <= held_busy;
     end
   end
