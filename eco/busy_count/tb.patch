--- a/tb/capella_tb.sv
+++ b/tb/capella_tb.sv
@@ -24,6 +24,8 @@
   localparam real COPY_LAG_NS = 150.0;        // oldest snapshot a register copy may show
   localparam int LONG_STALL = 70000;          // clk cycles, past 2^16
   localparam logic [31:0] PROTOCOL_ERROR = 32'h8;
+  localparam int BUSY = 9;
+  localparam int START_TO_CORE = 8;           // clk cycles from a port handshake to the core's count
 
   // CLOCKS AND RESETS
   real clk_period_ns = 0.952;
@@ -278,6 +280,7 @@
   // RESULT SINK AND CHECKER
   int result_index = 0;           // next expected beat
   int sink_gap_pct = 0;
+  int sink_period = 0;            // when set, res_tready is high in one cycle of this many
   bit sink_enable = 1'b0;         // no handshake before the power-on reset has acted
   bit sink_stall = 1'b0;
   bit result_pending = 1'b0;
@@ -331,7 +334,35 @@
       last_progress = cycle;
     end
 
-    res_tready <= sink_enable && !sink_stall && $urandom_range(99) >= sink_gap_pct;
+    if (sink_period != 0)
+      res_tready <= sink_enable && !sink_stall && cycle % sink_period == 0;
+    else
+      res_tready <= sink_enable && !sink_stall && $urandom_range(99) >= sink_gap_pct;
+  end
+
+  // OUTSTANDING SEGMENTS
+  // Counted at the ports, from the accepted start beat to the accepted last
+  // result beat. Only runs whose segments all give results rely on it.
+  int outstanding = 0;
+  int outstanding_most = 0;
+  int outstanding_trace [$];
+  int busy_lag_cycles;
+  realtime start_beat_time;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      outstanding = 0;
+    end else begin
+      if (op_tvalid && op_tready && op_tuser[16]) begin
+        outstanding++;
+        start_beat_time = $realtime;
+      end
+      if (res_tvalid && res_tready && res_tlast)
+        outstanding--;
+    end
+    if (outstanding > outstanding_most)
+      outstanding_most = outstanding;
+    outstanding_trace.push_back(outstanding);
   end
 
   // RESULT STALL COUNT
@@ -1223,6 +1254,151 @@
     $display("RESULT_STALLS counted %0d stalls since the last core reset", stall_count);
   endtask
 
+  // BUSY DEPTH
+  // A long segment drains into a sink that takes one beat in a fixed number
+  // of cycles, while one-token segments follow as soon as the ingress takes
+  // them. Each chunk has a slower sink than the one before. STATUS is read
+  // back to back throughout. Busy must read 1 where a segment was
+  // outstanding at every edge of the copy lag and the port delay before the
+  // read, and 0 where none was.
+  localparam int BUSY_SINK_PERIODS [3] = '{20, 50, 300};
+  localparam int BUSY_DEPTH_SEEN = 5;
+
+  int busy_reads [SEGMENTS_MAX + 1];      // reads whose whole span had one count, by that count
+
+  function automatic void check_busy(logic [31:0] status, logic [31:0] flags);
+    int done = outstanding_trace.size() - 1;
+    int first = (done > busy_lag_cycles) ? done - busy_lag_cycles : 0;
+    int fewest = outstanding_trace[done];
+    int most = outstanding_trace[done];
+    for (int index = first; index < done; index++) begin
+      if (outstanding_trace[index] < fewest)
+        fewest = outstanding_trace[index];
+      if (outstanding_trace[index] > most)
+        most = outstanding_trace[index];
+    end
+    if (fewest > 0 && !status[BUSY])
+      fail($sformatf("STATUS reads %08h, busy 0 with %0d to %0d segments outstanding", status, fewest, most));
+    if (most == 0 && status[BUSY])
+      fail($sformatf("STATUS reads %08h, busy 1 with no segment outstanding", status));
+    if ((status & ~(32'h1 << BUSY)) !== flags)
+      fail($sformatf("STATUS reads %08h, expected flags %08h", status, flags));
+    if (fewest == most)
+      busy_reads[most]++;
+  endfunction
+
+  task automatic read_busy_until_done(input int chunk, output int reads);
+    logic [31:0] value;
+    logic error;
+    int waits;
+    bit reading = 1'b1;
+    reads = 0;
+    fork
+      begin
+        wait_chunk(chunk);
+        repeat (2 * busy_lag_cycles) @(posedge clk);
+        reading = 1'b0;
+      end
+      begin
+        @(posedge apb_clk);
+        #(APB_DRIVE_NS);
+        while (reading) begin
+          apb_transfer(1'b0, ADDR_STATUS, '0, value, error, waits);
+          if (waits != 0 || error)
+            fail($sformatf("STATUS read took %0d wait states, error %0b", waits, error));
+          check_busy(value, chunk_status(chunk));
+          reads++;
+        end
+      end
+    join
+  endtask
+
+  task automatic run_busy_depth();
+    int reads;
+    int deepest = 0;
+    for (int count = 0; count <= SEGMENTS_MAX; count++)
+      busy_reads[count] = 0;
+    if (chunk_total != $size(BUSY_SINK_PERIODS))
+      fail($sformatf("%0d chunks of vectors for %0d sink rates", chunk_total, $size(BUSY_SINK_PERIODS)));
+    for (int chunk = 0; chunk < chunk_total && chunk < $size(BUSY_SINK_PERIODS); chunk++) begin
+      outstanding_most = 0;
+      sink_period = BUSY_SINK_PERIODS[chunk];
+      cycle_limit += (chunk_result_end(chunk) - result_index) * sink_period;
+      op_limit = chunk_op_end(chunk);
+      read_busy_until_done(chunk, reads);
+      sink_period = 0;
+      $display("chunk %0d, sink takes one beat in %0d cycles: %0d STATUS reads, at most %0d segments outstanding",
+               chunk, BUSY_SINK_PERIODS[chunk], reads, outstanding_most);
+      if (outstanding_most > deepest)
+        deepest = outstanding_most;
+      check_chunk(chunk);
+      clear_status();
+    end
+
+    $display("at most %0d segments outstanding", deepest);
+    for (int count = 0; count <= deepest; count++)
+      $display("STATUS reads with %0d segments outstanding over the whole span: %0d", count, busy_reads[count]);
+    if (deepest < BUSY_DEPTH_SEEN)
+      fail($sformatf("at most %0d segments were outstanding, %0d expected", deepest, BUSY_DEPTH_SEEN));
+    for (int count = BUSY_DEPTH_SEEN - 1; count <= BUSY_DEPTH_SEEN; count++)
+      if (busy_reads[count] == 0)
+        fail($sformatf("no STATUS read had %0d segments outstanding over its whole span", count));
+  endtask
+
+  // SHORT CORE RESETS
+  // Each core reset cuts a 16-token segment once all its beats are in, and a
+  // 4-token segment follows as soon as op_tready rises. The first reset is
+  // one cycle long and falls in the broadcast of group 1. The others last one
+  // to six cycles and fall at random around and in that broadcast. Result
+  // beats of the cut segment from before the reset are checked, and none may
+  // follow it.
+  localparam int FIRST_RESET_CYCLE = 169;     // from the segment's first beat
+  localparam int EARLIEST_RESET_CYCLE = 120;
+  localparam int LAST_RESET_CYCLE = 280;
+
+  task automatic run_short_reset();
+    int resets = chunk_total / 2;
+    int hold;
+    int offset;
+    int ready_delay;
+    int first_delay = -1;
+    int start_delay;
+    realtime release_time;
+    for (int index = 0; index < resets; index++) begin
+      op_limit = chunk_op_end(2 * index);
+      wait_operands(chunk_op_end(2 * index));
+      if (index == 0) begin
+        hold = 1;
+        offset = FIRST_RESET_CYCLE;
+      end else begin
+        hold = 1 + (index - 1) % 6;
+        offset = $urandom_range(LAST_RESET_CYCLE, EARLIEST_RESET_CYCLE);
+      end
+      while (cycle < segment_first_cycle[2 * index] + offset - 1)
+        @(posedge clk);
+      $display("reset %0d: %0d cycles, %0d cycles into segment %0d", index, hold, offset, 2 * index);
+      fork
+        core_reset_pulse(hold, ready_delay);
+        begin
+          @(posedge rst_n);
+          release_time = $realtime;
+          op_limit = chunk_op_end(2 * index + 1);
+        end
+      join
+      wait_operands(segment_op_start(2 * index + 1) + 1);
+      start_delay = $rtoi((start_beat_time - release_time) / clk_period_ns + 0.5);
+      if (start_delay != ready_delay)
+        fail($sformatf("segment %0d started at edge %0d after the release, op_tready rose at edge %0d",
+                       2 * index + 1, start_delay, ready_delay));
+      if (first_delay < 0)
+        first_delay = ready_delay;
+      else if (ready_delay != first_delay)
+        fail($sformatf("op_tready rose %0d cycles after a release, %0d after the first", ready_delay, first_delay));
+      run_chunk(2 * index + 1);
+    end
+    $display("%0d short core resets, first operand beat accepted %0d cycles after each release", resets, first_delay);
+  endtask
+
   task automatic run_numerics();
     for (int chunk = 0; chunk < chunk_total; chunk++)
       run_chunk(chunk);
@@ -1245,6 +1421,7 @@
     chunk_total = int'(info[3]);
     cycle_limit = 40 * result_total + 20000;
     stall_lag_cycles = $rtoi($ceil((COPY_LAG_NS + APB_PERIOD_NS + APB_DRIVE_NS) / clk_period_ns));
+    busy_lag_cycles = stall_lag_cycles + START_TO_CORE;
     core_hold_cycles = 64 + $rtoi($ceil((5.0 * APB_PERIOD_NS + COPY_LAG_NS) / clk_period_ns));
     apb_hold_cycles = $rtoi($ceil((4.0 * APB_PERIOD_NS + COPY_LAG_NS) / clk_period_ns));
     apb_take_cycles = $rtoi($ceil(2.0 * APB_PERIOD_NS / clk_period_ns));
@@ -1287,6 +1464,8 @@
       "numerics": run_numerics();
       "tail": run_tail();
       "result_stalls": run_result_stalls();
+      "busy_depth": run_busy_depth();
+      "short_reset": run_short_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
