Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second reading of the plan
alone. Each finding below is a case that failed on the plan as it then stood.
The fix is in the plan or in the reference model, and the last column names
the test or run that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The last slice of a B row waited behind its 256-bit word and reached the
       accumulators at R+16 (LANES = 8) or R+18 (LANES = 4).
     - serious
     - Every slice has its own SRAM read, and the slots of a row visit the four
       quarters in turn.
     - tile assertions; latency testbench in all eight tiles
   * - 2
     - With a log-decay of -0.5 on every token, exp(A) flushed from token 174
       and exp(-A) overflowed from token 177.
     - serious
     - The exp units take t = u - m_k with a per-sub-block scale m_k.
     - model test ``steady_decay``; bench run ``numerics``
   * - 3
     - Aligning to the largest exponent seen so far gave 3.5 at LANES = 8 and
       3.515625 at LANES = 4 for products 1.5, 2^-7, 2^-26, 2^-26, 2.0.
     - serious
     - Row exponents are recorded by prescale and by the C load, and every
       alignment is fixed before the first slice.
     - model tests ``lanes_equal`` and ``score_case``
   * - 4
     - A stalled sink let group 1 overwrite rows 0 to 7 in the output buffers.
     - serious
     - A group is converted only into free buffers, and the group start rule
       waits for that.
     - bench runs ``stalls`` and ``lengths``
   * - 5
     - A core reset after beat 242 mis-framed every later token.
     - serious
     - ``op_tuser[16]`` marks a segment start, and the ingress drops beats until
       one after a core reset. ``res_tuser[0]`` marks the first result beat.
     - bench run ``core_reset``
   * - 6
     - APB hung while the core was in reset.
     - serious
     - APB never waits on the core. Registers live on ``apb_clk`` and hold
       copies of core status.
     - bench run ``apb_reset``; APB unit testbench
   * - 7
     - Clock gates blocked the synchronous reset, and a netlist started from
       all ones raised ``res_tvalid``.
     - serious
     - Every clock gate's enable includes the synchronous reset.
     - gate-level simulation from all ones; four-state reset simulation
   * - 8
     - The SRAM band could not carry the east-west traffic (1,320 to 1,580 nets
       across 1,312 M6 tracks).
     - serious
     - C is held by side, pair registers send 128-bit slices, and the drain
       merges each tile pair at its leaf.
     - global route of the top at the floorplan stage (runs/)
   * - 9
     - The band was wider than the outline.
     - serious
     - A width budget, and pin channels that hold only the pair registers.
     - top floorplan script; placed utilization
   * - 10
     - Hold repair was not budgeted (3,200 to 29,000 buffers).
     - serious
     - SRAM clock pins clocked early, tile clock pins driven early by the
       tile's insertion delay, hold buffers in the cell budget.
     - hold report at FF after the clock tree; flat timing. The tile met
       hold at FF with 2,115 hold cells (1,360 after the tree, 380 after
       global routing, 375 after detailed routing; run ``tile_signoff``).
       The top's first tree needed about 20,000 (run ``top_first_route``).
       With the SRAMs and tiles hung early on repeated branches of the tree
       and the scan chains ordered by clock leaf, the routed top met hold
       with 6,699 (2,310, 3,896 and 493; run ``top_route``, F), against
       2,000 counted in the floorplan's height.
   * - 11
     - The throughput goal holds only at LANES = 8.
     - minor
     - The goal is written for LANES = 8.
     - bench figure ``segment_cycles``
   * - 12
     - Drain strobes and the last reset stage reached all eight tiles.
     - minor
     - Both are leaf copies.
     - fanout check on the routed top
   * - 13
     - About 690 tile pins on one edge.
     - minor
     - 128-bit C bus, about 560 pins.
     - tile pin placement and global route
   * - 14
     - The FP32 decay sum takes about 1.2 ns.
     - minor
     - Pipelined over the six beats of a token.
     - placed timing of the top
   * - 15
     - Token 256 wrapped to address 0.
     - minor
     - Segments are capped at 256 tokens, and further beats are dropped and
       flagged.
     - bench run ``errors``
   * - 16
     - Rows at or beyond L computed from stale C rows.
     - minor
     - They load a zero row and are never drained.
     - bench run ``lengths``; four-state reset simulation
   * - 17
     - A reset on every flop would add about 19% cells.
     - minor
     - Only control flops are reset.
     - cell count at first synthesis (runs/)
   * - 18
     - ``op_tready`` could accept a beat as the reset acted, and the tiles left
       reset after the top.
     - minor
     - ``op_tready`` stays low until the tiles are out of reset.
     - bench run ``core_reset``
   * - 19
     - "Reaches the accumulators" was undefined.
     - minor
     - Defined as the first accumulator write that uses the column's score.
     - latency testbench
   * - 20
     - Sign-off adds the configured 3 mW to the SRAM's own power.
     - minor
     - Kept, because it errs high.
     - IR-drop run of the top
   * - 21
     - With ``scan_en`` held by case analysis in the flow, shift paths got no
       hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes hold it.
     - shift-mode hold at FF
   * - 22
     - A positive log-decay turns the rescale into a left shift, and 256 terms
       need 8 bits of headroom.
     - minor
     - The accumulator exponent bound covers both signs of the scale
       difference, with 8 bits of headroom.
     - model test ``positive_decay``; bench run ``numerics``
   * - 23
     - The 48 um central gaps exceed the 12 um channel limit.
     - minor
     - They hold logic and the keep-out, so they are not plain channels.
     - floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - With zero decay, C and X all 1.0, B_0 all 1.0 and B_1 all 2^20, the
       accumulator exponent set by column 0 let column 1's terms overflow 28
       bits, and a model with the same rule overflowed identically.
     - serious
     - The row's exponent bound is taken per column from the score's own
       exponent, the X row's exponent and the sub-block scales, with 8 bits of
       headroom, and frozen with the accumulators for j > i. The model asserts
       that no accumulator leaves 28 bits and is compared with double
       precision.
     - model tests ``large_column`` and ``double_precision``; bench run
       ``numerics``
   * - 25
     - The top's IR-drop analysis would see no power for the eight tiles.
     - serious (if true)
     - None needed in the limits. The sign-off command counts each hardened
       tile with the power of its own level's run, as its documentation of
       levels and of ``[power]`` states. To be confirmed by the first IR-drop
       run of the top.
     - IR-drop run of the top (not run yet)
   * - 26
     - Conversion waited for the next group and the next group for the
       conversion, so either 22 cycles were lost at each of 31 boundaries or
       the last group was never converted.
     - serious
     - The conversion follows each group's last X slice at a fixed delay,
       whether or not a group follows. A group starts once the buffers are
       free now or the previous conversion has been sent.
     - bench runs ``workload`` (segment_cycles) and ``lengths``

Review of the landscape outline
-------------------------------

The top's outline changed from 474.012 x 317.52 um (aspect 1.49) to
490.590 x 306.720 um (1.599) at the same area, as the requirements ask for a
landscape top near 1.6:1. The new floorplan section of the plan and the
requirements went to a reader with no part in it, who worked its areas,
channel capacities, pin counts, keep-out and supply feed against the trial
run G1 (run record "Top outline at 1.6:1").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - Under the root column's south end (x 229.5 to 261.1 um, y 85 to
       116 um) the writer's beat and C stage registers stood at 76% density,
       and the vertical demand at y = 100 um was 99% of M3, 102% of M5 and
       98% of M7. Detailed routing left 23 of its 30 markers there.
     - serious
     - A 40% density cap under the root column during global placement.
       Copies of the stage registers for each side would need an RTL change
       and were not made.
     - runs ``top_aspect`` G4 and G5, detailed route
   * - 28
     - M7 straps every 10.8 um block 7.4% of M7 everywhere, over the tiles
       (where M7 is the only signal layer) and at the junction of item 27,
       and the plan's grid table still gave 21.6 um.
     - moderate
     - Judged by routing both grids (runs G4 and G5); the plan's table gives
       the grid of the layout that goes to sign-off.
     - runs ``top_aspect`` G4 and G5
   * - 29
     - The band moved south to y = 113.52 um while the M6 straps kept an
       offset of 2.7 um and a pitch of 21.6 um, so each SRAM's VSS M5
       straps ran 18.64 um past the last VSS M6 strap at the band's south
       edge, an estimated 11.4 mV (1.6%) on that stub alone.
     - moderate
     - M6 straps in VDD and VSS pairs, one pair just inside each SRAM's south
       and north edges and three between (pitch 20.64 um), placed from the
       SRAMs' position by the grid script.
     - sign-off ir, whole run 3: the SRAM edges no longer limit, but the
       port-strip rows under the band's south edge, which the channel's M5
       straps feed from the pair 18.6 um lower, read 2.70% and 2.97%; a
       second pair just outside each band edge was not run
   * - 30
     - The bump sources and the plan's bump section still gave the old
       outline (first pad at (17.006, 18.760) um, 544 and 512 points), so
       the drop analysis would have fed an array off the centre of the die.
     - moderate
     - Sources generated again from the new grid (first pad at (25.295,
       13.360) um, 512 and 480 points), section rewritten.
     - ``make bumps-check``
   * - 31
     - The long one-cycle hops grew by 8.3 um each way: at global route
       prescale into the far port strips read -93.2 ps and the writer's C
       stage into ``g_port[8]`` -27.9 ps.
     - moderate
     - None in the floorplan. These ends met setup once routed and
       extracted (run G1); the route stage repairs them on extracted wires.
     - routed slack of the final layout; sign-off slack
   * - 32
     - At x = 153 um at least about 1,400 wires must cross the south band
       channel, 84% to 90% of its tracks, while the north channel's peak is
       47%; a south share of 0.8 would balance them.
     - minor
     - None. A larger south share (70%, run G2) gave more overflow and worse
       slack at global route than 60%.
     - run ``top_aspect`` G2
   * - 33
     - The plan's section gave the north leaves 20.24 um (22.23 um), the
       root fence as 11 um as before (it was 15 um), the gap-mouth caps as
       30 um squares (30 x 47.55 um), and left out the overlap of the APB
       region with the ``u_sram_cw0`` port strip.
     - minor
     - Text and the root fence's width mended; the overlap is written down
       (both regions inclusive, 205 of 955 um2 used).
     - floorplan report
