Functional ECO of release 1.2: segment count and tile latency assertion
=======================================================================

Release 1.2 mends two faults of 1.1 as a functional ECO on the routed top of
release 1.1 (``build/eco/capella_ssd/final.odb``, run ``eco_result_stalls``
J, rebuilt with the same DEF). The stage is that of 1.1
(``flow/eco_layout.tcl``), run by ``make ECO=busy_count eco-layout`` with
the anchors of ``eco/busy_count/layout.tcl``.

Faults
------

* STATUS.busy read 0 while four segments were outstanding, because the
  sequencer's ``segments_in_flight`` was two bits wide and ``busy`` is that
  count's not-zero. The engine can hold five (plan, "Segments
  outstanding"), so the count is now three bits.
* The tile's ``slot_reaches_accumulators`` sampled ``reset_n`` at two edges
  of its ten-edge window. A tile reset at any other edge of the window
  clears the score stages, so no accumulator write followed and the
  property failed in all eight tiles after a core reset of one to six
  cycles. It now requires a saturating count of edges since the tile left
  reset to cover the window. Every other concurrent assertion of the RTL
  was read for the same kind of window:

  ========================  ===========  ==========================================
  assertion                 module       why a short reset cannot break it
  ========================  ===========  ==========================================
  write_follows_slot        ssd_tile     runs from the write back to the slot, and
                                         every stage between is reset, so a reset
                                         can only remove a write
  x_follows_b               ssd_tile     both valid paths are reset in step by the
                                         leaf-stage copy of the core reset
  select_copies_agree       sram_writer  a one-edge window with the disable checked
                                         at both ends
  first_slot_order,         ssd_tile,    relate registers of one edge
  one_slice_written,        sram_writer
  one_beat_a_side
  latency_bound,            ssd_tile     compare constants
  schedule_fits
  ========================  ===========  ==========================================

Bench
-----

Two runs were added to the top-level testbench (``eco/busy_count/tb.patch``)
and both fail on the 1.1 RTL:

::

   busy_depth  seed 14  ERROR [busy_depth] cycle 3066: STATUS reads 00000000, busy 0 with 3 to 4 segments outstanding
   short_reset seed 15  ssd_tile.sv:334: [ProcAssertFail] concurrent assertion failed (all eight tiles)

On the 1.2 RTL all 12 runs pass. ``busy_depth`` sends the 28-token segment
and one-token segments behind a sink that takes one beat in 20, 50 and 300
cycles. With one beat in 20 the engine held at most four segments; five
were reached with the slower sinks. The run fails unless some STATUS read
falls wholly at four and some wholly at five outstanding (209 and 16 reads
did). A sweep of one-cycle core resets at every offset from 0 to 400 cycles
into a segment, outside the committed runs, passed on the 1.2 RTL and
failed at 89 of 134 offsets on 1.1.

Six mutants of the new logic are caught (``eco/busy_count/mutants.txt``);
``empty_not_counted`` only by the run ``errors``, and ``bound_four`` only by
the count's new bound assertion.

Layout runs
-----------

A. The first run of the stage, on the development build. The netlist
   update changed 14 nets (5 cells added, 1 removed). The count's new bit
   stands by the other two at (184.5, 201.7) um and joins chain 16 after
   ``u_seq.line_convert[0]``. The router closed with no marker.

::

   router violations  0
   unrouted nets      0
   cells added        7
   cells removed      1
   cells resized      0
   cells moved        0
   nets rerouted      20
   new flops spliced  1
   hold cells         1
   stage wall         46.9 s
   worst slack max 4.9
   worst slack min 5.1

The removed cell is ``_103045_`` (AOI21x1), the gate that formed busy (the
D input of ``u_apb.core_busy``) from the two-bit count. The worst setup path is 1.1's, the core reset into the result
stall count's clock gate enable.

=====================  ==========  ==========
figure                 1.1 (J)     1.2 (A)
=====================  ==========  ==========
flow setup at SS       +4.8 ps     +4.9 ps
flow hold at FF        +5.1 ps     +5.1 ps
cells added            460         7
cells removed          41          1
router markers         0           0
=====================  ==========  ==========

Sign-off from a clean checkout
------------------------------

``make signoff`` ran as one command at commit 3dd5794 from a clean checkout
with ``build/`` empty, from 23:08 to 01:12, beside two runs of CI's checks
at low priority. It rebuilt the tile, the 1.0.1 top, the 1.1 top and the
1.2 top, and the three tops' DEFs and the tile's GDS equal those of the
development build and of the releases before (MD5 8a7562b5..., 885175b1...,
55af36e6... and 53c06c29...). The tally:

::

   --- signoff-tile passed        SIGNOFF PASS ssd_tile: 26 passed
   --- eco-mutants passed         released: caught by 2 of 12 runs ... window_not_cleared: caught by 1 of 12 runs
   --- eco-signoff-top passed     SIGNOFF OPEN capella_ssd_busy (not signed off): 28 passed; open: rtl;
                                  not applicable: lock, antenna, rebuilt, faults, record
   --- eco-flat-timing passed     ss func 23.6 / 14.1 ps, ff func hold 4.2 ps, ss and ff shift met
   --- eco-scan-top passed        82208 of 82208 scan flops on 20 chains
   --- eco-tile-gds passed        PASS tile GDS as released
   --- eco-handoff passed
   19 passed, 0 failed

The top's run, against its goals and the run of 1.1:

=========================  ================  ================  ===========
figure                     1.1 (J)           1.2 (A)           limit
=========================  ================  ================  ===========
setup at SS, ``func``      +21.4 ps          +20.8 ps          0
hold at FF                 +4.1 ps           +4.1 ps           0
setup, ``shift``           +367.8 ps         +367.8 ps         0
static drop, VDD           1.61%             1.61%             2%
power at TT                184.19 mW         184.19 mW
cells added                460               7                 20 (1.2)
cells removed              41                1                 4 (1.2)
nets routed again          1,208             19                40 (1.2)
sign-off mutants caught    not recorded      28 of 30, 19 of   85%, 70%
                                             20 in control
=========================  ================  ================  ===========

``[frozen]`` passed 6 of 6 against the 1.1 DEF, with the one excepted cell.
The rtl check failed as for 1.0.1 and 1.1 (4281 of 23323 registers, the
prescale ``delay_valid`` pairing), and its ``tool:`` row in
``signoff/pending`` keeps it open; ``make ECO=busy_count eco-equiv`` passed
in its place. The lock check is not applicable in a clean checkout, which
has no copy of the locked limits beside it; in the working checkout
``signoff run --only lock`` passed for the tile, 1.0.1, 1.1 and 1.2
configurations.
