--- a/rtl/seq_control.sv
+++ b/rtl/seq_control.sv
@@ -333,7 +333,7 @@
       segments_in_flight <= '0;
     end else begin
       segments_in_flight <= segments_in_flight + SEGMENT_BITS'(seg_start)
-                            - SEGMENT_BITS'(segment_done) - SEGMENT_BITS'(seg_end && seg_length == '0);
+                            - SEGMENT_BITS'(seg_end && seg_length == '0);
     end
   end
 
