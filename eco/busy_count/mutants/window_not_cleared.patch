--- a/rtl/ssd_tile.sv
+++ b/rtl/ssd_tile.sv
@@ -316,9 +316,7 @@
   localparam int WINDOW_BITS = $clog2(WINDOW + 1);
   logic [WINDOW_BITS-1:0] edges_out_of_reset = '0;
   always_ff @(posedge clk) begin
-    if (!reset_n)
-      edges_out_of_reset <= '0;
-    else if (edges_out_of_reset != WINDOW_BITS'(WINDOW))
+    if (edges_out_of_reset != WINDOW_BITS'(WINDOW))
       edges_out_of_reset <= edges_out_of_reset + 1'b1;
   end
 
