Capella-SSD interface
=====================

Capella-SSD takes a segment of up to 256 tokens for one head on a 512-bit
operand stream and returns one 64-element BF16 result row per token on a
256-bit result stream. Software sees a small APB register file on its own
clock. This note gives everything that is visible at the ports and in the
registers of release 1.2. The arithmetic is in the plan (section
"Arithmetic"), and the last two sections list what releases 1.1 and 1.2
changed.

Ports
-----

All stream and APB ports are synchronous to the rising edge of their clock.

=================  =====  =========  =====  ===========================================
port               dir    width      clock  meaning
=================  =====  =========  =====  ===========================================
``clk``            in     1                 core clock, 952 ps
``rst_n``          in     1                 core reset, active low, asserted
                                            asynchronously, released through a
                                            synchronizer
``op_tvalid``      in     1          clk    operand beat valid
``op_tready``      out    1          clk    operand beat accepted when both are high
``op_tdata``       in     512        clk    32 BF16 elements, element e in bits
                                            [16e+15:16e]
``op_tuser``       in     17         clk    [15:0] BF16 log-decay of the token (first
                                            beat of a token), [16] first beat of a
                                            segment
``op_tlast``       in     1          clk    last beat of a segment
``res_tvalid``     out    1          clk    result beat valid
``res_tready``     in     1          clk    result beat accepted when both are high
``res_tdata``      out    256        clk    16 BF16 elements, element e in bits
                                            [16e+15:16e]
``res_tuser``      out    1          clk    first beat of a segment's results
``res_tlast``      out    1          clk    last beat of a segment's results
``apb_clk``        in     1                 APB clock, 10 ns, asynchronous to ``clk``
``apb_rst_n``      in     1                 APB reset, active low, asserted
                                            asynchronously, released through a
                                            synchronizer
``apb_psel``       in     1          apb    APB select
``apb_penable``    in     1          apb    APB access phase
``apb_pwrite``     in     1          apb    write when high
``apb_paddr``      in     12         apb    byte address
``apb_pwdata``     in     32         apb    write data
``apb_prdata``     out    32         apb    read data
``apb_pready``     out    1          apb    transfer completes
``apb_pslverr``    out    1          apb    transfer error
``scan_en``        in     1                 scan shift enable
``scan_in``        in     20                scan chain inputs
``scan_out``       out    20                scan chain outputs
=================  =====  =========  =====  ===========================================

Scan chains 0 to 15 are the tiles' (two per tile, tile t owns chains 2t and
2t+1), chains 16 to 18 are the top's registers on ``clk`` and chain 19 is the
top's registers on ``apb_clk``. In functional mode ``scan_en`` is low and the
scan outputs carry no meaning.

Operand stream
--------------

A token is six beats, in this order:

====  =====================  ==================
beat  content                ``op_tuser[15:0]``
====  =====================  ==================
0     C elements 0 to 31     log-decay a of the token
1     C elements 32 to 63    ignored
2     B elements 0 to 31     ignored
3     B elements 32 to 63    ignored
4     X elements 0 to 31     ignored
5     X elements 32 to 63    ignored
====  =====================  ==================

A segment starts with a beat that has ``op_tuser[16]`` high and ends with a
beat that has ``op_tlast`` high. Its length L is the number of complete
tokens, 1 to 256. Tokens are numbered from 0 in arrival order.

``op_tready`` does not depend on ``op_tvalid`` in the same cycle. The source
may hold ``op_tvalid`` low between any two beats.

Framing rules:

* After a core reset, and after each beat with ``op_tlast``, the ingress is
  waiting for a segment start. Beats without ``op_tuser[16]`` are then
  accepted, counted in DROPPED and discarded. After a core reset this is the
  normal way to find the next segment. After ``op_tlast`` such a beat also
  sets STATUS.protocol_error.
* ``op_tuser[16]`` on a beat inside a segment sets STATUS.protocol_error. The
  beat is taken as an ordinary beat of the segment.
* ``op_tlast`` on a beat that is not the sixth of a token sets
  STATUS.protocol_error. The partial token is discarded (its beats are not
  counted in DROPPED), and the segment ends with the complete tokens before
  it. A segment with no complete token gives no result, is not counted in
  SEGMENTS and sets LAST_LENGTH to 0.
* Beats past the 256th token are accepted, counted in DROPPED and discarded up
  to and including the beat with ``op_tlast``, and STATUS.overlength is set.
  The segment is computed with L = 256.
* Every beat is accepted while ``op_tready`` is high, including those that
  are dropped.

``op_tready`` is low:

* from the cycle in which the core reset acts until every tile has left reset,
* while CONTROL.enable is low and the ingress is waiting for a segment start,
* after the beat with ``op_tlast`` that ends a segment, for at least 33
  cycles and until the engine has made its last SRAM read of that segment,
  so that the next segment's writes never overwrite rows still to be read.

Prescale takes one beat a cycle with no back-pressure. The SRAM write
holding registers cannot overflow at that rate, because a read occupies a B
or X macro at most once in four cycles and a C macro at most twice in eight,
while a macro receives at most one beat in six.

Result stream
-------------

Row i (0 to L-1) of a segment is sent as four beats. Beat b carries elements
16b to 16b+15. Rows leave in order 0, 1, ..., L-1, and segments in the order
they arrived. ``res_tuser[0]`` is high on the first beat of row 0 and
``res_tlast`` on the last beat of row L-1. ``res_tvalid`` stays high and the
beat stays unchanged until it is accepted. The sink may hold ``res_tready``
low for any time. The engine then stops between groups and no row is lost.

Rows are produced in groups of eight (rows 8g to 8g+7). Group g of a segment
can only be sent after the operand tokens up to row 8g+7 (or L-1) have been
accepted. The last beat of row 8g+7 is sent only once the last beat of token
8g+8 or a beat with ``op_tlast`` has been accepted, because ``res_tlast``
depends on whether that row ends the segment. The last beat of row 255 is
sent only once ``op_tlast`` has been accepted.

APB registers
-------------

Transfers take no wait state: ``apb_pready`` is high in the access phase of
every transfer, except while the APB reset is asserted and until the second
rising edge of ``apb_clk`` after it is released, when it is low and no
transfer completes. The first transfer can complete at the third rising
edge, and a transfer held in its access phase through the reset completes
there. Addresses 0x000 to 0x01B answer without an error. Every other
address gives ``apb_pslverr`` high and read data 0, and a write to it
changes nothing. Writes to read-only fields are
ignored without an error. ``apb_paddr[1:0]`` are ignored. Bits not listed
read 0 and ignore writes. A transfer whose setup phase falls in the APB reset
completes normally after the release, and a read returns the registers,
core_in_reset included, as they stand in the cycle before it completes.

=======  =============  ======  ===========  =====================================
address  name           access  reset        fields
=======  =============  ======  ===========  =====================================
0x000    ID             RO      0x53534402   block identifier and version
0x004    CONTROL        RW      0x00000001   [0] enable: new segments are accepted
0x008    STATUS         W1C/RO  0x00000000   [0] operand_special, [1]
                                             decay_special, [2] overlength, [3]
                                             protocol_error (sticky, write 1 to
                                             clear); [8] core_in_reset (RO, live);
                                             [9] busy (RO): a segment has started
                                             and its last result beat has not
                                             been accepted (a segment with no
                                             complete token counts until its
                                             ``op_tlast``)
0x00C    SEGMENTS       RO      0            segments whose last result beat was
                                             accepted since the last core reset,
                                             modulo 2^32
0x010    DROPPED        RO      0            operand beats dropped since the last
                                             core reset, modulo 2^32
0x014    LAST_LENGTH    RO      0            L of the last segment whose last
                                             operand beat was accepted (0 to 256),
                                             0 after a core reset
0x018    RESULT_STALLS  RO      0            ``clk`` cycles since the last core
                                             reset in which ``res_tvalid`` was
                                             high and ``res_tready`` low, modulo
                                             2^32
=======  =============  ======  ===========  =====================================

Sticky flags:

* operand_special: a C, B or X element of a complete token of a segment
  (one of its L tokens) was Inf or NaN. That element is taken as zero.
* decay_special: the log-decay of such a token was Inf or NaN. It is taken
  as zero.
* overlength and protocol_error: see "Operand stream".

Both special flags are recorded at the token's last beat.

CONTROL.enable crosses to the core as a synchronized level. The core samples
it only while waiting for a segment start, so a segment in flight always
completes. While the ingress waits for a segment start, ``op_tready``
follows a write within four ``clk`` cycles of its completion, unless
another case under "Operand stream" holds it low.

STATUS, SEGMENTS, DROPPED, LAST_LENGTH and RESULT_STALLS are APB-side copies
of core state. The core sends a new snapshot through a request and
acknowledge handshake, and each snapshot carries all five and is applied
whole. A copy can lag the port event that changes it (the accepted beat,
the accepted last result beat or the stalled cycle) by up to 15 ``apb_clk``
cycles (150 ns at 10 ns), except right after an APB reset. Events from the
core set the sticky flags when their snapshot arrives. STATUS bit 8 is not a
copy and shows the core reset from the APB reset on.

After an APB reset the copies hold their reset values until the first
snapshot arrives at the sixth or seventh rising edge of ``apb_clk`` after
the release (later while core_in_reset reads 1), so the first transfer
after the release reads them. That first snapshot may have been taken by
the core as the APB reset began, because the core cannot complete a
handshake during the reset. The next snapshot follows within 15
``apb_clk`` cycles and is current again.

An event that the core records in the last 100 ns before a core reset, or in
the 100 ns before or during an APB reset, may be lost. Events are never
reported twice across a core reset.

STATUS.core_in_reset is 1 in every read whose setup phase begins three or
more ``apb_clk`` cycles after the core reset acts, and it stays 1 until 64
``clk`` cycles and up to three ``apb_clk`` cycles after the core reset is
released, so a core reset of one ``clk`` cycle is always seen. While it is
high the APB side keeps its copies unchanged and answers every access. The
scheme assumes an ``apb_clk`` period from 5 to 14 ns.

Collisions and their outcome
----------------------------

=================================================  ===========================================
case                                               outcome
=================================================  ===========================================
W1C write to STATUS in the same ``apb_clk`` cycle  the new event wins: the flag is set after
as a snapshot that sets the same flag              the write
Read of SEGMENTS, DROPPED, LAST_LENGTH or          the read returns either the old or the
RESULT_STALLS in the cycle a snapshot arrives      new snapshot, never a mix
Write to CONTROL while a segment is in flight      the segment completes; the new value
                                                   applies from the next segment start
Prescale write and feeder or C-loader read on one  the read happens in its scheduled
SRAM macro in one cycle                            cycle; the write waits in a holding
                                                   register and is done in the macro's
                                                   next free cycle, before any read of
                                                   that row
Core reset while a segment is in flight            the segment is lost; results already
                                                   sent stay valid; ``res_tvalid`` drops
                                                   at once, even mid-row; ``op_tready``
                                                   is low until the tiles are out of
                                                   reset; then beats are dropped until a
                                                   segment start
APB reset while a segment is in flight             the segment completes; CONTROL returns
                                                   to 1 and the copies to their reset
                                                   values, then fill again from the
                                                   next snapshot
First snapshot after an APB reset                  it can hold the core's state from when
                                                   the APB reset began, since the core
                                                   cannot finish its handshake while APB
                                                   is in reset; the next snapshot is
                                                   current
Core reset while APB reads STATUS                  the read completes at once with the
                                                   last snapshot; core_in_reset reads 1
                                                   in reads that start three or more
                                                   ``apb_clk`` cycles after the reset
                                                   acts
Core reset while ``res_tvalid`` is high and        the core's count is 0 from the first
``res_tready`` low                                 ``clk`` edge of the reset; RESULT_STALLS
                                                   keeps the last snapshot from before the
                                                   reset through the reset and until the
                                                   first snapshot after it, which counts
                                                   only stalls after the release
APB reset while the core counts stalls             the core's count goes on; RESULT_STALLS
                                                   reads 0 in the first transfer after the
                                                   release, then the first snapshot, which
                                                   may date from the start of the reset,
                                                   then a current one
=================================================  ===========================================

Resets
------

A reset of one domain alone leaves the other domain running.

* Core reset: every core and tile control register is reset. SRAM contents
  and datapath registers are not, and are never read before they are
  written again. A core reset clears the core's SEGMENTS, DROPPED,
  LAST_LENGTH and RESULT_STALLS counts, and the APB copies keep their values
  until the first snapshot after the reset. A beat or result handshake at the
  first ``clk``
  edge after ``rst_n`` falls may still complete. ``op_tready`` and
  ``res_tvalid`` are low from the second edge until the release. The first
  beat can be accepted at the sixth rising edge of ``clk`` after ``rst_n``
  rises (the synchronizer and the reset pipeline to the tiles).
* APB reset: every APB register returns to its reset value. No APB transfer
  completes while ``apb_rst_n`` is low.

Changes from 1.0.1
------------------

Release 1.1 adds one register and changes nothing else at the ports. Pins,
clocks, stream formats, the arithmetic, throughput and latency are those of
1.0.1.

* RESULT_STALLS at 0x018 counts the ``clk`` cycles in which the result
  stream is held by its sink. It travels in the snapshot with SEGMENTS,
  DROPPED and LAST_LENGTH, and a core reset clears it as it clears them.
* Address 0x018 no longer answers with ``apb_pslverr``. Addresses from
  0x01C up still do.
* ID reads 0x53534402, with version field 02 (01 in 1.0.1).
* The APB section now states how old the first snapshot after an APB reset
  can be. The copies of 1.0.1 behave the same way, and this note did not
  say so.

Changes from 1.1
----------------

Release 1.2 changes nothing at the ports or in the register map. Pins,
clocks, stream formats, the ID value, the arithmetic, throughput and
latency are those of 1.1.

* STATUS.busy reads 1 with any number of segments outstanding. The engine
  can hold up to five.
