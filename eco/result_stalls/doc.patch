--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -5,7 +5,8 @@
 operand stream and returns one 64-element BF16 result row per token on a
 256-bit result stream. Software sees a small APB register file on its own
 clock. This note gives everything that is visible at the ports and in the
-registers. The arithmetic is in the plan (section "Arithmetic").
+registers of release 1.1. The arithmetic is in the plan (section
+"Arithmetic"), and the last section lists what differs from 1.0.1.
 
 Ports
 -----
@@ -133,33 +134,38 @@
 rising edge of ``apb_clk`` after it is released, when it is low and no
 transfer completes. The first transfer can complete at the third rising
 edge, and a transfer held in its access phase through the reset completes
-there. An address not in the table gives ``apb_pslverr`` high and read
-data 0, and a write to it changes nothing. Writes to read-only fields are
+there. Addresses 0x000 to 0x01B answer without an error. Every other
+address gives ``apb_pslverr`` high and read data 0, and a write to it
+changes nothing. Writes to read-only fields are
 ignored without an error. ``apb_paddr[1:0]`` are ignored. Bits not listed
 read 0 and ignore writes. A transfer whose setup phase falls in the APB reset
 completes normally after the release.
 
-=======  ===========  ======  ===========  =====================================
-address  name         access  reset        fields
-=======  ===========  ======  ===========  =====================================
-0x000    ID           RO      0x53534401   block identifier and version
-0x004    CONTROL      RW      0x00000001   [0] enable: new segments are accepted
-0x008    STATUS       W1C/RO  0x00000000   [0] operand_special, [1]
-                                           decay_special, [2] overlength, [3]
-                                           protocol_error (sticky, write 1 to
-                                           clear); [8] core_in_reset (RO, live);
-                                           [9] busy (RO): a segment has started
-                                           and its last result beat has not
-                                           been accepted
-0x00C    SEGMENTS     RO      0            segments whose last result beat was
-                                           accepted since the last core reset,
-                                           modulo 2^32
-0x010    DROPPED      RO      0            operand beats dropped since the last
-                                           core reset, modulo 2^32
-0x014    LAST_LENGTH  RO      0            L of the last segment whose last
-                                           operand beat was accepted (0 to 256),
-                                           0 after a core reset
-=======  ===========  ======  ===========  =====================================
+=======  =============  ======  ===========  =====================================
+address  name           access  reset        fields
+=======  =============  ======  ===========  =====================================
+0x000    ID             RO      0x53534402   block identifier and version
+0x004    CONTROL        RW      0x00000001   [0] enable: new segments are accepted
+0x008    STATUS         W1C/RO  0x00000000   [0] operand_special, [1]
+                                             decay_special, [2] overlength, [3]
+                                             protocol_error (sticky, write 1 to
+                                             clear); [8] core_in_reset (RO, live);
+                                             [9] busy (RO): a segment has started
+                                             and its last result beat has not
+                                             been accepted
+0x00C    SEGMENTS       RO      0            segments whose last result beat was
+                                             accepted since the last core reset,
+                                             modulo 2^32
+0x010    DROPPED        RO      0            operand beats dropped since the last
+                                             core reset, modulo 2^32
+0x014    LAST_LENGTH    RO      0            L of the last segment whose last
+                                             operand beat was accepted (0 to 256),
+                                             0 after a core reset
+0x018    RESULT_STALLS  RO      0            ``clk`` cycles since the last core
+                                             reset in which ``res_tvalid`` was
+                                             high and ``res_tready`` low, modulo
+                                             2^32
+=======  =============  ======  ===========  =====================================
 
 Sticky flags:
 
@@ -172,13 +178,20 @@
 it only while waiting for a segment start, so a segment in flight always
 completes.
 
-STATUS, SEGMENTS, DROPPED and LAST_LENGTH are APB-side copies of core state.
-The core sends a new snapshot through a request and acknowledge handshake,
-and each snapshot is applied whole. A copy can lag the core by up to 150 ns
-(15 ``apb_clk`` cycles), except for the first snapshot after an APB reset
-(see the collisions below). Events from the core set the sticky flags when their
-snapshot arrives. STATUS bit 8 is not a copy and shows the core reset from
-the APB reset on.
+STATUS, SEGMENTS, DROPPED, LAST_LENGTH and RESULT_STALLS are APB-side copies
+of core state. The core sends a new snapshot through a request and
+acknowledge handshake, and each snapshot carries all five and is applied
+whole. A copy can lag the core by up to 150 ns (15 ``apb_clk`` cycles),
+except right after an APB reset. Events from the core set the sticky flags
+when their snapshot arrives. STATUS bit 8 is not a copy and shows the core
+reset from the APB reset on.
+
+After an APB reset the copies hold their reset values until the first
+snapshot arrives, which is never before the sixth rising edge of ``apb_clk``
+after the release, so the first transfer after the release reads them. That
+first snapshot may have been taken by the core as the APB reset began,
+because the core cannot complete a handshake during the reset. The next
+snapshot follows within 150 ns and is current again.
 
 An event that the core records in the last 100 ns before a core reset, or in
 the 100 ns before or during an APB reset, may be lost. Events are never
@@ -199,8 +212,8 @@
 =================================================  ===========================================
 W1C write to STATUS in the same ``apb_clk`` cycle  the new event wins: the flag is set after
 as a snapshot that sets the same flag              the write
-Read of a counter in the cycle a snapshot          the read returns either the old or the
-arrives                                            new snapshot, never a mix
+Read of SEGMENTS, DROPPED, LAST_LENGTH or          the read returns either the old or the
+RESULT_STALLS in the cycle a snapshot arrives      new snapshot, never a mix
 Write to CONTROL while a segment is in flight      the segment completes; the new value
                                                    applies from the next segment start
 Prescale write and feeder or C-loader read on one  the read happens in its scheduled
@@ -228,6 +241,17 @@
                                                    in reads that start three or more
                                                    ``apb_clk`` cycles after the reset
                                                    acts
+Core reset while ``res_tvalid`` is high and        the core's count is 0 from the first
+``res_tready`` low                                 ``clk`` edge of the reset; RESULT_STALLS
+                                                   keeps the last snapshot from before the
+                                                   reset through the reset and until the
+                                                   first snapshot after it, which counts
+                                                   only stalls after the release
+APB reset while the core counts stalls             the core's count goes on; RESULT_STALLS
+                                                   reads 0 in the first transfer after the
+                                                   release, then the first snapshot, which
+                                                   may date from the start of the reset,
+                                                   then a current one
 =================================================  ===========================================
 
 Resets
@@ -237,12 +261,30 @@
 
 * Core reset: every core and tile control register is reset. SRAM contents
   and datapath registers are not, and are never read before they are
-  written again. A core reset clears the core's SEGMENTS, DROPPED and
-  LAST_LENGTH counts, and the APB copies keep their values until the first
-  snapshot after the reset. A beat or result handshake at the first ``clk``
+  written again. A core reset clears the core's SEGMENTS, DROPPED,
+  LAST_LENGTH and RESULT_STALLS counts, and the APB copies keep their values
+  until the first snapshot after the reset. A beat or result handshake at the
+  first ``clk``
   edge after ``rst_n`` falls may still complete. ``op_tready`` and
   ``res_tvalid`` are low from the second edge until the release. The first
   beat can be accepted 6 ``clk`` cycles after ``rst_n`` rises (the
   synchronizer and the reset pipeline to the tiles).
 * APB reset: every APB register returns to its reset value. No APB transfer
   completes while ``apb_rst_n`` is low.
+
+Changes from 1.0.1
+------------------
+
+Release 1.1 adds one register and changes nothing else at the ports. Pins,
+clocks, stream formats, the arithmetic, throughput and latency are those of
+1.0.1.
+
+* RESULT_STALLS at 0x018 counts the ``clk`` cycles in which the result
+  stream is held by its sink. It travels in the snapshot with SEGMENTS,
+  DROPPED and LAST_LENGTH, and a core reset clears it as it clears them.
+* Address 0x018 no longer answers with ``apb_pslverr``. Addresses from
+  0x01C up still do.
+* ID reads 0x53534402, with version field 02 (01 in 1.0.1).
+* The APB section now states how old the first snapshot after an APB reset
+  can be. The copies of 1.0.1 behave the same way, and this note did not
+  say so.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -12,9 +12,10 @@
 per-token log-decay. It is hardened on ASAP7 as two levels: the tile
 ``ssd_tile``, placed eight times, and the top ``capella_ssd``, which holds the
 tiles, twelve ``fakeram7_256x256`` SRAMs and the shared logic. The core clock
-is 1.05 GHz (952 ps) at SS. This note is the specification. The ports, stream
-formats and registers are in the interface note, and the bit-exact reference
-model is ``model/capella_model.py``.
+is 1.05 GHz (952 ps) at SS. This note is the specification of release 1.1.
+The ports, stream formats and registers are in the interface note, and the
+bit-exact reference model is ``model/capella_model.py``. The last section
+lists what differs from 1.0.1.
 
 Data flow
 ---------
@@ -151,7 +152,7 @@
 top    bcast_leaf            replicated leaf registers for BX, C, drain and row
                              control, one per tile pair
 top    drain                 reads the tile output buffers in row order, result
-                             stream master
+                             stream master, result stall count
 top    row_exponent_store    e_B and e_X of every row, and the 16 sub-block scales
 top    apb_regs              APB slave and registers on ``apb_clk``, crossings
 top    ssd_sram              wrapper of the SRAM macro
@@ -728,3 +729,23 @@
 analysis counts them, and about 35 mW for the top's own cells, scaled from
 the tile's power per cell. At 0.7 V that is about 5.7 mA a pad. These
 figures are estimates until the top's own power run replaces them.
+
+Changes from 1.0.1
+------------------
+
+Release 1.1 adds the register RESULT_STALLS (interface note, section "APB
+registers") as a functional ECO on the 1.0.1 design. The RTL and testbench
+of 1.0.1 stay as they are, and the change is a patch that the build applies
+to a copy of them.
+
+* The drain counts, in a 32-bit counter behind its own clock gate, every
+  ``clk`` cycle in which ``res_tvalid`` is high and ``res_tready`` low. The
+  core reset clears it, and the gate's enable includes that reset.
+* The counter crosses to ``apb_clk`` in the existing snapshot, beside the
+  SEGMENTS, DROPPED and LAST_LENGTH counts. Its held copy on the ``clk``
+  side is loaded with theirs and is not reset, and its APB copy is captured
+  with theirs and reset by the APB reset. No new crossing scheme is added.
+* The APB decoder maps word 6 (0x018), and ID carries version 02.
+
+Ports, the pin map, clocks, tiles, SRAMs, the arithmetic, throughput and
+latency do not change.
