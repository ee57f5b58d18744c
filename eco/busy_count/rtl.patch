--- a/rtl/seq_control.sv
+++ b/rtl/seq_control.sv
@@ -54,6 +54,12 @@
 
   localparam int CV_STAGES = CONVERT_DELAY + 3;
 
+  // The engine holds at most five segments between start and last result
+  // beat: the newest, one group waiting for conversion, one in the row output
+  // buffers, and two in the drain's five beat credits.
+  localparam int MAX_SEGMENTS = 5;
+  localparam int SEGMENT_BITS = $clog2(MAX_SEGMENTS + 1);
+
   // SEGMENT STATE
   logic       stale;                  // tokens_written still counts a segment that is fully read
   logic       upcoming_next;          // the upcoming group is group 0 of the next segment
@@ -78,7 +84,7 @@
   logic       tail_open;
   logic [8:0] tail_row_end;
 
-  logic [1:0] segments_in_flight;
+  logic [SEGMENT_BITS-1:0] segments_in_flight;
 
   // GROUP START RULE
   logic [8:0] upcoming_row_end;
@@ -326,11 +332,18 @@
     if (!rst_n) begin
       segments_in_flight <= '0;
     end else begin
-      segments_in_flight <= segments_in_flight + 2'(seg_start)
-                            - 2'(segment_done) - 2'(seg_end && seg_length == '0);
+      segments_in_flight <= segments_in_flight + SEGMENT_BITS'(seg_start)
+                            - SEGMENT_BITS'(segment_done) - SEGMENT_BITS'(seg_end && seg_length == '0);
     end
   end
 
   assign busy = segments_in_flight != '0;
 
+  property segments_within_bound;
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+      segments_in_flight <= SEGMENT_BITS'(MAX_SEGMENTS);
+  endproperty
+
+  assert property (segments_within_bound);
+
 endmodule
--- a/rtl/ssd_tile.sv
+++ b/rtl/ssd_tile.sv
@@ -309,9 +309,22 @@
   // the accumulator stage at that time, with no write enabled.
   localparam int SCORE_TO_ACC = X_DELAY + ACC_STAGES - (SLICES - 1);
 
+  // A tile reset at any edge between the slot and the write clears the score
+  // stages, so the write is required only when reset_n has been high at
+  // every one of those edges. The counter drives no logic either.
+  localparam int WINDOW = SCORE_TO_ACC - 1;
+  localparam int WINDOW_BITS = $clog2(WINDOW + 1);
+  logic [WINDOW_BITS-1:0] edges_out_of_reset = '0;
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      edges_out_of_reset <= '0;
+    else if (edges_out_of_reset != WINDOW_BITS'(WINDOW))
+      edges_out_of_reset <= edges_out_of_reset + 1'b1;
+  end
+
   property slot_reaches_accumulators;
     @(posedge clk) disable iff (!reset_n || !checks_on)
-      $past(b_slot_last && reset_n, SCORE_TO_ACC - 1) && $past(reset_n, SCORE_TO_ACC - 2)
+      $past(b_slot_last, WINDOW) && edges_out_of_reset == WINDOW_BITS'(WINDOW)
         |-> acc_column_first;
   endproperty
 
