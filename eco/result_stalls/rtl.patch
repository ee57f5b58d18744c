--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,11 +23,12 @@
   input  logic        event_segment_done,
   input  logic        seg_end,
   input  logic [8:0]  seg_length,
+  input  logic [31:0] stall_count,
   input  logic        busy,
   output logic        accept_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5353_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5353_4402;
   localparam int HOLD_BITS = 6;               // core reset held towards APB for 64 clk cycles
 
   localparam logic [9:0] ID_WORD = 10'd0;
@@ -36,6 +37,7 @@
   localparam logic [9:0] SEGMENTS_WORD = 10'd3;
   localparam logic [9:0] DROPPED_WORD = 10'd4;
   localparam logic [9:0] LAST_LENGTH_WORD = 10'd5;
+  localparam logic [9:0] STALLS_WORD = 10'd6;
 
   // CORE INPUT REGISTERS
   logic [3:0] core_events;                    // operand_special, decay_special, overlength, protocol_error
@@ -158,6 +160,7 @@
   logic [31:0] held_segments;
   logic [31:0] held_dropped;
   logic [8:0]  held_length;
+  logic [31:0] held_stalls;
   logic        held_busy;
   logic        held_clk;
 
@@ -174,6 +177,7 @@
       held_segments <= segment_count;
       held_dropped <= dropped_count;
       held_length <= last_length;
+      held_stalls <= stall_count;
       held_busy <= core_busy;
     end
   end
@@ -249,6 +253,7 @@
   logic [31:0] segments_copy;
   logic [31:0] dropped_copy;
   logic [8:0]  length_copy;
+  logic [31:0] stalls_copy;
   logic        busy_copy;
   logic        copy_clk;
 
@@ -264,11 +269,13 @@
       segments_copy <= '0;
       dropped_copy <= '0;
       length_copy <= '0;
+      stalls_copy <= '0;
       busy_copy <= 1'b0;
     end else if (capture) begin
       segments_copy <= held_segments;
       dropped_copy <= held_dropped;
       length_copy <= held_length;
+      stalls_copy <= held_stalls;
       busy_copy <= held_busy;
     end
   end
@@ -281,7 +288,7 @@
   logic [3:0] sticky;
 
   assign word = apb_paddr[11:2];
-  assign mapped = (word <= LAST_LENGTH_WORD);
+  assign mapped = (word <= STALLS_WORD);
   assign write = apb_psel && apb_penable && apb_pwrite && apb_reset_n;
   assign clear_mask = (write && word == STATUS_WORD) ? apb_pwdata[3:0] : 4'b0;
 
@@ -316,6 +323,7 @@
       SEGMENTS_WORD:    register_value = segments_copy;
       DROPPED_WORD:     register_value = dropped_copy;
       LAST_LENGTH_WORD: register_value = {23'b0, length_copy};
+      STALLS_WORD:      register_value = stalls_copy;
       default:          register_value = '0;
     endcase
   end
--- a/rtl/capella_ssd.sv
+++ b/rtl/capella_ssd.sv
@@ -74,6 +74,7 @@
   logic       seg_start;
   logic       seg_end;
   logic [8:0] seg_length;
+  logic [31:0] stall_count;
   logic       busy;
 
   apb_regs u_apb (
@@ -98,6 +99,7 @@
     .event_segment_done    (segment_done),
     .seg_end               (seg_end),
     .seg_length            (seg_length),
+    .stall_count           (stall_count),
     .busy                  (busy),
     .accept_enable         (accept_enable)
   );
@@ -547,7 +549,8 @@
     .res_tready         (res_tready),
     .res_tdata          (res_tdata),
     .res_tuser          (res_tuser[0]),
-    .res_tlast          (res_tlast)
+    .res_tlast          (res_tlast),
+    .stall_count        (stall_count)
   );
 
   // LEAVES
--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -29,7 +29,10 @@
   input  logic                res_tready,
   output logic [255:0]        res_tdata,
   output logic                res_tuser,
-  output logic                res_tlast
+  output logic                res_tlast,
+
+  // sink stall count
+  output logic [31:0]         stall_count
 );
 
   localparam int DEPTH = 4;                        // beats queued behind the output register
@@ -273,6 +276,34 @@
     res_tdata <= queue_data[read_pointer];
   end
 
+  // RESULT STALLS
+  // A stalled beat is registered here, by the result stream, and counted in
+  // the next cycle, so that only this one bit has to reach the count beside
+  // the APB registers within a cycle.
+  logic stalled;
+  logic stall_clk;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stalled <= 1'b0;
+    else
+      stalled <= res_tvalid && !res_tready;
+  end
+
+  clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (stalled || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
+    if (!rst_n)
+      stall_count <= '0;
+    else if (stalled)
+      stall_count <= stall_count + 32'd1;
+  end
+
   // BUFFERS FREE
   // A group's buffers are free once its last part has come back.
   always_ff @(posedge clk) begin
