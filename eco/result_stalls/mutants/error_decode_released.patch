--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -288,7 +288,7 @@
   logic [3:0] sticky;
 
   assign word = apb_paddr[11:2];
-  assign mapped = (word <= STALLS_WORD);
+  assign mapped = (word <= LAST_LENGTH_WORD);
   assign write = apb_psel && apb_penable && apb_pwrite && apb_reset_n;
   assign clear_mask = (write && word == STATUS_WORD) ? apb_pwdata[3:0] : 4'b0;
 
