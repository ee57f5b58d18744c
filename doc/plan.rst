Capella-SSD plan
================

Capella-SSD is the state-space-duality engine of one compute cluster. For one
head and a segment of L tokens (1 to 256) it computes

.. math::

   y_i = \sum_{j \le i} (C_i \cdot B_j) \, e^{A_i - A_j} \, X_j

where C, B and X are 64-element BF16 rows and A is the running sum of the
per-token log-decay. It is hardened on ASAP7 as two levels: the tile
``ssd_tile``, placed eight times, and the top ``capella_ssd``, which holds the
tiles, twelve ``fakeram7_256x256`` SRAMs and the shared logic. The core clock
is 1.05 GHz (952 ps) at SS. This note is the specification of release 1.2.
The ports, stream formats and registers are in the interface note, and the
bit-exact reference model is ``model/capella_model.py``. The last two
sections list what releases 1.1 and 1.2 changed.

Data flow
---------

* The operand stream enters on the south edge. Prescale keeps the FP32 decay
  sum, scales each C row by 2^t and each B row by 2^-t (t is defined below),
  and writes C', B' and X into the SRAMs, a quarter row (16 elements, 256
  bits) per word. It also records the largest exponent of every B' and X row
  in the row exponent store and the sub-block scale of every 16 tokens.
* The sequencer runs the segment in groups of eight rows. Group g covers rows
  8g to 8g+7, one per tile (tile t takes row 8g+t), and runs j from 0 to
  min(8g+7, L-1).
* For each j, the B feeder broadcasts B'_j to all eight tiles as eight slices
  of eight elements, one slice a cycle, and the X feeder broadcasts X_j on the
  same bus ``X_DELAY`` cycles later.
* Each tile holds its C' row, forms the score C'_i . B'_j in eight score
  lanes, rounds it to BF16, multiplies it by the X slice in eight output
  lanes and adds the aligned products into the row's 64 accumulators.
* At the end of a group each tile converts its 64 accumulators to BF16 into
  its row output buffer. The drain reads the eight buffers in row order and
  sends each row as four 256-bit beats.

Arithmetic
----------

The model defines every bit. The rules are:

Formats
   BF16 inputs with exponent field 0 (zeros and subnormals) are taken as +0.
   Inf and NaN inputs are taken as +0 and set a sticky flag (the interface
   note, STATUS). Every rounding is to nearest, ties to even. A result below
   the smallest normal number is flushed to +0, and a result above the
   largest finite number saturates to it (0x7F7F with the sign).

Decay sum
   A_i is the FP32 sum of the log-decays a_0 .. a_i in token order, starting
   from 0 at each segment. Each addition rounds to FP32 (flush and saturate
   as above).

Scale
   u_i = floor(A_i log2(e) 2^16), from the exact product of A_i and the FP32
   constant 0x3FB8AA3B, saturated to 26 bits signed (10 integer bits, 16
   fraction bits). At the first token of each 16-token sub-block k, the
   sub-block scale is m_k = floor(u / 2^16), 10 bits signed. For every token,
   t_i = u_i - m_k 2^16.

Exponential
   2^t is split into an integer power p = floor(t), clamped to [-256, 255],
   and a fraction f (16 bits). 2^f is taken from the 64-entry table
   T[k] = round(2^(k/64) 2^16) with T[64] = 2^17:
   v = T[f >> 10] + (((T[(f >> 10) + 1] - T[f >> 10]) (f mod 1024)) >> 10).
   C' elements use t_i, B' elements use -t_i (two exp units).

Prescaled element
   The 8-bit significand of the element times v (17 bits) is exact (25
   bits). It is rounded to an 8-bit significand, and p is added to the
   exponent. X is stored as cleaned, without scaling.

Row exponents
   e_C, e_B and e_X are the largest biased exponent fields in a C', B' or X
   row (0 for a row of zeros).

Score
   For row i and column j, each of the 64 products of significands (16 bits)
   is shifted left by 5 and right by e_C + e_B - e_c(n) - e_b(n) with
   truncation, signed, and summed exactly in 28 bits. The sum S is rounded to
   BF16 with its least significant bit at 2^(e_C + e_B - 254 - 19). The sum
   cannot overflow: 64 products of at most 65025 * 32 stay below 2^27. The
   score is zero when e_C or e_B is zero. Because every alignment is fixed by
   e_C and e_B before the first slice, the result does not depend on LANES
   or on slice order.

Accumulator exponent
   Each row has one exponent bound E (unbiased). The term of column j is
   bounded by T_j = (e_s - 127) + (e_X,j - 127) + 2 + (m_k(i) - m_k(j)),
   where e_s is the score's exponent field. The first term sets E = T_j.
   Later terms set E = max(E, T_j). A term whose score or X row is zero
   changes nothing. E is known before the first X slice of column j, since
   the score is complete by then.

Accumulate
   When E grows by r, every accumulator of the row is shifted right
   arithmetically by r (capped at 31) in the same cycle as its next add. The
   term for element n is the 16-bit product of the score's and X_n's
   significands, shifted left by 3 and right by (E - T_j) + (e_X,j -
   e_x(n)) with truncation, and signed. The least significant accumulator
   bit weighs 2^(E - 19). A term stays below 2^19 and 256 terms with their
   rescale roundings below 2^27, so 28 bits signed cannot overflow.

   The sub-block factor 2^(m_k(i) - m_k(j)) enters only through E and the
   shifts, so a positive log-decay, which makes later sub-blocks smaller,
   is handled the same way with negative differences.

Output
   Row element n is acc_n 2^(E - 19) rounded to BF16. A row that never had a
   nonzero term is all zeros.

Causality
   In the diagonal block (j from 8g to 8g+7), the tile of row i leaves its
   accumulators and E unchanged for j > i. It compares its ``tile_index``
   strap with the row offset j - 8g that the broadcast carries. No mask value
   enters the arithmetic.

Accuracy
   A model test compares the model with double precision. For decay within
   the range below, every result lies within 2^-7 of the largest magnitude
   in its row of the double-precision result computed from the same
   prescaled, BF16-rounded rows and scores; the remaining error comes from
   BF16 rounding of C', B' and the score. Results keep this accuracy while,
   in every 16-token sub-block, the decay sum changes by less than 60 (so
   that 2^t stays within 2^±87 and prescaled values of operands between
   2^-40 and 2^40 stay normal). Outside it, prescaled values saturate or
   flush exactly as the model does.

Structure
---------

``LANES`` (planned 8, 4 allowed) and every schedule constant live in
``capella_pkg``. A hardened block is instantiated without parameters.

=====  ====================  =======================================================
level  unit                  job
=====  ====================  =======================================================
top    op_ingress            operand stream slave, skid buffer, beat and token
                             counting, framing and protocol errors
top    prescale              FP32 decay sum, sub-block scale, two exp units, the
                             32-element scaler with RNE, row exponents
top    sram_writer           write staging and holding registers around scheduled
                             reads
top    seq_control           segment and group scheduler, group start rules, the
                             fixed feeder schedule
top    bx_feeder             B and X reads, pair registers, root stage
top    c_loader              C reads and the C load bus into the tiles' shadow rows
top    bcast_leaf            replicated leaf registers for BX, C, drain and row
                             control, one per tile pair
top    drain                 reads the tile output buffers in row order, result
                             stream master, result stall count
top    row_exponent_store    e_B and e_X of every row, and the 16 sub-block scales
top    apb_regs              APB slave and registers on ``apb_clk``, crossings
top    ssd_sram              wrapper of the SRAM macro
top    clock_gate            wrapper of the ICG cell
top    sync_bit, reset_sync  wrappers of the synchronizer and the reset synchronizer
tile   tile_control          slot, row and group sequencing from the broadcast
tile   c_row                 active and shadow C rows, e_C
tile   score_lane,           score multipliers, alignment, adder tree, slice
       score_reduce          accumulation, BF16 rounding
tile   out_lane, row_accum   output multipliers, alignment to E, 64 accumulators
                             with the one-cycle rescale-and-add
tile   row_output            BF16 conversion and the row output buffer
=====  ====================  =======================================================

SRAM map
--------

Twelve ``fakeram7_256x256`` macros, 256 words of 256 bits, one quarter row
(16 elements) per word, element e of the quarter in bits [16e+15:16e].

* B macro q (q = 0 to 3) holds quarter q of B'_j at address j. X likewise.
* C is held by side. The west pair holds the rows of tiles 0 to 3 (i mod 8
  < 4), the east pair those of tiles 4 to 7. In each pair, macro 0 holds
  quarters 0 and 1 and macro 1 holds quarters 2 and 3, at address
  2 (4 (i >> 3) + (i mod 4)) + (quarter mod 2).

Schedule
--------

Broadcast
   A B row is sent in ``SLICES`` slots, one a cycle. Slot k carries the
   slice (k mod 4) (``SLICES`` / 4) + floor(k / 4), which lies in quarter
   k mod 4 (at LANES = 8 the slices 0, 2, 4, 6, 1, 3, 5, 7). Every slot has its own
   SRAM read, so a B or X macro is read at most once every four cycles. The
   rows of a group follow one another with no gap, and so do the groups of a
   segment while the start rule below allows. The X slice of column j and
   slot k is read exactly ``X_DELAY`` cycles after the B slice of the same
   column and slot.

SRAM read path
   Counting the SRAM read as edge R (the edge that latches the address): pair
   register R+1, root register R+2, leaf register R+3, tile input register
   R+4. B and X take the same path.

Conversion
   The top sends ``cv_start`` to the tiles ``CONVERT_DELAY`` cycles (at the
   tile input) after X slot 0 of the group's last column, when the tiles'
   output buffers are free, or at the first later cycle at which they are.
   The tile then converts its accumulators, slot by slot, into its output
   buffer. The buffer may be read ``DRAIN_READY_DELAY`` cycles after
   ``cv_start``.

Group start rule
   Group g+1 starts (its first B read) only when all of these hold:

   * the tokens up to row min(8g+15, L-1) have been written to the SRAMs,
   * the tiles' shadow C rows hold the rows of group g+1,
   * the row output buffers are free now, or ``cv_start`` of group g has
     been sent. A buffer that is free stays free until the next conversion,
     so the conversion of group g then happens at its fixed cycle, before
     group g+1 writes any accumulator.

   This rule counts across segments: group 0 of a segment follows the last
   group of the previous one. The conversion is never held back by a group
   that follows, and the last group of a segment is converted like any
   other, so a source that waits for the results before sending more is
   served.

Drain
   The drain reads the eight output buffers in row order, 128 bits a cycle
   through the leaves, and sends rows below L as four 256-bit beats. A
   buffer is free again once its row has been read. Rows at or beyond L load
   a zero C row and are never drained.

C load
   During group g the C loader fills each tile's shadow row with the row of
   group g+1, once those rows are written. Group 0 of a segment is loaded
   after its first eight tokens are written, which is after the previous
   segment's last reads. Each side's C bus is 128 bits, so its four tiles
   load in 32 cycles, inside the shortest group (64 cycles). The shadow row
   becomes active at the first slot of the group.

Segment boundary
   The next segment's SRAM writes start only after the last group's last
   SRAM reads. After the beat with ``op_tlast`` that ends a segment, the
   ingress holds ``op_tready`` low for at least 33 cycles and until the
   engine has made its last SRAM read of that segment.

Throughput
   Group g takes ``SLICES`` min(8g+8, L) cycles (``SLICES`` is 8 at
   LANES = 8 and 16 at LANES = 4), so a 256-token segment takes 33,792
   cycles of broadcast at LANES = 8 and 67,584 at LANES = 4, plus the first
   eight tokens' load and the pipeline. The goal is at most 34,500 cycles
   at LANES = 8 and 69,000 at LANES = 4, from one segment's first accepted
   beat to the next segment's, with the source and sink never stalling.

Segments outstanding
   STATUS.busy is high while the sequencer's count of outstanding segments
   is not zero. A segment counts from its start beat until its last result
   beat is accepted, and one with no complete token until its ``op_tlast``.
   With a slow sink, started segments wait in these places:

   * Ingress and SRAMs. A new segment starts only after the previous one's
     ``op_tlast``, the 33 closed cycles and its last SRAM read, so at most
     one segment still has reads to make, and it waits there only while its
     group 0 is held by the start rule.
   * Accumulators. A group starts only when the row output buffers are free
     or ``cv_start`` of the previous group has been sent, so at most one
     finished group waits for its conversion.
   * Row output buffers. They hold one group from its ``cv_start`` until the
     drain has read its last part.
   * Drain. Beats read from the tiles and not yet accepted take its five
     credits (four queue entries and the output register). A segment has at
     least one row of four beats, so the credits hold the last beat of one
     segment and every beat of the next, two segments. A third would need
     six beats.

   That makes at most five segments outstanding, one in each place and two
   in the drain, and one-token segments behind a stalled sink reach it. The
   count is ``$clog2(5 + 1)`` = 3 bits wide (``MAX_SEGMENTS`` in
   ``seq_control``). The bound does not depend on LANES or L, and it grows by
   one for every four more beats of drain credit, so a deeper drain queue
   needs a wider count.

Tile interface
--------------

All tile inputs are captured in the tile's input registers and all outputs
come from registers. Every top register that drives tile pins is a leaf copy
that reaches one tile pair.

==================  ====  =====  =========================================================
pin                 dir   width  meaning
==================  ====  =====  =========================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low, from the top's reset tree
``tile_index``      in    3      strap: the tile's position t
``scan_en``         in    1      scan shift enable
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
``bx_valid``        in    1      a B slice is on the bus
``bx_b``            in    128    B' slice, element l of the slice in bits [16l+15:16l]
``bx_slice``        in    3      slice index of the B slice
``bx_row_first``    in    1      first slot of a column
``bx_group_first``  in    1      the column is j = 0 of a group
``bx_group_last``   in    1      the column is the group's last
``bx_diag``         in    1      the column lies in the diagonal block
``bx_offset``       in    3      j - 8g, valid with bx_diag
``bx_b_exp``        in    8      e_B of the column
``bx_x_exp``        in    8      e_X of the column
``bx_scale``        in    10     m_k of the column's sub-block
``bx_x_valid``      in    1      an X slice is on the bus
``bx_x``            in    128    X slice; its slice index and column are those of the
                                 B slot ``X_DELAY`` cycles earlier
``cl_valid``        in    1      a C part is on the load bus
``cl_select``       in    1      the part is for this tile
``cl_part``         in    3      which 128-bit part (elements 8p to 8p+7)
``cl_data``         in    128    C' elements
``cl_scale``        in    10     m_k of the row's sub-block
``cv_start``        in    1      convert the accumulators into the output buffer
``dr_read``         in    1      read the output buffer
``dr_part``         in    3      which 128-bit part (elements 8p to 8p+7)
``dr_data``         out   128    the part, one cycle after the read is captured
==================  ====  =====  =========================================================

Control fields (``bx_slice`` to ``bx_scale``) are valid with ``bx_valid`` and
constant across the slots of a column. The tile delays a column's control by
``X_DELAY`` to meet its X slices.

Latency
-------

The last slice of each B column reaches the accumulators (the first
accumulator write that uses the column's score) at most 12 cycles after the
tile input register captures it, and at most 16 cycles after its SRAM read.

=====================================  ============  =====================
stage                                  edge          where
=====================================  ============  =====================
SRAM read of the last B slice          R             macro
pair register                          R+1           SRAM pair pin channel
root register                          R+2           band centre
leaf register                          R+3           beside the tile pair
tile input register                    R+4           tile pin edge
first accumulator write of the column  R+4+11        tile
=====================================  ============  =====================

With ``X_DELAY`` = ``SLICES`` + 7 and a three-stage X path (input register,
product, aligned term, then the write), the last B slot (``SLICES`` - 1) is
captured 11 cycles before the first accumulator write of its column, at
either LANES. Every tile sees the same stages. Assertions in the tile hold
the 12-cycle bound, and a latency testbench observes both bounds in all
eight tiles.

Clocks, resets and modes
------------------------

* ``clk``: 952 ps, setup uncertainty 30 ps, hold 8 ps. ``apb_clk``: 10 ns,
  asynchronous to ``clk``, setup uncertainty 0.3 ns.
* Modes ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
  ``scan_en`` is 1 and every clock gate passes.
* Resets are synchronous inside. ``rst_n`` and ``apb_rst_n`` are each
  synchronized into their own domain, and the core reset is pipelined to the
  tiles with the same number of stages to each. Control flops are reset.
  Datapath registers that are always written before they are read are not.
* A clock gate's enable includes the synchronous reset, so reset reaches
  every flop behind it.
* Crossings use only ``sync_bit`` wrappers and a request and acknowledge
  handshake with held data.

Tile port budgets
-----------------

Every tile pin is driven by, or drives, a leaf register of the top. The leaf
sits in the channel beside its tile pair, 100 to 150 um of wire from the
tile's pin edge. The top drives each tile clock pin early by the tile's
insertion delay, so leaf and tile registers see nearly the same clock edge.
We count 30 ps of misalignment between them, the port skew that sign-off
allows on ASAP7. Budgets count from the mean clock arrival at the registers.

The outside part of a pin's path, for LVT cells and 150 um of M5
(2.9 kohm, 26 fF):

===================================  =====  =====
part                                 SS ps  FF ps
===================================  =====  =====
leaf register, clock to output       54     29
repeater driving 150 um of wire      63     32
the wire itself                      40
leaf register setup                  16
leaf register hold                          9
clock misalignment                   30     30
===================================  =====  =====

* Inputs take 54 + 63 + 40 + 30 = 187 ps outside, or 197 ps with the 5%
  late derate. We give them 250 ps, which leaves room for a detour or a
  second repeater. The tile then has 952 - 30 - 250 = 672 ps from the pin
  to its input register, which needs a port buffer and a short wire.
* The shortest outside input path at FF is 29 + 32 - 30 = 31 ps, so a
  minimum input delay of 0 is on the safe side.
* Outputs take 63 + 40 + 16 + 30 = 149 ps outside, or 157 ps with derate,
  and also get 250 ps.
* For hold, the leaf needs an output to stay 9 + 30 - 32 = 7 ps past the
  edge, so the minimum output delay is -10 ps.
* ``rst_n`` comes from the last stage of the reset pipeline, which is a leaf
  copy, and is budgeted like the broadcast. ``tile_index`` is tied off at
  the top and never switches. It takes the same budget, which costs nothing
  because the tile registers it at once.

Every input is driven by a BUFx4 and every output carries 25 fF, the whole
150 um wire without a repeater.

========================================  =========  ======  ======
pins                                      direction  max ps  min ps
========================================  =========  ======  ======
``bx_*``, ``cl_*``                        in         250     0
``cv_start``, ``dr_read``, ``dr_part``    in         250     0
``rst_n``, ``tile_index``                 in         250     0
``scan_en``, ``scan_in``                  in         250     0
``dr_data``, ``scan_out``                 out        250     -10
========================================  =========  ======  ======

RTL freeze
----------

The RTL is frozen from the commit that declares it in this section. A
later change of a file under ``rtl/`` needs a reason from a report, a review
or a failing test, written in its commit message.

The outline at freeze follows from the frozen RTL's own synthesized areas
and the utilization rule of the requirements, as the floorplan scripts of
both levels (``flow/tile_floorplan.tcl`` and ``flow/top_floorplan.tcl``)
compute it at every run; ``make outline`` prints it from their reports.

===========  ==================  ============  ===============  ===========================
level        die (um)            area (um2)    utilization      cell area counted
===========  ==================  ============  ===============  ===========================
ssd_tile     83.970 x 83.970     7,051.0       67.6% (68%)      4,467.1 um2 with scan flops
capella_ssd  490.590 x 306.720   150,473.8     62.0% (62%)      12,669 um2 of own cells
                                                                with scan flops, eight
                                                                tiles, 2,000 hold BUFx2
===========  ==================  ============  ===============  ===========================

The tile's figure is its cell area over its core (81.270 um square, with
a margin of five rows on every side to the die edge); it lands at 67.6%
rather than 68% because the core's side is rounded up to whole rows.
The top's is the area of its own cells and the eight tiles over the core
less the SRAMs, their halos and the keep-out; its area is set by the rule
and its shape by the landscape aspect of 1.6:1. Both outlines are the
goals on ``die_area_um2`` in the locked limits (7,051.0 and 150,510 um2 at
most).

Hold cells
   The floorplan counts 2,000 hold cells at the top. The routed top of
   release 1.0.1 (run ``top_margin`` D) holds 4,100 (release 1.0, run
   ``top_grid`` E4: 3,752; run ``top_route`` F: 6,803), and the figure of
   2,000 stands restated here as a count that the layout exceeds; the area
   goal does not move, since the outline carries the cells at 64.2% routed
   utilization. ``make hold-classes`` counts them by the class of the worst
   hold path through each at FF, with those not needed on the routed wires
   (spare):

   ====================  =====  =====  ===================================
   class                 cells  spare  cause
   ====================  =====  =====  ===================================
   register to register  2,166  872    the 5% derate on about 240 ps of
                                       clock at FF between leaves
   operand input         1,079  24     the minimum input delay of 0 counts
                                       from the registers' mean arrival,
                                       while the beat registers behind
                                       their clock gate capture 32 ps later
                                       under the derate, with no shared
                                       path to credit
   scan shift            454    92     shift paths between leaves
   out of the SRAMs      250    250    none on the routed wires
   leaf and drain        105    22     result ports, as for the operand
                                       input
   out of the tiles      45     45     none on the routed wires
   other ports           1      0
   ====================  =====  =====  ===================================

   Hold repair pads only the ends that miss its margin, on the estimates of
   the tree stage and of global route, where these cells were needed. In
   run F, which padded every end near its margin, 4,477 of 6,803 were not
   needed. The 38 ungated ingress registers now take their clock 30 ps
   early, and hold cells on setup paths that the extracted wires show to be
   spare are given back after the first detailed route (18 in release
   1.0.1), but the operand class hardly moved, since most of it serves the
   512 beat registers behind their gate. Moving that gate moves its enable
   check by the gate's own insertion as well, and was not carried further.
   The rise from 3,752 lies in the register, scan and SRAM classes, and no
   run separated its cause.

Top floorplan
-------------

The top is landscape at 1.6:1 (requirements, Floorplan), so its height
follows from its area and the aspect, and the SRAM band, the tile rows and
the band channels must fit inside that outline. The floorplan script
derives every figure below from the synthesized netlist and the tile's
abstract at every run, and writes them to its report. The figures are those
of the frozen netlist (67,398 cells) and the tile abstract of 83.97 x 83.97
um.

Outline
   Utilization is the area of standard cells and tiles over the core less
   the SRAMs, their halos and the keep-out, and must be 62%, so the core
   must hold

   .. math::

      A = \frac{8 A_{tile} + A_{cells} + A_{hold}}{0.62} + A_{SRAM} + A_{keep-out}

   with 8 A_tile = 56,408 um2, A_cells = 12,669 um2 (every flop counted as
   its scan twin), A_hold = 146 um2 (2,000 BUFx2 for hold repair),
   A_SRAM = 12 (33.25 x 84 + 2 x 84 + 4 x 35.25) = 37,224 um2 and
   A_keep-out = 1,600 um2, which is 150,474 um2. The height is
   sqrt(A / 1.6) = 306.67 um, or 306.72 um in whole rows, and the width is
   the least on the site grid that gives the core its area, 490.590 um. The
   outline is 490.590 x 306.720 um = 150,473.8 um2, aspect 1.599, against
   474.012 x 317.52 um (1.49) before; 16.58 um went to the width and
   10.80 um came off the height.

Width
   The band holds, west to east, the C, X and B pairs, the root column,
   and the B, X and C pairs. Each pair is two macros around a 6 um pin
   channel, the west macro mirrored, with a 2 um halo on the back, top and
   bottom of each macro. The pairs take 6 (2 x 33.25 + 6 + 4) = 459 um, and
   the root column all the rest, 31.59 um between the halos. The pin
   channels stay at 6 um, since their fences were 17% to 25% full at
   placement (run ``top_route`` F). The root's registers stay fenced in the
   middle 15 um of the column, as before, and the 8.3 um on each side of the
   fence are plain rows for the wires and buffers that pass between the two
   band channels beside the root. The tile rows take the extra width in their central gaps, since
   the tiles of each pair stand at the die's ends: both gaps grow from
   114.13 to 130.73 um. The gaps hold the stream units (south) and the
   store, sequencer and feeder (north), and every east-west wire between
   them and the band channels turns at their upper or lower corners, which
   were the top's worst congestion (run ``top_route`` F).

Height
   The tile rows stand on the north and south edges, and the stack of two
   tile rows, the band with its halos and two band channels of at least
   14 um needs 283.94 um. The spare 22.78 um goes to the two band channels,
   60% of it to the south one, which carries the write data and the port
   registers besides the leaves. The south channel is 27.54 um high in
   whole rows and the north one 23.24 um, against 34.02 and 27.56 um
   before. The loss is taken by the leaves, whose regions keep their width
   of one tile: the south leaves get 16.55 um under the 10 um port strips
   (23.03 um before) and the north leaves 22.23 um (26.55 um before). Each
   leaf's 582 registers and clock gates take about 212 um2, so its region is
   at most 16% full. The
   port strips keep their 10 um, because every write register must stand
   under its macro, and the APB registers keep the west 36 um of the south
   channel, beside their ports, where the channel is least used. The APB
   region overlaps the ``u_sram_cw0`` port strip by 36 x 10 um; both are
   inclusive, and together they hold 205 of their 955 um2.

Tile rows
   Each tile pair stands at its end of the die, the outer tile on the die
   edge and the inner one 11.98 um from it, so that no plain channel is
   wider than 12 um. Tiles sit on the M5 track grid of their pins. The four
   tiles and two plain channels of a row take 359.84 um, and the central
   gap between the pairs is 130.73 um wide in both rows.

Keep-out
   40 x 40 um centred on the north edge, from x = 225.295 to 265.295 um and
   y = 266.72 um to the edge. It has a hard placement blockage and routing
   blockages on M1 to M7. Above the rails the routing blockages reach 0.5 um
   further, since the grid ends a strap with a via enclosure past the
   blockage edge.

The outline is 490.590 x 306.720 um (aspect 1.599). The macros stand at:

=================  ========  ========  ======  ===============================
instance           x um      y um      orient  pins face
=================  ========  ========  ======  ===============================
``u_sram_cw0``     2.000     113.520   MY      east, C west channel
``u_sram_cw1``     41.250    113.520   R0      west, C west channel
``u_sram_x0``      78.500    113.520   MY      east, X west channel
``u_sram_x1``      117.750   113.520   R0      west, X west channel
``u_sram_b0``      155.000   113.520   MY      east, B west channel
``u_sram_b1``      194.250   113.520   R0      west, B west channel
``u_sram_b2``      263.090   113.520   MY      east, B east channel
``u_sram_b3``      302.340   113.520   R0      west, B east channel
``u_sram_x2``      339.590   113.520   MY      east, X east channel
``u_sram_x3``      378.840   113.520   R0      west, X east channel
``u_sram_ce0``     416.090   113.520   MY      east, C east channel
``u_sram_ce1``     455.340   113.520   R0      west, C east channel
``u_tile0``        0.000     222.750   MX      south, band
``u_tile1``        95.952    222.750   MX      south, band
``u_tile2``        0.000     0.000     R0      north, band
``u_tile3``        95.952    0.000     R0      north, band
``u_tile4``        310.656   222.750   MX      south, band
``u_tile5``        406.608   222.750   MX      south, band
``u_tile6``        310.656   0.000     R0      north, band
``u_tile7``        406.608   0.000     R0      north, band
=================  ========  ========  ======  ===============================

Placement regions
   The placer keeps the structure of the data flow with regions. Only the
   registers carry their module's name after synthesis, so each region is
   given its registers, and the logic whose outputs reach the registers of
   that region alone joins it. The placer keeps every other cell out of a
   region, and repair buffers join none, so the regions below serve global
   placement only, and all but the pin channels and the root are removed
   before repair and legalization.

   =====================  =============================================  ==========
   region                 contents                                       kind
   =====================  =============================================  ==========
   pin channel (six)      the pair's read cone up to and including the   exclusive
                          pair registers and their slice select
   root column            the registers behind the B and X pair          exclusive
                          registers, between the B pairs
   port strip (twelve)    the macro's port registers                     inclusive
                          (``u_writer.g_port[m]``), 10 um of the south
                          band channel under the macro
   leaf (four)            the leaf's registers, one tile wide over the   inclusive
                          middle of its pair, in the band channel (in
                          the south below the port strips)
   stream                 ingress, prescale, the writer's core and the   inclusive
                          drain: the southern central gap up to the
                          port strips
   store                  row exponent store, sequencer and the rest of  inclusive
                          the feeder: the northern central gap below
                          the keep-out
   APB                    ``u_apb``, the west 36 um of the south band    inclusive
                          channel
   result strip           the drain's result registers                   inclusive
                          (``u_drain.res_t``), 8 um along the south
                          edge of the southern gap
   =====================  =============================================  ==========

   The plain channels and the row ends have no rows, because logic there
   could only leave them around a tile. The pin channels and the root
   column stay fenced to the end, so that no repair or hold buffer lands
   there. The pin-channel and root fences reach over the halo rows at both
   ends of the band: left free, those rows filled with repair and clock
   buffers at the channels' mouths and drew the worst static drop of the
   die (run ``top_signoff``, run 2).

   During global placement the two upper corners of the southern gap (30 um
   wide, from 30 um under the tiles' top edge up to the port strips) are
   held to 30% density, since every east-west wire between the gap and the
   south band channel turns there. The box under the root column, over the
   same height up to the band, is held to 40%: the writer's beat and C stage
   registers gathered there at 76% and fanned out east and west where the
   wires between the root, the north gap and the stream gap pass, and
   detailed routing left 23 of its 30 markers there (run ``top_aspect``,
   G1).

Scan chains
   Chains 0 to 15 run through the tiles, two a tile, straight from the
   ports; the ports of chains 8 to 15, which serve tiles 4 to 7, stand on
   the east edge. The top's own scan flops are stitched by place after
   global placement: those on ``clk`` into chains 16 to 18, three equal
   shares taken from west to east, and those on ``apb_clk`` into chain 19.
   Each chain runs back and forth in bands of ten rows from the north edge.
   Once the clock tree is built, chains 16 to 18 are ordered again by clock
   leaf (about 600 leaves each), so that a shift path runs between flops of
   one leaf wherever it can and hold repair finds few shift paths to mend.
   Flops with an asynchronous reset (the two reset synchronizers) have no
   scan twin and stay out, and no chain ends on the first stage of a
   synchronizer. The flow leaves ``scan_en`` free so that shift paths get
   hold repair; the sign-off modes hold it by case analysis (0 in ``func``,
   1 in ``shift``).

Global route
   Signals route on M2 to M7. The global router keeps 25% of M2 and 10% of
   M3 for pin access and the rails, and gives all of M4 to M7. M6 is the
   only east-west layer over the SRAM band and M7 the only layer over the
   tiles. The M7 straps every 10.8 um take 7.4% of M7's tracks; M7 was the
   least used signal layer (18.7% of its tracks at global route, run
   ``top_aspect`` G1).

Pins
   ``clk``, ``rst_n``, ``op_*`` and ``res_*`` are on the south edge on M5,
   all within the width of the southern central gap, where prescale and the
   drain are. ``apb_*``, ``scan_en`` and the scan ports of chains 0 to 7 and
   16 to 19 are on the west edge on M4, beside the APB registers at the west
   end of the south band channel; those of chains 8 to 15 are on the east
   edge.

Power grid
   The M9 straps are the block's supply pins.

   =====  =========  ========  =========================================
   layer  width um   pitch um  use
   =====  =========  ========  =========================================
   M1     0.018      row       rails
   M2     0.018      row       rails
   M5     0.12       5.4       straps; every pin channel gets VDD and VSS
   M6     0.288      20.64     straps in VDD and VSS pairs, also over the
                               SRAMs; a pair just inside each SRAM's south
                               and north edges and three between; one more
                               pair over the last rows outside each band
                               edge (ECO stage)
   M7     0.288      10.8      straps, land on the tiles' M6 supply pins
   M8     1.6        10.8      straps
   M9     1.6        10.8      straps and supply pins
   =====  =========  ========  =========================================

   The grid script places the M6 pairs from the SRAMs' position, so that
   the SRAMs' M5 straps meet an M6 strap of each net within 0.2 um of both
   their ends; with one even pitch the VSS straps ran 18.6 um past the last
   VSS M6 strap at the band's south edge. Inside the band the SRAMs and pin
   channels draw their current down the M8-M7-M6 via stacks alone, and with
   M7 straps every 21.6 um they dropped up to 2.4% (run ``top_signoff``,
   run 2), so M7, the least used signal layer, has twice the straps.
   With the pairs inside the SRAMs' edges the worst drop moved to the
   port-strip rows at the top of the south band channel, whose M5 straps end
   at the last row under the SRAM halo and reach the pair 18.6 um lower:
   2.70% on VDD and 2.97% on VSS (run ``top_signoff``, run 3). One more
   pair stands over the last rows outside each band edge (110.26 and
   111.00 um south, 200.04 and 200.78 um north), where the channel's M5
   straps of both nets end, and takes M6 tracks from about 1,900 nets that
   ran there. Drawn by the grid stage it moved the placement to a worse
   draw (run ``top_grid`` H1), so the ECO stage draws the grid again with
   these pairs on the routed layout, routes the nets that they meet again,
   and repairs the slews that those routes push over (run record "Top grid
   at the band edges").

   Over each SRAM, M5 straps at 5.4 um reach the macro's M4 supply pins. Via
   cuts above M6 are spaced 0.34 by 0.08 um (V6), 0.08 um (V7) and 0.114 um
   (V8), since the default arrays break the cut spacing there. No strap on
   M1 to M7 enters the keep-out.

Supply bumps
------------

The cluster feeds the top from a bump array directly above it, since M9 is
the top routing layer and its straps are the block's supply pins. We assume
a square array of 16 um pads at a 40 um pitch, with VDD and VSS alternating
as on a checkerboard, placed by the cluster so that the array is centred on
the block's outline. The cluster owner must confirm this map. If it
differs, the source points below are derived again from the real one.

* 12 columns and 8 rows of pads fit on the 490.590 x 306.720 um outline,
  because (490.590 - 16) / 40 and (306.720 - 16) / 40 round down to 11 and 7
  pitches. Centred, the first pad's centre lies at (25.295, 13.360) um, so
  every pad stays at least 5.3 um inside the die edge.
* The pad in column i (from the west) and row j (from the south) carries VDD
  when i + j is even. Each rail gets 48 pads, and each pad feeds about
  3,100 um2 of the block. The nearest pad of the same rail is 56.6 um away,
  diagonally. Pads also stand over the keep-out, which bars only cells and
  signal wires on M1 to M7.
* The M9 straps are 1.6 um wide and run north and south over the whole die,
  10.8 um apart on each net, with the two nets interleaved. A 16 um pad
  therefore always covers one or two whole straps of its own net, because
  16 - 1.6 = 14.4 um is more than the 10.8 um pitch and less than twice it.

The drop analysis feeds each net at points on the M9 straps under its pads.
Every strap of the pad's net that lies under the pad across its whole width
gets a point every 2 um along its centre line, eight points a strap. They
stand for the cuts between pad and strap, which spread along the whole
overlap, so that the current does not enter M9 at one point.

====  ====  ==================  =============
rail  pads  straps under pads   source points
====  ====  ==================  =============
VDD   48    64                  512
VSS   48    60                  480
====  ====  ==================  =============

``flow/bump_sources.py`` derives the points from the M9 straps in the DEF of
the power grid stage and writes them to ``signoff/capella_ssd.power.toml``,
which the top's sign-off configuration includes. The script stops if a pad
covers no strap of its net.

For a first estimate of the current, the top draws about 0.19 W: eight tiles
at 10.6 mW (run ``tile_signoff``), twelve SRAMs at about 6 mW as the drop
analysis counts them, and about 35 mW for the top's own cells, scaled from
the tile's power per cell. At 0.7 V that is about 5.7 mA a pad. These
figures are estimates until the top's own power run replaces them.

Changes from 1.0.1
------------------

Release 1.1 adds the register RESULT_STALLS (interface note, section "APB
registers") as a functional ECO on the 1.0.1 design. The RTL and testbench
of 1.0.1 stay as they are, and the change is a patch that the build applies
to a copy of them.

* The drain registers every ``clk`` cycle in which ``res_tvalid`` is high
  and ``res_tready`` low (``stalled``), and a 32-bit counter behind its own
  clock gate counts that register one cycle later. The core reset clears
  both, and the gate's enable includes that reset. The register stands by
  the result stream and the counter by the APB registers, so only one bit
  crosses the south band channel, which has no room for the count's 32.
* The counter crosses to ``apb_clk`` in the existing snapshot, beside the
  SEGMENTS, DROPPED and LAST_LENGTH counts. Its held copy on the ``clk``
  side is loaded with theirs and is not reset, and its APB copy is captured
  with theirs and reset by the APB reset. No new crossing scheme is added.
* The APB decoder maps word 6 (0x018), and ID carries version 02.

Ports, the pin map, clocks, tiles, SRAMs, the arithmetic, throughput and
latency do not change.

ECO size of 1.1
~~~~~~~~~~~~~~~

The ECO is made on the routed 1.0.1 top (``make ECO=result_stalls
eco-layout``). It adds cells
and routes nets again, and moves, resizes or removes no cell of 1.0.1
except gates that the new read multiplexer replaces. The bounds below are
derived from the patch and are the targets of the ECO's sign-off
configuration.

==================================================  ======
added cells                                         bound
==================================================  ======
97 flops (count 32, held copy 32, APB copy 32,       97
``stalled``)
one inverter on each flop's QN output                97
clock gate, ``stalled`` logic and gate enable        5
32-bit incrementer, up to 3 cells a bit              96
count reset and hold, up to 2 a bit                  64
held copy load, 1 a bit                              32
APB copy reset and capture, up to 2 a bit            64
read multiplexer, up to 3 a bit, and decode          104
hold cells, one for each new D and SI pin            194
clock, ``scan_en`` and repair buffers                40
total, rounded up                                    800
==================================================  ======

* Cells removed: up to 2 gates of the old read multiplexer for each of the
  32 bits of read data and 8 of its decode, 72.
* Nets routed again: one output net for each added cell (800), one clock
  net for each new register or gate (98), the scan links that the new flops
  join (97), the nets into removed gates (3 for each, 216) and the nets that
  the new logic taps (16), 1,227, rounded up to 1,250. The router may move
  wires of nets that the change does not touch to make way, and these count
  too, so the ECO stage has them give way last.

Changes from 1.1
----------------

Release 1.2 is a functional ECO on the 1.1 design, made as 1.1's was: a
patch that the build applies to a copy of the RTL and testbench of 1.1.

* The sequencer's segment count, which STATUS.busy reads, is three bits
  wide and holds the five segments that the engine can have outstanding
  (section "Segments outstanding"). An assertion holds the count to that
  bound.
* The tile's assertion that the last B slot of a column reaches the
  accumulators ``SCORE_TO_ACC`` edges later requires the tile's reset to
  have been high at every edge of that window, counted by a register that
  drives no logic. The tile's netlist and layout do not change.

Ports, registers, the ID value, the pin map, clocks, tiles, SRAMs, the
arithmetic, throughput and latency do not change.

ECO size of 1.2
~~~~~~~~~~~~~~~

The ECO is made on the routed 1.1 top (``make ECO=busy_count eco-layout``,
the default ECO). It adds cells
and routes nets again, and moves, resizes or removes no cell of 1.1 except
gates of the two-bit count and of busy that the netlist update replaces. The bounds
below are derived from the patch and are the targets of the ECO's sign-off
configuration.

==================================================  ======
added cells                                         bound
==================================================  ======
one flop, the count's third bit                     1
one inverter on its QN output                       1
next state of the count and busy, up to 8 gates      8
hold cells on the new flop's D and SI pins, and      4
on the count's paths
clock, slew and repair buffers                      6
total                                               20
==================================================  ======

* Cells removed: the gates of the two-bit count's next state and of busy
  that take the third bit, at most 4.
* Nets routed again: one output net for each added cell (20), the clock
  leaf and the two scan links that the new flop joins (3), the nets into
  removed gates (3 for each, 12) and the nets that the new logic taps (5),
  40.
