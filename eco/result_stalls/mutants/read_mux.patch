--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -323,7 +323,7 @@
       SEGMENTS_WORD:    register_value = segments_copy;
       DROPPED_WORD:     register_value = dropped_copy;
       LAST_LENGTH_WORD: register_value = {23'b0, length_copy};
-      STALLS_WORD:      register_value = stalls_copy;
+      STALLS_WORD:      register_value = dropped_copy;
       default:          register_value = '0;
     endcase
   end
