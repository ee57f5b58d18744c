--- a/tb/apb_regs_tb.sv
+++ b/tb/apb_regs_tb.sv
@@ -12,7 +12,8 @@
   localparam logic [11:0] SEGMENTS_ADDRESS = 12'h00C;
   localparam logic [11:0] DROPPED_ADDRESS = 12'h010;
   localparam logic [11:0] LAST_LENGTH_ADDRESS = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5353_4401;
+  localparam logic [11:0] RESULT_STALLS_ADDRESS = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h5353_4402;
 
   localparam int OPERAND_SPECIAL = 0;
   localparam int DECAY_SPECIAL = 1;
@@ -54,6 +55,7 @@
   logic        event_segment_done = 1'b0;
   logic        seg_end = 1'b0;
   logic [8:0]  seg_length = '0;
+  logic [31:0] stall_count = '0;
   logic        busy = 1'b0;
   logic        accept_enable;
 
@@ -79,6 +81,7 @@
     .event_segment_done    (event_segment_done),
     .seg_end               (seg_end),
     .seg_length            (seg_length),
+    .stall_count           (stall_count),
     .busy                  (busy),
     .accept_enable         (accept_enable)
   );
@@ -408,7 +411,7 @@
   endtask
 
   task automatic test_decode();
-    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
 
     $display("test decode");
     for (int offset = 1; offset < 4; offset++) begin
@@ -875,7 +878,7 @@
       address = 12'($urandom_range(7)) << 2;
       transfer(1'b0, address, '0);
       checks++;
-      if (read_error !== (address > LAST_LENGTH_ADDRESS))
+      if (read_error !== (address > RESULT_STALLS_ADDRESS))
         fail($sformatf("pslverr %b for a read of 0x%03h", read_error, address));
       if (address == ID_ADDRESS && read_value !== ID_VALUE)
         fail("ID read wrong during random resets");
--- a/tb/capella_tb.sv
+++ b/tb/capella_tb.sv
@@ -18,8 +18,12 @@
   localparam logic [11:0] ADDR_SEGMENTS = 12'h00C;
   localparam logic [11:0] ADDR_DROPPED = 12'h010;
   localparam logic [11:0] ADDR_LAST_LENGTH = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5353_4401;
+  localparam logic [11:0] ADDR_RESULT_STALLS = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h5353_4402;
   localparam int CORE_IN_RESET = 8;
+  localparam real COPY_LAG_NS = 150.0;        // oldest snapshot a register copy may show
+  localparam int LONG_STALL = 70000;          // clk cycles, past 2^16
+  localparam logic [31:0] PROTOCOL_ERROR = 32'h8;
 
   // CLOCKS AND RESETS
   real clk_period_ns = 0.952;
@@ -100,6 +104,7 @@
   logic [31:0]  info [INFO_WORDS_MAX];
 
   string test_name = "workload";
+  string case_name;
   int unsigned seed = 1;
   int op_total;
   int result_total;
@@ -224,6 +229,12 @@
   int inside_stalls = 0;
   bit inside_check = 1'b0;
 
+  // Beats without a start mark, offered once the vectors run out, which the
+  // ingress drops while it waits for a segment start
+  bit made_beats = 1'b0;
+  bit made_offered = 1'b0;
+  int made_accepted = 0;
+
   function automatic bit segment_starts_at(int position);
     for (int segment = 0; segment < segment_total; segment++)
       if (segment_op_start(segment) == position)
@@ -234,7 +245,10 @@
   always @(posedge clk) begin
     if (inside_check && op_tvalid && !op_tready && !segment_starts_at(op_index))
       inside_stalls++;
-    if (op_tvalid && op_tready) begin
+    if (op_tvalid && op_tready && made_offered) begin
+      made_accepted++;
+      last_progress = cycle;
+    end else if (op_tvalid && op_tready) begin
       for (int segment = 0; segment < segment_total; segment++)
         if (segment_op_start(segment) == op_index)
           segment_first_cycle[segment] = cycle;
@@ -243,11 +257,18 @@
     end
 
     if (!op_tvalid || op_tready) begin
+      made_offered <= 1'b0;
       if (op_index < op_limit && !source_pause && $urandom_range(99) >= source_gap_pct) begin
         op_tvalid <= 1'b1;
         op_tdata <= op_memory[op_index][511:0];
         op_tuser <= op_memory[op_index][528:512];
         op_tlast <= op_memory[op_index][529];
+      end else if (made_beats && op_index >= op_limit) begin
+        op_tvalid <= 1'b1;
+        op_tdata <= {16{$urandom()}};
+        op_tuser <= '0;
+        op_tlast <= 1'b0;
+        made_offered <= 1'b1;
       end else begin
         op_tvalid <= 1'b0;
       end
@@ -313,6 +334,73 @@
     res_tready <= sink_enable && !sink_stall && $urandom_range(99) >= sink_gap_pct;
   end
 
+  // RESULT STALL COUNT
+  // The count of every clk edge is kept, so that a read of the copy can be
+  // judged against all values the core held within one copy lag before it.
+  int unsigned stall_count = 0;
+  int unsigned stall_trace [$];
+  int stall_lag_cycles;
+  int core_hold_cycles;
+  int apb_hold_cycles;
+  int apb_take_cycles;
+  bit in_core_reset = 1'b0;
+  int core_reset_start = -1;      // trace index of the first edge of the last core reset
+  int core_reset_end = -1;        // trace index of the first edge after it
+  int apb_reset_start = -1;       // trace index at the last APB reset
+  int apb_reset_end = -1;         // trace index at its release
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      if (!in_core_reset)
+        core_reset_start = stall_trace.size();
+      in_core_reset = 1'b1;
+      stall_count = 0;
+    end else begin
+      if (in_core_reset)
+        core_reset_end = stall_trace.size();
+      in_core_reset = 1'b0;
+      if (res_tvalid && !res_tready)
+        stall_count++;
+    end
+    stall_trace.push_back(stall_count);
+  end
+
+  always @(negedge apb_rst_n)
+    apb_reset_start = stall_trace.size();
+
+  always @(posedge apb_rst_n)
+    apb_reset_end = stall_trace.size();
+
+  function automatic bit stall_seen(int unsigned value, int first, int last);
+    for (int index = (first < 0) ? 0 : first; index <= last && index < stall_trace.size(); index++)
+      if (stall_trace[index] == value)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Until the first snapshot after a core reset the copy may still show a
+  // value from before that reset. After an APB reset it shows its reset value,
+  // then a snapshot that the core may have taken as that reset began.
+  function automatic bit stall_read_ok(int unsigned value, int done);
+    if (stall_seen(value, done - stall_lag_cycles, done))
+      return 1'b1;
+    if (core_reset_start >= 0 && (in_core_reset || done <= core_reset_end + core_hold_cycles)
+        && stall_seen(value, core_reset_start - stall_lag_cycles, core_reset_start))
+      return 1'b1;
+    if (apb_reset_end >= 0 && done <= apb_reset_end + apb_hold_cycles
+        && (value == 0 || stall_seen(value, apb_reset_start - stall_lag_cycles, apb_reset_start + apb_take_cycles)))
+      return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void check_stalls(int unsigned value, string when);
+    int done = stall_trace.size() - 1;
+    int first = (done > stall_lag_cycles) ? done - stall_lag_cycles : 0;
+    if (!stall_read_ok(value, done))
+      fail($sformatf("RESULT_STALLS %s reads %0d, the bench counted %0d to %0d in the last %0d cycles",
+                     when, value, stall_trace[first], stall_trace[done], done - first));
+  endfunction
+
   // CORE RESET
   // The stream outputs must be low from the second sampling edge after rst_n
   // falls. The first edge may still complete a handshake with the old values.
@@ -450,6 +538,7 @@
     expect_register(ADDR_SEGMENTS, segments, "SEGMENTS");
     expect_register(ADDR_DROPPED, dropped, "DROPPED");
     expect_register(ADDR_LAST_LENGTH, last_length, "LAST_LENGTH");
+    expect_register(ADDR_RESULT_STALLS, stall_count, "RESULT_STALLS");
   endtask
 
   task automatic expect_reset_values();
@@ -763,18 +852,20 @@
 
   task automatic run_errors();
     // unmapped addresses, ignored address bits and read-only fields
-    expect_unmapped(1'b0, 12'h018);
+    expect_unmapped(1'b0, 12'h01C);
     expect_unmapped(1'b0, 12'h100);
     expect_unmapped(1'b0, 12'hFFC);
-    expect_unmapped(1'b1, 12'h018);
+    expect_unmapped(1'b1, 12'h01C);
     expect_unmapped(1'b1, 12'h804);
     expect_register(12'h003, ID_VALUE, "ID at 003");
     expect_register(12'h006, 32'h1, "CONTROL at 006");
+    expect_register(12'h01B, 32'h0, "RESULT_STALLS at 01B");
     apb_write(ADDR_ID, 32'h0);
     apb_write(ADDR_STATUS, 32'h0000_0300);
     apb_write(ADDR_SEGMENTS, 32'h1234);
     apb_write(ADDR_DROPPED, 32'h1234);
     apb_write(ADDR_LAST_LENGTH, 32'h1234);
+    apb_write(ADDR_RESULT_STALLS, 32'h1234);
     expect_reset_values();
 
     // over-length segment and a beat after op_tlast, then W1C one flag at a time
@@ -819,6 +910,319 @@
     run_chunk(0);
   endtask
 
+  // RESULT STALLS
+  // The core reset vectors, with random back-pressure throughout and
+  // RESULT_STALLS read all along. The second core reset falls while the sink
+  // holds a beat, one stall runs past 2^16 cycles, and two APB resets, longer
+  // than the copy lag, fall in a stall in which the ingress also drops a beat
+  // in every cycle.
+  bit sink_varies = 1'b0;
+
+  task automatic vary_sink();
+    int gaps [5] = '{0, 20, 50, 80, 97};
+    while (sink_varies) begin
+      sink_gap_pct = gaps[$urandom_range(4)];
+      repeat ($urandom_range(400, 50)) @(posedge clk);
+    end
+  endtask
+
+  task automatic read_stalls(input string when, output int unsigned value);
+    logic [31:0] data;
+    apb_read(ADDR_RESULT_STALLS, data);
+    value = data;
+    check_stalls(value, when);
+  endtask
+
+  task automatic poll_stalls_until_results(input int position);
+    int unsigned value;
+    while (result_index < position) begin
+      read_stalls("in traffic", value);
+      apb_idle($urandom_range(6));
+    end
+  endtask
+
+  task automatic poll_stalls_until_operands(input int position);
+    int unsigned value;
+    while (op_index < position) begin
+      read_stalls("in traffic", value);
+      apb_idle($urandom_range(6));
+    end
+  endtask
+
+  task automatic poll_stalls_cycles(input int cycles, input string when);
+    int unsigned value;
+    longint end_cycle = cycle + cycles;
+    while (cycle < end_cycle) begin
+      read_stalls(when, value);
+      apb_idle($urandom_range(20));
+    end
+  endtask
+
+  // Reads that start five apb_clk cycles or more into the core reset, and the
+  // read that starts as it is released, see one unchanged copy.
+  task automatic core_reset_stalls(input int hold_cycles, input int next_limit);
+    int unsigned value;
+    int unsigned held;
+    bit held_known = 1'b0;
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int delay;
+    realtime start;
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b0;
+    start = $realtime;
+    $display("core reset at cycle %0d, result beat %0d, stall count %0d, res_tvalid %0b res_tready %0b",
+             cycle, result_index, stall_count, res_tvalid, res_tready);
+    op_limit = next_limit;
+    polling = 1'b1;
+    fork
+      while (polling) begin
+        @(posedge apb_clk);
+        #(APB_DRIVE_NS);
+        if ($realtime - start >= 5 * APB_PERIOD_NS) begin
+          read_stalls("in the core reset", value);
+          if (held_known && value != held)
+            fail($sformatf("RESULT_STALLS changed from %0d to %0d in the core reset", held, value));
+          held = value;
+          held_known = 1'b1;
+        end
+      end
+      begin
+        repeat (hold_cycles) @(posedge clk);
+        polling = 1'b0;
+      end
+    join
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b1;
+    result_index = result_start_after(op_index);
+    fork
+      begin
+        apb_transfer(1'b0, ADDR_RESULT_STALLS, '0, data, error, waits);
+        if (waits != 0 || error)
+          fail($sformatf("RESULT_STALLS read right after the core reset took %0d wait states, error %0b",
+                         waits, error));
+        check_stalls(data, "right after the core reset");
+        if (held_known && data != held)
+          fail($sformatf("RESULT_STALLS right after the core reset reads %0d, %0d in the reset", data, held));
+        $display("RESULT_STALLS right after the core reset: %0d, bench count %0d", data, stall_count);
+      end
+      begin
+        delay = 0;
+        do begin
+          @(posedge clk);
+          delay++;
+        end while (!op_tready && delay < 1000);
+        if (!op_tready)
+          fail("op_tready stayed low after the core reset");
+      end
+    join
+  endtask
+
+  // SNAPSHOT PAIRS
+  // While the sink holds a beat and the ingress drops a beat in every cycle,
+  // RESULT_STALLS and DROPPED rise together in the core, so the two copies
+  // of one snapshot differ by the same amount in every snapshot. Snapshots
+  // arrive in order, so RESULT_STALLS read before DROPPED may differ from it
+  // by no more than that amount, and RESULT_STALLS read after it by no less.
+  int pair_window_start = -1;     // trace index from which every edge had both
+  int pair_window = -1;           // the window that the reads are judged in
+  bit pair_dropped [$];
+  longint pair_value [$];
+
+  always @(posedge clk) begin
+    if (rst_n && res_tvalid && !res_tready && op_tvalid && op_tready && made_offered) begin
+      if (pair_window_start < 0)
+        pair_window_start = stall_trace.size();
+    end else begin
+      pair_window_start = -1;
+    end
+  end
+
+  task automatic wait_pair_window();
+    int unsigned value;
+    longint give_up = cycle + 2000;
+    while ((pair_window_start < 0 || stall_trace.size() - pair_window_start < 2 * stall_lag_cycles)
+           && cycle < give_up)
+      read_stalls("in a stall", value);
+    if (pair_window_start < 0 || stall_trace.size() - pair_window_start < 2 * stall_lag_cycles)
+      fail("the ingress did not drop a beat in every cycle of the sink stall");
+    pair_window = pair_window_start;
+  endtask
+
+  task automatic expect_pair_window(input string where);
+    if (pair_window < 0 || pair_window_start != pair_window)
+      fail($sformatf("the sink took its beat or the ingress took no beat %s", where));
+  endtask
+
+  // Back-to-back reads that alternate between the two registers. Reset
+  // values right after an APB reset are left out of the pairs.
+  task automatic read_pairs(input int count, input bit first_dropped);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int done;
+    bit dropped = first_dropped;
+    repeat (count) begin
+      apb_transfer(1'b0, dropped ? ADDR_DROPPED : ADDR_RESULT_STALLS, '0, data, error, waits);
+      done = stall_trace.size() - 1;
+      if (waits != 0 || error)
+        fail($sformatf("%s read took %0d wait states, error %0b", dropped ? "DROPPED" : "RESULT_STALLS",
+                       waits, error));
+      if (!dropped)
+        check_stalls(data, "between DROPPED reads");
+      expect_pair_window("between the reads");
+      if (data != 0 || apb_reset_end < 0 || done > apb_reset_end + apb_hold_cycles) begin
+        pair_dropped.push_back(dropped);
+        pair_value.push_back(longint'(data));
+      end
+      dropped = !dropped;
+    end
+  endtask
+
+  function automatic void check_pairs();
+    longint earlier = 0;            // largest difference with RESULT_STALLS read first
+    longint later = 0;              // smallest difference with RESULT_STALLS read second
+    int earlier_at [2];
+    int later_at [2];
+    bit earlier_seen = 1'b0;
+    bit later_seen = 1'b0;
+    longint difference;
+    for (int stalls = 0; stalls < pair_value.size(); stalls++) begin
+      if (pair_dropped[stalls])
+        continue;
+      for (int dropped = 0; dropped < pair_value.size(); dropped++) begin
+        if (!pair_dropped[dropped])
+          continue;
+        difference = pair_value[stalls] - pair_value[dropped];
+        if (stalls < dropped && (!earlier_seen || difference > earlier)) begin
+          earlier = difference;
+          earlier_at = '{stalls, dropped};
+          earlier_seen = 1'b1;
+        end
+        if (stalls > dropped && (!later_seen || difference < later)) begin
+          later = difference;
+          later_at = '{stalls, dropped};
+          later_seen = 1'b1;
+        end
+      end
+    end
+    $display("snapshot pairs: %0d reads, RESULT_STALLS - DROPPED at most %0d read first, at least %0d read second",
+             pair_value.size(), earlier, later);
+    if (!earlier_seen || !later_seen)
+      fail("too few reads of RESULT_STALLS and DROPPED in the stall to compare");
+    else if (earlier > later)
+      fail({$sformatf("RESULT_STALLS and DROPPED are not from one snapshot: RESULT_STALLS %0d (read %0d) ",
+                      pair_value[earlier_at[0]], earlier_at[0]),
+            $sformatf("before DROPPED %0d, but RESULT_STALLS %0d (read %0d) after DROPPED %0d",
+                      pair_value[earlier_at[1]], pair_value[later_at[0]], later_at[0], pair_value[later_at[1]])});
+  endfunction
+
+  // The read that starts as the APB reset is released returns the copies'
+  // reset values, because no snapshot can arrive before it completes. The
+  // reads right after it meet the first snapshot, which is as old as the reset.
+  task automatic apb_reset_stalls(input int hold_cycles, input bit first_dropped, input int reads);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    string name = first_dropped ? "DROPPED" : "RESULT_STALLS";
+    @(posedge apb_clk);
+    #(APB_PERIOD_NS / 4.0);
+    apb_rst_n = 1'b0;
+    $display("APB reset at cycle %0d, result beat %0d, stall count %0d, res_tvalid %0b res_tready %0b",
+             cycle, result_index, stall_count, res_tvalid, res_tready);
+    repeat (hold_cycles) @(posedge apb_clk);
+    #(APB_PERIOD_NS / 4.0);
+    apb_rst_n = 1'b1;
+    apb_transfer(1'b0, first_dropped ? ADDR_DROPPED : ADDR_RESULT_STALLS, '0, data, error, waits);
+    if (waits < 1 || waits > 5 || error)
+      fail($sformatf("%s read right after the APB reset took %0d wait states, error %0b", name, waits, error));
+    if (data !== 32'h0)
+      fail($sformatf("%s right after the APB reset reads %0d, expected its reset value 0", name, data));
+    $display("%s right after the APB reset: %0d, bench count %0d stalls, %0d beats made", name, data,
+             stall_count, made_accepted);
+    read_pairs(reads, !first_dropped);
+  endtask
+
+  task automatic expect_stall(input string where);
+    if (!(res_tvalid && !res_tready))
+      fail($sformatf("the sink holds no beat %s", where));
+  endtask
+
+  task automatic run_result_stalls();
+    cycle_limit += LONG_STALL;
+    sink_varies = 1'b1;
+    fork
+      vary_sink();
+    join_none
+
+    // segment 0
+    op_limit = chunk_op_end(0);
+    poll_stalls_until_results(chunk_result_end(0));
+    run_chunk(0);
+
+    // core reset mid-token in segment 1
+    op_limit = chunk_op_end(1);
+    poll_stalls_until_operands(segment_op_start(1) + 6 * 5 + 1);
+    core_reset_stalls(12, chunk_op_end(1));
+
+    // core reset while the sink holds row 9 of segment 2
+    poll_stalls_until_operands(chunk_op_end(1));
+    poll_stalls_until_results(segment_result_start(2) + 4 * 9 + 1);
+    sink_stall = 1'b1;
+    poll_stalls_cycles($urandom_range(400, 200), "in a stall");
+    expect_stall("at the core reset");
+    core_reset_stalls(90, chunk_op_end(2));
+    sink_stall = 1'b0;
+
+    // one stall past 2^16 in segment 3
+    poll_stalls_until_results(segment_result_start(3) + 4 * 3 + 2);
+    sink_stall = 1'b1;
+    poll_stalls_cycles(LONG_STALL, "in the long stall");
+    expect_stall("at the end of the long stall");
+    sink_stall = 1'b0;
+    if (stall_count <= 32'h1_0000)
+      fail($sformatf("the long stall left the count at %0d", stall_count));
+
+    // APB resets while the sink holds row 2 of segment 4 and the ingress
+    // drops beats of the bench's own. The two resets start the reads after
+    // them with opposite registers, so that the first snapshot after one of
+    // them is read in each order.
+    poll_stalls_until_results(segment_result_start(4) + 4 * 2 + 1);
+    sink_stall = 1'b1;
+    made_beats = 1'b1;
+    wait_pair_window();
+    read_pairs($urandom_range(40, 20), 1'b0);
+    expect_stall("at the first APB reset");
+    expect_pair_window("at the first APB reset");
+    apb_reset_stalls(30, 1'b0, 16);
+    read_pairs($urandom_range(40, 20), 1'b0);
+    expect_stall("at the second APB reset");
+    expect_pair_window("at the second APB reset");
+    apb_reset_stalls(30, 1'b1, 16);
+    read_pairs($urandom_range(40, 20), 1'b0);
+    expect_pair_window("at the end of the reads");
+    made_beats = 1'b0;
+    sink_stall = 1'b0;
+    check_pairs();
+
+    // the beats made after op_tlast count in DROPPED and set protocol_error
+    poll_stalls_until_results(chunk_result_end(2));
+    sink_varies = 1'b0;
+    sink_gap_pct = 0;
+    wait_chunk(2);
+    apb_idle(SNAPSHOT_WAIT);
+    $display("registers after chunk 2 and %0d beats made: STATUS %0h, SEGMENTS %0d, DROPPED %0d expected",
+             made_accepted, chunk_status(2) | PROTOCOL_ERROR, chunk_segments(2),
+             chunk_dropped(2) + made_accepted);
+    expect_registers(chunk_status(2) | PROTOCOL_ERROR, chunk_segments(2), chunk_dropped(2) + made_accepted,
+                     chunk_last_length(2));
+    clear_status();
+    $display("RESULT_STALLS counted %0d stalls since the last core reset", stall_count);
+  endtask
+
   task automatic run_numerics();
     for (int chunk = 0; chunk < chunk_total; chunk++)
       run_chunk(chunk);
@@ -829,15 +1233,21 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
+    case_name = test_name;
+    void'($value$plusargs("case=%s", case_name));
 
-    $readmemh($sformatf("tests/cases/%s.ops.hex", test_name), op_memory);
-    $readmemh($sformatf("tests/cases/%s.res.hex", test_name), result_memory);
-    $readmemh($sformatf("tests/cases/%s.info.hex", test_name), info);
+    $readmemh($sformatf("tests/cases/%s.ops.hex", case_name), op_memory);
+    $readmemh($sformatf("tests/cases/%s.res.hex", case_name), result_memory);
+    $readmemh($sformatf("tests/cases/%s.info.hex", case_name), info);
     op_total = int'(info[0]);
     result_total = int'(info[1]);
     segment_total = int'(info[2]);
     chunk_total = int'(info[3]);
     cycle_limit = 40 * result_total + 20000;
+    stall_lag_cycles = $rtoi($ceil((COPY_LAG_NS + APB_PERIOD_NS + APB_DRIVE_NS) / clk_period_ns));
+    core_hold_cycles = 64 + $rtoi($ceil((5.0 * APB_PERIOD_NS + COPY_LAG_NS) / clk_period_ns));
+    apb_hold_cycles = $rtoi($ceil((4.0 * APB_PERIOD_NS + COPY_LAG_NS) / clk_period_ns));
+    apb_take_cycles = $rtoi($ceil(2.0 * APB_PERIOD_NS / clk_period_ns));
     for (int segment = 0; segment < SEGMENTS_MAX; segment++) begin
       segment_first_cycle[segment] = 0;
       segment_mismatches[segment] = 0;
@@ -845,11 +1255,11 @@
     $display("run %s: seed %0d, %0d operand beats, %0d result beats, %0d segments, clk %0.3f ns",
              test_name, seed, op_total, result_total, segment_total, clk_period_ns);
     if (op_total == 0 || chunk_total == 0) begin
-      fail($sformatf("no vectors for test %s", test_name));
+      fail($sformatf("no vectors for test %s", case_name));
       finish_run();
     end
     if (op_total > OP_BEATS_MAX || result_total > RESULT_BEATS_MAX || segment_total > SEGMENTS_MAX) begin
-      fail($sformatf("vectors of test %s exceed the testbench memories", test_name));
+      fail($sformatf("vectors of test %s exceed the testbench memories", case_name));
       finish_run();
     end
 
@@ -876,6 +1286,7 @@
       "errors": run_errors();
       "numerics": run_numerics();
       "tail": run_tail();
+      "result_stalls": run_result_stalls();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_SEGMENTS = 12'h00C;
   localparam logic [11:0] ADDR_DROPPED = 12'h010;
   localparam logic [11:0] ADDR_LAST_LENGTH = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5353_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5353_4402;
 
   // CLOCKS AND RESETS
   // Both resets start inactive, so the design begins in an unknown state
