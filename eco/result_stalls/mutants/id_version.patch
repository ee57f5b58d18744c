--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,7 +28,7 @@
   output logic        accept_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5353_4402;
+  localparam logic [31:0] ID_VALUE = 32'h5353_4401;
   localparam int HOLD_BITS = 6;               // core reset held towards APB for 64 clk cycles
 
   localparam logic [9:0] ID_WORD = 10'd0;
