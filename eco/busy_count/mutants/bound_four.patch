--- a/rtl/seq_control.sv
+++ b/rtl/seq_control.sv
@@ -57,7 +57,7 @@
   // The engine holds at most five segments between start and last result
   // beat: the newest, one group waiting for conversion, one in the row output
   // buffers, and two in the drain's five beat credits.
-  localparam int MAX_SEGMENTS = 5;
+  localparam int MAX_SEGMENTS = 4;
   localparam int SEGMENT_BITS = $clog2(MAX_SEGMENTS + 1);
 
   // SEGMENT STATE
