--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -177,7 +177,7 @@
       held_segments <= segment_count;
       held_dropped <= dropped_count;
       held_length <= last_length;
-      held_stalls <= stall_count;
+      held_stalls <= dropped_count;
       held_busy <= core_busy;
     end
   end
